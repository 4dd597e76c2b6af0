// Packet parser on the FIFO read side, with the four profile registers.
// A header selects a profile load (two words) or a sector (609 words), and
// other types or wrong lengths become malformed-packet records that are
// dropped up to their in_last. A sector takes a snapshot of its profile at the
// header and holds its rows back until sec_start_ready. The last word of a
// sector of the right length is flagged at once, ahead of the aligner and
// sec_end, so that a clean sector can start to leave early.
module packet_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_abort,

  input  logic        word_valid,
  output logic        word_ready,
  // Ignored header and profile word bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [32:0] word,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        align_valid,
  input  logic        align_ready,
  input  logic        align_pending,
  output logic        align_clear,

  output logic        sec_start_valid,
  input  logic        sec_start_ready,
  output logic [15:0] sec_start_tag,
  output logic [1:0]  sec_start_profile,
  output logic        sec_start_prof_ok,
  output logic [6:0]  sec_start_r1,
  output logic [6:0]  sec_start_r2,
  output logic [6:0]  sec_start_r3,
  output logic        sec_start_lone,
  output logic        sec_last_valid,
  output logic        sec_end_valid,
  output logic [1:0]  sec_end_kind
);

  localparam logic [3:0] TYPE_PROFILE = 4'd1;
  localparam logic [3:0] TYPE_SECTOR = 4'd2;
  localparam logic [9:0] LAST_DATA_WORD = 10'd607;

  localparam logic [1:0] KIND_COMPLETE = 2'd0;
  localparam logic [1:0] KIND_MALFORMED = 2'd1;
  localparam logic [1:0] KIND_RESET_ABORT = 2'd2;

  typedef enum logic [2:0] {
    HEADER,
    PROFILE,
    START,
    SECTOR,
    FINISH,
    LONE,
    LONE_END,
    DROP
  } state_t;

  state_t     state;
  state_t     next_packet;
  logic       reading;
  logic       take;
  logic       word_last;
  logic [3:0] word_type;
  logic [1:0] word_profile;
  logic       flushed;
  logic       flush_seen;
  logic [9:0] data_count;
  logic [1:0] end_kind;
  logic       drop_after;

  logic [6:0] profile_r1 [4];
  logic [6:0] profile_r2 [4];
  logic [6:0] profile_r3 [4];
  logic [3:0] profile_valid;
  logic [6:0] load_r1;
  logic [6:0] load_r2;
  logic [6:0] load_r3;
  logic [8:0] load_sum;
  logic       load_legal;

  assign word_last = word[32];
  assign word_type = word[31:28];
  assign word_profile = word[17:16];

  // Channel reset seen by the parser
  // The FIFO gives one fifo_abort pulse when it closes under a channel reset.
  // The flag holds that until the parser has reacted, and a pending sector
  // header keeps it set until the sector has started.
  assign flush_seen = flushed & ((state == HEADER) | (state == PROFILE) | (state == SECTOR) | (state == DROP));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushed <= 1'b0;
    end else if (fifo_abort) begin
      flushed <= 1'b1;
    end else if (flush_seen) begin
      flushed <= 1'b0;
    end
  end

  // Word flow
  assign reading = (state == HEADER) | (state == PROFILE) | (state == DROP) | ((state == SECTOR) & align_ready);
  assign word_ready = reading & ~flushed;
  assign align_valid = (state == SECTOR) & word_valid & ~flushed;

  assign take = word_valid & word_ready;

  always_comb begin
    if (drop_after) begin
      next_packet = DROP;
    end else begin
      next_packet = HEADER;
    end
  end

  assign align_clear = (state == FINISH) & ~align_pending;

  // Profile word check
  assign load_r1 = word[6:0];
  assign load_r2 = word[14:8];
  assign load_r3 = word[22:16];
  assign load_sum = 9'(load_r1) + 9'(load_r2) + 9'(load_r3);
  assign load_legal = (load_r1 <= 7'd64) & (load_r2 <= 7'd64) & (load_r3 <= 7'd64) & (load_sum == 9'd128);

  // Packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      sec_start_valid <= 1'b0;
      sec_last_valid <= 1'b0;
      sec_end_valid <= 1'b0;
      sec_end_kind <= KIND_COMPLETE;
      sec_start_lone <= 1'b0;
      data_count <= '0;
      end_kind <= KIND_COMPLETE;
      drop_after <= 1'b0;
      profile_valid <= '0;
    end else begin
      sec_last_valid <= 1'b0;
      sec_end_valid <= 1'b0;
      case (state)
        HEADER: begin
          if (take) begin
            drop_after <= 1'b0;
            sec_start_lone <= (word_type != TYPE_SECTOR) | word_last;
            if (word_type == TYPE_PROFILE && !word_last) begin
              state <= PROFILE;
            end else if (word_type == TYPE_SECTOR && !word_last) begin
              state <= START;
              sec_start_valid <= 1'b1;
            end else begin
              state <= LONE;
              sec_start_valid <= 1'b1;
              drop_after <= ~word_last;
            end
          end
        end

        PROFILE: begin
          if (flush_seen) begin
            state <= HEADER;
          end else if (take) begin
            if (word_last && load_legal) begin
              state <= HEADER;
              profile_valid[sec_start_profile] <= 1'b1;
            end else begin
              state <= LONE;
              sec_start_valid <= 1'b1;
              drop_after <= ~word_last;
            end
          end
        end

        START: begin
          if (sec_start_ready) begin
            state <= SECTOR;
            sec_start_valid <= 1'b0;
            data_count <= '0;
          end
        end

        SECTOR: begin
          if (flush_seen) begin
            state <= FINISH;
            end_kind <= KIND_RESET_ABORT;
          end else if (take) begin
            data_count <= data_count + 10'd1;
            if (word_last) begin
              state <= FINISH;
              end_kind <= (data_count == LAST_DATA_WORD) ? KIND_COMPLETE : KIND_MALFORMED;
              sec_last_valid <= data_count == LAST_DATA_WORD;
            end else if (data_count == LAST_DATA_WORD) begin
              state <= FINISH;
              end_kind <= KIND_MALFORMED;
              drop_after <= 1'b1;
            end
          end
        end

        FINISH: begin
          if (!align_pending) begin
            state <= next_packet;
            sec_end_valid <= 1'b1;
            sec_end_kind <= end_kind;
          end
        end

        LONE: begin
          if (sec_start_ready) begin
            state <= LONE_END;
            sec_start_valid <= 1'b0;
          end
        end

        LONE_END: begin
          state <= next_packet;
          sec_end_valid <= 1'b1;
          sec_end_kind <= KIND_MALFORMED;
        end

        DROP: begin
          if (flush_seen || (take && word_last)) begin
            state <= HEADER;
          end
        end
      endcase
    end
  end

  // Record fields
  // Every header loads the start fields, so a profile load that turns out
  // malformed reports its own tag and index.
  always_ff @(posedge clk) begin
    if (state == HEADER && take) begin
      sec_start_tag <= word[15:0];
      sec_start_profile <= word_profile;
      sec_start_prof_ok <= profile_valid[word_profile];
      sec_start_r1 <= profile_r1[word_profile];
      sec_start_r2 <= profile_r2[word_profile];
      sec_start_r3 <= profile_r3[word_profile];
    end
  end

  // Profile values
  always_ff @(posedge clk) begin
    if (state == PROFILE && take && word_last && load_legal) begin
      profile_r1[sec_start_profile] <= load_r1;
      profile_r2[sec_start_profile] <= load_r2;
      profile_r3[sec_start_profile] <= load_r3;
    end
  end

endmodule
