[[mode]]
name = "func"
sdc = ["constraints/quadrant.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quadrant.sdc"]

# The top keeps 0.5 ns at the core ports for its port buffers and about 4 ns
# of each cycle for the spine wires to the inner edge.
[[timing.port]]
name = ["core_*"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["up_*", "down_*", "tick_advance", "quad_*", "pool_overflow", "rst_n", "scan_in*", "scan_out*"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# the bench is the top's, so the top's tables are simulated too
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the reset synchronizers and their test_mode bypass are in the top, and the port is kept so that both levels declare the same test ports"

[[allow]]
what = "unread_input"
names = ["down_data[26]", "down_data[27]", "down_data[28]", "down_data[29]", "down_data[30]", "down_data[31]"]
reason = "bits 31 to 26 of a downlink item are always zero"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after the first placement"

# one quadrant alone, driven as the top drives it, so that a fault of one
# quadrant that the other three mask at the top is seen at its own ports
[[extra_bench]]
top = "quadrant_tb"
files = ["tb/quadrant_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
