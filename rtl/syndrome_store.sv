// Syndrome store: one 1024 x 8 SRAM, writes on port 0 and reads on port 1
module syndrome_store (
  input  logic       clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       write_enable,
  input  logic [9:0] write_address,
  input  logic [7:0] write_data,
  input  logic       read_enable,
  input  logic [9:0] read_address,
  output logic [7:0] read_data
);

  logic deselect;
  logic write_select_n;
  logic read_select_n;

  // deselected during scan shift
  assign deselect       = test_mode & scan_en;
  assign write_select_n = ~write_enable | deselect;
  assign read_select_n  = ~read_enable | deselect;

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_sram (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (1'b1),
    .addr0  (write_address),
    .din0   (write_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout0  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
