// Store record writer of the stage sequencer.
// Requests come from the syndrome path (a four-entry queue that never refuses), from the rows of a symbol
// stream and from engine results, and leave one byte per cycle on the store write port, lowest byte first.
// Symbol rows and results go first so the engines never wait on the port, until the syndrome queue holds
// two rows, which then go first so that it cannot overflow.
// The cycle after a request's last byte is issued, its row status and progress marker are reported, so a
// store read that follows the report always comes after the write. The report also carries a result's
// a1..a3, which the fold feeder takes without a store read when it waits on that row.
module sequencer_store_writer (
  input  logic        clk,
  input  logic        rst_n,

  // syndrome path: mode 0 straight to an engine, 1 clean row, 2 row waits in the store
  input  logic        syndrome_valid,
  input  logic        syndrome_store,
  input  logic [6:0]  syndrome_row,
  input  logic [1:0]  syndrome_mode,
  input  logic [39:0] syndrome_value,

  // rows of a symbol stream, which write nothing but mark the row pending, and the stream's end
  input  logic        symbol_valid,
  output logic        symbol_ready,
  input  logic        symbol_store,
  input  logic [6:0]  symbol_row,
  input  logic        symbol_mark,
  input  logic        symbol_last,

  // engine results
  input  logic        result_valid,
  output logic        result_ready,
  input  logic        result_store,
  input  logic [6:0]  result_row,
  input  logic [7:0]  result_mask,
  input  logic [63:0] result_data,
  input  logic [2:0]  result_state,

  // store write port
  output logic        st_wr_valid,
  output logic        st_wr_store,
  output logic [9:0]  st_wr_addr,
  output logic [7:0]  st_wr_data,

  // completion report
  output logic        done_valid,
  output logic        done_store,
  output logic [6:0]  done_row,
  output logic        done_table_write,
  output logic [2:0]  done_table_state,
  output logic        done_syndrome,
  output logic        done_symbol,
  output logic [7:0]  done_bound,
  output logic [23:0] done_symbols,

  output logic [1:0]  busy
);

  localparam logic [2:0] PASSED_CLEAN = 3'd0;
  localparam logic [2:0] WAITING = 3'd6;
  localparam logic [2:0] PENDING = 3'd7;

  // Syndrome queue
  logic        queue_valid [4];
  logic        queue_store [4];
  logic [6:0]  queue_row [4];
  logic [1:0]  queue_mode [4];
  logic [39:0] queue_value [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic        queue_urgent;
  logic        queue_first;
  logic        queue_pop;

  // Symbol and result entries
  logic        symbol_held;
  logic        symbol_held_store;
  logic [6:0]  symbol_held_row;
  logic        symbol_held_mark;
  logic        symbol_held_last;
  logic        symbol_take;

  logic        result_held;
  logic        result_held_store;
  logic [6:0]  result_held_row;
  logic [7:0]  result_held_mask;
  logic [63:0] result_held_data;
  logic [2:0]  result_held_state;
  logic        result_take;

  // Active request
  logic        active_valid;
  logic        active_store;
  logic [6:0]  active_row;
  logic [7:0]  active_mask;
  logic [63:0] active_data;
  logic        active_table_write;
  logic [2:0]  active_table_state;
  logic        active_syndrome;
  logic        active_symbol;
  logic [7:0]  active_bound;

  logic [2:0]  lowest;
  logic [7:0]  remaining;
  logic        completing;
  logic        load;
  logic        side_symbol;
  logic        side_queue;

  // Next request
  logic        next_store;
  logic [6:0]  next_row;
  logic [7:0]  next_mask;
  logic [63:0] next_data;
  logic        next_table_write;
  logic [2:0]  next_table_state;
  logic        next_syndrome;
  logic        next_symbol;
  logic [7:0]  next_bound;

  assign symbol_ready = ~symbol_held;
  assign result_ready = ~result_held;

  // Byte order within a request
  always_comb begin
    lowest = 3'd0;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (active_mask[bit_index]) begin
        lowest = 3'(bit_index);
      end
    end
  end

  assign remaining = active_mask & (active_mask - 8'd1);
  assign completing = active_valid & (remaining == 8'd0);
  assign load = ~active_valid | completing;

  // Source priority
  assign queue_urgent = queue_valid[queue_head + 2'd1];
  assign queue_first = queue_valid[queue_head] & (queue_urgent | ~(symbol_held | result_held));

  // A request without bytes (a symbol row, or a row sent straight to an engine) is reported while a longer
  // request is still writing, so it costs no port cycle. A syndrome row never passes an earlier one.
  assign side_symbol = active_valid & ~completing & symbol_held;
  assign side_queue = active_valid & ~completing & ~symbol_held & ~active_syndrome & queue_valid[queue_head]
                      & queue_mode[queue_head] == 2'd0;

  assign queue_pop = load & queue_first | side_queue;
  assign symbol_take = load & ~queue_first & symbol_held | side_symbol;
  assign result_take = load & ~queue_first & ~symbol_held & result_held;

  always_comb begin
    next_store = result_held_store;
    next_row = result_held_row;
    next_mask = result_held_mask;
    next_data = result_held_data;
    next_table_write = 1'b1;
    next_table_state = result_held_state;
    next_syndrome = 1'b0;
    next_symbol = 1'b0;
    next_bound = 8'd0;

    if (queue_first) begin
      next_store = queue_store[queue_head];
      next_row = queue_row[queue_head];
      next_syndrome = 1'b1;
      next_bound = {1'b0, queue_row[queue_head]} + 8'd1;
      case (queue_mode[queue_head])
        2'd1: begin
          next_mask = 8'h07;
          next_data = {40'd0, queue_value[queue_head][39:16]};
          next_table_write = 1'b1;
          next_table_state = PASSED_CLEAN;
        end
        2'd2: begin
          next_mask = 8'h1F;
          next_data = {24'd0, queue_value[queue_head]};
          next_table_write = 1'b1;
          next_table_state = WAITING;
        end
        default: begin
          next_mask = 8'h00;
          next_data = 64'd0;
          next_table_write = 1'b0;
          next_table_state = PENDING;
        end
      endcase
    end else if (symbol_held) begin
      next_store = symbol_held_store;
      next_row = symbol_held_row;
      next_mask = 8'h00;
      next_data = 64'd0;
      next_table_write = symbol_held_mark;
      next_table_state = PENDING;
      next_symbol = 1'b1;
      next_bound = symbol_held_last ? 8'd128 : {1'b0, symbol_held_row} + 8'd1;
    end
  end

  // Queue and held entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 4; entry++) begin
        queue_valid[entry] <= 1'b0;
      end
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      symbol_held <= 1'b0;
      result_held <= 1'b0;
    end else begin
      if (queue_pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= queue_head + 2'd1;
      end
      if (syndrome_valid) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= queue_tail + 2'd1;
      end

      if (symbol_valid & ~symbol_held) begin
        symbol_held <= 1'b1;
      end else if (symbol_take) begin
        symbol_held <= 1'b0;
      end

      if (result_valid & ~result_held) begin
        result_held <= 1'b1;
      end else if (result_take) begin
        result_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (syndrome_valid) begin
      queue_store[queue_tail] <= syndrome_store;
      queue_row[queue_tail] <= syndrome_row;
      queue_mode[queue_tail] <= syndrome_mode;
      queue_value[queue_tail] <= syndrome_value;
    end
    if (symbol_valid & ~symbol_held) begin
      symbol_held_store <= symbol_store;
      symbol_held_row <= symbol_row;
      symbol_held_mark <= symbol_mark;
      symbol_held_last <= symbol_last;
    end
    if (result_valid & ~result_held) begin
      result_held_store <= result_store;
      result_held_row <= result_row;
      result_held_mask <= result_mask;
      result_held_data <= result_data;
      result_held_state <= result_state;
    end
  end

  // Active request and byte issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      active_mask <= 8'd0;
      st_wr_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      st_wr_valid <= active_valid & (active_mask != 8'd0);
      done_valid <= completing | side_symbol | side_queue;
      if (load) begin
        active_valid <= queue_valid[queue_head] | symbol_held | result_held;
        active_mask <= next_mask;
      end else begin
        active_mask <= remaining;
      end
    end
  end

  always_ff @(posedge clk) begin
    st_wr_store <= active_store;
    st_wr_addr <= {active_row, lowest};
    st_wr_data <= active_data[8 * lowest +: 8];

    if (side_symbol) begin
      done_store <= symbol_held_store;
      done_row <= symbol_held_row;
      done_table_write <= symbol_held_mark;
      done_table_state <= PENDING;
      done_syndrome <= 1'b0;
      done_symbol <= 1'b1;
      done_bound <= symbol_held_last ? 8'd128 : {1'b0, symbol_held_row} + 8'd1;
    end else if (side_queue) begin
      done_store <= queue_store[queue_head];
      done_row <= queue_row[queue_head];
      done_table_write <= 1'b0;
      done_table_state <= PENDING;
      done_syndrome <= 1'b1;
      done_symbol <= 1'b0;
      done_bound <= {1'b0, queue_row[queue_head]} + 8'd1;
    end else begin
      done_store <= active_store;
      done_row <= active_row;
      done_table_write <= active_table_write;
      done_table_state <= active_table_state;
      done_syndrome <= active_syndrome;
      done_symbol <= active_symbol;
      done_bound <= active_bound;
    end
    done_symbols <= active_data[23:0];

    if (load) begin
      active_store <= next_store;
      active_row <= next_row;
      active_data <= next_data;
      active_table_write <= next_table_write;
      active_table_state <= next_table_state;
      active_syndrome <= next_syndrome;
      active_symbol <= next_symbol;
      active_bound <= next_bound;
    end
  end

  // Requests still held, by store
  always_comb begin
    busy = 2'b00;
    for (int entry = 0; entry < 4; entry++) begin
      if (queue_valid[entry]) begin
        busy[queue_store[entry]] = 1'b1;
      end
    end
    if (symbol_held) begin
      busy[symbol_held_store] = 1'b1;
    end
    if (result_held) begin
      busy[result_held_store] = 1'b1;
    end
    if (active_valid) begin
      busy[active_store] = 1'b1;
    end
    if (done_valid) begin
      busy[done_store] = 1'b1;
    end
  end

endmodule
