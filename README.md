# Yellowthroat-SSP

Yellowthroat-SSP is the four-channel scattering-center signature player of a
hardware-in-the-loop radar target generator. For every pulse, each channel
blends the center records of the four aspect cells around the commanded aspect,
rotates every center by its carrier and Doppler phase and accumulates it into
two range bins. The top adds the four channel profiles and streams the
composite profile to the waveform convolution engine. It is built in IHP
SG13G2 at 115 MHz, as one channel partition (`ssp_channel`) hardened once and
placed four times under the top (`ssp_top`), with 19 SRAM macros.

![Placed top level](runs/ssp_top_place.png)

The design is **not signed off**. Both levels are synthesized and placed at full
size on their floorplans; clock trees, routing, GDS and the whole sign-off run
are the next stage.

## Targets and results

Each figure names the run that made it. Runs r01 to r05 are recorded in
[runs/runs.rst](runs/runs.rst). The last of them used the RTL and constraints
of commit `d56d225` and the flow of commit `640d9d1`. Bench, mutant and
coverage figures are from `signoff run signoff/ssp_top.toml --only
design,bench,coverage,mutants` on the same RTL.

| target | specification | measured | status |
|---|---|---|---|
| core clock, slow corner | 8.695 ns (115 MHz) | register paths −0.09 ns in the channel, −0.07 ns in the top; scan inputs −0.49 ns and −0.72 ns (r05) | register paths within the 0.43 ns allowed at placement; scan inputs open; not routed |
| register clock | 17.39 ns | met at placement (r04) | not routed |
| scan shift | 40 ns | four chains stitched by location in the placed channel (r03, r05) | top chains, lock-ups and the shift simulation open |
| hold, fast corner | 0.05 ns uncertainty | channel +0.17 ns, top −0.49 ns at placement with ideal clocks (r05) | repaired after the tree, not yet |
| throughput, M = 3 | at most 796 cycles a pulse | 772 cycles, 149 kHz (bench run `workload`) | met |
| channel cells | planned 30,000 (was 18,000) | 29,971 without buffers and ties (r03) | plan corrected |
| top's own cells | planned 10,000 (was 14,000) | 10,058 without buffers and ties (r04) | plan corrected |
| channel utilization | 53%, 1.2:1 | 52.7%, core 1,540 x 1,285 µm (r03) | met |
| top outline | 4:1 strip | die 6,657.6 x 1,655.64 µm, 4.02:1 (r04) | met |
| skew, insertion | 0.6 / 0.8 ns, 5.1 ns | no clock tree yet | open |
| static IR drop | 0.7% channel, 0.9% top | not run | open |
| DRC, LVS | clean | no GDS yet | open |
| testbench | 12 runs pass | 12 of 12 pass on the RTL | met |
| mutants | 26 of 30, 14 of 20 | 26 of 30 and 16 of 20; 27 and 18 with `--seed 2` | met, eight survivors explained below |
| coverage | 90% lines and branches | 100% of lines, 100% of branches | met; joins CI at RTL freeze |

Open items are listed in `signoff/pending` with their reasons.

## Tools

The project needs these installed tools:

- `signoff`, the machine's sign-off command. It judges the bench, mutants,
  coverage, constraints, timing, layout and the kit's DRC and LVS decks. Only
  its SIGNOFF PASS is sign-off.
- OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
  Verilator, Icarus Verilog and KLayout.
- The IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, with its SRAM macros.

## Use

The test command, which CI runs from a clean checkout (21 minutes on 15 cores):

    make ci

It runs `signoff run signoff/ssp_top.toml --only lock,design,bench,mutants`,
the Icarus four-state start-up check (`tests/xcheck/run.sh`), the channel flow
through placement with its placed checks and the bad inputs that each check
must catch (`make check-cases`), the channel's abstract and the top's
synthesis, and `signoff run --early` on both levels.

Other targets:

| target | result |
|---|---|
| `make ssp_channel-place`, `make ssp_top-place` | placed databases under `build/` |
| `make ssp_channel-timing`, `make ssp_top-timing` | placed timing reports |
| `make ssp_channel-check` | floorplan and scan targets of the placed channel |
| `make sizing` | channel cell counts at 3, 4 and 6 multipliers |
| `make pictures` | the layout pictures in `runs/` |

A stage is redone only when the content of its inputs changes. `build/` may be
a link to a cache folder.

## Documents

- `doc/plan.rst`: the specification, floorplan, clocking, budgets, sizing
  decision and integration notes.
- `doc/interface.rst`: ports, formats, register map, ordering rules, reset
  behaviour and the bit-exact arithmetic.
- `doc/design_review.rst`: the review findings and the run that covers each.

## Known weaknesses

- No clock tree, routing or GDS yet, so no figure above is a sign-off figure.
  Placed timing uses ideal clocks and placement parasitics.
- Each channel chain begins on a falling-edge macro input register, so the
  scan inputs have half a period in functional timing: −0.49 ns in the
  channel and −0.72 ns at the top (r05). Those registers belong in the middle
  of the chains.
- The top's chains 0 to 3 and the lock-up elements between clock trees are not
  stitched yet.
- The top's `scan_out[4i+7:4i+4]` come straight from the channel pins, not from
  a top register, until the top's chains are stitched.
- Eight mutants survive the default draw. None can change an output of
  `ssp_top`: with three multipliers a bin bank takes an update only every four
  cycles, so the bin forwarding in `bin_accum` never selects, and a channel
  never stalls while it accumulates, because the four channels read out in
  step. The forwarding stays because the overlap of readout and the next
  pulse relies on it for safety, and because four and six multipliers need it.
  A bench of the channel alone, with `cprof_ready` dropped in mid-profile, would
  reach four of them and is not written yet.
- The placed figures use one scenario of the flow's constraints, in which the
  scan enable is free. Sign-off times each mode apart, and that has not run.
- The channel's core grid has no Metal5 straps yet, only TopMetal1 and the
  Metal5 grids over the SRAMs, because the grid generator stopped with
  "Unable to repair all channels" where Metal1 rails ran parallel to Metal5
  straps. The upright weight table's grid uses TopMetal1 straps for the same
  reason. Both fall short of the grid layers of the plan.
- The channel views are written after a trial clock tree that is built in the
  view's session only, since the placed channel has no tree.
- About 4,400 tie cells (32,000 µm²) feed the reset pins of flip-flops that have
  no reset, because every flip-flop of the kit has one.
