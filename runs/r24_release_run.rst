r24: release 1.2 built at 8.0 ns
================================

``make signoff`` ran on a clean clone of ``0aa0353`` with an empty build
folder and home folder, and was resumed twice on the same folder, at
``c0b2a33`` and ``9323061``, after fixes to the ECO stage. No input of a
stage that had already run changed between the three, and no RTL,
constraint or limit changed. The resumptions:

- The channel's ECO stopped in its repair on the extracted wiring
  (RSZ-0074 on ``_09553_``), now on functional paths. The repair on the
  extracted wiring now sizes and swaps only (``c0b2a33``), and the ECO ran
  again from the routed channel.
- The top's detailed route finished and wrote its database, but its log
  rename failed, because a duplicate route stopped by hand in the same
  folder had moved the shared log. The route's last three ORFS steps
  (``do-5_3_fillcell do-5_route do-5_route.sdc``) were run by hand with the
  make's own settings and the stage marked done. The route was not repeated.
- The top's ECO stopped in its first setup repair (GRT-0703): a rebuffering
  move asked for the global route of a net whose pin had moved off its
  segments. It now keeps the moves made until such a stop and goes on by
  sizing (``9323061``).

Channel
-------

::

    SIGNOFF PASS ssp_channel_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ssp_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SCAN PASS ssp_channel: 4 chains, up to 962 shift cycles
    PASS utilization: ssp_channel 3_place 52.4%, ssp_channel 6_final 56.0%

================================  =============  =============
figure                            125 MHz        115 MHz
================================  =============  =============
setup, slow corner                +0.161 ns      +0.835 ns
hold, fast corner                 +0.068 ns      +0.068 ns
power, workload, typical          62.29 mW       57.31 mW
static drop VDD                   0.131%
static drop VSS                   0.106%
channel port skew, slow           0.337 ns
clock pin slew, typical           67 ps
mutants, all                      27 of 30
mutants, control logic            19 of 20
coverage, lines and branches      100%
================================  =============  =============

The worst setup path at 125 MHz is ``u_interp.slot_stage[4]`` to
``u_interp.total_range[40]``, and the drops and skew are within their
limits of 0.7% and 0.5 ns.

The routed channel stood at +0.214 ns on the flow's estimate and +0.198 ns
on sign-off's parasitics before its ECO. The ECO cleared one hot spot
(2.12 mV, three clustered clock buffers spread and a TopMetal1 strap at
x = 812.4 um). Its repair on the extracted wiring went from +0.193 ns to
+0.146, +0.077 and +0.161 ns in three rounds of sizing toward its target of
+0.2 ns, on the flow's constraints: the nets that the repair resizes are
judged on placement estimates, which read high. The ECO's own report on the
final database gave +0.209 ns and hold +0.052 ns.

Top
---

The top, on the views of the channel's routed database, placed at
-0.007 ns on the flow's estimate, with 705 cells moved off the macros
before legalization, and its global route had no overflow. Detailed routing
ended with no violation in 27 minutes at eight threads. Before its ECO the
routed top stood at -0.532 ns (50 endpoints) and hold -0.016 ns on
sign-off's parasitics. The ECO's first setup repair stopped (GRT-0703) and
went on by sizing (``9323061``); on the extracted wiring it read +0.034 ns,
then +0.307 ns after one round, and +0.388 ns and hold +0.064 ns on the
final database. ``make signoff-ssp_top`` and ``make signoff-scripts`` then
ran on it::

    SIGNOFF FAIL ssp_top_125 (not signed off): 28 passed; failed: structure, electrical
      fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": wire8982.A
      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        u_pingpong.g_buffer[1].u_sram.u_macro/A_DOUT[10] 64.31 fF (at most 64)
    SIGNOFF FAIL ssp_top: 28 passed; failed: structure, electrical (the same two items)
    SCAN PASS ssp_top: 20 chains, up to 1071 shift cycles
    FAIL clock tree: func slow failed; insertion 4.424 ns, u_channel0 skew 0.758 ns (limit 0.6)
    PASS VDD combined drop 5.77 mV at 1.25x power against 24 mV
    PASS VSS combined drop 4.48 mV at 1.25x power against 24 mV

=================================  =============  =============
figure                             125 MHz        115 MHz
=================================  =============  =============
top setup, slow corner             +0.307 ns      +0.773 ns
top hold, fast corner              +0.068 ns      +0.068 ns
flat setup, Liberty 0.1.3          +0.182 ns
flat setup, Liberty 0.1.4          -0.107 ns
flat hold, Liberty 0.1.3           +0.043 ns
flat hold, Liberty 0.1.4           +0.009 ns
insertion, slow                    4.424 ns
block skew, slow                   0.786 ns
=================================  =============  =============

The undriven pin is most likely a buffer that the stopped rebuffering move
had created but not connected; that was not read further. The over-limit
pin is a read path whose register the top's placer left away from the
pingpong buffer. The flat skew inside each channel grew from 0.467 ns
(release 1.1) to 0.758 ns at the slow corner and was not analysed. Not run:
the hand-off, the extra-rules DRC of both levels (started outside CI, not
finished), and the stricter antenna deck on the top's GDS (started, not
finished). On the channel's GDS the stricter deck found two gates at
cumulative ratios 201.75 and 200.52 against 200, within the 220 that may
stand.
