# Global placement with scan chain stitching
source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/3_pdn.odb
source flow/layer_rc.tcl

# constraints
# A constraint that names nothing stops the flow.
# The SRAM budget's derate of 2.20 draws STA-0469 (a factor above 2.0),
# which is meant.
tee -variable sdc_log [list read_sdc $sdc]
foreach line [split $sdc_log \n] {
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line] && ![string match {*STA-0469*} $line]} {
    error "constraints: $line"
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source flow/sram_edges.tcl

# placement
global_placement -routability_driven -density $place_density

# chain order
# Chains are stitched on the full placement. Stitched on the quick initial
# placement, where the flops stand in no useful order, their wires tied far
# cells together, and the full placement then spread the units apart and
# inflated the cells by 76% for routability (run R27).
source flow/stitch.tcl
write_db $build/4_1_global.odb

