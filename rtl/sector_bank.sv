// Sector buffer bank: one 512 x 32 SRAM, port 0 only
module sector_bank (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic select_n;
  logic write_n;

  // deselected during scan shift
  assign select_n = ~enable | (test_mode & scan_en);
  assign write_n  = ~write;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (4'b1111),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (read_data),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout1  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

endmodule
