# Channel power grid

source [file dirname [info script]]/../lib/supply.tcl

# Core grid with its TopMetal1 straps as the channel's supply pins
# Metal5 runs the same way as the Metal1 rails. A Metal5 strap over a rail
# stops the rail's via stacks up to TopMetal1 for several rows around it, so
# each Metal5 strap lies in the gap between two rails, VDD beside a VDD rail
# and VSS beside a VSS rail, with a pitch of twenty rows.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -spacing 6.56 -pitch 75.6 -offset 5.17
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 6.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

sram_grid {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
