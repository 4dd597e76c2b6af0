// Chien search over the 152 row positions, 16 positions per cycle.
// Position p is a root when the locator vanishes at alpha^(-p). Each cycle evaluates one group of
// 16 positions from the registered Chien terms and registers the root flags, and the next cycle
// appends up to two flagged positions to the ascending root list. A group with three or more roots
// holds the search for a cycle per further pair. That case is flagged when the group is evaluated,
// so the hold does not wait for the flag decoding.
module chien_search
  import shrew_gf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        locator_valid,
  output logic        locator_ready,
  input  logic [47:0] locator,
  input  logic        locator_zero,
  input  logic [1:0]  locator_buffer,
  input  logic [6:0]  locator_row,
  input  logic [2:0]  locator_t,
  input  logic [39:0] locator_syn,
  input  logic [2:0]  locator_undo_count,
  input  logic [39:0] locator_undo,

  output logic        roots_valid,
  input  logic        roots_ready,
  output logic [39:0] roots,
  output logic [2:0]  root_count,
  output logic [2:0]  degree,
  output logic        zero,
  output logic [1:0]  buffer,
  output logic [6:0]  row,
  output logic [2:0]  t,
  output logic [39:0] syndromes,
  output logic [2:0]  undo_count,
  output logic [39:0] undo,

  output logic        busy
);

  localparam int GROUPS = 10;

  // alpha^(-m*j) for m = 0..15 at [8*(5*m+j-1)], and the group step alpha^(-16*j) at [8*(j-1)]
  function automatic logic [639:0] position_table();
    logic [639:0] table_bits;
    for (int m = 0; m < 16; m++) begin
      for (int j = 1; j < 6; j++) begin
        table_bits[8 * (5 * m + j - 1) +: 8] = gf_alpha_pow(-m * j);
      end
    end
    return table_bits;
  endfunction

  function automatic logic [39:0] step_table();
    logic [39:0] table_bits;
    for (int j = 1; j < 6; j++) begin
      table_bits[8 * (j - 1) +: 8] = gf_alpha_pow(-16 * j);
    end
    return table_bits;
  endfunction

  localparam logic [639:0] POSITION_POWERS = position_table();
  localparam logic [39:0] STEP_POWERS = step_table();

  logic        active;
  logic [3:0]  phase;
  logic [7:0]  term [1:5];
  logic [7:0]  lambda_0;
  logic [15:0] flags;
  logic        flags_many;
  logic [7:0]  root_list [5];
  logic [2:0]  count;

  assign busy = active;

  // Locator value at alpha^(-(16g+m)) from the Chien state of group g
  function automatic logic [7:0] locator_value(input logic [7:0] constant_term, input logic [39:0] term_vector, input int m);
    logic [14:0] terms [6];
    terms[0] = 15'(constant_term);
    for (int j = 1; j < 6; j++) begin
      terms[j] = gf_clmul(term_vector[8 * (j - 1) +: 8], POSITION_POWERS[8 * (5 * m + j - 1) +: 8]);
    end
    return gf_reduce(((terms[0] ^ terms[1]) ^ (terms[2] ^ terms[3])) ^ (terms[4] ^ terms[5]));
  endfunction

  // Lowest set flag as a one-hot vector
  function automatic logic [15:0] lowest_flag(input logic [15:0] vector);
    logic [15:0] below;
    below[0] = 1'b0;
    for (int m = 1; m < 16; m++) begin
      below[m] = below[m - 1] | vector[m - 1];
    end
    return vector & ~below;
  endfunction

  // Three or more flags set, as a tree of thermometer counts
  function automatic logic at_least_three(input logic [15:0] vector);
    logic [3:0] one;
    logic [3:0] two;
    logic [3:0] three;
    logic [1:0] half_one;
    logic [1:0] half_two;
    logic [1:0] half_three;
    logic [3:0] quad;
    for (int g = 0; g < 4; g++) begin
      quad = vector[4 * g +: 4];
      one[g] = |quad;
      two[g] = (quad[0] & quad[1]) | (quad[2] & quad[3]) | ((quad[0] | quad[1]) & (quad[2] | quad[3]));
      three[g] = (quad[0] & quad[1] & (quad[2] | quad[3])) | (quad[2] & quad[3] & (quad[0] | quad[1]));
    end
    for (int h = 0; h < 2; h++) begin
      half_one[h] = one[2 * h] | one[2 * h + 1];
      half_two[h] = two[2 * h] | two[2 * h + 1] | (one[2 * h] & one[2 * h + 1]);
      half_three[h] = three[2 * h] | three[2 * h + 1] | (two[2 * h] & one[2 * h + 1]) | (one[2 * h] & two[2 * h + 1]);
    end
    return half_three[0] | half_three[1] | (half_two[0] & half_one[1]) | (half_one[0] & half_two[1]);
  endfunction

  // Index of a one-hot flag
  function automatic logic [3:0] flag_index(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int m = 0; m < 16; m++) begin
      if (onehot[m]) begin
        index = index | 4'(m);
      end
    end
    return index;
  endfunction

  // Group evaluation
  logic [39:0] term_vector;
  logic [15:0] flags_next;

  assign term_vector = {term[5], term[4], term[3], term[2], term[1]};

  for (genvar m = 0; m < 16; m++) begin : g_position
    assign flags_next[m] = locator_value(lambda_0, term_vector, m) == 8'h00 && (m < 8 || phase != 4'(GROUPS - 1));
  end

  // Two lowest flags
  logic [15:0] first_onehot;
  logic [15:0] second_onehot;
  logic [15:0] remaining;
  logic [15:0] flags_after_first;
  logic [3:0]  first_index;
  logic [3:0]  second_index;
  logic [3:0]  group;

  assign first_onehot = lowest_flag(flags);
  assign flags_after_first = flags & ~first_onehot;
  assign second_onehot = lowest_flag(flags_after_first);
  assign remaining = flags_after_first & ~second_onehot;
  assign first_index = flag_index(first_onehot);
  assign second_index = flag_index(second_onehot);

  assign group = phase - 4'd1;

  // Root list append
  logic       encoding;
  logic       more;
  logic [7:0] root_list_next [5];
  logic [2:0] count_next;

  assign encoding = active && phase != 4'd0;
  assign more = encoding && flags_many;

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      root_list_next[s] = root_list[s];
    end
    count_next = count;
    if (encoding && flags != 16'd0) begin
      for (int s = 0; s < 5; s++) begin
        if (count == 3'(s)) begin
          root_list_next[s] = {group, first_index};
        end
      end
      for (int s = 1; s < 5; s++) begin
        if (flags_after_first != 16'd0 && count == 3'(s - 1)) begin
          root_list_next[s] = {group, second_index};
        end
      end
      count_next = count + (flags_after_first != 16'd0 ? 3'd2 : 3'd1);
    end
  end

  // Handshakes
  logic last_group;
  logic handover;
  logic step;

  assign last_group = phase == 4'(GROUPS);
  assign roots_valid = active && last_group && !more;
  assign handover = roots_valid && roots_ready;
  assign step = active && !more && !last_group;
  assign locator_ready = !active || handover;

  // Degree of the locator
  function automatic logic [2:0] locator_degree(input logic [47:0] coefficients);
    logic [2:0] highest;
    highest = '0;
    for (int j = 1; j < 6; j++) begin
      if (coefficients[8 * j +: 8] != 8'h00) begin
        highest = 3'(j);
      end
    end
    return highest;
  endfunction

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= '0;
    end else if (locator_valid && locator_ready) begin
      active <= 1'b1;
      phase <= '0;
    end else if (handover) begin
      active <= 1'b0;
    end else if (step) begin
      phase <= phase + 4'd1;
    end
  end

  // Terms and root list
  always_ff @(posedge clk) begin
    if (locator_valid && locator_ready) begin
      lambda_0 <= locator[7:0];
      for (int j = 1; j < 6; j++) begin
        term[j] <= locator[8 * j +: 8];
      end
      for (int s = 0; s < 5; s++) begin
        root_list[s] <= 8'h00;
      end
      count <= '0;
      degree <= locator_degree(locator);
      zero <= locator_zero;
      buffer <= locator_buffer;
      row <= locator_row;
      t <= locator_t;
      syndromes <= locator_syn;
      undo_count <= locator_undo_count;
      undo <= locator_undo;
    end else if (more) begin
      for (int s = 0; s < 5; s++) begin
        root_list[s] <= root_list_next[s];
      end
      count <= count_next;
      flags <= remaining;
      flags_many <= at_least_three(remaining);
    end else if (step) begin
      for (int s = 0; s < 5; s++) begin
        root_list[s] <= root_list_next[s];
      end
      count <= count_next;
      flags <= flags_next;
      flags_many <= at_least_three(flags_next);
      for (int j = 1; j < 6; j++) begin
        term[j] <= gf_reduce(gf_clmul(term[j], STEP_POWERS[8 * (j - 1) +: 8]));
      end
    end
  end

  // Group 9 is appended on the way to the writer.
  assign roots = {root_list_next[4], root_list_next[3], root_list_next[2], root_list_next[1], root_list_next[0]};
  assign root_count = count_next;

endmodule
