#!/bin/bash
# ECO parasitics probe on the flow's own small design, gcd on sky130hd.
# Builds it to a routed database in build/probe/gcd with the flow's stock
# settings, extracts it, and runs scripts/eco_parasitics_probe.tcl with
# no parasitics source, which must fail, and with the placement source,
# which must pass. It also prints the total extracted capacitance with the
# platform's rules and with sky130A's nominal, maximum and minimum ones. Usage: scripts/eco_parasitics_probe.sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/probe/gcd
platform=$FLOW_HOME/platforms/sky130hd
results=$work/results/sky130hd/gcd/base
mkdir -p "$work"
cd "$work" || exit 1
if [ ! -f "$results/5_route.odb" ] || [ ! -f "$results/5_route.sdc" ]; then
  make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$FLOW_HOME/designs/sky130hd/gcd/config.mk" \
    WORK_HOME="$work" NUM_CORES=2 "$results/5_route.odb" "$results/5_route.sdc" >flow.log 2>&1 ||
    { tail -n 20 flow.log; echo "probe: the gcd flow failed"; exit 1; }
fi
cat >extract.tcl <<TCL
read_db $results/5_route.odb
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/route.spef
TCL
openroad -no_init -threads 1 -exit extract.tcl >extract.log 2>&1 ||
  { tail -n 20 extract.log; echo "probe: extraction failed"; exit 1; }
# extraction rules: total capacitance of the routed design with the
# platform's rules and with sky130A's nominal, maximum and minimum ones
rules_dir=$PDK_ROOT/sky130A/libs.tech/openlane
for rules in $platform/rcx_patterns.rules $rules_dir/rules.openrcx.sky130A.nom.calibre \
    $rules_dir/rules.openrcx.sky130A.max.calibre $rules_dir/rules.openrcx.sky130A.min.calibre; do
  sed -e "s#-ext_model_file [^ ]*#-ext_model_file $rules#" -e "s#$work/route.spef#$work/rules.spef#" \
    extract.tcl >extract_rules.tcl
  openroad -no_init -threads 1 -exit extract_rules.tcl >extract_rules.log 2>&1 ||
    { tail -n 20 extract_rules.log; echo "probe: extraction with $rules failed"; exit 1; }
  awk -v rules="$(basename "$rules")" '/^\*D_NET/ { total += $3; nets++ }
    END { if (!nets) exit 1; printf "probe: %s, %d nets, %.3f pF in all\n", rules, nets, total }' \
    rules.spef || { echo "probe: no net in the SPEF of $rules"; exit 1; }
done
export DB=$results/5_route.odb SDC=$results/5_route.sdc SPEF=$work/route.spef PLATFORM=$platform
export LIB=$platform/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
status=0
for source in none placement; do
  SOURCE=$source openroad -no_init -threads 1 -exit "$root/scripts/eco_parasitics_probe.tcl" >probe_$source.log 2>&1
  rc=$?
  grep -E "^probe|Wire capacitance|Error" probe_$source.log
  if [ $source = none ] && ! grep -q "more drivers without parasitics" probe_$source.log; then
    echo "probe: with no parasitics source the repair was expected to leave nets without parasitics"; status=1
  fi
  if [ $source = placement ] && [ $rc -ne 0 ]; then
    echo "probe: with the placement source the repair left nets without parasitics"; status=1
  fi
done
[ $status -eq 0 ] && echo "probe: passed (no source fails, placement source passes)"
exit $status
