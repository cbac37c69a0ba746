r19: release 1.1, the clip status ECO on release 1.0's top
==========================================================

The ECO stage (``make ssp_top-clip``) ran at commit ``ad8651b``, and its
sign-off (``make signoff-ssp_top_clip``) and the project's scripts on its
database (``make signoff-scripts-clip``) at ``dcfeb10``, which changed no
input of the stage. All three ran on the build folder of r18, whose release
1.0 databases are r17's. The stage took 36 minutes at eight threads, the
sign-off 18 and the scripts 13.

::

    SIGNOFF PASS ssp_top_clip: 31 passed; not applicable: rebuilt, faults, record
    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  goals        7 of 7 items passed

Earlier attempts
----------------

The first runs of the edit, on a copy of r18's top, stopped before writing a
database. Each stop and its fix:

=======================================  ============================================================
stop                                     fix
=======================================  ============================================================
a tie cell shares a register's name      the tap script and the ECO take only registers
dont_touch nets and cells refuse edits   release 1.0 is held only while the resizer runs
the trace stops at the trunk's delay     buffers and delay cells are traced through
cells
no core clock leaf with room within      the registers go where both the core clock's and the core
150 µm of the read data registers        reset's leaves have room (29 free loads each within 150 µm)
a diode beside a read data register's    the register window covers the read data registers
pin finds no free site (DPL-0036)
gates named as their nets make the       gates take names in ``u_clip_status``
SPEF's nodes ambiguous (STA-1652)
=======================================  ============================================================

The first run that wrote a database repaired to +0.202 ns setup and +0.030
ns hold on its extracted wiring, but left 348 pins over the flow's 1 ns slew
bound against release 1.0's 251, and one fanout violation: the new read
enable's 18 loads. Sign-off judges slew by the Liberty limits, so the ECO
now does too, and ``repair_design`` runs on the new nets before routing. The
next run found the write strobe's register at 9 loads, because it drove 8
before its tap. A buffer beside it now takes the new gates and the next
register's scan input.

The edit
--------

::

    core side anchor at (2913.8, 160.7) um, with 29 free loads on each tree within 150 um
    created 85 cells (20 registers) and 85 nets
    register window (3310.8 656.5) to (3427.4 1498.1) um: 5093 fill cells removed, 17494.4 um2 for 279.4 um2 of cells
    sum window (2587.6 217.3) to (2607.6 237.3) um: 31 fill cells removed, 112.5 um2 for 30.8 um2 of cells
    core window (2863.8 110.7) to (2963.8 210.7) um: 1259 fill cells removed, 4461.6 um2 for 1424.3 um2 of cells
    hot spot of VDD at (16.8, 207.9) um: TopMetal1 strap at x = 36.52 with 9 stacks
    round 1 on the extracted wiring: setup -1.622 ns (2 endpoints failing), hold -0.035 ns (5 failing), 0 slew, 0 capacitance and 0 fanout violations
    round 2 on the extracted wiring: setup 0.190 ns (0 endpoints failing), hold 0.017 ns (0 failing), 0 slew, 0 capacitance and 0 fanout violations

The taps are release 1.0's own nets: two saturation selects of each lane,
which the tap script found by simulating the final netlist against the
lane's clip, the decodes of address bits [11:4] and [11:2] being zero, the
execute state's register, and the sum's valid and profile-start registers
(the latter held inverted). Each new register joins a core clock leaf and a
core reset leaf with fewer than 8 loads, at most 110 µm from the anchor.

Results
-------

=====================================  ==================  ==================
figure                                 release 1.0 (r18)   release 1.1 (r19)
=====================================  ==================  ==================
setup slack, slow corner (sign-off)    +0.209 ns           +0.190 ns
hold slack, fast corner (sign-off)     +0.083 ns           +0.017 ns
flat setup, Liberty 0.1.3 / 0.1.4      +0.209 / +0.007 ns  +0.190 / +0.007 ns
flat hold, Liberty 0.1.3 / 0.1.4       +0.024 / +0.024 ns  +0.017 / -0.031 ns
insertion, slow / fast                 4.222 / 2.095 ns    4.223 / 2.095 ns
skew in a channel, slow / fast         0.467 / 0.286 ns    0.467 / 0.286 ns
skew across the block, slow / fast     0.754 / 0.531 ns    0.758 / 0.532 ns
``reg_clk`` spread, slow               0.062 ns            0.063 ns
utilization, routed top                81.9%               82.0%
cell area                              533,546 µm²         535,885 µm²
power (workload)                       253.42 mW           253.59 mW
combined drop VDD / VSS                5.19 / 4.77 mV      5.19 / 4.77 mV
west-end hot spot at 1.25 x power      3.36 mV             2.46 mV
=====================================  ==================  ==================

Release 1.0's clock figures are from the flat session of ``7c8ad54`` on
r18's sign-off folders, run by hand, and its other figures from r18. The
worst hold path of release 1.1 runs from ``u_clip_status.clipped`` through
a repair buffer and ``u_clip_status.read_0`` to ``s_axil_rdata[0]``, with
0.35 ns of uncertainty between the clocks. The frozen check gives 110 cells
added, none removed, resized or moved, and 517 nets rerouted, the router's
neighbours included. Fill is left aside by the check. ``make scan`` passes on
the ECO's netlist: the new registers are plain flops off the chains, and all
20,314 scan flops are on the 20 chains.

Decks outside CI
----------------

The channel's DRC with the kit's extra rules (``signoff run
signoff/ssp_channel_extra.toml --only drc``) passed in 46 minutes on the
channel's final GDS, which is release 1.0's. Density was not checked. The
stricter antenna deck of the kit's notes read release 1.1's top GDS and
reported three gates, at cumulative ratios of 200.65 (3354.5, 1052.2), 200.70
(1084.6, 565.0) and 201.06 (12.6, 1106.5) µm against 200, where up to 220 may
stand. Two of them lie inside ``u_channel0``, which is release 1.0's
channel GDS. The third is the data pin of
``u_weight_table.u_sram.write_data_q[61]``, a release 1.0 register on a
release 1.0 net inside the ECO's register window, so its wiring may have
been rerouted by the ECO. r16 found three gates at 200.7 to 201.1 before
release 1.0's ECO; whether they are these three was not checked, and the
deck has not read r17's GDS. The top's DRC with
the kit's extra rules (``signoff/ssp_top_clip_extra.toml``) was started
during the sign-off and had not finished when this record was written.
