# Lamballe-AMU top level, the parts that both revisions share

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

# Register port: byte offset and top data byte
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
  "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers sit at word addresses and no writable field reaches above bit 23, so the byte offset and the top data byte are never read"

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
# The layout's netlist names each register by its instance, and synthesis
# names core_ack_q after the synchronizer input that it drives.
[[crossing]]
scheme = "synchroniser"
from = ["regport.request_q*", "regport.ack_sync.d_reg"]
gated_by = ["reg_reset.rst_sync_n_reg"]
reason = "the four-phase request into clk_core and its acknowledge back into clk_reg, each through sync_2ff. The request is gated by the register domain's synchronized reset, so that it is low while the port side is in reset. The gate adds no pulse: the reset rises only with the request register low, and the request register rises only with the reset high"

[[crossing]]
scheme = "qualified"
from = ["regport.hold_write_q*", "regport.hold_addr_q*", "regport.hold_wdata_q*", "regport.core_rdata_q*"]
reason = "held by the handshake. The port side loads address and data only with the request low and the core's acknowledge fallen, and the core takes them on the synchronized request. The core writes core_rdata_q as its acknowledge rises and holds it until it sees the request fall, and clk_reg delivers it with reg_ack only on a synchronized acknowledge sampled after the core's last reset, and loads it again then. At the first clk_reg edge after a core reset's assertion it can still load it on an acknowledge from before the reset, while the core may be rewriting it for the repeated access, and no acknowledge goes out with that value"

# Resets
# The register port's entries come first, since the general one also matches rst_core_n.
[[crossing]]
scheme = "reset"
from = ["reg_reset.rst_sync_n_reg"]
to = ["regport.request_sync_2ff.stage1_q_reg"]
modes = ["func"]
reason = "the register domain's synchronized reset holds the port's request into the core low while the port side is in reset. It reaches clk_core only through the request's own sync_2ff, and the gate adds no pulse: the reset rises only with the request register low, and the request register rises only with the reset high"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["regport.*"]
modes = ["func"]
reason = "the raw core reset into the register port's own reset_sync on clk_reg, so the port side sees a core reset. It asserts asynchronously and releases after two clk_reg edges, and the port trusts the core's acknowledge again one edge after that"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asserted asynchronously and released through reset_sync in each domain"

# Coverage: code that no input reaches
[[coverage.exclude]]
module = "amu_seq"
text = ["default: begin"]
reason = "the phase register only ever holds the seven phase codes, so no input leads to code 7"

[[coverage.exclude]]
module = "slice_scan"
text = ["end else if (!pipeline_busy) begin"]
reason = "the scan tail lasts exactly the three stages of the read pipeline, and no retry read can issue before scan_done, so the pipeline is always empty when the tail count reaches three"

[[coverage.exclude]]
module = "amu_csr"
text = ["departed_q <= departed_sum[11] ? 11'h7FF : departed_sum[10:0];"]
reason = "DEPARTED is cleared at every entry to done and counts one scan of at most 1,024 atoms plus the few hundred that the departure queues may still hold after a timed-out step, so it never reaches 2,048 and the clamp never acts"

# Bumps of 16 um every 43.2 um in a VDD and VSS checkerboard, each fed into the top's M7 straps under it
# (generated by flow/power_sources.tcl from the top's power grid; run again if pdn.tcl or the outline changes)
[power]
sources.VDD = [
  ["M7", 8.772, 13.600], ["M7", 8.772, 17.600], ["M7", 8.772, 21.600], ["M7", 8.772, 25.600],
  ["M7", 8.772, 29.600], ["M7", 3.372, 13.600], ["M7", 3.372, 17.600], ["M7", 3.372, 21.600],
  ["M7", 3.372, 25.600], ["M7", 3.372, 29.600], ["M7", 95.172, 13.600], ["M7", 95.172, 17.600],
  ["M7", 95.172, 21.600], ["M7", 95.172, 25.600], ["M7", 95.172, 29.600], ["M7", 89.772, 13.600],
  ["M7", 89.772, 17.600], ["M7", 89.772, 21.600], ["M7", 89.772, 25.600], ["M7", 89.772, 29.600],
  ["M7", 84.372, 13.600], ["M7", 84.372, 17.600], ["M7", 84.372, 21.600], ["M7", 84.372, 25.600],
  ["M7", 84.372, 29.600], ["M7", 181.572, 13.600], ["M7", 181.572, 17.600], ["M7", 181.572, 21.600],
  ["M7", 181.572, 25.600], ["M7", 181.572, 29.600], ["M7", 176.172, 13.600], ["M7", 176.172, 17.600],
  ["M7", 176.172, 21.600], ["M7", 176.172, 25.600], ["M7", 176.172, 29.600], ["M7", 170.772, 13.600],
  ["M7", 170.772, 17.600], ["M7", 170.772, 21.600], ["M7", 170.772, 25.600], ["M7", 170.772, 29.600],
  ["M7", 51.972, 56.800], ["M7", 51.972, 60.800], ["M7", 51.972, 64.800], ["M7", 51.972, 68.800],
  ["M7", 51.972, 72.800], ["M7", 46.572, 56.800], ["M7", 46.572, 60.800], ["M7", 46.572, 64.800],
  ["M7", 46.572, 68.800], ["M7", 46.572, 72.800], ["M7", 41.172, 56.800], ["M7", 41.172, 60.800],
  ["M7", 41.172, 64.800], ["M7", 41.172, 68.800], ["M7", 41.172, 72.800], ["M7", 138.372, 56.800],
  ["M7", 138.372, 60.800], ["M7", 138.372, 64.800], ["M7", 138.372, 68.800], ["M7", 138.372, 72.800],
  ["M7", 132.972, 56.800], ["M7", 132.972, 60.800], ["M7", 132.972, 64.800], ["M7", 132.972, 68.800],
  ["M7", 132.972, 72.800], ["M7", 127.572, 56.800], ["M7", 127.572, 60.800], ["M7", 127.572, 64.800],
  ["M7", 127.572, 68.800], ["M7", 127.572, 72.800], ["M7", 224.772, 56.800], ["M7", 224.772, 60.800],
  ["M7", 224.772, 64.800], ["M7", 224.772, 68.800], ["M7", 224.772, 72.800], ["M7", 219.372, 56.800],
  ["M7", 219.372, 60.800], ["M7", 219.372, 64.800], ["M7", 219.372, 68.800], ["M7", 219.372, 72.800],
  ["M7", 213.972, 56.800], ["M7", 213.972, 60.800], ["M7", 213.972, 64.800], ["M7", 213.972, 68.800],
  ["M7", 213.972, 72.800], ["M7", 8.772, 100.000], ["M7", 8.772, 104.000], ["M7", 8.772, 108.000],
  ["M7", 8.772, 112.000], ["M7", 8.772, 116.000], ["M7", 3.372, 100.000], ["M7", 3.372, 104.000],
  ["M7", 3.372, 108.000], ["M7", 3.372, 112.000], ["M7", 3.372, 116.000], ["M7", 95.172, 100.000],
  ["M7", 95.172, 104.000], ["M7", 95.172, 108.000], ["M7", 95.172, 112.000], ["M7", 95.172, 116.000],
  ["M7", 89.772, 100.000], ["M7", 89.772, 104.000], ["M7", 89.772, 108.000], ["M7", 89.772, 112.000],
  ["M7", 89.772, 116.000], ["M7", 84.372, 100.000], ["M7", 84.372, 104.000], ["M7", 84.372, 108.000],
  ["M7", 84.372, 112.000], ["M7", 84.372, 116.000], ["M7", 181.572, 100.000], ["M7", 181.572, 104.000],
  ["M7", 181.572, 108.000], ["M7", 181.572, 112.000], ["M7", 181.572, 116.000], ["M7", 176.172, 100.000],
  ["M7", 176.172, 104.000], ["M7", 176.172, 108.000], ["M7", 176.172, 112.000], ["M7", 176.172, 116.000],
  ["M7", 170.772, 100.000], ["M7", 170.772, 104.000], ["M7", 170.772, 108.000], ["M7", 170.772, 112.000],
  ["M7", 170.772, 116.000], ["M7", 51.972, 143.200], ["M7", 51.972, 147.200], ["M7", 51.972, 151.200],
  ["M7", 51.972, 155.200], ["M7", 51.972, 159.200], ["M7", 46.572, 143.200], ["M7", 46.572, 147.200],
  ["M7", 46.572, 151.200], ["M7", 46.572, 155.200], ["M7", 46.572, 159.200], ["M7", 41.172, 143.200],
  ["M7", 41.172, 147.200], ["M7", 41.172, 151.200], ["M7", 41.172, 155.200], ["M7", 41.172, 159.200],
  ["M7", 138.372, 143.200], ["M7", 138.372, 147.200], ["M7", 138.372, 151.200], ["M7", 138.372, 155.200],
  ["M7", 138.372, 159.200], ["M7", 132.972, 143.200], ["M7", 132.972, 147.200], ["M7", 132.972, 151.200],
  ["M7", 132.972, 155.200], ["M7", 132.972, 159.200], ["M7", 127.572, 143.200], ["M7", 127.572, 147.200],
  ["M7", 127.572, 151.200], ["M7", 127.572, 155.200], ["M7", 127.572, 159.200], ["M7", 224.772, 143.200],
  ["M7", 224.772, 147.200], ["M7", 224.772, 151.200], ["M7", 224.772, 155.200], ["M7", 224.772, 159.200],
  ["M7", 219.372, 143.200], ["M7", 219.372, 147.200], ["M7", 219.372, 151.200], ["M7", 219.372, 155.200],
  ["M7", 219.372, 159.200], ["M7", 213.972, 143.200], ["M7", 213.972, 147.200], ["M7", 213.972, 151.200],
  ["M7", 213.972, 155.200], ["M7", 213.972, 159.200], ["M7", 8.772, 186.400], ["M7", 8.772, 190.400],
  ["M7", 8.772, 194.400], ["M7", 8.772, 198.400], ["M7", 8.772, 202.400], ["M7", 3.372, 186.400],
  ["M7", 3.372, 190.400], ["M7", 3.372, 194.400], ["M7", 3.372, 198.400], ["M7", 3.372, 202.400],
  ["M7", 95.172, 186.400], ["M7", 95.172, 190.400], ["M7", 95.172, 194.400], ["M7", 95.172, 198.400],
  ["M7", 95.172, 202.400], ["M7", 89.772, 186.400], ["M7", 89.772, 190.400], ["M7", 89.772, 194.400],
  ["M7", 89.772, 198.400], ["M7", 89.772, 202.400], ["M7", 84.372, 186.400], ["M7", 84.372, 190.400],
  ["M7", 84.372, 194.400], ["M7", 84.372, 198.400], ["M7", 84.372, 202.400], ["M7", 181.572, 186.400],
  ["M7", 181.572, 190.400], ["M7", 181.572, 194.400], ["M7", 181.572, 198.400], ["M7", 181.572, 202.400],
  ["M7", 176.172, 186.400], ["M7", 176.172, 190.400], ["M7", 176.172, 194.400], ["M7", 176.172, 198.400],
  ["M7", 176.172, 202.400], ["M7", 170.772, 186.400], ["M7", 170.772, 190.400], ["M7", 170.772, 194.400],
  ["M7", 170.772, 198.400], ["M7", 170.772, 202.400], ["M7", 51.972, 229.600], ["M7", 51.972, 233.600],
  ["M7", 51.972, 237.600], ["M7", 51.972, 241.600], ["M7", 51.972, 245.600], ["M7", 46.572, 229.600],
  ["M7", 46.572, 233.600], ["M7", 46.572, 237.600], ["M7", 46.572, 241.600], ["M7", 46.572, 245.600],
  ["M7", 41.172, 229.600], ["M7", 41.172, 233.600], ["M7", 41.172, 237.600], ["M7", 41.172, 241.600],
  ["M7", 41.172, 245.600], ["M7", 138.372, 229.600], ["M7", 138.372, 233.600], ["M7", 138.372, 237.600],
  ["M7", 138.372, 241.600], ["M7", 138.372, 245.600], ["M7", 132.972, 229.600], ["M7", 132.972, 233.600],
  ["M7", 132.972, 237.600], ["M7", 132.972, 241.600], ["M7", 132.972, 245.600], ["M7", 127.572, 229.600],
  ["M7", 127.572, 233.600], ["M7", 127.572, 237.600], ["M7", 127.572, 241.600], ["M7", 127.572, 245.600],
  ["M7", 224.772, 229.600], ["M7", 224.772, 233.600], ["M7", 224.772, 237.600], ["M7", 224.772, 241.600],
  ["M7", 224.772, 245.600], ["M7", 219.372, 229.600], ["M7", 219.372, 233.600], ["M7", 219.372, 237.600],
  ["M7", 219.372, 241.600], ["M7", 219.372, 245.600], ["M7", 213.972, 229.600], ["M7", 213.972, 233.600],
  ["M7", 213.972, 237.600], ["M7", 213.972, 241.600], ["M7", 213.972, 245.600], ["M7", 8.772, 272.800],
  ["M7", 8.772, 276.800], ["M7", 8.772, 280.800], ["M7", 8.772, 284.800], ["M7", 8.772, 288.800],
  ["M7", 3.372, 272.800], ["M7", 3.372, 276.800], ["M7", 3.372, 280.800], ["M7", 3.372, 284.800],
  ["M7", 3.372, 288.800], ["M7", 95.172, 272.800], ["M7", 95.172, 276.800], ["M7", 95.172, 280.800],
  ["M7", 95.172, 284.800], ["M7", 95.172, 288.800], ["M7", 89.772, 272.800], ["M7", 89.772, 276.800],
  ["M7", 89.772, 280.800], ["M7", 89.772, 284.800], ["M7", 89.772, 288.800], ["M7", 84.372, 272.800],
  ["M7", 84.372, 276.800], ["M7", 84.372, 280.800], ["M7", 84.372, 284.800], ["M7", 84.372, 288.800],
  ["M7", 181.572, 272.800], ["M7", 181.572, 276.800], ["M7", 181.572, 280.800], ["M7", 181.572, 284.800],
  ["M7", 181.572, 288.800], ["M7", 176.172, 272.800], ["M7", 176.172, 276.800], ["M7", 176.172, 280.800],
  ["M7", 176.172, 284.800], ["M7", 176.172, 288.800], ["M7", 170.772, 272.800], ["M7", 170.772, 276.800],
  ["M7", 170.772, 280.800], ["M7", 170.772, 284.800], ["M7", 170.772, 288.800], ["M7", 51.972, 316.000],
  ["M7", 51.972, 320.000], ["M7", 51.972, 324.000], ["M7", 51.972, 328.000], ["M7", 51.972, 332.000],
  ["M7", 46.572, 316.000], ["M7", 46.572, 320.000], ["M7", 46.572, 324.000], ["M7", 46.572, 328.000],
  ["M7", 46.572, 332.000], ["M7", 41.172, 316.000], ["M7", 41.172, 320.000], ["M7", 41.172, 324.000],
  ["M7", 41.172, 328.000], ["M7", 41.172, 332.000], ["M7", 138.372, 316.000], ["M7", 138.372, 320.000],
  ["M7", 138.372, 324.000], ["M7", 138.372, 328.000], ["M7", 138.372, 332.000], ["M7", 132.972, 316.000],
  ["M7", 132.972, 320.000], ["M7", 132.972, 324.000], ["M7", 132.972, 328.000], ["M7", 132.972, 332.000],
  ["M7", 127.572, 316.000], ["M7", 127.572, 320.000], ["M7", 127.572, 324.000], ["M7", 127.572, 328.000],
  ["M7", 127.572, 332.000], ["M7", 224.772, 316.000], ["M7", 224.772, 320.000], ["M7", 224.772, 324.000],
  ["M7", 224.772, 328.000], ["M7", 224.772, 332.000], ["M7", 219.372, 316.000], ["M7", 219.372, 320.000],
  ["M7", 219.372, 324.000], ["M7", 219.372, 328.000], ["M7", 219.372, 332.000], ["M7", 213.972, 316.000],
  ["M7", 213.972, 320.000], ["M7", 213.972, 324.000], ["M7", 213.972, 328.000], ["M7", 213.972, 332.000],
  ["M7", 8.772, 359.200], ["M7", 8.772, 363.200], ["M7", 8.772, 367.200], ["M7", 8.772, 371.200],
  ["M7", 8.772, 375.200], ["M7", 3.372, 359.200], ["M7", 3.372, 363.200], ["M7", 3.372, 367.200],
  ["M7", 3.372, 371.200], ["M7", 3.372, 375.200], ["M7", 95.172, 359.200], ["M7", 95.172, 363.200],
  ["M7", 95.172, 367.200], ["M7", 95.172, 371.200], ["M7", 95.172, 375.200], ["M7", 89.772, 359.200],
  ["M7", 89.772, 363.200], ["M7", 89.772, 367.200], ["M7", 89.772, 371.200], ["M7", 89.772, 375.200],
  ["M7", 84.372, 359.200], ["M7", 84.372, 363.200], ["M7", 84.372, 367.200], ["M7", 84.372, 371.200],
  ["M7", 84.372, 375.200], ["M7", 181.572, 359.200], ["M7", 181.572, 363.200], ["M7", 181.572, 367.200],
  ["M7", 181.572, 371.200], ["M7", 181.572, 375.200], ["M7", 176.172, 359.200], ["M7", 176.172, 363.200],
  ["M7", 176.172, 367.200], ["M7", 176.172, 371.200], ["M7", 176.172, 375.200], ["M7", 170.772, 359.200],
  ["M7", 170.772, 363.200], ["M7", 170.772, 367.200], ["M7", 170.772, 371.200], ["M7", 170.772, 375.200],
  ["M7", 51.972, 402.400], ["M7", 51.972, 406.400], ["M7", 51.972, 410.400], ["M7", 46.572, 402.400],
  ["M7", 46.572, 406.400], ["M7", 46.572, 410.400], ["M7", 41.172, 402.400], ["M7", 41.172, 406.400],
  ["M7", 41.172, 410.400], ["M7", 138.372, 402.400], ["M7", 138.372, 406.400], ["M7", 138.372, 410.400],
  ["M7", 132.972, 402.400], ["M7", 132.972, 406.400], ["M7", 132.972, 410.400], ["M7", 127.572, 402.400],
  ["M7", 127.572, 406.400], ["M7", 127.572, 410.400], ["M7", 224.772, 402.400], ["M7", 224.772, 406.400],
  ["M7", 224.772, 410.400], ["M7", 219.372, 402.400], ["M7", 219.372, 406.400], ["M7", 219.372, 410.400],
  ["M7", 213.972, 402.400], ["M7", 213.972, 406.400], ["M7", 213.972, 410.400],
]
sources.VSS = [
  ["M7", 51.300, 13.600], ["M7", 51.300, 17.600], ["M7", 51.300, 21.600], ["M7", 51.300, 25.600],
  ["M7", 51.300, 29.600], ["M7", 45.900, 13.600], ["M7", 45.900, 17.600], ["M7", 45.900, 21.600],
  ["M7", 45.900, 25.600], ["M7", 45.900, 29.600], ["M7", 40.500, 13.600], ["M7", 40.500, 17.600],
  ["M7", 40.500, 21.600], ["M7", 40.500, 25.600], ["M7", 40.500, 29.600], ["M7", 137.700, 13.600],
  ["M7", 137.700, 17.600], ["M7", 137.700, 21.600], ["M7", 137.700, 25.600], ["M7", 137.700, 29.600],
  ["M7", 132.300, 13.600], ["M7", 132.300, 17.600], ["M7", 132.300, 21.600], ["M7", 132.300, 25.600],
  ["M7", 132.300, 29.600], ["M7", 126.900, 13.600], ["M7", 126.900, 17.600], ["M7", 126.900, 21.600],
  ["M7", 126.900, 25.600], ["M7", 126.900, 29.600], ["M7", 8.100, 56.800], ["M7", 8.100, 60.800],
  ["M7", 8.100, 64.800], ["M7", 8.100, 68.800], ["M7", 8.100, 72.800], ["M7", 2.700, 56.800],
  ["M7", 2.700, 60.800], ["M7", 2.700, 64.800], ["M7", 2.700, 68.800], ["M7", 2.700, 72.800],
  ["M7", 94.500, 56.800], ["M7", 94.500, 60.800], ["M7", 94.500, 64.800], ["M7", 94.500, 68.800],
  ["M7", 94.500, 72.800], ["M7", 89.100, 56.800], ["M7", 89.100, 60.800], ["M7", 89.100, 64.800],
  ["M7", 89.100, 68.800], ["M7", 89.100, 72.800], ["M7", 83.700, 56.800], ["M7", 83.700, 60.800],
  ["M7", 83.700, 64.800], ["M7", 83.700, 68.800], ["M7", 83.700, 72.800], ["M7", 180.900, 56.800],
  ["M7", 180.900, 60.800], ["M7", 180.900, 64.800], ["M7", 180.900, 68.800], ["M7", 180.900, 72.800],
  ["M7", 175.500, 56.800], ["M7", 175.500, 60.800], ["M7", 175.500, 64.800], ["M7", 175.500, 68.800],
  ["M7", 175.500, 72.800], ["M7", 170.100, 56.800], ["M7", 170.100, 60.800], ["M7", 170.100, 64.800],
  ["M7", 170.100, 68.800], ["M7", 170.100, 72.800], ["M7", 51.300, 100.000], ["M7", 51.300, 104.000],
  ["M7", 51.300, 108.000], ["M7", 51.300, 112.000], ["M7", 51.300, 116.000], ["M7", 45.900, 100.000],
  ["M7", 45.900, 104.000], ["M7", 45.900, 108.000], ["M7", 45.900, 112.000], ["M7", 45.900, 116.000],
  ["M7", 40.500, 100.000], ["M7", 40.500, 104.000], ["M7", 40.500, 108.000], ["M7", 40.500, 112.000],
  ["M7", 40.500, 116.000], ["M7", 137.700, 100.000], ["M7", 137.700, 104.000], ["M7", 137.700, 108.000],
  ["M7", 137.700, 112.000], ["M7", 137.700, 116.000], ["M7", 132.300, 100.000], ["M7", 132.300, 104.000],
  ["M7", 132.300, 108.000], ["M7", 132.300, 112.000], ["M7", 132.300, 116.000], ["M7", 126.900, 100.000],
  ["M7", 126.900, 104.000], ["M7", 126.900, 108.000], ["M7", 126.900, 112.000], ["M7", 126.900, 116.000],
  ["M7", 224.100, 100.000], ["M7", 224.100, 104.000], ["M7", 224.100, 108.000], ["M7", 224.100, 112.000],
  ["M7", 224.100, 116.000], ["M7", 218.700, 100.000], ["M7", 218.700, 104.000], ["M7", 218.700, 108.000],
  ["M7", 218.700, 112.000], ["M7", 218.700, 116.000], ["M7", 213.300, 100.000], ["M7", 213.300, 104.000],
  ["M7", 213.300, 108.000], ["M7", 213.300, 112.000], ["M7", 213.300, 116.000], ["M7", 8.100, 143.200],
  ["M7", 8.100, 147.200], ["M7", 8.100, 151.200], ["M7", 8.100, 155.200], ["M7", 8.100, 159.200],
  ["M7", 2.700, 143.200], ["M7", 2.700, 147.200], ["M7", 2.700, 151.200], ["M7", 2.700, 155.200],
  ["M7", 2.700, 159.200], ["M7", 94.500, 143.200], ["M7", 94.500, 147.200], ["M7", 94.500, 151.200],
  ["M7", 94.500, 155.200], ["M7", 94.500, 159.200], ["M7", 89.100, 143.200], ["M7", 89.100, 147.200],
  ["M7", 89.100, 151.200], ["M7", 89.100, 155.200], ["M7", 89.100, 159.200], ["M7", 83.700, 143.200],
  ["M7", 83.700, 147.200], ["M7", 83.700, 151.200], ["M7", 83.700, 155.200], ["M7", 83.700, 159.200],
  ["M7", 180.900, 143.200], ["M7", 180.900, 147.200], ["M7", 180.900, 151.200], ["M7", 180.900, 155.200],
  ["M7", 180.900, 159.200], ["M7", 175.500, 143.200], ["M7", 175.500, 147.200], ["M7", 175.500, 151.200],
  ["M7", 175.500, 155.200], ["M7", 175.500, 159.200], ["M7", 170.100, 143.200], ["M7", 170.100, 147.200],
  ["M7", 170.100, 151.200], ["M7", 170.100, 155.200], ["M7", 170.100, 159.200], ["M7", 51.300, 186.400],
  ["M7", 51.300, 190.400], ["M7", 51.300, 194.400], ["M7", 51.300, 198.400], ["M7", 51.300, 202.400],
  ["M7", 45.900, 186.400], ["M7", 45.900, 190.400], ["M7", 45.900, 194.400], ["M7", 45.900, 198.400],
  ["M7", 45.900, 202.400], ["M7", 40.500, 186.400], ["M7", 40.500, 190.400], ["M7", 40.500, 194.400],
  ["M7", 40.500, 198.400], ["M7", 40.500, 202.400], ["M7", 137.700, 186.400], ["M7", 137.700, 190.400],
  ["M7", 137.700, 194.400], ["M7", 137.700, 198.400], ["M7", 137.700, 202.400], ["M7", 132.300, 186.400],
  ["M7", 132.300, 190.400], ["M7", 132.300, 194.400], ["M7", 132.300, 198.400], ["M7", 132.300, 202.400],
  ["M7", 126.900, 186.400], ["M7", 126.900, 190.400], ["M7", 126.900, 194.400], ["M7", 126.900, 198.400],
  ["M7", 126.900, 202.400], ["M7", 224.100, 186.400], ["M7", 224.100, 190.400], ["M7", 224.100, 194.400],
  ["M7", 224.100, 198.400], ["M7", 224.100, 202.400], ["M7", 218.700, 186.400], ["M7", 218.700, 190.400],
  ["M7", 218.700, 194.400], ["M7", 218.700, 198.400], ["M7", 218.700, 202.400], ["M7", 213.300, 186.400],
  ["M7", 213.300, 190.400], ["M7", 213.300, 194.400], ["M7", 213.300, 198.400], ["M7", 213.300, 202.400],
  ["M7", 8.100, 229.600], ["M7", 8.100, 233.600], ["M7", 8.100, 237.600], ["M7", 8.100, 241.600],
  ["M7", 8.100, 245.600], ["M7", 2.700, 229.600], ["M7", 2.700, 233.600], ["M7", 2.700, 237.600],
  ["M7", 2.700, 241.600], ["M7", 2.700, 245.600], ["M7", 94.500, 229.600], ["M7", 94.500, 233.600],
  ["M7", 94.500, 237.600], ["M7", 94.500, 241.600], ["M7", 94.500, 245.600], ["M7", 89.100, 229.600],
  ["M7", 89.100, 233.600], ["M7", 89.100, 237.600], ["M7", 89.100, 241.600], ["M7", 89.100, 245.600],
  ["M7", 83.700, 229.600], ["M7", 83.700, 233.600], ["M7", 83.700, 237.600], ["M7", 83.700, 241.600],
  ["M7", 83.700, 245.600], ["M7", 180.900, 229.600], ["M7", 180.900, 233.600], ["M7", 180.900, 237.600],
  ["M7", 180.900, 241.600], ["M7", 180.900, 245.600], ["M7", 175.500, 229.600], ["M7", 175.500, 233.600],
  ["M7", 175.500, 237.600], ["M7", 175.500, 241.600], ["M7", 175.500, 245.600], ["M7", 170.100, 229.600],
  ["M7", 170.100, 233.600], ["M7", 170.100, 237.600], ["M7", 170.100, 241.600], ["M7", 170.100, 245.600],
  ["M7", 51.300, 272.800], ["M7", 51.300, 276.800], ["M7", 51.300, 280.800], ["M7", 51.300, 284.800],
  ["M7", 51.300, 288.800], ["M7", 45.900, 272.800], ["M7", 45.900, 276.800], ["M7", 45.900, 280.800],
  ["M7", 45.900, 284.800], ["M7", 45.900, 288.800], ["M7", 40.500, 272.800], ["M7", 40.500, 276.800],
  ["M7", 40.500, 280.800], ["M7", 40.500, 284.800], ["M7", 40.500, 288.800], ["M7", 137.700, 272.800],
  ["M7", 137.700, 276.800], ["M7", 137.700, 280.800], ["M7", 137.700, 284.800], ["M7", 137.700, 288.800],
  ["M7", 132.300, 272.800], ["M7", 132.300, 276.800], ["M7", 132.300, 280.800], ["M7", 132.300, 284.800],
  ["M7", 132.300, 288.800], ["M7", 126.900, 272.800], ["M7", 126.900, 276.800], ["M7", 126.900, 280.800],
  ["M7", 126.900, 284.800], ["M7", 126.900, 288.800], ["M7", 224.100, 272.800], ["M7", 224.100, 276.800],
  ["M7", 224.100, 280.800], ["M7", 224.100, 284.800], ["M7", 224.100, 288.800], ["M7", 218.700, 272.800],
  ["M7", 218.700, 276.800], ["M7", 218.700, 280.800], ["M7", 218.700, 284.800], ["M7", 218.700, 288.800],
  ["M7", 213.300, 272.800], ["M7", 213.300, 276.800], ["M7", 213.300, 280.800], ["M7", 213.300, 284.800],
  ["M7", 213.300, 288.800], ["M7", 8.100, 316.000], ["M7", 8.100, 320.000], ["M7", 8.100, 324.000],
  ["M7", 8.100, 328.000], ["M7", 8.100, 332.000], ["M7", 2.700, 316.000], ["M7", 2.700, 320.000],
  ["M7", 2.700, 324.000], ["M7", 2.700, 328.000], ["M7", 2.700, 332.000], ["M7", 94.500, 316.000],
  ["M7", 94.500, 320.000], ["M7", 94.500, 324.000], ["M7", 94.500, 328.000], ["M7", 94.500, 332.000],
  ["M7", 89.100, 316.000], ["M7", 89.100, 320.000], ["M7", 89.100, 324.000], ["M7", 89.100, 328.000],
  ["M7", 89.100, 332.000], ["M7", 83.700, 316.000], ["M7", 83.700, 320.000], ["M7", 83.700, 324.000],
  ["M7", 83.700, 328.000], ["M7", 83.700, 332.000], ["M7", 180.900, 316.000], ["M7", 180.900, 320.000],
  ["M7", 180.900, 324.000], ["M7", 180.900, 328.000], ["M7", 180.900, 332.000], ["M7", 175.500, 316.000],
  ["M7", 175.500, 320.000], ["M7", 175.500, 324.000], ["M7", 175.500, 328.000], ["M7", 175.500, 332.000],
  ["M7", 170.100, 316.000], ["M7", 170.100, 320.000], ["M7", 170.100, 324.000], ["M7", 170.100, 328.000],
  ["M7", 170.100, 332.000], ["M7", 51.300, 359.200], ["M7", 51.300, 363.200], ["M7", 51.300, 367.200],
  ["M7", 51.300, 371.200], ["M7", 51.300, 375.200], ["M7", 45.900, 359.200], ["M7", 45.900, 363.200],
  ["M7", 45.900, 367.200], ["M7", 45.900, 371.200], ["M7", 45.900, 375.200], ["M7", 40.500, 359.200],
  ["M7", 40.500, 363.200], ["M7", 40.500, 367.200], ["M7", 40.500, 371.200], ["M7", 40.500, 375.200],
  ["M7", 137.700, 359.200], ["M7", 137.700, 363.200], ["M7", 137.700, 367.200], ["M7", 137.700, 371.200],
  ["M7", 137.700, 375.200], ["M7", 132.300, 359.200], ["M7", 132.300, 363.200], ["M7", 132.300, 367.200],
  ["M7", 132.300, 371.200], ["M7", 132.300, 375.200], ["M7", 126.900, 359.200], ["M7", 126.900, 363.200],
  ["M7", 126.900, 367.200], ["M7", 126.900, 371.200], ["M7", 126.900, 375.200], ["M7", 224.100, 359.200],
  ["M7", 224.100, 363.200], ["M7", 224.100, 367.200], ["M7", 224.100, 371.200], ["M7", 224.100, 375.200],
  ["M7", 218.700, 359.200], ["M7", 218.700, 363.200], ["M7", 218.700, 367.200], ["M7", 218.700, 371.200],
  ["M7", 218.700, 375.200], ["M7", 213.300, 359.200], ["M7", 213.300, 363.200], ["M7", 213.300, 367.200],
  ["M7", 213.300, 371.200], ["M7", 213.300, 375.200], ["M7", 8.100, 402.400], ["M7", 8.100, 406.400],
  ["M7", 8.100, 410.400], ["M7", 2.700, 402.400], ["M7", 2.700, 406.400], ["M7", 2.700, 410.400],
  ["M7", 94.500, 402.400], ["M7", 94.500, 406.400], ["M7", 94.500, 410.400], ["M7", 89.100, 402.400],
  ["M7", 89.100, 406.400], ["M7", 89.100, 410.400], ["M7", 83.700, 402.400], ["M7", 83.700, 406.400],
  ["M7", 83.700, 410.400], ["M7", 180.900, 402.400], ["M7", 180.900, 406.400], ["M7", 180.900, 410.400],
  ["M7", 175.500, 402.400], ["M7", 175.500, 406.400], ["M7", 175.500, 410.400], ["M7", 170.100, 402.400],
  ["M7", 170.100, 406.400], ["M7", 170.100, 410.400],
]
