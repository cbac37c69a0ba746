# Yellowthroat-SSP

Yellowthroat-SSP is the four-channel scattering-center signature player of a
hardware-in-the-loop radar target generator. For every pulse, each channel
blends the center records of the four aspect cells around the commanded aspect,
rotates every center by its carrier and Doppler phase and accumulates it into
two range bins. The top adds the four channel profiles and streams the
composite profile to the waveform convolution engine. It is built in IHP
SG13G2 at 125 MHz, as one channel partition (`ssp_channel`) hardened once and
placed four times under the top (`ssp_top`), with 19 SRAM macros.

![Channel partition, release 1.2 (run r27): the SRAM banks (blue) and the logic cells (magenta)](runs/ssp_channel_final.png)

Release 1.2 is the same block for a 2.0 GS/s converter: `core_clk` at
125 MHz (8.0 ns), `reg_clk` at 62.5 MHz and `scan_clk` at 25 MHz, in release
1.0's outlines, pins, pin order, taps and macros, with release 1.1's function,
register map and `ID` (0x5353_5002). Software sees no difference. The same
final databases are also judged at 115 MHz with release 1.0's limits, so the
block drops into either grade's slot.

Release 1.2 is signed off and tagged `v1.2` (commit `54f6691`, run r28),
on the RTL before the weight-lookup mend below. Its figures stay in
[runs/r28_release_run.rst](runs/r28_release_run.rst).

The head mends four faults of release 1.2: a weight table access over AXI
waited for as long as `prof_ready` was low, because the top looked up a
descriptor's weights only when the descriptor moved into its channel's slot
(the lookup now follows acceptance, and `tests/weights/weight_stall_tb.sv`
tests it); the flat clock-tree check left every memory clock pin out of the
skew limits; `make signoff` could pass on an earlier run's logs; and no
check timed `scan_en`. Run r30 rebuilt both levels with the top's flow
mended ([runs/r30_top_mend_run.rst](runs/r30_top_mend_run.rst)), and run
r32 ran the top's ECO again with the shift mode and the channel-edge
antennas mended ([runs/r31_shift_mend_run.rst](runs/r31_shift_mend_run.rst)).
In r32, a `make signoff` on a clean clone, all four sign-off configurations
give SIGNOFF PASS and flat timing, scan, clock-tree, utilization and IR
scripts pass, so the head is signed off. It is not tagged. Two items stay
in `tb/pending`: the kit's Liberty 0.1.4, which sign-off does not read,
and the top's extra DRC rules, which `signoff` has not finished on the top.

Release 1.1 is tag `v1.1` (commit `dcfeb10`, run r19) and release 1.0 is
tag `v1.0` (commit `747ac5e`, run r17). Their figures stay in
[runs/r19_clip_eco.rst](runs/r19_clip_eco.rst),
[runs/r17_release.rst](runs/r17_release.rst) and
[runs/r18_rebuild.rst](runs/r18_rebuild.rst). You rebuild release 1.1 from
its tag with its own `make signoff` on a clean checkout: it builds release
1.0's two levels and the clip status ECO on release 1.0's top, whose
databases are what stays reproducible. A sign-off run of that tag against
today's lock fails the lock check, because the lock now holds release 1.1's
patched bench and model, which the tag keeps only as patches in
`eco/clip_status`.

An RTL change needs a reason from a report, a review or a failing test,
named in its commit. Release 1.2 changes the top's register slices and
descriptor bus (finding G2 of `doc/design_review.rst`). The head also
changes the weight lookup in `desc_dist` and `weight_table`, for the weight
bench that failed on `v1.2`. A retiming of the channel's datapath for 8.0 ns was tried and taken
back, because sign-off's RTL check could not match it (runs r20 and r22).

## What changed from release 1.1

| item | release 1.1 | release 1.2 |
|---|---|---|
| core clock | 8.695 ns (115 MHz) | 8.0 ns (125 MHz); the same databases are also signed off at 8.695 ns |
| sources | release 1.0's RTL and bench, with the `CLIP` patches applied on a copy | the patches rolled into `rtl/`, `tb/` and `model/`; the bench and model are locked |
| constraints | 8.695 ns written into every share and bound | the period read from `PERIOD`, with every uncertainty, share, waveform and bound derived from it; the channel's asynchronous share is the period less 5.5 ns of top wiring |
| register slices | clock gates enabled by the accepted beat, from across the strip | clock gates enabled from the slice's own flops and the channel's ready; the descriptor bus register clocked only on a send |
| top database | release 1.0's top with the clip status ECO | rebuilt from the RTL at 8.0 ns |
| channel database | release 1.0's | rebuilt from the same RTL at 8.0 ns |
| flow | | repair buffer chains removed, cells moved off the macros before legalization, the channel's SRAM registers placed at their pins, the flow's asynchronous input delays counted from the clock, the channel's `scan_en` setup left untimed at speed |
| ECO | | the channel's register tree balanced before routing and again on its extracted wiring, registers short of setup given a later clock in up to three passes, the channel timed on the kit's Liberty 0.1.4, capacitance counted within 3% of its limit, leftover hold endpoints given a delay cell, cells with every signal pin open removed |
| `CLIP` clear | edge not specified | acts on the core edge one core period after the write's `reg_clk` handshake edge, tested by an extra bench |
| open items | `signoff/pending` | `tb/pending` |
| weight-table access over AXI | waits while a descriptor is held for a full channel, up to about a pulse period | the same in `v1.2`; at the head, at most one core cycle for a descriptor's lookup |

## Targets and results

The head's figures come from run r32, `make signoff` on a clean clone of
`eb6f446` with an empty home folder and a copy of r30's build folder, so
that the channel and the top's stages before its ECO are r30's and the
ECO and every sign-off ran again (see
[runs/r31_shift_mend_run.rst](runs/r31_shift_mend_run.rst) and
[runs/r30_top_mend_run.rst](runs/r30_top_mend_run.rst)). Release 1.2's come from
run r28 (`v1.2`), whose clock-tree figures count register clock pins alone.

| target | specification | head, run r32 | status at head | release 1.2, run r28 |
|---|---|---|---|---|
| core clock, slow corner | 8.0 ns (125 MHz), and 8.695 ns with release 1.0's limits | channel +0.237 / +0.885 ns; top +0.220 / +0.793 ns; flat +0.220 ns with Liberty 0.1.3, -0.032 ns with 0.1.4 | met | channel +0.237 / +0.885 ns, top +0.292 / +0.764 ns, flat +0.258 ns (0.1.3), -0.033 ns (0.1.4) |
| hold, fast corner | 0.05 ns uncertainty | channel +0.049 ns, top +0.066 ns; flat +0.018 ns in the functional and BIST modes, +0.052 ns in the shift mode | met | channel +0.049 ns, top +0.069 ns, flat +0.021 ns |
| clock slew | 150 ps | channel clean; top worst 92.2 ps (typical corner) | met | both clean |
| `scan_en` in shift mode, flat | by the next active scan clock edge | +0.517 ns at `u_channel3`'s falling-edge memory input registers, 7.410 ns from the pin | met | not timed |
| insertion, slow corner | at most 5.1 ns | 4.449 ns flat (`make clock-tree`) | met | 4.365 ns |
| skew within a channel | 0.6 ns | 0.590 ns slow, 0.409 ns fast, memory clock pins included | met | 0.583 / 0.408 ns, registers only |
| skew across the block | 0.8 ns | 0.755 ns slow, 0.577 ns fast, memory clock pins included | met | 0.717 / 0.551 ns, registers only |
| channel utilization | 53% (52% to 54%) before the clock tree | 52.4% placed, 56.0% routed (`make utilization`) | met | the same |
| static IR drop | 0.7% channel, 0.9% top | channel 0.125%; top 0.282% (3.38 mV) | met | 0.125%, 0.287% |
| combined IR, 1.25 x power | 2% (24 mV) per rail | VDD 6.11 mV, VSS 4.77 mV (`make ir-combined`) | met | 6.11, 4.78 mV |
| scan shift | every chain | channel 4 chains, top 20 chains (up to 1,088 cycles) | met | met |
| throughput, M = 3 | at most 796 cycles a pulse | 772 cycles, 162 kHz at 125 MHz (`FIGURE pulse_cycles`) | met | 772 cycles |
| cycles from reset to ready | 266 (channel), 269 (top); 5,391 and 5,394 with BIST | the locked bench's `core_reset` and `mbist` runs pass | met | met |
| mutants, coverage | 85% of 30, 70% of 20; 90% lines and branches | channel 27 of 30, 19 of 20; top 26 of 30, 16 of 20; 100% and 100% | met | met |
| DRC, LVS | clean | both levels clean with the kit's main rules | met | met |
| stricter antenna deck | ratio up to 220 may stand | channel: no marker (9 minutes, r31, the same GDS); top: one gate at a cumulative ratio of 200.30, near x = 3,364 um, y = 1,350 um (24 minutes); r31's top GDS had four gates at 231.66 to 287.77, which r32 mends | met | channel none over 200, top worst 219.10 |
| hand-off | built in the release run | built from r32, every source the one that its sign-off run recorded | met | built from r28 |
| release run | `signoff run --release` passes | on r32's databases in the project's checkout: `ssp_channel_125` 30 passed, `ssp_top_125` 31 passed, SIGNOFF PASS | met | both pass |
| extra-rules DRC | once on the final GDS | channel: not run on r32's GDS, whose final database is r29's byte for byte (r28's GDS: 0 markers); top: `signoff`'s flat run on r32's GDS started 07:19 and had not ended when this was written | open (tool) | channel 0 markers; top unfinished |

Every miss stands in `tb/pending` with its figure and cause.

## Tools

The project needs these installed tools:

- `signoff`, the machine's sign-off command. It judges the bench, mutants,
  coverage, constraints, timing, layout and the kit's DRC and LVS decks. Only
  its SIGNOFF PASS is sign-off. Its run of the kit's extra DRC rules
  (`signoff/ssp_top_extra.toml`) reads the top flat on one thread and has not
  ended within a working session (over 6 hours in r25, stopped unfinished
  in r27 and r28, and not ended on r29's, r30's or r32's GDS when their
  records were written), so that item stands open against the tool in
  `tb/pending`, and `make extra-drc` stands in for it.
- OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
  Verilator, Icarus Verilog and KLayout.
- The IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, with its SRAM macros.

## Use

The test command, which CI runs from a clean checkout (9 minutes on 15 cores):

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels' 125 MHz configurations, with the extra benches `tests/clip/clip_tb.sv`
and `tests/weights/weight_stall_tb.sv` in the top's mutants and coverage, the Icarus four-state start-up check
(`tests/xcheck/run.sh`), the channel flow through placement at 8.0 ns with
its placed checks and the bad inputs that each check must catch (`make
check-cases`), the bad input of the extra-rules stand-in (`make
extra-drc-cases`), the bad inputs of the sign-off verdict (`make
verdict-cases`), the channel's views from its placed database and the top's
synthesis, `signoff run --early` on both levels, and the mutant proofs.

The constraints read the core period from the environment variable
`PERIOD`, which the Makefile sets to 8.0 and folds into every stage's hash.
Each sign-off configuration sets it for its own modes:
`signoff/ssp_channel_125.toml` and `signoff/ssp_top_125.toml` at 8.0 ns with
the 125 MHz limits, and `signoff/ssp_channel.toml` and
`signoff/ssp_top.toml` at 8.695 ns with release 1.0's limits, on the same
databases.

Other targets:

| target | result |
|---|---|
| `make ssp_channel-eco`, `make ssp_top-eco` | routed databases and GDS under `build/`, the ECO stage's output in each level's `eco` variant |
| `make ssp_channel-abstract` | the channel's LEF and Liberty, one corner a session |
| `make signoff` | both levels to GDS, `signoff run` of all four configurations with their figures recorded in `runs/signoff.csv`, then the scripts below; each configuration passes only on its own run's exit status, log and report (`flow/check/verdicts.sh`) |
| `make ssp_channel-trial`, `make ssp_top-trial` | the placed level's slack histogram and the worst path of every unit, in `3_place_trial.rpt` |
| `make scan`, `make scan-cases` | scan shift simulation of both levels' final netlists, and its bad input |
| `make flat-timing`, `make clock-tree` | timing, clock skew and insertion flat across both levels, from the sign-off runs' netlists and parasitics; the shift sessions also time `scan_en` from the tester, and memory clock pins count in both skews |
| `make utilization`, `make ir-maps`, `make levels-cases` | utilization of both levels, per-rail IR maps into `runs/`, and the bad inputs of these scripts |
| `make ir-combined`, `make ir-combined-cases` | the block's drop, the top's at each channel copy added to the channel's own, at 1.25 times the power, and its bad inputs |
| `make equiv-mutants` | the proofs that four of the channel's surviving mutants change no output |
| `make handoff HANDOFF_CHANNEL_RUN=rNN HANDOFF_TOP_RUN=rNN`, `make hot-spots-cases` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels into `build/handoff`, from the files that the 125 MHz sign-off runs recorded, with the IR maps and the hot-spot record of both ECOs, and the bad inputs of the record's script |
| `make extra-drc`, `make extra-drc-cases` | the kit's extra DRC rules on the top's final GDS in the deck's hierarchical mode, standing in for `signoff`'s flat run, with the kit's SRAM layouts taken as black boxes as `signoff` takes them (about two hours for the channel's GDS); and its bad input |
| `make ssp_channel-check` | floorplan and scan targets of the placed channel |
| `make sizing` | channel cell counts at 3, 4 and 6 multipliers |
| `make pictures` | the layout pictures in `runs/` |

A stage is redone only when the content of its inputs changes. `build/` may be
a link to a cache folder. Detailed routing takes about 30 minutes for the
channel at eight threads.

## Documents

- `doc/plan.rst`: the specification, floorplan, clocking, budgets, sizing
  decision, RTL freeze and integration notes.
- `doc/interface.rst`: ports, formats, register map, ordering rules, reset
  behaviour and the bit-exact arithmetic.
- `doc/design_review.rst`: the review findings and the run that covers each.
- `doc/integration.rst`: the hand-off views, pins, clocks, supplies and test
  procedures for chip integration.

## Known weaknesses

- `scan_en` meets the shift mode's falling edge by 0.517 ns (r32), of
  which the channel's own fan-out buffers of drive 1 and 2 take 5.05 ns;
  the top's part is 2.36 ns to the last station. Placement still builds the
  line of stations behind the pin's input buffer, and the top's ECO moves
  its first station onto the pin's net. The comment in
  `flow/lib/resize.tcl` gives r29's path as 3.7 ns to `u_channel2`'s pin,
  which counts the channel's input buffer (the top's part was 3.43 ns); it
  was left, because editing that file would rebuild the top from placement.
- The 39 timed `s_axil` outputs get a fixed `sg13g2_dlygate4sd3_1` after
  their output buffers in the top's ECO, chosen from r30's flat figures (the
  `reg_clk` tree 0.19 ns before the mean arrival of both levels in the shift
  mode). The ECO does not time the flat shift mode itself; a probe of the
  flat shift session read their hold at 0.233 ns and more on r31, and the
  flat check's worst shift hold is 0.052 ns elsewhere (r32). The cell's
  comment in `flow/ssp_top/eco.tcl` says the outputs keep about 5 ns of
  setup slack; a session on r32's final database with the ECO's own
  extraction reads 3.93 ns at `s_axil_rdata[20]`. The comment was left,
  because editing that file would run the ECO again.
- The repair after the top's global routing can buffer a net from a
  channel's output and leave the flow's diode beyond the new buffer (15
  nets in r30's routed database). The top's ECO gives each such net a
  diode; the global-route stage itself does not.
- The top's ECO is sensitive to rerouting nets in the corridor beside the
  weight table: two trials that rerouted the `s_axil` register nets there
  sent three nets across the corridor around `u_channel2` and broke the
  slew limit (r31).
- The top's ECO puts back the wiring of clock nets that ending its
  incremental global routing takes off (2 of 1,656 after the edits and up
  to 83 in a round, r32). Why the router takes them was not found. The
  detailed router then routes around the wires put back, and the ECO
  ended with no routing violation.
- The weight bench accepts no descriptor while it times the stalled
  accesses, so the one core cycle that a lookup can take from an AXI
  access to the table is not exercised by it, and the response delay of
  one `reg_clk` cycle that the interface specification allows for it was
  not seen at the ports.
- `scan_en` is timed only by the project's flat check, not by sign-off,
  whose shift mode holds it at 1.
- In release 1.2 (r28), flat timing across both levels passes on the platform's Liberty 0.1.3,
  which sign-off reads (setup +0.258 ns, hold +0.021 ns in r27), but the
  kit's later 0.1.4 reads setup -0.033 ns (TNS -0.200 ns) on the
  interpolator's range sums (the head in r32: -0.032 ns, TNS -0.197 ns),
  so release 1.2 and the head still rest on the older revision for those
  paths. Three attempts have missed it: r24's repair on
  0.1.3 (-0.107 ns), r25's channel ECO timed on 0.1.4 with one later clock
  at each short register (-0.037 ns), and r27's later clocks in passes,
  also on the extracted wiring (-0.033 ns). The path runs from one
  `slot_stage` register through about 0.9 ns of fan-out buffering into a
  ripple sum of some 40 stages, with a `sg13g2_nand3_1` (the kit's only
  size) on a 45 fF net. The registers at its end have reached the clock
  spread that the balance allows, so the cure is a pipeline stage or a
  faster adder in the RTL, which sign-off's RTL check must then match.
- The channel's ECO adds about 200 clock buffers to balance its register
  tree (115 groups before routing, 78 on the extracted wiring) and one to
  three on the clocks of 246 registers short of setup. The channel's clock
  power rose from 25.7 mW (r25) to 26.7 mW.
- The extra bench answers the review's survivors of the clear, and tests a
  clear cut by a register reset and accesses in the first cycle after each
  reset. Count bit 15 stuck at 0 still survives: it needs 32,768 clipped
  profiles, about 47 s of simulation, more than the bench's budget for all
  its runs. The clear-edge sweep assumes that a pulse sent one cycle later is
  counted one cycle later, which the bench checks at the ports but cannot
  see at the count register. A clearing write cut by a register reset three
  or four core cycles after its valids can clear bit 0 without a handshake,
  which the interface specification allows.
- The channel's datapath was not retimed. The placed trial at 8.0 ns (r20)
  left every datapath unit near zero slack against the aim of about 5% of
  the period, and a retiming that gained about 0.3 ns was taken back because
  sign-off's RTL check could not match it (r22). The channel closed at 8.0 ns
  on the flow's fixes alone.
- The register slices load their data registers in every cycle in which
  they can advance, so each idle table-load slice clocks 65 flops every
  cycle and copies the load buffer's head onto `cload_*`, where the channel
  ignores it while `cload_valid` is low. The dynamic power of this was not
  measured apart from the workload's total.
- The top's SRAM registers are left to the placer. Placing them at the
  weight table's pins overflowed global routing around the table (r22,
  r23), so the weight table's read path relies on the flow's repair.
- The ECO's repair on the extracted wiring sizes and swaps cells but adds no
  buffers, because rebuffering a routed net stopped the channel's ECO
  (RSZ-0074, r21 and r24).
- The top is placed and routed on the channel's views from its routed
  database before the ECO, so that it is routed while the channel's ECO runs.
  Its ECO and sign-off read views of the channel's final database, which the
  hand-off ships.
- The channel is signed off with its own bench, which drives the channel's
  ports, because the top joins the four profiles beat by beat and never
  stalls a channel's profile while the next pulse accumulates. The channel's
  bench checks the two-pulse queue only by its effect (a fault there would
  hang a run), holds `scan_en` low and does not read `scan_out`.
- The scan shift simulation runs without delays on two-valued models. It shows
  that every chain is connected and shifts on the right edges, not shift
  timing, and its expected shift counts come from the project's own tracer.
- The stricter antenna deck, which does not count a diode that only a
  higher metal joins, finds no gate over 200 on the channel's final GDS
  (run in r31 on the file that r32 signs off), and one gate on the top's at a cumulative ratio of 200.30 (near
  x = 3,364 um, y = 1,350 um), against 200, within the 220 that may stand.
  `signoff` and the kit's own deck pass it.
- The kit's extra DRC rules: `signoff` passed the channel's GDS of r28
  (`signoff/ssp_channel_extra.toml`, 0 markers, 6,485 s). On the top's GDS
  its flat, one-thread run has not ended within a session. `make
  extra-drc` runs the kit's deck unchanged in its hierarchical mode; on the
  channel's GDS it took 6,240 s and found 4 markers of rule M2.c1, all
  inside the kit's dual-port SRAM layout, which `signoff` does not check,
  and none on the project's own layout. On the top's GDS of r28 it had not
  finished after 3.4 hours, nor had `signoff`'s flat run after 3.3 hours, so the top's
  extra rules stay unchecked.
