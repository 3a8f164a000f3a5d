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
from = ["u_register_port.reg_ack"]
reason = "register acknowledge level into clk, read before an access starts"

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

# the chip feeds the topmetal2 straps at their west and east ends only, so the
# drop is taken from those points, not from the whole strap
[power]
sources.VDD = [
  ["TopMetal2", 3.0, 40.38],
  ["TopMetal2", 2666.76, 40.38],
  ["TopMetal2", 3.0, 100.38],
  ["TopMetal2", 2666.76, 100.38],
  ["TopMetal2", 3.0, 160.38],
  ["TopMetal2", 2666.76, 160.38],
  ["TopMetal2", 3.0, 220.38],
  ["TopMetal2", 2666.76, 220.38],
  ["TopMetal2", 3.0, 280.38],
  ["TopMetal2", 2666.76, 280.38],
  ["TopMetal2", 3.0, 340.38],
  ["TopMetal2", 2666.76, 340.38],
  ["TopMetal2", 3.0, 400.38],
  ["TopMetal2", 2666.76, 400.38],
  ["TopMetal2", 3.0, 460.38],
  ["TopMetal2", 2666.76, 460.38],
  ["TopMetal2", 3.0, 520.38],
  ["TopMetal2", 2666.76, 520.38],
  ["TopMetal2", 3.0, 580.38],
  ["TopMetal2", 2666.76, 580.38],
  ["TopMetal2", 3.0, 640.38],
  ["TopMetal2", 2666.76, 640.38],
  ["TopMetal2", 3.0, 700.38],
  ["TopMetal2", 2666.76, 700.38],
  ["TopMetal2", 3.0, 760.38],
  ["TopMetal2", 2666.76, 760.38],
  ["TopMetal2", 3.0, 820.38],
  ["TopMetal2", 2666.76, 820.38],
  ["TopMetal2", 3.0, 880.38],
  ["TopMetal2", 2666.76, 880.38],
  ["TopMetal2", 3.0, 940.38],
  ["TopMetal2", 2666.76, 940.38],
  ["TopMetal2", 3.0, 1000.38],
  ["TopMetal2", 2666.76, 1000.38],
  ["TopMetal2", 3.0, 1060.38],
  ["TopMetal2", 2666.76, 1060.38],
  ["TopMetal2", 3.0, 1120.38],
  ["TopMetal2", 2666.76, 1120.38],
  ["TopMetal2", 3.0, 1180.38],
  ["TopMetal2", 2666.76, 1180.38],
  ["TopMetal2", 3.0, 1240.38],
  ["TopMetal2", 2666.76, 1240.38],
  ["TopMetal2", 3.0, 1300.38],
  ["TopMetal2", 2666.76, 1300.38],
  ["TopMetal2", 3.0, 1360.38],
  ["TopMetal2", 2666.76, 1360.38],
  ["TopMetal2", 3.0, 1420.38],
  ["TopMetal2", 2666.76, 1420.38],
  ["TopMetal2", 3.0, 1480.38],
  ["TopMetal2", 2666.76, 1480.38],
  ["TopMetal2", 3.0, 1540.38],
  ["TopMetal2", 2666.76, 1540.38],
  ["TopMetal2", 3.0, 1600.38],
  ["TopMetal2", 2666.76, 1600.38],
  ["TopMetal2", 3.0, 1660.38],
  ["TopMetal2", 2666.76, 1660.38],
]
sources.VSS = [
  ["TopMetal2", 3.0, 10.38],
  ["TopMetal2", 2666.76, 10.38],
  ["TopMetal2", 3.0, 70.38],
  ["TopMetal2", 2666.76, 70.38],
  ["TopMetal2", 3.0, 130.38],
  ["TopMetal2", 2666.76, 130.38],
  ["TopMetal2", 3.0, 190.38],
  ["TopMetal2", 2666.76, 190.38],
  ["TopMetal2", 3.0, 250.38],
  ["TopMetal2", 2666.76, 250.38],
  ["TopMetal2", 3.0, 310.38],
  ["TopMetal2", 2666.76, 310.38],
  ["TopMetal2", 3.0, 370.38],
  ["TopMetal2", 2666.76, 370.38],
  ["TopMetal2", 3.0, 430.38],
  ["TopMetal2", 2666.76, 430.38],
  ["TopMetal2", 3.0, 490.38],
  ["TopMetal2", 2666.76, 490.38],
  ["TopMetal2", 3.0, 550.38],
  ["TopMetal2", 2666.76, 550.38],
  ["TopMetal2", 3.0, 610.38],
  ["TopMetal2", 2666.76, 610.38],
  ["TopMetal2", 3.0, 670.38],
  ["TopMetal2", 2666.76, 670.38],
  ["TopMetal2", 3.0, 730.38],
  ["TopMetal2", 2666.76, 730.38],
  ["TopMetal2", 3.0, 790.38],
  ["TopMetal2", 2666.76, 790.38],
  ["TopMetal2", 3.0, 850.38],
  ["TopMetal2", 2666.76, 850.38],
  ["TopMetal2", 3.0, 910.38],
  ["TopMetal2", 2666.76, 910.38],
  ["TopMetal2", 3.0, 970.38],
  ["TopMetal2", 2666.76, 970.38],
  ["TopMetal2", 3.0, 1030.38],
  ["TopMetal2", 2666.76, 1030.38],
  ["TopMetal2", 3.0, 1090.38],
  ["TopMetal2", 2666.76, 1090.38],
  ["TopMetal2", 3.0, 1150.38],
  ["TopMetal2", 2666.76, 1150.38],
  ["TopMetal2", 3.0, 1210.38],
  ["TopMetal2", 2666.76, 1210.38],
  ["TopMetal2", 3.0, 1270.38],
  ["TopMetal2", 2666.76, 1270.38],
  ["TopMetal2", 3.0, 1330.38],
  ["TopMetal2", 2666.76, 1330.38],
  ["TopMetal2", 3.0, 1390.38],
  ["TopMetal2", 2666.76, 1390.38],
  ["TopMetal2", 3.0, 1450.38],
  ["TopMetal2", 2666.76, 1450.38],
  ["TopMetal2", 3.0, 1510.38],
  ["TopMetal2", 2666.76, 1510.38],
  ["TopMetal2", 3.0, 1570.38],
  ["TopMetal2", 2666.76, 1570.38],
  ["TopMetal2", 3.0, 1630.38],
  ["TopMetal2", 2666.76, 1630.38],
]
