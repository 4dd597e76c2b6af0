# Input FIFO reset handshake test, included by the top Makefile

FIFO_RTL ?= rtl
FIFO_SOURCES ?= $(FIFO_RTL)/async_fifo.sv
FIFO_BUILD := build/fifo
FIFO_BENCH := $(FIFO_BUILD)/async_fifo_tb.vvp

# clock ratios, the real one first
FIFO_RUNS := real real_seed2 fast_write near_equal fast_read
FIFO_ARGS_real := +write_period=20 +read_period=12 +seed=1
FIFO_ARGS_real_seed2 := +write_period=20 +read_period=12 +seed=2
FIFO_ARGS_fast_write := +write_period=7 +read_period=19 +seed=3
FIFO_ARGS_near_equal := +write_period=12.4 +read_period=12 +seed=4
FIFO_ARGS_fast_read := +write_period=30 +read_period=5 +seed=5

.PHONY: fifo-test fifo-compile $(FIFO_RUNS:%=fifo-run-%)

fifo-test: $(FIFO_RUNS:%=fifo-run-%)

# The bench's own sync_chain replaces the one in rtl/.
fifo-compile:
	mkdir -p $(FIFO_BUILD)
	iverilog -g2012 -o $(FIFO_BENCH) -s async_fifo_tb $(FIFO_SOURCES) tb/metastable_sync_chain.sv tb/async_fifo_tb.sv

$(FIFO_RUNS:%=fifo-run-%): fifo-run-%: fifo-compile
	vvp -n $(FIFO_BENCH) $(FIFO_ARGS_$*) >$(FIFO_BUILD)/$*.log 2>&1; status=$$?; \
	grep -E 'FIFO TEST|resets|written' $(FIFO_BUILD)/$*.log | sed 's/^/$*: /'; \
	test $$status -eq 0 && grep -q '^FIFO TEST PASS' $(FIFO_BUILD)/$*.log
