include = "signoff/spike_router.limits.toml"
design = "designs/spike_router.json"

[files]
synth = "build/spike_router/synth.v"
def = "build/spike_router/final.def"
gds = "build/spike_router/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spike_router.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spike_router.sdc"]

# scan ports take the core ports' budget, and in shift mode every port keeps
# its functional budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["core_*"]
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["dma_eastbound_*", "dma_westbound_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "quadrant"
lef = "build/quadrant/quadrant.lef"
gds = "build/quadrant/final.gds"
lib = { slow = "build/quadrant/quadrant_slow.lib", typical = "build/quadrant/quadrant_typ.lib", fast = "build/quadrant/quadrant_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after the first placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "dma_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside resets, each sampled by the two-flop synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "dma_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in test_mode the resets bypass their synchronizers and are held high while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request"]
reason = "register request level into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.access_busy", "u_register_port.access_done"]
reason = "busy and done levels back into reg_clk, stepping as a Gray code"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_write", "u_register_port.held_addr", "u_register_port.held_wdata"]
reason = "access held in reg_clk registers and loaded into clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_data"]
reason = "read data held in clk registers and loaded into reg_clk only after the synchronized done level"
