// Drain read requests, row by row over both lanes of the drain buffer.
// Lane 0 reads words 0, 2 and 4 of each row and lane 1 words 1 and 3. A word is requested
// only once its output FIFO entry (word 4: its row's symbol entry) is reserved, so every
// read has a place to land. A pause lets both lanes finish the rows either has started
// and then holds them at that row boundary.
module drain_reader (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       enable,
  input  logic       clear,
  input  logic [7:0] drain_limit,
  input  logic       drain_pause,

  // output FIFO and symbol credits
  input  logic [7:0] slot_free,
  output logic [7:0] slot_reserve,
  input  logic [1:0] symbol_free,
  output logic [1:0] symbol_reserve,

  // bank reads
  output logic [1:0] dr_req_valid,
  input  logic [1:0] dr_req_ready,
  output logic [8:0] dr_addr0,
  output logic [8:0] dr_addr1,
  input  logic [1:0] dr_rd_valid,

  // word arriving on each lane
  output logic [2:0] return_word0,
  output logic       return_parity0,
  output logic [2:0] return_word1,
  output logic       return_parity1,

  output logic [7:0] drain_next,
  output logic       drain_paused
);

  logic [7:0] lane_row [2];
  logic [1:0] lane_step [2];
  logic [7:0] started_rows [2];
  logic [2:0] next_word [2];
  logic [1:0] load;
  logic [1:0] skid_valid;
  logic [8:0] skid_address [2];
  logic [8:0] request_address [2];
  logic [7:0] pending_row [2];
  logic [1:0] return_step [2];
  logic [1:0] return_parity;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    localparam logic [1:0] LAST_STEP = (lane == 0) ? 2'd2 : 2'd1;

    logic       row_open;
    logic       pause_open;
    logic       credit;
    logic       grant;
    logic [8:0] load_address;

    // next word of this lane
    assign next_word[lane]    = {lane_step[lane], 1'(lane)};
    assign started_rows[lane] = lane_row[lane] + 8'(lane_step[lane] != 2'd0);
    assign load_address       = {lane_row[lane][6:0], lane_step[lane]};

    // Under a pause a lane may still start a row that the other lane has started.
    assign row_open   = ~lane_row[lane][7] & (lane_row[lane] < drain_limit);
    assign pause_open = (lane_step[lane] != 2'd0) | ~drain_pause
                      | (lane_row[lane] < started_rows[1 - lane]);
    assign credit     = (next_word[lane] == 3'd4) ? symbol_free[lane_row[lane][0]]
                                                  : slot_free[{lane_row[lane][0], next_word[lane][1:0]}];
    assign load[lane] = enable & row_open & pause_open & credit & ~skid_valid[lane];

    // lane position
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_row[lane]  <= '0;
        lane_step[lane] <= '0;
      end else if (clear) begin
        lane_row[lane]  <= '0;
        lane_step[lane] <= '0;
      end else if (load[lane]) begin
        if (lane_step[lane] == LAST_STEP) begin
          lane_row[lane]  <= lane_row[lane] + 8'd1;
          lane_step[lane] <= '0;
        end else begin
          lane_step[lane] <= lane_step[lane] + 2'd1;
        end
      end
    end

    // Request register with a skid entry behind it, so dr_req_ready only steers these
    // two registers and never reaches the credit logic.
    assign grant = dr_req_valid[lane] & dr_req_ready[lane];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dr_req_valid[lane] <= 1'b0;
        skid_valid[lane]   <= 1'b0;
      end else if (clear) begin
        dr_req_valid[lane] <= 1'b0;
        skid_valid[lane]   <= 1'b0;
      end else if (grant || !dr_req_valid[lane]) begin
        dr_req_valid[lane] <= skid_valid[lane] | load[lane];
        skid_valid[lane]   <= 1'b0;
      end else if (load[lane]) begin
        skid_valid[lane] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (grant || !dr_req_valid[lane]) begin
        request_address[lane] <= skid_valid[lane] ? skid_address[lane] : load_address;
      end
      if (load[lane]) begin
        skid_address[lane] <= load_address;
      end
    end

    assign pending_row[lane] = dr_req_valid[lane] ? {1'b0, request_address[lane][8:2]} : lane_row[lane];

    // position of the word now returning
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        return_step[lane]   <= '0;
        return_parity[lane] <= 1'b0;
      end else if (clear) begin
        return_step[lane]   <= '0;
        return_parity[lane] <= 1'b0;
      end else if (dr_rd_valid[lane]) begin
        if (return_step[lane] == LAST_STEP) begin
          return_step[lane]   <= '0;
          return_parity[lane] <= ~return_parity[lane];
        end else begin
          return_step[lane] <= return_step[lane] + 2'd1;
        end
      end
    end
  end

  assign dr_addr0 = request_address[0];
  assign dr_addr1 = request_address[1];

  assign return_word0   = {return_step[0], 1'b0};
  assign return_parity0 = return_parity[0];
  assign return_word1   = {return_step[1], 1'b1};
  assign return_parity1 = return_parity[1];

  // credits taken by this cycle's loads
  always_comb begin
    slot_reserve   = '0;
    symbol_reserve = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (load[lane] && next_word[lane] == 3'd4) begin
        symbol_reserve[lane_row[lane][0]] = 1'b1;
      end else if (load[lane]) begin
        slot_reserve[{lane_row[lane][0], next_word[lane][1:0]}] = 1'b1;
      end
    end
  end

  // progress seen by the sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_next   <= '0;
      drain_paused <= 1'b0;
    end else begin
      drain_next   <= (pending_row[0] < pending_row[1]) ? pending_row[0] : pending_row[1];
      drain_paused <= drain_pause & ~dr_req_valid[0] & ~dr_req_valid[1]
                    & (lane_step[0] == 2'd0) & (lane_step[1] == 2'd0)
                    & (lane_row[0] == lane_row[1]);
    end
  end

endmodule
