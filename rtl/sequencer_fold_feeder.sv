// Fold feeder of the stage sequencer.
// It walks the rows of one sector in order and folds each row into the outer decoder as soon as the row is
// settled: a passed row with its level-l symbol read from the store (record byte l-1), a failed row as an
// erasure. After the 128th fold it offers the solve. Reads, erasures and symbols taken from a result as it is
// written share one four-stage line, so the folds leave in row order whatever mix they are.
module sequencer_fold_feeder (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start,
  input  logic       start_store,
  input  logic [1:0] start_level,
  input  logic [6:0] start_r,
  input  logic       abort,
  input  logic       solver_idle,
  output logic       busy,
  output logic       owner,
  output logic [1:0] level,
  output logic       solving,

  // row status of the owner's store
  output logic [6:0] scan_row,
  input  logic [2:0] scan_state,
  input  logic [7:0] settled_bound,

  // a row's result as it is written, taken when the feeder waits on that row
  input  logic        bypass_valid,
  input  logic [6:0]  bypass_row,
  input  logic [2:0]  bypass_state,
  input  logic [23:0] bypass_symbols,

  // store read port, never refused
  output logic       read_request,
  output logic       read_store,
  output logic [9:0] read_address,
  input  logic [7:0] read_data,

  // in-order progress of a level 1 fold
  output logic       row_folded,
  output logic       row_folded_passed,

  // outer decoder
  output logic       fold_clear,
  output logic [6:0] fold_r,
  output logic       fold_valid,
  output logic [7:0] fold_symbol,
  output logic       fold_erased,
  output logic       solve_valid,
  input  logic       solve_ready,
  output logic       solved
);

  localparam logic [2:0] FAILED = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    FLUSH,
    SOLVE
  } feeder_state_t;

  feeder_state_t state;
  logic [7:0]    pointer;
  logic [3:0]    line_valid;
  logic [3:0]    line_erased;
  logic [3:0]    line_bypass;
  logic [7:0]    line_symbol [4];
  logic          bypass_hit;
  logic [2:0]    row_state;
  logic          in_bound;
  logic          settled;
  logic          row_failed;
  logic          issue;

  assign busy = state != IDLE;
  assign solving = state == SOLVE;
  assign scan_row = pointer[6:0];

  // A later-level row is settled once the symbol stream has passed it and it is not being decoded again
  assign bypass_hit = bypass_valid & bypass_row == pointer[6:0];
  assign row_state = bypass_hit ? bypass_state : scan_state;
  assign in_bound = level == 2'd1 || {1'b0, pointer[6:0]} < settled_bound;
  assign settled = state == SCAN && row_state <= FAILED && in_bound;
  assign row_failed = row_state == FAILED;
  assign read_request = settled & ~row_failed & ~bypass_hit;
  assign read_store = owner;
  assign read_address = {pointer[6:0], 1'b0, level - 2'd1};
  assign issue = settled;

  assign row_folded = issue & level == 2'd1;
  assign row_folded_passed = ~row_failed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pointer <= 8'd0;
      owner <= 1'b0;
      level <= 2'd1;
      line_valid <= 4'd0;
      fold_clear <= 1'b0;
      fold_valid <= 1'b0;
      solve_valid <= 1'b0;
      solved <= 1'b0;
    end else begin
      fold_clear <= 1'b0;
      solved <= 1'b0;
      fold_valid <= line_valid[3] & ~abort;
      line_valid <= {line_valid[2:0], issue} & {4{~abort}};

      case (state)
        IDLE: begin
          if (start) begin
            state <= SCAN;
            pointer <= 8'd0;
            owner <= start_store;
            level <= start_level;
            fold_clear <= 1'b1;
          end
        end
        SCAN: begin
          if (issue) begin
            pointer <= pointer + 8'd1;
            if (pointer == 8'd127) begin
              state <= FLUSH;
            end
          end
        end
        FLUSH: begin
          if (line_valid == 4'd0 && solver_idle) begin
            state <= SOLVE;
            solve_valid <= 1'b1;
          end
        end
        default: begin
          if (solve_ready) begin
            state <= IDLE;
            solve_valid <= 1'b0;
            solved <= 1'b1;
          end
        end
      endcase

      if (abort) begin
        state <= IDLE;
        solve_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    line_erased <= {line_erased[2:0], row_failed};
    line_bypass <= {line_bypass[2:0], bypass_hit};
    line_symbol[0] <= bypass_symbols[8 * (int'(level) - 1) +: 8];
    for (int stage = 1; stage < 4; stage++) begin
      line_symbol[stage] <= line_symbol[stage - 1];
    end
    fold_erased <= line_erased[3];
    fold_symbol <= line_erased[3] ? 8'd0 : line_bypass[3] ? line_symbol[3] : read_data;
    if (state == IDLE && start) begin
      fold_r <= start_r;
    end
  end

endmodule
