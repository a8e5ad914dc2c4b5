# Lamballe-AMU slice partition
include = "signoff/amu_slice.limits.toml"
design = "designs/amu_slice.json"

[files]
synth = "build/amu_slice/1_synth.v"
odb = "build/amu_slice/final.odb"
gds = "build/amu_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/amu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amu_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# The bench runs this partition in place in the whole unit, so it needs
# the models of the SRAMs in the other levels too.
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]


# A leaving atom is rebased by 2^24 into its new home's frame, which only
# clears the two top bits of each 26-bit coordinate (rtl/slice_scan.sv; the
# plan's scan phase), so those bits of the departure record are always 0.
[[allow]]
what = "constant_output"
names = ["dep_data[24]", "dep_data[25]", "dep_data[50]", "dep_data[51]", "dep_data[88]", "dep_data[89]"]
reason = "rebasing a departing atom by 2^24 clears the two top bits of each coordinate, so these departure-record bits are always 0"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# Port budgets, derived in the functional SDC
[[timing.port]]
name = ["sc_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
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
name = ["dep_ready"]
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
