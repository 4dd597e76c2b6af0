# Scan shift mode

# clocks
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name ch_clk -period 50.0 [get_ports ch_clk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# scan_en is 1 while shifting, which connects the chains and opens the
# clock gates.
set_case_analysis 1 [get_ports scan_en]
# test_mode is 1 in every test, which passes the reset pins straight to the
# registers and, with scan_en, deselects the SRAMs.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

source /opt/signoff/sdc.tcl
set channel [at_mean_arrival ch_clk]
set core [at_mean_arrival core_clk]

# channel input
set_input_delay {*}$channel -max 20.0 [get_ports {in_valid in_last in_data[*]}]
set_input_delay {*}$channel -min 0.0 [get_ports {in_valid in_last in_data[*]}]
set_output_delay {*}$channel -max 20.0 [get_ports in_ready]
set_output_delay {*}$channel -min 0.0 [get_ports in_ready]

# host DMA output
set_input_delay {*}$core -max 20.0 [get_ports out_ready]
set_input_delay {*}$core -min 0.0 [get_ports out_ready]
set_output_delay {*}$core -max 20.0 [get_ports {out_valid out_last out_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {out_valid out_last out_data[*]}]

# firmware status
set_input_delay {*}$core -max 20.0 [get_ports stat_ready]
set_input_delay {*}$core -min 0.0 [get_ports stat_ready]
set_output_delay {*}$core -max 20.0 [get_ports {stat_valid stat_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {stat_valid stat_data[*]}]

# scan chains, chain 0 on ch_clk
set core_chains [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$channel -max 20.0 [get_ports {scan_in[0]}]
set_input_delay {*}$channel -min 0.0 [get_ports {scan_in[0]}]
set_input_delay {*}$core -max 20.0 $core_chains
set_input_delay {*}$core -min 0.0 $core_chains
set core_chains [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$channel -max 20.0 [get_ports {scan_out[0]}]
set_output_delay {*}$channel -min 0.0 [get_ports {scan_out[0]}]
set_output_delay {*}$core -max 20.0 $core_chains
set_output_delay {*}$core -min 0.0 $core_chains

# test controls
set_input_delay {*}$core -max 20.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
