# Sign-off of the LDPC decoder block, release 1.4 ECO

include = "signoff/ldpc_dec.limits.toml"
design = "design.json"

# s_axi_aclk is the synchronous divide-by-two of clk, delivered with aligned
# rising edges, and the constraints time the two together
related_clocks = [["clk", "s_axi_aclk"]]

# The synthesized netlist of the mended RTL, which the ECO is compared with,
# release 1.3 rebuilt from its own commit as the start, and the ECO's own
# build as the layout
[vars]
build = "build/ldpc_dec"
start = "build/release-1.3/build/ldpc_dec_eco3"
eco = "build/ldpc_dec_eco4"
# Corner of the power and ir checks, which make em-corner-signoff sets
power_corner = "typ_1p20V_25C"

[files]
synth = "$build/synth/ldpc_dec.v"
def = "$eco/final/ldpc_dec.def"
gds = "$eco/final/ldpc_dec.gds"

# Routed database of release 1.3, which the ECO starts from. The BIST
# request and status mends are made in metal on spare cells, so every cell
# keeps its place and the logic changes.
[frozen]
start = "$start/final/ldpc_dec.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "a metal-only change on the spare cells of release 1.3: the TAP withdraws the BIST request at Capture-IR, BIST passed is set four cycles before done, and STATUS bit 3 reads passed and done; the logic is not kept, since those three cones change, and equiv compares the layout with the synthesized netlist of the mended RTL"

# Leave out the deck's extra rules, as at a release of over 10,000 cells.
# The fill of the ECO's GDS is held to the kit's density rules.
[decks]
extra_rules = false
density = true

# Slew limit of release 1.1 on every net, which each mode's constraints set
[timing]
max_slew_ns = 1.0

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/ldpc_dec_func.sdc", "eco/ldpc_dec_eco1.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_dec_shift.sdc", "eco/ldpc_dec_eco1.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ldpc_dec_bist.sdc", "eco/ldpc_dec_eco1.sdc"]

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

# Setup margin of release 1.1 at the slow corner, in the functional and
# BIST modes, for the chip's own wiring and clock uncertainty
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.20

[[goal]]
figure = "setup_slack_bist_slow_1p08V_125C_ns"
min = 0.20

# Hold margin of release 1.1 at the fast corner, in every mode
[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.10

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.10

[[goal]]
figure = "hold_slack_bist_fast_1p32V_m40C_ns"
min = 0.10

# Power at peak load, 5% below release 1.2's 222.29 mW
[[goal]]
figure = "power_mw"
max = 211.0
