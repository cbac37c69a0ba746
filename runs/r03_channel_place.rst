r03: channel placement after the blend register
================================================

Placement of ``ssp_channel`` on RTL commit dc773ab and constraints commit
96be312, timed as in r02 (``flow/lib/timing.tcl`` on ``3_place.odb``)::

    worst slack max -0.35
    tns max -0.35
    worst slack min 0.16

Only one endpoint fails, by 0.35 ns::

    Startpoint: g_center_bank[0].u_bank.u_sram.address_q[4]$_DFF_N_
    Endpoint: scan_out[3] (output port clocked by core_clk)

Chain 3 ends on a falling-edge macro input register, so its scan output is a
half-period path in the functional timing. The next register-to-register path
has 0.001 ns of slack (``u_phase.y_last[15]`` to ``u_phase.sine[15]``, the
last CORDIC step). The 0.35 ns is within the 0.43 ns (5% of the period) that
this stage allows. The chain order is to be changed so that every chain ends
on a rising-edge register when the chains are stitched for routing.

The synthesized netlist has 29,971 cells without buffers and ties (37,527
with them, 3,905 flip-flops), and 517,000 µm² of standard cells. The placed
core is 1,540 x 1,285 µm at 52.7% utilization, with the four macros in one
column on the west side, pins facing south, and all pins on the south edge.
The floorplan and scan check (``flow/check/floorplan.tcl``) passes, with all
3,905 flip-flops replaced by scan flip-flops and four chains of 974 to 977.

.. image:: ssp_channel_place.png
