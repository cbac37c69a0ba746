# Channel partition sign-off at 125 MHz, with the kit's extra DRC rules

name = "ssp_channel_125_extra"
include = ["signoff/ssp_channel_125.limits.toml", "signoff/ssp_channel.common.toml"]
design = "designs/ssp_channel_125.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ssp_channel.func.sdc"]
vars = { PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/ssp_channel.shift.sdc"]
vars = { PERIOD = "8.0" }

[[mode]]
name = "mbist"
sdc = ["constraints/ssp_channel.mbist.sdc"]
vars = { PERIOD = "8.0" }

# The kit's extra rules, run once on a release outside CI
[decks]
extra_rules = true
