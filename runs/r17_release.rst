r17: release 1.0 from a clean checkout
======================================

``make signoff`` ran on a clean clone of commit ``747ac5e``, with ``build/``
a link to an empty cache folder and an empty home folder, and the locked
limits beside the clone, so the lock check compared them. It built both
levels from the RTL to GDS, ECOs included, in 103 minutes and ended with exit
status 0. ``signoff run --release`` then ran on each level.

An earlier clean run of ``afa1b39`` was cut off by a machine shutdown after
its channel had passed. Nothing of it was kept, and the views fix of
``747ac5e`` landed before this run.

Sign-off
--------

::

    SIGNOFF PASS ssp_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ssp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS ssp_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults     (--release)
    SIGNOFF PASS ssp_top: 31 passed; not applicable: frozen, rebuilt, faults                (--release)

``signoff/pending`` is empty after the run.

=====================================  ==================  ==================
figure                                 channel             top
=====================================  ==================  ==================
setup slack, slow corner               +0.291 ns           +0.209 ns
hold slack, fast corner                +0.048 ns           +0.083 ns
cell area                              606,855 µm²         533,546 µm²
power (workload)                       56.56 mW            253.42 mW
=====================================  ==================  ==================

The channel's final database is the same file as that of r11 and r15
(SHA-256 ``28208215...``). The top's is new (``6da6ad0a...``), because its
ECO and sign-off now read views of the channel's final database.

Channel views
-------------

The channel's ECO buffers long input nets (``mbist_en``,
``cload_data[54]``, ``cload_data[42]``), which shortens their input paths.
Comparing the views of the routed database before the ECO with those of the
final database, in this run's build, gave these largest changes of a
timing table's maximum::

    slow  -0.932 mbist_en        setup_rising rise_constraint
    slow  +0.854 cload_data[54]  hold_rising  rise_constraint
    fast  -0.276 mbist_en        setup_rising rise_constraint
    fast  +0.249 cload_data[54]  hold_rising  rise_constraint

The top's hold slack stays +0.083 ns with the final views. The abstract LEF
is the same file in both.

ECO
---

::

    round 1 on the extracted wiring: setup -0.283 ns (2 endpoints failing), hold 0.083 ns (0 failing), 0 slew, 1 capacitance and 0 fanout violations
    round 2 on the extracted wiring: setup 0.193 ns (0 endpoints failing), hold 0.083 ns (0 failing), 0 slew, 0 capacitance and 0 fanout violations
    round 3 on the extracted wiring: setup 0.209 ns (0 endpoints failing), hold 0.083 ns (0 failing), 0 slew, 0 capacitance and 0 fanout violations

Hot spots: the channel's VSS at (801.4, 695.5) µm, 2.18 mV before, cleared
by spreading three clock buffers and a TopMetal1 strap; the top's VDD at
(16.8, 207.9) µm, 3.36 mV, where no strap fits.

Scripts
-------

::

    SCAN PASS ssp_channel: 4 chains, up to 962 shift cycles
    SCAN PASS ssp_top: 20 chains, up to 1071 shift cycles
    PASS flat timing: worst setup slack 0.007 ns (func slow), setup TNS 0.000 ns (func slow), hold slack 0.024 ns (func fast), ...
    PASS clock tree func slow: insertion 4.222 ns, channel skew up to 0.469 ns, block skew 0.756 ns
    PASS clock tree func fast: insertion 2.095 ns, channel skew up to 0.288 ns, block skew 0.532 ns
    PASS utilization: ssp_channel 3_place 52.4%, ssp_channel 6_final 55.5%, ssp_top 3_place 81.1%, ssp_top 6_final 81.9%
    PASS VDD combined drop 5.19 mV at 1.25x power against 24 mV: ... top 2.94 mV + channel 1.21 mV at the workload's power
    PASS VSS combined drop 4.77 mV at 1.25x power against 24 mV: ... top 2.24 mV + channel 1.57 mV at the workload's power

``make handoff HANDOFF_CHANNEL_RUN=r17 HANDOFF_TOP_RUN=r17 HANDOFF_BUILD=``
then built the hand-off views from this run, and ``make pictures`` drew the
committed layout pictures.

What was not run
----------------

- The stricter antenna deck on this run's top GDS and the channel's DRC with
  the extra rules were started and stopped unfinished at the end of the
  session. The top's GDS of this run has not been read by the stricter deck.
