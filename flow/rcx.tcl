# Extraction rules by corner
# The sign-off extracts the slow corner with sky130A's maximum RC rules
# and the fast corner with its minimum ones, both from the kit's Calibre
# figures. The platform's own rules, which the flow used before, give
# about the nominal capacitance: on the flow's small gcd design 2.00 pF in
# all, against 1.97 nominal, 2.18 maximum and 1.76 minimum (run R24).
# So the flow extracts each corner with the sign-off's rules.
set rcx_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rcx_rules [dict create \
  slow $rcx_rules_dir/rules.openrcx.sky130A.max.calibre \
  fast $rcx_rules_dir/rules.openrcx.sky130A.min.calibre]

# Extracts the design in memory once for each corner into PREFIX_CORNER.spef.
# Extraction changes the routed wires in memory, so it follows any write
# of the database. Two extractions in one session gave the same SPEF as
# two sessions (run R24).
proc extract_corners {prefix} {
  define_process_corner -ext_model_index 0 X
  foreach corner $::corners {
    extract_parasitics -ext_model_file [dict get $::rcx_rules $corner]
    write_spef ${prefix}_$corner.spef
  }
}
