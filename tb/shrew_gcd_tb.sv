// Shrew-GCD top-level testbench
module shrew_gcd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Vector storage
  localparam int WORD_LIMIT = 1 << 18;
  localparam int PACKET_LIMIT = 1 << 12;
  localparam logic [35:0] EMPTY = 36'hF_FFFF_FFFF;
  localparam logic [31:0] LIST_END = 32'hFFFF_FFFF;

  // Packet flags in the sector file
  localparam int FLAG_RECORD = 1;
  localparam int FLAG_EXTRA_STAGES = 2;
  localparam int FLAG_STAGE_LIMIT = 4;
  localparam int FLAG_STAGE1_PASS = 6;
  localparam int FLAG_DECODED = 7;

  // Packet types and outcomes
  localparam logic [3:0] TYPE_PROFILE = 4'd1;
  localparam logic [3:0] TYPE_SECTOR = 4'd2;
  localparam int SECTOR_WORDS = 609;
  localparam int OUTCOME_UNCORRECTABLE = 2;
  localparam int OUTCOME_INVALID_PROFILE = 3;
  localparam int OUTCOME_RESET_ABORT = 5;
  localparam int OUTCOME_LATE_MISCORRECTION = 6;

  // Limits
  localparam real CH_PERIOD_NS = 20.0;
  localparam int STATUS_FIFO_DEPTH = 4;
  localparam int PASS_START_LIMIT = 12;
  localparam int STAGE1_LIMIT_TWO_ENGINES = 960;
  localparam int LATER_STAGE_LIMIT_TWO_ENGINES = 500;
  localparam int CUT_THROUGH_ROW_LIMIT = 20;
  localparam int HANG_CYCLES = 100000;
  localparam int TAIL_CYCLES = 300;
  localparam int ERROR_PRINT_LIMIT = 20;

  // Ports
  logic core_clk = 1'b0;
  logic ch_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ch_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_last = 1'b0;
  logic [31:0] in_data = '0;
  logic in_ready;
  logic out_valid;
  logic out_last;
  logic [31:0] out_data;
  logic out_ready = 1'b0;
  logic stat_valid;
  logic [31:0] stat_data;
  logic stat_ready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  shrew_gcd dut (
    .core_clk   (core_clk),
    .ch_clk     (ch_clk),
    .core_rst_n (core_rst_n),
    .ch_rst_n   (ch_rst_n),
    .in_valid   (in_valid),
    .in_last    (in_last),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .stat_valid (stat_valid),
    .stat_data  (stat_data),
    .stat_ready (stat_ready),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run options
  string test_name = "";
  int unsigned seed = 1;
  real core_period_ns = 12.0;
  int engines = 2;
  int stage1_limit = STAGE1_LIMIT_TWO_ENGINES;
  int later_stage_limit = LATER_STAGE_LIMIT_TWO_ENGINES;
  real ch_phase_ns = 3.3;
  bit setup_done = 1'b0;
  bit sustained_input = 1'b0;
  bit one_record_at_a_time = 1'b0;
  bit random_stalls = 1'b0;
  int reset_kind = 0;

  // Model vectors
  logic [35:0] in_words [WORD_LIMIT];
  logic [35:0] model_words [WORD_LIMIT];
  logic [35:0] model_status [PACKET_LIMIT];
  logic [35:0] sector_lines [PACKET_LIMIT];
  int in_count = 0;
  int model_count = 0;
  int model_status_count = 0;
  int packet_count = 0;

  // Packets
  int packet_first [PACKET_LIMIT];
  int packet_last [PACKET_LIMIT];
  logic [7:0] packet_flags [PACKET_LIMIT];
  int packet_record [PACKET_LIMIT];
  int records_before [PACKET_LIMIT + 1];

  // Expected records, after the effect of the resets that the bench applies
  logic [32:0] expected_words [WORD_LIMIT];
  logic [31:0] expected_status [PACKET_LIMIT];
  logic [7:0] record_flags [PACKET_LIMIT];
  int record_profile [PACKET_LIMIT];
  int record_start [PACKET_LIMIT + 1];
  int expected_count = 0;
  int record_count = 0;

  // Reset plan
  localparam int RESET_CH = 1;
  localparam int RESET_CORE = 2;
  localparam int VICTIMS = 3;
  localparam int VICTIM_SECTOR = 0;
  localparam int VICTIM_PROFILE = 1;
  localparam int VICTIM_BETWEEN = 2;
  int victim_packet [VICTIMS] = '{-1, -1, -1};
  int victim_offset [VICTIMS] = '{-1, -1, -1};
  int drop_last [VICTIMS] = '{-1, -1, -1};
  int send_order [PACKET_LIMIT];

  // Per-record timing, in core_clk edges
  longint last_in_edge [PACKET_LIMIT];
  longint first_valid_edge [PACKET_LIMIT];
  longint resume_edge [PACKET_LIMIT];
  int resume_words [PACKET_LIMIT];
  longint status_edge [PACKET_LIMIT];
  bit idle_at_last [PACKET_LIMIT];

  // Source state
  int send_index = 0;
  int send_packet = 0;
  int send_position = 0;
  bit stream_started = 1'b0;
  bit source_paused = 1'b0;

  // Reset state
  int reset_request = 0;
  int reset_victim = -1;
  int reset_slot = -1;
  bit reset_between = 1'b0;
  bit reset_pin_low = 1'b0;
  bit traffic_started = 1'b0;
  bit core_reset_seen = 1'b0;
  int resets_applied = 0;

  // Words that the input may still take after core_rst_n falls
  localparam int CORE_WINDOW_EDGES = 4;
  bit core_window_open = 1'b0;
  bit core_window_done = 1'b0;
  int core_window_edges = 0;
  int core_window_words = 0;
  int core_window_slot = -1;

  // Sink state
  int out_index = 0;
  int out_record = 0;
  bit record_open = 1'b0;
  int status_index = 0;
  longint status_on_output = 0;
  longint status_taken = 0;
  int output_low_stretch = 0;
  int status_low_stretch = 0;
  logic previous_out_valid = 1'b0;
  logic previous_out_ready = 1'b0;
  logic [32:0] previous_out_word = '0;
  logic previous_stat_valid = 1'b0;
  logic previous_stat_ready = 1'b0;
  logic [31:0] previous_stat_word = '0;

  // Progress and results
  longint core_edges = 0;
  longint ch_edges = 0;
  longint last_activity = 0;
  int errors = 0;
  longint words_compared = 0;
  longint status_compared = 0;
  int records_compared = 0;
  int records_dropped = 0;
  longint status_full_cycles = 0;
  longint valid_cycles = 0;
  longint accepted_words = 0;

  // Random streams
  int unsigned source_random = 32'h1234_5678;
  int unsigned output_random = 32'h9ABC_DEF1;
  int unsigned status_random = 32'h0F1E_2D3C;
  int unsigned reset_random = 32'h5A5A_A5A5;
  int unsigned reopen_random = 32'hC3C3_3C3C;

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit chance(inout int unsigned state, input int unsigned percent);
    return (next_random(state) % 100) < percent;
  endfunction

  function automatic int pick(inout int unsigned state, input int low, input int high);
    return low + int'(next_random(state) % unsigned'(high - low + 1));
  endfunction

  // Reset edges keep a fraction of 0.0417 ns, so that they never meet a clock edge.
  function automatic real reset_delay(inout int unsigned state, input int low_ns, input int high_ns);
    return real'(pick(state, low_ns, high_ns)) + 0.1 * real'(pick(state, 0, 9)) + 0.0417;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT) begin
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    end
  endtask

  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Vectors

  task automatic load_vectors();
    string stem;
    int sector_count;

    stem = {"tests/cases/", test_name};
    for (int i = 0; i < WORD_LIMIT; i++) begin
      in_words[i] = EMPTY;
      model_words[i] = EMPTY;
    end
    for (int i = 0; i < PACKET_LIMIT; i++) begin
      model_status[i] = EMPTY;
      sector_lines[i] = EMPTY;
      idle_at_last[i] = 1'b0;
      last_in_edge[i] = 0;
      first_valid_edge[i] = 0;
      resume_edge[i] = 0;
      resume_words[i] = 0;
      status_edge[i] = 0;
    end

    if (!readable({stem, ".in.hex"}) || !readable({stem, ".out.hex"}) || !readable({stem, ".stat.hex"})
        || !readable({stem, ".sec.hex"})) begin
      fail($sformatf("vectors %s.{in,out,stat,sec}.hex not found", stem));
      return;
    end
    $readmemh({stem, ".in.hex"}, in_words);
    $readmemh({stem, ".out.hex"}, model_words);
    $readmemh({stem, ".stat.hex"}, model_status);
    $readmemh({stem, ".sec.hex"}, sector_lines);

    // Lengths, up to the end line
    while (in_count < WORD_LIMIT && in_words[in_count][35:33] == 3'd0) begin
      in_count++;
    end
    while (model_count < WORD_LIMIT && model_words[model_count][35:33] == 3'd0) begin
      model_count++;
    end
    while (model_status_count < PACKET_LIMIT && model_status[model_status_count][35:32] == 4'd0
           && model_status[model_status_count][31:0] != LIST_END) begin
      model_status_count++;
    end
    sector_count = 0;
    while (sector_count < PACKET_LIMIT && sector_lines[sector_count][35:32] == 4'd0
           && sector_lines[sector_count][31:0] != LIST_END) begin
      sector_count++;
    end
    if (in_count == 0 || model_count == 0 || model_status_count == 0 || sector_count == 0) begin
      fail($sformatf("empty vectors: %0d input words, %0d output words, %0d status words, %0d packets",
                     in_count, model_count, model_status_count, sector_count));
      return;
    end
    if (in_count == WORD_LIMIT || model_count == WORD_LIMIT || sector_count == PACKET_LIMIT) begin
      fail("vectors longer than the bench holds");
      return;
    end

    // Packet boundaries, checked against in_last
    packet_count = sector_count;
    for (int p = 0; p < packet_count; p++) begin
      packet_first[p] = p == 0 ? 0 : packet_last[p - 1] + 1;
      packet_last[p] = int'(sector_lines[p][23:0]);
      packet_flags[p] = sector_lines[p][31:24];
      if (packet_last[p] < packet_first[p] || packet_last[p] >= in_count) begin
        fail($sformatf("packet %0d ends at word %0d, outside the input", p, packet_last[p]));
        return;
      end
      for (int w = packet_first[p]; w <= packet_last[p]; w++) begin
        if (in_words[w][32] != (w == packet_last[p])) begin
          fail($sformatf("packet %0d disagrees with in_last at word %0d", p, w));
          return;
        end
      end
    end
    if (packet_last[packet_count - 1] != in_count - 1) begin
      fail("the packet list does not cover the whole input");
    end
  endtask

  // Resets

  function automatic int profile_value(input int packet);
    return int'(in_words[packet_first[packet] + 1][22:0]) & 32'h007F_7F7F;
  endfunction

  function automatic logic [31:0] status_word(input int packet, input int outcome);
    logic [31:0] header;
    header = in_words[packet_first[packet]][31:0];
    return {11'd0, 3'(outcome), header[17:0]};
  endfunction

  function automatic logic [3:0] packet_type(input int packet);
    return in_words[packet_first[packet]][31:28];
  endfunction

  function automatic int profile_index(input int packet);
    return int'(in_words[packet_first[packet]][17:16]);
  endfunction

  // Three victims: a sector A whose last word has just been taken, with sector B the next decoded one, then
  // a sector hit inside, then a profile load hit inside, so that the traffic around each reset is checked.
  // For a channel reset, B's profile load is sent ahead of A, because the profiles outlive that reset and
  // B then follows A directly.
  task automatic plan_resets();
    int candidates [$];
    int length;
    int between;

    for (int p = 0; p < packet_count; p++) begin
      send_order[p] = p;
    end
    if (reset_kind == 0) begin
      return;
    end

    for (int p = 1; p + 2 < packet_count && victim_packet[VICTIM_BETWEEN] < 0; p++) begin
      if (packet_type(p) == TYPE_SECTOR && packet_flags[p][FLAG_RECORD] && packet_type(p + 1) == TYPE_PROFILE
          && !packet_flags[p + 1][FLAG_RECORD] && profile_index(p + 1) != profile_index(p)
          && packet_type(p + 2) == TYPE_SECTOR && packet_flags[p + 2][FLAG_DECODED]) begin
        victim_packet[VICTIM_BETWEEN] = p;
      end
    end
    between = victim_packet[VICTIM_BETWEEN];
    if (between < 0) begin
      fail("the vectors have no sector followed by a profile load for another index and a decoded sector");
      return;
    end
    if (reset_kind == RESET_CH) begin
      send_order[between] = between + 1;
      send_order[between + 1] = between;
    end

    for (int p = 2; p < packet_count - 2; p++) begin
      if (packet_type(p) == TYPE_SECTOR && p != between && p != between + 2) begin
        candidates.push_back(p);
      end
    end
    if (candidates.size() > 0) begin
      victim_packet[VICTIM_SECTOR] = candidates[pick(reset_random, 0, candidates.size() - 1)];
    end
    candidates.delete();
    for (int p = victim_packet[VICTIM_SECTOR] + 1; p < packet_count - 1; p++) begin
      if (victim_packet[VICTIM_SECTOR] >= 0 && packet_type(p) == TYPE_PROFILE && !packet_flags[p][FLAG_RECORD]) begin
        candidates.push_back(p);
      end
    end
    if (candidates.size() > 0) begin
      victim_packet[VICTIM_PROFILE] = candidates[pick(reset_random, 0, candidates.size() - 1)];
    end
    if (victim_packet[VICTIM_SECTOR] < 0 || victim_packet[VICTIM_PROFILE] < 0) begin
      fail("the vectors have no inner sector followed by a profile load to reset in");
      return;
    end

    // A channel reset falls strictly inside the packet, a core reset anywhere up to its last word
    for (int v = VICTIM_SECTOR; v <= VICTIM_PROFILE; v++) begin
      length = packet_last[victim_packet[v]] - packet_first[victim_packet[v]] + 1;
      victim_offset[v] = pick(reset_random, 0, reset_kind == RESET_CH ? length - 2 : length - 1);
    end
    victim_offset[VICTIM_BETWEEN] = packet_last[between] - packet_first[between];

    // A core reset lets the input take up to CORE_WINDOW_EDGES more words. When the profile victim follows
    // the sector victim directly, the sector reset stays far enough from the sector's end that those words
    // cannot reach the profile victim's own reset point.
    length = packet_last[victim_packet[VICTIM_SECTOR]] - packet_first[victim_packet[VICTIM_SECTOR]] + 1;
    if (reset_kind == RESET_CORE && victim_packet[VICTIM_PROFILE] == victim_packet[VICTIM_SECTOR] + 1
        && victim_offset[VICTIM_SECTOR] > length - CORE_WINDOW_EDGES - 2) begin
      victim_offset[VICTIM_SECTOR] = length - CORE_WINDOW_EDGES - 2;
    end
    for (int v = 0; v < VICTIMS; v++) begin
      drop_last[v] = victim_packet[v];
    end
  endtask

  function automatic string reset_name(input int kind);
    if (kind == RESET_CH) begin
      return "channel";
    end
    return "core";
  endfunction

  function automatic bit is_victim(input int packet);
    return packet == victim_packet[VICTIM_SECTOR] || packet == victim_packet[VICTIM_PROFILE]
           || packet == victim_packet[VICTIM_BETWEEN];
  endfunction

  // Packets that a core reset discards run from its victim to the packet that the input was in, or had just
  // finished, when in_ready fell.
  function automatic bit core_discards(input int packet);
    for (int v = 0; v < VICTIMS; v++) begin
      if (reset_kind == RESET_CORE && packet >= victim_packet[v] && packet <= drop_last[v]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit core_loses_record(input int packet);
    if (reset_kind == RESET_CORE && is_victim(packet) && packet != victim_packet[VICTIM_BETWEEN]) begin
      return 1'b1;
    end
    for (int v = 0; v < VICTIMS; v++) begin
      if (reset_kind == RESET_CORE && packet > victim_packet[v] && packet <= drop_last[v]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit core_clears_profiles(input int packet);
    for (int v = 0; v < VICTIMS; v++) begin
      if (reset_kind == RESET_CORE && packet == drop_last[v]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Expected records

  task automatic append_word(input logic last, input logic [31:0] data);
    expected_words[expected_count] = {last, data};
    expected_count++;
  endtask

  task automatic append_status_only(input int packet, input int outcome);
    record_start[record_count] = expected_count;
    expected_status[record_count] = status_word(packet, outcome);
    record_flags[record_count] = '0;
    append_word(1'b1, expected_status[record_count]);
    record_count++;
  endtask

  // A sector whose profile a reset took away leaves with its received data bytes and zero padding.
  task automatic append_invalid_profile(input int packet);
    logic [31:0] word;
    int stream_byte;
    int data_word;

    record_start[record_count] = expected_count;
    for (int w = 0; w < 448; w++) begin
      for (int k = 0; k < 4; k++) begin
        stream_byte = 19 * ((4 * w + k) / 14) + (4 * w + k) % 14;
        data_word = packet_first[packet] + 1 + stream_byte / 4;
        word[8 * k +: 8] = in_words[data_word][8 * (stream_byte % 4) +: 8];
      end
      append_word(1'b0, word);
    end
    for (int w = 0; w < 64; w++) begin
      append_word(1'b0, 32'd0);
    end
    expected_status[record_count] = status_word(packet, OUTCOME_INVALID_PROFILE);
    record_flags[record_count] = '0;
    append_word(1'b1, expected_status[record_count]);
    record_count++;
  endtask

  task automatic append_model_record(input int packet, input int model_record, input int model_start);
    int word;

    record_start[record_count] = expected_count;
    word = model_start;
    while (word < model_count && !model_words[word][32]) begin
      append_word(1'b0, model_words[word][31:0]);
      word++;
    end
    expected_status[record_count] = model_status[model_record][31:0];
    record_flags[record_count] = packet_flags[packet];
    if (word >= model_count || model_words[word][31:0] != model_status[model_record][31:0]) begin
      fail($sformatf("vectors: record %0d does not end with status word 0x%08h", model_record,
                     model_status[model_record][31:0]));
    end
    append_word(1'b1, model_status[model_record][31:0]);
    record_count++;
  endtask

  // The model's records assume no reset. A channel reset turns its sector into a reset-abort record,
  // drops a profile load without a record and leaves the profiles alone. A core reset loses the packets
  // it discards and every profile. This runs again whenever a core reset has shown how far it reached.
  task automatic build_expected();
    int model_record;
    int model_start;
    int model_profile [4];
    int actual_profile [4];
    logic [31:0] header;
    int index;

    model_record = 0;
    model_start = 0;
    record_count = 0;
    expected_count = 0;
    for (int i = 0; i < 4; i++) begin
      model_profile[i] = -1;
      actual_profile[i] = -1;
    end

    for (int p = 0; p < packet_count; p++) begin
      header = in_words[packet_first[p]][31:0];
      index = int'(header[17:16]);
      records_before[p] = record_count;

      // Profile state with and without the resets
      if (header[31:28] == TYPE_PROFILE && !packet_flags[p][FLAG_RECORD]) begin
        model_profile[index] = profile_value(p);
        if (!is_victim(p) && !core_discards(p)) begin
          actual_profile[index] = profile_value(p);
        end
      end

      // A sector that a core reset follows keeps its record here, because the record can start to leave
      // before the reset, which then drops the rest.
      if (core_loses_record(p)) begin
        packet_record[p] = -1;
      end else if (is_victim(p) && reset_kind == RESET_CH && header[31:28] == TYPE_PROFILE) begin
        packet_record[p] = -1;
      end else if (is_victim(p) && reset_kind == RESET_CH) begin
        packet_record[p] = record_count;
        append_status_only(p, OUTCOME_RESET_ABORT);
      end else if (packet_flags[p][FLAG_RECORD] && header[31:28] == TYPE_SECTOR
                   && packet_last[p] - packet_first[p] + 1 == SECTOR_WORDS
                   && model_profile[index] != actual_profile[index]) begin
        packet_record[p] = record_count;
        if (actual_profile[index] >= 0) begin
          fail($sformatf("packet %0d: a reset leaves an older profile that the vectors cannot predict", p));
        end
        append_invalid_profile(p);
      end else if (packet_flags[p][FLAG_RECORD]) begin
        packet_record[p] = record_count;
        record_profile[record_count] = model_profile[index];
        append_model_record(p, model_record, model_start);
      end else begin
        packet_record[p] = -1;
      end
      if (core_clears_profiles(p)) begin
        for (int i = 0; i < 4; i++) begin
          actual_profile[i] = -1;
        end
      end

      // Step over the model's own record of this packet
      if (packet_flags[p][FLAG_RECORD]) begin
        while (model_start < model_count && !model_words[model_start][32]) begin
          model_start++;
        end
        model_start++;
        model_record++;
      end
    end
    records_before[packet_count] = record_count;
    record_start[record_count] = expected_count;

    if (model_record != model_status_count || model_start != model_count) begin
      fail($sformatf("vectors: %0d packets give %0d records, the files hold %0d records and %0d words",
                     packet_count, model_record, model_status_count, model_count));
    end
  endtask

  // Setup

  initial begin : setup
    int unsigned mixed;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    // The stage limits are stated for two row engines and scale with 2 / engines.
    void'($value$plusargs("engines=%d", engines));
    stage1_limit = STAGE1_LIMIT_TWO_ENGINES * 2 / engines;
    later_stage_limit = LATER_STAGE_LIMIT_TWO_ENGINES * 2 / engines;

    mixed = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    source_random = source_random ^ mixed;
    output_random = output_random ^ (mixed << 1);
    status_random = status_random ^ (mixed << 2);
    reset_random = reset_random ^ (mixed << 3);
    reopen_random = reopen_random ^ (mixed << 4);
    ch_phase_ns = 3.3 + 2.0 * real'(seed % 5);

    sustained_input = test_name == "workload";
    one_record_at_a_time = test_name == "later48";
    random_stalls = test_name == "stalls" || test_name == "malformed";
    reset_kind = test_name == "reset_ch" ? RESET_CH : test_name == "reset_core" ? RESET_CORE : 0;
    case (test_name)
      "workload", "later48", "miscorrect", "cutthrough", "uncorrectable", "invalid", "malformed",
      "stalls", "reset_ch", "reset_core", "stage_priority": begin
        load_vectors();
        if (errors == 0) begin
          plan_resets();
        end
        if (errors == 0) begin
          build_expected();
          send_packet = send_order[0];
          send_index = packet_first[send_packet];
        end
      end
      default: fail($sformatf("unknown run '+test=%s'", test_name));
    endcase

    $display("run %s, seed %0d, core_clk %0.2f ns, ch_clk %0.1f ns at phase %0.1f ns", test_name, seed,
             core_period_ns, CH_PERIOD_NS, ch_phase_ns);
    $display("%0d input words in %0d packets, %0d records of %0d words expected", in_count, packet_count,
             record_count, expected_count);
    if (reset_kind != 0 && errors == 0) begin
      $display("%s reset after the last word of sector packet %0d, after word %0d of sector packet %0d and after word %0d of profile packet %0d",
               reset_name(reset_kind), victim_packet[VICTIM_BETWEEN], victim_offset[VICTIM_SECTOR],
               victim_packet[VICTIM_SECTOR], victim_offset[VICTIM_PROFILE], victim_packet[VICTIM_PROFILE]);
    end
    setup_done = 1'b1;
  end

  // Clocks

  initial begin : core_clock
    wait (setup_done);
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : ch_clock
    wait (setup_done);
    #(ch_phase_ns);
    forever begin
      #(CH_PERIOD_NS / 2.0);
      ch_clk = ~ch_clk;
    end
  end

  // Reset pins

  initial begin : resets
    real delay;

    wait (setup_done);
    #97.1;
    core_rst_n = 1'b1;
    #34.6;
    ch_rst_n = 1'b1;
    traffic_started = 1'b1;

    // Inside a packet, a channel reset waits a few idle cycles so that the words already taken have left the
    // FIFO, whose contents it clears, and a core reset comes before the next channel edge, with the FIFO in
    // use. Between packets, a channel reset comes within 5 ns of the last word, before the core side can see
    // it, so that sector A is still loading, and a core reset comes up to seven idle cycles later.
    forever begin
      wait (reset_request != 0);
      if (reset_request == RESET_CH && reset_between) begin
        delay = reset_delay(reset_random, 1, 4);
      end else if (reset_request == RESET_CH) begin
        delay = reset_delay(reset_random, 61, 135);
      end else if (reset_between) begin
        delay = reset_delay(reset_random, 1, 135);
      end else begin
        delay = reset_delay(reset_random, 1, 15);
      end
      #(delay);
      if (reset_request == RESET_CH) begin
        ch_rst_n = 1'b0;
      end else begin
        core_rst_n = 1'b0;
      end
      resets_applied++;
      $display("%s reset asserted at %0.1f ns", reset_name(reset_request), $realtime);
      delay = reset_delay(reset_random, 60, 260);
      #(delay);
      ch_rst_n = 1'b1;
      core_rst_n = 1'b1;

      // After the core reset between packets, a second one falls while the input FIFO reopens, 170 to 250 ns
      // after the release. The channel side is then waiting for the core side to open, and must close again.
      if (reset_request == RESET_CORE && reset_between) begin
        delay = reset_delay(reopen_random, 170, 249);
        #(delay);
        core_rst_n = 1'b0;
        $display("core reset asserted again at %0.1f ns, with in_ready %0d", $realtime, in_ready);
        delay = reset_delay(reopen_random, 60, 260);
        #(delay);
        core_rst_n = 1'b1;
      end
      reset_request = 0;
    end
  end

  // Source

  task automatic next_packet();
    send_position++;
    send_packet = send_position < packet_count ? send_order[send_position] : packet_count;
    send_index = send_position < packet_count ? packet_first[send_packet] : in_count;
  endtask

  task automatic accept_word();
    int packet;
    int record;
    int offset;

    accepted_words++;
    last_activity = core_edges;
    if (core_window_open) begin
      core_window_words++;
    end
    packet = send_packet;
    offset = send_index - packet_first[packet];
    if (send_index == packet_last[packet]) begin
      record = packet_record[packet];
      if (record >= 0) begin
        last_in_edge[record] = core_edges;
        idle_at_last[record] = out_record == record && out_ready;
      end
      next_packet();
    end else begin
      send_index++;
    end

    // The source stays idle until the reset is asserted, so that the channel is between packets at a reset
    // between packets, and the rest of a packet hit by a channel reset is never sent.
    for (int v = 0; v < VICTIMS; v++) begin
      if (packet == victim_packet[v] && offset == victim_offset[v] && reset_request == 0) begin
        reset_victim = packet;
        reset_slot = v;
        reset_request = reset_kind;
        reset_between = v == VICTIM_BETWEEN;
        if (reset_kind == RESET_CH || reset_between) begin
          if (send_packet == packet) begin
            next_packet();
          end
          source_paused = 1'b1;
        end
      end
    end
  endtask

  always @(posedge ch_clk) begin : source
    bit present;
    int record;

    ch_edges++;

    // Input port checks
    if (!ch_rst_n && ch_edges > 2 && in_ready !== 1'b0) begin
      fail("in_ready is high while ch_rst_n is asserted");
    end
    if (core_window_open) begin
      core_window_edges++;
      if (in_ready === 1'b0) begin
        close_core_window();
      end else if (core_window_edges > CORE_WINDOW_EDGES) begin
        fail($sformatf("in_ready is still high on ch_clk edge %0d after core_rst_n fell", core_window_edges));
      end
    end else if (core_window_done && !core_rst_n && in_ready !== 1'b0) begin
      fail("in_ready rose again while core_rst_n is asserted");
    end
    if (ch_rst_n && core_rst_n && traffic_started && $isunknown(in_ready)) begin
      fail("in_ready is unknown after reset");
    end
    if (ch_rst_n && core_rst_n && reset_pin_low && resets_applied > 0 && in_valid !== 1'b1) begin
      fail("no input word offered in the first ch_clk cycle after a reset");
    end
    reset_pin_low = !ch_rst_n || !core_rst_n;

    if (setup_done) begin
      if (stream_started && in_valid) begin
        valid_cycles++;
      end
      if (in_valid && in_ready) begin
        accept_word();
      end
      if (core_window_open && core_window_edges > CORE_WINDOW_EDGES) begin
        close_core_window();
      end
      if (source_paused && (!ch_rst_n || !core_rst_n)) begin
        source_paused = 1'b0;
      end

      // Next word
      if (!stream_started && (!sustained_input || in_ready && ch_rst_n && core_rst_n && traffic_started)) begin
        stream_started = 1'b1;
      end
      present = stream_started && !source_paused && send_position < packet_count;
      if (present && random_stalls) begin
        present = chance(source_random, 80) && next_random(source_random) % 1000 != 0;
      end
      if (present && one_record_at_a_time && send_index == packet_first[send_packet]
          && out_record != records_before[send_packet]) begin
        present = 1'b0;
      end
      in_valid <= present;
      if (present || !random_stalls) begin
        in_data <= in_words[send_index][31:0];
        in_last <= in_words[send_index][32];
      end else begin
        in_data <= next_random(source_random);
        in_last <= next_random(source_random) % 2 == 1;
      end
    end
  end

  // Sink

  task automatic take_output_word();
    logic [32:0] expected;

    last_activity = core_edges;
    if (out_last) begin
      status_on_output++;
    end
    if (out_index >= expected_count) begin
      fail($sformatf("extra output word last=%0d data=0x%08h after the expected %0d", out_last, out_data,
                     expected_count));
      return;
    end

    expected = expected_words[out_index];
    words_compared++;
    if ({out_last, out_data} != expected) begin
      fail($sformatf("output word %0d (record %0d, word %0d): expected last=%0d data=0x%08h, seen last=%0d data=0x%08h",
                     out_index, out_record, out_index - record_start[out_record], expected[32], expected[31:0],
                     out_last, out_data));
    end
    out_index++;

    // Records follow the expected boundaries, so one missing out_last costs one error only
    if (expected[32]) begin
      status_edge[out_record] = core_edges;
      out_record++;
      records_compared++;
      record_open = 1'b0;
    end
  endtask

  task automatic take_status_word();
    last_activity = core_edges;
    status_taken++;
    if (status_index >= record_count) begin
      fail($sformatf("extra status word 0x%08h after the expected %0d", stat_data, record_count));
      return;
    end
    status_compared++;
    if (stat_data != expected_status[status_index]) begin
      fail($sformatf("status word %0d: expected 0x%08h, seen 0x%08h", status_index, expected_status[status_index],
                     stat_data));
    end
    status_index++;
  endtask

  always @(negedge core_rst_n) begin
    core_reset_seen = 1'b1;
    if (traffic_started) begin
      core_window_open = 1'b1;
      core_window_done = 1'b0;
      core_window_edges = 0;
      core_window_words = 0;
      core_window_slot = reset_slot;
    end
  end

  // Once in_ready is low, the packets from the victim to the one the input is in, or has just finished, are
  // discarded. Every record not yet delivered up to there is dropped, and the rest are worked out again.
  task automatic close_core_window();
    int last_packet;
    int first_after;
    bit open_packet;

    core_window_open = 1'b0;
    core_window_done = 1'b1;
    if (core_window_slot < 0) begin
      return;
    end

    open_packet = send_position < packet_count && send_index != packet_first[send_packet];
    last_packet = open_packet ? send_packet : send_order[send_position - 1];
    if (last_packet < victim_packet[core_window_slot]) begin
      last_packet = victim_packet[core_window_slot];
    end
    drop_last[core_window_slot] = last_packet;
    $display("core reset window closed on ch_clk edge %0d with %0d words taken, packets %0d to %0d discarded",
             core_window_edges, core_window_words, victim_packet[core_window_slot], last_packet);
    if (open_packet) begin
      $display("core reset: the window rule drops packet %0d, which was open when in_ready fell, up to its in_last",
               last_packet);
    end
    build_expected();

    first_after = records_before[last_packet + 1];
    if (out_record < first_after) begin
      $display("core reset drops records %0d to %0d, after %0d words of record %0d", out_record, first_after - 1,
               out_index - record_start[out_record], out_record);
      records_dropped += first_after - out_record;
      out_record = first_after;
      out_index = record_start[first_after];
    end
    if (status_index < first_after) begin
      status_index = first_after;
    end
    record_open = 1'b0;
    status_on_output = 0;
    status_taken = 0;
  endtask

  always @(posedge core_clk) begin : sink
    core_edges++;

    // Output port checks
    if (!core_rst_n && core_edges > 2 && (out_valid !== 1'b0 || stat_valid !== 1'b0)) begin
      fail($sformatf("out_valid %0d, stat_valid %0d while core_rst_n is asserted", out_valid, stat_valid));
    end
    if (core_rst_n && traffic_started) begin
      if ($isunknown({out_valid, stat_valid}) || out_valid && $isunknown(out_last)) begin
        fail("unknown value on out_valid, out_last or stat_valid after reset");
      end
      if (!core_reset_seen && previous_out_valid && !previous_out_ready
          && (!out_valid || {out_last, out_data} != previous_out_word)) begin
        fail($sformatf("output word 0x%08h changed or was withdrawn before out_ready", previous_out_word[31:0]));
      end
      if (!core_reset_seen && previous_stat_valid && !previous_stat_ready
          && (!stat_valid || stat_data != previous_stat_word)) begin
        fail($sformatf("status word 0x%08h changed or was withdrawn before stat_ready", previous_stat_word));
      end
    end
    core_reset_seen = 1'b0;

    if (core_rst_n && setup_done) begin

      // First and latest rise of out_valid for the record in front
      if (out_valid && out_record < record_count) begin
        if (!record_open) begin
          record_open = 1'b1;
          first_valid_edge[out_record] = core_edges;
          resume_edge[out_record] = core_edges;
        end else if (!previous_out_valid) begin
          resume_edge[out_record] = core_edges;
          resume_words[out_record] = out_index - record_start[out_record];
        end
      end

      if (out_valid && out_ready) begin
        take_output_word();
      end
      if (stat_valid && stat_ready) begin
        take_status_word();
      end
      if (status_on_output - status_taken == STATUS_FIFO_DEPTH) begin
        status_full_cycles++;
      end
      if (status_on_output - status_taken > STATUS_FIFO_DEPTH) begin
        fail($sformatf("%0d status words have left on the output port but not on the status port",
                       status_on_output - status_taken));
      end
    end

    previous_out_valid = out_valid;
    previous_out_ready = out_ready;
    previous_out_word = {out_last, out_data};
    previous_stat_valid = stat_valid;
    previous_stat_ready = stat_ready;
    previous_stat_word = stat_data;

    // Ready pattern: random cycles, with long stretches low
    if (random_stalls) begin
      if (output_low_stretch > 0) begin
        output_low_stretch--;
      end else if (next_random(output_random) % 600 == 0) begin
        output_low_stretch = pick(output_random, 100, 2500);
      end
      if (status_low_stretch > 0) begin
        status_low_stretch--;
      end else if (next_random(status_random) % 1500 == 0) begin
        status_low_stretch = pick(status_random, 500, 6000);
      end
      out_ready <= output_low_stretch == 0 && chance(output_random, 70);
      stat_ready <= status_low_stretch == 0 && chance(status_random, 60);
    end else begin
      out_ready <= 1'b1;
      stat_ready <= 1'b1;
    end
  end

  // Figures

  function automatic int outcome_of(input int record);
    return int'(expected_status[record][20:18]);
  endfunction

  function automatic int later_stages_of(input int record);
    return 1 + int'(record_flags[record][FLAG_EXTRA_STAGES +: 2]);
  endfunction

  // A sector that passes stage 1 and still runs stages 3 and 4, or ends uncorrectable or late, had a stage-1
  // check that was not clean.
  function automatic bit check_failed(input int record);
    return later_stages_of(record) > 1 || outcome_of(record) == OUTCOME_UNCORRECTABLE
           || outcome_of(record) == OUTCOME_LATE_MISCORRECTION;
  endfunction

  // Rows of a record that its first words touch, each row with its data bytes and the symbols it carries
  function automatic int rows_in_words(input int record, input int words);
    int bytes;
    int row;

    bytes = 4 * words;
    row = 0;
    while (bytes > 0 && row < 128) begin
      bytes -= 14;
      for (int level = 0; level < 3; level++) begin
        if (row < 128 - ((record_profile[record] >> (8 * level)) & 8'h7F)) begin
          bytes -= 1;
        end
      end
      row++;
    end
    return row;
  endfunction

  // Stage ends cannot be seen at the ports. A decoded record leaves, or resumes after its pause, only when
  // its last stage has ended, so the cycles from its last input handshake to the latest rise of out_valid
  // bound the time to the end of stage 1, and that bound divided by the number of later stages gives their
  // mean length. Both include the stage 1 tail and the start of the drain. A record that passed stage 1 in
  // every row and ran stage 2 alone may start before stage 2 ends, so it bounds nothing.
  function automatic bit bounds_stages(input int record);
    return record_flags[record][FLAG_DECODED] && idle_at_last[record]
           && !(record_flags[record][FLAG_STAGE1_PASS] && later_stages_of(record) == 1
                && outcome_of(record) != OUTCOME_UNCORRECTABLE);
  endfunction

  task automatic report_figures();
    real rate;
    longint pass_start;
    longint stage1;
    longint later_stage;
    longint span;
    int rows;
    int limit;
    int pause_count;
    int pass_count;
    int stage1_count;
    int later_count;
    bit few_stages;

    // A late miscorrection needs a row that has already left. The vectors count the first row as sent,
    // which holds only when the output was idle at the last input word and the sector started at once.
    // A later stage found a row in error, so a failed outer check must have paused the output.
    for (int r = 0; r < record_count; r++) begin
      if (outcome_of(r) == OUTCOME_LATE_MISCORRECTION && out_record > r) begin
        if (!idle_at_last[r]) begin
          fail($sformatf("record %0d expects a late miscorrection, but the output was busy at its last input word", r));
        end else if (resume_edge[r] == first_valid_edge[r]) begin
          fail($sformatf("record %0d is a late miscorrection, but its output never paused", r));
        end
      end
    end

    // A cut-through sector whose check then fails pauses until its last stage ends, so its latest rise of
    // out_valid ends that pause. One that started with the output idle must have paused. Random ready
    // stalls can hold its status word, so those runs are left out.
    pause_count = 0;
    if (reset_kind == 0 && !random_stalls) begin
      for (int r = 0; r < record_count; r++) begin
        if (record_flags[r][FLAG_DECODED] && record_flags[r][FLAG_STAGE1_PASS] && check_failed(r) && out_record > r) begin
          if (resume_edge[r] != first_valid_edge[r]) begin
            pause_count++;
            rows = rows_in_words(r, resume_words[r]);
            $display("record %0d: %0d rows (%0d words) left before its pause", r, rows, resume_words[r]);
            if (rows > CUT_THROUGH_ROW_LIMIT) begin
              fail($sformatf("record %0d sent %0d rows before its pause, beyond %0d", r, rows, CUT_THROUGH_ROW_LIMIT));
            end
          end else if (idle_at_last[r]) begin
            fail($sformatf("record %0d started with the output idle and a failed check, but its output never paused", r));
          end
        end
      end
    end

    if (test_name == "cutthrough" && pause_count == 0) begin
      fail("no cut-through sector with a failed check paused");
    end

    // Cut-through start
    pass_start = 0;
    pass_count = 0;
    for (int r = 0; r < record_count; r++) begin
      if (record_flags[r][FLAG_DECODED] && record_flags[r][FLAG_STAGE1_PASS] && out_record > r) begin
        if (idle_at_last[r]) begin
          span = first_valid_edge[r] - last_in_edge[r] - 1;
          pass_count++;
          if (span > pass_start) begin
            pass_start = span;
          end
          if (span > PASS_START_LIMIT && (test_name == "workload" || test_name == "cutthrough")) begin
            fail($sformatf("record %0d started %0d cycles after its last input word, beyond %0d", r, span,
                           PASS_START_LIMIT));
          end
        end else if (r > 0 && status_edge[r - 1] > 0 && last_in_edge[r] > 0) begin
          $display("record %0d passed stage 1 with the output busy and started %0d cycles after the record before it left",
                   r, first_valid_edge[r] - status_edge[r - 1] - 1);
        end
      end
    end

    // Stage bounds, from records with at most two later stages for stage 1 unless there are none
    few_stages = 1'b0;
    for (int r = 0; r < record_count; r++) begin
      if (bounds_stages(r) && later_stages_of(r) <= 2) begin
        few_stages = 1'b1;
      end
    end
    stage1 = 0;
    later_stage = 0;
    stage1_count = 0;
    later_count = 0;
    for (int r = 0; r < record_count; r++) begin
      if (bounds_stages(r) && out_record > r) begin
        span = resume_edge[r] - last_in_edge[r] - 1;
        $display("record %0d: %0d later stages, last output rise %0d cycles after the last input word", r,
                 later_stages_of(r), span);
        if (!few_stages || later_stages_of(r) <= 2) begin
          stage1_count++;
          if (span > stage1) begin
            stage1 = span;
          end
        end

        // Runs that give the engine count also hold the whole span to the limits of stage 1, of each later
        // stage and of the start.
        limit = stage1_limit + later_stages_of(r) * later_stage_limit + PASS_START_LIMIT;
        if (record_flags[r][FLAG_STAGE_LIMIT] && span > limit && (test_name == "later48" || test_name == "stage_priority")) begin
          fail($sformatf("record %0d left %0d cycles after its last input word, beyond %0d for stage 1 and %0d later stages",
                         r, span, limit, later_stages_of(r)));
        end
        if (record_flags[r][FLAG_STAGE_LIMIT]) begin
          later_count++;
          span = (span + later_stages_of(r) - 1) / later_stages_of(r);
          if (span > later_stage) begin
            later_stage = span;
          end
        end
      end
    end

    if (test_name == "workload") begin
      rate = valid_cycles == 0 ? 0.0 : real'(accepted_words) / real'(valid_cycles);
      $display("FIGURE in_words_per_cycle %0.4f", rate);
      if (rate < 1.0) begin
        fail($sformatf("the input took %0d words in %0d valid cycles", accepted_words, valid_cycles));
      end
      if (stage1_count == 0) begin
        fail("no decoded record ran a later stage with the output idle, so stage1_cycles cannot be measured");
      end else begin
        $display("FIGURE stage1_cycles %0d", stage1);
      end
    end
    if (test_name == "workload" || test_name == "later48" || test_name == "stage_priority") begin
      if (later_count == 0) begin
        fail("no record with at most 48 rows in each later stage arrived with the output idle");
      end else begin
        $display("FIGURE later_stage_cycles %0d", later_stage);
      end
      if ((test_name == "later48" || test_name == "stage_priority") && later_stage > later_stage_limit) begin
        fail($sformatf("later stages took %0d cycles each, beyond %0d", later_stage, later_stage_limit));
      end
    end
    if (test_name == "workload" || test_name == "cutthrough") begin
      if (pass_count == 0) begin
        fail("no sector that passes stage 1 arrived with the output idle");
      end else begin
        $display("FIGURE pass_start_cycles %0d", pass_start);
      end
    end
  endtask

  // Run control

  task automatic finish_run();
    if (out_index < expected_count || status_index < record_count || send_position < packet_count) begin
      fail($sformatf("run ended with %0d of %0d packets sent, %0d of %0d output words and %0d of %0d status words seen",
                     send_position, packet_count, out_index, expected_count, status_index, record_count));
    end
    if (reset_kind != 0 && resets_applied != VICTIMS) begin
      fail($sformatf("%0d of %0d resets applied", resets_applied, VICTIMS));
    end
    if (setup_done && errors < ERROR_PRINT_LIMIT) begin
      report_figures();
    end
    $display("%0d output words and %0d status words compared in %0d records, %0d records dropped by reset",
             words_compared, status_compared, records_compared, records_dropped);
    if (random_stalls) begin
      $display("status FIFO full for %0d cycles", status_full_cycles);
    end
    if (errors == 0 && words_compared > 0 && status_compared > 0) begin
      $display("BENCH PASS");
    end else if (errors == 0) begin
      $display("BENCH FAIL: nothing was compared");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  initial begin : control
    real time_limit;

    wait (setup_done);
    if (errors > 0) begin
      finish_run();
    end
    time_limit = 500000.0 + real'(in_count) * 60.0 + real'(expected_count) * 80.0;

    forever begin
      @(posedge core_clk);
      if (send_position >= packet_count && out_index >= expected_count && status_index >= record_count
          && reset_request == 0) begin
        repeat (TAIL_CYCLES) @(posedge core_clk);
        finish_run();
      end
      if (core_edges - last_activity > HANG_CYCLES) begin
        fail($sformatf("watchdog: no transfer for %0d cycles", HANG_CYCLES));
        finish_run();
      end
      if ($realtime > time_limit) begin
        fail($sformatf("watchdog: the run is still going at %0.0f ns", time_limit));
        finish_run();
      end
    end
  end

endmodule
