# Yellowthroat-SSP

Yellowthroat-SSP is the four-channel scattering-center signature player of a
hardware-in-the-loop radar target generator. For every pulse, each channel
blends the center records of the four aspect cells around the commanded aspect,
rotates every center by its carrier and Doppler phase and accumulates it into
two range bins. The top adds the four channel profiles and streams the
composite profile to the waveform convolution engine. It is built in IHP
SG13G2 at 115 MHz, as one channel partition (`ssp_channel`) hardened once and
placed four times under the top (`ssp_top`), with 19 SRAM macros.

![Routed top level](runs/ssp_top_final.png)

The design is **not signed off**. Both levels are routed to GDS and have been through a whole `signoff` run each (r06 for the channel, r07 for the top). Neither passes: the misses below are open, and the top's DRC run had not ended when this was written.

The RTL is frozen from commit `268aa5b`. An RTL change now needs a reason
from a report, a review or a failing test, named in its commit. The routed
databases below were built from the RTL of commit `6b0e019`, one commit
before the freeze: the frozen RTL only drops 22 registers that synthesis
removes anyway, and the channel is rebuilt from it next.

## Targets and results

Each figure names the run that made it. Runs are recorded in
[runs/runs.rst](runs/runs.rst). The channel figures come from run r06 (flow
commit `a01dabb`, RTL `6b0e019`), and the top figures from run r07 (flow commit `89c6c79`, on the channel of r06). Sign-off figures are from
`signoff run` of each level on its routed database.

| target | specification | measured | status |
|---|---|---|---|
| core clock, slow corner | 8.695 ns (115 MHz) | channel setup −0.329 ns on 2 of 8,528 endpoints, a control path across the channel (r06); top setup −1.776 ns on 26 of 9,638 endpoints, long nets of the strip (r07); flat across both levels −1.891 ns (`make flat-timing`) | open |
| register clock | 17.39 ns | no register-clock path among the misses of either level (r06, r07); its 223 registers arrive within 0.05 ns of each other | met |
| scan shift | 40 ns | shift-mode setup met at both levels, hold met in the channel (r06, r07); every chain shifts a pattern in and out on the routed netlists, 4 in the channel and 20 at the top, up to 1,071 shift cycles (`make scan`) | chains met; shift-mode hold open at the top |
| hold, fast corner | 0.05 ns uncertainty | met in every mode of the channel (r06); top −0.059 ns (func) and −0.075 ns (shift) on the descriptor inputs (r07); flat −0.178 ns; macro input hold at least 1.35 ns flat | met in the channel, open at the top |
| memory BIST | passes on the final netlist | the bench's `mbist` run passes on the channel's final netlist (r06, gate-level, no delays); passes on the top's final netlist too (r07) | met |
| throughput, M = 3 | at most 796 cycles a pulse | 772 cycles, 149 kHz (bench run `workload`) | met |
| channel cells | planned 30,000 (was 18,000) | 29,971 without buffers and ties (r03) | plan corrected |
| top's own cells | planned 10,000 (was 14,000) | 10,058 without buffers and ties (r04) | plan corrected |
| channel utilization | 53%, 1.2:1 | 53.0% placed, 56.2% routed, core 1,540.32 x 1,285.20 µm (r06, `flow/check/utilization.tcl`) | met when placed; 56.2% after the tree and hold buffers |
| top outline | 4:1 strip | die 6,657.60 x 1,655.64 µm, 4.02:1 | met |
| skew within a channel | 0.6 ns | flat 0.589 to 0.647 ns at the slow corner, 0.357 to 0.379 ns at the fast corner (r07, `make clock-tree`) | open, three copies over at the slow corner |
| skew across the block | 0.8 ns | flat 1.196 ns at the slow corner, 0.653 ns at the fast corner (r07) | open |
| insertion, slow corner | at most 5.1 ns | flat 5.343 ns (r07) | open |
| static IR drop | 0.7% channel, 0.9% top | channel VDD 1.79% in one row beside a mirrored bank, 0.19% elsewhere, VSS 0.13% (r06); top VDD 1.25% and VSS 1.23% across the strip, the four channel copies within 0.16 mV of each other (r07) | open |
| electrical | Liberty limits | channel: 7 slew and 9 capacitance misses at the slow corner (r06); top: 122 slew, 202 capacitance and 36 fanout misses at the slow corner (r07) | open |
| DRC, LVS | clean | channel LVS clean, router 0 violations, the kit's DRC clean (r06); top router 0 violations and LVS clean outside the channel, whose inside waits for the channel's own pass; the top's DRC had not ended when this was written (r07) | met in the channel, open at the top |
| testbench | 12 runs pass | 12 of 12 pass on the RTL and on both levels' final netlists (r06, r07) | met |
| mutants | 85% of 30, 70% of 20 in control logic | channel 23 of 30 (76.7%) (r06); top 26 of 30 and 16 of 20 | open in the channel |
| coverage | 90% lines and branches | 100% of lines, 100% of branches | met, in CI |

Every miss stands in `signoff/pending` with its figure and cause.

## Tools

The project needs these installed tools:

- `signoff`, the machine's sign-off command. It judges the bench, mutants,
  coverage, constraints, timing, layout and the kit's DRC and LVS decks. Only
  its SIGNOFF PASS is sign-off.
- OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
  Verilator, Icarus Verilog and KLayout.
- The IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, with its SRAM macros.

## Use

The test command, which CI runs from a clean checkout (16 minutes on 15 cores):

    make ci

It runs `signoff run signoff/ssp_top.toml --only
lock,design,bench,mutants,coverage`, the Icarus four-state start-up check
(`tests/xcheck/run.sh`), the channel flow through placement with its placed
checks and the bad inputs that each check must catch (`make check-cases`),
the channel's views from its placed database and the top's synthesis, and
`signoff run --early` on both levels.

Other targets:

| target | result |
|---|---|
| `make ssp_channel-final`, `make ssp_top-final` | routed databases and GDS under `build/` |
| `make ssp_channel-abstract` | the channel's LEF and Liberty, one corner a session |
| `make signoff` | both levels to GDS, `signoff run` of each, then the scripts below |
| `make scan`, `make scan-cases` | scan shift simulation of both levels' final netlists, and its bad input |
| `make flat-timing`, `make clock-tree` | timing, clock skew and insertion flat across both levels, from the sign-off runs' netlists and parasitics |
| `make utilization`, `make ir-maps`, `make levels-cases` | utilization of both levels, per-rail IR maps into `runs/`, and the bad inputs of these scripts |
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

## Known weaknesses

- The routed databases were built from RTL commit `6b0e019`. The frozen RTL
  (`268aa5b`) drops 22 registers that synthesis removes anyway, and the
  channel and top are not yet rebuilt from it. The sign-off RTL check of the
  channel fails on exactly those registers.
- The channel's VDD drop misses in one row, beside the mirrored lower center
  bank, whose top edge is not on a row boundary. That row's rail has no via
  to the grid over the bank and is fed from one end (r06).
- The channel has 7 slew and 9 capacitance misses after extraction, two
  clock pins over the typical-corner clock slew, and one control path 0.33 ns
  short. The flow repairs without margin, and extraction puts these over.
- Seven of the channel's 30 mutants survive. Four look from the RTL as if they
  change no output, which is not proved, and three need tests not yet
  written. Eight of the top's draw also survive; none can change an output of
  `ssp_top`, because with three multipliers the bin forwarding in
  `bin_accum` never selects and the channels read out in step.
- The scan shift simulation runs without delays on two-valued models. It shows
  that every chain is connected and shifts on the right edges, not shift
  timing, and its expected shift counts come from the project's own tracer.
- The top's clock tree balance takes a fixed 0.108 ns for each delay buffer it
  removes, and delays the register clock by a chain of about 30 buffers in
  series beside its multiplexer.
- The stricter antenna deck that counts across the channels' edges has not
  run on the top's GDS, and the command's own antenna check does not see
  them. Diodes stand beside every channel pin.
- About 4,400 tie cells (32,000 µm²) feed the reset pins of flip-flops that have
  no reset, because every flip-flop of the kit has one.
- The top's long strip nets were repaired only at the flow's estimate, so
  extraction puts 26 setup endpoints, 122 slew and 202 capacitance pins over,
  and the tree builder gave the roots of the top's gated clock trees 32 sinks.
  They are for an ECO on the routed top.
- The top's clock tree misses insertion (5.343 ns) and the skew across the
  block (1.196 ns) at the slow corner. The channels' pins see the tree 2.7 to
  3.1 ns after the port, and each channel adds up to 2.3 ns.
- The top's strip is fed from taps at mid-height across the channels'
  outline, and its drop is 1.25% against the top's share of 0.9%.
