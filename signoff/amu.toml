# Lamballe-AMU top level
include = "signoff/amu.limits.toml"
design = "design.json"

[files]
synth = "build/amu/1_synth.v"
odb = "build/amu/final.odb"
gds = "build/amu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/amu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amu_shift.sdc"]

# Hardened partitions
[[macro]]
name = "amu_slice"
lef = "build/amu_slice/amu_slice.lef"
gds = "build/amu_slice/final.gds"
lib = { slow = "build/amu_slice/amu_slice_ss.lib", typical = "build/amu_slice/amu_slice_tt.lib", fast = "build/amu_slice/amu_slice_ff.lib" }

[[macro]]
name = "amu_exchange"
lef = "build/amu_exchange/amu_exchange.lef"
gds = "build/amu_exchange/final.gds"
lib = { slow = "build/amu_exchange/amu_exchange_ss.lib", typical = "build/amu_exchange/amu_exchange_tt.lib", fast = "build/amu_exchange/amu_exchange_ff.lib" }

# Kit memories, inside the partitions and at the top
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# Torus ports at the revision-B budget from the start
[[timing.port]]
name = ["tx*", "rx*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["regport.request_q", "regport.core_ack_q"]
reason = "the four-phase request into clk_core and its acknowledge back into clk_reg, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["regport.hold_write_q", "regport.hold_addr_q", "regport.hold_wdata_q", "regport.core_rdata_q"]
reason = "held stable by the handshake; the core samples address and data on the synchronized request, clk_reg samples read data on the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asserted asynchronously and released through reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "the tester holds both resets released while it shifts"
