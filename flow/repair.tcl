# Port buffers, design repair and legalization
# This stage runs on one thread. With four, repair_design stalled for over
# half an hour in the delay calculator's hand-offs for every repaired net.
source flow/settings.tcl

# Placement repairs slew, capacitance, fanout and setup at the slow corner.
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/4_1_global.odb
source flow/layer_rc.tcl
read_sdc $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SRAM pins
source flow/sram_pins.tcl

# ports and repair
# buffer_ports leaves out test_mode, which is held by case analysis.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name test_mode_buffer -net_name test_mode_buffered \
  -net [[[[ord::get_db_block] findBTerm test_mode] getNet] getName]
# The SRAM outputs allow 27.6 fF, and placement parasitics are only an
# estimate, so capacitance is repaired with a 10% margin.
# scan_en and test_mode are held by case analysis, which keeps repair_design
# off their nets, so both are released while the design is repaired.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The worst paths after repair_design are long wires, which buffering and
# sizing mend, so setup is repaired here with a small margin. Hold waits
# for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer,clone"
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
