// Syndrome powers alpha^(i*p), i = 1, 3, 5, 7, 9, of one flipped row position per cycle.
// Each power is the product of two 16-entry tables on the position nibbles, and all five are
// registered together. The owner bit tells the solver and the writer apart, which share this unit.
module flip_syndrome
  import shrew_gf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_valid,
  input  logic        request_owner,
  input  logic [7:0]  request_position,

  output logic        result_valid,
  output logic        result_owner,
  output logic [39:0] result_value
);

  // alpha^(scale * e) for e = 0..15 at [8*e]
  function automatic logic [127:0] nibble_table(input int scale);
    logic [127:0] table_bits;
    for (int e = 0; e < 16; e++) begin
      table_bits[8 * e +: 8] = gf_alpha_pow(scale * e);
    end
    return table_bits;
  endfunction

  localparam logic [127:0] LOW_POWERS_1 = nibble_table(1);
  localparam logic [127:0] HIGH_POWERS_1 = nibble_table(16);
  localparam logic [127:0] LOW_POWERS_3 = nibble_table(3);
  localparam logic [127:0] HIGH_POWERS_3 = nibble_table(48);
  localparam logic [127:0] LOW_POWERS_5 = nibble_table(5);
  localparam logic [127:0] HIGH_POWERS_5 = nibble_table(80);
  localparam logic [127:0] LOW_POWERS_7 = nibble_table(7);
  localparam logic [127:0] HIGH_POWERS_7 = nibble_table(112);
  localparam logic [127:0] LOW_POWERS_9 = nibble_table(9);
  localparam logic [127:0] HIGH_POWERS_9 = nibble_table(144);

  logic [3:0] low;
  logic [3:0] high;

  assign low = request_position[3:0];
  assign high = request_position[7:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_owner <= 1'b0;
    end else begin
      result_valid <= request_valid;
      result_owner <= request_owner;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      result_value[7:0] <= gf_reduce(gf_clmul(LOW_POWERS_1[8 * low +: 8], HIGH_POWERS_1[8 * high +: 8]));
      result_value[15:8] <= gf_reduce(gf_clmul(LOW_POWERS_3[8 * low +: 8], HIGH_POWERS_3[8 * high +: 8]));
      result_value[23:16] <= gf_reduce(gf_clmul(LOW_POWERS_5[8 * low +: 8], HIGH_POWERS_5[8 * high +: 8]));
      result_value[31:24] <= gf_reduce(gf_clmul(LOW_POWERS_7[8 * low +: 8], HIGH_POWERS_7[8 * high +: 8]));
      result_value[39:32] <= gf_reduce(gf_clmul(LOW_POWERS_9[8 * low +: 8], HIGH_POWERS_9[8 * high +: 8]));
    end
  end

endmodule
