Yellowthroat-SSP design review
==============================

The plan was reviewed before design work began, by working concrete cases
through it and recomputing its budgets against the statement of work and the
kit's SRAM and cell data. Every finding came with a failing case. R1 to R9 come
from the first review and R10 to R13 from a second review of the revised plan.
All thirteen are fixed in the plan or the interface specification, and each
row names the testbench run or sign-off check that covers it. R14 to R18 come
from a third review, of the channel floorplan and clock tree as revised after
the first routing run (r06). R19 to R23 come from a fourth review, of the
top's clock trunk, the top's grid from the chip's taps and the channel's
revised floorplan. Their status is given in the fix column. R24 to R36 come
from a fifth review, of release 1.1's ``CLIP`` register and the ECO that adds
it to release 1.0's routed top. G1 and G2 come from a review of the planned
125 MHz grade, release 1.2, and C1 to C3 from the review of release 1.1. A
testbench run is selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A load that replaces an elevation row still needed by a queued pulse is
       written before that pulse reads it, so all 128 blended centers of the
       pulse use the new row. The host cannot tell when a load is safe.
     - serious
     - Loads and descriptors of one channel take effect in the order the top
       accepted them. A load waits for the center reads of every earlier
       descriptor, and a descriptor for the writes of every earlier load.
     - ``loads`` replaces rows between two pulses and checks the earlier pulse
       against the old records and the later one against the new. ``workload``
       keeps loads active and measures the pulse time.
   * - R2
     - The bins are never cleared after power-up, a core reset or BIST. From an
       all-ones start every bin of the first composite profile is off by
       (−4, −4), and a reset in mid-accumulation leaves partial sums in the
       next pulse.
     - serious
     - After a core reset and after BIST, each channel writes zero to both bin
       banks (256 cycles) before it raises ``cdesc_ready``.
     - ``core_reset`` resets in mid-accumulation and in mid-readout, each time
       followed by a checked pulse. Every run checks that ready rises only
       after the bins can have been cleared.
   * - R3
     - Descriptors for one channel can fill ``desc_dist`` while that channel's
       readout waits at the four-way profile join. The block hangs when the
       host sends several pulses for one channel first, or feeds only three
       channels.
     - serious
     - Descriptors come pulse by pulse, one per channel in any order. An idle
       channel takes a zero-center descriptor and returns a zero profile.
       ``desc_dist`` holds one packet per channel.
     - ``pulses`` plays one zero-center channel beside three 128-center
       channels, with the descriptors of each pulse in shuffled channel order.
   * - R4
     - Bin index 512 wraps to bin 0 and −1 to bin 511, so a target near either
       end of the profile shows a false echo at the other end.
     - serious
     - ``range_split`` keeps the bin index signed and wide, and drops every
       update outside 0 to 511.
     - ``bins`` places centers on bins −2, −1, 0, 510, 511 and 512, and fails
       if any of them is missed.
   * - R5
     - A reset of one domain asserted asynchronously changes registers between
       clock edges while the other domain samples them over synchronous paths.
       A core reset can also move a center-bank address inside the macro's
       hold window during a load write.
     - serious
     - Each reset synchronizer asserts and releases on an edge of its own
       clock, both clocks run through reset, and recovery and removal are
       timed. The interface specification states what a load cut by a core
       reset leaves.
     - ``core_reset`` and ``reg_reset`` apply each reset alone in mid-traffic,
       with an access in the first cycle after it ends. Sign-off timing covers
       recovery and removal in every mode.
   * - R6
     - ``BIST_EN`` has no timing arc, and the macros allow no access in the
       cycle before or after it changes. BIST started with traffic queued can
       lose its first write and fail a good part, and a pulse can start in the
       cycle after BIST ends.
     - serious
     - A BIST controller takes its macros only while the datapath is idle, with
       one idle cycle before and after ``BIST_EN`` changes on entry and exit.
     - ``mbist`` runs BIST after a core reset, expects it to pass, then
       reloads the memories and checks the following pulses.
   * - R7
     - A top clock tree balanced at the channel clock pins clocks the channel
       registers at least 0.9 ns after the top's registers at the slow corner,
       which alone breaks the 0.8 ns skew limit across the block.
     - serious
     - The top balances to the channel registers. Each channel branch ends
       earlier by the channel's own insertion, read from its timing views.
     - Flat skew and insertion script at the slow and fast corners, from the
       first full pass on.
   * - R8
     - The macro input hold is 1.05 to 1.38 ns at the slow corner, not 0.85 ns.
       The 2,300 to 3,500 delay cells per channel that it needs would raise
       utilization from 53% to about 56%.
     - minor
     - The plan quotes the hold of each pin group from the kit's Liberty views.
       The macro wrappers launch every input from a falling-edge register,
       which gives half a period of hold margin without delay cells. Bit masks
       are tied high.
     - Hold in sign-off timing of the channel at both corners, and the
       utilization in the placed-design check.
   * - R9
     - With all channels in one orientation, the multiplier arrays of
       ``u_channel0`` and ``u_channel1`` lie about 460 to 520 µm from the
       nearest tap, and the worst copy sets the top's share of the drop.
     - minor
     - ``u_channel0`` and ``u_channel1`` are mirrored about the y axis, so the
       datapath of every channel lies over a tap.
     - Per-rail IR map of the top under ``workload``.
   * - R10
     - A load and a descriptor for one channel travel separate paths through
       the top, so the channel cannot tell which was accepted first. A pulse
       can read records from a load accepted after it, or miss a load accepted
       before it.
     - serious
     - The top counts accepted loads and descriptors per channel. Beat 3 of the
       channel descriptor packet and the channel load header carry the counts,
       and ``channel_ctrl`` orders by them (interface specification, Order of
       loads and descriptors).
     - ``loads`` has a load header and a descriptor of one channel accepted in
       the same cycle, and a load accepted while that channel's next
       descriptor waits in the top. The run fails unless each case occurs.
   * - R11
     - The plan did not say when a load of several beats counts as accepted. A
       descriptor accepted during the load can read only part of it.
     - serious
     - A load is accepted with its header beat. Descriptors accepted after it
       wait until its last record is written.
     - ``loads`` accepts a descriptor in the middle of a 256-record load and
       checks it against all of that load's records.
   * - R12
     - Paths between ``core_clk`` and ``reg_clk`` had no allowance for skew
       between the two clock pins. If ``reg_clk`` arrives late, a path from
       ``core_clk`` to ``reg_clk`` with little hold slack fails.
     - serious
     - The chip holds that skew within 0.3 ns (plan, Integration notes), and
       the constraints add 0.3 ns to the setup and hold uncertainty between the
       two clocks.
     - Sign-off timing in the functional and BIST modes at the slow and fast
       corners.
   * - R13
     - Memory BIST can start in one channel while the others wait for its
       profile, and the block then hangs.
     - serious
     - BIST starts only after a core reset. ``mbist_en`` is sampled once and
       must be stable from four cycles before the release. BIST runs before
       any stream port becomes ready.
     - ``mbist`` raises ``mbist_en`` in mid-traffic and expects no effect,
       then runs BIST after a core reset and checks that every ready stays low
       until ``mbist_done`` rises and the bins are cleared.
   * - R14
     - A center bank's input registers are clocked on the falling edge, and
       about 150 of them along the 777 µm pin edge hang below one inverter
       and two buffer levels, which takes 0.52 ns (slow) of the channel's
       0.6 ns skew before the tree builder balances anything.
     - serious
     - Fixed. The rebuilt channel buffers its tree every 300 µm, which puts
       its registers 1.30 to 1.67 ns after its pin at the slow corner (run
       r08), the falling-edge registers 0.11 to 0.15 ns after the rising
       ones. Each channel pin has a leaf buffer of its own on a symmetric
       trunk, so all four copies see the same slew and their skews agree
       within 1 ps. On the top's clock tree step with the channel of r08 the
       flat script reads 0.419 ns at the slow corner and 0.254 ns at the
       fast one, against 0.622 ns with the channel of r06.
     - Flat clock skew and insertion script, slow and fast.
   * - R15
     - An upper bound of 5.1 ns on insertion does not make the block's
       profile registers clock with the convolution engine's. At 4.3 ns the
       profile data leaves 0.8 ns before the engine's edge, and no output
       hold requirement checks the engine's side.
     - serious
     - Fixed in part. The top's tree brings every register to a designed
       insertion, the middle of the channels' register window (3.32 ns slow,
       1.67 ns fast), and the integration notes give the profile registers'
       insertion at both corners and require the chip to align the engine's
       profile registers with it. The minimum output delay of the profile
       port stays open until the engine's hold requirement is known.
     - Flat clock skew and insertion script; sign-off port budgets.
   * - R16
     - Each SRAM's periphery supply ``VDD!`` is a Metal4 pin only in a band
       of 38.8 µm (512x64) or 47.0 µm (256x32) along the pin edge, which the
       mirrored banks move to the north edge. A Metal5 pitch above the band's
       height can miss it and leave ``VDD!`` open.
     - serious
     - The macro grids put Metal5 straps across each macro by query, at a
       pitch below the band's height.
     - Sign-off grid check of the channel, which traces every supply pin.
   * - R17
     - The top's register tree is padded to the channels' insertion, which
       holds about 0.35 ns of wire delay. Wire delay scales less from slow to
       fast than cell delay, so a balance made at slow drifts by about
       0.17 ns at fast.
     - minor
     - The balance is measured at both corners by the flat clock script.
     - Flat clock skew and insertion script, fast corner.
   * - R18
     - Row snapping and halos were not counted, so each shared channel would
       be 78 rows (296 µm), not 81.
     - minor
     - No change. The placed channel measures 307.6 µm between the center
       banks and 309.1 µm between the bin banks, outline to outline.
     - Floorplan check of the placed channel.
   * - R19
     - The plan recorded the 1.79% drop of the rail beside the mirrored
       center bank and the new placement of the bank, but gave no figure for
       the channel's drop after it, so the fix could not be checked from the
       plan.
     - serious
     - Fixed in the plan. The bank's halo now ends half a row below a row
       boundary, and the rail has its vias. The plan gives the channel's drop
       of run r08, 0.147% on VDD and 0.106% on VSS.
     - Sign-off IR check of the channel (run r08).
   * - R20
     - The integration notes ask the chip to align the convolution engine's
       profile registers with ``u_profile_out`` at both corners. If the
       engine's 5.1 ns tree scales like the block's trunk, the chip's added
       delay must be 1.81 ns slow and 1.12 ns fast, a ratio no buffer chain
       gives. Set for the slow corner, the profile registers stand 0.19 to
       0.30 ns early at the fast corner, where the outputs are held only to a
       minimum output delay of 0 ns.
     - serious
     - Fixed in the constraints. The profile outputs are held to a minimum
       output delay of -0.30 ns, so hold at the engine is timed with its
       registers 0.30 ns late, and the integration notes state it.
     - Flat timing of the profile port at both corners, with the engine's
       registers modelled at 5.1 ns and 2.62 ns of latency.
   * - R21
     - The plan allows a ``core_clk`` duty cycle of 45% to 55% and counts it
       only on the macro-input paths. The logic into each falling-edge
       register has about 3.4 ns at a 50% waveform, and at 45% the falling
       edge comes 0.435 ns earlier, so a path closed with less slack than
       that fails.
     - serious
     - Fixed in the constraints of both levels. The functional and BIST
       modes add 0.435 ns to the setup uncertainty of every path between a
       rising and a falling edge of ``core_clk``, in both directions, and both
       levels are built with it from run r11 on (channel) and r13 (top).
     - Slow-corner setup sign-off in the func and mbist modes with that
       constraint.
   * - R22
     - The trunk budget lists arms of 957 µm and 790 µm from the centre, which
       end about 940 µm short of the outer channels' clock pins as the channel
       floorplan places them (about 1,100 and 2,690 µm from the centre). One
       more stage would put the pins near 2.02 ns, not 1.83 ns.
     - minor
     - Confirmed. The clock tree step of run r13 puts the four pins at 1.954
       to 1.959 ns (slow) and 0.914 to 0.918 ns (fast) with placement
       parasitics, 0.125 ns later than the budget. The top's registers are
       balanced to the measured pins, so the trunk's length moves the
       insertion and not the skew.
     - Clock tree step report of the pin arrivals and the flat clock script.
   * - R23
     - The sizing table gave the block as 130,000 cells with buffers and
       ties, which is the count without them (129,919). With them it is
       160,753.
     - minor
     - Fixed in the plan's table.
     - Synthesis counts of runs r03 and r04.
   * - R24
     - The crossing at both ``reg_clk`` phases. The clear comes from
       ``reg_clk`` registers and lasts one ``reg_clk`` cycle, so core
       registers see it at two edges and a plain sample would clear twice.
       A clipped profile counted on the edge before, the same edge or the edge
       after the clear, at either parity of the core edge, must leave one
       count and bit 0 at 0, 1 and 1.
     - serious
     - The state lives in the core domain. ``clear_seen`` lets only the first
       core edge of the clear act, and a count on the clear's edge sets the
       flag again. Worked through in simulation at offsets of -5 to +5 core
       edges at both parities: one clear, one count, bit 0 as required.
     - The patched bench's ``axi`` run sweeps the profile end against the
       clear by one core cycle at a time at both phases; ``equiv`` of the
       ECO's sign-off run proves the gates equal to the RTL.
   * - R25
     - The clear that loses no count. Software reads ``CLIP``, a profile
       clips, software clears bit 0: the flag is lost but the count must not
       be.
     - serious
     - No write changes the count, and the interface specification tells
       software to take differences of counts. Worked through: the count goes
       from N to N+1 exactly, and bit 0 reads 0 only when the profile was
       counted before the clear's edge.
     - The patched bench's ``axi`` run: a clear while profiles clip, with the
       count read before and after.
   * - R26
     - Each reset alone. A register reset in the middle of a clearing write,
       a core reset while profiles clip, and an access in the first cycle
       after each reset.
     - minor
     - The interface specification gives the outcome of each: a core reset
       clears ``CLIP``, a register reset leaves it, a cut clearing write may
       or may not have cleared bit 0, and a write during a core reset answers
       ``OKAY`` without effect.
     - The patched bench's ``core_reset`` and ``reg_reset`` runs.
   * - R27
     - The bench patch held only its title, so ``patch`` stopped and no test
       read ``CLIP``; the unpatched bench also expects ``ID`` 0x5353_5001.
     - serious
     - Fixed: eco/clip_status/tb.patch adds the ``CLIP`` tests and the new
       ``ID`` to a copy of the release 1.0 bench.
     - ``make ci-clip`` runs the ECO configuration's bench, mutants and
       coverage on the patched copy.
   * - R28
     - The ECO took the profile-start register's Q as the flag, but
       synthesis builds a register that resets to 1 from a flop that holds
       its complement. The ECO would have counted clipped beats (10 for a
       profile with 10 clipped beats) instead of profiles.
     - serious
     - Fixed: the tap script reads each register's polarity from its reset
       value, and the ECO inverts a complemented tap.
     - ``equiv`` of the ECO's sign-off run, register by register against the
       synthesized patched RTL.
   * - R29
     - Net and register names with brackets did not match the database's
       escaped names, and the clock trace stopped at the delay cells of the
       top's trunk, so the ECO would stop before any edit.
     - serious
     - Fixed in eco/clip_status/taps.py and eco.tcl. The trace passes
       through buffers and delay cells and must end at the core clock's
       multiplexer.
     - The ECO stage's log (run r19).
   * - R30
     - The new registers beside the read data registers make the two
       crossings a flop and one to three gates long, which misses hold by up
       to 0.32 ns at the fast corner with the 0.35 ns between-clock
       uncertainty.
     - minor
     - The core clock's leaves near the read data registers had too few free
       loads anyway. The new registers sit where both the core clock's and
       the core reset's leaves have room, near ``profile_sum``, so both
       crossings are long, as release 1.0's register reads are.
     - Hold in every mode of the ECO's sign-off run.
   * - R31
     - A tapped net with 10 loads gets an 11th against the Liberty fanout
       limit of 8, on a net that the ECO must not buffer.
     - minor
     - Fixed: the tap script takes only nets with fewer than 8 loads, the
       least loaded first, and fails when none computes the function.
     - Fanout check of the ECO's sign-off run.
   * - R32
     - Release 1.0's scan patterns: the chains stay as they are, but the read
       data registers now capture the new registers, which are off scan.
     - minor
     - The plan says that the shift test stands and capture patterns must
       be generated again with the new registers as unknown.
     - ``make scan`` on the ECO's netlist.
   * - R33
     - The ``CLIP`` timing was given from the adder's beat 255, which the
       ports do not show; the count can lead ``PROFILE_COUNT`` by up to two
       profiles; a write during a core reset had no stated outcome.
     - minor
     - Fixed in the interface specification.
     - The patched bench's ``axi`` and ``core_reset`` runs.
   * - R34
     - The clock connection at a leaf. The ECO took the nearest leaf with a
       free load at any distance, so a register could hang on a leaf far away
       and arrive late, against a block skew of 0.756 ns in release 1.0.
     - minor
     - Fixed: each new register joins a leaf of the core clock, and its reset
       a leaf of the core reset, found by tracing from the multiplexer and the
       reset synchronizer, with fewer than 8 loads and a driver within 150 µm.
       The ECO reports each leaf's loads and slew.
     - The flat clock tree script on the ECO's database, and the slew and
       fanout checks of its sign-off run.
   * - R35
     - The filled rows. Every row of release 1.0 is filled, so a new cell, a
       repair buffer or an antenna diode has no free site unless fill is
       removed where it goes.
     - none found
     - Fill is removed in three bounded windows (the saturation selects, the
       new registers, and the read data registers with 5 µm around them),
       each sized to three times its new cells' area, and refilled after
       routing. A cell legalized outside its window stops the ECO.
     - The ECO's log, and the frozen check of its sign-off run, whose
       exceptions name only the new registers and the windows' fill.
   * - R36
     - The patch that duplicates no logic. Copying the cones of the new
       registers from a resynthesis would copy the four 18-bit saturating
       adders and the register decode.
     - none found
     - The ECO taps release 1.0's own saturation selects, address decodes
       and registers, which a script finds by simulating the final netlist
       against each function. It adds 20 registers and 65 gates.
     - ``equiv`` of the ECO's sign-off run.
   * - G1
     - The claim that release 1.2 also serves 115 MHz has no run that can
       show it. The SDCs wrote 8.695 into ``create_clock``, the 40% share,
       the ``reg_clk`` waveform and the asynchronous bounds, so a run with
       release 1.0's limits would pass on 8.0 ns constraints without one
       path timed at 115 MHz.
     - moderate
     - The SDCs read the period from ``PERIOD`` and derive every share,
       bound and waveform from it. ``signoff/ssp_channel.toml`` and
       ``signoff/ssp_top.toml`` judge the release 1.2 databases with release
       1.0's limits and ``PERIOD = 8.695``, each with its own record row.
     - ``signoff run`` of both 115 MHz configurations on the release 1.2
       databases, in ``make signoff``.
   * - G2
     - The strip-crossing paths from ``load_dist`` into the table-load
       slices' clock gates lost 1.11 ns to the gates' early clock (r13), about
       -0.94 ns at 8.0 ns, and the 6.5 mm asynchronous run to ``u_channel3``
       took about 5 ns of the one-period bound that the channel's 60% share
       already claimed.
     - moderate
     - The slices' gate enables come from the slices' own flops and the
       channel's ready beside them, so the crossing ends at D pins and keeps
       the whole period. The top keeps 5.5 ns of the asynchronous bound and
       the channel the rest. No stage is added on the reset, BIST or ready
       paths.
     - Placed timing of the top at 8.0 ns (``make ssp_top-trial``), the
       top's sign-off slack in every mode, and the bench's ``core_reset``
       and ``mbist`` runs, which count 269 and 5,394 cycles.
   * - C1
     - Three hand-made mutants of the clear survive the bench (the clear
       acting on two edges, ``clear_seen`` stuck at 0, the clear winning over
       a count on its edge), because it cannot tell at which core edge a
       clear acts.
     - moderate
     - The interface specification gives the edge: one core period after the
       ``reg_clk`` edge that takes the write, one core period before
       ``bvalid`` rises.
     - The extra bench ``clip_tb`` (``+test=clear_edge``) places a clipping
       profile's count on every core edge from two before to five after the
       handshake, at both ``reg_clk`` phases, and fails on all three
       mutants. Count bit 15 stuck at 0 still survives, because it needs
       32,768 clipped profiles, about 47 s of simulation.
   * - C2
     - Release 1.1 closed with +0.017 ns of hold on the ``CLIP[0]`` read
       path across ``core_clk`` and ``reg_clk``, and -0.031 ns with the
       kit's Liberty 0.1.4.
     - minor
     - The rebuild repairs hold with the flow's margin at both corners, and
       flat timing reports the 0.1.4 figure beside the 0.1.3 one.
     - ``make flat-timing`` on the release 1.2 databases, both Liberty
       revisions.
   * - C3
     - A clearing write cut by a register reset, and the first access after
       each reset, are not tested for ``CLIP``.
     - minor
     - Tested in the extra bench.
     - ``clip_tb`` runs ``+test=reg_reset`` (a clear cut at 12 points, a
       clear and reads in the first register cycle after release) and
       ``+test=core_reset`` (reads and a clear in the first cycle after
       release, a profile cut by the reset not counted).
