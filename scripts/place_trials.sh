#!/bin/sh
# Global placement trials and their table, in build/trials
# Usage: scripts/place_trials.sh [TRIAL...], then scripts/place_trials.sh table
# (scripts/place_trials.sh spread TRIAL... measures a trial again).
# Each trial starts from build/flow/3_pdn.odb and takes about 3 minutes on
# four threads. Two shells can run disjoint trials side by side.
set -e
cd "$(dirname "$0")/.."
out=build/trials
mkdir -p "$out"

# name: stitch density routability
# The quick-stitched trials at 0.5 and over ran past 15 minutes without
# converging and were stopped.
trials="
flow       quick 0.38 1
stitch_after after 0.38 1
d050       quick 0.50 1
d060       quick 0.60 1
d070       quick 0.70 1
no_inflate quick 0.38 0
after_d050 after 0.50 1
after_d060 after 0.60 1
after_d070 after 0.70 1
chains_quick split 0.38 1
after_plain after 0.38 0
"

prefixes='g_engine\[0\].u_engine.u_flip_syndrome/ u_stage_sequencer/ u_bank_switch/'

measure() {
  name=$1
  for prefix in $prefixes; do
    UNIT_DB=$out/$name.odb UNIT_PREFIX=$prefix openroad -no_init -threads 1 -exit \
      scripts/report_unit_placement.tcl
  done >"$out/$name.units.log" 2>&1
  measure_spread "$name"
}

measure_spread() {
  UNIT_DB=$out/$1.odb openroad -no_init -threads 1 -exit scripts/report_place_spread.tcl \
    >"$out/$1.spread.log" 2>&1
  grep -q "^spread: bank switch" "$out/$1.spread.log"
}

# The first unit's centroid, and its mean distance to the pins of the cells
# that it shares small nets with, weighted by their pin count.
table_row() {
  name=$1
  settings=$(echo "$trials" | awk -v name="$name" '$1 == name {print $2, $3, ($4 ? "routability" : "plain")}')
  awk -v name="$name" -v settings="$settings" '
    /^unit / && !done {unit = 1; x = $(NF - 1); y = $NF; next}
    /^unit / {unit = 0}
    /connects to/ && unit {
      n = $(NF - 4); cx = $(NF - 1); cy = $NF
      pins += n; sum += n * sqrt((cx - x) ^ 2 + (cy - y) ^ 2)
      done = 1
    }
    /^spread: hpwl/ {hpwl = $3; chain = $(NF - 1)}
    /^spread: sequencer all/ {north = $NF}
    /^spread: bank switch/ {bank = $(NF - 7)}
    /GPL-1014/ {inflation = $NF; gsub(/[()]/, "", inflation)}
    END {
      if (pins == 0 || hpwl == "" || bank == "" || inflation == "") {print name ": incomplete" > "/dev/stderr"; exit 1}
      printf "%-13s %-23s %5.0f %5.0f %6.0f %7s %6s %6s %5.0f %8s\n", name, settings, x, y, sum / pins, hpwl, chain, north, bank, inflation
    }' "$out/$name.units.log" "$out/$name.spread.log" "$out/$name.log"
}

if [ "$1" = spread ]; then
  shift
  for name in "$@"; do
    measure_spread "$name"
  done
  exit 0
fi

if [ "$1" = table ]; then
  printf "%-13s %-23s %5s %5s %6s %7s %6s %6s %5s %8s\n" trial "stitch density mode" x y reach hpwl_m chain seq_n bank inflated
  shift
  for name in ${*:-$(echo "$trials" | awk 'NF {print $1}')}; do
    if [ -f "$out/$name.spread.log" ]; then
      table_row "$name"
    fi
  done
  exit 0
fi

for name in ${*:-$(echo "$trials" | awk 'NF {print $1}')}; do
  set -- $(echo "$trials" | awk -v name="$name" '$1 == name {print $2, $3, $4}')
  if [ $# -ne 3 ]; then
    echo "place trials: no trial $name" >&2
    exit 1
  fi
  PLACE_TRIAL_DB=$out/$name.odb PLACE_TRIAL_STITCH=$1 PLACE_TRIAL_DENSITY=$2 \
    PLACE_TRIAL_ROUTABILITY=$3 \
    openroad -no_init -threads 4 -exit scripts/place_trial.tcl >"$out/$name.log" 2>&1 ||
    { tail -n 20 "$out/$name.log"; exit 1; }
  measure "$name"
  table_row "$name"
done
