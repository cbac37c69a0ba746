r05: both levels placed with the chains stitched by location
=============================================================

The channel's four chains were stitched again with the falling-edge macro
input registers first, so that every chain ends on a rising-edge register
(flow commit 640d9d1). Both levels were placed again on RTL commit 2ee0850
and constraints commit d56d225, the top with the new channel views, and timed
by ``flow/lib/timing.tcl`` on ``3_place.odb`` at the slow corner.

=======================================  ===========  ===========
figure                                   channel      top
=======================================  ===========  ===========
worst slack, all paths                   -0.49 ns     -0.72 ns
total negative slack                     -1.34 ns     -1.96 ns
worst register-to-register slack         -0.09 ns     -0.07 ns
worst hold slack, ideal clocks           +0.17 ns     -0.49 ns
=======================================  ===========  ===========

The scan outputs of r03 and r04 no longer fail. The failing paths now run the
other way, from a scan input into the first register of a chain, which is a
falling-edge macro input register with half a period::

    -0.494 Startpoint: scan_in[3] (input port clocked by core_clk)
           Endpoint: g_center_bank[1].u_bank.u_sram.write_data_q[6]$_DFF_N_
    -0.654 Startpoint: scan_in[16] (input port clocked by core_clk)
           Endpoint: u_channel3 (rising edge-triggered flip-flop clocked by core_clk)

The sign-off functional mode times them too: with the channel's functional
constraints in place of the flow's, the channel reads the same -0.49 ns on
``scan_in[3]``, because the scan flip-flop's scan data pin keeps its setup
check while the scan enable is held at 0. So a chain must neither begin nor
end on a falling-edge register. The falling-edge registers belong in the
middle of each chain, between rising-edge registers, which is the next change
to the stitching. Until then these paths stay open and are the only ones
beyond 0.43 ns.

The functional register paths are within 0.1 ns of the period at both
levels: the channel's worst is the blend's first partial product
(``u_interp.g_multiplier[1].g_narrow.high[22]``, -0.09 ns) and the top's the
descriptor bus (``u_desc_dist.bus_data[39]``, -0.07 ns).
