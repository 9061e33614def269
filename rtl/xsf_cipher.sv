// ----------------------------------------------------------------------------
// xsf_cipher.sv    XTS batch scheduler, loader, engines and output buffer
// ----------------------------------------------------------------------------

module xsf_cipher (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // Descriptors
  input  logic            desc_valid,
  output logic            desc_ready,
  input  xsf_pkg::desc_t  desc,

  // Data banks
  output logic            bank_rd_req,
  output logic [1:0]      bank_rd_bank,
  output logic [7:0]      bank_rd_addr,
  input  logic [127:0]    bank_rd_data,
  output logic            bank_release,

  // Metadata ring
  output logic            meta_rd_req,
  output logic            meta_rd_offset,
  input  logic [255:0]    meta_rd_data,
  output logic            meta_pop,
  output logic [6:0]      meta_pop_words,

  // Key table
  output logic            key_rd_req,
  output logic            key_rd_k2,
  output logic [5:0]      key_rd_slot,
  input  logic [255:0]    key_rd_data,

  // Chunk stream
  output logic            cx_valid,
  input  logic            cx_ready,
  output logic [127:0]    cx_data,
  output logic            cx_first,
  output logic            cx_last,
  output logic            cx_meta,
  output logic            cx_half,
  output xsf_pkg::desc_t  cx_desc,

  output logic            cipher_idle
);

  import xsf_pkg::*;

  localparam int ENTRY_W     = $clog2(SLOTS);
  localparam int COUNT_W     = $clog2(SLOTS + 1);
  localparam int QUEUE_DEPTH = 2;
  localparam int QUEUE_W     = $clog2(QUEUE_DEPTH);

  // Batch timeline, in cycles from the key read
  localparam logic [5:0] TICK_KEY     = 6'd0;
  localparam logic [5:0] TICK_RESTART = 6'd3;
  localparam logic [5:0] TICK_LOAD    = 6'd5;
  localparam logic [5:0] TICK_NEXT    = 6'd27;
  localparam logic [5:0] TICK_ROUND13 = 6'd29;
  localparam logic [5:0] TICK_CAPTURE = 6'd31;
  localparam logic [5:0] TICK_SOON    = 6'd32;
  localparam logic [5:0] TICK_UNLOAD  = 6'd33;
  localparam logic [5:0] TICK_END     = 6'd34;
  localparam logic [5:0] TICK_IDLE    = 6'd35;

  // Read sources
  localparam logic [1:0] SOURCE_ZERO = 2'd0;
  localparam logic [1:0] SOURCE_BANK = 2'd1;
  localparam logic [1:0] SOURCE_META = 2'd2;

  typedef enum logic [2:0] {
    LOAD_IDLE,
    LOAD_TWEAK,
    LOAD_FILL,
    LOAD_WAIT,
    LOAD_META,
    LOAD_META_WAIT,
    LOAD_FINISH
  } load_state_t;

  // ==========================================================================
  // Stall enable and clock gates
  // ==========================================================================

  logic                run_enable;
  logic                gate_enable;
  logic                scheduler_clk;
  logic                expander_clk;
  logic                tweak_clk;
  logic                unload_soon;
  logic                unload_now;
  logic                unload_next;
  logic                buffer_empty_next;
  logic [COUNT_W-1:0]  buffer_unread;
  logic                buffer_pop;

  // Every gated unit stops in the cycle a data batch would unload into a
  // buffer that still holds blocks, because an engine cannot hold a result.
  assign unload_next       = run_enable ? unload_soon : unload_now;
  assign buffer_empty_next = (buffer_unread == '0) || ((buffer_unread == COUNT_W'(1)) && buffer_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      run_enable <= 1'b1;
    end else begin
      run_enable <= ~(unload_next & ~buffer_empty_next);
    end
  end

  // Reset opens the gates, so that the gated control flops see it while stalled
  assign gate_enable = run_enable | rst;

  xsf_clock_gate u_gate_scheduler (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (scan_en),
    .gclk    (scheduler_clk)
  );

  xsf_clock_gate u_gate_expander (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (scan_en),
    .gclk    (expander_clk)
  );

  xsf_clock_gate u_gate_tweak (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (scan_en),
    .gclk    (tweak_clk)
  );

  // ==========================================================================
  // Sector queue
  // ==========================================================================

  desc_t               queue_desc [QUEUE_DEPTH];
  logic [QUEUE_W-1:0]  queue_write;
  logic [QUEUE_W-1:0]  queue_read;
  logic [QUEUE_W:0]    queue_count;
  logic                queue_push;
  logic                queue_pop;
  desc_t               head;
  load_state_t         load_state;

  assign desc_ready  = (load_state == LOAD_IDLE) && (queue_count != (QUEUE_W+1)'(QUEUE_DEPTH));
  assign queue_push  = desc_valid & desc_ready;
  assign queue_pop   = cx_valid & cx_ready & cx_last;
  assign head        = queue_desc[queue_read];
  assign cx_desc     = head;
  assign cipher_idle = (queue_count == '0) && (load_state == LOAD_IDLE);

  // Written whenever ready, to keep desc_valid off the enable
  always_ff @(posedge clk) begin
    if (desc_ready) begin
      queue_desc[queue_write] <= desc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + QUEUE_W'(1);
      end
      if (queue_pop) begin
        queue_read <= queue_read + QUEUE_W'(1);
      end
      queue_count <= queue_count + (QUEUE_W+1)'(queue_push) - (QUEUE_W+1)'(queue_pop);
    end
  end

  // ==========================================================================
  // Loader
  // ==========================================================================

  logic [63:0]                load_lba;
  logic [5:0]                 load_slot;
  logic [1:0]                 load_bank;
  logic                       load_enc_meta;
  logic                       load_meta_64;
  logic                       load_meta_entry;
  logic [6:0]                 load_drop_words;
  logic [8:0]                 block;
  logic [8:0]                 block_count;
  logic [8:0]                 sector_words;
  logic [8:0]                 data_words;
  logic [ENTRY_W-1:0]         entry;
  logic                       meta_word;
  logic [1:0]                 meta_block;

  logic                       fill_issue;
  logic                       fill_data;
  logic [1:0]                 fill_source;
  logic                       meta_issue;
  logic [1:0]                 meta_source;
  logic                       batch_full;
  logic                       pipe_empty;

  // Batch buffer
  logic [SLOTS-1:0][127:0]    batch_data;
  logic                       batch_valid;
  logic                       batch_tweak;
  logic [5:0]                 batch_slot;
  logic [COUNT_W-1:0]         batch_count;
  logic                       batch_free;
  logic                       batch_shift;

  // Read pipe
  logic [RD_LATENCY-1:0]               pipe_valid;
  logic [RD_LATENCY-1:0]               pipe_to_meta;
  logic [RD_LATENCY-1:0][ENTRY_W-1:0]  pipe_entry;
  logic [RD_LATENCY-2:0]               pipe_half;
  logic [RD_LATENCY-2:0][1:0]          pipe_source;

  // Clear metadata register
  logic [3:0][127:0]          meta_data;
  logic                       meta_valid;
  logic                       meta_release;

  assign fill_issue  = (load_state == LOAD_FILL) && ~batch_valid;
  assign fill_data   = block < sector_words;
  assign meta_block  = 2'(block - sector_words);
  assign batch_full  = (entry == ENTRY_W'(SLOTS - 1)) || (block == block_count - 9'd1);
  assign pipe_empty  = (pipe_valid == '0);
  assign meta_issue  = (load_state == LOAD_META) && ~meta_valid;
  assign meta_source = load_meta_entry ? SOURCE_META : SOURCE_ZERO;

  always_comb begin
    if (fill_data) begin
      fill_source = (block < data_words) ? SOURCE_BANK : SOURCE_ZERO;
    end else begin
      fill_source = meta_source;
    end
  end

  // Read requests
  assign bank_rd_req    = fill_issue && (fill_source == SOURCE_BANK);
  assign bank_rd_bank   = load_bank;
  assign bank_rd_addr   = block[7:0];
  assign meta_rd_req    = (fill_issue && (fill_source == SOURCE_META)) || (meta_issue && load_meta_entry);
  assign meta_rd_offset = fill_issue ? meta_block[1] : meta_word;

  // Bank release and ring pop
  assign bank_release   = (load_state == LOAD_FINISH);
  assign meta_pop       = (load_state == LOAD_FINISH) && (load_meta_entry || (load_drop_words != 7'd0));
  assign meta_pop_words = (load_meta_entry ? (load_meta_64 ? 7'd2 : 7'd1) : 7'd0)
                        + load_drop_words;

  // Loader state
  always_ff @(posedge clk) begin
    if (rst) begin
      load_state <= LOAD_IDLE;
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (queue_push) begin
            if (desc.nullpkt) begin
              load_state <= LOAD_IDLE;
            end else if (!desc.key_valid) begin
              load_state <= LOAD_FINISH;
            end else begin
              load_state <= LOAD_TWEAK;
            end
          end
        end

        LOAD_TWEAK: begin
          if (!batch_valid) begin
            load_state <= LOAD_FILL;
          end
        end

        LOAD_FILL: begin
          if (fill_issue && batch_full) begin
            load_state <= LOAD_WAIT;
          end
        end

        LOAD_WAIT: begin
          if (pipe_empty) begin
            if (block != block_count) begin
              load_state <= LOAD_FILL;
            end else if (load_enc_meta) begin
              load_state <= LOAD_FINISH;
            end else begin
              load_state <= LOAD_META;
            end
          end
        end

        LOAD_META: begin
          if (meta_issue && (meta_word || !load_meta_64)) begin
            load_state <= LOAD_META_WAIT;
          end
        end

        LOAD_META_WAIT: begin
          if (pipe_empty) begin
            load_state <= LOAD_FINISH;
          end
        end

        default: begin
          load_state <= LOAD_IDLE;
        end
      endcase
    end
  end

  // Sector geometry and block counters
  always_ff @(posedge clk) begin
    if (desc_ready) begin
      load_lba        <= desc.lba;
      load_slot       <= desc.slot;
      load_bank       <= desc.bank;
      load_enc_meta   <= desc.enc_meta;
      load_meta_64    <= (desc.meta_code == META_64);
      load_meta_entry <= desc.meta_entry;
      load_drop_words <= desc.meta_drop_words;
      sector_words    <= desc.size_4k ? 9'd256 : 9'd32;
      data_words      <= 9'((desc.data_bytes + 13'd15) >> 4);
      block_count     <= (desc.size_4k ? 9'd256 : 9'd32)
                       + (desc.enc_meta ? ((desc.meta_code == META_64) ? 9'd4 : 9'd1) : 9'd0);
    end

    if (load_state == LOAD_TWEAK) begin
      block <= 9'd0;
      entry <= '0;
    end else if (fill_issue) begin
      block <= block + 9'd1;
      entry <= entry + ENTRY_W'(1);
    end else if (load_state == LOAD_WAIT) begin
      entry <= '0;
    end

    if (load_state == LOAD_TWEAK) begin
      meta_word <= 1'b0;
    end else if (meta_issue) begin
      meta_word <= ~meta_word;
    end
  end

  // Read pipe
  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[RD_LATENCY-2:0], fill_issue | meta_issue};
    end
  end

  logic                  return_valid;
  logic                  return_to_meta;
  logic [ENTRY_W-1:0]    return_entry;
  logic                  return_bank;
  logic                  return_low;
  logic                  return_high;
  logic                  return_meta;
  logic [1:0]            late_source;
  logic                  late_half;
  logic [127:0]          return_block;
  logic [255:0]          return_word;

  assign late_source = pipe_source[RD_LATENCY-2];
  assign late_half   = pipe_half[RD_LATENCY-2];

  // The last stage holds the source as one flag for each data path, so that
  // no single select net drives every bit of both return muxes.
  always_ff @(posedge clk) begin
    pipe_to_meta <= {pipe_to_meta[RD_LATENCY-2:0], meta_issue};
    pipe_entry   <= {pipe_entry[RD_LATENCY-2:0], meta_issue ? ENTRY_W'(meta_word) : entry};
    pipe_half    <= {pipe_half[RD_LATENCY-3:0], meta_block[0]};
    pipe_source  <= {pipe_source[RD_LATENCY-3:0], fill_issue ? fill_source : meta_source};
    return_bank  <= (late_source == SOURCE_BANK);
    return_low   <= (late_source == SOURCE_META) && !late_half;
    return_high  <= (late_source == SOURCE_META) && late_half;
    return_meta  <= (late_source == SOURCE_META);
  end

  // Batch buffer and clear metadata writes
  assign return_valid   = pipe_valid[RD_LATENCY-1];
  assign return_to_meta = pipe_to_meta[RD_LATENCY-1];
  assign return_entry   = pipe_entry[RD_LATENCY-1];
  assign return_block   = ({128{return_bank}} & bank_rd_data)
                        | ({128{return_low}}  & meta_rd_data[127:0])
                        | ({128{return_high}} & meta_rd_data[255:128]);
  assign return_word    = {256{return_meta}} & meta_rd_data;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (return_valid && !return_to_meta && (return_entry == ENTRY_W'(i))) begin
        batch_data[i] <= return_block;
      end
    end

    if (load_state == LOAD_TWEAK && !batch_valid) begin
      batch_data[0] <= {64'd0, load_lba};
    end

    // Second slot moves down after the first load
    if (batch_shift) begin
      for (int i = 0; i < ENGINES; i++) begin
        batch_data[i] <= batch_data[ENGINES + i];
      end
    end

    if (return_valid && return_to_meta) begin
      if (return_entry[0]) begin
        meta_data[3:2] <= return_word;
      end else begin
        meta_data[1:0] <= return_word;
      end
    end
  end

  // Batch buffer state
  always_ff @(posedge clk) begin
    if (rst) begin
      batch_valid <= 1'b0;
    end else if (load_state == LOAD_TWEAK && !batch_valid) begin
      batch_valid <= 1'b1;
    end else if (load_state == LOAD_WAIT && pipe_empty) begin
      batch_valid <= 1'b1;
    end else if (batch_free) begin
      batch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_state == LOAD_TWEAK && !batch_valid) begin
      batch_tweak <= 1'b1;
      batch_slot  <= load_slot;
      batch_count <= COUNT_W'(1);
    end else if (fill_issue && batch_full) begin
      batch_tweak <= 1'b0;
      batch_slot  <= load_slot;
      batch_count <= COUNT_W'(entry) + COUNT_W'(1);
    end
  end

  // Clear metadata state
  always_ff @(posedge clk) begin
    if (rst) begin
      meta_valid <= 1'b0;
    end else if (load_state == LOAD_META_WAIT && pipe_empty) begin
      meta_valid <= 1'b1;
    end else if (meta_release) begin
      meta_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Batch scheduler
  // ==========================================================================

  logic [5:0]          tick;
  logic                active_busy;
  logic                active_tweak;
  logic [5:0]          active_slot;
  logic [COUNT_W-1:0]  active_count;
  logic                tail_valid;
  logic [5:0]          tail_tick;
  logic                tail_tweak;
  logic [COUNT_W-1:0]  tail_count;
  logic                start_window;
  logic                start;

  logic                key_event;
  logic                restart;
  logic                prepare;
  logic                load_first;
  logic                load_second;
  logic                advance;
  logic                capture_last;
  logic                unload_first;
  logic                unload_second;
  logic                unload_tweak;
  logic [COUNT_W-1:0]  unload_count;
  logic                active_before_unload;

  assign active_busy = (tick != TICK_IDLE);

  // A batch may start at tick 27 or 28 of a data batch, or from tick 32 on.
  // Between those its key read would span the unload cycle of the batch
  // before, where a stall stops the expander but not the key table. After a
  // tweak batch it waits for tick 29, so that the new tweak is in its
  // register before the loader's slot tweak is taken from it.
  always_comb begin
    if (!active_busy) begin
      start_window = 1'b1;
    end else if (active_tweak) begin
      start_window = (tick > TICK_NEXT + 6'd1);
    end else begin
      start_window = (tick == TICK_NEXT) || (tick == TICK_NEXT + 6'd1) || (tick >= TICK_SOON);
    end
  end

  assign start = batch_valid & start_window;

  always_ff @(posedge scheduler_clk) begin
    if (rst) begin
      tick       <= TICK_IDLE;
      tail_valid <= 1'b0;
    end else begin
      if (start) begin
        tick <= TICK_KEY;
      end else if (active_busy) begin
        tick <= tick + 6'd1;
      end

      if (start && active_busy && (tick != TICK_END)) begin
        tail_valid <= 1'b1;
      end else if (tail_valid && (tail_tick == TICK_END)) begin
        tail_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge scheduler_clk) begin
    if (start) begin
      active_tweak <= batch_tweak;
      active_slot  <= batch_slot;
      active_count <= batch_count;
      tail_tick    <= tick + 6'd1;
      tail_tweak   <= active_tweak;
      tail_count   <= active_count;
    end else begin
      tail_tick    <= tail_tick + 6'd1;
    end
  end

  // Timeline events, registered one tick ahead
  // A start moves the active batch to the tail with its tick running on, so
  // each event is decoded from whichever copy holds the tick before it.
  assign active_before_unload = (tick == TICK_UNLOAD - 6'd1) || (tick == TICK_END - 6'd1);

  always_ff @(posedge scheduler_clk) begin
    if (rst) begin
      key_event     <= 1'b0;
      restart       <= 1'b0;
      prepare       <= 1'b0;
      load_first    <= 1'b0;
      load_second   <= 1'b0;
      advance       <= 1'b0;
      capture_last  <= 1'b0;
      unload_first  <= 1'b0;
      unload_second <= 1'b0;
    end else begin
      key_event     <= start;
      restart       <= (tick == TICK_RESTART - 6'd1);
      prepare       <= (tick == TICK_LOAD - 6'd2);
      load_first    <= (tick == TICK_LOAD - 6'd1);
      load_second   <= (tick == TICK_LOAD);
      advance       <= (!tick[0] && (tick >= TICK_LOAD - 6'd1) && (tick < TICK_ROUND13))
                     || (tail_valid && (tail_tick == TICK_ROUND13 - 6'd1));
      capture_last  <= (tick == TICK_CAPTURE - 6'd1) || (tail_valid && (tail_tick == TICK_CAPTURE - 6'd1));
      unload_first  <= (tick == TICK_UNLOAD - 6'd1) || (tail_valid && (tail_tick == TICK_UNLOAD - 6'd1));
      unload_second <= (tick == TICK_END - 6'd1) || (tail_valid && (tail_tick == TICK_END - 6'd1));
    end
  end

  always_ff @(posedge scheduler_clk) begin
    unload_tweak <= active_before_unload ? active_tweak : tail_tweak;
    unload_count <= active_before_unload ? active_count : tail_count;
  end

  assign unload_soon   = ((tick == TICK_SOON) && !active_tweak)
                       || (tail_valid && (tail_tick == TICK_SOON) && !tail_tweak);
  assign unload_now    = unload_first && !unload_tweak;

  assign batch_shift   = run_enable && load_first;
  assign batch_free    = run_enable && load_second;

  // Key read
  assign key_rd_req    = run_enable && key_event;
  assign key_rd_k2     = active_tweak;
  assign key_rd_slot   = active_slot;

  // ==========================================================================
  // Expander, tweak and engines
  // ==========================================================================

  logic [127:0]               round_key;
  logic [127:0]               last_key;
  logic [ENGINES-1:0][127:0]  load_tweak;
  logic [SLOTS-1:0][127:0]    out_tweak;
  logic [ENGINES-1:0][127:0]  engine_result;

  xsf_key_expander u_expander (
    .clk          (expander_clk),
    .restart      (restart),
    .advance      (advance),
    .capture_last (capture_last),
    .cipher_key   (key_rd_data),
    .round_key    (round_key),
    .last_key     (last_key)
  );

  xsf_tweak u_tweak (
    .clk        (tweak_clk),
    .set_tweak  (unload_first && unload_tweak),
    .tweak_in   (engine_result[0] ^ last_key),
    .prepare    (prepare),
    .whiten     (!active_tweak),
    .next_slot  (load_first),
    .step       (load_second && !active_tweak),
    .load_tweak (load_tweak),
    .out_tweak  (out_tweak)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic         engine_clk;
    logic         engine_load;
    logic [127:0] load_block;

    xsf_clock_gate u_gate (
      .clk     (clk),
      .en      (gate_enable),
      .test_en (scan_en),
      .gclk    (engine_clk)
    );

    // Load control, one copy an engine
    // The copies sit on separate gated clocks, which keeps synthesis from
    // merging them back into one net that drives every load mux.
    always_ff @(posedge engine_clk) begin
      if (rst) begin
        engine_load <= 1'b0;
      end else begin
        engine_load <= (tick == TICK_LOAD - 6'd1) || (tick == TICK_LOAD);
      end
    end

    // Whitening, round key 0 added in the engine
    assign load_block = batch_data[e] ^ load_tweak[e];

    xsf_aes_engine u_engine (
      .clk           (engine_clk),
      .load          (engine_load),
      .load_block    (load_block),
      .round_key_bus (round_key),
      .result        (engine_result[e])
    );
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  logic [SLOTS-1:0][127:0]  buffer_data;
  logic [COUNT_W-1:0]       buffer_count;
  logic [COUNT_W-1:0]       buffer_read;
  logic                     capture_first;
  logic                     capture_second;

  assign capture_first  = run_enable && unload_first && !unload_tweak;
  assign capture_second = run_enable && unload_second && !unload_tweak;
  assign buffer_unread  = buffer_count - buffer_read;

  // Last round key and output tweak
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (capture_first) begin
        buffer_data[e] <= engine_result[e] ^ last_key ^ out_tweak[e];
      end
      if (capture_second) begin
        buffer_data[ENGINES + e] <= engine_result[e] ^ last_key ^ out_tweak[ENGINES + e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= '0;
      buffer_read  <= '0;
    end else if (capture_first) begin
      buffer_count <= unload_count;
      buffer_read  <= '0;
    end else if (buffer_pop) begin
      buffer_read  <= buffer_read + COUNT_W'(1);
    end
  end

  // ==========================================================================
  // Chunk output
  // ==========================================================================

  logic [8:0]    out_chunk;
  logic          out_done;
  logic [8:0]    head_data_chunks;
  logic [8:0]    head_last_chunk;
  logic          head_zero;
  logic          chunk_meta;
  logic          chunk_last;
  logic          chunk_half;
  logic          source_buffer;
  logic          source_meta;
  logic          source_ready;
  logic          take;
  logic [127:0]  chunk_data;

  assign head_data_chunks = head.size_4k ? 9'd256 : 9'd32;
  assign head_last_chunk  = head.nullpkt ? 9'd0
                          : head_data_chunks + ((head.meta_code == META_64) ? 9'd3 : 9'd0);
  assign head_zero        = head.nullpkt | ~head.key_valid;
  assign chunk_meta       = ~head.nullpkt && (out_chunk >= head_data_chunks);
  assign chunk_last       = (out_chunk == head_last_chunk);
  assign chunk_half       = chunk_meta && (head.meta_code == META_8);
  assign source_buffer    = ~head_zero && (~chunk_meta || head.enc_meta);
  assign source_meta      = ~head_zero && chunk_meta && ~head.enc_meta;
  assign source_ready     = head_zero || (source_buffer && (buffer_unread != '0)) || (source_meta && meta_valid);
  assign take             = (queue_count != '0) && ~out_done && (~cx_valid || cx_ready) && source_ready;
  assign buffer_pop       = take && source_buffer;
  assign meta_release     = take && source_meta && chunk_last;

  // The data chunk count is a multiple of four, and the low bits of the
  // chunk counter index the metadata register.
  always_comb begin
    chunk_data = 128'd0;
    if (source_buffer) begin
      chunk_data = buffer_data[buffer_read[ENTRY_W-1:0]];
    end else if (source_meta) begin
      chunk_data = meta_data[out_chunk[1:0]];
      if (chunk_half) begin
        chunk_data[127:64] = 64'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_chunk <= 9'd0;
      out_done  <= 1'b0;
    end else if (queue_pop) begin
      out_chunk <= 9'd0;
      out_done  <= 1'b0;
    end else if (take) begin
      if (chunk_last) begin
        out_done  <= 1'b1;
      end else begin
        out_chunk <= out_chunk + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cx_valid <= 1'b0;
      cx_first <= 1'b0;
      cx_last  <= 1'b0;
      cx_meta  <= 1'b0;
      cx_half  <= 1'b0;
    end else if (take) begin
      cx_valid <= 1'b1;
      cx_first <= (out_chunk == 9'd0);
      cx_last  <= chunk_last;
      cx_meta  <= chunk_meta;
      cx_half  <= chunk_half;
    end else if (cx_ready) begin
      cx_valid <= 1'b0;
    end
  end

  // The data register loads on every free cycle, not only on a take, so the
  // chunk select does not also drive its enable.
  always_ff @(posedge clk) begin
    if (~cx_valid || cx_ready) begin
      cx_data <= chunk_data;
    end
  end

endmodule
