r20: both levels placed at 8.0 ns
=================================

Both levels were synthesized and placed at 8.0 ns from the rolled-in
release 1.1 RTL, and ``make ssp_channel-trial`` and ``make ssp_top-trial``
read the slack histogram and the worst path of every unit at the slow
corner, on placement parasitics and ideal clocks. The channel was also taken
through the clock tree and global routing once. Slacks are those of the
flow's constraints, which also time the scan enable into the falling-edge
macro input registers (the ``SCE`` endpoints of the banks); sign-off times
those only in shift mode, against 40 ns.

Channel
-------

The first placement (commit ``fdf3059``) missed by 0.807 ns. The placement
repair had strung chains of 51, 28 and 9 single-fanout ``rebuffer`` cells
into the interpolation and rotation paths, each move isolating the last
buffer, until the chain itself was 5.4 ns of the worst path::

    u_interp.slot_stage[5] -> ... -> rebuffer7475 ... rebuffer7426 (50 x buf_1)
      -> u_interp.total_i[1]/D        arrival 8.188   required 7.381   -0.807

``flow/lib/chains.tcl`` now removes chains of four or more after the setup
repair of placement and of the clock tree, and the repair then sizes without
new buffers. The same RTL then placed at -0.055 ns.

==================  ==================  ==================  ==================
unit                placed, chains      global route,       placed, retimed
                    removed (1d5738d)   same RTL            RTL (0bbaad6)
==================  ==================  ==================  ==================
``u_interp``        -0.055              -0.476              +0.179
``u_rotate``        -0.007              -0.076              +0.092
``u_phase``         +0.001              -0.113              -0.012
``u_split``         +0.099              +0.145              +1.202
``u_ctrl``          +0.127              +0.187              +0.008
``u_readout``       +0.353              +0.283              +0.233
``u_mbist``         +0.223              -0.107              +0.165
==================  ==================  ==================  ==================

Placement and sizing left every datapath unit near zero, well short of
about 5% of the period (0.4 ns), so the channel was retimed in the RTL
(``2d9daa7``) without moving a latency: each multiplier's first stage now
registers a carry-save pair from a reduction tree, so no carry chain is left
in it; the accumulators' first-slot selects and the rotation's addend select
are driven by replicated flags; the phase generator settles both CORDIC step
directions from ``z_in``; and the order counts' increments are formed from
the counts alone, so the late enables only select them. The interpolation and
rotation gained, the phase generator's worst moved to ``g_rotation[6]`` into
``y_last`` (-0.012 ns) and the controller's to the ``cdesc_valid`` input into
the entry enables (+0.008 ns). The retimed channel has 39,460 cells (30,952
without buffers and ties) against 37,615, and 4,082 flops against 4,006.

At global route, ``u_mbist.u_sync.stage1`` missed its 2.5 ns bound from
``mbist_en`` by 0.107 ns, but only in the flow: its constraints gave the pin
a zero input delay counted from the mean clock arrival, which added 1.79 ns
of tree latency to a bound that ignores latency. The flow's constraints now
count that delay from the clock (``076357d``).

The retimed channel placed at 52.2% utilization before the clock tree
(``make utilization``), inside 52% to 54%.

Top
---

The top's first placement stopped in legalization (DPL-0036) on
``wire9729``, a repair buffer that ``repair_design`` had put on the straight
line from ``u_weight_table.u_sram.write_data_q[2]`` to the spine, over
``u_channel2``, 134 um from any row. Placement repair now moves every cell
on a macro to the nearest free side of it (405 cells in the top, 108 in the
channel).

==================  ==================  ===========================
unit                RTL of 1.1          slices and read registers
                    (076357d)           (2a51a09)
==================  ==================  ===========================
``u_weight_table``  -0.009              +0.733
``u_desc_dist``     +0.106              +0.054
``u_load_dist``     +0.136              -0.051
``u_profile_out``   +0.260              +1.360
``u_profile_sum``   +0.798              +0.728
==================  ==================  ===========================

The weight table's read missed because the placer, which is not timing
driven here, had pulled ``read_data[6]`` about 2 ns of wire away from its
``A_DOUT`` pin, where 8.0 ns leaves about 0.95 ns after a read. Each register
that is an SRAM data pin's only load now goes beside the pin before repair
(``flow/lib/macro_registers.tcl``, 192 registers in each level). The slices'
clock gates are now enabled from the slices' own flops and the channel's
ready (finding G2), so the strip crossings from ``load_dist`` and
``desc_dist`` end at D pins. With ideal clocks the placed figure can't show
the 1.11 ns of early gate clock that this removes. The worst placed path of
the top is now such a crossing into a slice's ``in_ready``, from
``read_pointer`` through about 3.5 ns of buffered wire.

A trial of the top through the clock tree and global routing on the placed
channel's views (CI's views) was not useful: those views give the channel's
``scan_out`` pins 9.1 ns of clock-to-output, and hold repair at
``scan_out[14]`` piled up buffers until global routing stopped (GRT-0232).
The top is judged on the final channel's views in run r21.
