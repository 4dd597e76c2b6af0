# Shrew-GCD: the specification's limits for revision A of the block.
kind = "block"
kit = "sky130hd"

# The specification's size is an estimate of about 36,000 cells; this is a ceiling of twice that.
cells = 72000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
# The specification's SRAM power for IR analysis.
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0, sky130_sram_1kbyte_1rw1r_8x1024_8 = 6.0 }

# Clocks: functional mode at speed, scan shift at 20 MHz on both clocks.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["ch_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["core_clk", "ch_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.36]

# Port budgets, functional mode.
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["stat_*"]
modes = ["func"]
input_ns = [0.0, 6.6]
output_ns = [0.0, 6.6]

# Every other timed port, in either mode (scan ports in shift mode among them).
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Throughput and stage latency, from the workload bench's FIGURE lines.
# The design has one row engine, so the stage limits of 960 and 500 cycles
# for two engines scale by 2 to 1,920 and 1,000 cycles.
[[goal]]
figure = "bench_in_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_stage1_cycles"
max = 1920

[[goal]]
figure = "bench_max_later_stage_cycles"
max = 1000

[[goal]]
figure = "bench_max_pass_start_cycles"
max = 12

# Revision-A outline: 3,329.48 x 2,219.52 um, the 1.5:1 rectangle at 42%
# starting utilization of the frozen netlist.
[[goal]]
figure = "die_area_um2"
min = 7316000
max = 7390000
