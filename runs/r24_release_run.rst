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
before legalization, and its global route had no overflow after 14 extra
iterations. Detailed routing ended with no violation in 27 minutes at eight
threads. Before its ECO the routed top stood at -0.033 ns on the flow's
estimate, and at -0.532 ns (50 endpoints) and hold -0.016 ns on sign-off's
parasitics, with 487 pins over the flow's 1.0 ns slew limit. The ECO's
first setup repair stopped (GRT-0703) before it wrote a database, so the
top's two configurations, the top's scan shift, flat timing, the flat clock
tree, the top's IR map, the combined drop and the hand-off were not run.
With the fix of ``9323061``, a rerun of the top's ECO on the same routed
database went past the stop and stood at +0.034 ns and hold +0.068 ns on
its first extraction; it had not finished when this was written.
