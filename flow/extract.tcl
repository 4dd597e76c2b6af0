# Parasitics of the bounded route
# Extraction changes the routed wires in memory, which the detailed router
# then rejects (DRT-1010, non-orthogonal wires), so it runs in a session of
# its own and the ECO stage reads the SPEF, one for each corner.
source flow/settings.tcl
source flow/rcx.tcl

read_db $build/5_route.odb
extract_corners $build/5_route
