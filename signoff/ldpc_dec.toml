# Sign-off of the LDPC decoder block

include = "signoff/ldpc_dec.limits.toml"
design = "design.json"

# s_axi_aclk is the synchronous divide-by-two of clk, delivered with aligned
# rising edges, and the constraints time the two together
related_clocks = [["clk", "s_axi_aclk"]]

# The build folder; a trial layout elsewhere is judged with -D build=FOLDER
[vars]
build = "build/ldpc_dec"
# Corner of the power and ir checks, which make em-corner-signoff sets
power_corner = "typ_1p20V_25C"

[files]
synth = "$build/synth/ldpc_dec.v"
def = "$build/final/ldpc_dec.def"
gds = "$build/final/ldpc_dec.gds"

# Leave out the deck's extra rules, as at a release of over 10,000 cells
[decks]
extra_rules = false

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/ldpc_dec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_dec_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ldpc_dec_bist.sdc"]

# Input ring and output buffer. The simulation models wrap the kit's
# behavioural arrays, so that the bench can give one macro a defect.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# Rollback buffer
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

# Scan chains
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout flow, which connects scan_in and scan_out"

# Lockup latches between chain segments on different clocks
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches join chain segments on different clocks, as scan stitching places them"

# Register bits that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no register has a field above bit 9, so data bits 31 to 10 and the upper two byte strobes are ignored on write, as the interface says"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func", "bist"]
reason = "asserted asynchronously from outside and released through ldpc_reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers and puts rst_n on every register's reset, s_axi_aresetn then reaching nothing; the tester holds rst_n inactive while shifting"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "clears the TAP controller directly as IEEE 1149.1 expects, so the first TCK edge after release is seen; the test controller releases it with TMS high or TCK held"

# BIST handshake between jtag_tck and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request"]
reason = "BIST request from the TAP into the core clock through ldpc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.done", "u_bist.passed", "u_input_ring.g_bank[*].u_sram.u_compare.fail", "u_output_buffer.u_bank_even.u_compare.fail", "u_output_buffer.u_bank_odd.u_compare.fail", "u_rollback.g_half[*].u_sram.u_compare.fail"]
reason = "BIST done, passed and the sixteen fail flags into the TAP, each bit through its own ldpc_sync stage; passed and the fail flags are final at least four clk cycles before done rises (ldpc_bist.sv asserts that they do not change in the two cycles before it) and stay until rst_n, and the TAP takes them only with the synchronized done bit"

# Power of the sustained workload. The grid is fed through the block's five
# TopMetal2 pins a rail, which stand where the chip's taps reach the block.
[power]
workload = "test=workload"
corner = "$power_corner"
