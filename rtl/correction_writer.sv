// Correction writer of the row engine.
// It decides pass or fail, flips the undo positions XOR the roots on a pass and the undo positions
// alone on a fail, with one read-modify-write per touched row word, and then returns the result. Up
// to three reads are outstanding, and read data can go straight into its write request. The result
// syndromes are the received ones plus the powers of each new flip.
module correction_writer
  import shrew_gf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        roots_valid,
  output logic        roots_ready,
  input  logic [39:0] roots,
  input  logic [2:0]  root_count,
  input  logic [2:0]  degree,
  input  logic        zero,
  input  logic [1:0]  buffer,
  input  logic [6:0]  row,
  input  logic [2:0]  t,
  input  logic [39:0] syndromes,
  input  logic [2:0]  undo_count,
  input  logic [39:0] undo,

  output logic        power_request_valid,
  output logic        power_request_next,
  output logic [7:0]  power_position_next,
  input  logic        power_valid,
  input  logic [39:0] power_value,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [6:0]  res_row,
  output logic        res_pass,
  output logic [2:0]  res_count,
  output logic [39:0] res_flips,
  output logic [39:0] res_syn,

  output logic        bank_req_valid,
  input  logic        bank_req_ready,
  output logic        bank_req_write,
  output logic [1:0]  bank_req_buffer,
  output logic [6:0]  bank_req_row,
  output logic [2:0]  bank_req_word,
  output logic [31:0] bank_req_data,
  input  logic        bank_rd_valid,
  input  logic [31:0] bank_rd_data,

  output logic        busy
);

  // Row word of a position, from its byte counted from the row end (position / 8)
  function automatic logic [2:0] word_of(input logic [4:0] byte_from_end);
    if (byte_from_end <= 5'd2) begin
      return 3'd4;
    end else if (byte_from_end <= 5'd6) begin
      return 3'd3;
    end else if (byte_from_end <= 5'd10) begin
      return 3'd2;
    end else if (byte_from_end <= 5'd14) begin
      return 3'd1;
    end
    return 3'd0;
  endfunction

  // Bit of a position within its row word
  function automatic logic [31:0] word_bit(input logic [7:0] position, input logic [2:0] word);
    logic [4:0] row_byte;
    row_byte = 5'd18 - position[7:3];
    return row_byte[4:2] == word ? 32'h0000_0001 << {row_byte[1:0], position[2:0]} : 32'h0000_0000;
  endfunction

  logic        starting;
  logic        running;

  logic [1:0]  row_buffer;
  logic [6:0]  row_index;
  logic [2:0]  row_t;
  logic [2:0]  row_degree;
  logic        row_zero;
  logic        pass;
  logic [7:0]  flips [5];
  logic [2:0]  flip_count;
  logic [7:0]  undone [5];
  logic [2:0]  undone_count;
  logic [39:0] row_syndromes;
  logic [2:0]  flip_index;
  logic        flip_request;
  logic [4:0]  pending;

  assign busy = starting | running | res_valid;
  assign roots_ready = !busy;

  // Pass decision
  logic pass_decision;

  assign pass_decision = row_zero || (row_degree != 3'd0 && row_degree <= row_t && flip_count == row_degree);

  // Touched words, after undo positions that a new flip cancels
  function automatic logic [4:0] touched_words(input logic [39:0] undo_list, input logic [2:0] undo_length,
                                               input logic [39:0] flip_list, input logic [2:0] flip_length);
    logic [4:0] words;
    logic       match;
    words = '0;
    for (int i = 0; i < 5; i++) begin
      match = 1'b0;
      for (int m = 0; m < 5; m++) begin
        if (3'(m) < flip_length && flip_list[8 * m +: 8] == undo_list[8 * i +: 8]) begin
          match = 1'b1;
        end
      end
      if (3'(i) < undo_length && !match) begin
        words[word_of(undo_list[8 * i + 3 +: 5])] = 1'b1;
      end
    end
    for (int m = 0; m < 5; m++) begin
      match = 1'b0;
      for (int i = 0; i < 5; i++) begin
        if (3'(i) < undo_length && undo_list[8 * i +: 8] == flip_list[8 * m +: 8]) begin
          match = 1'b1;
        end
      end
      if (3'(m) < flip_length && !match) begin
        words[word_of(flip_list[8 * m + 3 +: 5])] = 1'b1;
      end
    end
    return words;
  endfunction

  // Flip mask of one row word
  function automatic logic [31:0] word_mask(input logic [39:0] undo_list, input logic [2:0] undo_length,
                                            input logic [39:0] flip_list, input logic [2:0] flip_length,
                                            input logic [2:0] word);
    logic [31:0] mask;
    mask = '0;
    for (int i = 0; i < 5; i++) begin
      if (3'(i) < undo_length) begin
        mask = mask ^ word_bit(undo_list[8 * i +: 8], word);
      end
      if (3'(i) < flip_length) begin
        mask = mask ^ word_bit(flip_list[8 * i +: 8], word);
      end
    end
    return mask;
  endfunction

  // Lowest pending word
  function automatic logic [2:0] lowest_word(input logic [4:0] words);
    logic [2:0] lowest;
    lowest = '0;
    for (int k = 4; k >= 0; k--) begin
      if (words[k]) begin
        lowest = 3'(k);
      end
    end
    return lowest;
  endfunction

  logic [39:0] undo_list;
  logic [39:0] flip_list;
  logic [4:0]  touched;
  logic [2:0]  next_word;
  logic [31:0] next_mask;

  assign undo_list = {undone[4], undone[3], undone[2], undone[1], undone[0]};
  assign flip_list = {flips[4], flips[3], flips[2], flips[1], flips[0]};
  assign touched = touched_words(undo_list, undone_count, flip_list, pass_decision ? flip_count : 3'd0);
  assign next_word = lowest_word(pending);
  assign next_mask = word_mask(undo_list, undone_count, flip_list, flip_count, next_word);

  // Read-modify-write slots
  localparam int SLOTS = 3;

  logic [SLOTS-1:0] slot_used;
  logic [SLOTS-1:0] slot_filled;
  logic [2:0]       slot_word [SLOTS];
  logic [31:0]      slot_value [SLOTS];
  logic [1:0]       allocate_pointer;
  logic [1:0]       fill_pointer;
  logic [1:0]       write_pointer;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return slot == 2'(SLOTS - 1) ? 2'd0 : slot + 2'd1;
  endfunction

  logic request_taken;
  logic issue_free;
  logic write_ready;
  logic issue_read;
  logic issue_write;
  logic bypass;
  logic done;

  // Requests go out through a register with a skid entry behind it, so bank_req_ready only
  // steers those and stays off the slot logic.
  logic        skid_valid;
  logic        skid_write;
  logic [2:0]  skid_word;
  logic [31:0] skid_data;
  logic [2:0]  request_word;
  logic [31:0] request_data;

  assign request_taken = !bank_req_valid || bank_req_ready;
  assign issue_free = !skid_valid;
  assign write_ready = slot_used[write_pointer] && (slot_filled[write_pointer] || bank_rd_valid);
  assign issue_read = running && issue_free && pending != 5'd0 && !slot_used[allocate_pointer];
  assign issue_write = running && issue_free && !issue_read && write_ready;
  assign bypass = issue_write && !slot_filled[write_pointer];
  assign done = running && pending == 5'd0 && slot_used == '0 && !skid_valid && request_taken && !flip_request;

  // New flips to the flip syndrome unit, each registered ahead of its request
  logic [2:0] flip_index_next;

  assign flip_index_next = flip_index + 3'd1;

  // The row engine registers the next request and position next to the flip syndrome unit, so
  // they leave here before their registers.
  logic [7:0] power_position;

  always_comb begin
    power_position_next = power_position;
    if (starting) begin
      power_position_next = flips[0];
    end else if (flip_request) begin
      case (flip_index_next)
        3'd1:    power_position_next = flips[1];
        3'd2:    power_position_next = flips[2];
        3'd3:    power_position_next = flips[3];
        default: power_position_next = flips[4];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    power_position <= power_position_next;
  end

  always_comb begin
    power_request_next = flip_request;
    if (starting) begin
      power_request_next = pass_decision && flip_count != 3'd0;
    end
    if (flip_request) begin
      power_request_next = flip_index_next != flip_count;
    end
  end

  assign power_request_valid = flip_request;

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      starting <= 1'b0;
      running <= 1'b0;
      res_valid <= 1'b0;
      pending <= '0;
      flip_index <= '0;
      flip_request <= 1'b0;
      slot_used <= '0;
      slot_filled <= '0;
      allocate_pointer <= '0;
      fill_pointer <= '0;
      write_pointer <= '0;
      bank_req_valid <= 1'b0;
      bank_req_write <= 1'b0;
      skid_valid <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      if (roots_valid && roots_ready) begin
        starting <= 1'b1;
      end

      if (starting) begin
        starting <= 1'b0;
        running <= 1'b1;
        pending <= touched;
        flip_index <= '0;
      end

      if (flip_request) begin
        flip_index <= flip_index_next;
      end
      flip_request <= power_request_next;

      if (done) begin
        running <= 1'b0;
        res_valid <= 1'b1;
      end

      if (res_valid && res_ready) begin
        res_valid <= 1'b0;
      end

      // Slots
      if (issue_read) begin
        pending[next_word] <= 1'b0;
        slot_used[allocate_pointer] <= 1'b1;
        slot_filled[allocate_pointer] <= 1'b0;
        allocate_pointer <= next_slot(allocate_pointer);
      end else if (issue_write) begin
        slot_used[write_pointer] <= 1'b0;
        write_pointer <= next_slot(write_pointer);
      end

      // Request register and skid entry
      if (request_taken) begin
        bank_req_valid <= skid_valid || issue_read || issue_write;
        bank_req_write <= skid_valid ? skid_write : issue_write;
        skid_valid <= 1'b0;
      end else if (issue_read || issue_write) begin
        skid_valid <= 1'b1;
        skid_write <= issue_write;
      end

      // Read data
      if (bank_rd_valid) begin
        fill_pointer <= next_slot(fill_pointer);
        if (!bypass) begin
          slot_filled[fill_pointer] <= 1'b1;
        end
      end
    end
  end

  // Row fields
  always_ff @(posedge clk) begin
    if (roots_valid && roots_ready) begin
      row_buffer <= buffer;
      row_index <= row;
      row_t <= t;
      row_degree <= degree;
      row_zero <= zero;
      for (int i = 0; i < 5; i++) begin
        flips[i] <= roots[8 * i +: 8];
        undone[i] <= undo[8 * i +: 8];
      end
      flip_count <= root_count;
      undone_count <= undo_count;
      row_syndromes <= syndromes;
    end else if (starting) begin
      pass <= pass_decision;
      if (!pass_decision) begin
        for (int i = 0; i < 5; i++) begin
          flips[i] <= 8'h00;
        end
        flip_count <= '0;
      end
    end else if (power_valid) begin
      row_syndromes <= row_syndromes ^ power_value;
    end
  end

  // Slot data and request word
  assign request_word = issue_read ? next_word : slot_word[write_pointer];
  assign request_data = bypass ? slot_value[write_pointer] ^ bank_rd_data : slot_value[write_pointer];

  always_ff @(posedge clk) begin
    if (issue_read) begin
      slot_word[allocate_pointer] <= next_word;
      slot_value[allocate_pointer] <= next_mask;
    end

    if (request_taken) begin
      bank_req_word <= skid_valid ? skid_word : request_word;
      bank_req_data <= skid_valid ? skid_data : request_data;
    end
    if (!skid_valid) begin
      skid_word <= request_word;
      skid_data <= request_data;
    end

    if (bank_rd_valid && !bypass) begin
      slot_value[fill_pointer] <= slot_value[fill_pointer] ^ bank_rd_data;
    end
  end

  assign bank_req_buffer = row_buffer;
  assign bank_req_row = row_index;

  // Result
  assign res_row = row_index;
  assign res_pass = pass;
  assign res_count = flip_count;
  assign res_flips = flip_list;
  assign res_syn = row_syndromes;

endmodule
