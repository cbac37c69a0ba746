r31 and r32: the top's ECO mends the shift mode and the channel-edge antennas
=============================================================================

Run r30 signed off every level of the head, and flat timing failed in the
shift mode alone: ``scan_en`` reached the channels' falling-edge memory
input registers 0.860 ns late at the slow corner, and two ``s_axil`` outputs
missed hold by up to 0.007 ns at the fast corner. Both are mended in the
top's ECO (``flow/ssp_top/eco.tcl``), which starts again from the top's
routed database; the channel and every stage of the top before the ECO are
r30's. Each run is ``make signoff`` on a clean clone, whose build folder
is a copy of r30's (the stages whose inputs did not change stay up to date)
and whose home folder is empty. r31 ran at ``3da6ee9``, r32 at ``eb6f446``.

Causes, read on r30's databases
-------------------------------

``scan_en``. The flat shift path (``make flat-timing``, r30) spent 1.61 ns
between the block's pin and the first of the nine ``sg13g2_buf_16`` stations
that carry it to the channels: 0.60 ns in ``hold12762``, a
``sg13g2_dlygate4sd3_1`` that the flow's hold repair put at the pin, 0.23 ns
in the pin's input buffer, and 0.59 ns in a ``buf_4`` and a ``buf_1`` of
repair's fan-out tree, since placement hangs the line on the input buffer's
net. The first station stands at (42.5, 326.8) µm, about 250 µm from the pin
at y = 122 µm.

The output hold. A probe of every output's hold in the flat shift session at
the fast corner read 24 of the 39 timed ``s_axil`` outputs under 0.06 ns,
the worst -0.008 ns (``s_axil_awready``, ``s_axil_rdata[24]``). Their
registers hang on the ``reg_clk`` tree, which carries ``scan_clk`` in this
mode and reaches them about 0.19 ns before the mean arrival of both levels'
registers, from which the output budget counts. The functional budget of
the same outputs (8.7 ns of the register clock's period) left them over
5 ns of setup slack.

Trials of the output delay
--------------------------

Two ways of delaying the outputs were tried in r31's folder and stopped:

==================================  ==============================================================
trial                               result in the ECO
==================================  ==============================================================
a ``sg13g2_dlygate4sd1_1`` ahead    first round on the extracted wiring: setup -3.366 ns at the
of each output buffer               weight table's read registers; after four rounds setup
                                    +0.236 ns but 3 pins over the slew limit (3.278, 3.098 and
                                    2.578 ns against 2.507 ns)
each output buffer resized to a     first round: setup -2.478 ns and 8 slew violations; stopped
``sg13g2_dlygate4sd3_1``            during that round
==================================  ==============================================================

Both reroute the nets from the ``s_axil`` registers to the output buffers,
some of which run the length of the corridor beside the weight table. In the
first trial three nets across the corridor, from buffers at x = 3,356 to
3,373 µm to buffers south of ``u_channel2``, then routed around
``u_channel2`` (bounding boxes to x = 5,077 µm, 5.6 to 6.0 mm of Metal2 and
Metal3 each, 0.98 to 1.12 pF), where r30 had routed them down the corridor.
The third way puts the delay cell between each output buffer and its pin,
so that only the two short nets at the pin change. A run of the ECO without
any output delay, on a branch (``scan_en`` mend alone), read -0.072,
+0.112, +0.255 and +0.256 ns in its four rounds and ended with one net over
the fanout limit; it was not signed off.

r31
---

The ECO hung the first station on the pin's net, gave 39 outputs a
``sg13g2_dlygate4sd3_1`` after the output buffer, and found 2 hot spots over
2.70 mV. Its setup repair stopped on GRT-0703 six times and went on. It put
back the wiring of 2 of 1,656 unchanged clock nets after the edits, and of
86 and 3 in the rounds::

    round 1 on the extracted wiring: setup -0.308 ns (3 endpoints failing), hold 0.066 ns (0 failing), 0 slew, 0 capacitance and 1 fanout violations
    round 2 on the extracted wiring: setup -0.243 ns (1 endpoints failing), hold 0.066 ns (0 failing), 0 slew, 0 capacitance and 1 fanout violations
    round 3 on the extracted wiring: setup 0.232 ns (0 endpoints failing), hold 0.066 ns (0 failing), 0 slew, 0 capacitance and 0 fanout violations

``make signoff`` passed every level and every script (exit 0). Flat
timing::

    flat timing shift slow: scan_en setup slack 0.519 ns at u_channel3/g_center_bank[1].u_bank.u_sram.write_data_q[63]$_DFF_N_/SCE, 7.413 ns from the pin, 20450 scan enable pins
    PASS flat timing shift fast: Liberty 0.1.3, setup slack 6.136 ns (TNS 0.000 ns), hold slack 0.052 ns (TNS 0.000 ns), scan_en setup slack 5.491 ns

``scan_en`` now reaches the last station's output 2.36 ns after the pin
(r30: 3.73 ns). The delay cell of the hold repair at the pin is gone from
the final netlist, whose input buffer hangs on the pin. The worst output
hold of the shift mode is 0.180 ns at ``desc_ready``, and the ``s_axil``
outputs read 0.233 ns and more.

The stricter antenna deck (the kit's ``antenna.drc`` changed as the flow's
notes give it, so that a diode counts only where it joins the gate below
the layer) ran on both levels' GDS. The channel's (r29's to r31's, one
database) took 9 minutes and found no marker. The top's took 23 minutes and
found five gates over 200 in 56 markers, four of them over the 220 that may
stand:

=====================  =======================  ================  =====================
gate                   input net                driver            cumulative ratio
=====================  =======================  ================  =====================
``wire12489``          ``cprof_data[24]``       ``u_channel0``    287.77
``wire12488``          ``cprof_data[25]``       ``u_channel0``    276.82
``wire12478``          ``cprof_data[199]``      ``u_channel3``    262.03
``wire12492``          ``cprof_data[1]``        ``u_channel0``    231.66
``hold12824``          ``_00099_``              ``_08359_``       200.30
=====================  =======================  ================  =====================

The four ``wire`` buffers are on the routed database before the ECO (r30's
too) and not on the clock tree stage's, so the repair after global routing
put them there: it buffered 15 nets from the channels' profile outputs at the
channel's south edge and left each of the flow's diodes on the net beyond the
new buffer. The channel's abstract carries no antenna areas, so the router's
check and ``signoff``'s decks pass these gates. r29's and r30's top GDS were
not read by this deck (r30's record names the kit's own deck). ``eb6f446``
makes the ECO put a diode beside each gate on a net at a channel that has
none; a session on r31's final database placed 15 and left no such net.

r32
---

The ECO did what r31's did and then placed 15 diodes on nets at the
channels that had none. It put back the wiring of 2 of 1,656 unchanged
clock nets after the edits, and of 83 and 5 in the rounds::

    round 1 on the extracted wiring: setup -0.259 ns (2 endpoints failing), hold 0.066 ns (0 failing), 0 slew, 0 capacitance and 0 fanout violations
    round 2 on the extracted wiring: setup -0.220 ns (1 endpoints failing), hold 0.066 ns (0 failing), 0 slew, 1 capacitance and 0 fanout violations
    round 3 on the extracted wiring: setup 0.220 ns (0 endpoints failing), hold 0.066 ns (0 failing), 0 slew, 0 capacitance and 0 fanout violations

``make signoff``::

    PASS ssp_channel_125: SIGNOFF PASS ssp_channel_125: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS ssp_channel: SIGNOFF PASS ssp_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS ssp_top_125: SIGNOFF PASS ssp_top_125: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    PASS ssp_top: SIGNOFF PASS ssp_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

It ended with exit 0. The lock reads N/A in the clone, which has no lock
beside it. The channel's final database is r29's byte for byte, and its
figures are r28's.

================================  =============  =============  =============  =============
figure                            r30, 125 MHz   r31, 125 MHz   r32, 125 MHz   r32, 115 MHz
================================  =============  =============  =============  =============
setup, slow corner                +0.223 ns      +0.232 ns      +0.220 ns      +0.793 ns
hold, fast corner                 +0.044 ns      +0.066 ns      +0.066 ns      +0.066 ns
clock slew, worst pin (typical)   94.93 ps       92.34 ps       92.20 ps       92.20 ps
clock skew (sign-off's figure)    0.665 ns       0.669 ns       0.671 ns
power, workload, typical          293.4 mW       293.4 mW       293.4 mW       270.0 mW
static drop VDD                   0.282%         0.282%         0.282%
standard cell area                559,060 µm²    560,074 µm²    560,174 µm²
wire length                       3.79 m         3.80 m         3.80 m
================================  =============  =============  =============  =============

Project scripts
---------------

Run by ``make signoff`` after the sign-off runs::

    SCAN PASS ssp_channel: 4 chains, up to 962 shift cycles
    SCAN PASS ssp_top: 20 chains, up to 1088 shift cycles
    PASS flat timing func slow: Liberty 0.1.3, setup slack 0.220 ns (TNS 0.000 ns), hold slack 0.206 ns (TNS 0.000 ns)
    PASS flat timing func fast: Liberty 0.1.3, setup slack 2.077 ns (TNS 0.000 ns), hold slack 0.018 ns (TNS 0.000 ns)
    PASS flat timing shift slow: Liberty 0.1.3, setup slack 3.594 ns (TNS 0.000 ns), hold slack 0.206 ns (TNS 0.000 ns), scan_en setup slack 0.517 ns
    PASS flat timing shift fast: Liberty 0.1.3, setup slack 6.138 ns (TNS 0.000 ns), hold slack 0.052 ns (TNS 0.000 ns), scan_en setup slack 5.487 ns
    PASS flat timing mbist slow: Liberty 0.1.3, setup slack 0.220 ns (TNS 0.000 ns), hold slack 0.206 ns (TNS 0.000 ns)
    PASS flat timing mbist fast: Liberty 0.1.3, setup slack 2.077 ns (TNS 0.000 ns), hold slack 0.018 ns (TNS 0.000 ns)
    PASS clock tree func slow: insertion 4.449 ns, channel skew up to 0.590 ns, block skew 0.755 ns
    PASS clock tree func fast: insertion 2.247 ns, channel skew up to 0.409 ns, block skew 0.577 ns
    PASS utilization: ssp_channel 3_place 52.4%, ssp_channel 6_final 56.0%, ssp_top 3_place 81.3%, ssp_top 6_final 82.1%
    PASS VDD combined drop 6.11 mV at 1.25x power against 24 mV
    PASS VSS combined drop 4.77 mV at 1.25x power against 24 mV

The shift path of ``scan_en`` is r31's within 3 ps: 7.410 ns from the pin
to ``u_channel3``'s center-bank registers. The kit's Liberty 0.1.4, timed
beside the verdict, reads setup -0.032 ns (TNS -0.197 ns) on the
interpolator's range sums, as in r28 to r30. The memory clock pins span
0.291 ns at the slow corner.

=========================================  =============  =============  =============
flat figure                                r30            r31            r32
=========================================  =============  =============  =============
setup, functional, slow                    +0.223 ns      +0.232 ns      +0.220 ns
hold, functional, fast                     +0.020 ns      +0.017 ns      +0.018 ns
``scan_en`` setup, shift, slow             -0.860 ns      +0.519 ns      +0.517 ns
hold, shift, fast                          -0.007 ns      +0.052 ns      +0.052 ns
skew across the block, slow / fast         0.758 / 0.571  0.755 / 0.577  0.755 / 0.577
=========================================  =============  =============  =============

Decks, hand-off and release runs
--------------------------------

The stricter antenna deck on r32's top GDS took 24 minutes and found one
gate over 200, ``hold12824`` (near x = 3,364 µm, y = 1,350 µm) at a
cumulative ratio of 200.30, within the 220 that may stand. The four
channel-edge buffers now each have a diode on their input net.

``make handoff HANDOFF_CHANNEL_RUN=r32 HANDOFF_TOP_RUN=r32 HANDOFF_BUILD=``
built both levels' views from r32 and found every source to be the one that
its sign-off run recorded. ``make runs/ssp_top_final.png`` and the two IR
maps, named r32, were drawn again; the top's placement picture and the
channel's layout pictures are unchanged.

``signoff run --release`` on r32's databases, in the project's checkout
where the lock stands::

    SIGNOFF PASS ssp_channel_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ssp_top_125: 31 passed; not applicable: frozen, rebuilt, faults

``make levels-cases`` ran every bad input of the flat checks on r32's
databases::

    caught flat_clock_gate: FAIL clock tree func slow: insertion 5.958 ns over 5.1 ns, u_channel2 skew 2.197 ns over 0.6 ns, block skew 2.265 ns over 0.8 ns
    caught flat_clock_memory: FAIL clock tree func slow: u_channel2 skew 0.690 ns over 0.6 ns
    caught flat_shift_scan_enable: FAIL flat timing shift slow: ..., scan_en setup slack -30.914 ns
    caught flat_timing_period: FAIL flat timing func slow: Liberty 0.1.3, setup slack -5.780 ns (TNS -43878.035 ns), ...
    PASS levels cases: 6 bad inputs failed

The ``scan_en`` case now fails on its bad input alone, since the good input
passes (r30: both failed).

``signoff run signoff/ssp_top_extra.toml --only drc`` on r32's top GDS
started at 07:19 and had not ended when this record was written. The
channel's GDS was not run through the extra rules again; its final
database is r29's byte for byte.

A session on r32's final database with the ECO's own extraction reads the
``s_axil`` outputs' delay cells at 0.692 ns (slow) and 0.255 ns (fast) on
``s_axil_rdata[24]``, and the worst ``s_axil`` output setup slack at
3.93 ns (``s_axil_rdata[20]``), under the "about 5 ns" that the ECO's
comment gives.
