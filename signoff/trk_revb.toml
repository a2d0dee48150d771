# ============================================================================
# trk_revb.toml : sign-off configuration of trk_chip revision B
# ============================================================================

# The locked limits are revision A's. Revision B's hold uncertainty and
# transition limit come from the SDC with TRK_REV = "B" in each mode, and
# the electrical check judges the SDC's limit where it is the tighter.
include = "signoff/trk.limits.toml"
design = "design.json"
patience = 4

# The layout checks read revision B, the last round of flow/revb.mk (variant
# revb), and the frozen check compares it with revision A's final database
# (variant eco). A trial on another flow folder sets build, with source for
# revision A's variant there and variant for the trial's.
[vars]
build   = "build/trk"
variant = "revb"
source  = "eco"
stage   = "6_final"

[files]
synth = "$build/results/ihp-sg13g2/trk/base/1_2_yosys.v"
odb   = "$build/results/ihp-sg13g2/trk/$variant/$stage.odb"
gds   = "$build/results/ihp-sg13g2/trk/$variant/6_finished.gds"

# ----------------------------------------------------------------------------
# Revision A frozen
# ----------------------------------------------------------------------------

[frozen]
start  = "$build/results/ihp-sg13g2/trk/$source/6_final.odb"
keep   = ["clock_tree", "logic", "ports", "pins", "pin_order", "outline", "placement"]
except = ["_62445_"]
reason = "revision B only resizes cells in place and adds buffers on revision A's signed-off layout, whose clock tree, macros, pads, placement and logic stand; the inverter _62445_ steps one site east, to legalize the register beside it that flow/revb_ports.tcl sizes up to hold scan_out[5]'s shift-mode setup at the fast corner to revision A's"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Setup no worse than revision A's in any mode and at any corner: run
# r19-relayout's figures, rounded down to 0.1 ps.
[[goal]]
figure = "setup_slack_ns"
min = 0.1913

[[goal]]
figure = "setup_slack_func_typ_1p20V_25C_ns"
min = 3.0038

[[goal]]
figure = "setup_slack_func_fast_1p32V_m40C_ns"
min = 4.5334

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 3.7230

[[goal]]
figure = "setup_slack_shift_typ_1p20V_25C_ns"
min = 6.7797

[[goal]]
figure = "setup_slack_shift_fast_1p32V_m40C_ns"
min = 8.1955

# Cells added or resized, in percent of revision A's placed cells
[[goal]]
figure = "eco_cells_pct"
value = "100 * (cells_added + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 3.0

# ----------------------------------------------------------------------------
# Corners with the pad libraries
# ----------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/trk.sdc"]
vars = { TRK_MODE = "func", TRK_REV = "B" }

[[mode]]
name = "shift"
sdc = ["constraints/trk.sdc"]
vars = { TRK_MODE = "shift", TRK_REV = "B" }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added in layout; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Ports outside the specification's entries
# ----------------------------------------------------------------------------

# Clock and reset pins are driven like the data pins.
[[timing.port]]
name = ["clk_*", "rst_*"]
driver = "sg13g2_buf_8"

# Scan pins carry no data in functional mode. The specification budgets
# them in shift mode only; at the functional periods the SDC gives them
# 1.5 ns each way, and the board's load.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [1.0, 1.5]
output_ns = [0.0, 1.5]
driver = "sg13g2_buf_8"
load_ff = 10000

# In shift mode the sample and link pins keep their functional budgets.
[[timing.port]]
name = ["samp_*"]
modes = ["shift"]
input_ns = [1.0, 10.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["lnk_*"]
modes = ["shift"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_8"
load_ff = 10000

# ----------------------------------------------------------------------------
# Macro and pad pins
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the SRAM Liberty states max_capacitance 6.4e-14 under a pF unit; its load tables end at 0.064 pF, which the flow holds"

[[timing.macro_pin]]
name = ["pad_lnk_*/pad", "pad_scan_out*/pad"]
reason = "output pads drive the 10 pF board load, beyond their Liberty limit but inside their delay tables"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Synthesis merges each pointer's binary top bit with the Gray top bit, so
# the binary names stand for Gray bits.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_lnk_if.u_rx_fifo.rd_binary[3]", "u_core.u_lnk_if.u_rx_fifo.rd_gray", "u_core.u_lnk_if.u_rx_fifo.wr_binary[3]", "u_core.u_lnk_if.u_rx_fifo.wr_gray", "u_core.u_lnk_if.u_tx_fifo.rd_binary[3]", "u_core.u_lnk_if.u_tx_fifo.rd_gray", "u_core.u_lnk_if.u_tx_fifo.wr_binary[3]", "u_core.u_lnk_if.u_tx_fifo.wr_gray", "u_core.u_samp_capture.u_fifo.wr_binary[2]", "u_core.u_samp_capture.u_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers of the sample FIFO and the two link byte FIFOs, each bit into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_samp_n"]
to = ["u_core.u_clk_rst.u_samp_run_reset.q", "u_core.u_clk_rst.u_samp_run_reset.stage"]
reason = "the sample-domain reset pin, asserted asynchronously and released by the sample-domain synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_clk_rst.u_samp_run_reset.q", "u_core.u_dl_ctrl.core_hold", "u_core.u_lnk_if.core_running"]
reason = "the chip reset, the sample-domain run reset, the core's restart hold and the link's core-running flag assert resets asynchronously and are released through a synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_samp_capture.u_fifo.memory"]
to = ["u_core.u_rpl_path.band_wdata"]
reason = "sample FIFO words, read by the core only when the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_lnk_if.u_tx_fifo.storage"]
to = ["u_core.u_lnk_if.txd_o"]
reason = "transmit FIFO bytes, read in the link domain only when the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_lnk_if.u_rx_fifo.storage"]
reason = "receive FIFO bytes, read in the core only when the synchronized write pointer shows them written"
