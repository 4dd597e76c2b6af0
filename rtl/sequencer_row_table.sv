// Row status of one syndrome store, three bits per row. Lookups are registered: a row given in one cycle is
// answered in the next, with that cycle's write or clear already applied.
module sequencer_row_table (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       clear,
  input  logic       write_enable,
  input  logic [6:0] write_row,
  input  logic [2:0] write_state,

  input  logic [6:0] fold_row,
  output logic [2:0] fold_state,
  input  logic [6:0] fetch_row,
  output logic [2:0] fetch_state,
  input  logic [6:0] lookup_row,
  output logic [2:0] lookup_state
);

  // 0..4 passed with that many flips (a final t = 5 pass of five flips is kept as 4), 5 failed,
  // 6 waiting in the store for stage 1, 7 pending
  localparam logic [2:0] PENDING = 3'd7;

  logic [2:0] state [128];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int row = 0; row < 128; row++) begin
        state[row] <= PENDING;
      end
    end else if (clear) begin
      for (int row = 0; row < 128; row++) begin
        state[row] <= PENDING;
      end
    end else if (write_enable) begin
      state[write_row] <= write_state;
    end
  end

  function automatic logic [2:0] current(input logic [6:0] row);
    if (clear) begin
      return PENDING;
    end else if (write_enable && write_row == row) begin
      return write_state;
    end
    return state[row];
  endfunction

  always_ff @(posedge clk) begin
    fold_state <= current(fold_row);
    fetch_state <= current(fetch_row);
    lookup_state <= current(lookup_row);
  end

endmodule
