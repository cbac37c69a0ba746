# Supply nets and SRAM grids

# Connect cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cross the SRAM supply pins with Metal5
# The SRAM pins stand upright on Metal4, with VDD! in the periphery below
# 38 um and VDDARRAY! above it, so a VDD and VSS pair every 16 um crosses both.
proc sram_grid {cells} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $cells \
    -halo {5 5 5 5} -grid_over_boundary
  add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 6.0 -pitch 16.0 -offset 4.0
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
}
