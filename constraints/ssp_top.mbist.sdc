# Top level, memory BIST mode

source constraints/ssp_top.func.sdc

# Hold the BIST request on
set_case_analysis 1 [get_ports mbist_en]
