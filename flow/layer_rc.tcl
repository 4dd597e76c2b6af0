# Wire RC by corner for the flow's parasitic estimates (run R26, make rc-correlation)
# Resistance is the RESOVER figure of the sign-off's extraction rules
# (rules.openrcx.sky130A.max.calibre at slow, min.calibre at fast), which
# the extractor applies to every routed micron. Capacitance is the
# extracted wire capacitance per micron of the estimator's own wire, fitted
# by layer over every net of R24's bounded route. It takes in the coupling
# to neighbours and the vias, and it lies within 3% of the extraction's
# figure per micron of detailed-route wire. li1 and met5 carry no signal
# wire, so they get the rules' figures for an isolated wire.
# Units are kOhm and pF per um, kOhm per cut.

# slow corner
set_layer_rc -corner slow -layer li1 -resistance 9.098e-02 -capacitance 9.111e-05
set_layer_rc -corner slow -layer met1 -resistance 1.665e-03 -capacitance 2.044e-04
set_layer_rc -corner slow -layer met2 -resistance 1.665e-03 -capacitance 1.855e-04
set_layer_rc -corner slow -layer met3 -resistance 2.322e-04 -capacitance 2.571e-04
set_layer_rc -corner slow -layer met4 -resistance 2.322e-04 -capacitance 2.143e-04
set_layer_rc -corner slow -layer met5 -resistance 2.416e-05 -capacitance 3.006e-04

# fast corner
set_layer_rc -corner fast -layer li1 -resistance 5.114e-02 -capacitance 7.804e-05
set_layer_rc -corner fast -layer met1 -resistance 9.367e-04 -capacitance 1.659e-04
set_layer_rc -corner fast -layer met2 -resistance 9.367e-04 -capacitance 1.428e-04
set_layer_rc -corner fast -layer met3 -resistance 1.270e-04 -capacitance 2.070e-04
set_layer_rc -corner fast -layer met4 -resistance 1.270e-04 -capacitance 1.740e-04
set_layer_rc -corner fast -layer met5 -resistance 1.436e-05 -capacitance 2.012e-04

# vias
# The extraction takes each cut's resistance from the technology at both
# corners, so these are the same figures.
set_layer_rc -via mcon -resistance 9.249146e-03
set_layer_rc -via via -resistance 4.5e-03
set_layer_rc -via via2 -resistance 3.368786e-03
set_layer_rc -via via3 -resistance 0.376635e-03
set_layer_rc -via via4 -resistance 0.00580e-03

# placement wires
# Without -corner, set_wire_rc takes the technology's own RC rather than
# the figures above, so it is given once for each corner.
foreach corner {slow fast} {
  set_wire_rc -corner $corner -signal -layer met1
  set_wire_rc -corner $corner -clock -layer met3
}
