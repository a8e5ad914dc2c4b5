# Lamballe-AMU top level, revision B
include = ["signoff/amu.limits.toml", "signoff/amu_common.toml"]
design = "design.json"

# The logic is revision A's, so equivalence compares with its synthesis.
[files]
synth = "build/amu/1_synth.v"
odb = "build/amu_b/final.odb"
gds = "build/amu_b/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/amu_b_func.sdc", "constraints/amu_constants.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amu_b_shift.sdc", "constraints/amu_constants.sdc"]

# Everything but channel 3's pins and wires stays as revision A left it.
[frozen]
start = "build/amu/final.odb"
keep = ["netlist", "clock_tree", "outline", "placement", "pins", "pin_order"]
except = ["sc3_*"]
reason = "slot channel 3's pins move from the west edge to the north edge, the one change of revision B"
