# Lamballe-AMU top level
include = ["signoff/amu.limits.toml", "signoff/amu_common.toml"]
design = "design.json"

[files]
synth = "build/amu/1_synth.v"
odb = "build/amu/final.odb"
gds = "build/amu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/amu_func.sdc", "constraints/amu_constants.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amu_shift.sdc", "constraints/amu_constants.sdc"]
