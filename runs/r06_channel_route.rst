r06: channel floorplan for routing, then the routed channel
===========================================================

The first clock tree of the channel (after r05) went into global routing with
the column of four south-facing banks and 49 µm channels. Global routing did
not converge: after 30 extra iterations it still had 3,817 overflows (Metal4
2,669, Metal5 544, Metal3 305, Metal2 299) at a usage of only 21%, and was
stopped. Almost every overflow lay in a gcell of capacity 0 over the macros,
from x 0 to 700 µm and y 470 to 1,040 µm.

Two causes were found by reading the nets of the overflowing gcells and the
placement of their cells:

- The pins of the profile return and the table load lay on the south edge
  under the column, so the table load's nets rose straight across all four
  macros to the center banks. The macros block Metal2 to Metal4, so nothing
  can cross them upright.
- With the pins moved east of the column, global routing of the placed
  channel still left 2,764 overflows (Metal4 1,833). Synthesis had merged
  equal falling-edge input registers across macros, so
  ``g_center_bank[1].u_bank.u_sram.write_data_q[15]`` drove ``A_DIN[15]`` of
  both center banks 240 µm apart. And the blend's bank select
  (``_59901_``, a ``sg13g2_mux2_1``) sat in the lower center bank's channel,
  so the upper bank's read data crossed the lower bank, and the upper bank's
  read data register was placed beside the lower bank to meet it::

      g_center_bank[0].u_bank.u_sram.macro_data[20]
        g_center_bank[0].u_bank.u_sram.read_data[20]$_DFF_P_  D   247.2  831.6
        g_center_bank[0].u_bank.u_sram.u_macro  A_DOUT[20]         9.6 1100.0

The picture shows the overflow of that run over the old column, in red.

.. image:: r06_channel_congestion.png

Three changes followed. The SRAM wrappers keep their falling-edge input
registers (``keep``), so every macro has its own beside it. The banks stand in
two facing pairs, each upper bank facing south and the lower one mirrored to
face north into one shared channel of 306 µm, and the pairs meet back to back
at the middle of the column. Every channel pin is east of the column.

================================  =================  ==================
global routing of the placed      pins under column  facing pairs,
channel                           moved east          own input registers
================================  =================  ==================
overflow                          2,764              0
Metal4 overflow                   1,833              0
wire length                       2,191,312 µm       1,889,143 µm
scan flops                        3,905              4,005
================================  =================  ==================

The floorplan check now holds each macro to R0 or MX and fails a macro whose
pins face another macro's back.

Channel, RTL commit 6b0e019, flow with the facing pairs:

=============================  ============  ===============
figure                         after tree    global route
=============================  ============  ===============
setup WNS, slow                -0.002 ns     -0.105 ns
setup TNS                      0.0 ns        -0.3 ns
hold WNS, fast                 +0.102 ns     +0.100 ns
hold buffers                   267           44 more
overflow                                     0
=============================  ============  ===============

Slack after the tree is at placement parasitics, at global route at the
router's estimate, both from the flow's own repair logs. The worst setup path
at global route ends at ``u_mbist.mbist_fail``. Detailed routing started from
there.

Detailed routing finished with no violation in 31 minutes at eight threads,
and the flow wrote the GDS. ``signoff run signoff/ssp_channel.toml`` then ran
every check on that database (flow commit a01dabb, RTL commit 6b0e019). Its
own lines for the misses::

    OPEN  slack        55 of 57 items passed
      fail setup/func/slow_1p08V_125C: -0.3288 ns (at least 0),
        u_readout.active$_DFFE_PN0P_/Q to u_ctrl.descriptors_fetched[13]$_DFFE_PN0P_/D;
        2 of 8528 endpoints miss, by 0.505 ns in all
    OPEN  electrical   19 of 28 items passed
      fail slew/func/slow_1p08V_125C: 7 pins over; worst _61396_/B 2.71 ns (at most 2.507)
      fail capacitance/func/slow_1p08V_125C: 9 pins over; worst input4524/X 359.2 fF (at most 300)
    OPEN  clocks       12 of 15 items passed
      fail slew/func/typ_1p20V_25C: 232.78 ps (at most 150),
        g_bin_bank[1].u_bank.write_address_q[3]$_DFF_P_/CLK; 2 of 4005 pins over
    OPEN  ir           1 of 2 items passed
      fail drop/VDD: 1.7939 % (at most 0.7), 21.5 mV at _61429__7177 (48.11, 797.911)
    OPEN  rtl          5 of 6 items passed
      fail registers: 140 of 4355 registers' next states differ from the RTL
    FAIL  mutants      1 of 2 items passed
      fail all: 76.667 % (at least 85), 23 of 30 caught

Equivalence with the synthesized netlist, the gate-level bench (its memory
BIST run included), crossings, placement, the macros, the grid, routing,
antennas, the kit's DRC (2 hours 22 minutes, with the SRAMs as black boxes
and density left out by the command), LVS, parasitics, the corners,
constraints and exceptions passed. The run took 2 hours 25 minutes at six
jobs, and gave 57.9 mW for the power-virus workload.

The IR map of the power-virus run (``flow/check/ir_map.py`` on the run's
voltage files, full scale 8.4 mV, VDD above and VSS below) shows the whole
VDD miss in one row, at y = 797.6 µm across the column, just above the
mirrored lower center bank's pin edge. That bank's top edge at 792.36 µm is
not on a row boundary, and the row's VDD rail has no via up to the grid over
the bank's width, so it is fed from its east end alone. Every other VDD pin
is within 2.24 mV and every VSS pin within 1.5 mV. The next floorplan puts
the mirrored banks' pin edges on row boundaries.

.. image:: ssp_channel_ir.png

The RTL check found 22 RTL registers that synthesis removes: the lowest phase
bit of every CORDIC stage, which is a constant, and the low 16 bits of the
last stage's phase, of which only the sign is read. RTL commit 268aa5b
registers only what is read. The setup miss is a control path across the
channel that extraction makes 0.22 ns slower than the global route estimate,
and the slew and capacitance misses come from repair without margin. Neither
has a fix in this record.

The utilization script (``flow/check/utilization.tcl``) reads 53.0% on the
placed channel and 56.2% on the routed one, where the clock tree, 311 hold
buffers and repair add 63,000 µm².

.. image:: ssp_channel_final.png
