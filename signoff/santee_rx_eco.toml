# ------------------------------------------------------------------
# santee_rx_eco.toml
# Sign-off configuration of the ZC_INVERT metal-only ECO
# ------------------------------------------------------------------

include  = "signoff/santee_rx.limits.toml"
name     = "santee_rx-eco"
design   = "designs/santee_rx_eco.json"
patience = 4

[files]
synth = "build/eco/synth/santee_rx.v"
def   = "build/eco/santee_rx.def"
gds   = "build/eco/santee_rx.gds"

# ------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------

# Spare cells take the change where they stand and the new wires stay on
# the signal layers, so the cells, the grid's top layers and their fill
# hold as frozen
[frozen]
start  = "build/flow/final/santee_rx.def"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "metal-only ECO that wires spare cells for the ZC_INVERT bit of CONTROL"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ------------------------------------------------------------------
# Inserted test logic
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

# ------------------------------------------------------------------
# Ports that the locked limits leave out
# ------------------------------------------------------------------

# Functional ports keep their budgets while the core clock shifts scan
[[timing.port]]
name     = "afe*"
modes    = ["shift"]
input_ns = [0.0, 3.3]
driver   = "sg13g2_buf_2"
load_ff  = 10

[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver    = "sg13g2_buf_4"
load_ff   = 50

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver    = "sg13g2_buf_4"
load_ff   = 50

# Scan ports take half the core period from the tester
[[timing.port]]
name      = "scan_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver    = "sg13g2_buf_4"
load_ff   = 20

# scan_en gates scan_out, so the tester drives it 5 ns ahead of scan_in
[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [0.0, 20.0]
driver   = "sg13g2_buf_4"
load_ff  = 20

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Clocks, resets and the test mode are driven like every other input
[[timing.port]]
name    = "clk"
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name    = "tck"
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name    = "rst_n"
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name    = "trst_n"
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name    = "test_mode"
driver  = "sg13g2_buf_4"
load_ff = 10

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# The reset bypass of test_mode makes rst_n a plain input in shift mode
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses rx_reset_sync so that the tester drives the core reset directly during scan"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.sync_stage1", "u_reset_sync.sync_stage2"]
reason = "rst_n is asserted asynchronously and released through rx_reset_sync"

# Test data register bits into clk and BIST status back into tck, each
# through rx_sync under a level handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_ijtag.u_sib_*.start", "u_ijtag.u_sib_*.inject", "u_ijtag.u_sib_*.inject_coupling", "u_mbist_*.done", "u_mbist_*.fail"]
reason = "start and both inject bits are held until done is seen, and fail is read only with done"

# trst_n resets every tck register directly, so the TAP sees the first
# TCK edge after the release
[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "trst_n rises while TMS is held at 1, so the TAP stays in Test-Logic-Reset whichever edge each register sees first"

# ------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------

# The abstract and timing models in views/ against those of make eco-views
[[rebuilt]]
committed = "views/santee_rx_eco/santee_rx.lef"
built     = "build/eco/final/santee_rx.lef"

[[rebuilt]]
committed = "views/santee_rx_eco/santee_rx_*.lib"
built     = "build/eco/final/santee_rx_*.lib"
