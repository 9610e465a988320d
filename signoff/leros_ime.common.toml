# ============================================================================
# leros_ime.common.toml : sign-off settings common to the block's configurations
# ============================================================================

include = "signoff/leros_ime.limits.toml"

# Clocks of a fixed phase
related_clocks = [["clk", "lite_clk", "axil_aclk"]]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# ----------------------------------------------------------------------------
# Ports fixed by the interface
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axil_bresp", "axil_rresp", "res_data[124]", "res_data[125]", "res_data[126]", "res_data[127]"]
reason = "every AXI4-Lite response is OKAY, and result bits 127 to 124 are zero"

[[allow]]
what   = "constant_output"
names  = ["res_data[2]", "res_data[3]", "res_data[12]", "res_data[13]", "res_data[22]", "res_data[23]",
          "res_data[32]", "res_data[33]", "res_data[42]", "res_data[43]", "res_data[52]", "res_data[53]",
          "res_data[62]", "res_data[63]", "res_data[72]", "res_data[73]"]
reason = "result vectors come from the integer-pel search, so the two quarter-pel bits of every component are zero"

[[allow]]
what   = "unread_input"
names  = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "registers are word-aligned, so the byte offset within a word is not decoded"

[[allow]]
what   = "unread_input"
names  = ["axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]",
          "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]",
          "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "no writable register is wider than 16 bits, so the upper half-word of a write and its strobes are dropped"

[[allow]]
what   = "unread_input"
names  = ["fv_data[61]", "fv_data[62]", "fv_data[63]"]
reason = "bits 63 to 61 of the final vectors are reserved and ignored"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The specification budgets the scan ports only in shift. In func and mbist
# scan_en is 0 and they carry no data, so they are timed at half the core
# period against the mean clock arrival, as the constraints set them.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.3335]
output_ns = [0.0, 3.3335]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by place"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "axil_aresetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift the resets are timed as data"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axil_aresetn"]
reason = "asynchronous resets, released through the reset synchronizers of clock_reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.request_q"]
reason = "MBIST request level from tck, two flops on clk in the MBIST controller"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist_ctrl.done_q", "u_mbist_ctrl.refused_q"]
reason = "MBIST done and refused from clk, two flops on tck in the TAP"

[[crossing]]
scheme = "qualified"
from   = ["u_collar_*.fail_q", "u_collar_*.first_addr_q"]
reason = "fail bits and first addresses hold while done is set, and the TAP takes them only under the synchronized done"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The chip feeds each rail at the ends of its three TopMetal1 trunks, at about
# W/6, W/2 and 5W/6 on the north and south edges.

[power]
mode = "func"

[power.sources]
VDD = [
    ["TopMetal1",  471.49,    5.00], ["TopMetal1", 1329.57,    5.00], ["TopMetal1", 2187.65,    5.00],
    ["TopMetal1",  471.49, 1620.40], ["TopMetal1", 1329.57, 1620.40], ["TopMetal1", 2187.65, 1620.40],
]
VSS = [
    ["TopMetal1",  461.49,    5.00], ["TopMetal1", 1319.57,    5.00], ["TopMetal1", 2177.65,    5.00],
    ["TopMetal1",  461.49, 1620.40], ["TopMetal1", 1319.57, 1620.40], ["TopMetal1", 2177.65, 1620.40],
]
