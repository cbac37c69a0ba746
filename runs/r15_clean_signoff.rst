r15: make signoff from a clean checkout
=======================================

``make signoff`` ran on a clean clone of commit ``7ee1868``, with ``build/``
a link to an empty cache folder and an empty home folder. It built both
levels from the RTL to GDS, ECOs included, ran ``signoff run`` on each level
with ``--record``, and then the project's scripts. It ended with exit status 0
after 264 minutes on this machine, with other runs beside it.

Both levels give SIGNOFF PASS, and every script passes. The final databases
of both levels are the same files as those of r11 and r14 (SHA-256 of
``eco/6_final.odb``: channel ``28208215...``, top ``174dccfb...``), so every
figure of r11 and r14 stands, and the records of ``runs/signoff.csv`` were
written again unchanged.

Sign-off
--------

::

    SIGNOFF PASS ssp_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ssp_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock check is not applicable because a clean clone holds no locked
limits beside it. The limits in ``signoff/`` are the locked ones, unchanged.

=====================================  ==================  ==================
figure                                 channel             top
=====================================  ==================  ==================
setup slack, slow corner               +0.291 ns           +0.254 ns
hold slack, fast corner                +0.048 ns           +0.083 ns
cell area                              606,860 µm²         533,130 µm²
power (workload)                       56.55 mW            253.4 mW
mutants (all, control)                 26 of 30, 19 of 20  26 of 30, 16 of 20
DRC, LVS                               clean               clean
=====================================  ==================  ==================

The channel's run of r15 still uses the top's bench for the channel, as at
``7ee1868``, and its mutants check notes 83.3% by the design's own bench
alone, which is what binds at a release. The channel's own bench became its
design bench after this run (``d259520``).

ECO
---

The channel's ECO found one hot spot over 2.10 mV and its rounds on the
extracted wiring found nothing to repair. The top's ECO found one hot spot
over 2.70 mV, 3.36 mV at the strip's west end, which no strap can reach, and
its rounds read::

    round 1 on the extracted wiring: setup -0.280 ns (2 endpoints failing), hold 0.083 ns (0 failing), ...
    round 2 on the extracted wiring: setup 0.156 ns (0 endpoints failing), hold 0.083 ns (0 failing), ...
    round 3 on the extracted wiring: setup 0.254 ns (0 endpoints failing), hold 0.083 ns (0 failing), ...

Scripts
-------

``make signoff-scripts`` ran scan, flat timing, clock tree, utilization, IR
maps and the combined IR drop on the sign-off runs of r15. Their figures
are those of r11 and r14, and the IR maps that it drew into ``runs/`` are
the committed files::

    PASS flat timing: worst setup slack 0.007 ns (func slow), setup TNS 0.000 ns (func slow), hold slack 0.024 ns (func fast), ...
    PASS clock tree func slow: insertion 4.219 ns, channel skew up to 0.469 ns, block skew 0.756 ns
    PASS utilization: ssp_channel 3_place 52.4%, ssp_channel 6_final 55.5%, ssp_top 3_place 81.1%, ssp_top 6_final 81.9%
    PASS VDD combined drop 5.19 mV at 1.25x power against 24 mV: ...
    PASS VSS combined drop 4.77 mV at 1.25x power against 24 mV: ...
    SCAN PASS ssp_channel: 4 chains, up to 962 shift cycles
    SCAN PASS ssp_top: 20 chains, up to 1071 shift cycles

What stays open
---------------

- The stricter antenna deck on the top's GDS of r14, which is the GDS of r15,
  reports nine buffers that the ECO added on channel output nets at
  cumulative ratios of 202.3 to 301.4 against 200. ``signoff`` passes them.
  The ECO's diodes for them landed after this run (``08cccbe``) and were
  tried in r16.
- No release was made. A release counts only each level's own bench, and at
  ``7ee1868`` the channel's bench caught 83.3% of its mutants against 85%.
