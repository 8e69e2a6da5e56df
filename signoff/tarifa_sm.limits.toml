# Tarifa-SM gradient-orientation shape matcher: the specification's limits.
# Level: tarifa_sm (flat block). Clocks: clk (core), ctrl_clk (control port).
# Modes: func (functional and memory BIST), shift (scan shift).
kind = "block"
kit = "ihp-sg13g2"
# Planned size about 31,000 cells; this ceiling is twice that estimate.
cells = 62000

[limits]
# Static drop is linear in current: 1.6% at the power-virus run's average
# power is 2% at 1.25 times that power.
ir_drop_pct = 1.6

[routing]
# Signals on Metal1 to Metal5; the block grid on Metal5 and TopMetal1;
# TopMetal2 belongs to the chip.
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]
# IR drop is signed off on the power-virus run, over its steady window.
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[timing]
# Longest bound on the asynchronous reset input: one core period.
max_delay_ns = 7.14

# Core clock 140 MHz; setup uncertainty 0.21 ns, hold 50 ps.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.143
uncertainty_ns = [0.05, 0.21]

# Control port clock 70 MHz, divided from the core clock outside the block.
[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 14.286
uncertainty_ns = [0.05, 0.21]

# Scan shift 25 MHz on both clock ports.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "*"
period_ns = 7.143
uncertainty_ns = [0.05, 0.21]

# Port budgets in functional mode
# Pixels: the image front end abuts the north edge.
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# Templates and results: the fabric lies across a channel, south edge.
[[timing.port]]
name = ["tpl_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# AXI4-Lite control port on ctrl_clk: 6.4 ns of its 14.3 ns period.
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

# Test port from the chip's test controller, west edge, in every mode.
[[timing.port]]
name = ["test_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Drivers and loads in every mode
[[timing.port]]
name = ["pix_*"]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["tpl_*", "res_*", "s_axi_*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Clock ports from the chip's clock unit.
[[timing.port]]
name = ["clk", "ctrl_clk"]
driver = "sg13g2_buf_8"

# Every other port and mode: the tightest functional budget.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

# Throughput at the planned four pixel lanes: map build scales inversely
# with the lanes; scoring 256 candidates at 32 rotations in 4,096 cycles
# of issue, plus the pipeline.
[[goal]]
figure = "map_cycles_at_4_lanes"
value = "bench_map_cycles * bench_lanes / 4.0"
max = 1100

[[goal]]
figure = "bench_score_cycles"
max = 4112

# All twelve SRAMs placed: 8 x 256x48 and 4 x 256x64.
[[goal]]
figure = "macro_area_um2"
min = 939000

# Outline fixed at RTL freeze: 52% utilization of the frozen netlist with
# scan flops and planned hold cells, 4:1, die 3,685.44 x 937.44 um. That
# die area is the ceiling.
[[goal]]
figure = "die_area_um2"
max = 3455000
