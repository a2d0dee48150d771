# Reedbuck-TRK derivative S: revision B's limits in a smaller die
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_slew_ns = 0.8

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.06, 0.2]

[[timing.clock]]
name = "clk_samp"
modes = ["func"]
period_ns = 24.43
uncertainty_ns = [0.06, 0.7]

[[timing.clock]]
name = "clk_lnk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.06, 0.6]

# Scan shift at 20 MHz in every domain
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.06, 0.2]

[[timing.clock]]
name = "clk_samp"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.06, 0.7]

[[timing.clock]]
name = "clk_lnk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.06, 0.6]

# Sample interface, against the forwarded clock at the pins
[[timing.port]]
name = "samp_*"
modes = ["func"]
input_ns = [1.0, 10.0]
driver = "sg13g2_buf_8"
against = "pin"

# Host link, system-synchronous, 12 ns clock-to-out into 10 pF
[[timing.port]]
name = "lnk_*"
modes = ["func"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_8"
load_ff = 10000
against = "pin"

# Scan ports in shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [0.0, 38.0]
driver = "sg13g2_buf_8"
load_ff = 10000
against = "pin"

# Four replay passes of one segment
[[goal]]
figure = "bench_replay_cycles"
max = 40920

# Die of the derivative: starting utilization at least 68%
[[goal]]
figure = "die_area_um2"
max = 6130000
