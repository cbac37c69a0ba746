r28: release 1.2 rebuilt from a clean clone
===========================================

``make signoff`` ran on a clean clone of ``79c27da`` with an empty build
folder and home folder. It built both levels from the RTL
to their final databases in 1 hour 48 minutes (00:29 to 02:17) and ended
at 02:56 with exit 1, because the 115 MHz top's sign-off run was stopped by
the kernel's out-of-memory killer at about 02:33, while four KLayout decks
ran beside it (see Decks). The run found that sign-off had counted the
top's channels with the wrong grade's power. ``ffa5f04`` names each grade's
channel run, and both of the top's sign-off runs were made again at
``ffa5f04`` on r28's databases. Every other figure below is r28's own.

Channel
-------

Every stage repeated r27's: the balance before routing, three passes of
later clocks, and the repair rounds on the extracted wiring (spread 0.577,
0.557, 0.552 and 0.550 ns, setup on Liberty 0.1.4 ending at -0.058 ns on
the interpolator's range sums)::

    SIGNOFF PASS ssp_channel_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ssp_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ssp_channel_125: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)

Every figure equals r27's: setup +0.237 ns at 8.0 ns and +0.885 ns at
8.695 ns, hold +0.049 ns, 64.21 mW and 59.08 mW, clock skew 0.520 ns, port
skew 0.295 ns, static drop 0.125% (1.50 mV), routed utilization 56.4%.

Top
---

The top's ECO repeated r27's: 4 hot spots over 2.70 mV, the first setup
repair stopped on GRT-0703 and went on by sizing, one cell with every
signal pin open removed, and three rounds on the extracted wiring to setup
+0.292 ns and hold +0.069 ns.

The first ``ssp_top_125`` run passed with 274.8 mW. Its power note read
"each ssp_channel counts with the 59.08 mW of its own run": left to choose,
sign-off took the latest passing channel run on the same GDS, which was
the 115 MHz one. In r27 the 125 MHz channel run had been the latest, so
r27's 125 MHz figure (295.3 mW) was right and its 115 MHz figure
(292.3 mW) had counted the 125 MHz channels. The static drop, the IR maps
and the combined drop take that power too. ``ffa5f04`` gives each top
configuration the channel run of its own grade (``channel_run``), and the
top ECO's power run the channel's routed run, which stands before it. The
runs made again at ``ffa5f04``::

    SIGNOFF PASS ssp_top_125: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS ssp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS ssp_top_125: 31 passed; not applicable: frozen, rebuilt, faults   (--release)

================================  =============  =============  =============
figure                            r27            r28, 125 MHz   r28, 115 MHz
================================  =============  =============  =============
setup, slow corner                +0.292 ns      +0.292 ns      +0.764 ns
hold, fast corner                 +0.069 ns      +0.069 ns      +0.069 ns
power, workload, typical          295.3 mW       295.3 mW       271.7 mW
static drop VDD                   0.287%         0.287%
channel copies counted at         64.21 mW       64.21 mW       59.08 mW
================================  =============  =============  =============

``ffa5f04`` changes ``flow/eco.mk``, an input of both ECO stages, so at
that commit ``make`` would run both ECOs again. In a copy of r28's build
folder, ``make ssp_top-eco`` at ``ffa5f04`` did so (03:22 to 04:40). Both
levels' final databases, DEF files and netlists, and the channel's views,
are byte for byte r28's. The GDS files differ only in the time stamps of
their library and cell headers, and the SPEF only in its date line. So
r28's databases are also those that ``make signoff`` builds at
``ffa5f04``.

Project scripts
---------------

Run by ``make signoff`` on the first sign-off runs; the combined drop and
the IR maps again on the runs at ``ffa5f04``::

    SCAN PASS ssp_channel: 4 chains, up to 962 shift cycles
    SCAN PASS ssp_top: 20 chains, up to 1071 shift cycles
    PASS flat timing: worst setup slack 0.258 ns (func slow), setup TNS 0.000 ns (func slow), hold slack 0.021 ns (func fast), ...
    flat timing func slow: kit Liberty 0.1.4, not judged: setup slack -0.033 ns (TNS -0.200 ns), hold slack 0.197 ns (TNS 0.000 ns)
    flat timing func fast: kit Liberty 0.1.4, not judged: setup slack 1.964 ns (TNS 0.000 ns), hold slack 0.013 ns (TNS 0.000 ns)
    PASS clock tree func slow: insertion 4.365 ns, channel skew up to 0.583 ns, block skew 0.717 ns
    PASS clock tree func fast: insertion 2.201 ns, channel skew up to 0.408 ns, block skew 0.551 ns
    PASS utilization: ssp_channel 3_place 52.4%, ssp_channel 6_final 56.0%, ssp_top 3_place 81.2%, ssp_top 6_final 82.0%
    PASS VDD combined drop 6.11 mV at 1.25x power against 24 mV
    PASS VSS combined drop 4.78 mV at 1.25x power against 24 mV

Each equals r27's. On the first runs, with the channels counted at
59.08 mW, the combined drop read 5.80 and 4.53 mV. Flat timing on the
kit's Liberty 0.1.4 still misses setup by 0.033 ns on the interpolator's
range sums, the open item that three attempts have not closed.

Hand-off
--------

``make handoff HANDOFF_CHANNEL_RUN=r28 HANDOFF_TOP_RUN=r28 HANDOFF_BUILD=``
at ``ffa5f04`` built the views in 2 minutes 24 seconds, from the runs at
``ffa5f04`` for the top: "every source of the hand-off is the one its
sign-off run recorded", and the hot-spot record holds one hot spot of the
channel and four of the top.

Decks
-----

The kit's extra rules, on each level's final GDS:

- Channel, ``signoff run signoff/ssp_channel_extra.toml --only drc``:
  pass, 0 markers, 6,485 s.
- Channel, ``flow/check/extra_drc.py``, the kit's deck unchanged in its
  hierarchical (deep) mode: 6,240 s, 4 markers of rule M2.c1 (Metal2 endcap
  enclosure of Via1), all inside the kit's dual-port SRAM layout (cell
  ``RM_IHPSG13_2P_ROWDEC6``, two places, each in two orientations). Sign-off
  takes the kit's macros as black boxes and does not check inside them, so
  the script lists these and does not count them. With that, the two runs
  agree: no marker on the project's own layout.
- Top, ``signoff run signoff/ssp_top_extra.toml --only drc``: started at
  02:24, running flat on one thread, not finished at 05:45 (3 h 21 min).
- Top, ``flow/check/extra_drc.py``: started at 02:17, not finished at
  05:45 (3 h 28 min), when the record was written. The top's extra rules are therefore not checked in
  r28.

The stricter antenna deck (kit's deck with a driver that only a higher
metal joins left out) finds no gate over a ratio of 200 on the channel. On
the top it finds 9 gates, as in r27: two near x = 3,424 to 3,426 um,
y = 1,070 um at a cumulative ratio of 219.10, two near x = 3,428 to
3,431 um at 216.41, three near x = 741 um, y = 338 um at 206.14 and two
near x = 4,022 um, y = 119 um at 205.01, all within the 220 that may stand.

The out-of-memory stop: at 02:33 the machine's 47 GiB held the two top
sign-off runs, the three extra-rules runs and the antenna deck at once;
the kernel stopped the 115 MHz top's sign-off (6.4 GB resident). Decks of
that size were afterwards run beside sign-off only under a guard that
would stop the flat top run first if free memory fell under 4 GiB.
