# implementation settings that every level shares: macros, scan, allowed
# structures, crossings and the feed points of the grid, which both revisions have in the same frame

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# scan ports, which the specification gives no budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# every data port in shift, at the 40 ns tester period
[[timing.port]]
name = ["scan_in*", "scan_out*", "cam0_*", "cam1_*", "imu_*", "pts_*", "paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the lockup latch are inserted by the layout flow"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch between the clk and pclk parts of scan chain 7"

[[allow]]
what = "unread_input"
names = ["cam0_tdata[10]", "cam0_tdata[11]", "cam0_tdata[12]", "cam0_tdata[13]", "cam0_tdata[14]", "cam0_tdata[15]",
         "cam0_tdata[26]", "cam0_tdata[27]", "cam0_tdata[28]", "cam0_tdata[29]", "cam0_tdata[30]", "cam0_tdata[31]",
         "cam1_tdata[10]", "cam1_tdata[11]", "cam1_tdata[12]", "cam1_tdata[13]", "cam1_tdata[14]", "cam1_tdata[15]",
         "cam1_tdata[26]", "cam1_tdata[27]", "cam1_tdata[28]", "cam1_tdata[29]", "cam1_tdata[30]", "cam1_tdata[31]",
         "paddr[0]", "paddr[1]"]
reason = "the interface leaves camera bits 15:10 and 31:26 unread, and APB addresses are word addresses"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.ack_held", "u_apb_bridge.ack_toggle", "u_apb_bridge.apb_alive", "u_apb_bridge.core_alive", "u_apb_bridge.req_held", "u_apb_bridge.req_toggle"]
reason = "bridge request and acknowledge toggles and the alive and held flags, each through a two-flop cgp_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
reason = "rst_n reaches only the two-flop core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1"]
reason = "presetn reaches only the two-flop APB reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.core_address", "u_apb_bridge.core_write", "u_apb_bridge.core_write_data"]
to = ["u_regs.access_word", "u_regs.access_write", "u_regs.access_data"]
reason = "the APB transfer is held from launch until acknowledged, and the register file takes it on a start that follows the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_data", "u_apb_bridge.response_error"]
to = ["u_apb_bridge.prdata", "u_apb_bridge.pslverr"]
reason = "the response is held from the core's acknowledge, and the APB side takes it on an answer that follows the synchronized acknowledge toggle"

# the top level feeds the block where its TopMetal2 straps cross the block's TopMetal1 straps. The points
# assume TopMetal2 straps at a 100 um pitch for each net, VDD from y = 50 um and VSS from y = 100 um, and
# are written by scripts/power_sources.py from the final DEF.
[power]
sources.VDD = [
    ["TopMetal1", 61.48, 50.00],
    ["TopMetal1", 61.48, 150.00],
    ["TopMetal1", 61.48, 250.00],
    ["TopMetal1", 61.48, 350.00],
    ["TopMetal1", 61.48, 450.00],
    ["TopMetal1", 61.48, 550.00],
    ["TopMetal1", 61.48, 650.00],
    ["TopMetal1", 61.48, 750.00],
    ["TopMetal1", 61.48, 850.00],
    ["TopMetal1", 61.48, 950.00],
    ["TopMetal1", 61.48, 1050.00],
    ["TopMetal1", 61.48, 1150.00],
    ["TopMetal1", 61.48, 1250.00],
    ["TopMetal1", 61.48, 1350.00],
    ["TopMetal1", 61.48, 1450.00],
    ["TopMetal1", 61.48, 1550.00],
    ["TopMetal1", 61.48, 1650.00],
    ["TopMetal1", 137.08, 50.00],
    ["TopMetal1", 137.08, 150.00],
    ["TopMetal1", 137.08, 250.00],
    ["TopMetal1", 137.08, 350.00],
    ["TopMetal1", 137.08, 450.00],
    ["TopMetal1", 137.08, 550.00],
    ["TopMetal1", 137.08, 650.00],
    ["TopMetal1", 137.08, 750.00],
    ["TopMetal1", 137.08, 850.00],
    ["TopMetal1", 137.08, 950.00],
    ["TopMetal1", 137.08, 1050.00],
    ["TopMetal1", 137.08, 1150.00],
    ["TopMetal1", 137.08, 1250.00],
    ["TopMetal1", 137.08, 1350.00],
    ["TopMetal1", 137.08, 1450.00],
    ["TopMetal1", 137.08, 1550.00],
    ["TopMetal1", 137.08, 1650.00],
    ["TopMetal1", 212.68, 50.00],
    ["TopMetal1", 212.68, 150.00],
    ["TopMetal1", 212.68, 250.00],
    ["TopMetal1", 212.68, 350.00],
    ["TopMetal1", 212.68, 450.00],
    ["TopMetal1", 212.68, 550.00],
    ["TopMetal1", 212.68, 650.00],
    ["TopMetal1", 212.68, 750.00],
    ["TopMetal1", 212.68, 850.00],
    ["TopMetal1", 212.68, 950.00],
    ["TopMetal1", 212.68, 1050.00],
    ["TopMetal1", 212.68, 1150.00],
    ["TopMetal1", 212.68, 1250.00],
    ["TopMetal1", 212.68, 1350.00],
    ["TopMetal1", 212.68, 1450.00],
    ["TopMetal1", 212.68, 1550.00],
    ["TopMetal1", 212.68, 1650.00],
    ["TopMetal1", 288.28, 50.00],
    ["TopMetal1", 288.28, 150.00],
    ["TopMetal1", 288.28, 250.00],
    ["TopMetal1", 288.28, 350.00],
    ["TopMetal1", 288.28, 450.00],
    ["TopMetal1", 288.28, 550.00],
    ["TopMetal1", 288.28, 650.00],
    ["TopMetal1", 288.28, 750.00],
    ["TopMetal1", 288.28, 850.00],
    ["TopMetal1", 288.28, 950.00],
    ["TopMetal1", 288.28, 1050.00],
    ["TopMetal1", 288.28, 1150.00],
    ["TopMetal1", 288.28, 1250.00],
    ["TopMetal1", 288.28, 1350.00],
    ["TopMetal1", 288.28, 1450.00],
    ["TopMetal1", 288.28, 1550.00],
    ["TopMetal1", 288.28, 1650.00],
    ["TopMetal1", 363.88, 50.00],
    ["TopMetal1", 363.88, 150.00],
    ["TopMetal1", 363.88, 250.00],
    ["TopMetal1", 363.88, 350.00],
    ["TopMetal1", 363.88, 450.00],
    ["TopMetal1", 363.88, 550.00],
    ["TopMetal1", 363.88, 650.00],
    ["TopMetal1", 363.88, 750.00],
    ["TopMetal1", 363.88, 850.00],
    ["TopMetal1", 363.88, 950.00],
    ["TopMetal1", 363.88, 1050.00],
    ["TopMetal1", 363.88, 1150.00],
    ["TopMetal1", 363.88, 1250.00],
    ["TopMetal1", 363.88, 1350.00],
    ["TopMetal1", 363.88, 1450.00],
    ["TopMetal1", 363.88, 1550.00],
    ["TopMetal1", 363.88, 1650.00],
    ["TopMetal1", 439.48, 50.00],
    ["TopMetal1", 439.48, 150.00],
    ["TopMetal1", 439.48, 250.00],
    ["TopMetal1", 439.48, 350.00],
    ["TopMetal1", 439.48, 450.00],
    ["TopMetal1", 439.48, 550.00],
    ["TopMetal1", 439.48, 650.00],
    ["TopMetal1", 439.48, 750.00],
    ["TopMetal1", 439.48, 850.00],
    ["TopMetal1", 439.48, 950.00],
    ["TopMetal1", 439.48, 1050.00],
    ["TopMetal1", 439.48, 1150.00],
    ["TopMetal1", 439.48, 1250.00],
    ["TopMetal1", 439.48, 1350.00],
    ["TopMetal1", 439.48, 1450.00],
    ["TopMetal1", 439.48, 1550.00],
    ["TopMetal1", 439.48, 1650.00],
    ["TopMetal1", 515.08, 50.00],
    ["TopMetal1", 515.08, 150.00],
    ["TopMetal1", 515.08, 250.00],
    ["TopMetal1", 515.08, 350.00],
    ["TopMetal1", 515.08, 450.00],
    ["TopMetal1", 515.08, 550.00],
    ["TopMetal1", 515.08, 650.00],
    ["TopMetal1", 515.08, 750.00],
    ["TopMetal1", 515.08, 850.00],
    ["TopMetal1", 515.08, 950.00],
    ["TopMetal1", 515.08, 1050.00],
    ["TopMetal1", 515.08, 1150.00],
    ["TopMetal1", 515.08, 1250.00],
    ["TopMetal1", 515.08, 1350.00],
    ["TopMetal1", 515.08, 1450.00],
    ["TopMetal1", 515.08, 1550.00],
    ["TopMetal1", 515.08, 1650.00],
    ["TopMetal1", 590.68, 50.00],
    ["TopMetal1", 590.68, 150.00],
    ["TopMetal1", 590.68, 250.00],
    ["TopMetal1", 590.68, 350.00],
    ["TopMetal1", 590.68, 450.00],
    ["TopMetal1", 590.68, 550.00],
    ["TopMetal1", 590.68, 650.00],
    ["TopMetal1", 590.68, 750.00],
    ["TopMetal1", 590.68, 850.00],
    ["TopMetal1", 590.68, 950.00],
    ["TopMetal1", 590.68, 1050.00],
    ["TopMetal1", 590.68, 1150.00],
    ["TopMetal1", 590.68, 1250.00],
    ["TopMetal1", 590.68, 1350.00],
    ["TopMetal1", 590.68, 1450.00],
    ["TopMetal1", 590.68, 1550.00],
    ["TopMetal1", 590.68, 1650.00],
    ["TopMetal1", 666.28, 50.00],
    ["TopMetal1", 666.28, 150.00],
    ["TopMetal1", 666.28, 250.00],
    ["TopMetal1", 666.28, 350.00],
    ["TopMetal1", 666.28, 450.00],
    ["TopMetal1", 666.28, 550.00],
    ["TopMetal1", 666.28, 650.00],
    ["TopMetal1", 666.28, 750.00],
    ["TopMetal1", 666.28, 850.00],
    ["TopMetal1", 666.28, 950.00],
    ["TopMetal1", 666.28, 1050.00],
    ["TopMetal1", 666.28, 1150.00],
    ["TopMetal1", 666.28, 1250.00],
    ["TopMetal1", 666.28, 1350.00],
    ["TopMetal1", 666.28, 1450.00],
    ["TopMetal1", 666.28, 1550.00],
    ["TopMetal1", 666.28, 1650.00],
    ["TopMetal1", 741.88, 50.00],
    ["TopMetal1", 741.88, 150.00],
    ["TopMetal1", 741.88, 250.00],
    ["TopMetal1", 741.88, 350.00],
    ["TopMetal1", 741.88, 450.00],
    ["TopMetal1", 741.88, 550.00],
    ["TopMetal1", 741.88, 650.00],
    ["TopMetal1", 741.88, 750.00],
    ["TopMetal1", 741.88, 850.00],
    ["TopMetal1", 741.88, 950.00],
    ["TopMetal1", 741.88, 1050.00],
    ["TopMetal1", 741.88, 1150.00],
    ["TopMetal1", 741.88, 1250.00],
    ["TopMetal1", 741.88, 1350.00],
    ["TopMetal1", 741.88, 1450.00],
    ["TopMetal1", 741.88, 1550.00],
    ["TopMetal1", 741.88, 1650.00],
    ["TopMetal1", 817.48, 50.00],
    ["TopMetal1", 817.48, 150.00],
    ["TopMetal1", 817.48, 250.00],
    ["TopMetal1", 817.48, 350.00],
    ["TopMetal1", 817.48, 450.00],
    ["TopMetal1", 817.48, 550.00],
    ["TopMetal1", 817.48, 650.00],
    ["TopMetal1", 817.48, 750.00],
    ["TopMetal1", 817.48, 850.00],
    ["TopMetal1", 817.48, 950.00],
    ["TopMetal1", 817.48, 1050.00],
    ["TopMetal1", 817.48, 1150.00],
    ["TopMetal1", 817.48, 1250.00],
    ["TopMetal1", 817.48, 1350.00],
    ["TopMetal1", 817.48, 1450.00],
    ["TopMetal1", 817.48, 1550.00],
    ["TopMetal1", 817.48, 1650.00],
    ["TopMetal1", 893.08, 50.00],
    ["TopMetal1", 893.08, 150.00],
    ["TopMetal1", 893.08, 250.00],
    ["TopMetal1", 893.08, 350.00],
    ["TopMetal1", 893.08, 450.00],
    ["TopMetal1", 893.08, 550.00],
    ["TopMetal1", 893.08, 650.00],
    ["TopMetal1", 893.08, 750.00],
    ["TopMetal1", 893.08, 850.00],
    ["TopMetal1", 893.08, 950.00],
    ["TopMetal1", 893.08, 1050.00],
    ["TopMetal1", 893.08, 1150.00],
    ["TopMetal1", 893.08, 1250.00],
    ["TopMetal1", 893.08, 1350.00],
    ["TopMetal1", 893.08, 1450.00],
    ["TopMetal1", 893.08, 1550.00],
    ["TopMetal1", 893.08, 1650.00],
    ["TopMetal1", 968.68, 50.00],
    ["TopMetal1", 968.68, 150.00],
    ["TopMetal1", 968.68, 250.00],
    ["TopMetal1", 968.68, 350.00],
    ["TopMetal1", 968.68, 450.00],
    ["TopMetal1", 968.68, 550.00],
    ["TopMetal1", 968.68, 650.00],
    ["TopMetal1", 968.68, 750.00],
    ["TopMetal1", 968.68, 850.00],
    ["TopMetal1", 968.68, 950.00],
    ["TopMetal1", 968.68, 1050.00],
    ["TopMetal1", 968.68, 1150.00],
    ["TopMetal1", 968.68, 1250.00],
    ["TopMetal1", 968.68, 1350.00],
    ["TopMetal1", 968.68, 1450.00],
    ["TopMetal1", 968.68, 1550.00],
    ["TopMetal1", 968.68, 1650.00],
    ["TopMetal1", 1044.28, 50.00],
    ["TopMetal1", 1044.28, 150.00],
    ["TopMetal1", 1044.28, 250.00],
    ["TopMetal1", 1044.28, 350.00],
    ["TopMetal1", 1044.28, 450.00],
    ["TopMetal1", 1044.28, 550.00],
    ["TopMetal1", 1044.28, 650.00],
    ["TopMetal1", 1044.28, 750.00],
    ["TopMetal1", 1044.28, 850.00],
    ["TopMetal1", 1044.28, 950.00],
    ["TopMetal1", 1044.28, 1050.00],
    ["TopMetal1", 1044.28, 1150.00],
    ["TopMetal1", 1044.28, 1250.00],
    ["TopMetal1", 1044.28, 1350.00],
    ["TopMetal1", 1044.28, 1450.00],
    ["TopMetal1", 1044.28, 1550.00],
    ["TopMetal1", 1044.28, 1650.00],
    ["TopMetal1", 1119.88, 50.00],
    ["TopMetal1", 1119.88, 150.00],
    ["TopMetal1", 1119.88, 250.00],
    ["TopMetal1", 1119.88, 350.00],
    ["TopMetal1", 1119.88, 450.00],
    ["TopMetal1", 1119.88, 550.00],
    ["TopMetal1", 1119.88, 650.00],
    ["TopMetal1", 1119.88, 750.00],
    ["TopMetal1", 1119.88, 850.00],
    ["TopMetal1", 1119.88, 950.00],
    ["TopMetal1", 1119.88, 1050.00],
    ["TopMetal1", 1119.88, 1150.00],
    ["TopMetal1", 1119.88, 1250.00],
    ["TopMetal1", 1119.88, 1350.00],
    ["TopMetal1", 1119.88, 1450.00],
    ["TopMetal1", 1119.88, 1550.00],
    ["TopMetal1", 1119.88, 1650.00],
    ["TopMetal1", 1195.48, 50.00],
    ["TopMetal1", 1195.48, 150.00],
    ["TopMetal1", 1195.48, 250.00],
    ["TopMetal1", 1195.48, 350.00],
    ["TopMetal1", 1195.48, 450.00],
    ["TopMetal1", 1195.48, 550.00],
    ["TopMetal1", 1195.48, 650.00],
    ["TopMetal1", 1195.48, 750.00],
    ["TopMetal1", 1195.48, 850.00],
    ["TopMetal1", 1195.48, 950.00],
    ["TopMetal1", 1195.48, 1050.00],
    ["TopMetal1", 1195.48, 1150.00],
    ["TopMetal1", 1195.48, 1250.00],
    ["TopMetal1", 1195.48, 1350.00],
    ["TopMetal1", 1195.48, 1450.00],
    ["TopMetal1", 1195.48, 1550.00],
    ["TopMetal1", 1195.48, 1650.00],
    ["TopMetal1", 1271.08, 50.00],
    ["TopMetal1", 1271.08, 150.00],
    ["TopMetal1", 1271.08, 250.00],
    ["TopMetal1", 1271.08, 350.00],
    ["TopMetal1", 1271.08, 450.00],
    ["TopMetal1", 1271.08, 550.00],
    ["TopMetal1", 1271.08, 650.00],
    ["TopMetal1", 1271.08, 750.00],
    ["TopMetal1", 1271.08, 850.00],
    ["TopMetal1", 1271.08, 950.00],
    ["TopMetal1", 1271.08, 1050.00],
    ["TopMetal1", 1271.08, 1150.00],
    ["TopMetal1", 1271.08, 1250.00],
    ["TopMetal1", 1271.08, 1350.00],
    ["TopMetal1", 1271.08, 1450.00],
    ["TopMetal1", 1271.08, 1550.00],
    ["TopMetal1", 1271.08, 1650.00],
    ["TopMetal1", 1346.68, 50.00],
    ["TopMetal1", 1346.68, 150.00],
    ["TopMetal1", 1346.68, 250.00],
    ["TopMetal1", 1346.68, 350.00],
    ["TopMetal1", 1346.68, 450.00],
    ["TopMetal1", 1346.68, 550.00],
    ["TopMetal1", 1346.68, 650.00],
    ["TopMetal1", 1346.68, 750.00],
    ["TopMetal1", 1346.68, 850.00],
    ["TopMetal1", 1346.68, 950.00],
    ["TopMetal1", 1346.68, 1050.00],
    ["TopMetal1", 1346.68, 1150.00],
    ["TopMetal1", 1346.68, 1250.00],
    ["TopMetal1", 1346.68, 1350.00],
    ["TopMetal1", 1346.68, 1450.00],
    ["TopMetal1", 1346.68, 1550.00],
    ["TopMetal1", 1346.68, 1650.00],
    ["TopMetal1", 1422.28, 50.00],
    ["TopMetal1", 1422.28, 150.00],
    ["TopMetal1", 1422.28, 250.00],
    ["TopMetal1", 1422.28, 350.00],
    ["TopMetal1", 1422.28, 450.00],
    ["TopMetal1", 1422.28, 550.00],
    ["TopMetal1", 1422.28, 650.00],
    ["TopMetal1", 1422.28, 750.00],
    ["TopMetal1", 1422.28, 850.00],
    ["TopMetal1", 1422.28, 950.00],
    ["TopMetal1", 1422.28, 1050.00],
    ["TopMetal1", 1422.28, 1150.00],
    ["TopMetal1", 1422.28, 1250.00],
    ["TopMetal1", 1422.28, 1350.00],
    ["TopMetal1", 1422.28, 1450.00],
    ["TopMetal1", 1422.28, 1550.00],
    ["TopMetal1", 1422.28, 1650.00],
    ["TopMetal1", 1497.88, 50.00],
    ["TopMetal1", 1497.88, 150.00],
    ["TopMetal1", 1497.88, 250.00],
    ["TopMetal1", 1497.88, 350.00],
    ["TopMetal1", 1497.88, 450.00],
    ["TopMetal1", 1497.88, 550.00],
    ["TopMetal1", 1497.88, 650.00],
    ["TopMetal1", 1497.88, 750.00],
    ["TopMetal1", 1497.88, 850.00],
    ["TopMetal1", 1497.88, 950.00],
    ["TopMetal1", 1497.88, 1050.00],
    ["TopMetal1", 1497.88, 1150.00],
    ["TopMetal1", 1497.88, 1250.00],
    ["TopMetal1", 1497.88, 1350.00],
    ["TopMetal1", 1497.88, 1450.00],
    ["TopMetal1", 1497.88, 1550.00],
    ["TopMetal1", 1497.88, 1650.00],
    ["TopMetal1", 1573.48, 50.00],
    ["TopMetal1", 1573.48, 150.00],
    ["TopMetal1", 1573.48, 250.00],
    ["TopMetal1", 1573.48, 350.00],
    ["TopMetal1", 1573.48, 450.00],
    ["TopMetal1", 1573.48, 550.00],
    ["TopMetal1", 1573.48, 650.00],
    ["TopMetal1", 1573.48, 750.00],
    ["TopMetal1", 1573.48, 850.00],
    ["TopMetal1", 1573.48, 950.00],
    ["TopMetal1", 1573.48, 1050.00],
    ["TopMetal1", 1573.48, 1150.00],
    ["TopMetal1", 1573.48, 1250.00],
    ["TopMetal1", 1573.48, 1350.00],
    ["TopMetal1", 1573.48, 1450.00],
    ["TopMetal1", 1573.48, 1550.00],
    ["TopMetal1", 1573.48, 1650.00],
    ["TopMetal1", 1649.08, 50.00],
    ["TopMetal1", 1649.08, 150.00],
    ["TopMetal1", 1649.08, 250.00],
    ["TopMetal1", 1649.08, 350.00],
    ["TopMetal1", 1649.08, 450.00],
    ["TopMetal1", 1649.08, 550.00],
    ["TopMetal1", 1649.08, 650.00],
    ["TopMetal1", 1649.08, 750.00],
    ["TopMetal1", 1649.08, 850.00],
    ["TopMetal1", 1649.08, 950.00],
    ["TopMetal1", 1649.08, 1050.00],
    ["TopMetal1", 1649.08, 1150.00],
    ["TopMetal1", 1649.08, 1250.00],
    ["TopMetal1", 1649.08, 1350.00],
    ["TopMetal1", 1649.08, 1450.00],
    ["TopMetal1", 1649.08, 1550.00],
    ["TopMetal1", 1649.08, 1650.00],
    ["TopMetal1", 1724.68, 50.00],
    ["TopMetal1", 1724.68, 150.00],
    ["TopMetal1", 1724.68, 250.00],
    ["TopMetal1", 1724.68, 350.00],
    ["TopMetal1", 1724.68, 450.00],
    ["TopMetal1", 1724.68, 550.00],
    ["TopMetal1", 1724.68, 650.00],
    ["TopMetal1", 1724.68, 750.00],
    ["TopMetal1", 1724.68, 850.00],
    ["TopMetal1", 1724.68, 950.00],
    ["TopMetal1", 1724.68, 1050.00],
    ["TopMetal1", 1724.68, 1150.00],
    ["TopMetal1", 1724.68, 1250.00],
    ["TopMetal1", 1724.68, 1350.00],
    ["TopMetal1", 1724.68, 1450.00],
    ["TopMetal1", 1724.68, 1550.00],
    ["TopMetal1", 1724.68, 1650.00],
    ["TopMetal1", 1800.28, 50.00],
    ["TopMetal1", 1800.28, 150.00],
    ["TopMetal1", 1800.28, 250.00],
    ["TopMetal1", 1800.28, 350.00],
    ["TopMetal1", 1800.28, 450.00],
    ["TopMetal1", 1800.28, 550.00],
    ["TopMetal1", 1800.28, 650.00],
    ["TopMetal1", 1800.28, 750.00],
    ["TopMetal1", 1800.28, 850.00],
    ["TopMetal1", 1800.28, 950.00],
    ["TopMetal1", 1800.28, 1050.00],
    ["TopMetal1", 1800.28, 1150.00],
    ["TopMetal1", 1800.28, 1250.00],
    ["TopMetal1", 1800.28, 1350.00],
    ["TopMetal1", 1800.28, 1450.00],
    ["TopMetal1", 1800.28, 1550.00],
    ["TopMetal1", 1800.28, 1650.00],
    ["TopMetal1", 1875.88, 50.00],
    ["TopMetal1", 1875.88, 150.00],
    ["TopMetal1", 1875.88, 250.00],
    ["TopMetal1", 1875.88, 350.00],
    ["TopMetal1", 1875.88, 450.00],
    ["TopMetal1", 1875.88, 550.00],
    ["TopMetal1", 1875.88, 650.00],
    ["TopMetal1", 1875.88, 750.00],
    ["TopMetal1", 1875.88, 850.00],
    ["TopMetal1", 1875.88, 950.00],
    ["TopMetal1", 1875.88, 1050.00],
    ["TopMetal1", 1875.88, 1150.00],
    ["TopMetal1", 1875.88, 1250.00],
    ["TopMetal1", 1875.88, 1350.00],
    ["TopMetal1", 1875.88, 1450.00],
    ["TopMetal1", 1875.88, 1550.00],
    ["TopMetal1", 1875.88, 1650.00],
    ["TopMetal1", 1951.48, 50.00],
    ["TopMetal1", 1951.48, 150.00],
    ["TopMetal1", 1951.48, 250.00],
    ["TopMetal1", 1951.48, 350.00],
    ["TopMetal1", 1951.48, 450.00],
    ["TopMetal1", 1951.48, 550.00],
    ["TopMetal1", 1951.48, 650.00],
    ["TopMetal1", 1951.48, 750.00],
    ["TopMetal1", 1951.48, 850.00],
    ["TopMetal1", 1951.48, 950.00],
    ["TopMetal1", 1951.48, 1050.00],
    ["TopMetal1", 1951.48, 1150.00],
    ["TopMetal1", 1951.48, 1250.00],
    ["TopMetal1", 1951.48, 1350.00],
    ["TopMetal1", 1951.48, 1450.00],
    ["TopMetal1", 1951.48, 1550.00],
    ["TopMetal1", 1951.48, 1650.00],
    ["TopMetal1", 2027.08, 50.00],
    ["TopMetal1", 2027.08, 150.00],
    ["TopMetal1", 2027.08, 250.00],
    ["TopMetal1", 2027.08, 350.00],
    ["TopMetal1", 2027.08, 450.00],
    ["TopMetal1", 2027.08, 550.00],
    ["TopMetal1", 2027.08, 650.00],
    ["TopMetal1", 2027.08, 750.00],
    ["TopMetal1", 2027.08, 850.00],
    ["TopMetal1", 2027.08, 950.00],
    ["TopMetal1", 2027.08, 1050.00],
    ["TopMetal1", 2027.08, 1150.00],
    ["TopMetal1", 2027.08, 1250.00],
    ["TopMetal1", 2027.08, 1350.00],
    ["TopMetal1", 2027.08, 1450.00],
    ["TopMetal1", 2027.08, 1550.00],
    ["TopMetal1", 2027.08, 1650.00],
    ["TopMetal1", 2102.68, 50.00],
    ["TopMetal1", 2102.68, 150.00],
    ["TopMetal1", 2102.68, 250.00],
    ["TopMetal1", 2102.68, 350.00],
    ["TopMetal1", 2102.68, 450.00],
    ["TopMetal1", 2102.68, 550.00],
    ["TopMetal1", 2102.68, 650.00],
    ["TopMetal1", 2102.68, 750.00],
    ["TopMetal1", 2102.68, 850.00],
    ["TopMetal1", 2102.68, 950.00],
    ["TopMetal1", 2102.68, 1050.00],
    ["TopMetal1", 2102.68, 1150.00],
    ["TopMetal1", 2102.68, 1250.00],
    ["TopMetal1", 2102.68, 1350.00],
    ["TopMetal1", 2102.68, 1450.00],
]
sources.VSS = [
    ["TopMetal1", 23.68, 100.00],
    ["TopMetal1", 23.68, 200.00],
    ["TopMetal1", 23.68, 300.00],
    ["TopMetal1", 23.68, 400.00],
    ["TopMetal1", 23.68, 500.00],
    ["TopMetal1", 23.68, 600.00],
    ["TopMetal1", 23.68, 700.00],
    ["TopMetal1", 23.68, 800.00],
    ["TopMetal1", 23.68, 900.00],
    ["TopMetal1", 23.68, 1000.00],
    ["TopMetal1", 23.68, 1100.00],
    ["TopMetal1", 23.68, 1200.00],
    ["TopMetal1", 23.68, 1300.00],
    ["TopMetal1", 23.68, 1400.00],
    ["TopMetal1", 23.68, 1500.00],
    ["TopMetal1", 23.68, 1600.00],
    ["TopMetal1", 99.28, 100.00],
    ["TopMetal1", 99.28, 200.00],
    ["TopMetal1", 99.28, 300.00],
    ["TopMetal1", 99.28, 400.00],
    ["TopMetal1", 99.28, 500.00],
    ["TopMetal1", 99.28, 600.00],
    ["TopMetal1", 99.28, 700.00],
    ["TopMetal1", 99.28, 800.00],
    ["TopMetal1", 99.28, 900.00],
    ["TopMetal1", 99.28, 1000.00],
    ["TopMetal1", 99.28, 1100.00],
    ["TopMetal1", 99.28, 1200.00],
    ["TopMetal1", 99.28, 1300.00],
    ["TopMetal1", 99.28, 1400.00],
    ["TopMetal1", 99.28, 1500.00],
    ["TopMetal1", 99.28, 1600.00],
    ["TopMetal1", 174.88, 100.00],
    ["TopMetal1", 174.88, 200.00],
    ["TopMetal1", 174.88, 300.00],
    ["TopMetal1", 174.88, 400.00],
    ["TopMetal1", 174.88, 500.00],
    ["TopMetal1", 174.88, 600.00],
    ["TopMetal1", 174.88, 700.00],
    ["TopMetal1", 174.88, 800.00],
    ["TopMetal1", 174.88, 900.00],
    ["TopMetal1", 174.88, 1000.00],
    ["TopMetal1", 174.88, 1100.00],
    ["TopMetal1", 174.88, 1200.00],
    ["TopMetal1", 174.88, 1300.00],
    ["TopMetal1", 174.88, 1400.00],
    ["TopMetal1", 174.88, 1500.00],
    ["TopMetal1", 174.88, 1600.00],
    ["TopMetal1", 250.48, 100.00],
    ["TopMetal1", 250.48, 200.00],
    ["TopMetal1", 250.48, 300.00],
    ["TopMetal1", 250.48, 400.00],
    ["TopMetal1", 250.48, 500.00],
    ["TopMetal1", 250.48, 600.00],
    ["TopMetal1", 250.48, 700.00],
    ["TopMetal1", 250.48, 800.00],
    ["TopMetal1", 250.48, 900.00],
    ["TopMetal1", 250.48, 1000.00],
    ["TopMetal1", 250.48, 1100.00],
    ["TopMetal1", 250.48, 1200.00],
    ["TopMetal1", 250.48, 1300.00],
    ["TopMetal1", 250.48, 1400.00],
    ["TopMetal1", 250.48, 1500.00],
    ["TopMetal1", 250.48, 1600.00],
    ["TopMetal1", 326.08, 100.00],
    ["TopMetal1", 326.08, 200.00],
    ["TopMetal1", 326.08, 300.00],
    ["TopMetal1", 326.08, 400.00],
    ["TopMetal1", 326.08, 500.00],
    ["TopMetal1", 326.08, 600.00],
    ["TopMetal1", 326.08, 700.00],
    ["TopMetal1", 326.08, 800.00],
    ["TopMetal1", 326.08, 900.00],
    ["TopMetal1", 326.08, 1000.00],
    ["TopMetal1", 326.08, 1100.00],
    ["TopMetal1", 326.08, 1200.00],
    ["TopMetal1", 326.08, 1300.00],
    ["TopMetal1", 326.08, 1400.00],
    ["TopMetal1", 326.08, 1500.00],
    ["TopMetal1", 326.08, 1600.00],
    ["TopMetal1", 401.68, 100.00],
    ["TopMetal1", 401.68, 200.00],
    ["TopMetal1", 401.68, 300.00],
    ["TopMetal1", 401.68, 400.00],
    ["TopMetal1", 401.68, 500.00],
    ["TopMetal1", 401.68, 600.00],
    ["TopMetal1", 401.68, 700.00],
    ["TopMetal1", 401.68, 800.00],
    ["TopMetal1", 401.68, 900.00],
    ["TopMetal1", 401.68, 1000.00],
    ["TopMetal1", 401.68, 1100.00],
    ["TopMetal1", 401.68, 1200.00],
    ["TopMetal1", 401.68, 1300.00],
    ["TopMetal1", 401.68, 1400.00],
    ["TopMetal1", 401.68, 1500.00],
    ["TopMetal1", 401.68, 1600.00],
    ["TopMetal1", 477.28, 100.00],
    ["TopMetal1", 477.28, 200.00],
    ["TopMetal1", 477.28, 300.00],
    ["TopMetal1", 477.28, 400.00],
    ["TopMetal1", 477.28, 500.00],
    ["TopMetal1", 477.28, 600.00],
    ["TopMetal1", 477.28, 700.00],
    ["TopMetal1", 477.28, 800.00],
    ["TopMetal1", 477.28, 900.00],
    ["TopMetal1", 477.28, 1000.00],
    ["TopMetal1", 477.28, 1100.00],
    ["TopMetal1", 477.28, 1200.00],
    ["TopMetal1", 477.28, 1300.00],
    ["TopMetal1", 477.28, 1400.00],
    ["TopMetal1", 477.28, 1500.00],
    ["TopMetal1", 477.28, 1600.00],
    ["TopMetal1", 552.88, 100.00],
    ["TopMetal1", 552.88, 200.00],
    ["TopMetal1", 552.88, 300.00],
    ["TopMetal1", 552.88, 400.00],
    ["TopMetal1", 552.88, 500.00],
    ["TopMetal1", 552.88, 600.00],
    ["TopMetal1", 552.88, 700.00],
    ["TopMetal1", 552.88, 800.00],
    ["TopMetal1", 552.88, 900.00],
    ["TopMetal1", 552.88, 1000.00],
    ["TopMetal1", 552.88, 1100.00],
    ["TopMetal1", 552.88, 1200.00],
    ["TopMetal1", 552.88, 1300.00],
    ["TopMetal1", 552.88, 1400.00],
    ["TopMetal1", 552.88, 1500.00],
    ["TopMetal1", 552.88, 1600.00],
    ["TopMetal1", 628.48, 100.00],
    ["TopMetal1", 628.48, 200.00],
    ["TopMetal1", 628.48, 300.00],
    ["TopMetal1", 628.48, 400.00],
    ["TopMetal1", 628.48, 500.00],
    ["TopMetal1", 628.48, 600.00],
    ["TopMetal1", 628.48, 700.00],
    ["TopMetal1", 628.48, 800.00],
    ["TopMetal1", 628.48, 900.00],
    ["TopMetal1", 628.48, 1000.00],
    ["TopMetal1", 628.48, 1100.00],
    ["TopMetal1", 628.48, 1200.00],
    ["TopMetal1", 628.48, 1300.00],
    ["TopMetal1", 628.48, 1400.00],
    ["TopMetal1", 628.48, 1500.00],
    ["TopMetal1", 628.48, 1600.00],
    ["TopMetal1", 704.08, 100.00],
    ["TopMetal1", 704.08, 200.00],
    ["TopMetal1", 704.08, 300.00],
    ["TopMetal1", 704.08, 400.00],
    ["TopMetal1", 704.08, 500.00],
    ["TopMetal1", 704.08, 600.00],
    ["TopMetal1", 704.08, 700.00],
    ["TopMetal1", 704.08, 800.00],
    ["TopMetal1", 704.08, 900.00],
    ["TopMetal1", 704.08, 1000.00],
    ["TopMetal1", 704.08, 1100.00],
    ["TopMetal1", 704.08, 1200.00],
    ["TopMetal1", 704.08, 1300.00],
    ["TopMetal1", 704.08, 1400.00],
    ["TopMetal1", 704.08, 1500.00],
    ["TopMetal1", 704.08, 1600.00],
    ["TopMetal1", 779.68, 100.00],
    ["TopMetal1", 779.68, 200.00],
    ["TopMetal1", 779.68, 300.00],
    ["TopMetal1", 779.68, 400.00],
    ["TopMetal1", 779.68, 500.00],
    ["TopMetal1", 779.68, 600.00],
    ["TopMetal1", 779.68, 700.00],
    ["TopMetal1", 779.68, 800.00],
    ["TopMetal1", 779.68, 900.00],
    ["TopMetal1", 779.68, 1000.00],
    ["TopMetal1", 779.68, 1100.00],
    ["TopMetal1", 779.68, 1200.00],
    ["TopMetal1", 779.68, 1300.00],
    ["TopMetal1", 779.68, 1400.00],
    ["TopMetal1", 779.68, 1500.00],
    ["TopMetal1", 779.68, 1600.00],
    ["TopMetal1", 855.28, 100.00],
    ["TopMetal1", 855.28, 200.00],
    ["TopMetal1", 855.28, 300.00],
    ["TopMetal1", 855.28, 400.00],
    ["TopMetal1", 855.28, 500.00],
    ["TopMetal1", 855.28, 600.00],
    ["TopMetal1", 855.28, 700.00],
    ["TopMetal1", 855.28, 800.00],
    ["TopMetal1", 855.28, 900.00],
    ["TopMetal1", 855.28, 1000.00],
    ["TopMetal1", 855.28, 1100.00],
    ["TopMetal1", 855.28, 1200.00],
    ["TopMetal1", 855.28, 1300.00],
    ["TopMetal1", 855.28, 1400.00],
    ["TopMetal1", 855.28, 1500.00],
    ["TopMetal1", 855.28, 1600.00],
    ["TopMetal1", 930.88, 100.00],
    ["TopMetal1", 930.88, 200.00],
    ["TopMetal1", 930.88, 300.00],
    ["TopMetal1", 930.88, 400.00],
    ["TopMetal1", 930.88, 500.00],
    ["TopMetal1", 930.88, 600.00],
    ["TopMetal1", 930.88, 700.00],
    ["TopMetal1", 930.88, 800.00],
    ["TopMetal1", 930.88, 900.00],
    ["TopMetal1", 930.88, 1000.00],
    ["TopMetal1", 930.88, 1100.00],
    ["TopMetal1", 930.88, 1200.00],
    ["TopMetal1", 930.88, 1300.00],
    ["TopMetal1", 930.88, 1400.00],
    ["TopMetal1", 930.88, 1500.00],
    ["TopMetal1", 930.88, 1600.00],
    ["TopMetal1", 1006.48, 100.00],
    ["TopMetal1", 1006.48, 200.00],
    ["TopMetal1", 1006.48, 300.00],
    ["TopMetal1", 1006.48, 400.00],
    ["TopMetal1", 1006.48, 500.00],
    ["TopMetal1", 1006.48, 600.00],
    ["TopMetal1", 1006.48, 700.00],
    ["TopMetal1", 1006.48, 800.00],
    ["TopMetal1", 1006.48, 900.00],
    ["TopMetal1", 1006.48, 1000.00],
    ["TopMetal1", 1006.48, 1100.00],
    ["TopMetal1", 1006.48, 1200.00],
    ["TopMetal1", 1006.48, 1300.00],
    ["TopMetal1", 1006.48, 1400.00],
    ["TopMetal1", 1006.48, 1500.00],
    ["TopMetal1", 1006.48, 1600.00],
    ["TopMetal1", 1082.08, 100.00],
    ["TopMetal1", 1082.08, 200.00],
    ["TopMetal1", 1082.08, 300.00],
    ["TopMetal1", 1082.08, 400.00],
    ["TopMetal1", 1082.08, 500.00],
    ["TopMetal1", 1082.08, 600.00],
    ["TopMetal1", 1082.08, 700.00],
    ["TopMetal1", 1082.08, 800.00],
    ["TopMetal1", 1082.08, 900.00],
    ["TopMetal1", 1082.08, 1000.00],
    ["TopMetal1", 1082.08, 1100.00],
    ["TopMetal1", 1082.08, 1200.00],
    ["TopMetal1", 1082.08, 1300.00],
    ["TopMetal1", 1082.08, 1400.00],
    ["TopMetal1", 1082.08, 1500.00],
    ["TopMetal1", 1082.08, 1600.00],
    ["TopMetal1", 1157.68, 100.00],
    ["TopMetal1", 1157.68, 200.00],
    ["TopMetal1", 1157.68, 300.00],
    ["TopMetal1", 1157.68, 400.00],
    ["TopMetal1", 1157.68, 500.00],
    ["TopMetal1", 1157.68, 600.00],
    ["TopMetal1", 1157.68, 700.00],
    ["TopMetal1", 1157.68, 800.00],
    ["TopMetal1", 1157.68, 900.00],
    ["TopMetal1", 1157.68, 1000.00],
    ["TopMetal1", 1157.68, 1100.00],
    ["TopMetal1", 1157.68, 1200.00],
    ["TopMetal1", 1157.68, 1300.00],
    ["TopMetal1", 1157.68, 1400.00],
    ["TopMetal1", 1157.68, 1500.00],
    ["TopMetal1", 1157.68, 1600.00],
    ["TopMetal1", 1233.28, 100.00],
    ["TopMetal1", 1233.28, 200.00],
    ["TopMetal1", 1233.28, 300.00],
    ["TopMetal1", 1233.28, 400.00],
    ["TopMetal1", 1233.28, 500.00],
    ["TopMetal1", 1233.28, 600.00],
    ["TopMetal1", 1233.28, 700.00],
    ["TopMetal1", 1233.28, 800.00],
    ["TopMetal1", 1233.28, 900.00],
    ["TopMetal1", 1233.28, 1000.00],
    ["TopMetal1", 1233.28, 1100.00],
    ["TopMetal1", 1233.28, 1200.00],
    ["TopMetal1", 1233.28, 1300.00],
    ["TopMetal1", 1233.28, 1400.00],
    ["TopMetal1", 1233.28, 1500.00],
    ["TopMetal1", 1233.28, 1600.00],
    ["TopMetal1", 1308.88, 100.00],
    ["TopMetal1", 1308.88, 200.00],
    ["TopMetal1", 1308.88, 300.00],
    ["TopMetal1", 1308.88, 400.00],
    ["TopMetal1", 1308.88, 500.00],
    ["TopMetal1", 1308.88, 600.00],
    ["TopMetal1", 1308.88, 700.00],
    ["TopMetal1", 1308.88, 800.00],
    ["TopMetal1", 1308.88, 900.00],
    ["TopMetal1", 1308.88, 1000.00],
    ["TopMetal1", 1308.88, 1100.00],
    ["TopMetal1", 1308.88, 1200.00],
    ["TopMetal1", 1308.88, 1300.00],
    ["TopMetal1", 1308.88, 1400.00],
    ["TopMetal1", 1308.88, 1500.00],
    ["TopMetal1", 1308.88, 1600.00],
    ["TopMetal1", 1384.48, 100.00],
    ["TopMetal1", 1384.48, 200.00],
    ["TopMetal1", 1384.48, 300.00],
    ["TopMetal1", 1384.48, 400.00],
    ["TopMetal1", 1384.48, 500.00],
    ["TopMetal1", 1384.48, 600.00],
    ["TopMetal1", 1384.48, 700.00],
    ["TopMetal1", 1384.48, 800.00],
    ["TopMetal1", 1384.48, 900.00],
    ["TopMetal1", 1384.48, 1000.00],
    ["TopMetal1", 1384.48, 1100.00],
    ["TopMetal1", 1384.48, 1200.00],
    ["TopMetal1", 1384.48, 1300.00],
    ["TopMetal1", 1384.48, 1400.00],
    ["TopMetal1", 1384.48, 1500.00],
    ["TopMetal1", 1384.48, 1600.00],
    ["TopMetal1", 1460.08, 100.00],
    ["TopMetal1", 1460.08, 200.00],
    ["TopMetal1", 1460.08, 300.00],
    ["TopMetal1", 1460.08, 400.00],
    ["TopMetal1", 1460.08, 500.00],
    ["TopMetal1", 1460.08, 600.00],
    ["TopMetal1", 1460.08, 700.00],
    ["TopMetal1", 1460.08, 800.00],
    ["TopMetal1", 1460.08, 900.00],
    ["TopMetal1", 1460.08, 1000.00],
    ["TopMetal1", 1460.08, 1100.00],
    ["TopMetal1", 1460.08, 1200.00],
    ["TopMetal1", 1460.08, 1300.00],
    ["TopMetal1", 1460.08, 1400.00],
    ["TopMetal1", 1460.08, 1500.00],
    ["TopMetal1", 1460.08, 1600.00],
    ["TopMetal1", 1535.68, 100.00],
    ["TopMetal1", 1535.68, 200.00],
    ["TopMetal1", 1535.68, 300.00],
    ["TopMetal1", 1535.68, 400.00],
    ["TopMetal1", 1535.68, 500.00],
    ["TopMetal1", 1535.68, 600.00],
    ["TopMetal1", 1535.68, 700.00],
    ["TopMetal1", 1535.68, 800.00],
    ["TopMetal1", 1535.68, 900.00],
    ["TopMetal1", 1535.68, 1000.00],
    ["TopMetal1", 1535.68, 1100.00],
    ["TopMetal1", 1535.68, 1200.00],
    ["TopMetal1", 1535.68, 1300.00],
    ["TopMetal1", 1535.68, 1400.00],
    ["TopMetal1", 1535.68, 1500.00],
    ["TopMetal1", 1535.68, 1600.00],
    ["TopMetal1", 1611.28, 100.00],
    ["TopMetal1", 1611.28, 200.00],
    ["TopMetal1", 1611.28, 300.00],
    ["TopMetal1", 1611.28, 400.00],
    ["TopMetal1", 1611.28, 500.00],
    ["TopMetal1", 1611.28, 600.00],
    ["TopMetal1", 1611.28, 700.00],
    ["TopMetal1", 1611.28, 800.00],
    ["TopMetal1", 1611.28, 900.00],
    ["TopMetal1", 1611.28, 1000.00],
    ["TopMetal1", 1611.28, 1100.00],
    ["TopMetal1", 1611.28, 1200.00],
    ["TopMetal1", 1611.28, 1300.00],
    ["TopMetal1", 1611.28, 1400.00],
    ["TopMetal1", 1611.28, 1500.00],
    ["TopMetal1", 1611.28, 1600.00],
    ["TopMetal1", 1686.88, 100.00],
    ["TopMetal1", 1686.88, 200.00],
    ["TopMetal1", 1686.88, 300.00],
    ["TopMetal1", 1686.88, 400.00],
    ["TopMetal1", 1686.88, 500.00],
    ["TopMetal1", 1686.88, 600.00],
    ["TopMetal1", 1686.88, 700.00],
    ["TopMetal1", 1686.88, 800.00],
    ["TopMetal1", 1686.88, 900.00],
    ["TopMetal1", 1686.88, 1000.00],
    ["TopMetal1", 1686.88, 1100.00],
    ["TopMetal1", 1686.88, 1200.00],
    ["TopMetal1", 1686.88, 1300.00],
    ["TopMetal1", 1686.88, 1400.00],
    ["TopMetal1", 1686.88, 1500.00],
    ["TopMetal1", 1686.88, 1600.00],
    ["TopMetal1", 1762.48, 100.00],
    ["TopMetal1", 1762.48, 200.00],
    ["TopMetal1", 1762.48, 300.00],
    ["TopMetal1", 1762.48, 400.00],
    ["TopMetal1", 1762.48, 500.00],
    ["TopMetal1", 1762.48, 600.00],
    ["TopMetal1", 1762.48, 700.00],
    ["TopMetal1", 1762.48, 800.00],
    ["TopMetal1", 1762.48, 900.00],
    ["TopMetal1", 1762.48, 1000.00],
    ["TopMetal1", 1762.48, 1100.00],
    ["TopMetal1", 1762.48, 1200.00],
    ["TopMetal1", 1762.48, 1300.00],
    ["TopMetal1", 1762.48, 1400.00],
    ["TopMetal1", 1762.48, 1500.00],
    ["TopMetal1", 1762.48, 1600.00],
    ["TopMetal1", 1838.08, 100.00],
    ["TopMetal1", 1838.08, 200.00],
    ["TopMetal1", 1838.08, 300.00],
    ["TopMetal1", 1838.08, 400.00],
    ["TopMetal1", 1838.08, 500.00],
    ["TopMetal1", 1838.08, 600.00],
    ["TopMetal1", 1838.08, 700.00],
    ["TopMetal1", 1838.08, 800.00],
    ["TopMetal1", 1838.08, 900.00],
    ["TopMetal1", 1838.08, 1000.00],
    ["TopMetal1", 1838.08, 1100.00],
    ["TopMetal1", 1838.08, 1200.00],
    ["TopMetal1", 1838.08, 1300.00],
    ["TopMetal1", 1838.08, 1400.00],
    ["TopMetal1", 1838.08, 1500.00],
    ["TopMetal1", 1838.08, 1600.00],
    ["TopMetal1", 1913.68, 100.00],
    ["TopMetal1", 1913.68, 200.00],
    ["TopMetal1", 1913.68, 300.00],
    ["TopMetal1", 1913.68, 400.00],
    ["TopMetal1", 1913.68, 500.00],
    ["TopMetal1", 1913.68, 600.00],
    ["TopMetal1", 1913.68, 700.00],
    ["TopMetal1", 1913.68, 800.00],
    ["TopMetal1", 1913.68, 900.00],
    ["TopMetal1", 1913.68, 1000.00],
    ["TopMetal1", 1913.68, 1100.00],
    ["TopMetal1", 1913.68, 1200.00],
    ["TopMetal1", 1913.68, 1300.00],
    ["TopMetal1", 1913.68, 1400.00],
    ["TopMetal1", 1913.68, 1500.00],
    ["TopMetal1", 1913.68, 1600.00],
    ["TopMetal1", 1989.28, 100.00],
    ["TopMetal1", 1989.28, 200.00],
    ["TopMetal1", 1989.28, 300.00],
    ["TopMetal1", 1989.28, 400.00],
    ["TopMetal1", 1989.28, 500.00],
    ["TopMetal1", 1989.28, 600.00],
    ["TopMetal1", 1989.28, 700.00],
    ["TopMetal1", 1989.28, 800.00],
    ["TopMetal1", 1989.28, 900.00],
    ["TopMetal1", 1989.28, 1000.00],
    ["TopMetal1", 1989.28, 1100.00],
    ["TopMetal1", 1989.28, 1200.00],
    ["TopMetal1", 1989.28, 1300.00],
    ["TopMetal1", 1989.28, 1400.00],
    ["TopMetal1", 1989.28, 1500.00],
    ["TopMetal1", 1989.28, 1600.00],
    ["TopMetal1", 2019.26, 1600.00],
    ["TopMetal1", 2064.88, 100.00],
    ["TopMetal1", 2064.88, 200.00],
    ["TopMetal1", 2064.88, 300.00],
    ["TopMetal1", 2064.88, 400.00],
    ["TopMetal1", 2064.88, 500.00],
    ["TopMetal1", 2064.88, 600.00],
    ["TopMetal1", 2064.88, 700.00],
    ["TopMetal1", 2064.88, 800.00],
    ["TopMetal1", 2064.88, 900.00],
    ["TopMetal1", 2064.88, 1000.00],
    ["TopMetal1", 2064.88, 1100.00],
    ["TopMetal1", 2064.88, 1200.00],
    ["TopMetal1", 2064.88, 1300.00],
    ["TopMetal1", 2064.88, 1400.00],
    ["TopMetal1", 2064.88, 1500.00],
    ["TopMetal1", 2140.48, 100.00],
    ["TopMetal1", 2140.48, 200.00],
    ["TopMetal1", 2140.48, 300.00],
    ["TopMetal1", 2140.48, 400.00],
    ["TopMetal1", 2140.48, 500.00],
    ["TopMetal1", 2140.48, 600.00],
    ["TopMetal1", 2140.48, 700.00],
    ["TopMetal1", 2140.48, 800.00],
    ["TopMetal1", 2140.48, 900.00],
    ["TopMetal1", 2140.48, 1000.00],
    ["TopMetal1", 2140.48, 1100.00],
    ["TopMetal1", 2140.48, 1200.00],
    ["TopMetal1", 2140.48, 1300.00],
    ["TopMetal1", 2140.48, 1400.00],
    ["TopMetal1", 2140.48, 1500.00],
]
