Yellowthroat-SSP integration
============================

Yellowthroat-SSP is delivered as one hard block, ``ssp_top``, a strip of
6,657.60 x 1,655.64 µm that holds four copies of the hardened channel
``ssp_channel`` along its north edge. You place it between the scenario
processor to the north and the waveform convolution engine to the south. The
ports and their behaviour are specified in the interface specification, and
the reasons behind the clock and supply requirements in the plan, section
Integration notes.

Release 1.2 runs ``core_clk`` at 125 MHz (8.0 ns) for a 2.0 GS/s converter.
Its outline, pins and pin order, supply taps and macros are those of release
1.0, and so are its clock waveforms, scaled to the new period. Its function
and register map are those of release 1.1, the ``CLIP`` register included.
Both levels were built again from the RTL at 8.0 ns. The same final
databases also pass sign-off at 115 MHz (8.695 ns) with release 1.0's
limits, so the block fits either grade's slot.

Every figure on this page names the run that made it. Release 1.2's figures
come from run r28, ``make signoff`` on a clean clone of commit ``79c27da``,
in which both levels pass. The top's two sign-off runs were made again on
r28's databases at commit ``ffa5f04``, which counts every channel copy with
the channel power of its own grade, and the combined IR drop was taken again
from them. Each figure of r28 equals that of run r27, which built the same
databases, except the top's power at 115 MHz, which r27 counted with the
channel's 125 MHz power.


Views
-----

``make handoff HANDOFF_CHANNEL_RUN=r28 HANDOFF_TOP_RUN=r28`` writes the views
of both levels into ``build/handoff/``, one folder a level, and lists them
with their checksums in ``SHA256SUMS``. The run names go on the IR maps. It
builds the final databases first, unless you add ``HANDOFF_BUILD=`` to take
databases that are already built as they are. It takes the routed databases
of the final stage and the outputs of each level's last ``signoff run`` at
125 MHz (``ssp_channel_125`` and ``ssp_top_125``). Before it writes anything,
it checks that every database, GDS, channel view and mode constraint file is
the one that the sign-off runs recorded, and it stops if one is not. Release
1.2's views were built this way from run r28 (with ``HANDOFF_BUILD=``), on
the top's sign-off runs at ``ffa5f04``, and every source matched its
sign-off record.

==========================  =============================  ============================================
view                        files                          how it is made
==========================  =============================  ============================================
layout                      ``LEVEL.gds``                  the flow's final GDS, the top's with the
                                                           channel's merged in
abstract                    ``LEVEL.lef``                  The channel's is the one that the top was
                                                           built and signed off with. The top's is
                                                           written from its final database with every
                                                           occupied layer blocked.
timing model                ``LEVEL_slow.lib``,            The channel's are written from its final
                            ``LEVEL_typ.lib``,             database, and the top's ECO and sign-off read
                                                           them. The top's are
                            ``LEVEL_fast.lib``             written from its final database in the
                                                           functional mode, one corner a session.
netlist                     ``LEVEL.v``                    without supply pins and without fill and
                                                           decap cells, for simulation and timing
netlist with supply pins    ``LEVEL.pg.v``                 every cell, decap and fill included, for LVS
parasitics                  ``LEVEL_slow.spef``,           the sign-off run's extraction, handed on
                            ``LEVEL_typ.spef``,            unchanged
                            ``LEVEL_fast.spef``
constraints                 ``LEVEL.func.sdc``,            each mode's constraints, resolved
                            ``LEVEL.shift.sdc``,
                            ``LEVEL.mbist.sdc``
IR maps                     ``ir/*.png``                   each level's drop and the block's combined
                                                           drop under the power-virus workload
hot-spot record             ``ir/hot_spots.tsv``,          every hot spot that either level's ECO
                            ``ir/hot_spots.rst``           found, with its drop before and after the
                                                           ECO (see Supply and IR drop)
==========================  =============================  ============================================

The top's netlists instantiate ``ssp_channel`` as a module, so you read the
channel's netlist with them. The top's timing model is written with no driver
on its ports and with zero source latency, so that your clock tree and your
drivers are counted once. Its arcs start at the clock ports and include the
block's own tree.

The project's constraints measure each port budget from the mean clock
arrival of the registers behind the port. They need the project's files, a
helper of the sign-off command and a loaded design with its clock tree and
parasitics. The hand-off constraints are those constraints read on the final
database with the slow, typical and fast parasitics and written out again, so
each budget refers to the clock pin of one register by name. They need only
the netlist.

The sign-off run extracts each level once with the kit's rules and scales the
capacitance of each corner in the SPEF header (``*C_UNIT`` is 1.12 pF at the
slow corner, 1 pF at the typical corner and 0.88 pF at the fast corner). Read
each file at its own corner. ``make handoff`` stops if a file leaves a driver
that has a load unannotated.

On release 1.0 (runs r11 and r14), the hand-off netlists, parasitics and
constraints were timed alone in OpenSTA, the top with the channel's timing
views, on the Liberty files that the sign-off runs read. They gave the
sign-off runs' setup and hold figures. This was not repeated on release
1.2's views.

Note that the flow and the sign-off command read revision 0.1.3 of the
standard-cell Liberty, which the flow's platform carries in
``$FLOW_HOME/platforms/ihp-sg13g2/lib``. The kit's own files in
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib`` are revision 0.1.4,
which is up to about 6% slower on small cells at the slow corner. Flat timing
(``make flat-timing``) judges every mode and corner with revision 0.1.3, as
sign-off does, and times revision 0.1.4 in the same session as a second
figure that it prints and summarizes but does not judge. On release 1.2's
databases (run r28) the flat setup slack is +0.258 ns with revision 0.1.3
and -0.033 ns (TNS -0.200 ns) with revision 0.1.4, both on the
interpolator's range sums in each channel (``u_interp.slot_stage`` to
``u_interp.total_range``). The flat hold slack is +0.021 ns and +0.013 ns.
The miss on revision 0.1.4 is an open item that three attempts have not
closed. Time the block with revision 0.1.3 to reproduce the sign-off
figures. If your flow reads revision 0.1.4, you must allow for that miss on
those paths at the slow corner.

Outline and pins
----------------

All signal pins are at the die edge, on Metal2 on the north and south edges
and on Metal3 on the west edge. The east edge has none. Coordinates are the
pin centres in the abstract of run r28, which are those of release 1.0, from
the die's lower left corner.

=====  ======  =========================================  =========================
edge   layer   ports                                      position (µm)
=====  ======  =========================================  =========================
north  Metal2  ``desc_valid``, ``desc_ready``,            x = 3,180.00 to 3,303.84
               ``desc_data[127:0]``
north  Metal2  ``tload_valid``, ``tload_ready``,          x = 3,317.28 to 3,380.64
               ``tload_last``, ``tload_data[63:0]``
north  Metal2  ``s_axil_*`` (AXI4-Lite)                   x = 3,402.72 to 3,503.52
south  Metal2  ``prof_valid``, ``prof_ready``,            x = 3,274.08 to 3,337.44
               ``prof_last``, ``prof_data[63:0]``
west   Metal3  ``test_mode``, ``scan_en``,                y = 121.38 to 139.02
               ``scan_in[19:0]``
west   Metal3  ``core_clk``, ``reg_clk``, ``scan_clk``,   y = 204.54 to 207.90
               ``core_rst_n``, ``reg_rst_n``
west   Metal3  ``scan_out[19:0]``, ``mbist_en``,          y = 311.22 to 329.70
               ``mbist_done``, ``mbist_fail``
=====  ======  =========================================  =========================

The north pins sit at the end of the host spine between ``u_channel1`` and
``u_channel2``, and the profile pins at the middle of the south edge, between
the two ping-pong buffers.

Keep-outs and layers
~~~~~~~~~~~~~~~~~~~~

=======  ==================  =============================  ======================
level    signal routing      power grid                     supply pins
=======  ==================  =============================  ======================
channel  Metal1 to Metal5    Metal5, TopMetal1              TopMetal1 straps
top      Metal1 to Metal5    Metal5, TopMetal1, TopMetal2   ten TopMetal2 taps
=======  ==================  =============================  ======================

The top's abstract blocks every layer from Metal1 to TopMetal2 from x = 0 to
6,648.00 µm over the whole height. Keep your wires and vias off the whole
outline except at the pins, the east 9.6 µm included, because the block's
Metal1 rails end at x = 6,648.22 µm. The block's only supply pins are the ten
TopMetal2 taps below.

Clocks
------

==============  ========  ===============================================
port            period    requirement at the pin
==============  ========  ===============================================
``core_clk``    8.0 ns    duty cycle 45% to 55%, timed as 0.4 ns of added
                          setup uncertainty between rising and falling edges
                          (8.695 ns and 0.435 ns at 115 MHz)
``reg_clk``     16.0 ns   ``core_clk`` divided by two from the same source,
                          rising edges on every second rising edge of
                          ``core_clk``, at most 0.3 ns of skew against
                          ``core_clk``
``scan_clk``    40 ns     asynchronous to both, shift mode only
==============  ========  ===============================================

The constraints add the 0.3 ns to the uncertainty of every path between
``core_clk`` and ``reg_clk``, so you must hold the skew between the two pins
within it. The convolution engine's tree is matched to the block's
``core_clk`` insertion, so that the profile interface's 3.9 ns budget holds
as it stands. Feed both blocks from one point of your tree.

=======================================  =================  =================  =============
measured flat (r28)                      slow corner        fast corner        limit
=======================================  =================  =================  =============
every register, from ``core_clk``        3.648 to 4.365 ns  1.650 to 2.201 ns  5.1 ns (slow)
``reg_clk`` registers, from ``reg_clk``  3.666 to 3.805 ns  1.661 to 1.750 ns
skew inside a channel                    0.583 ns           0.408 ns           0.6 ns
skew across the block                    0.717 ns           0.551 ns           0.8 ns
=======================================  =================  =================  =============

The figures come from ``make clock-tree`` in run r28, flat across both levels
on the top's final database and the signed-off channel, with the parasitics
of their 125 MHz sign-off runs. They count register clock pins alone,
because the check then left the memories' clock pins out of both skews. The convolution engine must match the
insertion of the delivered block.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock
arrival of the registers behind the interface. Every input goes straight to
a register and every output comes straight from one. What is left inside
the block, for the wire between pin and register and the register's own
timing, is the period less the outside delay and the setup uncertainty
(0.24 ns on ``core_clk`` and 0.48 ns on ``reg_clk``), as derived in the
plan, section Timing budgets.

===============================  =========  =============  ==================
ports                            clock      outside        inside the block
===============================  =========  =============  ==================
``desc_*``                       core_clk   3.5 ns         4.26 ns
``tload_*``                      core_clk   3.5 ns         4.26 ns
``prof_*``                       core_clk   3.9 ns         3.86 ns
``s_axil_*``                     reg_clk    8.7 ns         6.82 ns
``mbist_done``, ``mbist_fail``   core_clk   4.0 ns
``scan_*`` outside shift mode    core_clk   1.0 ns
every data pin in shift mode     scan_clk   10 ns
===============================  =========  =============  ==================

The profile outputs are held 0.30 ns past the mean clock arrival of
``u_profile_out`` (a minimum output delay of -0.30 ns). That covers the
engine's registers clocking up to 0.30 ns late at the fast corner, when the
delay that aligns the two trees is set for the slow corner, and you must keep
the misalignment and the engine's hold time within it. Every other output is
held to a minimum output delay of 0 ns. Your test logic must sample
``mbist_done`` and ``mbist_fail`` within half a core period.

``core_rst_n``, ``reg_rst_n`` and ``mbist_en`` are asynchronous and feed only
synchronizers. The block bounds each to its first stages within one core
period. The constraints assume a kit ``sg13g2_buf_4`` driving every input and
0.010 pF on every output. If your chip drives a pin more weakly or loads it
more heavily, the block must be timed again with your figures.

Supply and IR drop
------------------

The block takes its supply from five VDD and five VSS taps of the chip's grid
on TopMetal2, each a 10 x 10 µm pin with the tap point on its north edge. The
grid is built to these points, so you must keep the taps exactly there.

==========  ===================================================  ===========
net         x (µm)                                               y (µm)
==========  ===================================================  ===========
VDD         665.76, 1,997.28, 3,328.80, 4,660.32, 5,991.84       822.82
VSS         665.76, 1,997.28, 3,328.80, 4,660.32, 5,991.84       842.82
==========  ===================================================  ===========

The specification's limit is a static drop of 2% per rail (24 mV) at 1.25
times power-virus power, for the drops of the two levels added. Each level is
signed off on its own share at the workload's own power:

================================================  =========  ========
share at the workload's power                     limit      at 1.2 V
================================================  =========  ========
inside a channel, from its pins to its cells      0.7%       8.4 mV
from the taps to the channel pins and top cells   0.9%       10.8 mV
both levels                                       1.6%       19.2 mV
================================================  =========  ========

``make ir-combined`` adds the two levels. For every channel copy it takes the
top's drop at the copy's supply pins, adds the channel's own drop map turned
into the copy's placement and orientation, scales the sum by 1.25 and reports
the worst point against 24 mV, together with the top's own cells. The top's
run joins all supply pins of a copy into one node, so it gives one drop for
each copy and rail. Both levels' runs count the channel at its own power at
125 MHz (64.21 mW, r28).

=====  ==============  =========================================  ===================  =======
rail   worst at 1.25x  where                                      top + channel at 1x  verdict
=====  ==============  =========================================  ===================  =======
VDD    6.11 mV         ``u_channel1`` at (2,349.12, 1,001.70) µm  3.39 mV + 1.50 mV    met
VSS    4.78 mV         ``u_channel0`` at (763.92, 997.53) µm      2.58 mV + 1.24 mV    met
=====  ==============  =========================================  ===================  =======

These figures come from ``make ir-combined`` on the 125 MHz sign-off runs of
r28, the top's made again at ``ffa5f04``. The top's drop at the copies' pins
is 3.33 to 3.39 mV on VDD and 2.42 to 2.58 mV on VSS at the workload's
power, and its own cells reach 4.31 mV and 3.44 mV at 1.25 times the power.

Each level's ECO looks for hot spots on its routed database at 1.25 times
the power that sign-off found there. The grid is cut into square tiles one
TopMetal1 strap pitch wide, and a tile is a hot spot when its worst drop
reaches a fifth of the level's share at that power and stands a twentieth of
the share above the median of the tiles within two of it. The ECO then adds
via stacks, a strap or room between clock buffers where it can, and the
hand-off's hot-spot record gives every hot spot of both levels:

==================  ==============================================================
column              content
==================  ==============================================================
``level``           ``ssp_channel`` or ``ssp_top``
``rail``            ``VDD`` or ``VSS``
``x_um, y_um``      worst pin of the tile, in the level's own coordinates (µm)
``cause``           as the ECO classed it: a rail that crosses its straps without
                    via stacks, three or more clock buffers in the tile, or else
                    the cell current between the straps
``change``          what the ECO added or moved, or why it changed nothing
``before_mv``       the tile's worst drop before the ECO at 1.25 times the power
``after_mv``        the same tile's worst drop on the final database
``supply_pin_um``   distance from the place to the nearest pin of the rail in the
                    level's abstract, a chip tap at the top and a TopMetal1 strap
                    in a channel
``run``             the sign-off run named by ``HANDOFF_CHANNEL_RUN`` or
                    ``HANDOFF_TOP_RUN``
==================  ==============================================================

The record of r28 holds one hot spot of the channel and four of the top. The
drops are each level's own, from its pins to its cells, and they are not
added across the levels as ``make ir-combined`` does. The record is built
from the files that each ECO writes (``eco_hot_spots.tsv`` in its results
and ``eco_hot_spots.rpt`` in its reports), and ``make handoff`` stops when
one is missing or a line does not match. ``make hot-spots-cases`` runs the
script on the bad records in ``tests/cases/hot_spots_*.tsv``, each of which
must fail it.

Reset, memory BIST and scan
---------------------------

Both clocks must run through every reset. The behaviour of each reset and the
start-up order are given in the interface specification, sections Clocks and
resets and Start-up and memory BIST.

To start the block:

1. Set ``test_mode`` and ``scan_en`` low and run ``core_clk`` and ``reg_clk``.
2. Hold ``core_rst_n`` and ``reg_rst_n`` low, then release them. Each reset
   takes effect two clock edges after its pin changes.
3. Wait for ``desc_ready`` and ``tload_ready``, about 270 core cycles after
   the release. The bins are cleared in that time.
4. Load the weight table over AXI4-Lite and the center windows over the
   table-load stream, then send descriptors.

To run memory BIST:

1. Set ``mbist_en`` high at least four ``core_clk`` cycles before you release
   ``core_rst_n``, and hold it until ``mbist_done`` rises.
2. Read ``mbist_fail`` once ``mbist_done`` is high. A 1 means that a macro
   failed a read of the March C- test, which runs on all 19 macros at once.
3. Wait for ``desc_ready``, about 6,000 core cycles after the release, and
   load the weight table and center windows again, because BIST overwrites
   every macro.

To shift the scan chains:

1. Set ``test_mode`` high, which selects ``scan_clk`` at every clock root and
   bypasses the reset synchronizers, and hold ``core_rst_n`` and
   ``reg_rst_n`` high.
2. Set ``scan_en`` high with ``scan_clk`` stopped, wait at least 10 ns, and
   clock ``scan_clk`` at 40 ns. Drive the inputs 10 ns after a ``scan_clk``
   edge and strobe the outputs 10 ns before the next one.
3. Shift each chain for its length in cycles.

=============  ========================  ===================  ====================
chains         where                     flip-flops (r28)     shift cycles (r28)
=============  ========================  ===================  ====================
0 to 3         the top's own registers   1,076 to 1,078       1,041 to 1,071
4i+4 to 4i+7   through ``u_channel<i>``  1,000 to 1,002       938 to 962
=============  ========================  ===================  ====================

A falling-edge flip-flop that follows a rising-edge one on a chain takes its
bit half a cycle later, in the same cycle, so a chain has fewer shift cycles
than flip-flops. Chains 0 to 2 each hold one lock-up latch where they
pass from the ``core_clk`` tree to the ``reg_clk`` tree. The figures come from
``make scan`` in run r28, which shifts a pattern through every chain of the
final netlists without delays. Only shift is timed, so capture cycles are
not covered by the block's constraints.

Sign-off holds ``scan_en`` constant in every mode, so it times no path from
the pin. The flat timing check times it in the shift mode, driven 10 ns
after the ``scan_clk`` edge. On the head's layout of run r32 it reaches its
last scan enable pin 7.410 ns after the block's pin at the slow corner, and
meets the falling edge that the channels' memory input registers take with
0.517 ns to spare. Step 2 still changes it with ``scan_clk`` stopped, which
needs no timing at all. Release 1.2's layout (r28) was not measured this
way.

Sign-off status
---------------

This section gives release 1.2 (tag ``v1.2``, run r28). The head mends a
weight-table access that waited while ``prof_ready`` was low (see the
interface specification, Weight table and descriptors), and is signed off
in run r32 but not tagged. In r32 all four sign-off configurations pass:
the top at 125 MHz with setup +0.220 ns, hold +0.066 ns, 293.4 mW and a
static drop of 0.282% (3.38 mV), at 115 MHz with setup +0.793 ns and
270.0 mW, and the channel with release 1.2's figures. The flat clock tree,
which counts memory clock pins from r29 on, reads an insertion of
4.449 ns, skew inside a channel up to 0.590 ns and skew across the block of
0.755 ns (slow corner). Flat timing passes every mode: setup +0.220 ns and
hold +0.018 ns in the functional and BIST modes, ``scan_en`` as above and
hold +0.052 ns in the shift mode. The top's ECO delays each timed
``s_axil`` output by a ``sg13g2_dlygate4sd3_1`` after its output buffer,
about 0.25 ns at the fast corner and 0.7 ns at the slow one, inside the
outputs' 8.7 ns budget (the worst ``s_axil`` output, ``s_axil_rdata[20]``,
keeps 3.93 ns of setup slack in a session on r32's final database with the
ECO's own extraction). The head's hand-off views were built from r32 in
the same way as release 1.2's.

Both levels pass sign-off in run r28. Each passes its ``signoff`` run at
125 MHz (``ssp_channel_125`` and ``ssp_top_125``) on its ECO's final
database, and the same databases pass the 115 MHz configurations
(``ssp_channel`` and ``ssp_top``) with release 1.0's limits. The top's runs
time the channel by its views and count every copy with the power of the
channel's run of the same grade. They were made again at ``ffa5f04`` on
r28's databases, because the first 125 MHz top run had counted the copies
with the channel's 115 MHz power. ``signoff run --release`` passes for both
125 MHz configurations, and the project's scripts pass on the same databases.

==========================  ==================================================  ====================
item                        result                                              run
==========================  ==================================================  ====================
channel, 125 MHz            SIGNOFF PASS, setup +0.237 ns (slow), hold          r28
                            +0.049 ns (fast), static drop 0.125% (1.50 mV),
                            power 64.21 mW, clock skew 0.520 ns, port skew
                            0.295 ns
top, 125 MHz                SIGNOFF PASS, setup +0.292 ns, hold +0.069 ns,      r28 at ``ffa5f04``
                            static drop 0.287% (3.44 mV) on VDD and 0.229%
                            (2.75 mV) on VSS, block power 295.3 mW
channel, 115 MHz            SIGNOFF PASS, setup +0.885 ns, power 59.08 mW       r28
top, 115 MHz                SIGNOFF PASS, setup +0.764 ns, block power          r28 at ``ffa5f04``
                            271.7 mW
flat timing, Liberty 0.1.3  PASS, setup +0.258 ns, hold +0.021 ns               r28
flat timing, Liberty 0.1.4  not judged, setup -0.033 ns (TNS -0.200 ns), hold   r28
                            +0.013 ns
clock tree, flat            PASS, insertion 4.365 ns, skew in a channel up to   r28
                            0.583 ns, block skew 0.717 ns (slow corner)
combined IR                 PASS, 6.11 mV (VDD) and 4.78 mV (VSS) at 1.25x      r28 at ``ffa5f04``
                            against 24 mV
scan shift                  PASS, 4 chains of the channel up to 962 cycles,     r28
                            20 chains of the top up to 1,071 cycles
extra DRC rules, channel    PASS, 0 markers                                     r28
extra DRC rules, top        open                                                r28
==========================  ==================================================  ====================

Two items stay open. One is the setup miss of flat timing on the kit's
Liberty 0.1.4 (see Views). The other is the kit's extra DRC rules on the top.
These rules run in a sign-off configuration of their own for each level.
Sign-off's run of them passes on the channel's GDS, but on the top's GDS it
runs flat on one thread and does not finish within a working session.
``make extra-drc``, which runs the kit's deck in its hierarchical mode, stands
in for it. On the top's final GDS of r28 the stand-in had not finished after
3.4 hours, so the top's extra rules are not yet checked.

The stricter antenna deck that counts across the channels' edges finds no
gate over a cumulative ratio of 200 on the channel's final GDS of r28. On the
top's final GDS of r28 it finds nine gates in four groups, all within the
220 that may stand:

==================================  =====  ================
place on the top (µm)               gates  cumulative ratio
==================================  =====  ================
x = 3,424 to 3,426, y = 1,070       2      219.10
x = 3,428 to 3,431, y = 1,070       2      216.41
x = 741, y = 338                    3      206.14
x = 4,022, y = 119                  2      205.01
==================================  =====  ================
