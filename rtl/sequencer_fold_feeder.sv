// Fold feeder of the stage sequencer.
// It walks the rows of one sector in order and folds each row into the outer decoder as soon as the row is
// settled: a passed row with its level-l symbol read from the store (record byte l-1), a failed row as an
// erasure. After the 128th fold it offers the solve. Reads, erasures and symbols taken from a result as it is
// written share one five-stage line, so the folds leave in row order whatever mix they are. A level 1 fold
// also hands a2 and a3 of every row to the A2/A3 check, which costs a read row two more store reads.
module sequencer_fold_feeder (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start,
  input  logic       start_store,
  input  logic [1:0] start_level,
  input  logic [6:0] start_r,
  input  logic       abort,
  input  logic       hold,
  input  logic       solver_idle,
  input  logic       check_settled,
  output logic       busy,
  output logic       owner,
  output logic [1:0] level,
  output logic       solving,

  // row status of the owner's store, answered a cycle after the row is given
  output logic [6:0] scan_row,
  input  logic [2:0] scan_state,
  input  logic [7:0] settled_bound,

  // a row's result as it is written, taken when the feeder waits on that row
  input  logic        bypass_valid,
  input  logic [6:0]  bypass_row,
  input  logic [2:0]  bypass_state,
  input  logic [23:0] bypass_symbols,

  // store read port, never refused, driven from registers; hold stops the scan instead
  output logic       read_request,
  output logic       read_store,
  output logic [9:0] read_address,
  input  logic [7:0] read_data,

  // in-order progress of a level 1 fold, a cycle late
  output logic       row_folded,
  output logic       row_folded_passed,
  output logic [6:0] folded_row,

  // outer decoder
  output logic       fold_clear,
  output logic [6:0] fold_r,
  output logic       fold_valid,
  output logic [7:0] fold_symbol,
  output logic       fold_erased,
  output logic       solve_valid,
  input  logic       solve_ready,
  output logic       solved,

  // A2/A3 check of a level 1 fold
  output logic       check_valid,
  output logic [7:0] check_a2,
  output logic [7:0] check_a3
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
  logic [4:0]    line_valid;
  logic [4:0]    line_erased;
  logic [4:0]    line_bypass;
  logic [7:0]    line_symbol [5];
  logic [15:0]   line_check [5];
  logic [1:0]    line_part [5];
  logic          read_issue;
  logic [1:0]    part;
  logic [6:0]    probe;
  logic          fresh;
  logic [2:0]    held_state;
  logic          bypass_write;
  logic          bypass_last_valid;
  logic [6:0]    bypass_last_row;
  logic [23:0]   bypass_last_symbols;
  logic          bypass_hit;
  logic [2:0]    row_state;
  logic          in_bound;
  logic          settled;
  logic          row_failed;
  logic          issue;
  logic          triple;
  logic          row_done;
  logic          check_last;

  assign busy = state != IDLE;
  assign solving = state == SOLVE;

  // The table is asked for the row after the pointer, so a row is known as the pointer reaches it. While
  // the pointer waits, its row state is held here and follows the writes to that row.
  assign scan_row = probe;
  assign row_state = fresh ? scan_state : held_state;

  // A later-level row is settled once the symbol stream has passed it and it is not being decoded again.
  // A result's report is taken a cycle late, when the held state already shows its write, so the report
  // only saves the store read.
  assign bypass_write = bypass_valid & bypass_row == pointer[6:0];
  assign bypass_hit = bypass_last_valid & bypass_last_row == pointer[6:0] & part == 2'd0;
  assign in_bound = level == 2'd1 || {1'b0, pointer[6:0]} < settled_bound;
  assign settled = state == SCAN && row_state <= FAILED && in_bound && !hold;
  assign row_failed = row_state == FAILED;
  assign read_issue = settled & ~row_failed & ~bypass_hit;
  assign read_store = owner;
  assign issue = settled;

  // the read address already holds the row just scanned
  assign folded_row = read_address[9:3];

  // A level 1 row read from the store takes a1, a2 and a3 on three cycles
  assign triple = level == 2'd1 & read_issue;
  assign row_done = issue & (~triple | part == 2'd2);

  // the line's last entry closes a row for the check when it is a single entry or the a3 read
  assign check_last = line_part[4] == 2'd2 | line_erased[4] | line_bypass[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pointer <= 8'd0;
      part <= 2'd0;
      probe <= 7'd0;
      fresh <= 1'b0;
      owner <= 1'b0;
      level <= 2'd1;
      line_valid <= 5'd0;
      read_request <= 1'b0;
      fold_clear <= 1'b0;
      fold_valid <= 1'b0;
      check_valid <= 1'b0;
      row_folded <= 1'b0;
      bypass_last_valid <= 1'b0;
      solve_valid <= 1'b0;
      solved <= 1'b0;
    end else begin
      fold_clear <= 1'b0;
      solved <= 1'b0;
      fold_valid <= line_valid[4] & line_part[4] == 2'd0 & ~abort;
      check_valid <= line_valid[4] & level == 2'd1 & check_last & ~abort;
      line_valid <= {line_valid[3:0], issue} & {5{~abort}};
      read_request <= read_issue & ~abort;
      fresh <= 1'b0;
      row_folded <= row_done & level == 2'd1 & ~abort;
      bypass_last_valid <= bypass_valid & state != IDLE;

      case (state)
        IDLE: begin
          if (start) begin
            state <= SCAN;
            pointer <= 8'd0;
            part <= 2'd0;
            probe <= 7'd1;
            fresh <= 1'b1;
            owner <= start_store;
            level <= start_level;
            fold_clear <= 1'b1;
          end
        end
        SCAN: begin
          if (triple) begin
            part <= row_done ? 2'd0 : part + 2'd1;
          end
          if (row_done) begin
            pointer <= pointer + 8'd1;
            probe <= probe + 7'd1;
            fresh <= 1'b1;
            if (pointer == 8'd127) begin
              state <= FLUSH;
              probe <= 7'd0;
            end
          end
        end
        FLUSH: begin
          if (line_valid == 5'd0 && solver_idle && check_settled) begin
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
        part <= 2'd0;
        probe <= 7'd0;
        solve_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    held_state <= bypass_write ? bypass_state : row_state;
    bypass_last_row <= bypass_row;
    bypass_last_symbols <= bypass_symbols;
    row_folded_passed <= ~row_failed;

    read_address <= {pointer[6:0], 1'b0, level == 2'd1 ? part : level - 2'd1};

    line_erased <= {line_erased[3:0], row_failed};
    line_bypass <= {line_bypass[3:0], bypass_hit};
    line_symbol[0] <= bypass_last_symbols[8 * (int'(level) - 1) +: 8];
    line_check[0] <= bypass_last_symbols[23:8];
    line_part[0] <= part;
    for (int stage = 1; stage < 5; stage++) begin
      line_symbol[stage] <= line_symbol[stage - 1];
      line_check[stage] <= line_check[stage - 1];
      line_part[stage] <= line_part[stage - 1];
    end
    if (line_part[4] == 2'd0) begin
      fold_erased <= line_erased[4];
      fold_symbol <= line_erased[4] ? 8'd0 : line_bypass[4] ? line_symbol[4] : read_data;
    end

    // a failed row folds as zero, like an erasure
    if (line_part[4] == 2'd0) begin
      check_a2 <= line_erased[4] ? 8'd0 : line_check[4][7:0];
      check_a3 <= line_erased[4] ? 8'd0 : line_check[4][15:8];
    end else if (line_part[4] == 2'd1) begin
      check_a2 <= read_data;
    end else begin
      check_a3 <= read_data;
    end
    if (state == IDLE && start) begin
      fold_r <= start_r;
    end
  end

endmodule
