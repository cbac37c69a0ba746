# Top power grid

source [file dirname [info script]]/../lib/supply.tcl

# Core grid
# TopMetal2 runs along the strip in VDD and VSS pairs every 100 um, with one
# pair centred at mid-height where the chip's taps land.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {double([$core yMax] - [$core yMin]) / (2 * $dbu)}]
set pair_pitch 100.0
set strap_width 10.0
set strap_spacing 10.0
set offset [expr {fmod($middle - ($strap_width + $strap_spacing) / 2, $pair_pitch)}]

# Metal5 lies between two rails, as in the channel, because a Metal5 strap
# over a rail stops the rail's via stacks to TopMetal1 around it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -spacing 6.56 -pitch 75.6 -offset 5.17
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 6.0 -pitch 75.6 -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $strap_spacing \
  -pitch $pair_pitch -offset $offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join each channel's TopMetal1 pins from TopMetal2
define_pdn_grid -name channel -voltage_domains CORE -macro -cells ssp_channel -grid_over_boundary
add_pdn_connect -grid channel -layers {TopMetal1 TopMetal2}

sram_grid RM_IHPSG13_1P_256x64_c2_bm_bist
