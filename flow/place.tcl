# Placement
source flow/settings.tcl

# Placement repairs slew, capacitance and setup, all worst at the slow
# corner. Hold waits for the clock tree.
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/3_pdn.odb
source $platform/setRC.tcl

# constraints
# A constraint that names nothing stops the flow.
tee -variable sdc_log [list read_sdc $sdc]
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $sdc_log problem]} {
  error "constraints: $problem"
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# chain order
# A quick first placement gives the flops the locations that the chains
# are stitched by, and the full placement then sees the chain wires.
global_placement -skip_nesterov_place -density $place_density
source flow/stitch.tcl

# placement
global_placement -routability_driven -density $place_density
write_db $build/4_1_global.odb

# ports and repair
# buffer_ports leaves out test_mode, which is held by case analysis.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name test_mode_buffer -net_name test_mode_buffered \
  -net [[[[ord::get_db_block] findBTerm test_mode] getNet] getName]
# Repair runs on one thread. With four, the delay calculator's hand-offs
# for every repaired net stalled it for over half an hour, where one thread
# takes a few minutes.
estimate_parasitics -placement
set threads [ord::thread_count]
ord::set_thread_count 1
repair_design
ord::set_thread_count $threads
detailed_placement
global_connect
estimate_parasitics -placement
source flow/checks.tcl

# timing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build/4_place.odb
