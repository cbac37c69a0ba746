# Placement timing repair

# Repair setup before legalization, so that the placed database carries
# sized gates rather than the fanout trees of buf_1 that repair_design builds
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
