# Sign-off of the LDPC decoder block

include = "signoff/ldpc_dec.limits.toml"
design = "design.json"

[files]
synth = "build/ldpc_dec/synth/ldpc_dec.v"
def = "build/ldpc_dec/final/ldpc_dec.def"
gds = "build/ldpc_dec/final/ldpc_dec.gds"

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

# Input ring and output buffer
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Rollback buffer
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan chains
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout flow, which connects scan_in and scan_out"

# Lockup latches between chain segments on different clocks, once chains are stitched
# [[allow]]
# what = "latch"
# names = ["*lockup*"]
# reason = "sg13g2_dllrq_1 lockup latches join chain segments on different clocks"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func", "bist"]
reason = "asserted asynchronously from outside and released through ldpc_reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the raw resets reach every register; the tester holds them inactive while shifting"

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
from = ["u_bist.bist_done"]
reason = "BIST done from the core clock into the TAP through ldpc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bist.bist_result"]
reason = "held from before done rises; the TAP captures it only after the synchronized done"

# Power of the sustained workload, fed at five points per rail on TopMetal2
# at 10, 30, 50, 70 and 90% of the die width and at mid-height. The points are
# for a 4,900 x 1,300 um die and follow the outline.
[power]
workload = "test=workload"
sources.VDD = [["TopMetal2", 490.0, 650.0], ["TopMetal2", 1470.0, 650.0], ["TopMetal2", 2450.0, 650.0], ["TopMetal2", 3430.0, 650.0], ["TopMetal2", 4410.0, 650.0]]
sources.VSS = [["TopMetal2", 490.0, 650.0], ["TopMetal2", 1470.0, 650.0], ["TopMetal2", 2450.0, 650.0], ["TopMetal2", 3430.0, 650.0], ["TopMetal2", 4410.0, 650.0]]
