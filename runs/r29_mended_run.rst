r29: release 1.2 with four mends, rebuilt from a clean clone
============================================================

``make signoff`` ran on a clean clone of ``bef2253`` with an empty build
folder and home folder, from 16:30. The clone took later commits as they
landed, each before the stage that reads it: ``7b2aa1e`` (the top's global
routing) after the top's first global route failed, and ``ffdcc67`` (the
top's ECO) after the first ECO stopped, when ``make signoff`` was started
again in the same folder at 18:46. The channel's sources are those of r28,
the top's RTL has the weight lookup at acceptance (``0b9c47f``). The
channel signs off as in r28. The top does not.

The mends
---------

======================================  ======================================  =========================================
fault of release 1.2                    mend                                    test or check, and what it shows
======================================  ======================================  =========================================
a weight-table access, and every        the lookup follows acceptance and the   ``tests/weights/weight_stall_tb.sv``: on
register access behind it, waits while  entry stays with the descriptor         ``d1f6a66`` all four runs fail (no
``prof_ready`` is low                   (``0b9c47f``)                           answer after 1,302 cycles); at the head
                                                                                all pass with the idle block's latencies
the flat skew check leaves every        memory clock pins count in their        ``tests/cases/flat_clock_memory.tcl``
memory clock pin out                    channel's skew and the block's          (see Project scripts)
                                        (``0629f65``)
``make signoff`` can pass on earlier    folders, logs and status removed first, ``tests/cases/verdict_stale.sh`` (``make
logs                                    each run judged by its own exit status, verdict-cases``, in CI); r29's own first
                                        log and report (``9aea7ae``)            pass failed on the missing top runs
``scan_en`` is timed in no mode         the flat shift sessions time it from    ``tests/cases/flat_shift_scan_enable.tcl``;
                                        the tester (``bef2253``, ``27b45b1``)   r29 finds it 0.398 ns late
======================================  ======================================  =========================================

The first pass of ``make signoff`` ended at 18:44 with exit 1, and its
verdict read::

    PASS ssp_channel_125: SIGNOFF PASS ssp_channel_125: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    FAIL ssp_top_125: /var/cache/ssp-r29/build/signoff/ssp_top_125.log is missing, so its run did not start or did not end

Before ``9aea7ae`` the same target would have judged the top by the last
line of a log that this build folder did not hold. The lock reads N/A in
the clone, which has no lock beside it; ``signoff run --only lock`` passes
in the project's own checkout.

Channel
-------

Every figure equals r28's: SIGNOFF PASS for ``ssp_channel_125`` and
``ssp_channel``, setup +0.237 ns at 8.0 ns and +0.885 ns at 8.695 ns, hold
+0.049 ns, 64.21 mW, clock skew 0.520 ns, port skew 0.295 ns, static drop
0.125% (1.50 mV), routed utilization 56.4%. On the channel's clock-tree
database a probe found the six memory clock pins at 3.572 to 3.774 ns at the
slow corner, inside the registers' 3.485 to 3.815 ns.

Top
---

Global routing failed first::

    Total          2147915        532183           24.78%             2 /  2 / 25
    [ERROR GRT-0116] Global routing finished with congestion.

All 25 gcells lay in the corridor between ``u_channel1`` and the weight
table below the pin rows (x = 3,168 to 3,427 µm, y = 705 to 900 µm) or over
the table's west edge. The nets named were repair buffers' long wires
between the host pins and the strip, ``desc_dist``'s capture and slot
registers and the table's read data. The table blocks Metal1 to Metal4 and
the channels every layer, so the corridor is the spine's only way north and
south. ``7b2aa1e`` lowered the top's Metal2 adjustment from 0.5 to 0.4 and
Metal4's from 0.15 to 0.1. Global routing then ended with no overflow after
13 extra iterations, and detailed routing with 0 violations. A trial with
80 congestion iterations on the same settings gave the same result.

The ECO's setup repair stopped on GRT-0703 in rebuffering (WNS -0.820 to
+0.115 ns by then), as in r28, and its retry without buffering stopped the
same way, which ended the ECO. ``ffdcc67`` lets each stop take the wires
off the changed nets and go on, up to four times; r29 needed three. The
repair rounds on the extracted wiring then read::

    round 1 on the extracted wiring: setup -0.581 ns (23 endpoints failing), hold -0.188 ns (107 failing), ...
    round 2 on the extracted wiring: setup -0.207 ns (1 endpoints failing), hold 0.046 ns (0 failing), ...
    round 4 on the extracted wiring: setup -0.203 ns (1 endpoints failing), hold 0.046 ns (0 failing), ...

Sign-off::

    fail setup/func/slow_1p08V_125C: -0.20262 ns (at least 0), u_top_mbist.bist_write$_DFF_PN0_/Q to u_weight_table.u_sram.bist_memory_enable_q$_DFF_N_/D; 1 of 9800 endpoints miss
    fail slew/func/typ_1p20V_25C: 157.34 ps (at most 150), u_weight_table.axi_read_data[10]$_DFF_P_/CLK; 1 of 4375 pins over
    SIGNOFF FAIL ssp_top_125 (not signed off): 27 passed; failed: slack, clocks; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF FAIL ssp_top (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, rebuilt, faults, record

================================  =============  =============  =============
figure                            r28, 125 MHz   r29, 125 MHz   r29, 115 MHz
================================  =============  =============  =============
setup, slow corner                +0.292 ns      -0.203 ns      +0.089 ns
hold, fast corner                 +0.069 ns      +0.010 ns      +0.010 ns
power, workload, typical          295.3 mW       295.8 mW       272.2 mW
static drop VDD                   0.287%         0.283%         0.260%
clock skew (sign-off's figure)                   1.053 ns       1.053 ns
standard cell area                541,036 µm²    561,967 µm²
wire length                       3.54 m         3.76 m
================================  =============  =============  =============

The setup path is a half-period path from the BIST controller into the
weight table's falling-edge BIST enable register, launched at 4.602 ns and
arriving at 6.998 ns through an ``or2_2`` and 2.5 ns of buffered wire. Its
slack on the routed database before the ECO, timed with sign-off's
functional constraints, was +0.139 ns. The slew is on ``clock_copy_net_6``
(0.256 pF of wire), a copy of a last tree buffer that the clock balance
step (``flow/ssp_top/clock.tcl``) made for the east half of its sinks by x
and placed at their centre, which leaves one of its three registers far
from it. The east trunk buffer ``clock_pair_east11572`` switched at
2.155 ns on the routed database and at 2.604 ns in sign-off after the ECO,
which moved the channels' registers later; the ECO unrouted 90 nets under
its new supply shapes, and whether the trunk's were among them was not
checked.

Project scripts
---------------

Run by ``make signoff`` after the second pass::

    SCAN PASS ssp_channel: 4 chains, up to 962 shift cycles
    SCAN PASS ssp_top: 20 chains, up to 1084 shift cycles
    FAIL flat timing func slow: Liberty 0.1.3, setup slack -0.203 ns (TNS -0.203 ns), hold slack 0.206 ns (TNS 0.000 ns)
    FAIL flat timing func fast: Liberty 0.1.3, setup slack 1.617 ns (TNS 0.000 ns), hold slack -0.155 ns (TNS -3.989 ns)
    flat timing shift slow: scan_en setup slack -0.398 ns at u_channel2/g_center_bank[1].u_bank.u_sram.write_data_q[63]$_DFF_N_/SCE, 8.538 ns from the pin, 20450 scan enable pins
    flat timing shift fast: scan_en setup slack 5.405 ns at u_channel2/g_center_bank[0].u_bank.u_sram.bist_enable_q$_DFF_N_/SCE, 3.221 ns from the pin, 20450 scan enable pins
    func slow  FAIL  Liberty 0.1.3  insertion 4.832  u_channel0 skew 0.581  u_channel1 skew 0.581  u_channel2 skew 0.578  u_channel3 skew 0.577  block skew 1.278  memory spread 0.744  reg_clk spread 0.454
    func fast  FAIL  Liberty 0.1.3  insertion 2.508  u_channel0 skew 0.404  u_channel1 skew 0.404  u_channel2 skew 0.403  u_channel3 skew 0.403  block skew 0.896  memory spread 0.578  reg_clk spread 0.303
    PASS utilization: ssp_channel 3_place 52.4%, ssp_channel 6_final 56.0%, ssp_top 3_place 81.3%, ssp_top 6_final 82.1%
    PASS VDD combined drop 6.12 mV at 1.25x power against 24 mV
    PASS VSS combined drop 4.77 mV at 1.25x power against 24 mV

The flat hold misses are at the ``prof_data`` outputs (worst -0.155 ns at
``prof_data[8]``), whose budget counts from the mean clock arrival of
every register, channels included. The block skew is 4.832 ns (``u_channel2``'s
bin-bank input registers) less 3.555 ns (``u_desc_dist`` counters), so it
misses with register pins alone; the memory clock pins lie inside that
window. With them counted, each channel's skew is 0.577 to 0.581 ns, within
0.6 ns. ``scan_en`` reaches its last pin 8.538 ns after the block's pin at
the slow corner. A channel's falling-edge memory input registers must take
it by the falling edge 20 ns after the scan clock edge, which leaves 8.8 ns
after the tester's 10 ns and the 1.2 ns uncertainty, less their setup, so it
misses by 0.398 ns.

``make levels-cases`` then ran every bad input of these scripts on r29's
databases, two of them mended on the way (``set_assigned_delay`` needs
``-net``, and ``-scene`` in the two-scene timing sessions)::

    caught flat_clock_memory: FAIL clock tree func slow: u_channel2 skew 0.689 ns over 0.6 ns, block skew 1.389 ns over 0.8 ns
    caught flat_shift_scan_enable: FAIL flat timing shift slow: ..., scan_en setup slack -31.892 ns
    PASS levels cases: 6 bad inputs failed

The clock-tree check as it stood before ``0629f65``, on the same bad input,
read ``u_channel2 skew 0.578 ns`` over its 4,006 register pins and failed
only as it fails on the good input (``block skew 1.278 ns over 0.8 ns``),
so it would not have caught the late memory clock.

Not done in r29: the stricter antenna deck, the hand-off views, the layout
pictures and ``signoff run --release``. The pictures and IR maps in
``runs/`` stay r28's. ``signoff``'s extra rules on the top's GDS started at
20:20 and had not ended when this record was written.
