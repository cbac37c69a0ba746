r07: top clock tree, floorplan for routing, then the routed top
===============================================================

The top was built on the routed channel of r06, from its views written one
corner a session. Three findings came before routing.

Clock tree
----------

A first tree with buffers every 300 µm reached the channel pins 3.75 ns after
the clock port and the top's registers at up to 7.4 ns (slow corner,
placement parasitics). The platform estimates every clock wire at
2.49 Ω/µm, three and a half times Metal4's and Metal5's, and the tree builder
had spaced its buffers on that estimate. The top now routes clock nets on
Metal4 and Metal5 only and estimates them there, with buffers every 600 µm.
The tree builder balances every top branch to the channels' latest register,
so a hook takes the same number of delay buffers off every chain that feeds
no channel until the median of the top's registers meets the channels' mean,
and then delays the register clock to the core clock's mean::

    channel registers 4.616 ns, top registers 5.164 ns at the median
    top registers 4.699 ns at the median after 69 delay buffers off 17 chains
    core clock 4.507 ns, register clock 1.694 ns
    register clock 4.483 ns after 30 delay buffers

The first routed views of the channel had no wire delay in them, because
``extract_parasitics`` fills the database but not the timer. They are now read
back as SPEF before the views are written: the channel's slow clock tree
paths went from 1.36 to 1.87 ns up to 1.58 to 2.00 ns.

Timing repair in placement had cloned the register clock's multiplexer, so
the first register clock balance put 40 buffers in front of one register.
Gate cloning is now off at the top, and the balance step fails when its
buffers cannot meet the core clock.

Floorplan
---------

Global routing after the tree did not converge. A diagnostic global route
with the flow's settings, stopped after two or three iterations, gave:

=====================================  ========  ==============================
floorplan                              overflow  where
=====================================  ========  ==============================
weight table in the middle of the      9,108     spine and the channels beside
spine, logic in the spine (5,379                 it, up to 300 µm in
cells)
spine kept free of logic, weight       8,132     strip under the spine, over
table in its upper part, ping-pong               the east ping-pong buffer
buffers 120 µm apart at the centre
ping-pong buffers 1,200 µm apart,      16        none of note
Metal2 and Metal3 at 0.5 and 0.3
=====================================  ========  ==============================

The spine is a canyon between two channels whose nets can only leave to the
south, and the strip under it is where the spine's nets, the descriptor and
weight distribution and ``profile_sum`` meet. The pictures show the overflow
(red) of the first and second floorplan over the macro outlines, and the
third.

.. image:: r07_top_congestion_spine.png

.. image:: r07_top_congestion_centre.png

.. image:: r07_top_congestion_final.png

Routing and sign-off
--------------------

With the third floorplan the flow's global routing converged with no
overflow, and its repair left setup at +0.040 ns and hold met with 43 more
buffers (router's estimate). Detailed routing took 58 minutes at eight
threads and ended with no violation after two antenna rounds (3,497,255 µm of
wire, 164,672 vias). The flow wrote the GDS with the channel's merged in.
Flow commit 89c6c79, channel of r06. The top's steps were called directly on
the flow, since the make stages would first have rebuilt the channel from the
frozen RTL (commit 268aa5b).

``signoff run signoff/ssp_top.toml`` ran every check but DRC, which runs in a
run of its own because it takes hours at this size. Its own lines for the
misses::

    OPEN  slack        52 of 57 items passed
      fail setup/func/slow_1p08V_125C: -1.7759 ns (at least 0),
        u_desc_dist.bus_valid[2]$_DFF_PN0_/Q to u_desc_dist.bus_data[53]$_DFF_P_/D;
        26 of 9638 endpoints miss, by 8.579 ns in all
      fail hold/func/fast_1p32V_m40C: -0.058768 ns (at least 0),
        desc_data[83] to u_desc_dist.held_data[83]$_DFF_P_/D; 19 of 9617 endpoints miss
      fail hold/shift/fast_1p32V_m40C: -0.075192 ns (at least 0), desc_data[83] to
        u_desc_dist.held_data[83]$_DFF_P_/D; 21 of 9617 endpoints miss
    OPEN  electrical   1 of 28 items passed
      fail slew/func/slow_1p08V_125C: 122 pins over; worst channel_antenna_1136/A 7.902 ns (at most 2.507)
      fail capacitance/func/slow_1p08V_125C: 202 pins over; worst _07447_/X 465 fF (at most 300)
      fail fanout/func/slow_1p08V_125C: 36 pins over;
        worst clkbuf_0_u_desc_dist.capture_clk/X 32 (at most 8)
    OPEN  ir           0 of 2 items passed
      fail drop/VSS: 1.2276 % (at most 0.9), 14.7 mV at channel_antenna_372 (2087.76, 340.2)
      fail drop/VDD: 1.248 % (at most 0.9), 15 mV at channel_antenna_372 (2087.76, 336.42)

The structure check listed two constant outputs and four unread inputs of the
AXI4-Lite port: the low response bit, which is 0 for both OKAY and SLVERR,
and the byte address bits, which no whole-word register decodes. They are now
listed with those reasons, and the check passes in a run of its own. Two
clock pins are over the typical-corner clock slew (260.6 ps against 150 ps at
``u_top_mbist.fail_seen[1]``). Equivalence, the RTL check, the gate-level bench
with its memory BIST run, crossings, placement, the macros, the grid,
routing, antennas, parasitics, the corners, constraints, exceptions and
mutants (26 of 30, 16 of 20) passed. LVS passed 11 of its 12 items: the top
matches its netlist, and the check holds the channel's inside open until the
channel's own run passes. The run took 27 minutes at eight jobs, and gave
258.7 mW for the power-virus workload, the channels' own included. The kit's
DRC of the top runs apart and had not ended when this record was written.

The slow setup misses are long nets of the strip that the flow had repaired at
its own estimate: the descriptor bus and, behind the core reset's
synchronizer, a reset fanout of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` cells
with up to 1.8 ns of slew. The slew and capacitance misses are the same kind
of net, and the antenna diodes beside the channels' pins see the slew of the
channels' outputs across the strip. The fanout misses are the roots of the
top's gated clock trees, which the tree builder gave 32 sinks. None has a fix
in this record. They are the next work, by ECO on this database.

IR drop
-------

The IR map of the power-virus run (``flow/check/ir_map.py``, full scale
10.8 mV, the top's share of the budget, VDD above and VSS below) shows the
whole strip over the top's share, at 14 to 15 mV, while the spine is lower.
The taps stand at mid-height over the channels, so the strip is fed across
the channels' outline on TopMetal1 and TopMetal2 only. The channel copies
draw alike: the worst drop at each copy's supply pins is 6.92, 6.77, 6.79
and 6.93 mV on VDD and 6.62, 6.40, 6.37 and 6.58 mV on VSS for ``u_channel0``
to ``u_channel3``, so the mirrored pair matches the other (review finding
R9).

.. image:: ssp_top_ir.png

Flat timing and clock tree
--------------------------

``make flat-timing clock-tree`` read both levels' final netlists and the
sign-off runs' parasitics (each channel copy annotated from the channel's
SPEF) and timed every mode at the slow and fast corners:

=======  ======  ==========  ==========  ==================
mode     corner  setup (ns)  hold (ns)   macro input hold
=======  ======  ==========  ==========  ==================
func     slow    -1.891      +0.012      +3.331
func     fast    +2.517      -0.166      +1.353
shift    slow    +3.816      -0.037      +4.061
shift    fast    +6.580      -0.178      +1.353
mbist    slow    -1.891      +0.012      +3.331
mbist    fast    +2.517      -0.166      +1.353
=======  ======  ==========  ==========  ==================

Inside the channel copies the flat setup miss is -0.595 ns on the same path
as the channel's own run (-0.329 ns), since the top's tree now drives the
channel's clock pin. The macro input hold is met by more than 1.3 ns at the
fast corner after the tree (review finding R8).

=================  ============  ============  =======
item               slow (ns)     fast (ns)     limit
=================  ============  ============  =======
insertion          5.343         2.542         5.1 at slow
skew, u_channel0   0.589         0.357         0.6
skew, u_channel1   0.631         0.376         0.6
skew, u_channel2   0.647         0.379         0.6
skew, u_channel3   0.624         0.371         0.6
skew, block        1.196         0.653         0.8
=================  ============  ============  =======

At the slow corner the channel registers arrive from 4.27 to 5.34 ns and the
top's from 4.15 ns, so insertion, block skew and three channels miss. Less
the views' shortest path (1.58 ns), the channels' earliest registers put
their clock pins 2.7 to 3.1 ns after the port, and each channel spreads its
registers over about 0.6 ns more. The register clock arrives within
0.05 ns at its 223 registers, 5.04 to 5.09 ns.

