// Input FIFO reset handshake testbench
module async_fifo_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] READ_ACK = 2'b01;
  localparam logic [1:0] READ_OPEN = 2'b11;
  localparam int ERROR_PRINT_LIMIT = 20;
  localparam int ABORT_CYCLES = 6;
  localparam int ABORT_REASON_CYCLES = 30;
  localparam int REOPEN_CYCLES = 80;
  localparam int DRAIN_CYCLES = 100;
  localparam int LATE_LIVE_CYCLES = 4;

  // Run options
  real write_period = 20.0;
  real read_period = 12.0;
  int unsigned seed = 1;
  int reset_count = 60;
  real window_ns = 1.0;

  // Ports
  logic write_clk = 1'b0;
  logic read_clk = 1'b0;
  logic write_rst_n;
  logic read_rst_n;
  logic write_valid = 1'b0;
  logic write_ready;
  logic [32:0] write_word = '0;
  logic write_live;
  logic write_closing;
  logic read_valid;
  logic read_ready = 1'b0;
  logic [32:0] read_word;
  logic read_abort;

  async_fifo dut (
    .write_clk     (write_clk),
    .write_rst_n   (write_rst_n),
    .write_valid   (write_valid),
    .write_ready   (write_ready),
    .write_word    (write_word),
    .write_live    (write_live),
    .write_closing (write_closing),
    .read_clk      (read_clk),
    .read_rst_n    (read_rst_n),
    .read_valid    (read_valid),
    .read_ready    (read_ready),
    .read_word     (read_word),
    .read_abort    (read_abort)
  );

  // Random stream
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic real uniform(input real low, input real high);
    return low + (high - low) * real'(next_random() % 10000) / 10000.0;
  endfunction

  // Results
  int errors = 0;
  bit setup_done = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT) begin
      $display("FIFO TEST FAIL at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // Word tags
  // A word carries the write session (one LIVE period of the write side), its number in that session and a
  // check byte, so that every delivered word names the moment it was written.
  function automatic logic [7:0] check_byte(input int session, input int number);
    return 8'((session * 37 + number * 11 + (number >> 8) * 101) ^ 8'h5A);
  endfunction

  function automatic logic [32:0] tag_word(input int session, input int number);
    logic [7:0] check;
    check = check_byte(session, number);
    return {check[0] ^ check[7], 8'(session), 16'(number), check};
  endfunction

  // Clocks
  // Each period is stretched by up to 500 ppm, so that the phase between the clocks sweeps and crossing
  // edges land inside the synchronizer window.
  real next_read_edge = 0.0;
  real next_write_edge = 0.0;

  initial begin : write_clock
    real period;
    wait (setup_done);
    period = write_period * (1.0 + uniform(50.0, 500.0) * 1.0e-6);
    #(uniform(0.0, write_period));
    forever begin
      write_clk = 1'b1;
      next_write_edge = $realtime + period;
      #(period / 2.0);
      write_clk = 1'b0;
      #(period / 2.0);
    end
  end

  initial begin : read_clock
    real period;
    wait (setup_done);
    period = read_period * (1.0 + uniform(50.0, 500.0) * 1.0e-6);
    #(uniform(0.0, read_period));
    forever begin
      read_clk = 1'b1;
      next_read_edge = $realtime + period;
      #(period / 2.0);
      read_clk = 1'b0;
      #(period / 2.0);
    end
  end

  // Reset synchronizers
  logic write_reset_pin = 1'b1;
  logic read_reset_pin = 1'b1;
  logic [1:0] write_reset_sync = '1;
  logic [1:0] read_reset_sync = '1;

  always @(posedge write_clk or negedge write_reset_pin) begin
    if (!write_reset_pin) begin
      write_reset_sync <= '0;
    end else begin
      write_reset_sync <= {write_reset_sync[0], 1'b1};
    end
  end

  always @(posedge read_clk or negedge read_reset_pin) begin
    if (!read_reset_pin) begin
      read_reset_sync <= '0;
    end else begin
      read_reset_sync <= {read_reset_sync[0], 1'b1};
    end
  end

  assign write_rst_n = write_reset_sync[1];
  assign read_rst_n = read_reset_sync[1];

  // Session state
  int session = 0;
  int written = 0;
  int delivered_session = 0;
  int delivered = 0;
  int first_allowed_session = 1;
  longint words_written = 0;
  longint words_delivered = 0;
  int sessions_delivered = 0;
  bit drain = 1'b0;

  // Reset state
  real last_reset_edge = 0.0;
  real last_write_reset = -1.0e9;
  real last_read_reset = -1.0e9;
  bit write_reset_seen = 1'b0;
  bit read_reset_seen = 1'b0;
  bit abort_required = 1'b0;
  real abort_deadline = 0.0;
  int write_resets = 0;
  int read_resets = 0;
  int open_write_resets = 0;
  int aborts = 0;
  int closings = 0;
  bit reopen_checked = 1'b1;

  always @(negedge write_rst_n) begin
    if (setup_done) begin
      write_reset_seen = 1'b1;
      last_write_reset = $realtime;
      if (dut.read_state === READ_OPEN && read_rst_n) begin
        abort_required = 1'b1;
        abort_deadline = $realtime + real'(ABORT_CYCLES) * read_period;
        open_write_resets++;
      end
    end
  end

  // Every word up to the end of the current LIVE period is lost to a read-side reset.
  always @(negedge read_rst_n) begin
    if (setup_done) begin
      read_reset_seen = 1'b1;
      last_read_reset = $realtime;
      abort_required = 1'b0;
      first_allowed_session = session + 1;
    end
  end

  // Write side
  logic previous_live = 1'b0;
  logic previous_closing = 1'b0;
  bit closing_owed = 1'b0;
  bit exit_owed = 1'b0;
  bit ready_stall = 1'b0;
  int read_stall = 0;

  always @(posedge write_clk) begin : source
    bit live_exit;
    int next_session;
    int next_number;

    if (setup_done) begin

      // Port values
      // Each signal is tested alone, because iverilog 13 calls any concatenation unknown.
      if (write_rst_n && ($isunknown(write_ready) || $isunknown(write_live) || $isunknown(write_closing))) begin
        fail("unknown write_ready, write_live or write_closing out of reset");
      end
      if (write_ready === 1'b1 && write_live !== 1'b1) begin
        fail("write_ready is high while the write side is not LIVE");
      end

      // Sessions
      // The write side can still reach LIVE from a stale OPEN a few cycles after a read-side reset, and then
      // nothing it takes may be delivered.
      if (write_live === 1'b1 && !previous_live) begin
        session++;
        written = 0;
        if (dut.read_state !== READ_OPEN && $realtime - last_read_reset < real'(LATE_LIVE_CYCLES) * write_period) begin
          first_allowed_session = session + 1;
        end else if (dut.read_state !== READ_OPEN) begin
          fail($sformatf("write_live rose with the read side in state %b", dut.read_state));
        end
      end
      if (write_valid && write_ready === 1'b1) begin
        if (write_word != tag_word(session, written)) begin
          fail($sformatf("bench: word 0x%09h offered outside session %0d", write_word, session));
        end
        written++;
        words_written++;
      end

      // LIVE exits and write_closing pulses pair up within one cycle
      live_exit = previous_live && write_live !== 1'b1 && !write_reset_seen && write_rst_n;
      if (write_closing === 1'b1 && previous_closing) begin
        fail("write_closing is high for two cycles");
      end
      if (write_reset_seen) begin
        closing_owed = 1'b0;
        exit_owed = 1'b0;
      end else if (live_exit && write_closing === 1'b1) begin
        closings++;
      end else if (live_exit && exit_owed) begin
        exit_owed = 1'b0;
        closings++;
      end else if (write_closing === 1'b1 && closing_owed) begin
        closing_owed = 1'b0;
        closings++;
      end else if (closing_owed) begin
        fail("the write side left LIVE without a write_closing pulse");
        closing_owed = 1'b0;
      end else if (exit_owed) begin
        fail("write_closing pulsed without the write side leaving LIVE");
        exit_owed = 1'b0;
      end else if (live_exit) begin
        closing_owed = 1'b1;
      end else if (write_closing === 1'b1) begin
        exit_owed = 1'b1;
      end
      previous_live = write_live === 1'b1;
      previous_closing = write_closing === 1'b1;
      write_reset_seen = 1'b0;

      // Handshake reopened
      if (!reopen_checked && $realtime - last_reset_edge > real'(REOPEN_CYCLES) * (write_period + read_period)) begin
        reopen_checked = 1'b1;
        if (write_live !== 1'b1 || dut.read_state !== READ_OPEN) begin
          fail($sformatf("the handshake has not reopened %0.0f ns after the last reset edge",
                         $realtime - last_reset_edge));
        end
      end

      // Next word, tagged for the session in which it can be taken
      next_session = write_live === 1'b1 ? session : session + 1;
      next_number = write_live === 1'b1 ? written : 0;
      if (next_random() % 500 == 0) begin
        ready_stall = !ready_stall;
      end
      write_valid <= !drain && next_random() % 100 < (ready_stall ? 95 : 60);
      write_word <= tag_word(next_session, next_number);
    end
  end

  // Read side
  logic [1:0] previous_read_state = 2'b00;
  logic previous_abort = 1'b0;
  bit abort_owed = 1'b0;
  bit open_exit_owed = 1'b0;

  task automatic take_word();
    int word_session;
    int word_number;

    words_delivered++;
    word_number = int'(read_word[23:8]);
    word_session = int'(read_word[31:24]);
    word_session = session - int'(8'(session - word_session));
    if (read_word !== tag_word(word_session, word_number)) begin
      fail($sformatf("delivered word 0x%09h was never written", read_word));
    end else if (word_session < first_allowed_session) begin
      fail($sformatf("word %0d of session %0d delivered after a reset that discards it (first session allowed %0d)",
                     word_number, word_session, first_allowed_session));
    end else if (word_session < delivered_session) begin
      fail($sformatf("word %0d of session %0d delivered after session %0d", word_number, word_session,
                     delivered_session));
    end else if (word_session == delivered_session && word_number != delivered) begin
      fail($sformatf("session %0d: word %0d delivered where word %0d was due", word_session, word_number,
                     delivered));
    end else if (word_session > delivered_session && word_number != 0) begin
      fail($sformatf("session %0d starts with word %0d", word_session, word_number));
    end
    if (word_session != delivered_session) begin
      sessions_delivered++;
    end
    delivered_session = word_session;
    delivered = word_number + 1;
  endtask

  always @(posedge read_clk) begin : sink
    bit open_exit;

    if (setup_done) begin

      // Port values
      if (read_rst_n && ($isunknown(read_valid) || $isunknown(read_abort))) begin
        fail("unknown read_valid or read_abort out of reset");
      end
      if (read_valid === 1'b1 && dut.read_state !== READ_OPEN) begin
        fail($sformatf("read_valid is high in read state %b", dut.read_state));
      end
      if (read_valid === 1'b1 && read_ready) begin
        take_word();
      end

      // OPEN exits and read_abort pulses pair up within one cycle, and each follows a write-side reset
      open_exit = previous_read_state == READ_OPEN && dut.read_state !== READ_OPEN && !read_reset_seen && read_rst_n;
      if (open_exit) begin
        abort_required = 1'b0;
        first_allowed_session = session + 1;
        if ($realtime - last_write_reset > real'(ABORT_REASON_CYCLES) * read_period) begin
          fail("the read side left OPEN without a write-side reset");
        end
      end
      if (read_abort === 1'b1 && previous_abort) begin
        fail("read_abort is high for two cycles");
      end
      if (read_reset_seen) begin
        abort_owed = 1'b0;
        open_exit_owed = 1'b0;
      end else if (open_exit && read_abort === 1'b1) begin
        aborts++;
      end else if (open_exit && open_exit_owed) begin
        open_exit_owed = 1'b0;
        aborts++;
      end else if (read_abort === 1'b1 && abort_owed) begin
        abort_owed = 1'b0;
        aborts++;
      end else if (abort_owed) begin
        fail("the read side left OPEN without a read_abort pulse");
        abort_owed = 1'b0;
      end else if (open_exit_owed) begin
        fail("read_abort pulsed without the read side leaving OPEN");
        open_exit_owed = 1'b0;
      end else if (open_exit) begin
        abort_owed = 1'b1;
      end else if (read_abort === 1'b1) begin
        open_exit_owed = 1'b1;
      end
      if (abort_required && $realtime > abort_deadline) begin
        fail($sformatf("no read_abort within %0d read cycles of a write-side reset with the read side OPEN",
                       ABORT_CYCLES));
        abort_required = 1'b0;
      end
      previous_read_state = dut.read_state;
      previous_abort = read_abort === 1'b1;
      read_reset_seen = 1'b0;

      // Ready pattern, with stretches low so that the FIFO fills
      if (read_stall > 0) begin
        read_stall--;
      end else if (!drain && next_random() % 200 == 0) begin
        read_stall = int'(next_random() % 60);
      end
      read_ready <= read_stall == 0 && next_random() % 100 < 80;
    end
  end

  // Stimulus

  task automatic wait_ns(input real delay);
    if (delay > 0.0) begin
      #(delay);
    end
  endtask

  // A reset edge lands at a random phase, or within the synchronizer window before an edge of the other
  // side, where a pointer jump is captured as a mix of old and new bits.
  task automatic pulse_reset(input bit write_side, input bit long_pulse);
    real own_period;
    real target;

    own_period = write_side ? write_period : read_period;
    if (next_random() % 2 == 0) begin
      wait_ns(uniform(0.0, 2.0 * own_period));
    end else begin
      wait_ns(1.0);
      target = write_side ? next_read_edge : next_write_edge;
      wait_ns(target - $realtime - uniform(0.0, window_ns));
    end
    if (write_side) begin
      write_reset_pin = 1'b0;
      write_resets++;
    end else begin
      read_reset_pin = 1'b0;
      read_resets++;
    end
    last_reset_edge = $realtime;
    reopen_checked = 1'b0;
    wait_ns(long_pulse ? uniform(5.0, 80.0) * own_period : uniform(0.2, 2.0) * own_period);
    write_reset_pin = 1'b1;
    read_reset_pin = 1'b1;
    last_reset_edge = $realtime;
  endtask

  // Words written while no reset occurs must all arrive.
  task automatic drain_check();
    int due;

    drain = 1'b1;
    wait_ns(real'(DRAIN_CYCLES) * (write_period + read_period));
    if (write_live === 1'b1 && dut.read_state === READ_OPEN) begin
      due = delivered_session == session ? delivered : 0;
      if (due != written) begin
        fail($sformatf("session %0d: %0d words written, %0d delivered", session, written, due));
      end
    end else begin
      fail("the FIFO is closed at a drain check");
    end
    drain = 1'b0;
  endtask

  initial begin : watchdog
    wait (setup_done);
    #(real'(reset_count + 10) * 600.0 * (write_period + read_period));
    fail("watchdog: the run did not end");
    $fatal(1, "FIFO TEST FAIL: %0d errors", errors);
  end

  initial begin : stimulus
    real slow_period;
    int unsigned mixed;
    int held;

    void'($value$plusargs("write_period=%f", write_period));
    void'($value$plusargs("read_period=%f", read_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", reset_count));
    void'($value$plusargs("window_ns=%f", window_ns));
    mixed = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    random_state = random_state ^ mixed;
    slow_period = write_period > read_period ? write_period : read_period;
    $display("write_clk %0.2f ns, read_clk %0.2f ns, seed %0d, %0d resets, window %0.2f ns", write_period,
             read_period, seed, reset_count, window_ns);

    // Power-up, with one reset inside the first handshake
    #1;
    write_reset_pin = 1'b0;
    read_reset_pin = 1'b0;
    setup_done = 1'b1;
    wait_ns(uniform(30.0, 100.0));
    read_reset_pin = 1'b1;
    wait_ns(uniform(0.0, 60.0));
    write_reset_pin = 1'b1;
    last_reset_edge = $realtime;
    reopen_checked = 1'b0;
    wait (dut.read_state === READ_ACK);
    wait_ns(uniform(0.0, 4.0) * slow_period);
    if (write_live === 1'b1) begin
      fail("the power-up handshake ended before the reset meant to fall inside it");
    end
    pulse_reset(next_random() % 2 == 0, 1'b0);
    wait_ns(real'(REOPEN_CYCLES + 10) * (write_period + read_period));
    drain_check();

    // Reset pulses on one side at a time, some of them during the handshake that the one before started
    for (int r = 0; r < reset_count; r++) begin
      if (next_random() % 4 == 0) begin
        wait_ns(uniform(0.0, 30.0) * slow_period);
      end else begin
        wait_ns(uniform(50.0, 200.0) * slow_period);
        if (next_random() % 3 == 0) begin
          drain_check();
        end
      end
      pulse_reset(next_random() % 2 == 0, next_random() % 3 == 0);
    end
    wait_ns(real'(REOPEN_CYCLES + 10) * (write_period + read_period));
    wait_ns(uniform(50.0, 200.0) * slow_period);
    drain_check();

    // Coverage of the hazards
    held = dut.u_sync_write_pointer.held + dut.u_sync_read_pointer.held + dut.u_sync_write_flag.held
           + dut.u_sync_read_state.held;
    $display("%0d write resets (%0d with the read side OPEN), %0d read resets, %0d aborts, %0d closings",
             write_resets, open_write_resets, read_resets, aborts, closings);
    $display("%0d words written, %0d delivered in %0d sessions, %0d synchronizer bits held late", words_written,
             words_delivered, sessions_delivered, held);
    if (open_write_resets == 0 || aborts == 0 || closings == 0 || held == 0 || sessions_delivered < reset_count / 2) begin
      fail("the run did not reach every hazard");
    end
    if (errors == 0) begin
      $display("FIFO TEST PASS");
      $finish;
    end else begin
      $fatal(1, "FIFO TEST FAIL: %0d errors", errors);
    end
  end

endmodule
