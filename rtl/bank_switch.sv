// Arbitration of the six sector banks and the two syndrome stores.
// Each bank grants one access per cycle: the input write first, then the engines in round
// robin, then the drain lane that reads it. Every macro input comes from a register here,
// and every read is captured beside the macro, so read data reach the requester in a
// register three cycles after the grant. The owner of each capture is kept one-hot, so a
// return is a plain AND-OR of the captures. The stores are used by the sequencer alone.
module bank_switch #(
  parameter int ENGINES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // input writes
  input  logic [1:0]               load_buffer,
  input  logic                     rw_valid,
  input  logic [6:0]               rw_row,
  input  logic [2:0]               rw_word,
  input  logic [31:0]              rw_data,

  // engine ports
  input  logic [ENGINES-1:0]       bank_req_valid,
  output logic [ENGINES-1:0]       bank_req_ready,
  input  logic [ENGINES-1:0]       bank_req_write,
  input  logic [ENGINES-1:0][1:0]  bank_req_buffer,
  input  logic [ENGINES-1:0][6:0]  bank_req_row,
  input  logic [ENGINES-1:0][2:0]  bank_req_word,
  input  logic [ENGINES-1:0][31:0] bank_req_data,
  output logic [ENGINES-1:0]       bank_rd_valid,
  output logic [ENGINES-1:0][31:0] bank_rd_data,

  // drain lanes
  input  logic [1:0]               dr_req_valid,
  output logic [1:0]               dr_req_ready,
  input  logic [1:0]               dr_buffer,
  input  logic [8:0]               dr_addr0,
  input  logic [8:0]               dr_addr1,
  output logic [1:0]               dr_rd_valid,
  output logic [31:0]              dr_rd_data0,
  output logic [31:0]              dr_rd_data1,

  // sequencer store access
  input  logic                     st_wr_valid,
  input  logic                     st_wr_store,
  input  logic [9:0]               st_wr_addr,
  input  logic [7:0]               st_wr_data,
  input  logic                     st_rd_valid,
  input  logic                     st_rd_store,
  input  logic [9:0]               st_rd_addr,
  output logic                     st_rd_data_valid,
  output logic [7:0]               st_rd_data,

  // sector bank macros
  output logic [5:0]               bank_enable,
  output logic [5:0]               bank_write,
  output logic [5:0][8:0]          bank_address,
  output logic [5:0][31:0]         bank_write_data,
  input  logic [5:0][31:0]         bank_read_data,

  // syndrome store macros
  output logic [1:0]               store_write_enable,
  output logic [1:0][9:0]          store_write_address,
  output logic [1:0][7:0]          store_write_data,
  output logic [1:0]               store_read_enable,
  output logic [1:0][9:0]          store_read_address,
  input  logic [1:0][7:0]          store_read_data
);

  // Read owners are the engines 0..ENGINES-1 and the drain, numbered ENGINES.
  localparam int OWNER_WIDTH = 2;
  localparam logic [OWNER_WIDTH-1:0] DRAIN = OWNER_WIDTH'(ENGINES);

  logic [ENGINES-1:0]     engine_grant [6];
  logic [5:0]             drain_grant;
  logic [5:0]             read_drain;
  logic [ENGINES-1:0]     read_engine [6];
  logic [31:0]            read_capture [6];
  logic                   request_write [ENGINES];
  logic [8:0]             request_address [ENGINES];
  logic [31:0]            request_data [ENGINES];

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_request
    assign request_write[engine]   = bank_req_write[engine];
    assign request_address[engine] = {bank_req_row[engine], bank_req_word[engine][2:1]};
    assign request_data[engine]    = bank_req_data[engine];
  end

  for (genvar bank = 0; bank < 6; bank++) begin : g_bank
    localparam logic [1:0] BUFFER = 2'(bank / 2);
    localparam logic       LANE   = 1'(bank % 2);

    logic                   input_hit;
    logic [ENGINES-1:0]     engine_hit;
    logic                   drain_hit;
    logic [ENGINES-1:0]     engine_pick;
    logic [OWNER_WIDTH-1:0] engine_index;
    logic [OWNER_WIDTH-1:0] last_engine;
    logic                   access;
    logic                   access_write;
    logic [8:0]             access_address;
    logic [31:0]            access_data;
    logic                   stage1_valid;
    logic [OWNER_WIDTH-1:0] stage1_owner;
    logic                   stage2_valid;
    logic [OWNER_WIDTH-1:0] stage2_owner;

    // requests for this bank
    assign input_hit = rw_valid & (load_buffer == BUFFER) & (rw_word[0] == LANE);
    assign drain_hit = dr_req_valid[LANE] & (dr_buffer == BUFFER);

    for (genvar engine = 0; engine < ENGINES; engine++) begin : g_hit
      assign engine_hit[engine] = bank_req_valid[engine]
                                & (bank_req_buffer[engine] == BUFFER)
                                & (bank_req_word[engine][0] == LANE);
    end

    // round robin, starting after the engine granted last
    always_comb begin
      engine_pick  = '0;
      engine_index = '0;
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (engine_hit[engine] && OWNER_WIDTH'(engine) > last_engine && engine_pick == '0) begin
          engine_pick[engine] = 1'b1;
          engine_index        = OWNER_WIDTH'(engine);
        end
      end
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (engine_hit[engine] && engine_pick == '0) begin
          engine_pick[engine] = 1'b1;
          engine_index        = OWNER_WIDTH'(engine);
        end
      end
    end

    assign engine_grant[bank] = input_hit ? '0 : engine_pick;
    assign drain_grant[bank]  = drain_hit & ~input_hit & (engine_hit == '0);

    // selected access
    always_comb begin
      access         = 1'b1;
      access_write   = 1'b1;
      access_address = {rw_row, rw_word[2:1]};
      access_data    = rw_data;
      if (!input_hit) begin
        access         = drain_hit;
        access_write   = 1'b0;
        access_address = LANE ? dr_addr1 : dr_addr0;
        for (int engine = 0; engine < ENGINES; engine++) begin
          if (engine_pick[engine]) begin
            access         = 1'b1;
            access_write   = request_write[engine];
            access_address = request_address[engine];
            access_data    = request_data[engine];
          end
        end
      end
    end

    // macro inputs and read owner pipeline
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank]  <= 1'b0;
        last_engine       <= '0;
        stage1_valid      <= 1'b0;
        stage1_owner      <= '0;
        stage2_valid      <= 1'b0;
        stage2_owner      <= '0;
        read_drain[bank]  <= 1'b0;
        read_engine[bank] <= '0;
      end else begin
        bank_enable[bank] <= access;
        bank_write[bank]  <= access & access_write;
        if (engine_grant[bank] != '0) begin
          last_engine <= engine_index;
        end
        stage1_valid     <= access & ~access_write;
        stage1_owner     <= (engine_grant[bank] != '0) ? engine_index : DRAIN;
        stage2_valid     <= stage1_valid;
        stage2_owner     <= stage1_owner;
        read_drain[bank] <= stage2_valid & (stage2_owner == DRAIN);
        for (int engine = 0; engine < ENGINES; engine++) begin
          read_engine[bank][engine] <= stage2_valid & (stage2_owner == OWNER_WIDTH'(engine));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (access) begin
        bank_address[bank] <= access_address;
      end
      if (access & access_write) begin
        bank_write_data[bank] <= access_data;
      end
    end

    // capture beside the macro
    always_ff @(posedge clk) begin
      if (stage2_valid) begin
        read_capture[bank] <= bank_read_data[bank];
      end
    end
  end

  // engine handshakes and read returns
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_return
    logic [5:0]  granted;
    logic [5:0]  owned;
    logic [31:0] data;

    always_comb begin
      data = '0;
      for (int bank = 0; bank < 6; bank++) begin
        granted[bank] = engine_grant[bank][engine];
        owned[bank]   = read_engine[bank][engine];
        data          = data | (owned[bank] ? read_capture[bank] : 32'h0);
      end
    end

    assign bank_req_ready[engine] = |granted;
    assign bank_rd_valid[engine]  = |owned;
    assign bank_rd_data[engine]   = data;
  end

  // drain handshakes and read returns, lane 0 on the even banks
  assign dr_req_ready[0] = |(drain_grant & 6'b010101);
  assign dr_req_ready[1] = |(drain_grant & 6'b101010);

  logic [31:0] drain_data [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_drain_return
    logic [2:0]  owned;
    logic [31:0] data;

    always_comb begin
      data = '0;
      for (int buffer = 0; buffer < 3; buffer++) begin
        owned[buffer] = read_drain[2 * buffer + lane];
        data          = data | (owned[buffer] ? read_capture[2 * buffer + lane] : 32'h0);
      end
    end

    assign dr_rd_valid[lane] = |owned;
    assign drain_data[lane]  = data;
  end

  assign dr_rd_data0 = drain_data[0];
  assign dr_rd_data1 = drain_data[1];

  // syndrome stores
  logic       store_stage1_valid;
  logic       store_stage1_select;
  logic       store_stage2_valid;
  logic       store_stage2_select;
  logic       store_read_select;
  logic [7:0] store_capture [2];

  for (genvar store = 0; store < 2; store++) begin : g_store
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        store_write_enable[store] <= 1'b0;
        store_read_enable[store]  <= 1'b0;
      end else begin
        store_write_enable[store] <= st_wr_valid & (st_wr_store == 1'(store));
        store_read_enable[store]  <= st_rd_valid & (st_rd_store == 1'(store));
      end
    end

    always_ff @(posedge clk) begin
      if (st_wr_valid && st_wr_store == 1'(store)) begin
        store_write_address[store] <= st_wr_addr;
        store_write_data[store]    <= st_wr_data;
      end
      if (st_rd_valid && st_rd_store == 1'(store)) begin
        store_read_address[store] <= st_rd_addr;
      end
      if (store_stage2_valid && store_stage2_select == 1'(store)) begin
        store_capture[store] <= store_read_data[store];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_stage1_valid  <= 1'b0;
      store_stage1_select <= 1'b0;
      store_stage2_valid  <= 1'b0;
      store_stage2_select <= 1'b0;
      st_rd_data_valid    <= 1'b0;
      store_read_select   <= 1'b0;
    end else begin
      store_stage1_valid  <= st_rd_valid;
      store_stage1_select <= st_rd_store;
      store_stage2_valid  <= store_stage1_valid;
      store_stage2_select <= store_stage1_select;
      st_rd_data_valid    <= store_stage2_valid;
      store_read_select   <= store_stage2_select;
    end
  end

  assign st_rd_data = store_capture[store_read_select];

endmodule
