# Supply nets and SRAM grids

# Connect cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cross the SRAM supply pins
# The SRAM pins stand upright on Metal4, with VDD! in the periphery below
# 38 um and VDDARRAY! above it, so a VDD and VSS pair every 16 um crosses both.
# An SRAM turned upright has its pins along the rows, so TopMetal1 crosses them.
proc sram_grid {cells} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $cells \
    -orient {R0 R180 MX MY} -halo {5 5 5 5} -grid_over_boundary
  add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 6.0 -pitch 16.0 -offset 4.0
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

  define_pdn_grid -name sram_upright -voltage_domains CORE -macro -cells $cells \
    -orient {R90 R270 MXR90 MYR90} -halo {5 5 5 5} -grid_over_boundary
  add_pdn_stripe -grid sram_upright -layer TopMetal1 -width 2.0 -spacing 6.0 -pitch 16.0 -offset 4.0
  add_pdn_connect -grid sram_upright -layers {Metal4 TopMetal1}
  add_pdn_connect -grid sram_upright -layers {TopMetal1 TopMetal2}
}
