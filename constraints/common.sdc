# Settings shared by both modes

# port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# slew limit
# The SRAM views limit address and mask pins to 0.04 ns, which stops
# repair_design at ss (RSZ-0090), so the flow's copy of the views holds
# them to 0.5 ns. flow/sram_pins.tcl drives them from cells beside the
# pins, and sign-off judges them at the views' own 0.04 ns.
set_max_transition 1.5 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only: 10% early and late on their arcs, the
# margin of an instance with only a typical view, and the plan's budget of
# twice the typical value on top of it for the late arcs and the setup
# checks at their pins (Shrew-GCD plan, section Memories).
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 2.20 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_check 2.20 [get_lib_cells */sky130_sram_*]

# clock domain crossings
# Every crossing is bounded to one period of the receiving clock, without
# clock latency, and has no hold check since the clocks are unrelated.
set core_period [get_property [get_clocks core_clk] period]
set channel_period [get_property [get_clocks ch_clk] period]

# Gray write pointer: one bit changes per push, so a late bit delays the count by a cycle at most
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ch_clk] -to [get_pins *u_sync_write_pointer*meta*/D]
# Gray write pointer, unrelated clocks
set_false_path -hold -from [get_clocks ch_clk] -to [get_pins *u_sync_write_pointer*meta*/D]

# Gray read pointer: one bit changes per pop, so a late bit delays the count by a cycle at most
set_max_delay $channel_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins *u_sync_read_pointer*meta*/D]
# Gray read pointer, unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_pins *u_sync_read_pointer*meta*/D]

# Write flag: a level that changes again only after the read side has answered
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ch_clk] -to [get_pins *u_sync_write_flag*meta*/D]
# Write flag, unrelated clocks
set_false_path -hold -from [get_clocks ch_clk] -to [get_pins *u_sync_write_flag*meta*/D]

# Read state: Gray steps that wait for the write side, and a jump to IDLE that the write side filters
set_max_delay $channel_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins *u_sync_read_state*meta*/D]
# Read state, unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_pins *u_sync_read_state*meta*/D]

# FIFO words: the read side takes an entry only after the synchronized write pointer covers it, so the word is stable by then
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ch_clk] -to [get_pins *u_async_fifo*read_word*/D]
# FIFO words, unrelated clocks
set_false_path -hold -from [get_clocks ch_clk] -to [get_pins *u_async_fifo*read_word*/D]

# resets
# The reset pins are asynchronous to both clocks. Assertion acts at once and
# release passes a synchronizer, so the wire to each core_clk register is
# bounded to a period of core_clk.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ch_rst_n}] -to [get_clocks core_clk]
# Likewise for the ch_clk registers, with a period of ch_clk
set_max_delay $channel_period -ignore_clock_latency -from [get_ports {core_rst_n ch_rst_n}] -to [get_clocks ch_clk]
# Reset release is synchronized, so no removal check applies at the pins.
set_false_path -hold -from [get_ports {core_rst_n ch_rst_n}]
