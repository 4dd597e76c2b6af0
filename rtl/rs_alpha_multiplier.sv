// Multiplier by the constant alpha^EXPONENT, written as a fixed XOR matrix
module rs_alpha_multiplier
  import shrew_gf_pkg::*;
#(
  parameter int EXPONENT = 1
) (
  input  logic [7:0] value,
  output logic [7:0] product
);

  // Column i is alpha^EXPONENT * x^i
  function automatic logic [63:0] build_matrix();
    logic [63:0] columns;
    for (int i = 0; i < 8; i++) begin
      columns[8 * i +: 8] = gf_mul(gf_alpha_pow(EXPONENT), 8'(1 << i));
    end
    return columns;
  endfunction

  localparam logic [63:0] COLUMNS = build_matrix();

  always_comb begin
    product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (COLUMNS[8 * i +: 8] != 8'h00) begin
        product = product ^ (value[i] ? COLUMNS[8 * i +: 8] : 8'h00);
      end
    end
  end

endmodule
