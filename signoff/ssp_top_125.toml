# Top level sign-off at 125 MHz

include = ["signoff/ssp_top_125.limits.toml", "signoff/ssp_top.common.toml"]
design = "designs/ssp_top_125.json"

# The channel's sign-off run of the same grade, whose power each copy counts with
[vars]
channel_run = "ssp_channel_125"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ssp_top.func.sdc"]
vars = { PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/ssp_top.shift.sdc"]
vars = { PERIOD = "8.0" }

[[mode]]
name = "mbist"
sdc = ["constraints/ssp_top.mbist.sdc"]
vars = { PERIOD = "8.0" }

# The kit's main rules, as a release of this size runs them; the extra rules would triple the run
[decks]
extra_rules = false
