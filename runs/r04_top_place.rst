r04: top placement after the descriptor bus fix
================================================

Placement of ``ssp_top`` on RTL commit 2ee0850 and constraints commit
d56d225, with the four channels as hardened blocks from the channel views of
r03, timed by ``flow/lib/timing.tcl`` on ``3_place.odb``. The previous
placement (RTL before 2ee0850) had its worst register path in the descriptor
distribution::

    Startpoint: u_desc_dist.g_slice[0].u_slice.in_ready$_DFF_PN0_
    Endpoint: u_desc_dist.bus_data[56]$_DFF_P_
    1.200   u_desc_dist.g_slice[0].u_slice.in_ready$_DFF_PN0_/Q
    9.213   data arrival time
    -1.200  slack (VIOLATED)

The slice's ready flop sits at the channel end of the strip, and its ready
chose the channel and drove the 64-bit bus multiplexer in the same cycle. The
fix reads the ready through a register in the spine and masks the two beats
that the stale ready cannot show yet. The scan enable's setup, which failed by
1.65 ns into the weight table's falling-edge registers although the pin is
static at speed, was left to the shift mode in the flow's constraints.

========================================  ==========  ==========
figure                                    before      after
========================================  ==========  ==========
worst register-to-register slack          -1.20 ns    +0.30 ns
worst slack, all paths                    -8.53 ns    -8.67 ns
total negative slack                      -145.22 ns  -28.40 ns
worst hold slack, fast corner             -0.29 ns    -0.30 ns
========================================  ==========  ==========

Every failing setup endpoint that remains is a scan output of the top::

    -8.668 Startpoint: u_channel3 (falling edge-triggered flip-flop clocked by core_clk)
           Endpoint: scan_out[19] (output port clocked by core_clk)

``scan_out[4i+7:4i+4]`` are still wired straight from the channel pins, and
channel chain 3 ends on a falling-edge macro input register, so in functional
timing the chain's last flip-flop drives a west pin up to 6 mm away in half a
period. The top's chains are not stitched yet. When they are, each must end on
a rising-edge register of the top beside the west pins, which removes these
paths. This is the next stage's work and stays open.

The hold misses are at ideal clocks. The worst is a channel's profile output
into the top's slice, where the channel's fast view gives -0.35 ns of clock to
output against an ideal clock, and the next is a weight-table read into the
register clock domain with the 0.35 ns of inter-clock hold uncertainty. Both
are for the tree and hold repair.

The top's synthesis has 10,058 cells without buffers and ties (10,689 with
them, 4,200 flip-flops), about 386,000 µm² of standard cells. The die is
6,657.6 x 1,655.64 µm.

.. image:: ssp_top_place.png
