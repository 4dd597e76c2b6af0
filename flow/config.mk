# OpenROAD-flow-scripts settings, synthesis only
PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
VIEWS ?= $(PROJECT)/build/views

export DESIGN_NAME ?= shrew_gcd
export DESIGN_NICKNAME ?= $(DESIGN_NAME)
export PLATFORM = sky130hd

# sources
export VERILOG_FILES = $(PROJECT)/rtl/shrew_gf_pkg.sv \
  $(filter-out %/shrew_gf_pkg.sv,$(sort $(wildcard $(PROJECT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM views, run-time copies
export ADDITIONAL_LEFS = $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  $(VIEWS)/sky130_sram_1kbyte_1rw1r_8x1024_8.lef
export ADDITIONAL_LIBS = $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
  $(VIEWS)/sky130_sram_1kbyte_1rw1r_8x1024_8.lib

# hierarchy
# Units keep their boundaries, so equal pipeline registers of the two
# engines are not merged into one flop that serves the whole die. Wrappers
# keep theirs, so synchronizer and clock gate cells stay where scan and the
# SDC find them.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export SYNTH_CANONICALIZE_TCL = $(PROJECT)/flow/synth_keep.tcl

# mapping for the 12 ns clock
# Without the platform's adder cells and the generic ABC pass, adders become
# gates that ABC can restructure. On this design the speed script gives
# about two thirds of the area script's cells (75,000 against 115,000 for
# the block), most of the difference in the RS decoder's XOR sums.
export ABC_AREA = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12000
