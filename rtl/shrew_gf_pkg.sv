// GF(2^8) arithmetic, primitive polynomial x^8 + x^4 + x^3 + x^2 + 1
package shrew_gf_pkg;

  localparam logic [8:0] GF_POLY = 9'h11D;

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [14:0] product;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ (15'(a) << i);
      end
    end
    for (int i = 14; i >= 8; i--) begin
      if (product[i]) begin
        product = product ^ (15'(GF_POLY) << (i - 8));
      end
    end
    return product[7:0];
  endfunction

  function automatic logic [7:0] gf_sq(input logic [7:0] a);
    return gf_mul(a, a);
  endfunction

  // alpha^e for a constant e; used to build constant multipliers
  function automatic logic [7:0] gf_alpha_pow(input int e);
    logic [7:0] value;
    int reduced;
    reduced = e % 255;
    if (reduced < 0) begin
      reduced = reduced + 255;
    end
    value = 8'h01;
    for (int i = 0; i < reduced; i++) begin
      value = gf_mul(value, 8'h02);
    end
    return value;
  endfunction

  // Carry-less product, partial products summed as a balanced tree
  function automatic logic [14:0] gf_clmul(input logic [7:0] a, input logic [7:0] b);
    logic [14:0] partial [8];
    logic [14:0] pair [4];
    for (int i = 0; i < 8; i++) begin
      partial[i] = b[i] ? (15'(a) << i) : 15'h0000;
    end
    for (int i = 0; i < 4; i++) begin
      pair[i] = partial[2 * i] ^ partial[2 * i + 1];
    end
    return (pair[0] ^ pair[1]) ^ (pair[2] ^ pair[3]);
  endfunction

  // alpha^8 to alpha^14, the residues of product bits 8 to 14
  localparam logic [55:0] GF_FOLD = 56'h13_87CD_E874_3A1D;

  // Reduction of a carry-less product modulo the field polynomial
  function automatic logic [7:0] gf_reduce(input logic [14:0] wide);
    logic [7:0] folded [8];
    folded[0] = wide[7:0];
    for (int i = 8; i < 15; i++) begin
      folded[i - 7] = wide[i] ? GF_FOLD[8 * (i - 8) +: 8] : 8'h00;
    end
    return ((folded[0] ^ folded[1]) ^ (folded[2] ^ folded[3])) ^ ((folded[4] ^ folded[5]) ^ (folded[6] ^ folded[7]));
  endfunction

endpackage
