r30: the top's flow mended and the head rebuilt
================================================

Run r29 built the head's top with five misses that release 1.2 (r28) had
met: a BIST setup path, one clock pin's slew, the flat hold at the profile
outputs, the skew across the block and, in flat shift timing, ``scan_en``.
Probes on r29's own databases (kept under ``/var/cache``) found where each
came from, the flow was mended there, and ``make signoff`` rebuilt both
levels on a clean clone with an empty build folder and home folder. The
clone was made at ``fd990c4`` at 21:52 and took ``2b70be6`` (the mends)
while the channel was routed, before any of the top's stages ran, and
``1bf8566`` (Metal2 for the spine corridor) after the top's first global
route. ``make signoff`` itself started at 23:22 in the same folder.

Causes found on r29
-------------------

The clock trunk. The sign-off path of the BIST miss showed the east arm
buffer 0.828 ns after the centre buffer, with 237 fF on its input net. The
centre net's wiring on the routed database was 1,922 µm of Metal5 and
66 µm of Metal4. After the ECO it was 2,238 µm of Metal5, 676 µm of
Metal4 and some Metal2 and Metal3, with a detour down to y = 32 µm between
the ping-pong buffers. Its pins had not changed, and no new supply shape
came within 0.5 µm of its old wires. A replay of r29's ECO edit step on a
copy of its routed database, with a copy of the ECO script that printed
the trunk's wiring after each step, found the wire removed by
``global_route -end_incremental``, not by any of the script's own
unroutes::

    PROBE before end_incremental clock_centre_net11567 wire ...
    PROBE after end_incremental clock_centre_net11567 wire none

A second replay with ``-allow_congestion`` on the incremental global route
lost the same wire. The taps at the centre hang on that net near its
driver, the arms at its ends, so the channels and the top's arm taps
clocked about 0.45 ns after the centre taps. That split the top's own
registers into two groups (3.7 to 3.9 ns and 4.1 to 4.6 ns at the slow
corner), made the block skew 1.278 ns, put the BIST path's launch on the
late side and its capture on the early side, and moved the mean arrival
that the ``prof_data`` output budget counts from.

The BIST path. Synthesis had merged the BIST memory-enable OR of the three
256x64 wrappers into one gate. Placement put it beside the west ping-pong
buffer (x = 2,367 µm), so the weight table's path ran 1.7 mm west from the
controller and 1.2 mm back to the table's register at x = 3,719 µm.

The clock slew. The clock balance copy of a last tree buffer took the
east half of three sinks sorted by x. Two of them stood 1.2 mm apart in y
(``axi_read_data[10]`` at y = 340 µm and ``[20]`` at y = 1,523 µm), and
the copy stood between them, on 0.256 pF of wire.

``scan_en``. The flat shift path to ``u_channel2`` spent 3.43 ns between the
block's pin and the channel's, through repair's fanout buffers of drive 1
and 2 at up to 0.50 ns of slew, and 5.10 ns inside the channel.

Mends
-----

=====================================  ======================================================
cause                                  mend
=====================================  ======================================================
global routing takes the wires off     the top's ECO copies the wiring of every clock net
unchanged clock nets                   that its edits left unchanged and puts it back after
                                       each ``global_route -end_incremental``
                                       (``flow/lib/eco.tcl``, set by ``flow/ssp_top/eco.tcl``)
one BIST gate for three wrappers       ``flow/ssp_top/place.tcl`` copies for each wrapper a
                                       gate that drives registers in more than one, before
                                       the first placement (two copies)
a clock copy split by x                ``flow/ssp_top/clock.tcl`` splits along the sinks'
                                       longer extent
``scan_en`` behind weak fanout         ``flow/lib/resize.tcl`` runs the four channel pins on
buffers                                nine buf_16 stations 800 µm apart below the channels
=====================================  ======================================================

The replay of r29's ECO with the first mend put back the wiring of 4 of
1,675 unchanged clock nets after the edit step and of 109, 8 and 1 in the
rounds that followed. Its rounds on the extracted wiring read::

    round 1 on the extracted wiring: setup -0.117 ns (2 endpoints failing), hold 0.000 ns (0 failing), ...
    round 2 on the extracted wiring: setup 0.044 ns (0 endpoints failing), hold 0.067 ns (0 failing), ...
    round 4 on the extracted wiring: setup 0.154 ns (0 endpoints failing), hold 0.063 ns (0 failing), 0 slew, 0 capacitance and 1 fanout violations

against r29's -0.581, -0.207 and -0.203 ns. The fanout violation is a
buffer that the ECO's repair adds on the core reset's tree. It drives six
buffers and, in the replay, five antenna diodes (11 pins against 8), where
r29's ECO had left two. The replay's database was not signed off.

Top
---

The top's first global route, with the mends in, ended 5 gcells over
capacity::

    Total          2274457        529792           23.29%             1 /  1 /  5
    [ERROR GRT-0116] Global routing finished with congestion.

Both gcells stood over the weight table's west edge (x = 3,420 to
3,427 µm), where two nets between the strip and the spine stepped onto the
table from the full corridor west of it. ``1bf8566`` lowered Metal2's
adjustment from 0.4 to 0.3, and global routing then ended with no overflow
and detailed routing with 0 violations. Placement made two copies of the
shared BIST gate and nine ``scan_en`` stations, and the clock balance moved
136 last tree buffers and copied 28 of them.

The ECO found 2 hot spots over 2.70 mV (r29: 4) and cleared one by spreading
three clock buffers. Its setup repair stopped on GRT-0703 five times, which
ended the ECO. ``47eddc8`` lets it stop up to twelve times, and it finished
on the seventh attempt. ``8b6c321`` counts nets over the fanout limit among
the nets that the rounds repair, after the replay above, before the ECO ran
again. It put back the wiring of 6 of 1,656 unchanged clock nets after the
edits and of 81 and 6 in the rounds, and the rounds read::

    round 1 on the extracted wiring: setup -0.082 ns (2 endpoints failing), hold 0.070 ns (0 failing), 0 slew, 0 capacitance and 0 fanout violations
    round 2 on the extracted wiring: setup 0.083 ns (0 endpoints failing), hold 0.070 ns (0 failing), 0 slew, 1 capacitance and 1 fanout violations
    round 3 on the extracted wiring: setup 0.223 ns (0 endpoints failing), hold 0.070 ns (0 failing), 0 slew, 0 capacitance and 0 fanout violations

The first sign-off of the top at 125 MHz failed its slack check only
because the pending row of r29's setup miss still stood::

    fail pending/setup/*/slow_1p08V_125C: nothing fails under the pending row ssp_top_125:slack:setup/*/slow_1p08V_125C: remove the row

``f991a45`` took that row and the slew row out, and ``make signoff`` ran
again in the same folder from 01:05, every stage up to date::

    PASS ssp_channel_125: SIGNOFF PASS ssp_channel_125: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS ssp_channel: SIGNOFF PASS ssp_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS ssp_top_125: SIGNOFF PASS ssp_top_125: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    PASS ssp_top: SIGNOFF PASS ssp_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock reads N/A in the clone, which has no lock beside it. The channel's
final database is r29's byte for byte, and its figures are r28's.

================================  =============  =============  =============
figure                            r29, 125 MHz   r30, 125 MHz   r30, 115 MHz
================================  =============  =============  =============
setup, slow corner                -0.203 ns      +0.223 ns      +0.783 ns
hold, fast corner                 +0.010 ns      +0.044 ns      +0.044 ns
clock slew, worst pin (typical)   157.34 ps      94.93 ps       94.93 ps
clock skew (sign-off's figure)    1.053 ns       0.665 ns
power, workload, typical          295.8 mW       293.4 mW       270.0 mW
static drop VDD                   0.283%         0.282%
standard cell area                561,967 µm²    559,060 µm²
wire length                       3.76 m         3.79 m
================================  =============  =============  =============

Project scripts
---------------

Run by ``make signoff`` after the sign-off runs, which ended with exit 1
on flat timing::

    SCAN PASS ssp_channel: 4 chains, up to 962 shift cycles
    SCAN PASS ssp_top: 20 chains, up to 1088 shift cycles
    PASS flat timing func slow: Liberty 0.1.3, setup slack 0.223 ns (TNS 0.000 ns), hold slack 0.206 ns (TNS 0.000 ns)
    PASS flat timing func fast: Liberty 0.1.3, setup slack 2.085 ns (TNS 0.000 ns), hold slack 0.020 ns (TNS 0.000 ns)
    FAIL flat timing shift slow: Liberty 0.1.3, setup slack 3.599 ns (TNS 0.000 ns), hold slack 0.206 ns (TNS 0.000 ns), scan_en setup slack -0.860 ns
    FAIL flat timing shift fast: Liberty 0.1.3, setup slack 6.140 ns (TNS 0.000 ns), hold slack -0.007 ns (TNS -0.029 ns), scan_en setup slack 4.935 ns
    PASS flat timing mbist slow: Liberty 0.1.3, setup slack 0.223 ns (TNS 0.000 ns), hold slack 0.206 ns (TNS 0.000 ns)
    PASS flat timing mbist fast: Liberty 0.1.3, setup slack 2.085 ns (TNS 0.000 ns), hold slack 0.020 ns (TNS 0.000 ns)
    PASS clock tree func slow: insertion 4.447 ns, channel skew up to 0.589 ns, block skew 0.758 ns
    PASS clock tree func fast: insertion 2.240 ns, channel skew up to 0.409 ns, block skew 0.571 ns
    PASS utilization: ssp_channel 3_place 52.4%, ssp_channel 6_final 56.0%, ssp_top 3_place 81.3%, ssp_top 6_final 82.1%
    PASS VDD combined drop 6.11 mV at 1.25x power against 24 mV
    PASS VSS combined drop 4.77 mV at 1.25x power against 24 mV

The kit's Liberty 0.1.4, timed beside the verdict, reads setup -0.032 ns
(TNS -0.197 ns) on the interpolator's range sums, as in r28. The memory
clock pins span 0.297 ns at the slow corner (r29: 0.744 ns).

=========================================  =============  =============
flat figure                                r29            r30
=========================================  =============  =============
setup, functional, slow                    -0.203 ns      +0.223 ns
hold, functional, fast (``prof_data``)     -0.155 ns      +0.020 ns
skew across the block, slow / fast         1.278 / 0.896  0.758 / 0.571
``scan_en`` setup, shift, slow             -0.398 ns      -0.860 ns
hold, shift, fast                          met            -0.007 ns
=========================================  =============  =============

Both misses are in the shift mode. ``scan_en`` now reaches ``u_channel3``'s
pin 3.73 ns after the block's pin: 0.60 ns in a ``dlygate4sd3`` that the
flow's hold repair put at the port (``hold12762``), 0.81 ns in the port's
input buffer and two fanout buffers of repair ahead of the first station,
and 2.32 ns along the nine stations. Inside the channel it takes 5.05 ns
(r29: 5.10 ns). In r29 the top's part to ``u_channel2``'s pin was 3.43 ns; the
3.7 ns in the comment of ``flow/lib/resize.tcl`` counts the channel's input
buffer as well. With the trunk's detour gone the channels clock 0.45 ns earlier
than in r29, which takes that much from this setup check, so the line gained
less than the trunk's mend cost here. The line must start at the port net
itself, ahead of the input buffer and the hold buffer. The hold miss is at
``s_axil_awready`` and ``s_axil_rdata``, whose registers hang on the
``reg_clk`` tree, which carries ``scan_clk`` in this mode and reaches them
at 1.632 ns, against a mean arrival of both levels' registers of 1.825 ns
from which the output budget counts. The top's own sign-off, whose mean
counts the channels by their views, passes them.

Hand-off, pictures and decks
----------------------------

``make handoff HANDOFF_CHANNEL_RUN=r30 HANDOFF_TOP_RUN=r30 HANDOFF_BUILD=``
built both levels' views from r30 and found every source to be the one
that its sign-off run recorded, with 3 hot spots of the two levels in the
record. ``make pictures`` and ``make ir-maps`` with the run names redrew
the top's pictures and both IR maps in ``runs/``; the channel's layout
pictures are unchanged.

``make levels-cases`` ran every bad input of the flat checks on r30's
databases::

    caught flat_clock_gate: FAIL clock tree func slow: insertion 5.952 ns over 5.1 ns, u_channel2 skew 2.197 ns over 0.6 ns, block skew 2.262 ns over 0.8 ns
    caught flat_clock_memory: FAIL clock tree func slow: u_channel2 skew 0.690 ns over 0.6 ns
    caught flat_shift_scan_enable: FAIL flat timing shift slow: ..., scan_en setup slack -32.356 ns
    caught flat_timing_period: FAIL flat timing func slow: Liberty 0.1.3, setup slack -5.777 ns (TNS -43869.209 ns), ...
    PASS levels cases: 6 bad inputs failed

The clock cases now fail on their bad input alone, since the good input
passes. The ``scan_en`` case fails the shift session as the good input
does, but at -32.356 ns against -0.860 ns.

``signoff run --release`` on r30's databases, in the project's checkout
where the lock stands::

    SIGNOFF PASS ssp_channel_125: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
    SIGNOFF PASS ssp_top_125: 31 passed; not applicable: frozen, rebuilt, faults   (--release)

The kit's antenna deck (``run_drc.py --antenna_only``), in its default
deep mode, found no marker on r29's top GDS in 1,886 s. In its flat mode,
which counts across the channels' edges, it started on r30's top GDS at
00:51 and was evaluating Via4 at 03:00, when this record was written, with
19 GB resident. ``signoff run signoff/ssp_top_extra.toml --only drc`` on
r30's top GDS started at 02:34 and had not ended then either. Neither
deck was run on the channel's GDS, which is r29's.

The flat repair of this run's ``scan_en`` and shift-mode hold misses was
not tried, because either needs the top rebuilt from placement or its ECO
run again, which did not fit in the session after the sign-off.
