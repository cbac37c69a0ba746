r25: the channel's clock balanced and the top's ECO mended
==========================================================

``make signoff`` ran on a clean clone of ``84ec744`` in the build folder of
r24. The stages whose inputs had not changed were kept, so both levels'
synthesis to detailed routing are r24's databases, and the channel's ECO
and everything after it ran again. Before that, three ECO versions were
started in the same folder and stopped, each at a cause that the next
commit took:

- ``7a9ae2a`` balanced the channel's clock tree and timed the channel's ECO
  on the kit's Liberty 0.1.4. Its repair left a bin-bank scan input at
  -0.037 ns of hold through four rounds (RSZ-0064). Stopped; ``d04d6d0``
  gives such endpoints a delay cell.
- ``0e949dc`` also gave registers short of setup a later clock. The first
  setup repair on 0.1.4 strung 424 rebuffer cells in chains of four or
  more, 60 on the interpolator's range sum, and the routed channel read
  -1.06 ns. The ECO's own timing check failed it twice.
- ``71287fa`` removed the chains after that repair, and stopped on
  GRT-0703 with global routing open. ``84ec744`` repairs the channel's setup
  by sizing alone.

Channel
-------

The ECO moved 16 late leaf buffers one stage up and gave 115 groups of
early registers a buffer, which took the register tree's spread at the slow
corner from 0.701 ns to 0.499 ns. It then gave 67 registers short of setup
a later clock. On 0.1.4, setup read -0.092 ns on sign-off's parasitics
before the ECO and -0.062 ns on the extracted wiring after it (two
endpoints, the interpolator's range sums). Hold read +0.043 ns after one
delay cell.

::

    SIGNOFF PASS ssp_channel_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ssp_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ssp_channel_125: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)

================================  =============  =============  =============
figure                            r24, 125 MHz   r25, 125 MHz   r25, 115 MHz
================================  =============  =============  =============
setup, slow corner                +0.161 ns      +0.237 ns      +0.911 ns
hold, fast corner                 +0.068 ns      +0.043 ns      +0.043 ns
power, workload, typical          62.29 mW       63.15 mW       58.10 mW
clock skew (sign-off's figure)    0.695 ns       0.554 ns
port skew, slow                   0.337 ns       0.292 ns
static drop                       0.131%         0.129%
================================  =============  =============  =============

The stricter antenna deck on the channel's new GDS finds the same two
gates as in r24, at cumulative ratios of 201.75 and 200.52 against 200,
within the 220 that may stand.

Top
---

The top's ECO ran on the views of the channel's new database. Its first
setup repair stopped on GRT-0703 again and went on by sizing. The repair on
the extracted wiring moved the lone buffer of an SRAM output to its pin in
two rounds, now that the ECO counts capacitance within 3% of the limit, and
ended at +0.239 ns and hold +0.069 ns with no pin over a limit.

::

    SIGNOFF FAIL ssp_top_125 (not signed off): 28 passed; failed: electrical; open: structure
    SIGNOFF FAIL ssp_top (not signed off): 28 passed; failed: electrical; open: structure
            fail pending/*: nothing fails under the pending row ssp_top_125:electrical: remove the row
            fail undriven: ... wire8982.A [open: ...]

================================  =============  =============
figure                            r24            r25
================================  =============  =============
setup, 8.0 / 8.695 ns             +0.307 ns      +0.239 / +0.771 ns
hold, fast corner                 +0.068 ns      +0.069 ns
power, workload, typical                         291.1 mW
pins over a capacitance limit     1              0
undriven pins                     1              1
================================  =============  =============

The electrical check fails only on its stale pending row, since the pin
that the row names now passes. ``wire8982`` is a buffer of the routed
database, which the stopped rebuffering move left with no net on either
pin. The ECO removed only cells new to it, so the buffer stayed.
``f3b453f``, committed after this run, removes any cell whose signal pins
are all open (on r25's final top: ``wire8982`` alone); it has not been run
in a full ECO.

Project scripts
---------------

::

    SCAN PASS ssp_channel: 4 chains; SCAN PASS ssp_top: 20 chains, up to 1071 shift cycles
    PASS flat timing: worst setup slack 0.239 ns (func slow), hold slack 0.029 ns (func fast)
    FAIL clock tree func slow: u_channel0 skew 0.617 ns over 0.6 ns, ... u_channel2 skew 0.618 ns
    PASS clock tree func fast: insertion 2.190 ns, channel skew up to 0.396 ns, block skew 0.539 ns
    PASS utilization: ssp_channel 3_place 52.4%, ssp_channel 6_final 56.0%
    PASS VDD combined drop 6.11 mV at 1.25x power against 24 mV
    PASS VSS combined drop 4.75 mV at 1.25x power against 24 mV

=====================================  =============  =============
figure                                 r24            r25
=====================================  =============  =============
flat setup, Liberty 0.1.3              +0.182 ns      +0.239 ns
flat setup, Liberty 0.1.4              -0.107 ns      -0.037 ns
flat setup TNS, Liberty 0.1.4          -0.832 ns      -0.245 ns
flat hold, Liberty 0.1.3               +0.043 ns      +0.029 ns
flat hold, Liberty 0.1.4               +0.009 ns      +0.010 ns
skew within a channel, slow            0.758 ns       0.617 ns
skew within a channel, fast            0.443 ns       0.396 ns
block skew, slow                       0.786 ns       0.721 ns
insertion, slow                        4.424 ns       4.369 ns
=====================================  =============  =============

The channel's skew still misses 0.6 ns by 0.017 ns at the slow corner: the
ECO balanced the channel alone to 0.499 ns on its own constraints, and the
flat reading, which adds the top's tree and takes each pin at the midpoint
of its early and late arrival, reads 0.118 ns more, not the 0.1 ns that the
target allowed for. On 0.1.4 the interpolator's range sums still miss by
0.037 ns. The stricter antenna deck on the top's new GDS finds the same 13
gates as in r24, the worst at a cumulative ratio of 219.10, within 220.

Not run
-------

``signoff run --release`` of the top, since the top is not signed off. The
kit's extra-rules DRC on r25's GDS of either level, which took 100 minutes
on the channel's GDS of r24 (pass) and had not finished on the top's. The
hand-off was built (``make handoff HANDOFF_CHANNEL_RUN=r25
HANDOFF_TOP_RUN=r25``), from a top that is not signed off.
