Yellowthroat-SSP integration
============================

Yellowthroat-SSP is delivered as one hard block, ``ssp_top``, a strip of
6,657.60 x 1,655.64 µm that holds four copies of the hardened channel
``ssp_channel`` along its north edge. You place it between the scenario
processor to the north and the waveform convolution engine to the south. This
page gives what you need to place, connect, time and power it. The ports and
their behaviour are specified in the interface specification, and the reasons
behind the clock and supply requirements in the plan, section Integration
notes.

Every figure on this page names the run that made it. Release 1.0 is run
r17, ``make signoff`` on a clean checkout of ``747ac5e``, in which both levels
pass, and its hand-off views were built from it. The channel's final
database of r17 is the same file as that of r11 and r15, so the channel's
figures of r11 stand. Figures marked r14 come from the top before r17, whose
ECO then read the channel's earlier views.

Release 1.1 (run r19) is release 1.0's channel with release 1.0's top patched
by the clip status ECO, which adds the ``CLIP`` register. Its pins, outline,
placement and clock tree are release 1.0's, apart from the 20 new registers
on existing clock leaves, so the floorplan, pin and supply figures below hold
for both releases. Its top timing changes slightly: setup +0.190 ns and hold
+0.017 ns at sign-off, insertion 4.223 ns and block skew 0.758 ns flat at the
slow corner. ``make handoff`` now builds release 1.1's views, and they were
not built in r19.


Views
-----

``make handoff HANDOFF_CHANNEL_RUN=r18 HANDOFF_TOP_RUN=r19`` writes the views
of both levels into ``build/handoff/``, one folder a level, and lists them
with their checksums in ``SHA256SUMS``. The run names go on the IR maps. It
takes the routed databases of the final stage and the outputs of each level's
last ``signoff run``. Before it writes anything, it checks that every
database, GDS, channel view and mode constraint file is the one that the
sign-off runs recorded, and it stops if one is not.

==========================  =============================  ============================================
view                        files                          how it is made
==========================  =============================  ============================================
layout                      ``LEVEL.gds``                  the flow's final GDS, the top's with the
                                                           channel's merged in
abstract                    ``LEVEL.lef``                  The channel's is the one that the top was
                                                           built and signed off with. The files written
                                                           before and after its ECO are the same. The top's is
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

Timed in OpenSTA with the hand-off netlists, parasitics and constraints
alone (the top with the channel's timing views), and with the Liberty files
that the sign-off runs read, the views of r11 and r14 give the sign-off runs'
figures:

=======  ======  ======  ==================  ==================
level    mode    corner  hand-off views      sign-off run
=======  ======  ======  ==================  ==================
channel  func    slow    setup +0.291 ns     setup +0.291 ns
top      func    slow    setup +0.254 ns     setup +0.254 ns
top      func    fast    hold +0.083 ns      hold +0.083 ns
top      shift   fast    hold +0.083 ns      hold +0.083 ns
=======  ======  ======  ==================  ==================

Note that the flow and the sign-off command read revision 0.1.3 of the
standard-cell Liberty, which the flow's platform carries in
``$FLOW_HOME/platforms/ihp-sg13g2/lib``. The kit's own files in
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib`` are revision 0.1.4,
which is up to about 6% slower on small cells at the slow corner. Flat timing
(``make flat-timing``) judges every mode and corner with revision 0.1.3, as
sign-off does, and times revision 0.1.4 in the same session as a second
figure that it prints and summarizes but does not judge. On release 1.0's
databases (run r18) the flat setup slack is +0.209 ns with revision 0.1.3,
on the top's own worst path, and +0.007 ns with revision 0.1.4, on the path
from ``u_readout.credit[0]`` to ``u_ctrl.descriptors_fetched[15]`` in each
channel, against +0.291 ns in the channel's own run. Time the block with revision 0.1.3 to reproduce the
sign-off figures, and allow for the difference if your flow reads revision
0.1.4.

Outline and pins
----------------

All signal pins are at the die edge, on Metal2 on the north and south edges
and on Metal3 on the west edge. The east edge has none. Coordinates are the
pin centres in the abstract of run r14, which are those of r07, from the
die's lower left corner.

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

=================================================  ================  ============
insertion                                          slow corner       fast corner
=================================================  ================  ============
limit                                              5.1 ns
every register, from ``core_clk`` (r14)            4.219 ns          2.094 ns
``reg_clk`` registers, from ``reg_clk`` (r14)      3.651 to 3.714 ns 1.653 to 1.687 ns
=================================================  ================  ============

The r14 figures come from ``make clock-tree``, flat across both levels on
the top's final database and the signed-off channel. The convolution engine must match
the insertion of the delivered block.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock
arrival of the registers behind the interface. Every input goes straight to
a register and every output comes straight from one.

===============================  =========  =============  ==================
ports                            clock      outside        inside the block
===============================  =========  =============  ==================
``desc_*``                       core_clk   3.5 ns         4.93 ns
``tload_*``                      core_clk   3.5 ns         4.93 ns
``prof_*``                       core_clk   3.9 ns         4.53 ns
``s_axil_*``                     reg_clk    8.7 ns         8.17 ns
``mbist_done``, ``mbist_fail``   core_clk   4.35 ns
``scan_*`` outside shift mode    core_clk   1.0 ns
every data pin in shift mode     scan_clk   10 ns
===============================  =========  =============  ==================

The profile outputs are held 0.30 ns past the mean clock arrival of
``u_profile_out`` (a minimum output delay of -0.30 ns). That covers the
engine's registers clocking up to 0.30 ns late at the fast corner, when the
delay that aligns the two trees is set for the slow corner, and you must keep
the misalignment and the engine's hold time within it. Every other output is
held to a minimum output delay of 0 ns.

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
each copy and rail. Both levels' runs count the channel at its own power
(56.55 mW, r11).

=====  ==================  ===============================================  ========
rail   worst at 1.25x      where                                            verdict
=====  ==================  ===============================================  ========
VDD    5.19 mV             ``u_channel1`` at (2,343.60, 1,114.59) µm: top
                           2.94 mV + channel 1.21 mV                        met
VSS    4.77 mV             ``u_channel0`` at (763.92, 1,110.93) µm: top
                           2.24 mV + channel 1.57 mV                        met
=====  ==================  ===============================================  ========

These figures come from runs r11 and r14, with the channel at 56.55 mW. The
top's drop at the copies' pins is 2.90 to 2.94 mV on VDD and 2.12 to 2.24 mV
on VSS, and its own cells reach 3.08 mV and 2.86 mV at 1.25 times the power.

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

The drops are each level's own, from its pins to its cells, and they are not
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
2. Set ``scan_en`` high and clock ``scan_clk`` at 40 ns. Drive the inputs
   10 ns after a ``scan_clk`` edge and strobe the outputs 10 ns before the
   next one.
3. Shift each chain for its length in cycles.

=============  ========================  ===================  ====================
chains         where                     flip-flops           shift cycles (r14)
=============  ========================  ===================  ====================
0 to 3         the top's own registers   1,071 to 1,073       1,041 to 1,071
4i+4 to 4i+7   through ``u_channel<i>``  1,000 to 1,002       938 to 962
=============  ========================  ===================  ====================

A falling-edge flip-flop that follows a rising-edge one on a chain takes its
bit half a cycle later, in the same cycle, so a chain has fewer shift cycles
than flip-flops. Chains 0 to 2 each hold one lock-up latch where they
pass from the ``core_clk`` tree to the ``reg_clk`` tree. The figures come from
``make scan``, which shifts a pattern through every chain of the final
netlists of r11 and r14 without delays. Only shift is timed, so capture
cycles are not covered by the block's constraints.

Sign-off status
---------------

Each level passes its ``signoff`` run on its ECO's database in run r15,
``make signoff`` on a clean checkout of commit ``7ee1868``, and the project's
scripts pass in the same run. The top's run reads the channel as a black
box, since the channel's own run passed on the same GDS. The databases of
r15 are those of r11 and r14, so the figures below hold for all three. No
release has been made.

=========================  =========================================  =======
item                       result                                     run
=========================  =========================================  =======
channel                    SIGNOFF PASS, setup +0.291 ns, hold        r15
                           +0.048 ns, IR 0.101% and 0.131%
top                        SIGNOFF PASS, setup +0.254 ns, hold        r15
                           +0.083 ns, IR 0.245% and 0.191%
clock tree, flat           insertion 4.219 ns, block skew 0.756 ns,   r15
                           skew in a channel up to 0.469 ns
flat timing                setup +0.007 ns, hold +0.024 ns            r15
combined IR                5.19 mV at 1.25x against 24 mV             r15
=========================  =========================================  =======

The stricter antenna deck that counts across the channels' edges finds
twelve gates on the top's GDS of r15: three that were there before the ECO,
at cumulative ratios of 200.7 to 201.1, within the 220 that may stand, and
nine buffers that the ECO added on channel output nets without a diode, at
202.3 to 301.4. ``signoff`` passes them. The ECO now places those diodes,
which a trial (r16) showed to leave only the first three, but no
clean-checkout run has built the block with it yet.
