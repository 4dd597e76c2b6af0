#!/bin/sh
# Run-time copies of the SRAM views for the flow
set -eu

source_dir="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros"
out_dir="${1:-build/views}"
python="${PYTHON_EXE:-python3}"
mkdir -p "$out_dir"

for name in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
  # The address and mask pins carry a 0.04 ns limit that no driver meets at
  # the slow corner. The copy holds them to 0.5 ns, the views' default.
  sed 's/max_transition *: *0\.04 *;/max_transition : 0.5 ;/' "$source_dir/lib/${name}_TT_1p8V_25C.lib" >"$out_dir/$name.lib"

  # The LEF states no antenna values, so the router would leave nets into the
  # macro unprotected. Each input gets the gate area of a small cell.
  sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' "$source_dir/lef/$name.lef" >"$out_dir/$name.antenna.lef"

  # The LEF's obstructions stop short of the pin stubs on met3 and met4, so
  # the copy gets obstructions over every piece of the GDS metal that its
  # pins and obstructions leave open.
  "$python" scripts/sram_obs.py cover "$out_dir/$name.antenna.lef" "$source_dir/gds/$name.gds" "$out_dir/$name.lef"
  rm "$out_dir/$name.antenna.lef"
done
