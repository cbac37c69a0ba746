Yellowthroat-SSP plan
=====================

Yellowthroat-SSP plays back scattering-center signatures for the four target
channels of a hardware-in-the-loop radar target generator. It is built in IHP
SG13G2 at 125 MHz (release 1.2) and 115 MHz (releases 1.0 and 1.1), as one
channel partition hardened once and placed four times under a top level.

For every pulse, a channel takes one descriptor and plays up to 128 centers.
For each center it reads the records of the four aspect cells around the
commanded aspect and blends their amplitude and range with bilinear weights.
It then scales the blended amplitude by the gain, rotates it by the carrier and
Doppler phase, and adds it into two adjacent range bins, split by the
fractional delay. Once the last center is in, the channel reads out its 512
bins. The top adds the four channel profiles and streams the composite profile
to the waveform convolution engine. What you see at the ports, the formats and
the arithmetic are given in the interface specification.

Design
------

=========  ===============  =====================  =============  ===============================
level      module           instances              planned cells  macros
=========  ===============  =====================  =============  ===============================
partition  ``ssp_channel``  ``u_channel0`` to      18,000 each    2 x RM_IHPSG13_1P_512x64_c2_bm_bist,
                            ``u_channel3``                        2 x RM_IHPSG13_2P_256x32_c2_bm_bist
top        ``ssp_top``      one                    14,000 own     3 x RM_IHPSG13_1P_256x64_c2_bm_bist
=========  ===============  =====================  =============  ===============================

The block holds 19 macros: the 8 center banks and the 8 bin banks of the
channels, and the weight table and two ping-pong buffers of the top. At about
86,000 placed cells in all, the channels take 72,000.

The number of interpolation multipliers per channel, M, sizes the design. It
is ``INTERP_MULTIPLIERS`` in the package ``ssp_pkg`` and can be 3, 4 or 6,
because a center needs 12 multiplies (I, Q and range of four records) and takes
12 / M cycles. M is chosen from the first synthesis (see Sizing decision).

Channel units
~~~~~~~~~~~~~

==================  ================================================================
unit                function
==================  ================================================================
``channel_ctrl``    pulse sequencing (clear, accumulate, drain, read out), a queue
                    of two descriptors, order of loads and descriptors
``center_load``     table-load packets into the center banks
``center_fetch``    center addresses, four records per center from the two banks
``center_bank``     512x64 single-port bank, one per azimuth parity
``interp``          bilinear blend of I, Q and range with M multipliers
``phase_gen``       carrier phase from range, Doppler phase, sine and cosine
``rotate``          gain and complex rotation
``range_split``     bin index and the split between bins k and k+1
``bin_accum``       read-modify-write of one bin bank, with forwarding
``bin_bank``        256x32 two-port bank, one per bin parity (port A reads,
                    port B writes)
``readout``         read and clear of both bin banks, two bins per cycle
``channel_mbist``   March test of the channel's four macros
==================  ================================================================

Even azimuth cells sit in one center bank and odd cells in the other, so the
two azimuth neighbours of an aspect are read in the same cycle. With M = 6 a
center takes two cycles, one per elevation row.

Bins are split by parity, so bins k and k+1 always lie in different bin banks
and each bank takes one update per center. Centers cluster in range, so
successive updates often hit the same bin. The read-modify-write takes at most
four cycles from read to write-back, and an update still in flight to the same
bin is forwarded into the adder. A read and a write to one address in the same
cycle are never relied on, because the two-port macro does not resolve that
conflict.

Top units
~~~~~~~~~

==================  ================================================================
unit                function
==================  ================================================================
``axil_regs``       AXI4-Lite slave and register file on ``reg_clk``
``weight_table``    256x64 single-port table of bilinear weights
``desc_dist``       descriptor input, weight lookup, one held packet per channel
``load_dist``       table-load packets to the addressed channel over one shared bus
``profile_sum``     join of the four profile returns and their saturated sum
``pingpong``        two 256x64 single-port buffers, one filled while the other
                    drains
``profile_out``     composite profile stream, two bins per beat
``register_slice``  stream register at the top's end of every channel stream
``top_mbist``       March test of the top's three macros, and the channels'
                    results combined
==================  ================================================================

Every kit cell that the RTL names is inside a wrapper: ``clock_gate``,
``clock_mux``, ``reset_sync``, ``sync_2ff`` and one wrapper per macro type.
Each macro has its ``*_DLY`` pins tied high, and its BIST clock pin takes the
same clock as its functional clock pin. Bit masks are tied high, since every
write is a whole word.

Clocks, resets and modes
------------------------

=============  ==================  =================  ==================  ======================================
clock          period              setup uncertainty  hold uncertainty    relation
=============  ==================  =================  ==================  ======================================
``core_clk``   8.0 ns (8.695 ns)   0.24 ns (3%)       0.05 ns             125 MHz, a 2.0 GS/s converter over 16
                                                                          (115 MHz, 1.84 GS/s)
``reg_clk``    16.0 ns (17.39 ns)  0.48 ns (3%)       0.05 ns             ``core_clk`` divided by two outside
                                                                          the block, synchronous to it
``scan_clk``   40 ns               1.2 ns (3%)        0.05 ns             asynchronous to both
=============  ==================  =================  ==================  ======================================

The figures in parentheses are those of the 115 MHz grade. The constraints
take the core period from the variable ``PERIOD`` (ns) and derive every
uncertainty, share, bound and waveform from it, each uncertainty rounded up
to the picosecond. The same final databases are signed off at both grades,
because a setup window only grows with the period, no hold window shrinks
and the interface delays are in nanoseconds.

The constraints define ``reg_clk`` on its own port with its rising edges on
those of ``core_clk`` and time the two clocks together. Paths between the two
domains are therefore ordinary synchronous paths, with no synchronizers. They
get 0.3 ns more uncertainty than the clocks alone (see Integration notes),
which gives 0.78 ns of setup uncertainty from ``core_clk`` to ``reg_clk``,
0.54 ns back (0.822 ns and 0.561 ns at 115 MHz), and 0.35 ns of hold
uncertainty both ways. A ``clock_mux``
wrapper at each clock root selects ``scan_clk`` while ``test_mode`` is high. A
channel has a single clock port, ``core_clk``, which carries ``scan_clk`` in
shift mode.

=========  ============================================  ======================  ===============================
mode       case analysis                                 clocks                  use
=========  ============================================  ======================  ===============================
``func``   ``test_mode`` = 0, ``scan_en`` = 0,           ``core_clk``,           normal operation
           ``mbist_en`` free, bounded as an              ``reg_clk``
           asynchronous input
``shift``  ``test_mode`` = 1, ``scan_en`` = 1,           ``scan_clk``            shift through all 20 chains
           both resets inactive
``mbist``  ``test_mode`` = 0, ``scan_en`` = 0,           ``core_clk``,           memory BIST at speed
           ``mbist_en`` = 1                              ``reg_clk``
=========  ============================================  ======================  ===============================

Every sign-off mode holds ``scan_en`` constant, so no sign-off run times a
path from it. The flat timing check releases it in the shift mode, drives it
10 ns after the ``scan_clk`` edge as the tester does, and times it to every
scan flop and clock gate of both levels. In the top, the four channel pins
take it from a line of ``sg13g2_buf_16`` stations 800 µm apart below the
channels, because the falling-edge memory input registers inside each
channel must have it within half a scan clock period. Placement builds the
line behind the pin's input buffer, and the top's ECO hangs its first
station on the pin's own net, ahead of the input buffer and of any delay
cell that hold repair puts there. In the same mode every output is timed
from the mean scan clock arrival of both levels, which the ``reg_clk``
tree's registers precede, so the ECO puts a ``sg13g2_dlygate4sd3_1`` between
each timed ``s_axil`` output buffer and its pin.

Each reset is synchronized to its own clock in the top and in every channel,
and asserts and releases on an edge of that clock, so recovery and removal are
timed paths. Both clocks keep running through a reset. What a reset of one
domain alone does, and the start-up order of memory BIST and bin clearing, are
fixed in the interface specification, sections Clocks and resets and Start-up
and memory BIST.

Floorplan
---------

Channel
~~~~~~~

The channel core is sized so that standard cells and macros fill 53% of it,
at 1.2 times as wide as tall. The macro sizes come from the kit's LEF views,
and the cell area is the first estimate of 340,000 µm² for 18,000 cells,
macro-input hold cells included::

    center banks   2 x 784.48 x 191.34 µm  =  300,205 µm²
    bin banks      2 x 702.83 x 136.97 µm  =  192,533 µm²
    macros                                 =  492,738 µm²
    core area      (340,000 + 492,738) / 0.53  =  1,571,204 µm²
    width          sqrt(1.2 x 1,571,204)   =  1,373 µm
    height         1,373 / 1.2             =  1,144 µm

The four macros stand in one column on the west side of the channel, center
banks at the top and bin banks below. Every macro pin is on the master's south
edge on Metal2, and the macros block Metal2 to Metal4, so no signal can cross a
macro upright. The banks therefore stand in two facing pairs. The upper bank
of each pair faces south, the lower one is mirrored (MX) to face north, and
both face one shared channel that holds their input and output registers and
the logic that reads them. The backs of the two pairs meet at the middle of
the column, two halos apart. A first column of four south-facing banks with
channels of 49 µm failed global routing, because registers and the blend
logic of one bank were placed beside the next bank down (run r06).

At the measured core of 1,540.3 x 1,285.2 µm the column is 784.48 µm wide,
and the two shared channels take the height that the macros leave::

    macros        2 x 191.34 + 2 x 136.97       =  656.6 µm  (174 rows)
    middle        two 5 µm halos                 =   11.3 µm  (3 rows)
    channels      (340 - 174 - 3) / 2 rows       =   81 rows, 306.2 µm each

The mirrored center bank's pin edge is not a whole number of rows above its
base, so the bank is set with its halo's edge half a row below a row boundary.
In run r06 that halo touched the first row's rail beside the bank, and the rail
got no via to the grid along the bank's 784 µm. It was fed from its east end
alone and dropped 1.79% against the channel's 0.7%. With the bank set this
way the channel's worst drop is 0.147% on VDD and 0.106% on VSS (run r08).

Data enters at the south pins east of the column, rises to the center banks'
channel, crosses the datapath and comes back through the bin banks' channel to
the south pins.

All channel pins are on the south edge east of the column, facing the top's
strip, in groups from west to east: the profile return, the clock and reset,
the table load, the descriptor and the test pins. A pin under the column
would send its net straight across the macros. The channel has 216 signal
pins, which take 432 µm of the 740 µm east of the column at a 2 µm pitch.

Utilization is read on the placed core before the clock tree, as for any
floorplan. The clock tree, hold buffers and repair after it add about three
points, which the routed figure is reported with. Every flop of the kit has a
reset pin, so a flop without a reset holds its pin high through a tie cell.
The floorplan gives each such pin a tie of its own (4,312 in run r06, about
31,000 µm²), and placement then keeps one tie for up to eight pins within
20 µm, which leaves about 1,700.

The 340,000 µm² estimate counts macro-input hold cells. The macro wrappers
avoid them with falling-edge registers (see Timing budgets), so the first
synthesis should come in below the estimate. The outline was fixed at RTL
freeze from the measured size of the synthesized channel (see RTL freeze).

Top
~~~

The top is a 4:1 strip between the scenario processor to the north and the
convolution engine to the south. The four channels sit in a row along the
north edge. Plain channels of at most 30 µm separate ``u_channel0`` from
``u_channel1`` and ``u_channel2`` from ``u_channel3``, and a host spine of
about 360 µm lies between ``u_channel1`` and ``u_channel2``. Below the row, a
strip of about 340 µm carries the distribution buses and the top's logic::

    width     4 x 1,373 + 2 x 30 + 360  =  5,912 µm
    height    1,144 + 340                =  1,484 µm
    ratio     5,912 / 1,484              =  3.98

The first estimate of the outline is 6,000 x 1,500 µm.

``u_channel0`` and ``u_channel1`` are mirrored about the y axis, so their
macro columns are on the east side and the floorplan is symmetric about the
spine. The datapath side of every channel then lies over one of the supply
taps at 0.1, 0.3, 0.7 and 0.9 of the width, and the fifth tap falls in the
spine.

The spine carries the north pins of the descriptor, table-load and register
interfaces, the AXI slave, and the weight table turned upright (118.78 x
784.48 µm). Those interfaces have 303 pins, which must fit the 360 µm of the
spine. At one pin on every second vertical track (0.96 µm) they take 291 µm.
The 50 clock, reset and test pins are on the west edge.

The spine is a canyon between two channels, and its nets can leave it only
to the south. The top 200 µm of the spine hold the host pins' registers. The
weight table stands below them against ``u_channel2``, its pins facing west
into a 60 µm column for its registers, and soft placement blockages keep the
rest of the spine free of logic. The ping-pong buffers lie along the south
edge 1,200 µm apart about the centre, with the 67 profile pins between them,
so the strip under the spine is free of macros where the spine's nets, the
descriptor and weight distribution and ``profile_sum`` meet. With the weight
table in the middle of the spine and logic in it, global routing overflowed
9,108 times in the spine and over the channels beside it, and with the
ping-pong buffers 120 µm apart it overflowed 8,132 times under the spine
(run r07).

The top is bound by wires, not by area. Its strip and spine hold about
2.4 mm² for 14,000 cells and 279,542 µm² of macros, while every stream that
crosses the strip runs up to about 3 mm. Each such stream has a register slice
at both ends, so a crossing is one register-to-register path. The slice's
clock gates are enabled from its own flops and the ready beside it, so the far
valid and data reach only D pins and get the whole period, instead of ending
at a gate whose clock arrives about 1.1 ns early.

Layers
~~~~~~

=========  ==================  ===============================  ======================
level      signal routing      power grid                       supply pins
=========  ==================  ===============================  ======================
channel    Metal1 to Metal5    Metal5, TopMetal1                TopMetal1 straps
top        Metal1 to Metal5    Metal5, TopMetal1, TopMetal2     TopMetal2 taps of the
                                                                chip
=========  ==================  ===============================  ======================

The macros' supply pins are on Metal4 and are crossed by the Metal5 straps.
Note that the straps use the same Metal4 and Metal5 tracks as the long buses
of the strip, so straps added in the ECO step take routing from those buses.

Clock tree
----------

The ``core_clk`` trunk runs from the west pin along the strip to the middle
of the die. Balanced branches feed the four channels and the top's own
registers. The top balances to the channels' registers, not to their clock
pins, so each channel branch ends earlier than the top's registers by that
channel's own insertion, read from the channel's timing views.

=======================================  ==================================
item                                     limit
=======================================  ==================================
insertion to every register              5.1 ns at the slow corner
skew within a channel                    0.6 ns, slow and fast corners
skew across the block                    0.8 ns, slow and fast corners
fanout of a clock buffer                 8
=======================================  ==================================

The 5.1 ns insertion matches the convolution engine's tree. A channel may use
its whole 0.6 ns of skew, which leaves 0.2 ns for the mismatch between the four
channel branches and the top's own registers. ``reg_clk`` is balanced against
``core_clk`` at the registers where the two domains meet. The project's own
scripts measure skew and insertion flat across both levels.

The tree builder leaves some of the channel's leaf buffers on parents far
across the block, so the channel's ECO balances the register tree. Before
routing, a late leaf buffer moves one stage up the tree, and early registers
get one extra buffer for each clock net, to a spread of 0.5 ns at the slow
corner. That step judges its new clock nets by their placement estimate,
which read the spread 0.25 ns narrow (run r26), so each repair round on the
extracted wiring measures the spread again and delays the early registers
while it stands over 0.55 ns. The ECO reads the latest arrival on Liberty
0.1.4, which stands above the flat check's midpoint of early and late arrival
on 0.1.3 (0.550 against 0.520 ns on the channel of run r27). The rest of the
0.6 ns is left for the flat reading. A register whose incoming paths are
short of setup, and whose own outputs have more than 1 ns to spare, gets a
buffer on its clock pin within that spread, and up to three in turn before
routing and in each repair round. The channel's ECO times its slow corner with the kit's
Liberty 0.1.4, which is slower than the platform's 0.1.3 that sign-off reads,
so that flat timing meets both revisions.

The top does not leave ``core_clk`` to the tree builder. A trunk of
``sg13g2_buf_16`` runs from the clock multiplexer beside the west pin along
the top row of the strip to the centre of the die, and an H runs from there
to the four channel clock pins. ``u_channel0`` and ``u_channel1`` are mirrored,
so the four pins stand symmetric about the spine, the two halves of the H are
mirror images, and every pin sees the same delay and slew by construction.
The trunk buffers are fixed at stations at most 1,000 µm apart, and each
channel pin has a leaf buffer of its own, whose only load is the pin's
0.113 pF. Clock nets are routed on Metal4 and Metal5 and estimated there. The
flow stops if a new channel abstract moves a clock pin off the symmetry. The
top's ECO keeps the routed wiring of every clock net that its edits leave
unchanged, because ending its incremental global routing takes the wires
off some such nets, and rerouted around the strip's congestion the trunk's
centre net made the arms 0.45 ns late (run r29).

The top's own registers hang on taps: a pair below each leaf and one at the
centre. Of each pair, one tap takes the registers and memories nearest it and
the other the clock gates. The tree builder builds only below the taps and
below the clock gates, with buffers every 300 µm and clusters of eight, and
the balance step splits any tree net that it leaves above the kit's fanout
limit of 8.

The top balances to the channels' registers, not to their clock pins. The
target is the mean arrival at the four channel pins plus the middle of the
channel view's register window, from its shortest to its longest clock tree
path over both clock edges. Every tap, every clock gate and every memory has
a delay line of ``sg13g2_dlygate4sd3_1`` (about 0.65 ns at the slow corner),
``sg13g2_dlygate4sd1_1`` (0.25 ns) and ``sg13g2_buf_2`` (0.1 ns). The flow
lengthens each line by one cell at a time until the middle of its registers'
window lies within half a ``buf_2`` of the target at the slow corner. A gated
tap's line brings its latest gate to the target and each gate's own line the
rest, because the gates' trees differ in depth by up to 0.6 ns.

``reg_clk`` runs on a second trunk with the same stations, eight rows below
the first, to a tap at the centre, and its line brings its registers to the
same target. The two clocks therefore meet at the top's registers with only
the skew between their pins, which the chip holds within 0.3 ns
(Integration notes).

Budget
~~~~~~

The figures below come from the clock tree step on the placed top of run r07
with the rebuilt channel of run r08, with placement parasitics at the top
and the channel's extracted parasitics in the flat check. They are estimates
until the routed top is measured.

From the west pin to a channel clock pin, at the slow and fast corners::

    pin to multiplexer output               0.204 / 0.086 ns
    root buffer                             0.157 / 0.062
    three run buffers, 824 um apart         0.568 / 0.312
    centre, driving both arms               0.224 / 0.114
    arms of 957 um                          0.226 / 0.124
    pair middles, driving 790 um each way   0.234 / 0.125
    leaves and their pins                   0.217 / 0.118
    channel clock pin                       1.830 / 0.941 ns

The four pins lie within 6 ps of each other at both corners, with a slew of
0.066 ns (slow) and 0.031 ns (fast).

From a channel clock pin to the channel's registers, the view gives 1.298 to
1.673 ns at the slow corner and 0.613 to 0.845 ns at the fast one. In the
flat check the same registers lie 1.349 to 1.774 ns and 0.596 to 0.854 ns
after the pin, because the view is written for an ideal clock edge at the
pin. The target for the top's registers is therefore::

    slow   1.830 + (1.298 + 1.673) / 2  =  3.316 ns
    fast   0.941 + (0.613 + 0.845) / 2  =  1.670 ns

The insertion to every register and the skew of each part follow:

==========================  ===================  ===================  ==========
registers                   slow (ns)            fast (ns)            limit
==========================  ===================  ===================  ==========
channel pins                1.827 to 1.833       0.939 to 0.944
channel registers           3.180 to 3.605       1.537 to 1.795
each channel's skew         0.419                0.254                0.6
top's ``core_clk``          3.132 to 3.489       1.443 to 1.704
top's ``reg_clk``           3.256 to 3.281       1.507 to 1.527
top's memories              3.287 to 3.354       1.495 to 1.596
insertion                   3.605                1.795                5.1, slow
skew across the block       0.473                0.352                0.8
==========================  ===================  ===================  ==========

Measured flat on the routed top of run r13 (``make clock-tree``), the
insertion is 4.219 ns at the slow corner and 2.094 ns at the fast one, the
skew within a channel at most 0.469 ns and 0.287 ns, and the skew across the
block 0.756 ns and 0.532 ns. Its clock tree step put the channel pins at 1.954
to 1.959 ns with placement parasitics, 0.125 ns later than the budget above.
The routed insertion is 0.61 ns above the budget's estimate, and how that
splits between the routed trunk and the channel's tree was not measured. The
skew stays within its limits.

The insertion is the trunk's 1.83 ns plus the channel's latest register, so
the channel may take up to 3.27 ns from its pin at the slow corner. The skew
across the block is the wider of the two windows, the channel's (0.419 ns)
and the top's (0.357 ns), plus their offset. The top's window is centred on
the view's window, which lies 0.08 ns earlier than the channel's registers
measure flat, so the top's earliest registers stand 0.05 ns before the
channel's. At the fast corner the middle of the top's window sits 0.09 ns
before the middle of the channel's, because the delay gates speed up a
little more than the channel's buffers (about 2.2 times from slow to fast,
against 2.0).

With the channel of run r06 (1.578 to 2.146 ns after the pin in its view) the
same trunk gave an insertion of 4.083 ns and a skew across the block of
0.627 ns at the slow corner, and the channel's own skew of 0.622 ns missed
its limit (review finding R14).

Power and IR drop
-----------------

The chip feeds the block through five VDD and five VSS taps on TopMetal2, at
x = W(2i+1)/10 for i = 0 to 4, each a VDD and VSS pair at mid-height. These
taps are the power sources for sign-off. The grid layers of each level are
given under Floorplan, Layers.

The specification's limit is a static drop of 2% per rail (24 mV at 1.2 V) at
1.25 times power-virus power. Drop scales with current, so at the workload's
own power the limit is 2% / 1.25 = 1.6% (19.2 mV). The drops of the two levels
add, and the limit is shared out between them:

=============================================  ==========  =======
share                                          limit       at 1.2 V
=============================================  ==========  =======
inside a channel, from its pins to its cells   0.7%        8.4 mV
from the taps to the channel pins and top      0.9%        10.8 mV
cells
total at the workload's power                  1.6%        19.2 mV
=============================================  ==========  =======

The top gets the larger share because its grid carries the current of all four
channels as well as its own.

The power comes from the testbench's power-virus run: all channels at 128
centers, back-to-back pulses, full-scale amplitudes of alternating sign, and
table loads and profile output active. The channel's own drop is judged
under the channel testbench's workload run, which drives the same traffic
into one channel's ports. The multiplier arrays and their clock
buffers draw the densest current, between taps that cannot move. Hot spots on
the routed design are cleared in the ECO step with added straps and vias and by
spreading clock buffers, and each one is recorded with its drop before and
after.

Top grid
~~~~~~~~

A channel's grid ends on its TopMetal1 straps, so over the channels the top
owns TopMetal2 alone. On that one layer the top's grid carries the chip's
current both ways: along the block in a pair of tap bars, and across it in
upright straps that lie over the channels' straps and run on down through
the strip.

The chip's taps are on TopMetal2 at x = W(2i+1)/10, with VDD at y =
822.82 µm and VSS at y = 842.82 µm. Two bars run the whole width of the core
through these points. Each bar is two lines 28 µm high and 5 µm apart,
because TopMetal2 wider than 30 µm needs slits, and its lines are bridged
beside every tap:

======  ===============================  ===============================
bar     line at the taps                 outer line
======  ===============================  ===============================
VDD     y = 802.32 to 830.32 µm          y = 769.32 to 797.32 µm
VSS     y = 835.32 to 863.32 µm          y = 868.32 to 896.32 µm
======  ===============================  ===============================

Over every TopMetal1 strap of a channel lies a TopMetal2 upright of the same
net, 14 µm wide and joined to the strap along its whole length. Below the
channels each upright carries on to the south edge of the core over a
TopMetal1 strap of the top's own, which is aligned to the channel's strap and
reaches the rails through Metal5 and the via stacks as before. The spine
continues the strap pattern of ``u_channel1``, cut around the weight table.

Every upright stops 5 µm short of the bars. The TopMetal1 strap below it
joins it to its own bar and carries its current under the other bar, so VDD
and VSS never cross on TopMetal2. This also keeps every TopMetal2 shape a
plain line, which the static IR solver models faithfully. It links the nodes
of a wide shape in one chain, and an upright run into its bar read up to
0.2 Ω across the joint.

Sizes
^^^^^

The top's share of the drop is 0.9%, 10.8 mV. The grid is sized for under
half of it, so that the rest is left for the routed design's hot spots, the
ECO step and growth of the channel's power.

At the workload's power of 259 mW (run r07) each rail carries 216 mA, and each
of the five taps feeds about 43 mA into 1,331.5 µm of the block. Along a bar
with lines of total height H the current falls to nothing halfway to the next
tap, L = 665.8 µm away, so the bar drops::

    dV = I x rho x L / (4 x H)
       = 43 mA x 0.0145 ohm x 665.8 um / (4 x 56 um)  =  1.9 mV

The outer line takes its current through the bridges and the straps, so the
bar reads 2.3 to 2.5 mV in the estimate below.

A channel draws 48.3 mA, or 2.4 mA a strap. On VDD, 58% of it is drawn above
the bars and crosses under the VSS bar on 71 µm of the 4 µm TopMetal1 strap
(0.37 Ω). On VSS, the 32% drawn below the bars crosses under the VDD bar the
same way. The upright then spreads it along the strap::

    bar, halfway between taps          2.3 mV
    under the other bar, with vias     0.7 mV
    along the upright (14 um)          0.5 mV
    to the far end of a channel strap  3.5 mV  (0.29%)

The estimate below reads 3.7 mV there. At its densest (4.2 mW in 400 µm,
run r07) the strip draws about 1 mA from a pair of uprights, which drops
0.4 mV on the way down from the bars, and the rails and via stacks add about
1 mV more. Its worst point reads 4.2 mV, on VSS.

The bar is the size that matters, and if the channel's power grows you
should raise it first. The upright width hardly matters, and 14 µm keeps
TopMetal2 under 70% in every 200 µm window of the block, as the kit's
technology LEF asks, and at 40% over the whole block.

=========================================  ==========  ==========
bar                                        VDD         VSS
=========================================  ==========  ==========
one 30 µm line (20 µm uprights)            0.49%       0.45%
two 25 µm lines, not bridged               0.35%       0.36%
two 28 µm lines, bridged at the taps       0.30%       0.34%
one 50 µm line, which needs slits          0.29%       0.28%
=========================================  ==========  ==========

These are the worst drops with the channels' power spread along their straps,
and with 15 µm uprights unless noted.

Estimated drop
^^^^^^^^^^^^^^

The drop was estimated with OpenROAD's ``analyze_power_grid`` on the routed
database of run r07, with its grid replaced by the new one built on the
floorplan of run r07. The instance powers are those of r07's power-virus run,
the resistances are the kit's, and the ten tap points are the only sources.
The r07 grid gives sign-off's own figures this way. With the new grid, the
first estimate draws each channel's power at its pin as sign-off does, where
the solver shorts the channel's straps to one another. The second spreads the
power evenly along the channel's straps, which leaves the top's grid to
carry it to every strap. Neither is a sign-off run.

===========================================  ==========  ==========
grid and estimate                            VDD         VSS
===========================================  ==========  ==========
r07 grid, sign-off (run r07)                 1.248%      1.228%
new grid, power at the channel pins          0.251%      0.209%
new grid, the same with 10 µm taps           0.271%      0.259%
new grid, channel power along the straps     0.306%      0.350%
===========================================  ==========  ==========

Sign-off takes each tap as a square as wide as the wire under it, here the
28 µm line. The 10 µm row takes the tap as its 10 µm pin instead. With the
power along the straps, the worst VDD point is the north end of a
``u_channel1`` strap midway between two taps, and the worst VSS point is in
the strip under ``u_channel1``, where the top's logic is dense.

ECO step
~~~~~~~~

Each level's routed database goes through an ECO step before it is signed
off, and the step's output is the level's final database.

The step first solves the grid with every instance at 1.25 times its power in
the power-virus run, fed from the level's own pins (the chip's ten taps at the
top). It divides the core into square tiles one TopMetal1 strap pitch wide
and takes the worst drop in each. A tile is a hot spot when its drop reaches a
fifth of the level's share at 1.25 times the power, no tile within two of it
is higher, and it stands a twentieth of the share above the median of those
tiles. The shares of 8.4 mV in a channel and 10.8 mV at the top become
10.5 mV and 13.5 mV at 1.25 times the power, so a hot spot reaches 2.1 mV in
a channel and 2.7 mV at the top. The rule finds local peaks
on a grid that already meets its limit, so that clustered clock buffers and
rails that lost their vias are found while they are still small.

A rail that crosses a strap of its net without a via stack gets the missing
stacks along its whole length. Any other hot spot gets a TopMetal1 strap in
the gap that holds it, where the clearance allows one, and clock buffers that
cluster in its tile are spread apart. The step then repairs slew,
capacitance, setup and hold on the sign-off run's parasitics, routes the
changed nets and repairs antennas. At the top it also puts a diode beside
each gate on a net at a channel that has none, since the channel's abstract
carries no antenna areas and the repair after global routing can leave the
flow's diode beyond a new buffer.

The repair judges new and changed nets by their placement estimate, which
reads long nets low. So the step then extracts its own database as sign-off
does, with the capacitance scaled for each corner, and repairs again on that
extraction until setup slack is at least 0.2 ns, hold slack at least 0.03 ns
and no pin is over a Liberty limit, in at most three more rounds. The 0.2 ns
covers the top's own paths, which flat timing across both levels reads up to
0.13 ns worse than the top's sign-off run does (run r13). The top reads its
constraints again on the extracted wiring, so that its port budgets count
from the registers' mean clock arrival on the routed tree, as in sign-off.

Timing budgets
--------------

All paths are timed at the slow corner (1.08 V, 125 °C) and the fast corner,
with extracted parasitics and a 5% on-chip variation derate, early and late.
At 125 MHz, 8.0 − 0.24 = 7.76 ns remain for a setup path after the
uncertainty (8.434 ns at 115 MHz). The budgets below are derived for 8.0 ns,
and the table at the end of this section sets them beside those of 115 MHz.

SRAM macros
~~~~~~~~~~~

The figures below come from the kit's Liberty views of the three macros at the
slow (1.08 V, 125 °C) and fast (1.32 V, −55 °C) corners. They are
interpolated at a clock transition of 0.15 ns, an input transition of 0.05 ns
and a DOUT load of 0.01 pF, and each is the larger of the rise and fall values.
You can read them again from the same tables at those points.

===============================  ====================  ====================
macro                            clock to DOUT, slow   clock to DOUT, fast
===============================  ====================  ====================
RM_IHPSG13_1P_512x64_c2_bm_bist  6.49 ns               2.39 ns
RM_IHPSG13_2P_256x32_c2_bm_bist  5.33 ns               1.95 ns
RM_IHPSG13_1P_256x64_c2_bm_bist  5.23 ns               1.93 ns
===============================  ====================  ====================

=======================  =================  ==========  =========  ==========  =========
pins                     macro              setup,      hold,      setup,      hold,
                                            slow        slow       fast        fast
=======================  =================  ==========  =========  ==========  =========
ADDR                     all three          −0.69 ns    0.94 ns    −0.26 ns    0.42 ns
DIN, BM                  1P 512x64          −0.83 ns    1.05 ns    −0.25 ns    0.40 ns
DIN, BM                  2P 256x32          −0.86 ns    1.04 ns    −0.26 ns    0.39 ns
DIN, BM                  1P 256x64          −0.83 ns    1.05 ns    −0.25 ns    0.40 ns
MEN, WEN, REN            all three          0.36 ns     0.50 ns    0.12 ns     0.27 ns
=======================  =================  ==========  =========  ==========  =========

The BIST pins have the same figures as their functional pins. ``BIST_EN`` has
no timing arc at all, so the BIST controllers keep one idle cycle before and
after it changes.

A 512x64 read leaves 7.76 − 1.05 x 6.49 = 0.95 ns for the wire and the
capturing register's setup, so DOUT goes straight into a register beside the
macro, and the macro and that register must share a leaf of the clock tree,
since 0.6 ns of channel skew against the path would leave almost nothing.
The two smaller macros leave 2.16 ns and 2.27 ns the same way.

Macro inputs
~~~~~~~~~~~~

The input hold of the macros is large. A rising-edge register beside the macro
changes its output about 0.3 ns after the clock edge, which is more than 0.7 ns
short of the 1.05 ns hold of DIN at the slow corner, and would need several
delay cells on every input bit. The macro wrappers therefore launch every macro
input, functional and BIST, from a falling-edge register. Its output changes
half a period after the edge that the macro samples, so the hold margin is
about 4.0 − 1.05 − 0.05 = 2.9 ns without any delay cell.

This costs setup time. At the worst duty cycle the path from the
falling-edge register to the macro has 4.0 − 0.4 − 0.24 = 3.36 ns for the
register's clock-to-output, the wire and at most 0.36 ns of macro setup, which
is ample. The logic in front of the falling-edge register also has only that
short half period, about 2.7 ns once the registers at both ends are paid
for. A unit therefore computes a macro's
address and data in the cycle before and passes them to the wrapper through
little logic. Synthesis merges the gates that several wrappers build alike
from the same inputs, such as the BIST memory enable of the top's three
256x64 wrappers, and the top's placement then gives each wrapper a copy of
its own, so that no such gate serves memories millimetres apart.

The kit has no falling-edge flip-flop, so each is a rising-edge flip-flop
behind a clock inverter. Every macro is clocked from the same leaf buffer as
its input registers, which drives the macro's clock pins and the inverter of
its falling-edge registers. The inverter delay moves a little time from the
path into the macro to the path into the register.

Ports
~~~~~

Every top-level input goes straight into a register and every output comes
straight from one. The external delays of the statement of work, Targets, are
counted from the mean clock arrival at that interface's port registers, and the
same delay applies to every signal of an interface, the ready in the other
direction included.

==================  ===========  ==============  ======================
interface           clock        external delay  left inside the block
==================  ===========  ==============  ======================
descriptor          core_clk     3.5 ns          4.26 ns
table load          core_clk     3.5 ns          4.26 ns
profile             core_clk     3.9 ns          3.86 ns
AXI4-Lite           reg_clk      8.7 ns          6.82 ns
==================  ===========  ==============  ======================

The last column is the period less the external delay and the setup
uncertainty, for the wire between pin and register and the register's own
timing.

Between the top and a channel, each stream has a register at both ends. The
channel's constraints give the top's side 40% of the period (3.2 ns) for its
register's clock-to-output and the wire to the channel pin, and the channel
keeps the other 60% for its path from pin to register.

Inside the top, a stream from ``load_dist`` or ``desc_dist`` crosses the strip
to the register slice beside its channel, up to about 3 mm. Buffered wire in
the strip takes about 0.8 ns a millimetre (2.2 ns for about 2.8 mm in run
r13). Such a path has a full period inside the top, less the early clock of a
clock gate where the path ends at one: release 1.0's slices lost 1.11 ns
there (r13), which leaves 7.76 − 1.11 = 6.65 ns, and about 0.94 ns too little
for the strip crossing at 8.0 ns. The slices therefore take the far-arriving
valid and data only into the D pins of ordinary registers, and every clock
gate's enable is computed from registers beside the gate, so that the
crossing keeps the whole 7.76 ns.

The asynchronous ``core_rst_n`` and ``mbist_en`` are bounded by one period
from the top's west pins to every first synchronizer stage. The run to the
first stage in ``u_channel3`` is about 6.5 mm, so the top keeps 5.5 ns of the
bound for its wiring and the channel gets the rest of the period from its pin
(2.5 ns at 125 MHz). No stage may be added on the reset, BIST or ready paths,
because the testbench counts exactly 266 cycles (channel) and 269 cycles (top)
from reset to ready, and 5,391 and 5,394 with BIST.

======================================================  ==============  ==============
budget                                                  115 MHz         125 MHz
======================================================  ==============  ==============
setup path after uncertainty                            8.434 ns        7.76 ns
512x64 read to a register beside the macro              1.62 ns left    0.95 ns left
half period for falling-edge macro inputs, worst duty   3.65 ns         3.36 ns
logic in front of a falling-edge register               about 3.0 ns    about 2.7 ns
strip crossing into a slice's clock gate                7.32 ns         6.65 ns
strip crossing into a slice register (release 1.2)      8.434 ns        7.76 ns
channel's share of the asynchronous bound               3.195 ns        2.5 ns
descriptor and load, profile, AXI inside the block      4.93, 4.53,     4.26, 3.86,
                                                        8.17 ns         6.82 ns
======================================================  ==============  ==============

Release 1.0 closed at +0.291 ns (channel) and +0.209 ns (top) at 115 MHz, so
its worst paths had to lose about 0.65 ns. Where a path can't reach about 5%
of the period by placement and sizing, it is retimed in the RTL, with the
placed timing report at 8.0 ns as the reason (``make ssp_channel-trial`` and
``make ssp_top-trial``). The placed channel must stay at 53% utilization,
52% to 54% before the clock tree, in its unchanged outline, which leaves about
5% more standard-cell area than release 1.0 for pipeline registers and
upsizing.

Throughput
----------

The cycle count of a 128-center pulse is given in the interface specification,
section Throughput. It gives these pulse repetition frequencies:

===  ======================  ================  ===============  ===============
M    accumulation cycles     cycles per pulse  PRF at 115 MHz   PRF at 125 MHz
===  ======================  ================  ===============  ===============
3    512                     796               144.5 kHz        157.0 kHz
4    384                     668               172.2 kHz        187.1 kHz
6    256                     540               213.0 kHz        231.5 kHz
===  ======================  ================  ===============  ===============

The testbench's sustained workload measures the cycles between successive
pulses and prints them with M.

Sizing decision
---------------

You choose M as the value whose synthesized channel is nearest 18,000 cells,
counted with buffers and ties because those are placed too. If the chosen channel is still
off 18,000 cells, the planned size on this page is corrected to the measured
count, and the channel outline is derived again from it. The counts come from
the first synthesis of the full channel at each M.

.. csv-table:: Channel cell count by number of multipliers, first synthesis (runs r01)
   :header: "M", "cells", "cells without buffers and ties", "cycles per pulse", "PRF"
   :widths: 10, 20, 30, 20, 20

   3, "37,777", "29,870", 796, 144.5 kHz
   4, "43,240", "34,210", 668, 172.2 kHz
   6, "77,660", "38,025", 540, 213.0 kHz

M = 3 is nearest 18,000 cells by either count, so ``INTERP_MULTIPLIERS`` is 3.
The testbench's workload then measures 772 cycles a pulse, a PRF of 149 kHz
at 115 MHz and 162 kHz at 125 MHz, within the 796 cycles that the throughput
formula allows.

The channel is still well above 18,000 cells, so the planned size is corrected
to the measured one. The top's own logic came out below its estimate.

=========  ================  ======================================  =========================
level      planned before    measured, without buffers and ties      planned now
=========  ================  ======================================  =========================
channel    18,000            29,971 (37,527 with them), runs r03     30,000
top        14,000            10,035 (10,645 with them), runs r04     10,000
block      86,000            129,919 (160,753 with them)             130,000
=========  ================  ======================================  =========================

The channel outline follows from the measured cell area of 517,000 µm² (runs
r03): (517,000 + 492,738) / 0.53 = 1,905,000 µm², so a core of about 1,512 x
1,260 µm. The flow places the channel on a core of 1,540 x 1,285 µm (die
1,559.52 x 1,300.32 µm), at 52.7% utilization after placement. The top's die
is 6,657.6 x 1,655.64 µm, a ratio of 4.02.

RTL freeze
----------

The RTL is frozen from commit 268aa5b on. The first full pass through
routing and sign-off (runs r06 and r07) called for two RTL changes: each SRAM
wrapper keeps its own falling-edge input registers (commit 6b0e019), and the
phase generator registers only the bits that its CORDIC reads (commit
268aa5b). After the freeze, an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

The outlines are fixed at the freeze from the measured channel:

=======  ============================  ============================  =========================
level    die                           core                          measured at
=======  ============================  ============================  =========================
channel  1,559.52 x 1,300.32 µm        1,540.32 x 1,285.20 µm        53.0% of the core, 1.2:1
top      6,657.60 x 1,655.64 µm        6,638.40 x 1,640.52 µm        4.02:1
=======  ============================  ============================  =========================

The channel's utilization counts the placed cells and the macros of the
placed channel (run r06), and the top's outline follows from the channel's
by the strip's dimensions under Floorplan.

Release 1.1: profile clip status
--------------------------------

Release 1.1 adds the ``CLIP`` register (interface specification, section
Profile clip status) as an ECO on release 1.0's routed top. Release 1.0's
RTL, bench, constraints and flow stay as they are, so ``make`` still builds
its databases bit for bit. The change is a patch to a copy of the sources
(eco/clip_status), and a scripted stage on the top's final database.

The state lives in the core domain, in a new unit ``clip_status`` on
``core_clk`` beside ``profile_sum``:

=====================  ===============================================================
register               function
=====================  ===============================================================
``profile_clipped``    a beat of the profile in the adder has been clipped so far
``profile_event``      the profile's last beat has been summed and the profile clipped
``clipped``            ``CLIP[0]``
``count``              ``CLIP[31:16]``
``clear_seen``         the clear as sampled one ``core_clk`` edge earlier
=====================  ===============================================================

The clip event therefore never crosses. The register port reads the flag and
the count straight from the core registers, as it already reads
``PROFILE_COUNT``, and both change at one ``core_clk`` edge, so a read sees
them together. The clear crosses the other way. A write to ``CLIP`` with
``wdata[0]`` and ``wstrb[0]`` set raises ``clip_clear`` for its one execute
cycle of ``reg_clk``, which the core registers see at two edges. Only the
first acts, because ``clear_seen`` remembers the first. A new write cannot
raise the clear again before it has been low for a ``reg_clk`` cycle, since
a write takes four ``reg_clk`` cycles at least. The flag is set by
``profile_event`` and held unless the clear acts, so a profile counted on the
clear's edge wins. A core reset clears all five registers, and a register
reset leaves them.

No multicycle path or exception is added. Both crossings are ordinary
synchronous paths between the two clocks, timed as the other register reads
are.

The ECO adds 20 registers and 65 gates, one of them an inverter for the
profile-start register, which synthesis keeps as its complement, and one a
buffer that keeps the write strobe's register within its fanout limit.
Synthesis of the patched sources
gives 59 cells more than release 1.0's netlist, but maps some 600 gates of
the register file and the adder differently, so it cannot serve as the
patch. The ECO taps release 1.0's nets
rather than copying their cones: the two saturation selects of each lane of
the adder, the decodes of address bits [11:4] and [11:2] being zero, the
execute state's register, and the sum's valid and profile-start registers.
A script finds the taps by simulating release 1.0's final netlist against
each function. The new registers stay off the scan chains, so that release
1.0's chains, their lengths and the shift test stay as they are. Capture
patterns must be generated again, because the read data registers now
capture the new registers, which the patterns have to treat as unknown.

Integration notes
-----------------

When you place the block on a chip, you must deliver ``reg_clk`` as
``core_clk`` divided by two from the same source, with its rising edges aligned
to every second rising edge of ``core_clk``. The two clocks reach the block
through separate branches of the chip's tree, so their pins can see different
arrival times. A path from a ``core_clk`` register to a ``reg_clk`` register
with little hold slack fails if ``reg_clk`` arrives late. You must therefore
keep the skew between the ``core_clk`` and ``reg_clk`` pins within 0.3 ns. The
constraints add 0.3 ns to the setup and hold uncertainty between the two
clocks for this reason.

The macro inputs are half-period paths, so the duty cycle of ``core_clk``
enters their timing. You must deliver ``core_clk`` with a duty cycle of 45% to
55%. At either end a half period is 5% of the period (0.435 ns) shorter, and
the functional and BIST constraints add that to the setup uncertainty of every
path between a rising and a falling edge.

The five VDD and five VSS taps on TopMetal2 at x = W(2i+1)/10, at mid-height,
belong to the chip. The block's grid is built to them, so you must keep them
exactly there.

The block's ``core_clk`` and ``reg_clk`` insertion is a designed value, not
only a limit. The profile port's registers (``u_profile_out``) clock 3.65 to
3.90 ns after the ``core_clk`` pin at the slow corner and 1.65 to 1.76 ns at
the fast corner in release 1.2 (run r28, flat), and every other register
within the table under Clock tree. You must feed the convolution engine so that its profile registers
clock with these at both corners, for instance by feeding the block's clock
pins later than the engine's by the difference of the two insertions. Only
then does the profile interface's 3.9 ns budget hold as it stands. A delay
set for the slow corner does not scale like the block's tree, so at the fast
corner the engine's registers can clock up to 0.30 ns after
``u_profile_out``. The profile outputs are therefore held for 0.30 ns past
the mean clock arrival (a minimum output delay of -0.30 ns), and you must keep
the misalignment and the engine's own hold time within that.

The constraints assume the following of the chip at the block's pins. If your
chip drives a pin more weakly or loads it more heavily, the block must be timed
again with your figures.

=============================================  ============================================
pins                                           assumed at the pin
=============================================  ============================================
every input                                    driven by a kit ``sg13g2_buf_4``
every output                                   a load of 0.010 pF
``core_rst_n``, ``reg_rst_n``, ``mbist_en``    asynchronous, with no timing to any clock
``mbist_done``, ``mbist_fail``                 sampled by the chip's test logic within half
                                               a core period (4.0 ns at 125 MHz,
                                               4.35 ns at 115 MHz)
``scan_in``, ``scan_out``, ``scan_en``,        driven 10 ns after a ``scan_clk`` edge and
``test_mode``                                  strobed 10 ns before the next one
=============================================  ============================================
