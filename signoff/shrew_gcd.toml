# Sign-off configuration of revision A
include = "signoff/shrew_gcd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# SRAM address pins (run R29)
[[timing.macro_pin]]
name = ["u_bank*/u_sram/addr0*", "u_store*/u_sram/addr0*", "u_store*/u_sram/addr1*"]
reason = "the SRAM views carry a 0.04 ns slew limit on their address pins, from a typical-only characterization, which no single sky130_fd_sc_hd cell meets at ss: beside the pin with 10 um of wire buf_12 gives 0.061 ns and buf_16 0.066 ns (make sram-pin-slew). Each pin is driven by a buf_16 and two clkinv_16 beside it (flow/sram_pins.tcl), which give 0.037 ns on the same wire and 0.0377 to 0.0402 ns after the repair stage (run R29), at tt and ff 0.027 ns or less, with no margin at ss left for routing. The pins are held to the SDC's limit; the tied mask and port-1 address pins of the banks have tie cells beside them and stay at the view's limit"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; in functional mode scan_en and test_mode are 0"

# Clock-domain crossings (the plan, section Clocks, resets and modes)
[[crossing]]
scheme = "synchroniser"
from = ["u_in_port.u_async_fifo.write_gray", "u_in_port.u_async_fifo.write_binary[4]", "u_in_port.u_async_fifo.read_gray", "u_in_port.u_async_fifo.read_binary[4]"]
reason = "input FIFO pointers, Gray-coded, each through a four-flop synchronizer into the other clock; synthesis shares a pointer's top bit between its binary and Gray registers, which are equal (the write pointer's in every run, the read pointer's too since arrays are mapped to flops first)"

[[crossing]]
scheme = "synchroniser"
from = ["u_in_port.u_async_fifo.write_flag", "u_in_port.u_async_fifo.read_state"]
reason = "the input FIFO's reset handshake: the write side's flag and the read side's state, each through a two-flop synchronizer; a step of read_state changes one bit except the core reset's step from 11 to 00, which the write side reads as the plan states"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_rst_core.u_sync.meta", "u_rst_core.u_sync.q"]
reason = "core_clk reset, asserted asynchronously and released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ch_rst_n"]
to = ["u_in_port.u_rst_channel.u_sync.meta", "u_in_port.u_rst_channel.u_sync.q"]
reason = "ch_clk reset, asserted asynchronously and released through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_in_port.u_async_fifo.storage"]
to = ["u_in_port.u_async_fifo.read_word"]
reason = "input FIFO words, written on ch_clk and read on core_clk only where the synchronized write pointer shows them written"
