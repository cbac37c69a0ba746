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

The design is **signed off**, and release 1.0 is made at commit `747ac5e`
(tag `v1.0`): `make signoff` on a clean checkout of that commit (run r17)
gives SIGNOFF PASS for both levels, the project's own scripts (scan shift,
flat timing, flat clock tree, utilization and the combined IR drop) pass,
and `signoff run --release` passes at both levels. Nothing is pending. What
stays open is listed under Known weaknesses.

The RTL is frozen from commit `268aa5b`. An RTL change now needs a reason
from a report, a review or a failing test, named in its commit. The one such
change so far, `e9cb031`, counts an empty pulse one cycle later to cut the
channel's worst path of r06.

## Targets and results

Each figure names the run that made it. Runs are recorded in
[runs/runs.rst](runs/runs.rst). The figures come from run r17, `make
signoff` on a clean checkout of commit `747ac5e` (RTL `e9cb031`). The
channel's final database is the same file as that of r11 and r15. Both
levels are judged by `signoff run` on each level's ECO database, and the
flat figures come from `make flat-timing`, `make clock-tree` and `make
ir-combined` in the same run.

| target | specification | measured | status |
|---|---|---|---|
| core clock, slow corner | 8.695 ns (115 MHz) | channel setup +0.291 ns; top setup +0.209 ns; flat across both levels +0.007 ns with the kit's later Liberty, on a path inside each channel (`make flat-timing`) | met |
| register clock | 17.39 ns | met in both levels' runs; its 223 registers arrive within 0.062 ns of each other, flat | met |
| scan shift | 40 ns | shift-mode setup and hold met at both levels; every chain shifts a pattern in and out on the final netlists, 4 in the channel (up to 962 cycles) and 20 at the top (up to 1,071), `make scan` | met |
| hold, fast corner | 0.05 ns uncertainty | channel +0.048 ns in every mode; top +0.083 ns; flat +0.024 ns | met |
| memory BIST | passes on the final netlist | the bench's `mbist` run passes on the final netlists of both levels (gate-level, no delays) | met |
| throughput, M = 3 | at most 796 cycles a pulse | 772 cycles, 149 kHz (bench run `workload`, which fails above 796 cycles) | met |
| channel cells | planned 30,000 (was 18,000) | 29,971 without buffers and ties (r03) | plan corrected |
| top's own cells | planned 10,000 (was 14,000) | 10,058 without buffers and ties (r04) | plan corrected |
| channel utilization | 53%, 1.2:1 | 52.4% placed before the clock tree, 55.5% routed, core 1,540.32 x 1,285.20 µm (`make utilization`) | met |
| outlines | the die areas fixed at RTL freeze | channel 2,027,876 µm² (r08); top 6,657.60 x 1,655.64 µm, 4.02:1 | met |
| skew within a channel | 0.6 ns | 0.469 ns slow, 0.288 ns fast, flat on the routed top (`make clock-tree`) | met |
| skew across the block | 0.8 ns | 0.756 ns slow, 0.532 ns fast, flat | met |
| insertion, slow corner | at most 5.1 ns | 4.222 ns flat; 2.095 ns at the fast corner | met |
| static IR drop | 0.7% channel, 0.9% top | channel VDD 0.101%, VSS 0.131%; top VDD 2.94 mV (0.245%) and VSS 2.24 mV (0.187%) from the chip's ten taps | met |
| combined IR, 1.25 x power | 2% (24 mV) per rail | VDD 5.19 mV and VSS 4.77 mV, the top's drop at each channel copy added to the channel's own (`make ir-combined`) | met |
| electrical | Liberty limits | no slew, capacitance or fanout pin over a limit at either level | met |
| DRC, LVS | clean | channel DRC (the kit's main rules) and LVS clean; top DRC and LVS clean with the signed-off channel as a black box | met |
| testbench | every run passes | 15 of 15 bench items on the RTL and 24 gate-level items on the channel's final netlist; 17 and 24 at the top | met |
| mutants | 85% of 30, 70% of 20 in control logic | channel 26 of 30 (86.7%) and 19 of 20 with its own bench as an extra bench, 25 of 30 by the top's bench alone as a release counts it; four survivors proved to change no output (`make equiv-mutants`); top 26 of 30 and 16 of 20 | met |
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

It runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels, the Icarus four-state start-up check
(`tests/xcheck/run.sh`), the channel flow through placement with its placed
checks and the bad inputs that each check must catch (`make check-cases`),
the channel's views from its placed database and the top's synthesis, and
`signoff run --early` on both levels, and the mutant proofs.

Other targets:

| target | result |
|---|---|
| `make ssp_channel-eco`, `make ssp_top-eco` | routed databases and GDS under `build/`, the ECO stage's output in each level's `eco` variant |
| `make ssp_channel-abstract` | the channel's LEF and Liberty, one corner a session |
| `make signoff` | both levels to GDS, `signoff run` of each with its figures recorded in `runs/signoff.csv`, then the scripts below |
| `make scan`, `make scan-cases` | scan shift simulation of both levels' final netlists, and its bad input |
| `make flat-timing`, `make clock-tree` | timing, clock skew and insertion flat across both levels, from the sign-off runs' netlists and parasitics |
| `make utilization`, `make ir-maps`, `make levels-cases` | utilization of both levels, per-rail IR maps into `runs/`, and the bad inputs of these scripts |
| `make ir-combined`, `make ir-combined-cases` | the block's drop, the top's at each channel copy added to the channel's own, at 1.25 times the power, and its bad inputs |
| `make equiv-mutants` | the proofs that four of the channel's surviving mutants change no output |
| `make handoff HANDOFF_CHANNEL_RUN=rNN HANDOFF_TOP_RUN=rNN`, `make hot-spots-cases` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels into `build/handoff`, from the files that the sign-off runs recorded, with the IR maps and the hot-spot record of both ECOs, and the bad inputs of the record's script |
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

- The top's ECO found one hot spot that it could not clear, 3.36 mV at 1.25
  times the power at the strip's west end, where no strap fits. It is a
  quarter of the top's share and not a miss.
- The top is placed and routed on the channel's views from its routed
  database before the ECO, so that it is routed while the channel's ECO runs.
  Its ECO and sign-off read views of the channel's final database, which the
  hand-off ships. The two differ by up to 0.93 ns of input setup at the slow
  corner and 0.25 ns of input hold at the fast corner, on three inputs that
  the channel's ECO buffered (r17). The abstract LEF is the same file.
- Flat timing passes with +0.007 ns of setup at the slow corner, on a path
  inside each channel (`u_readout.credit[0]` to
  `u_ctrl.descriptors_fetched[15]`), against +0.291 ns in the channel's own
  run (r14, r15). The flat session reads the kit's standard-cell Liberty, which is
  a later issue than the one that the flow and `signoff` read and is up to
  about 6% slower on small cells. The same session with the flow's Liberty
  gives +0.254 ns, the top's own worst path. The design was closed on the
  flow's issue.
- The top's ECO took the channel's power from the channel's sign-off run of
  r11 on the command line (`ECO_SIGNOFF_ssp_channel`), in r13 and r14,
  because the ECO's own power folder of the channel had been overwritten by a
  stopped run. In r15 it took the power of its own run and wrote the same
  database.
- The ECO's repair on the extracted wiring judges the nets that it changes by
  their placement estimates, which read setup 0.1 to 0.2 ns high on the top,
  so it repairs 0.2 ns past its target and took three rounds in r14 and r15. In one
  round it found no changed net with wires to remove after a repair that
  resized cells. A probe on the top's ECO database showed that
  `repair_timing` itself removes the detailed wires of the nets on the cells
  that it resizes, so those nets are already unrouted and the router routes
  them. Sign-off's routing check passed.
- Both ECOs read their constraints again on the extracted wiring, so that
  each port budget refers to a register at the mean clock arrival. For the
  channel this landed after r15. Run again on the routed channel of r11
  (r16), the ECO wrote the same database as before.
- The channel is signed off with its own bench, which drives the channel's
  ports, because the top joins the four profiles beat by beat and never
  stalls a channel's profile while the next pulse accumulates. The bench
  checks the channel's start-up time as the interface specification gives it
  in section Channel partition ports. The channel's power and IR
  figures of r15 came from the top's workload run, and those of r17 from
  the channel's own. Survivor 12 (read enable stuck on) is
  proved at the bank, and that the fetch uses no other cycle is argued from
  the RTL, not proved. The channel's bench checks the two-pulse queue only
  by its effect (a fault there would hang a run), holds `scan_en` low and
  does not read `scan_out`. Its 24 gate-level runs passed on the netlists of
  r11 in `signoff run --only gatesim`. A full `signoff run` of the channel
  at commit `2d32ee6` on the databases of r11 (run by hand, not recorded)
  passed every check but one: the record check, because the steady window
  of the channel bench's workload (36,302 to 103,436 ns) differs from the
  one in `runs/signoff.csv`, which holds the figures of r15 from the top's
  bench. The channel's power in that run was 56.56 mW and its drop 0.10% and
  0.13%, as in r15. Run r17 recorded these figures from the channel's own bench.
- The scan shift simulation runs without delays on two-valued models. It shows
  that every chain is connected and shifts on the right edges, not shift
  timing, and its expected shift counts come from the project's own tracer.
- The stricter antenna deck, which does not count a driver that only a
  higher metal joins, reports twelve gates on the top's GDS of r14 and r15.
  Three were there before the ECO (cumulative ratios 200.7 to 201.1 against
  200, within the 220 that may stand). Nine are buffers that the ECO added on
  nets that a channel output drives (`cprof_data`, `channel_done`), at 202.3
  to 301.4, because the channel's abstract carries no antenna areas and the
  ECO put no diode beside them. `signoff` and the kit's own deck pass them.
  The ECO now places a diode beside each such gate. In a trial of the top's
  ECO on a copy of r13's routed top (r16) it placed 75, the deck then
  reported only the three gates of before, and `signoff` passed with setup
  +0.296 ns and hold +0.083 ns.
- The channel's DRC runs the kit's main rules alone, as a release of this size
  does. The extra rules and the density rules were not run.
- The hand-off views (`make handoff`) were built from run r17.
- The stricter antenna deck has not read the top's GDS of r17. On the GDS of
  r14 and r15 it reported the twelve gates above, and the ECO's diodes for
  them are in r17's database.
