# Lamballe-AMU exchange partition
include = "signoff/amu_exchange.limits.toml"
design = "designs/amu_exchange.json"

[files]
synth = "build/amu_exchange/1_synth.v"
odb = "build/amu_exchange/final.odb"
gds = "build/amu_exchange/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/amu_exchange_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amu_exchange_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# The bench runs this partition in place in the whole unit, so it needs
# the models of the SRAMs in the other levels too.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]


[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# Port budgets, derived in the functional SDC
[[timing.port]]
name = ["tx*", "rx*"]
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["arr*_valid", "arr*_data*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["dep*_ready"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.80]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["dep*_valid", "dep*_port*", "dep*_dest*", "dep*_data*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
