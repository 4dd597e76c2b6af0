# Wire RC by corner for the flow's parasitic estimates (run R26, make rc-correlation)
# Resistance is the RESOVER figure of the sign-off's extraction rules
# (rules.openrcx.sky130A.max.calibre at slow, min.calibre at fast), which
# the extractor applies to every routed micron. Capacitance is the
# extracted wire capacitance per micron of the estimator's own wire on R24's
# bounded route, fitted by layer in ratios over the nets of 10 fF or more,
# so that each of them counts alike. It takes in the coupling to neighbours
# and the vias. A fit in fF, led by the longest nets, gave up to 11% more
# on met1 and left the estimate 0.68 ns pessimistic at slow. li1 and met5
# carry no signal wire, so they get the rules' figures for an isolated wire.

# figures by corner
# layer: resistance in kOhm/um, capacitance in pF/um
set layer_rc_figures {
  slow {
    li1  {9.098e-02 9.111e-05}
    met1 {1.665e-03 1.836e-04}
    met2 {1.665e-03 1.721e-04}
    met3 {2.322e-04 2.514e-04}
    met4 {2.322e-04 2.175e-04}
    met5 {2.416e-05 3.006e-04}
  }
  fast {
    li1  {5.114e-02 7.804e-05}
    met1 {9.367e-04 1.520e-04}
    met2 {9.367e-04 1.338e-04}
    met3 {1.270e-04 2.029e-04}
    met4 {1.270e-04 1.763e-04}
    met5 {1.436e-05 2.012e-04}
  }
}

# vias in kOhm per cut
# The extraction takes each cut's resistance from the technology at both
# corners, so these are the same figures.
set_layer_rc -via mcon -resistance 9.249146e-03
set_layer_rc -via via -resistance 4.5e-03
set_layer_rc -via via2 -resistance 3.368786e-03
set_layer_rc -via via3 -resistance 0.376635e-03
set_layer_rc -via via4 -resistance 0.00580e-03

# layers and placement wires
# Without -corner, set_wire_rc takes the technology's own RC rather than
# the corners' figures, so it is given for each corner. A stage that reads
# one set of libraries without define_corners (placement, repair, views)
# gets the figures of rc_corner, the slow corner unless the stage sets it.
if {[sta::find_scene slow] ne "NULL" && [sta::find_scene fast] ne "NULL"} {
  foreach rc_figures_corner {slow fast} {
    dict for {layer figures} [dict get $layer_rc_figures $rc_figures_corner] {
      lassign $figures resistance capacitance
      set_layer_rc -corner $rc_figures_corner -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -corner $rc_figures_corner -signal -layer met1
    set_wire_rc -corner $rc_figures_corner -clock -layer met3
  }
} else {
  set rc_figures_corner [expr {[info exists rc_corner] ? $rc_corner : "slow"}]
  dict for {layer figures} [dict get $layer_rc_figures $rc_figures_corner] {
    lassign $figures resistance capacitance
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -layer met1
  set_wire_rc -clock -layer met3
}
