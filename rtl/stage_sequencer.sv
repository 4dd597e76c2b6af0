// Stage sequencer: keeps the records in arrival order and runs each decoded sector through its stages.
// A sector gets a buffer and, with a valid profile, one of the two syndrome stores and its row status table.
// Stage 1 rows go from the syndrome generator to the engines through a small queue, or wait in the store and
// are fetched later, while the fold feeder folds the passed rows into the A1 syndromes and the A2/A3 check.
// Each later stage hands the recovered symbols' rows back to the engines and folds the next level as the rows
// settle. The drain of a record starts when its last stage ends, or while a sector loads at an idle output,
// held back until its last word has arrived with no row failed. Such a cut-through drain sends at most
// CUT_ROWS rows until the sector's three stage-1 checks are known to be clean.
module stage_sequencer #(
  parameter int ENGINES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // records from the input port
  input  logic                     sec_start_valid,
  output logic                     sec_start_ready,
  input  logic [15:0]              sec_start_tag,
  input  logic [1:0]               sec_start_profile,
  input  logic                     sec_start_prof_ok,
  input  logic [6:0]               sec_start_r1,
  input  logic [6:0]               sec_start_r2,
  input  logic [6:0]               sec_start_r3,
  input  logic                     sec_start_lone,
  input  logic                     sec_last_valid,
  input  logic                     sec_end_valid,
  input  logic [1:0]               sec_end_kind,

  // received syndromes
  input  logic                     syn_valid,
  input  logic [6:0]               syn_row,
  input  logic [39:0]              syn_value,

  // row engines
  output logic [ENGINES-1:0]       job_valid,
  input  logic [ENGINES-1:0]       job_ready,
  output logic [1:0]               job_buffer,
  output logic [6:0]               job_row,
  output logic [2:0]               job_t,
  output logic [39:0]              job_syn,
  output logic [23:0]              job_symbols,
  output logic [2:0]               job_undo_count,
  output logic [39:0]              job_undo,
  input  logic [ENGINES-1:0]       res_valid,
  output logic [ENGINES-1:0]       res_ready,
  input  logic [ENGINES-1:0][6:0]  res_row,
  input  logic [ENGINES-1:0]       res_pass,
  input  logic [ENGINES-1:0][2:0]  res_count,
  input  logic [ENGINES-1:0][39:0] res_flips,
  input  logic [ENGINES-1:0][39:0] res_syn,

  // outer decoder
  output logic                     fold_clear,
  output logic [6:0]               fold_r,
  output logic                     fold_valid,
  output logic [7:0]               fold_symbol,
  output logic                     fold_erased,
  output logic                     solve_valid,
  input  logic                     solve_ready,
  input  logic                     sol_status_valid,
  input  logic                     sol_ok,
  input  logic                     sol_clean,
  input  logic                     sol_valid,
  output logic                     sol_ready,
  input  logic [6:0]               sol_row,
  input  logic [7:0]               sol_value,
  input  logic                     sol_error,
  input  logic                     sol_done,

  // output port
  output logic                     drain_valid,
  output logic                     drain_release,
  output logic [1:0]               drain_buffer,
  output logic                     drain_payload,
  output logic                     drain_prof_ok,
  output logic [6:0]               drain_r1,
  output logic [6:0]               drain_r2,
  output logic [6:0]               drain_r3,
  output logic [7:0]               drain_limit,
  output logic                     drain_pause,
  output logic                     status_valid,
  output logic [31:0]              status_word,
  input  logic [7:0]               drain_next,
  input  logic                     drain_paused,
  input  logic                     drain_done,

  // buffers and syndrome stores
  output logic [1:0]               load_buffer,
  output logic                     st_wr_valid,
  output logic                     st_wr_store,
  output logic [9:0]               st_wr_addr,
  output logic [7:0]               st_wr_data,
  output logic                     st_rd_valid,
  output logic                     st_rd_store,
  output logic [9:0]               st_rd_addr,
  // store data return a fixed three cycles after the read, which both readers count on
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     st_rd_data_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]               st_rd_data
);

  // Row status codes
  localparam logic [2:0] FAILED = 3'd5;
  localparam logic [2:0] WAITING = 3'd6;

  // Job kinds
  localparam logic [1:0] KIND_DIRECT = 2'd0;
  localparam logic [1:0] KIND_FETCH = 2'd1;
  localparam logic [1:0] KIND_ERASED = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  // Record kinds
  localparam logic [1:0] RECORD_STATUS = 2'd0;
  localparam logic [1:0] RECORD_RAW = 2'd1;
  localparam logic [1:0] RECORD_DECODE = 2'd2;

  // Outcomes
  localparam logic [2:0] OUTCOME_CLEAN = 3'd0;
  localparam logic [2:0] OUTCOME_CORRECTED = 3'd1;
  localparam logic [2:0] OUTCOME_UNCORRECTABLE = 3'd2;
  localparam logic [2:0] OUTCOME_INVALID = 3'd3;
  localparam logic [2:0] OUTCOME_MALFORMED = 3'd4;
  localparam logic [2:0] OUTCOME_ABORT = 3'd5;
  localparam logic [2:0] OUTCOME_LATE = 3'd6;

  // Context phases
  typedef enum logic [2:0] {
    FREE,
    LOAD,
    STATUS,
    REDECODE,
    FINISH,
    DEAD
  } phase_t;

  // an engine overlaps its solver, Chien search and writer on three jobs, and one result may wait
  localparam int INFLIGHT = 4;

  // longest wait for a clean A1 check before a cut-through drain stops
  localparam logic [3:0] CHECK_CYCLES = 4'd8;

  // rows that a cut-through drain may send while the stage-1 checks are unknown
  localparam logic [7:0] CUT_ROWS = 8'd20;
  localparam int ENGINE_BITS = ENGINES > 1 ? $clog2(ENGINES) : 1;

  // State

  // records in arrival order
  logic [1:0]  record_head;
  logic [1:0]  record_tail;
  logic [2:0]  record_count;
  logic [15:0] record_tag [4];
  logic [1:0]  record_profile [4];
  logic [1:0]  record_kind [4];
  logic [1:0]  record_buffer [4];
  logic        record_store [4];
  logic [6:0]  record_r1 [4];
  logic [6:0]  record_r2 [4];
  logic [6:0]  record_r3 [4];
  logic        record_finished [4];
  logic [2:0]  record_outcome [4];
  logic [1:0]  record_stage [4];
  logic [4:0]  record_corrected [4];
  logic [3:0]  record_failed [4];

  // loading record
  logic        start_fire;
  logic        start_decode;
  logic        start_store;
  logic        loading;
  logic [1:0]  load_record;
  logic [2:0]  buffer_busy;
  logic        syn_owner_valid;
  logic        syn_owner;
  logic [2:0]  quiet_count;
  logic        start_ready;

  // sector contexts, one per store
  phase_t      context_phase [2];
  logic        context_loading [2];
  logic [1:0]  context_record [2];
  logic [1:0]  context_buffer [2];
  logic [1:0]  context_level [2];
  logic        context_dead [2];
  logic        context_cut [2];
  logic        context_pause [2];
  logic [3:0]  context_check_wait [2];
  logic        context_frozen_valid [2];
  logic [7:0]  context_frozen [2];
  logic [7:0]  context_pass_prefix [2];
  logic        context_prefix_stop [2];
  logic        context_stage1_failed [2];
  logic        context_a1_clean [2];
  logic        context_check_clean [2];
  logic        context_checks_passed [2];
  logic        context_outer_failed [2];
  logic        context_skipped [2];
  logic        context_redecoded [2];
  logic        context_sol_finished [2];
  logic [3:0]  context_outstanding [2];
  logic [7:0]  context_failed [2];
  logic [9:0]  context_corrected [2];
  logic        tally_failed_add [2];
  logic        tally_failed_remove [2];
  logic [2:0]  tally_corrected_add [2];
  logic [2:0]  tally_corrected_remove [2];
  logic        tally_pending [2];
  logic [7:0]  context_syn_settled [2];
  logic [7:0]  context_sol_settled [2];
  logic [7:0]  context_fetch_pointer [2];
  logic [6:0]  context_fetch_probe [2];
  logic        context_fetch_known [2];
  logic        context_fetch_fresh [2];
  logic [2:0]  context_fetch_held [2];
  logic        older;

  // stage 1 rows straight from the syndrome generator
  logic        direct_valid [2];
  logic        direct_store [2];
  logic [6:0]  direct_row [2];
  logic [39:0] direct_syn [2];
  logic        direct_head;
  logic        direct_tail;

  // stage 1 rows of each store that wait in the store for a fetch, newest row
  logic        waiting_pending [2];
  logic [6:0]  waiting_last [2];

  // job builder request
  logic        request_valid;
  logic        request_store;
  logic [6:0]  request_row;
  logic [1:0]  request_kind;
  logic [1:0]  request_level;
  logic [7:0]  request_symbol;
  logic [2:0]  request_count;
  logic        request_syn_valid;
  logic [39:0] request_syn;

  // outer decoder ownership
  logic        solver_busy;
  logic        solver_owner;
  logic        sol_active;
  logic        marker_pending;
  logic        marker_store;
  logic        sol_ready_next;
  logic        sol_held;
  logic [6:0]  sol_row_local;

  // job dispatch
  logic        dispatch_store;
  logic [1:0]  dispatch_kind;
  logic [1:0]  dispatch_level;
  logic [ENGINE_BITS-1:0] dispatch_rotate;

  // jobs in the engines
  logic        inflight_store [ENGINES][INFLIGHT];
  logic [1:0]  inflight_kind [ENGINES][INFLIGHT];
  logic [1:0]  inflight_level [ENGINES][INFLIGHT];
  logic [23:0] inflight_symbols [ENGINES][INFLIGHT];
  logic [2:0]  inflight_count [ENGINES];
  logic [1:0]  inflight_head [ENGINES];
  logic [1:0]  inflight_tail [ENGINES];
  logic [ENGINE_BITS-1:0] result_rotate;

  // drain
  logic        drain_active;
  logic [1:0]  head;
  logic        head_store;
  logic        head_eligible;
  logic        head_loaded;
  logic        prefetch_ok;
  logic        release_now;
  logic        drain_drop;
  logic        drain_active_next;
  logic        drain_release_next;
  logic        cut_set [2];

  // Submodule wiring

  logic [2:0]  fold_state_of [2];
  logic [2:0]  fetch_state_of [2];
  logic [2:0]  lookup_state_of [2];
  logic        table_write [2];

  logic        writer_syndrome_valid;
  logic [1:0]  writer_syndrome_mode;
  logic        writer_symbol_valid;
  logic        writer_symbol_ready;
  logic        writer_symbol_store;
  logic [6:0]  writer_symbol_row;
  logic        writer_symbol_mark;
  logic        writer_symbol_last;
  logic        writer_result_valid;
  logic        writer_result_ready;
  logic        writer_result_store;
  logic [6:0]  writer_result_row;
  logic [7:0]  writer_result_mask;
  logic [63:0] writer_result_data;
  logic [2:0]  writer_result_state;
  logic        done_valid;
  logic        done_store;
  logic [6:0]  done_row;
  logic        done_table_write;
  logic [2:0]  done_table_state;
  logic        done_syndrome;
  logic        done_symbol;
  logic [7:0]  done_bound;
  logic [23:0] done_symbols;
  logic [1:0]  writer_busy;

  logic        builder_request_ready;
  logic        builder_read_valid;
  logic        builder_read_grant;
  logic        builder_read_store;
  logic [9:0]  builder_read_address;
  logic        built_valid;
  logic        built_ready;
  logic        built_store;
  logic [1:0]  built_buffer;
  logic [6:0]  built_row;
  logic [1:0]  built_kind;
  logic [1:0]  built_level;
  logic [2:0]  built_t;
  logic [39:0] built_syn;
  logic [23:0] built_symbols;
  logic [2:0]  built_undo_count;
  logic [39:0] built_undo;
  logic [1:0]  builder_busy;

  logic        feeder_start;
  logic        feeder_start_store;
  logic [1:0]  feeder_start_level;
  logic [6:0]  feeder_start_r;
  logic        feeder_abort;
  logic        feeder_busy;
  logic        feeder_owner;
  logic [1:0]  feeder_level;
  logic        feeder_solving;
  logic [6:0]  feeder_scan_row;
  logic        feeder_read_request;
  logic        feeder_read_store;
  logic [9:0]  feeder_read_address;
  logic        prefetch_active;
  logic        prefetch_owner;
  logic [6:0]  prefetch_scan_row;
  logic [7:0]  prefetch_floor;
  logic        prefetch_read_request;
  logic        prefetch_read_grant;
  logic [9:0]  prefetch_read_address;
  logic        prefetch_head_valid;
  logic        prefetch_head_complete;
  logic [6:0]  prefetch_head_row;
  logic [39:0] prefetch_head_syn;
  logic        prefetch_use;
  logic        prefetch_pop;
  logic        feeder_row_folded;
  logic        feeder_row_folded_passed;
  logic [6:0]  feeder_folded_row;
  logic        feeder_solved;
  logic        feeder_check_valid;
  logic [7:0]  feeder_check_a2;
  logic [7:0]  feeder_check_a3;
  logic        check_clean;
  logic        check_settled;

  // Row status tables

  for (genvar store = 0; store < 2; store++) begin : g_table
    sequencer_row_table u_table (
      .clk          (clk),
      .rst_n        (rst_n),
      .clear        (start_fire & start_decode & start_store == 1'(store)),
      .write_enable (table_write[store]),
      .write_row    (done_row),
      .write_state  (done_table_state),
      .fold_row     (feeder_scan_row),
      .fold_state   (fold_state_of[store]),
      .fetch_row    (context_loading[store] ? context_fetch_probe[store] : prefetch_scan_row),
      .fetch_state  (fetch_state_of[store]),
      .lookup_row   (sol_row_local),
      .lookup_state (lookup_state_of[store])
    );
  end

  // Record start and end

  logic [1:0]  start_buffer;
  logic        buffer_available;
  logic        store_available;
  logic        end_fire;
  logic [1:0]  end_kind_record;
  logic        end_context;

  // The parser holds sec_start_valid until it sees ready, and ready rises only on valid, so the
  // registered ready alone marks the handshake. The header flags are copied here for the same
  // reason. Both keep the parser's long wires off the record and row table controls.
  logic start_lone;
  logic start_prof_ok;

  always_ff @(posedge clk) begin
    start_lone <= sec_start_lone;
    start_prof_ok <= sec_start_prof_ok;
  end

  assign start_fire = sec_start_ready;
  assign start_decode = ~start_lone & start_prof_ok;
  assign end_fire = sec_end_valid & loading;
  assign end_kind_record = record_kind[load_record];
  assign end_context = record_store[load_record];

  always_comb begin
    start_buffer = 2'd0;
    for (int buffer = 2; buffer >= 0; buffer--) begin
      if (!buffer_busy[buffer]) begin
        start_buffer = 2'(buffer);
      end
    end
  end

  assign buffer_available = buffer_busy != 3'b111;
  assign store_available = context_phase[0] == FREE || context_phase[1] == FREE;
  assign start_store = context_phase[0] == FREE ? 1'b0 : 1'b1;

  // A new record waits until the syndromes of the previous one have all arrived, so that a late row of an
  // abandoned sector can never be taken for a row of the next one.
  assign start_ready = sec_start_valid & ~start_fire & ~loading & record_count != 3'd4 & quiet_count == 3'd0
                       & ~syn_owner_valid
                       & (sec_start_lone | (buffer_available & (~sec_start_prof_ok | store_available)));

  // Syndromes of arriving rows

  logic        syn_accept;
  logic        syn_clean;
  logic        direct_room;
  logic        direct_push;
  logic        syn_waits;

  // Stage 1 rows are decoded in arrival order. Once a row has had to wait in the store, every later row
  // waits there too until the fetched job of the newest waiting row has gone to an engine, so a row in the
  // queue is always older than every fetched one.
  assign syn_accept = syn_valid & syn_owner_valid & context_phase[syn_owner] != DEAD & ~context_dead[syn_owner];
  assign syn_clean = syn_value[15:0] == 16'd0;
  assign direct_room = ~direct_valid[direct_tail] & ~waiting_pending[0] & ~waiting_pending[1];
  assign direct_push = syn_accept & ~syn_clean & direct_room;
  assign syn_waits = syn_accept & ~syn_clean & ~direct_room;
  assign writer_syndrome_valid = syn_accept;
  assign writer_syndrome_mode = syn_clean ? 2'd1 : direct_room ? 2'd0 : 2'd2;

  // Stage 1 rows waiting in a store, older sector first

  logic        fetch_candidate [2];
  logic [2:0]  fetch_row_state [2];
  logic        fetch_any;
  logic        fetch_select;
  logic        fetch_waiting;
  logic        fetch_push;
  logic        fetch_advance;

  // The table is asked for the row after the fetch pointer, and the pointer's own row state is held
  // here while it waits, following the writes to that row.
  always_comb begin
    for (int store = 0; store < 2; store++) begin
      table_write[store] = done_valid & done_table_write & done_store == 1'(store);
      fetch_row_state[store] = context_fetch_fresh[store] ? fetch_state_of[store] : context_fetch_held[store];
      fetch_candidate[store] = context_loading[store] & ~context_dead[store] & context_fetch_known[store]
                               & context_fetch_pointer[store] < context_syn_settled[store];
    end
  end

  always_ff @(posedge clk) begin
    for (int store = 0; store < 2; store++) begin
      context_fetch_held[store] <= table_write[store] && done_row == context_fetch_pointer[store][6:0]
                                   ? done_table_state : fetch_row_state[store];
    end
  end

  assign fetch_select = fetch_candidate[older] ? older : ~older;
  assign fetch_any = fetch_candidate[0] | fetch_candidate[1];
  assign fetch_waiting = fetch_row_state[fetch_select] == WAITING;

  // Recovered symbols of a later stage

  logic        sol_fire;
  logic        sol_skip;
  logic [2:0]  sol_state;
  logic        sol_context_ready;
  logic        request_free_next;

  assign sol_fire = sol_valid & sol_ready;
  assign sol_state = lookup_state_of[solver_owner];
  assign sol_skip = context_cut[solver_owner] & context_frozen_valid[solver_owner]
                    & {1'b0, sol_row_local} < context_frozen[solver_owner];

  // A cut-through sector takes no symbol before its drain has stopped and the rows already sent are known
  assign sol_context_ready = ~context_pause[solver_owner] | context_frozen_valid[solver_owner];

  // An erased row whose syndromes are being prefetched waits for them
  assign prefetch_use = prefetch_head_valid & prefetch_head_complete & prefetch_head_row == sol_row_local
                        & ~sol_error;
  assign prefetch_pop = prefetch_head_valid & prefetch_head_complete
                        & (sol_fire ? prefetch_use : {1'b0, prefetch_head_row} < prefetch_floor);

  assign fetch_push = fetch_any & fetch_waiting & ~sol_active & (~request_valid | builder_request_ready);
  assign fetch_advance = fetch_any & (~fetch_waiting | fetch_push);

  assign request_free_next = (~request_valid | builder_request_ready) & ~fetch_push;
  // A symbol is taken only after it has waited two cycles, so the row table has been read for the local
  // copy of its row, which keeps the decoder's row off the table's lookup tree.
  assign sol_ready_next = sol_valid & ~sol_fire & sol_held & request_free_next & writer_symbol_ready
                          & ~marker_pending & sol_context_ready
                          & ~(prefetch_head_valid & ~prefetch_head_complete & prefetch_head_row == sol_row_local);

  assign writer_symbol_valid = sol_fire | (marker_pending & writer_symbol_ready);
  assign writer_symbol_store = sol_fire ? solver_owner : marker_store;
  assign writer_symbol_row = sol_row;
  assign writer_symbol_mark = sol_fire & ~sol_skip;
  assign writer_symbol_last = ~sol_fire;

  // Fold feeder ownership

  logic        fold_need [2];
  logic        fold_pick;
  logic        younger;

  assign younger = ~older;

  always_comb begin
    for (int store = 0; store < 2; store++) begin
      fold_need[store] = (context_phase[store] == LOAD & ~context_dead[store])
                         | (context_phase[store] == REDECODE & context_level[store] != 2'd3);
    end
  end

  assign fold_pick = fold_need[older] ? older : younger;
  assign feeder_start = ~feeder_busy & ~feeder_solved & (fold_need[0] | fold_need[1]);
  assign feeder_start_store = fold_pick;
  assign feeder_start_level = context_phase[fold_pick] == LOAD ? 2'd1 : context_level[fold_pick] + 2'd1;
  assign feeder_start_r = feeder_start_level == 2'd1 ? record_r1[context_record[fold_pick]]
                        : feeder_start_level == 2'd2 ? record_r2[context_record[fold_pick]]
                        : record_r3[context_record[fold_pick]];

  // A later stage of the older sector takes the feeder from the younger sector's stage 1 fold, which then
  // starts again from row 0 out of the store.
  assign feeder_abort = feeder_busy
                        & (~fold_need[feeder_owner]
                           | (feeder_owner == younger & ~feeder_solving
                              & context_phase[younger] == LOAD & context_phase[older] == REDECODE
                              & context_level[older] != 2'd3));

  // Job dispatch: later-stage jobs first, then stage 1 rows from the queue while no symbol stream runs, then
  // fetched stage 1 rows. A fetched job waits for the queue even under a symbol stream, since it is younger.

  logic                        dispatch_load;
  logic                        dispatch_from_direct;
  logic [ENGINES-1:0]          engine_open;
  logic [ENGINES-1:0]          dispatch_target;
  logic [ENGINES-1:0]          job_fire;
  logic                        job_taken;
  logic                        job_taken_store;
  logic [ENGINE_BITS-1:0] job_engine;

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      engine_open[engine] = job_ready[engine] & inflight_count[engine] != 3'(INFLIGHT);
    end
  end

  always_comb begin
    dispatch_target = '0;
    for (int step = ENGINES - 1; step >= 0; step--) begin
      if (engine_open[(int'(dispatch_rotate) + step) % ENGINES]) begin
        dispatch_target = '0;
        dispatch_target[(int'(dispatch_rotate) + step) % ENGINES] = 1'b1;
      end
    end
  end

  assign dispatch_from_direct = direct_valid[direct_head] & (built_valid ? built_kind == KIND_FETCH : ~sol_active);
  assign dispatch_load = job_valid == '0 & engine_open != '0 & (built_valid | dispatch_from_direct);
  assign built_ready = dispatch_load & built_valid & ~dispatch_from_direct;

  assign job_fire = job_valid & job_ready;
  assign job_taken = job_fire != '0;
  assign job_taken_store = dispatch_store;

  always_comb begin
    job_engine = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (job_fire[engine]) begin
        job_engine = (ENGINE_BITS)'(engine);
      end
    end
  end

  // Engine results

  logic [ENGINES-1:0]          result_fire;
  logic                        result_taken;
  logic [ENGINE_BITS-1:0] result_engine;
  logic [ENGINES-1:0]          result_pick;
  logic                        result_store;
  logic [1:0]                  result_kind;
  logic [1:0]                  result_level;
  logic [23:0]                 result_symbols;
  logic                        result_pass;
  logic [2:0]                  result_count;
  logic [39:0]                 result_syn;
  logic [39:0]                 result_flips;
  logic                        result_stage1;

  assign result_fire = res_valid & res_ready;
  assign result_taken = result_fire != '0;

  always_comb begin
    result_engine = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (result_fire[engine]) begin
        result_engine = (ENGINE_BITS)'(engine);
      end
    end
  end

  always_comb begin
    result_pick = '0;
    for (int step = ENGINES - 1; step >= 0; step--) begin
      if (res_valid[(int'(result_rotate) + step) % ENGINES]) begin
        result_pick = '0;
        result_pick[(int'(result_rotate) + step) % ENGINES] = 1'b1;
      end
    end
  end

  assign result_store = inflight_store[result_engine][inflight_head[result_engine]];
  assign result_kind = inflight_kind[result_engine][inflight_head[result_engine]];
  assign result_level = inflight_level[result_engine][inflight_head[result_engine]];
  assign result_symbols = inflight_symbols[result_engine][inflight_head[result_engine]];
  assign result_pass = res_pass[result_engine];
  assign result_count = res_count[result_engine];
  assign result_syn = res_syn[result_engine];
  assign result_flips = res_flips[result_engine];
  assign result_stage1 = result_kind == KIND_DIRECT || result_kind == KIND_FETCH;

  // Record of the row: a pass keeps a1..a3 and the flips. A failure keeps the received syndromes with the
  // symbols settled so far added in (S5 + a1, S7 + a2, ...), so the row's next job reads five bytes at any
  // level; an erased row changes only the syndrome of the level just recovered.
  always_comb begin
    writer_result_valid = result_taken;
    writer_result_store = result_store;
    writer_result_row = res_row[result_engine];
    if (result_pass) begin
      writer_result_mask = 8'h07 | 8'(((8'd1 << result_count) - 8'd1) << 3);
      writer_result_data = {result_flips, result_syn[39:16]};
      writer_result_state = result_count > 3'd4 ? 3'd4 : result_count;
    end else begin
      writer_result_data = {24'd0, result_syn ^ {result_symbols, 16'd0}};
      writer_result_state = FAILED;
      case (result_kind)
        KIND_DIRECT: writer_result_mask = 8'h1F;
        KIND_ERASED: writer_result_mask = 8'(8'd1 << (result_level + 2'd1));
        KIND_ERROR: writer_result_mask = 8'h1F;
        default: writer_result_mask = 8'h00;
      endcase
    end
  end

  // Context completion

  logic [1:0]  direct_busy;
  logic        context_quiet [2];
  logic        context_release [2];
  logic [2:0]  finish_outcome [2];

  always_comb begin
    direct_busy = 2'b00;
    for (int entry = 0; entry < 2; entry++) begin
      if (direct_valid[entry]) begin
        direct_busy[direct_store[entry]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int store = 0; store < 2; store++) begin
      tally_pending[store] = tally_failed_add[store] | tally_failed_remove[store]
                             | tally_corrected_add[store] != 3'd0 | tally_corrected_remove[store] != 3'd0;
      context_quiet[store] = context_outstanding[store] == 4'd0 & ~writer_busy[store] & ~builder_busy[store]
                             & ~tally_pending[store]
                             & ~direct_busy[store]
                             & ~(request_valid & request_store == 1'(store))
                             & ~(job_valid != '0 & dispatch_store == 1'(store))
                             & ~(feeder_busy & feeder_owner == 1'(store))
                             & ~(marker_pending & marker_store == 1'(store))
                             & ~(solver_busy & solver_owner == 1'(store));
      context_release[store] = context_quiet[store]
                               & (context_phase[store] == FINISH
                                  | (context_phase[store] == DEAD
                                     & ~(syn_owner_valid & syn_owner == 1'(store))));
      if (context_outer_failed[store] | context_failed[store] != 8'd0) begin
        finish_outcome[store] = OUTCOME_UNCORRECTABLE;
      end else if (context_skipped[store]) begin
        finish_outcome[store] = OUTCOME_LATE;
      end else if (context_corrected[store] == 10'd0 & context_a1_clean[store] & context_check_clean[store]) begin
        finish_outcome[store] = OUTCOME_CLEAN;
      end else begin
        finish_outcome[store] = OUTCOME_CORRECTED;
      end
    end
  end

  // Records, loading and buffers

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_head <= 2'd0;
      record_tail <= 2'd0;
      record_count <= 3'd0;
      for (int record = 0; record < 4; record++) begin
        record_finished[record] <= 1'b0;
        record_kind[record] <= RECORD_STATUS;
      end
      loading <= 1'b0;
      load_record <= 2'd0;
      load_buffer <= 2'd0;
      buffer_busy <= 3'b000;
      syn_owner_valid <= 1'b0;
      syn_owner <= 1'b0;
      quiet_count <= 3'd0;
      sec_start_ready <= 1'b0;
    end else begin
      sec_start_ready <= start_ready;

      if (quiet_count != 3'd0) begin
        quiet_count <= quiet_count - 3'd1;
      end

      // Close the syndrome stream after the last row
      if (syn_valid & syn_owner_valid & syn_row == 7'd127) begin
        syn_owner_valid <= 1'b0;
      end

      if (start_fire) begin
        record_tail <= record_tail + 2'd1;
        record_finished[record_tail] <= 1'b0;
        record_kind[record_tail] <= start_lone ? RECORD_STATUS : start_decode ? RECORD_DECODE : RECORD_RAW;
        loading <= 1'b1;
        load_record <= record_tail;
        if (!start_lone) begin
          buffer_busy[start_buffer] <= 1'b1;
          load_buffer <= start_buffer;
        end
        if (start_decode) begin
          syn_owner_valid <= 1'b1;
          syn_owner <= start_store;
        end
      end

      if (end_fire) begin
        loading <= 1'b0;
        quiet_count <= 3'd7;
        if (sec_end_kind != 2'd0) begin
          syn_owner_valid <= 1'b0;
          record_kind[load_record] <= RECORD_STATUS;
          record_finished[load_record] <= 1'b1;
          if (end_kind_record == RECORD_RAW) begin
            buffer_busy[record_buffer[load_record]] <= 1'b0;
          end
        end else if (end_kind_record != RECORD_DECODE) begin
          record_finished[load_record] <= 1'b1;
        end
      end

      for (int store = 0; store < 2; store++) begin
        if (context_release[store]) begin
          if (context_dead[store] | context_phase[store] == DEAD) begin
            buffer_busy[context_buffer[store]] <= 1'b0;
          end else begin
            record_finished[context_record[store]] <= 1'b1;
          end
        end
      end

      // record leaves after its status word
      if (drain_active & drain_done) begin
        record_head <= record_head + 2'd1;
        if (record_kind[record_head] != RECORD_STATUS) begin
          buffer_busy[record_buffer[record_head]] <= 1'b0;
        end
      end

      record_count <= record_count + 3'(start_fire) - 3'(drain_active & drain_done);
    end
  end

  always_ff @(posedge clk) begin
    if (start_fire) begin
      record_tag[record_tail] <= sec_start_tag;
      record_profile[record_tail] <= sec_start_profile;
      record_buffer[record_tail] <= start_buffer;
      record_store[record_tail] <= start_store;
      record_r1[record_tail] <= sec_start_r1;
      record_r2[record_tail] <= sec_start_r2;
      record_r3[record_tail] <= sec_start_r3;
      record_outcome[record_tail] <= start_lone ? OUTCOME_MALFORMED : OUTCOME_INVALID;
      record_stage[record_tail] <= 2'd0;
      record_corrected[record_tail] <= 5'd0;
      record_failed[record_tail] <= 4'd0;
    end

    if (end_fire && sec_end_kind != 2'd0) begin
      record_outcome[load_record] <= sec_end_kind == 2'd2 ? OUTCOME_ABORT : OUTCOME_MALFORMED;
    end

    for (int store = 0; store < 2; store++) begin
      if (context_release[store] && !(context_dead[store] || context_phase[store] == DEAD)) begin
        record_outcome[context_record[store]] <= finish_outcome[store];
        record_stage[context_record[store]] <= context_level[store];
        record_corrected[context_record[store]] <= context_corrected[store] > 10'd31 ? 5'd31
                                                 : context_corrected[store][4:0];
        record_failed[context_record[store]] <= context_failed[store] > 8'd15 ? 4'd15
                                              : context_failed[store][3:0];
      end
    end
  end

  // Sector contexts

  logic [3:0]  outstanding_add [2];
  logic [3:0]  outstanding_remove [2];

  logic        job_to [2];
  logic        result_to [2];
  logic        sol_to [2];

  always_comb begin
    for (int store = 0; store < 2; store++) begin
      job_to[store] = job_taken & job_taken_store == 1'(store);
      result_to[store] = result_taken & result_store == 1'(store);
      sol_to[store] = sol_fire & ~sol_skip & solver_owner == 1'(store);
      outstanding_add[store] = {3'd0, job_to[store]};
      outstanding_remove[store] = {3'd0, result_to[store]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older <= 1'b0;
      for (int store = 0; store < 2; store++) begin
        context_phase[store] <= FREE;
        context_loading[store] <= 1'b0;
        context_level[store] <= 2'd1;
        context_dead[store] <= 1'b0;
        context_cut[store] <= 1'b0;
        context_pause[store] <= 1'b0;
        context_check_wait[store] <= 4'd0;
        context_frozen_valid[store] <= 1'b0;
        context_frozen[store] <= 8'd0;
        context_pass_prefix[store] <= 8'd0;
        context_prefix_stop[store] <= 1'b0;
        context_stage1_failed[store] <= 1'b0;
        context_a1_clean[store] <= 1'b0;
        context_check_clean[store] <= 1'b0;
        context_checks_passed[store] <= 1'b0;
        context_outer_failed[store] <= 1'b0;
        context_skipped[store] <= 1'b0;
        context_redecoded[store] <= 1'b0;
        context_sol_finished[store] <= 1'b0;
        context_outstanding[store] <= 4'd0;
        context_failed[store] <= 8'd0;
        context_corrected[store] <= 10'd0;
        tally_failed_add[store] <= 1'b0;
        tally_failed_remove[store] <= 1'b0;
        tally_corrected_add[store] <= 3'd0;
        tally_corrected_remove[store] <= 3'd0;
        context_syn_settled[store] <= 8'd0;
        context_sol_settled[store] <= 8'd0;
        context_fetch_pointer[store] <= 8'd0;
        context_fetch_probe[store] <= 7'd0;
        context_fetch_known[store] <= 1'b0;
        context_fetch_fresh[store] <= 1'b0;
        context_record[store] <= 2'd0;
        context_buffer[store] <= 2'd0;
      end
    end else begin
      for (int store = 0; store < 2; store++) begin
        context_outstanding[store] <= context_outstanding[store] + outstanding_add[store]
                                      - outstanding_remove[store];
        // failed rows and corrected bits are counted a cycle late, and the context is not quiet meanwhile
        tally_failed_add[store] <= result_to[store] & ~result_pass;
        tally_failed_remove[store] <= sol_to[store] & ~sol_error;
        tally_corrected_add[store] <= result_to[store] & result_pass ? result_count : 3'd0;
        tally_corrected_remove[store] <= sol_to[store] & sol_error ? sol_state : 3'd0;
        context_failed[store] <= context_failed[store] + 8'(tally_failed_add[store])
                                 - 8'(tally_failed_remove[store]);
        context_corrected[store] <= context_corrected[store] + 10'(tally_corrected_add[store])
                                    - 10'(tally_corrected_remove[store]);

        // stage 1 failures stop a cut-through drain
        if (result_taken && result_store == 1'(store) && !result_pass && result_stage1) begin
          context_stage1_failed[store] <= 1'b1;
          if (context_cut[store] || cut_set[store]) begin
            context_pause[store] <= 1'b1;
          end
        end

        // rows already sent by a stopped drain
        if (context_pause[store] && !context_frozen_valid[store] && drain_pause && drain_paused
            && record_store[record_head] == 1'(store) && record_kind[record_head] == RECORD_DECODE) begin
          context_frozen_valid[store] <= 1'b1;
          context_frozen[store] <= drain_next;
        end

        if (sol_fire && solver_owner == 1'(store)) begin
          if (sol_skip) begin
            context_skipped[store] <= 1'b1;
          end else begin
            context_redecoded[store] <= 1'b1;
          end
        end

        // writer reports
        if (done_valid && done_store == 1'(store)) begin
          if (done_syndrome) begin
            context_syn_settled[store] <= done_bound;
          end
          if (done_symbol) begin
            context_sol_settled[store] <= done_bound;
          end
        end

        context_fetch_fresh[store] <= 1'b0;
        if (!context_fetch_known[store]) begin
          context_fetch_probe[store] <= context_fetch_probe[store] + 7'd1;
          context_fetch_known[store] <= 1'b1;
          context_fetch_fresh[store] <= 1'b1;
        end else if (fetch_advance && fetch_select == 1'(store)) begin
          context_fetch_pointer[store] <= context_fetch_pointer[store] + 8'd1;
          context_fetch_probe[store] <= context_fetch_probe[store] + 7'd1;
          context_fetch_fresh[store] <= 1'b1;
        end

        // in-order passed rows, for a cut-through drain
        if (feeder_row_folded && feeder_owner == 1'(store)) begin
          if (!feeder_row_folded_passed) begin
            context_prefix_stop[store] <= 1'b1;
          end else if (!context_prefix_stop[store]) begin
            context_pass_prefix[store] <= {1'b0, feeder_folded_row} + 8'd1;
          end
        end

        // stage transitions
        // The outer decoder answers a clean A1 check within a few cycles but a failed one only after its
        // search. A cut-through drain therefore stops when the answer is late, so few rows have left by the
        // time a symbol stream could change one.
        if (context_check_wait[store] != 4'd0) begin
          context_check_wait[store] <= context_check_wait[store] - 4'd1;
          if (context_check_wait[store] == 4'd1 && context_phase[store] == STATUS) begin
            context_pause[store] <= 1'b1;
          end
        end

        if (feeder_solved && feeder_owner == 1'(store)) begin
          if ((context_cut[store] || cut_set[store]) && feeder_level == 2'd1) begin
            context_check_wait[store] <= CHECK_CYCLES;
          end
          context_phase[store] <= STATUS;
          context_loading[store] <= 1'b0;
          context_level[store] <= feeder_level;
          context_sol_finished[store] <= 1'b0;
          context_redecoded[store] <= 1'b0;
          context_sol_settled[store] <= 8'd0;
        end

        // The feeder offers the level 1 solve only once the A2/A3 check has settled, so the check is known
        // before the A1 status can arrive.
        if (feeder_solved && feeder_owner == 1'(store) && feeder_level == 2'd1) begin
          context_check_clean[store] <= check_clean;
        end

        // Stages 3 and 4 run together, after a row was decoded at stage 2 or when the A2 or A3 check failed.
        // Without a symbol stream the next level is then folded from the store alone.
        if (sol_status_valid && solver_owner == 1'(store)) begin
          if (context_level[store] == 2'd1) begin
            context_a1_clean[store] <= sol_ok & sol_clean;
            context_checks_passed[store] <= sol_ok & sol_clean & context_check_clean[store];
            context_check_wait[store] <= 4'd0;
            if (context_cut[store] && !(sol_ok && sol_clean && context_check_clean[store])) begin
              context_pause[store] <= 1'b1;
            end
          end
          if (!sol_ok) begin
            context_outer_failed[store] <= 1'b1;
            context_phase[store] <= FINISH;
          end else if (sol_clean && (context_level[store] == 2'd3
                                     || (context_level[store] == 2'd1 && context_check_clean[store]))) begin
            context_phase[store] <= FINISH;
          end else begin
            context_phase[store] <= REDECODE;
          end
        end

        if (sol_done && solver_owner == 1'(store)) begin
          context_sol_finished[store] <= 1'b1;
        end

        if (context_phase[store] == REDECODE && context_sol_finished[store]
            && (context_level[store] == 2'd3
                || (context_level[store] == 2'd1 && !context_redecoded[store] && context_check_clean[store]))) begin
          context_phase[store] <= FINISH;
        end

        if (cut_set[store]) begin
          context_cut[store] <= 1'b1;
        end

        if (context_release[store]) begin
          context_phase[store] <= FREE;
          context_loading[store] <= 1'b0;
          context_dead[store] <= 1'b0;
          if (context_phase[store ^ 1] != FREE) begin
            older <= ~1'(store);
          end
        end
      end

      // sector cut short
      if (end_fire && end_kind_record == RECORD_DECODE && sec_end_kind != 2'd0) begin
        if (context_phase[end_context] == LOAD) begin
          context_phase[end_context] <= DEAD;
          context_loading[end_context] <= 1'b0;
        end else begin
          context_dead[end_context] <= 1'b1;
        end
      end

      // sector start
      if (start_fire && start_decode) begin
        context_phase[start_store] <= LOAD;
        context_loading[start_store] <= 1'b1;
        context_level[start_store] <= 2'd1;
        context_record[start_store] <= record_tail;
        context_buffer[start_store] <= start_buffer;
        context_dead[start_store] <= 1'b0;
        context_cut[start_store] <= 1'b0;
        context_pause[start_store] <= 1'b0;
        context_check_wait[start_store] <= 4'd0;
        context_frozen_valid[start_store] <= 1'b0;
        context_pass_prefix[start_store] <= 8'd0;
        context_prefix_stop[start_store] <= 1'b0;
        context_stage1_failed[start_store] <= 1'b0;
        context_a1_clean[start_store] <= 1'b0;
        context_check_clean[start_store] <= 1'b0;
        context_checks_passed[start_store] <= 1'b0;
        context_outer_failed[start_store] <= 1'b0;
        context_skipped[start_store] <= 1'b0;
        context_redecoded[start_store] <= 1'b0;
        context_sol_finished[start_store] <= 1'b0;
        context_failed[start_store] <= 8'd0;
        context_corrected[start_store] <= 10'd0;
        context_syn_settled[start_store] <= 8'd0;
        context_fetch_pointer[start_store] <= 8'd0;
        context_fetch_probe[start_store] <= 7'd0;
        context_fetch_known[start_store] <= 1'b0;
        older <= context_phase[~start_store] != FREE && !context_release[~start_store] ? ~start_store
                 : start_store;
      end
    end
  end

  // Direct queue, builder request and outer decoder ownership

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      direct_valid[0] <= 1'b0;
      direct_valid[1] <= 1'b0;
      direct_head <= 1'b0;
      direct_tail <= 1'b0;
      waiting_pending[0] <= 1'b0;
      waiting_pending[1] <= 1'b0;
      waiting_last[0] <= 7'd0;
      waiting_last[1] <= 7'd0;
      request_valid <= 1'b0;
      solver_busy <= 1'b0;
      solver_owner <= 1'b0;
      sol_active <= 1'b0;
      marker_pending <= 1'b0;
      marker_store <= 1'b0;
      sol_ready <= 1'b0;
      sol_held <= 1'b0;
    end else begin
      sol_ready <= sol_ready_next;
      sol_held <= sol_valid & ~sol_fire;

      if (dispatch_load && dispatch_from_direct) begin
        direct_valid[direct_head] <= 1'b0;
        direct_head <= ~direct_head;
      end
      if (direct_push) begin
        direct_valid[direct_tail] <= 1'b1;
        direct_tail <= ~direct_tail;
      end

      for (int store = 0; store < 2; store++) begin
        if (built_ready && built_kind == KIND_FETCH && built_store == 1'(store)
            && built_row == waiting_last[store]) begin
          waiting_pending[store] <= 1'b0;
        end
        if (!context_loading[store] || context_dead[store]) begin
          waiting_pending[store] <= 1'b0;
        end
        if (syn_waits && syn_owner == 1'(store)) begin
          waiting_pending[store] <= 1'b1;
          waiting_last[store] <= syn_row;
        end
      end

      if (sol_fire ? !sol_skip : fetch_push) begin
        request_valid <= 1'b1;
      end else if (builder_request_ready) begin
        request_valid <= 1'b0;
      end

      if (feeder_solved) begin
        solver_busy <= 1'b1;
        solver_owner <= feeder_owner;
      end
      if (sol_status_valid) begin
        sol_active <= sol_ok & ~sol_clean;
      end
      if (sol_done) begin
        solver_busy <= 1'b0;
        sol_active <= 1'b0;
        marker_pending <= 1'b1;
        marker_store <= solver_owner;
      end else if (marker_pending && writer_symbol_ready && !sol_fire) begin
        marker_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    sol_row_local <= sol_row;

    if (direct_push) begin
      direct_store[direct_tail] <= syn_owner;
      direct_row[direct_tail] <= syn_row;
      direct_syn[direct_tail] <= syn_value;
    end

    if (sol_fire) begin
      request_store <= solver_owner;
      request_row <= sol_row;
      request_kind <= sol_error ? KIND_ERROR : KIND_ERASED;
      request_level <= context_level[solver_owner];
      request_symbol <= sol_value;
      request_count <= sol_state;
      request_syn_valid <= prefetch_use;
      request_syn <= prefetch_head_syn;
    end else if (fetch_push) begin
      request_store <= fetch_select;
      request_row <= context_fetch_pointer[fetch_select][6:0];
      request_kind <= KIND_FETCH;
      request_level <= 2'd1;
      request_symbol <= 8'd0;
      request_count <= 3'd0;
      request_syn_valid <= 1'b0;
    end
  end

  // Job register and jobs in flight

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= '0;
      dispatch_rotate <= '0;
      result_rotate <= '0;
      res_ready <= '0;
      for (int engine = 0; engine < ENGINES; engine++) begin
        inflight_count[engine] <= 3'd0;
        inflight_head[engine] <= 2'd0;
        inflight_tail[engine] <= 2'd0;
      end
    end else begin
      if (dispatch_load) begin
        job_valid <= dispatch_target;
      end else begin
        job_valid <= job_valid & ~job_ready;
      end

      if (job_taken) begin
        dispatch_rotate <= int'(job_engine) == ENGINES - 1 ? '0 : job_engine + 1'b1;
      end

      // one result every other cycle at most, which is ample
      res_ready <= result_taken | ~writer_result_ready ? '0 : result_pick;
      if (result_taken) begin
        result_rotate <= int'(result_engine) == ENGINES - 1 ? '0 : result_engine + 1'b1;
      end

      for (int engine = 0; engine < ENGINES; engine++) begin
        if (job_fire[engine]) begin
          inflight_tail[engine] <= inflight_tail[engine] + 2'd1;
        end
        if (result_fire[engine]) begin
          inflight_head[engine] <= inflight_head[engine] + 2'd1;
        end
        inflight_count[engine] <= inflight_count[engine] + {2'd0, job_fire[engine]} - {2'd0, result_fire[engine]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_load) begin
      if (dispatch_from_direct) begin
        dispatch_store <= direct_store[direct_head];
        dispatch_kind <= KIND_DIRECT;
        dispatch_level <= 2'd1;
        job_buffer <= context_buffer[direct_store[direct_head]];
        job_row <= direct_row[direct_head];
        job_t <= 3'd2;
        job_syn <= direct_syn[direct_head];
        job_symbols <= 24'd0;
        job_undo_count <= 3'd0;
        job_undo <= 40'd0;
      end else begin
        dispatch_store <= built_store;
        dispatch_kind <= built_kind;
        dispatch_level <= built_level;
        job_buffer <= built_buffer;
        job_row <= built_row;
        job_t <= built_t;
        job_syn <= built_syn;
        job_symbols <= built_symbols;
        job_undo_count <= built_undo_count;
        job_undo <= built_undo;
      end
    end

    for (int engine = 0; engine < ENGINES; engine++) begin
      if (job_fire[engine]) begin
        inflight_store[engine][inflight_tail[engine]] <= dispatch_store;
        inflight_kind[engine][inflight_tail[engine]] <= dispatch_kind;
        inflight_level[engine][inflight_tail[engine]] <= dispatch_level;
        inflight_symbols[engine][inflight_tail[engine]] <= job_symbols;
      end
    end
  end

  // Store read port: the fold feeder first, so that a stage ends soon after its last row settles, then jobs,
  // then the prefetch. The younger sector's stage 1 fold holds off while the older sector's later stage wants
  // a read, so that the later stage keeps its cycle budget.
  logic feeder_hold;

  assign feeder_hold = feeder_owner == younger & feeder_level == 2'd1 & context_phase[younger] == LOAD
                       & (context_phase[older] == STATUS | context_phase[older] == REDECODE)
                       & ((builder_read_valid & builder_read_store == older)
                          | (prefetch_read_request & prefetch_owner == older));

  assign builder_read_grant = builder_read_valid & ~feeder_read_request;
  assign prefetch_read_grant = prefetch_read_request & ~feeder_read_request & ~builder_read_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_rd_valid <= 1'b0;
    end else begin
      st_rd_valid <= feeder_read_request | builder_read_grant | prefetch_read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (feeder_read_request) begin
      st_rd_store <= feeder_read_store;
      st_rd_addr <= feeder_read_address;
    end else if (builder_read_valid) begin
      st_rd_store <= builder_read_store;
      st_rd_addr <= builder_read_address;
    end else begin
      st_rd_store <= prefetch_owner;
      st_rd_addr <= prefetch_read_address;
    end
  end

  // Syndrome prefetch for the sector that owns the outer decoder

  assign prefetch_active = solver_busy & prefetch_owner == solver_owner
                           & (context_phase[solver_owner] == STATUS | context_phase[solver_owner] == REDECODE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_floor <= 8'd0;
    end else if (feeder_solved) begin
      prefetch_floor <= 8'd0;
    end else if (sol_fire) begin
      prefetch_floor <= {1'b0, sol_row} + 8'd1;
    end
  end

  sequencer_syndrome_prefetch u_syndrome_prefetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (feeder_solved),
    .restart_store (feeder_owner),
    .active        (prefetch_active),
    .owner         (prefetch_owner),
    .scan_row      (prefetch_scan_row),
    .scan_state    (fetch_state_of[prefetch_owner]),
    .scan_floor    (prefetch_floor),
    .read_request  (prefetch_read_request),
    .read_address  (prefetch_read_address),
    .read_grant    (prefetch_read_grant),
    .read_data     (st_rd_data),
    .head_valid    (prefetch_head_valid),
    .head_complete (prefetch_head_complete),
    .head_row      (prefetch_head_row),
    .head_syn      (prefetch_head_syn),
    .pop           (prefetch_pop)
  );

  // Drain of the oldest record

  assign head = record_head;
  assign head_store = record_store[head];

  // A decoded sector at the head starts its drain while it loads, and the output port fetches its first words
  // but sends nothing before drain_release. We raise the release one cycle after sec_last_valid if no row has
  // failed stage 1 by then. A failure before that drops drain_valid for a cycle, which clears the output port,
  // and the sector then waits for its last stage.
  assign prefetch_ok = record_count != 3'd0 & record_kind[head] == RECORD_DECODE & context_record[head_store] == head
                       & context_phase[head_store] == LOAD & ~context_stage1_failed[head_store];
  assign head_loaded = ~loading | load_record != head | sec_last_valid;
  assign release_now = drain_active & ~drain_release & prefetch_ok & head_loaded;
  assign drain_drop = drain_active & ~drain_release & ~prefetch_ok;
  assign head_eligible = record_count != 3'd0 & (record_finished[head] | prefetch_ok);
  assign drain_active_next = drain_active ? ~drain_done & ~drain_drop : head_eligible;
  assign drain_release_next = drain_active_next & (drain_release | release_now | record_finished[head]);

  always_comb begin
    for (int store = 0; store < 2; store++) begin
      cut_set[store] = release_now & head_store == 1'(store);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_valid <= 1'b0;
      drain_release <= 1'b0;
      drain_pause <= 1'b0;
      status_valid <= 1'b0;
    end else begin
      drain_active <= drain_active_next;
      drain_valid <= drain_active_next;
      drain_release <= drain_release_next;
      drain_pause <= drain_active_next & ~record_finished[head] & context_pause[head_store];
      status_valid <= drain_active_next & record_finished[head];
    end
  end

  always_ff @(posedge clk) begin
    drain_buffer <= record_buffer[head];
    drain_payload <= record_kind[head] != RECORD_STATUS;
    drain_prof_ok <= record_kind[head] == RECORD_DECODE;
    drain_r1 <= record_r1[head];
    drain_r2 <= record_r2[head];
    drain_r3 <= record_r3[head];
    if (record_finished[head]) begin
      drain_limit <= 8'd128;
    end else if (context_checks_passed[head_store] || context_pass_prefix[head_store] < CUT_ROWS) begin
      drain_limit <= context_pass_prefix[head_store];
    end else begin
      drain_limit <= CUT_ROWS;
    end
    status_word <= {record_failed[head], record_corrected[head], record_stage[head], record_outcome[head],
                    record_profile[head], record_tag[head]};
  end

  // Submodules

  sequencer_store_writer u_store_writer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .syndrome_valid       (writer_syndrome_valid),
    .syndrome_store       (syn_owner),
    .syndrome_row         (syn_row),
    .syndrome_mode        (writer_syndrome_mode),
    .syndrome_value       (syn_value),
    .symbol_valid         (writer_symbol_valid),
    .symbol_ready         (writer_symbol_ready),
    .symbol_store         (writer_symbol_store),
    .symbol_row           (writer_symbol_row),
    .symbol_mark          (writer_symbol_mark),
    .symbol_last          (writer_symbol_last),
    .result_valid         (writer_result_valid),
    .result_ready         (writer_result_ready),
    .result_store         (writer_result_store),
    .result_row           (writer_result_row),
    .result_mask          (writer_result_mask),
    .result_data          (writer_result_data),
    .result_state         (writer_result_state),
    .st_wr_valid          (st_wr_valid),
    .st_wr_store          (st_wr_store),
    .st_wr_addr           (st_wr_addr),
    .st_wr_data           (st_wr_data),
    .done_valid           (done_valid),
    .done_store           (done_store),
    .done_row             (done_row),
    .done_table_write     (done_table_write),
    .done_table_state     (done_table_state),
    .done_syndrome        (done_syndrome),
    .done_symbol          (done_symbol),
    .done_bound           (done_bound),
    .done_symbols         (done_symbols),
    .busy                 (writer_busy)
  );

  sequencer_job_builder u_job_builder (
    .clk                (clk),
    .rst_n              (rst_n),
    .request_valid      (request_valid),
    .request_ready      (builder_request_ready),
    .request_store      (request_store),
    .request_buffer     (context_buffer[request_store]),
    .request_row        (request_row),
    .request_kind       (request_kind),
    .request_level      (request_level),
    .request_symbol     (request_symbol),
    .request_count      (request_count),
    .request_syn_valid  (request_syn_valid),
    .request_syn        (request_syn),
    .read_valid         (builder_read_valid),
    .read_store         (builder_read_store),
    .read_address       (builder_read_address),
    .read_grant         (builder_read_grant),
    .read_data          (st_rd_data),
    .job_out_valid      (built_valid),
    .job_out_ready      (built_ready),
    .job_out_store      (built_store),
    .job_out_buffer     (built_buffer),
    .job_out_row        (built_row),
    .job_out_kind       (built_kind),
    .job_out_level      (built_level),
    .job_out_t          (built_t),
    .job_out_syn        (built_syn),
    .job_out_symbols    (built_symbols),
    .job_out_undo_count (built_undo_count),
    .job_out_undo       (built_undo),
    .busy               (builder_busy)
  );

  sequencer_fold_feeder u_fold_feeder (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (feeder_start),
    .start_store       (feeder_start_store),
    .start_level       (feeder_start_level),
    .start_r           (feeder_start_r),
    .abort             (feeder_abort),
    .hold              (feeder_hold),
    .solver_idle       (~solver_busy),
    .check_settled     (check_settled),
    .busy              (feeder_busy),
    .owner             (feeder_owner),
    .level             (feeder_level),
    .solving           (feeder_solving),
    .scan_row          (feeder_scan_row),
    .scan_state        (fold_state_of[feeder_owner]),
    .settled_bound     (context_sol_settled[feeder_owner]),
    .bypass_valid      (done_valid & done_table_write & done_store == feeder_owner),
    .bypass_row        (done_row),
    .bypass_state      (done_table_state),
    .bypass_symbols    (done_symbols),
    .read_request      (feeder_read_request),
    .read_store        (feeder_read_store),
    .read_address      (feeder_read_address),
    .read_data         (st_rd_data),
    .row_folded        (feeder_row_folded),
    .row_folded_passed (feeder_row_folded_passed),
    .folded_row        (feeder_folded_row),
    .fold_clear        (fold_clear),
    .fold_r            (fold_r),
    .fold_valid        (fold_valid),
    .fold_symbol       (fold_symbol),
    .fold_erased       (fold_erased),
    .solve_valid       (solve_valid),
    .solve_ready       (solve_ready),
    .solved            (feeder_solved),
    .check_valid       (feeder_check_valid),
    .check_a2          (feeder_check_a2),
    .check_a3          (feeder_check_a3)
  );

  rs_check u_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .check_clear (fold_clear & feeder_level == 2'd1),
    .check_r2    (record_r2[context_record[feeder_owner]]),
    .check_r3    (record_r3[context_record[feeder_owner]]),
    .check_valid (feeder_check_valid),
    .check_a2    (feeder_check_a2),
    .check_a3    (feeder_check_a3),
    .clean       (check_clean),
    .settled     (check_settled)
  );


endmodule
