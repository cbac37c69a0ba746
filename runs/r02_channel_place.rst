r02: first placement of the three-multiplier channel
=====================================================

Placement of ``ssp_channel`` at M = 3 on RTL commit 37bf3e3, timed at the
slow corner with the flow's constraints (scan enable free, 5% derate, setup
uncertainty), ideal clocks and placement parasitics::

    worst slack max -1.32
    tns max -307.85
    worst slack min 0.16

Two groups of paths failed. The worst ran from the blend's slot register
through the record field select into the first partial product::

    Startpoint: u_interp.record_slot[0]$_DFF_P_
    Endpoint: u_interp.g_multiplier[0].g_narrow.high[22]$_DFF_P_
    9.372   data arrival time
    -1.318  slack (VIOLATED)

The select is a four-way choice of bank and field, and the 17 by 9 bit
partial product behind it left no room for wire. The second group started at
``scan_en``, which the flow's constraints gave 40% of the period outside, like
a functional stream, and ended at the falling-edge macro input registers,
which have half a period::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: g_bin_bank[0].u_bank.u_sram.write_data_q[15]$_DFF_N_
    -1.269  slack (VIOLATED)

Fixes: the blend registers the selected field and its weight before the
partial products (commit dc773ab, one more cycle of latency, 772 cycles a
pulse), and the flow's constraints give the scan enable the top's nominal
1 ns, because it changes only between shift and capture (commit 96be312).
The result is run r03.
