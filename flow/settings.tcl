# Settings of the physical flow by stage

# files
set build build/flow
if {[info exists ::env(FLOW_BUILD_DIR)]} {
  set build $::env(FLOW_BUILD_DIR)
}
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views build/views
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set macro_lefs [list $views/sky130_sram_2kbyte_1rw1r_32x512_8.lef $views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef]
set macro_libs [list $views/sky130_sram_2kbyte_1rw1r_32x512_8.lib $views/sky130_sram_1kbyte_1rw1r_8x1024_8.lib]
set corners {slow fast}
set slow_libs [list $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib {*}$macro_libs]
set fast_libs [list $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib {*}$macro_libs]
set sdc constraints/func.sdc
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# scan
set scan_chains 8
set channel_chains 1

# floorplan
set utilization 0.42
set aspect_ratio 1.5
set core_margin 10.88
set keepout_fraction 0.125
# Revision-A outline, held since RTL freeze: the height that the rule below
# gave on the synthesized area of run R13. The floorplan stage still prints
# the height that the rule gives on the current netlist.
set outline_height 2219.52
set bank_master sky130_sram_2kbyte_1rw1r_32x512_8
set store_master sky130_sram_1kbyte_1rw1r_8x1024_8
set macro_spacing 60.0
set macro_setback 20.0
set store_offset 0.12
set store_spacing 120.0
set store_halo 20.0
set macro_row_pitch 6.9
set macro_row_offset 0.8
set east_reserve 0.03
set pin_clearance 30.0
set tap_distance 14

# power grid
set supply_net vccd1
set ground_net vssd1
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met5_pitch 27.2

# placement
set signal_layers met1-met4
set clock_layers met3-met4
set supply_layers {met4 met5}
set place_density 0.38
