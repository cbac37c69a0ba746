r14: the top's ECO on its extracted wiring
==========================================

The top's ECO stage was run again on the routed database of r13, in the same
build folder, in three attempts with the ECO script changed before each. The
channel is the one of r11, whose database the new script leaves unchanged. Each attempt ran the
ECO stage's own commands (``eco_steps`` of ``flow/eco.mk``), with the
channel's power taken from its sign-off run of r11 as in r13. The last
attempt was judged by ``signoff run signoff/ssp_top.toml -j 8 --record``.

Causes
------

r13 missed on three things that its ECO had not seen.

The extracted-wiring rounds looked each net up in the database by its
timing name. The database escapes a bus index (``macro_data\[51\]``), so
every such net was dropped from the list, and the weight table's
``A_DOUT[51]`` at 69.45 fF was never repaired. The rounds reported::

    round 1: 0 signal nets over a limit on their extracted wiring

while the same database, read again in a session of its own with the same
scaled extraction, gave::

    u_weight_table.u_sram.u_macro/A_DOUT[51]    0.06    0.07   -0.01 (VIOLATED)

The net ran 119 µm from the pin to its buffer ``wire7993``, and the router
took it 100 µm west round the macro's pin row, so it had 58.8 fF of wire.

The ECO repaired setup on the placement estimates of the nets that it
changed. On the routed top, the estimates give +0.28 ns where the scaled
extraction gives -0.26 ns. The enable of the clock gate in
``u_load_dist.g_slice[0]`` leaves ``_10096_``, a ``sg13g2_nand2b_1`` that
drives 350 µm of wire to the first wire buffer (93 fF, 0.80 ns). The repair
had upsized that buffer, which loaded the gate further, and it reported
+0.18 ns.

The port budgets of the written constraints count from a reference register
that the clock tree step chose on its estimates. For ``scan_in[3]`` it was
``u_profile_sum.g_lane[1].pair_high[7]``, which clocks at 1.791 ns at the
fast corner on the routed top. Sign-off chose
``u_profile_out.profile_count[10]`` at 1.697 ns. The ECO therefore read
+0.134 ns of hold where sign-off read -0.013 ns.

Attempts
--------

=======  ===========================================  ==========================================
commit   change                                       result
=======  ===========================================  ==========================================
6c9536c  Nets found by their timing objects. Setup,   Round 1 read -0.264 ns and moved
         hold and limits repaired on the extracted    ``wire7993`` beside the pin. Setup was
         wiring, up to three more rounds. A macro     repaired to +0.279 ns on estimates and
         output's lone buffer moved to its pin.       came out at +0.071 ns. In round 2
                                                      OpenROAD crashed in its buffer removal
                                                      (signal 11 in ``Resizer::stitchTrees``).
699ca8a  No buffer removal in the rounds, and setup   Rounds read -0.264, +0.163 and +0.230 ns.
         repaired 0.2 ns past the target.             Sign-off: setup and electrical pass, hold
                                                      still -0.013 ns on ``scan_in[3]``. The
                                                      run was stopped before DRC and LVS.
210c6cf  The top's constraints read again on the      see below
         sign-off parasitics before any repair.
=======  ===========================================  ==========================================

The third attempt saw the port paths as sign-off does::

    before the ECO: setup -0.130 ns (1 endpoints failing), hold -0.077 ns (18 failing), ...
    with sign-off's parasitics: setup -0.578 ns (3 endpoints failing), hold -0.038 ns (13 failing), ...

In a session that loaded the same database this way, the path from
``scan_in[3]`` read -0.020 ns of hold at the fast corner. The first repair
inserted 143 hold buffers, and the rounds on the extracted wiring read::

    round 1 on the extracted wiring: setup -0.280 ns (2 endpoints failing), hold 0.083 ns (0 failing),
      0 slew, 1 capacitance and 0 fanout violations
    round 2 on the extracted wiring: setup 0.156 ns (0 endpoints failing), hold 0.083 ns (0 failing),
      0 slew, 0 capacitance and 0 fanout violations
    round 3 on the extracted wiring: setup 0.254 ns (0 endpoints failing), hold 0.083 ns (0 failing),
      0 slew, 0 capacitance and 0 fanout violations

Round 1 moved ``wire7993`` from 119 µm below the pin to beside it, resized 6
cells and inserted 6 buffers, and rerouted 27 nets. Round 2 resized 3 cells
and inserted 2 buffers. Each setup repair reached about +0.35 ns on its
estimates, and the routed result came out 0.1 to 0.2 ns lower. In round 2 the
step found no changed net with wires to remove before it rerouted, although
the repair had changed five cells, and this was not explained. The router
routed the new nets, and sign-off's routing and parasitics checks below
cover the result. The hot spot of r13 (3.36 mV at the strip's west end) is
again left, since no strap fits.

Sign-off
--------

The sign-off run of the second attempt had already shown setup and
electrical passing, so the pending rows ``ssp_top:slack`` and
``ssp_top:electrical`` were removed before the last run, which was started
again once it had shown the same. It reads the channel as a black box, since
the channel's own run of r11 passed on the same GDS::

    PASS  electrical   28 of 28 items passed
    PASS  slack        57 of 57 items passed
    PASS  lvs          11 of 11 items passed
          note: black boxes, not checked inside: ssp_channel (passed in .../signoff/ssp_channel/report.json)
    PASS  drc          3 of 3 items passed, 2235 s
    SIGNOFF PASS ssp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Its worst slacks are +0.254 ns of setup at the slow corner (functional and
BIST modes) and +0.083 ns of hold at the fast corner. IR from the chip's ten
taps is 2.94 mV (0.245%) on VDD and 2.29 mV (0.191%) on VSS, as in r13. The
standard cells take 533,125 µm², 56 µm² less than in r13. The
bench, gate-level runs and mutants (26 of 30, 16 of 20) pass as in r13.

The project's own scripts on this run and the channel's of r11::

    PASS clock tree: worst insertion 4.219 ns (func slow), ..., block skew 0.756 ns (func slow)
      func slow    PASS  setup slack 0.007  setup TNS 0.000  hold slack 0.185  hold TNS 0.000
      func fast    PASS  setup slack 2.200  setup TNS 0.000  hold slack 0.024  hold TNS 0.000
      shift slow   PASS  setup slack 4.098  setup TNS 0.000  hold slack 0.157  hold TNS 0.000
      shift fast   PASS  setup slack 6.733  setup TNS 0.000  hold slack 0.024  hold TNS 0.000
    PASS VDD combined drop 5.19 mV at 1.25x power against 24 mV
    PASS VSS combined drop 4.77 mV at 1.25x power against 24 mV
    SCAN PASS ssp_top: 20 chains, up to 1071 shift cycles

The flat setup figure is a path inside each channel, from
``u_readout.credit[0]`` to ``u_ctrl.descriptors_fetched[15]``, whose capture
clock arrives 0.41 ns before its launch. The channel's own run reads its
worst path at +0.291 ns, and the difference was not analysed. The top's own
paths read at least +0.2 ns flat.

=============================  ===================  ===================
item                           r13                  r14
=============================  ===================  ===================
setup, slow                    -0.264 ns, 2 ends    +0.254 ns
hold, fast                     -0.013 ns, 1 end     +0.083 ns
capacitance over limit         1 pin                0
flat setup                     -0.396 ns            +0.007 ns
flat hold                      -0.007 ns            +0.024 ns
IR VDD / VSS                   0.245% / 0.191%      0.245% / 0.191%
insertion, slow, flat          4.219 ns             4.219 ns
skew across the block, flat    0.756 ns             0.756 ns
combined IR at 1.25x           5.19 mV              5.19 mV
=============================  ===================  ===================

With nothing left to fail, ``signoff/pending`` is empty.

What was not run
----------------

This is not a ``make signoff`` from a clean checkout: the top was not routed
again, and its ECO ran by the stage's commands outside make. The channel's
ECO script changed as well. It was run in a copy of the channel's build
folder, where its first round on the extracted wiring found nothing to
repair (+0.291 ns, +0.048 ns), it wrote the same database as r11, and its
sign-off run passed. The kit's extra DRC and density rules, the stricter
antenna deck on the ECO's GDS, the hand-off views and a release run were not
run.
