r27: the channel balanced on its extracted wiring
=================================================

``make signoff`` ran on a clone of ``d192cd3`` in a copy of r26's build
folder, so both levels up to detailed routing are r24's databases, and the
channel's ECO and everything after it ran again. A kill meant for r26's run stopped
this one too, in the top's final report; it was started again in the same
folder, which kept the channel's ECO and views. Before the top's sign-off
the clone moved to ``3b97c24``, which changes only records and clears the
pending rows of ``wire8982``.

Channel
-------

The balance before routing did what it did in r25: 16 late leaf buffers
one stage up and 115 groups of early registers with a buffer, to an
estimate of 0.499 ns. Three passes then gave 218 registers short of setup
a later clock. The repair rounds on the extracted wiring read the spread
there and balanced again::

    round 1: core_clk spread 0.577 ns on the extracted wiring
    gave 72 groups of early clock pins a buffer
    round 2: core_clk spread 0.557 ns on the extracted wiring
    gave 4 groups of early clock pins a buffer
    round 3: core_clk spread 0.552 ns on the extracted wiring
    gave 2 groups of early clock pins a buffer
    round 4: core_clk spread 0.550 ns on the extracted wiring
    round 4 on the extracted wiring: setup -0.058 ns (3 endpoints failing), hold 0.049 ns (0 failing), ...

On the flat check's measure (midpoint of early and late arrival, Liberty
0.1.3), the final channel reads 0.520 ns alone, against 0.669 ns in r26.
Setup on 0.1.4 read +0.117 ns after the first routing and fell to
-0.058 ns once that round's 72 balance buffers and hold repair had gone in.
The endpoints are the interpolator's range sums, as in r25.

::

    SIGNOFF PASS ssp_channel_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ssp_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ssp_channel_125: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)

================================  =============  =============  =============
figure                            r25, 125 MHz   r27, 125 MHz   r27, 115 MHz
================================  =============  =============  =============
setup, slow corner                +0.237 ns      +0.237 ns      +0.885 ns
hold, fast corner                 +0.043 ns      +0.049 ns      +0.049 ns
power, workload, typical          63.15 mW       64.21 mW       59.08 mW
clock skew (sign-off's figure)    0.554 ns       0.520 ns
port skew, slow                   0.292 ns       0.295 ns
static drop                       0.129%         0.125%
utilization, routed               56.2%          56.4%
================================  =============  =============  =============

The stricter antenna deck on the channel's new GDS finds no gate over a
ratio of 200 (r25: two, at 201.75 and 200.52).

Top
---

The top's ECO ran on the views of the channel's new database. Its cell
cleanup removed one cell with every signal pin open, the buffer
``wire8982`` that r25 had left (the final netlist no longer holds it). Its
first setup repair stopped on GRT-0703 again and went on by sizing. The
repair on the extracted wiring ended after three rounds::

    round 1 on the extracted wiring: setup 0.024 ns (0 endpoints failing), hold 0.067 ns (0 failing), ...
    round 3 on the extracted wiring: setup 0.292 ns (0 endpoints failing), hold 0.069 ns (0 failing), ...

::

    SIGNOFF PASS ssp_top_125: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS ssp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS ssp_top_125: 31 passed; not applicable: frozen, rebuilt, faults   (--release)

================================  =============  =============
figure                            r25            r27
================================  =============  =============
setup, 8.0 / 8.695 ns             +0.239 /       +0.292 /
                                  +0.771 ns      +0.764 ns
hold, fast corner                 +0.069 ns      +0.069 ns
power, workload, typical          291.1 mW       295.3 mW
static drop                       0.286%         0.287%
undriven pins                     1              0
================================  =============  =============

Project scripts
---------------

::

    SCAN PASS ssp_channel: 4 chains, up to 962 shift cycles
    SCAN PASS ssp_top: 20 chains, up to 1071 shift cycles
    PASS flat timing func slow: Liberty 0.1.3, setup slack 0.258 ns (TNS 0.000 ns), hold slack 0.206 ns (TNS 0.000 ns)
    PASS flat timing func fast: Liberty 0.1.3, setup slack 2.023 ns (TNS 0.000 ns), hold slack 0.021 ns (TNS 0.000 ns)
    PASS clock tree: worst insertion 4.365 ns (func slow), u_channel0 skew 0.582 ns (func slow), ...
    PASS utilization: ssp_channel 3_place 52.4%, ssp_channel 6_final 56.0%, ssp_top 3_place 81.2%, ssp_top 6_final 82.0%
    PASS VDD combined drop 6.11 mV at 1.25x power against 24 mV
    PASS VSS combined drop 4.78 mV at 1.25x power against 24 mV

=====================================  =============  =============
figure                                 r25            r27
=====================================  =============  =============
flat setup, Liberty 0.1.3              +0.239 ns      +0.258 ns
flat setup, Liberty 0.1.4              -0.037 ns      -0.033 ns
flat setup TNS, Liberty 0.1.4          -0.245 ns      -0.200 ns
flat hold, Liberty 0.1.3               +0.029 ns      +0.021 ns
flat hold, Liberty 0.1.4               +0.010 ns      +0.013 ns
skew within a channel, slow            0.617 ns       0.583 ns
skew within a channel, fast            0.396 ns       0.408 ns
block skew, slow                       0.721 ns       0.717 ns
insertion, slow                        4.369 ns       4.365 ns
=====================================  =============  =============

The flat reading of the channel's skew (0.583 ns) stands 0.063 ns above
the channel's own midpoint figure (0.520 ns) and 0.033 ns above the ECO's
measure (0.550 ns). On 0.1.4 the interpolator's range sums still miss by
0.033 ns. Their end registers got up to three later clocks, and the
spread that the balance allows leaves no room for more.

Decks and hand-off
------------------

The kit's extra-rules DRC passed on the channel's final GDS (``signoff run
signoff/ssp_channel_extra.toml --only drc``, 0 markers, 7,581 s). The
stricter antenna deck finds no gate over 200 on the channel and 9 markers at
four places on the top, the worst at 219.10 near x = 3,424 um,
y = 1,070 um (r25: 13 markers, the same worst), within the 220 that may
stand. ``make handoff
HANDOFF_CHANNEL_RUN=r27 HANDOFF_TOP_RUN=r27`` built the views, each source
matching its sign-off record.

Not run
-------

The kit's extra-rules DRC on the top's final GDS was started after the top's
ECO and had not finished when this record was written. It runs flat on one
thread, and a run on r25's top GDS, started four hours earlier, had not
finished either.
