// Chien search over the 152 row positions, 16 positions per cycle.
// Position p is a root when the locator vanishes at alpha^(-p). The locator values of a group are
// registered one cycle ahead of their zero flags, and the group after that is evaluated meanwhile,
// so each cycle still takes one group. The next cycle appends up to two flagged positions to the
// ascending root list, and a group with three or more roots holds the search for a cycle per pair.
module chien_search
  import shrew_gf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        locator_valid,
  output logic        locator_ready,
  input  logic [47:0] locator,
  input  logic        locator_zero,
  input  logic        locator_lost,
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
  logic        early;
  logic        primed;
  logic        prepared;
  logic [7:0]  term [1:5];
  logic [7:0]  lambda_0;
  logic [7:0]  value [16];
  logic [15:0] flags;
  logic        flags_many;
  logic        flags_plenty;
  logic [7:0]  root_list [5];
  logic [2:0]  count;

  assign busy = active;

  // At least five and at least three flags, from thermometer counts summed as a balanced tree
  function automatic logic [1:0] flag_count(input logic [15:0] vector);
    logic [5:0] level [16];
    logic [5:0] left;
    logic [5:0] right;
    logic [5:0] merged;
    for (int m = 0; m < 16; m++) begin
      level[m] = {4'b0000, vector[m], 1'b1};
    end
    for (int width = 1; width < 16; width = 2 * width) begin
      for (int m = 0; m < 16; m += 2 * width) begin
        left = level[m];
        right = level[m + width];
        merged = 6'b000001;
        for (int k = 1; k < 6; k++) begin
          for (int i = 0; i <= k; i++) begin
            merged[k] = merged[k] | (left[i] & right[k - i]);
          end
        end
        level[m] = merged;
      end
    end
    return {level[0][5], level[0][3]};
  endfunction

  // Two lowest flags of a group, found by merging halves: {more than one, second, any, first}
  function automatic logic [9:0] two_lowest(input logic [15:0] vector);
    logic [9:0] level [16];
    logic [9:0] left;
    logic [9:0] right;
    for (int m = 0; m < 16; m++) begin
      level[m] = {1'b0, 4'd0, vector[m], 4'(m)};
    end
    for (int width = 1; width < 16; width = 2 * width) begin
      for (int m = 0; m < 16; m += 2 * width) begin
        left = level[m];
        right = level[m + width];
        level[m][9] = left[9] | right[9] | (left[4] & right[4]);
        level[m][8:5] = left[9] ? left[8:5] : (left[4] ? right[3:0] : right[8:5]);
        level[m][4] = left[4] | right[4];
        level[m][3:0] = left[4] ? left[3:0] : right[3:0];
      end
    end
    return level[0];
  endfunction

  // Group evaluation from the terms
  logic [7:0]  value_next [16];
  logic [15:0] flags_next;
  logic [1:0]  flags_next_count;

  for (genvar m = 0; m < 16; m++) begin : g_position
    logic [14:0] terms [6];

    assign terms[0] = 15'(lambda_0);

    for (genvar j = 1; j < 6; j++) begin : g_term
      assign terms[j] = gf_clmul(term[j], POSITION_POWERS[8 * (5 * m + j - 1) +: 8]);
    end

    assign value_next[m] = gf_reduce(((terms[0] ^ terms[1]) ^ (terms[2] ^ terms[3])) ^ (terms[4] ^ terms[5]));

    assign flags_next[m] = value[m] == 8'h00 && (m < 8 || phase != 4'(GROUPS - 1));
  end

  assign flags_next_count = flag_count(flags_next);

  // Two lowest flags
  logic [9:0]  lowest;
  logic [15:0] remaining;
  logic        second_valid;
  logic [3:0]  first_index;
  logic [3:0]  second_index;
  logic [3:0]  group;

  assign lowest = two_lowest(flags);
  assign first_index = lowest[3:0];
  assign second_valid = lowest[9];
  assign second_index = lowest[8:5];

  always_comb begin
    remaining = flags;
    remaining[first_index] = 1'b0;
    if (second_valid) begin
      remaining[second_index] = 1'b0;
    end
  end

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
    if (encoding && lowest[4]) begin
      for (int s = 0; s < 5; s++) begin
        if (count == 3'(s)) begin
          root_list_next[s] = {group, first_index};
        end
      end
      for (int s = 1; s < 5; s++) begin
        if (second_valid && count == 3'(s - 1)) begin
          root_list_next[s] = {group, second_index};
        end
      end
      count_next = count + (second_valid ? 3'd2 : 3'd1);
    end
  end

  // Handshakes
  logic last_group;
  logic handover;
  logic step;
  logic accept;

  assign last_group = phase == 4'(GROUPS);
  assign roots_valid = active && last_group && !more;
  assign handover = roots_valid && roots_ready;
  assign step = active && !more && !last_group;
  assign locator_ready = primed && (!active || handover);
  assign accept = locator_valid && locator_ready;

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
      early <= 1'b0;
    end else if (accept) begin
      active <= 1'b1;
      phase <= '0;
      early <= 1'b1;
    end else if (handover) begin
      active <= 1'b0;
    end else if (step) begin
      phase <= phase + 4'd1;
      early <= phase < 4'(GROUPS - 2);
    end
  end

  // The terms take the waiting locator whenever they are free, from the last group of a row
  // on, and the next cycle evaluates its first group and steps the terms once. So the first
  // group of a row is evaluated from registers, and accepting a locator changes neither the
  // terms nor the values, which keeps the accept decision off their enables. A locator is
  // accepted once the terms hold it, which costs no cycle while rows follow each other.
  // The early flag marks phases 0 to GROUPS - 2, whose steps still need the next terms.
  logic free;
  logic advance;
  logic load;

  assign free = !early && !more;
  assign advance = (early && !more) || (free && primed && !prepared);
  assign load = free && !primed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
      prepared <= 1'b0;
    end else if (accept) begin
      primed <= 1'b0;
      prepared <= 1'b0;
    end else if (load) begin
      primed <= locator_valid;
    end else if (free) begin
      prepared <= 1'b1;
    end
  end

  // Values and terms
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int m = 0; m < 16; m++) begin
        value[m] <= value_next[m];
      end
      for (int j = 1; j < 6; j++) begin
        term[j] <= gf_reduce(gf_clmul(term[j], STEP_POWERS[8 * (j - 1) +: 8]));
      end
    end else if (load) begin
      lambda_0 <= locator[7:0];
      for (int j = 1; j < 6; j++) begin
        term[j] <= locator[8 * j +: 8];
      end
    end
  end

  // Root list
  always_ff @(posedge clk) begin
    if (accept) begin
      for (int s = 0; s < 5; s++) begin
        root_list[s] <= 8'h00;
      end
      count <= '0;
      degree <= locator_lost ? 3'd7 : locator_degree(locator);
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
      // Only the zero locator has more than five roots, and its row fails whatever the list holds.
      flags_many <= flags_plenty;
      flags_plenty <= 1'b0;
    end else if (step) begin
      for (int s = 0; s < 5; s++) begin
        root_list[s] <= root_list_next[s];
      end
      count <= count_next;
      flags <= flags_next;
      flags_many <= flags_next_count[0];
      flags_plenty <= flags_next_count[1];
    end
  end

  // Group 9 is appended on the way to the writer.
  assign roots = {root_list_next[4], root_list_next[3], root_list_next[2], root_list_next[1], root_list_next[0]};
  assign root_count = count_next;

endmodule
