Runs
====

Every run that decided something, newest last. Up to r05, slack is at the
slow corner with the flow's constraints, 5% derate and setup uncertainty,
ideal clocks and placement parasitics, and hold is at the fast corner. From
r06 on, a row that reaches sign-off gives the sign-off run's worst setup slack
over every mode at the slow corner and its worst hold slack at the fast
corner, on extracted parasitics, and a row stopped at global routing gives the overflow. DRC is the
router's count. Area is standard cells without macros.

=====  ==========================  ===========  ========  ========  ========  ========  =====  ==========
run    what                        stage        WNS (ns)  TNS (ns)  hold      overflow  DRC    area (µm²)
=====  ==========================  ===========  ========  ========  ========  ========  =====  ==========
r01    channel at M = 3, 4, 6      synthesis
r02    channel, RTL 37bf3e3        placement    -1.32     -307.85   +0.16                      
r03    channel, RTL dc773ab        placement    -0.35     -0.35     +0.16                      551,000
r04    top, RTL 2ee0850            placement    -8.67     -28.40    -0.30                      386,000
r05    channel, chains restitched  placement    -0.49     -1.34     +0.17                      552,000
r05    top, chains restitched      placement    -0.72     -1.96     -0.49                      388,000
r06    channel, column of four     global rt.                                 3,817
r06    channel, facing pairs       sign-off     -0.33     -0.51     +0.08     0         0      619,000
r07    top, weight table in spine  global rt.                                 9,108
r07    top, ping-pong at centre    global rt.                                 8,132
r07    top, ping-pong 1,200 µm     sign-off     -1.78     -8.58     -0.08     0         0      492,000
r08    channel, frozen RTL         sign-off     +0.34     0.00      +0.07     0         0      603,000
r09    top, trunk and tap grid     global rt.                                 14
r10    channel after the ECO       sign-off     +0.34     0.00      +0.09     0         0      603,000
r11    channel, rebuilt, ECO       sign-off     +0.29     0.00      +0.05     0         0      607,000
r12    top trial, spine fix        global rt.                                 0
r13    top on the r11 channel      sign-off     -0.26     -0.35     -0.01     0         0      533,000
r14    top, ECO on extracted RC    sign-off     +0.25     0.00      +0.08     0         0      533,000
r15    channel, clean make         sign-off     +0.29     0.00      +0.05     0         0      607,000
r15    top, clean make             sign-off     +0.25     0.00      +0.08     0         0      533,000
r16    top ECO, channel diodes     sign-off     +0.30     0.00      +0.08     0         0      534,000
r17    channel, release            sign-off     +0.29     0.00      +0.05     0         0      607,000
r17    top, release                sign-off     +0.21     0.00      +0.08     0         0      534,000
r18    channel, release 1.0 again  sign-off     +0.29     0.00      +0.05     0         0      607,000
r18    top, release 1.0 again      sign-off     +0.21     0.00      +0.08     0         0      534,000
r19    top, clip status ECO        sign-off     +0.19     0.00      +0.02     0         0      536,000
r20    channel at 8.0 ns           placement    -0.06     -0.20
r20    top at 8.0 ns               placement    -0.05     -0.10
r21    top at 8.0 ns               global rt.                                 4
r22    top, registers at pins      global rt.                                 11
r23    top, 150 µm column          global rt.                                 256
r24    channel at 8.0 ns           sign-off     +0.16     0.00      +0.07     0         0      617,000
r24    top at 8.0 ns               sign-off     +0.31     0.00      +0.07     0         0
r25    channel, clock balanced     sign-off     +0.24     0.00      +0.04     0         0      620,000
r25    top at 8.0 ns               sign-off     +0.24     0.00      +0.07     0         0
r26    channel, balance at 0.45    sign-off     +0.24     0.00      +0.05     0         0      631,000
r27    channel, balance extracted  sign-off     +0.24     0.00      +0.05     0         0      624,000
r27    top at 8.0 ns               sign-off     +0.29     0.00      +0.07     0         0      541,000
r28    channel, clean clone        sign-off     +0.24     0.00      +0.05     0         0      624,000
r28    top, clean clone            sign-off     +0.29     0.00      +0.07     0         0      541,000
r29    top, lookup at acceptance   global rt.                                 25
r29    channel, clean clone        sign-off     +0.24     0.00      +0.05     0         0      624,000
r29    top, Metal2 and Metal4      sign-off     -0.20     -0.20     +0.01     0         0      562,000
r30    top, mended flow            global rt.                                 5
r30    channel, clean clone        sign-off     +0.24     0.00      +0.05     0         0      624,000
r30    top, Metal2 at 0.3          sign-off     +0.22     0.00      +0.04     0         0      559,000
r31    top ECO trial: 3 slew pins  ECO          +0.24               +0.08
r31    top ECO, cells at the pins  sign-off     +0.23     0.00      +0.07     0         0      560,000
r32    top ECO, channel diodes     sign-off     +0.22     0.00      +0.07     0         0      560,000
=====  ==========================  ===========  ========  ========  ========  ========  =====  ==========

- `r01 <r01_sizing.rst>`_, cell counts and the choice of three multipliers.
- `r02 <r02_channel_place.rst>`_, the blend's select path and the scan enable.
- `r03 <r03_channel_place.rst>`_, the channel within 5% of the period.
- `r04 <r04_top_place.rst>`_, the top after the descriptor bus fix.
- `r05 <r05_stitched_place.rst>`_, both levels with the chains stitched by
  location, functional paths within 0.1 ns, scan inputs open.
- `r06 <r06_channel_route.rst>`_, the channel's banks in facing pairs, the
  routed channel and its first sign-off run.
- `r07 <r07_top_route.rst>`_, the top's clock tree, its spine and strip
  cleared for routing, the routed top, its sign-off run, flat timing, clock
  skew and IR.
- `r08 <r08_channel_closure.rst>`_, the channel rebuilt from the frozen RTL,
  passing every check but three electrical pins.
- `r09 <r09_top_trunk_grid.rst>`_, the top with its clock trunk and the grid
  from the chip's taps, stopped at global routing.
- `r10 <r10_channel_eco.rst>`_, the ECO stage on the channel: one hot spot
  cleared, electrical worse.
- `r11 <r11_channel_signoff.rst>`_, the channel rebuilt with the duty-cycle
  constraint and scaled estimates, through its ECO to SIGNOFF PASS.
- `r12 <r12_top_spine_trial.rst>`_, a trial of the top to global routing:
  the weight table's ties and the blockage of its far side.
- `r13 <r13_top_route.rst>`_, the top routed on the signed-off channel,
  through its ECO and judged.
- `r14 <r14_top_eco.rst>`_, the top's ECO run again with repair on its
  extracted wiring and its port budgets read again, to SIGNOFF PASS.
- `r15 <r15_clean_signoff.rst>`_, ``make signoff`` from a clean checkout:
  both levels pass, with the same databases as r11 and r14.
- `r16 <r16_top_eco_diodes.rst>`_, the stricter antenna deck on the ECO's
  GDS, and a trial of the top's ECO with diodes at the channels.
- `r17 <r17_release.rst>`_, release 1.0: ``make signoff`` from a clean
  checkout of ``747ac5e`` and ``signoff run --release``, both levels pass.
- `r18 <r18_rebuild.rst>`_, release 1.0 rebuilt by ``make signoff`` from a
  clean checkout on a new machine: the same final databases as r17.
- `r19 <r19_clip_eco.rst>`_, release 1.1: the clip status ECO on release
  1.0's top, its sign-off and the project's scripts, all passing.
- `r20 <r20_trial_8ns.rst>`_, both levels placed at 8.0 ns: repair buffer
  chains, the weight table's read registers, the slices' gate enables and a
  retiming of the channel.
- `r21 <r21_first_builds.rst>`_ to r23, the first builds at 8.0 ns, each
  stopped before sign-off, with the fix that the next one took.
- `r24 <r24_release_run.rst>`_, release 1.2 from a clean checkout: the
  channel signed off at both grades, the top failing two items of sign-off.
- `r25 <r25_release_run.rst>`_, the channel's clock balanced and repaired on
  Liberty 0.1.4 in its ECO, the top's capacitance miss mended: the channel
  signed off at both grades and released, the top open on one undriven pin.
- `r26 <r26_channel_balance.rst>`_, the channel's clock balanced before
  routing to 0.45 ns on estimates that read its spread 0.25 ns narrow.
- `r27 <r27_release_run.rst>`_, the channel's clock balanced on its
  extracted wiring: release 1.2 signed off at both levels and both grades.
- `r28 <r28_release_run.rst>`_, release 1.2 rebuilt by ``make signoff``
  from a clean clone to r27's figures, each top grade's power counted with its
  own grade's channel run, and the kit's extra rules on both GDS files.
- `r29 <r29_mended_run.rst>`_, the head's four mends (weight lookup at
  acceptance, memory clock pins in the skew, verdicts from each run's own
  files, ``scan_en`` timed flat) from a clean clone: the channel signed off
  as in r28, the top open on one BIST setup path and one clock pin's slew,
  and the flat scripts open on block skew, output hold and ``scan_en``.
- `r30 <r30_top_mend_run.rst>`_, the top's flow mended where r29's misses
  came from (clock wiring kept through the ECO's global routing, a BIST gate
  copied per memory, the clock copy split along the longer extent, a
  ``scan_en`` line to the channels) and both levels rebuilt from a clean
  clone: every sign-off configuration passes, and flat timing misses the
  shift mode on ``scan_en`` and the hold of two AXI outputs.
- `r31 and r32 <r31_shift_mend_run.rst>`_, the top's ECO run again with the
  first ``scan_en`` station on the pin's net and a delay cell after each
  ``s_axil`` output buffer (r31, after two trials that rerouted the
  corridor's register nets and broke the slew limit), then a diode on each
  net at a channel that had none, after the stricter antenna deck found four
  channel-edge gates over 220 on r31 (r32): every sign-off configuration and
  every project script passes.
