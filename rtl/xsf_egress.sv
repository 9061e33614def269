// ----------------------------------------------------------------------------
// xsf_egress.sv    Output framer and egress metadata ring
// ----------------------------------------------------------------------------

module xsf_egress
  import xsf_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,

  // Chunk stream from the cipher
  input  logic         cx_valid,
  output logic         cx_ready,
  input  logic [127:0] cx_data,
  input  logic         cx_first,
  input  logic         cx_last,
  input  logic         cx_meta,
  input  logic         cx_half,
  input  desc_t        cx_desc,

  // Data output
  output logic [127:0] m_data_tdata,
  output logic [15:0]  m_data_tkeep,
  output logic         m_data_tlast,
  output logic [73:0]  m_data_tuser,
  output logic         m_data_tvalid,
  input  logic         m_data_tready,

  // Metadata output
  output logic [63:0]  m_meta_tdata,
  output logic [7:0]   m_meta_tkeep,
  output logic         m_meta_tlast,
  output logic         m_meta_tvalid,
  input  logic         m_meta_tready,

  output logic         egress_idle,

  // Memory test
  input  bist_t        bist64,
  input  logic         bist_clear,
  output logic         bist_fail
);

  // 32 entries of up to two words fill the 64-word macro
  localparam int RING_ENTRIES = 32;

  // ==========================================================================
  // Sector tracking
  // ==========================================================================

  logic        chunk_taken;
  logic        in_sector;
  logic        held_sep;
  logic        held_4k;
  logic [1:0]  held_meta_code;
  logic        held_last;
  logic [7:0]  data_index;
  logic [1:0]  meta_index;
  logic        meta_next;

  logic        sector_sep;
  logic        sector_4k;
  logic [1:0]  sector_meta_code;
  logic        sector_last;
  logic        sector_null;
  logic [7:0]  sector_data_index;
  logic        last_data;
  logic        packet_end;

  // Descriptor of the sector in flight
  assign sector_sep        = cx_first ? cx_desc.out_sep   : held_sep;
  assign sector_4k         = cx_first ? cx_desc.size_4k   : held_4k;
  assign sector_meta_code  = cx_first ? cx_desc.meta_code : held_meta_code;
  assign sector_last       = cx_first ? cx_desc.last      : held_last;
  assign sector_null       = cx_first & cx_desc.nullpkt;
  assign sector_data_index = cx_first ? 8'd0 : data_index;
  assign last_data         = sector_data_index == (sector_4k ? 8'd255 : 8'd31);
  assign packet_end        = cx_last & sector_last;

  always_ff @(posedge clk) begin
    if (cx_valid && cx_ready && cx_first) begin
      held_sep       <= cx_desc.out_sep;
      held_4k        <= cx_desc.size_4k;
      held_meta_code <= cx_desc.meta_code;
      held_last      <= cx_desc.last;
    end
  end

  // Chunk counters
  always_ff @(posedge clk) begin
    if (rst) begin
      in_sector  <= 1'b0;
      data_index <= 8'd0;
      meta_index <= 2'd0;
      meta_next  <= 1'b0;
    end else if (chunk_taken) begin
      in_sector <= ~cx_last;

      if (!cx_meta) begin
        data_index <= sector_data_index + 8'd1;
      end

      if (cx_last) begin
        meta_index <= 2'd0;
      end else if (cx_meta) begin
        meta_index <= meta_index + 2'd1;
      end

      // The next chunk goes to the ring only in a separated sector
      meta_next <= ~cx_last & sector_sep & ~sector_null & (cx_meta | last_data);
    end
  end

  // ==========================================================================
  // Data beat assembly
  // ==========================================================================

  logic [63:0]  hold_data;
  logic         hold_valid;
  logic         flush_pending;
  logic         hold_after;
  logic         pack_beat;
  logic         ring_full;
  logic         read_want;

  logic         data_skid_valid;
  logic         push_valid;
  logic [127:0] push_data;
  logic [15:0]  push_keep;
  logic         push_last;
  logic [73:0]  push_user;

  // Metadata chunks wait only for the ring and data chunks only for m_data.
  // Both terms come from flops, which keeps cx_ready independent of cx_valid.
  assign cx_ready = ~flush_pending & (meta_next ? ~(ring_full | read_want) : ~data_skid_valid);

  assign chunk_taken = cx_valid & cx_ready;

  // Byte offset 8 after this chunk
  assign hold_after = cx_half ? ~hold_valid : hold_valid;

  // A half chunk at offset 0 only fills the hold register
  assign pack_beat  = ~(cx_half & ~hold_valid);

  always_comb begin
    push_valid = 1'b0;
    push_data  = cx_data;
    push_keep  = 16'hFFFF;
    push_last  = 1'b0;
    push_user  = '0;

    if (flush_pending) begin
      push_valid = ~data_skid_valid;
      push_data  = {64'd0, hold_data};
      push_keep  = 16'h00FF;
      push_last  = 1'b1;
    end else if (sector_null) begin
      push_valid = chunk_taken;
      push_data  = '0;
      push_last  = 1'b1;
    end else if (sector_sep) begin
      push_valid = chunk_taken & ~cx_meta;
      push_last  = last_data & sector_last;
    end else begin
      push_valid = chunk_taken & pack_beat;
      push_last  = packet_end & ~hold_after;
      if (hold_valid) begin
        push_data = {cx_data[63:0], hold_data};
      end
    end

    // Sector sideband
    if (!flush_pending && cx_first) begin
      push_user = {cx_desc.error | sector_null, cx_desc.fmt, cx_desc.slot, cx_desc.lba};
    end
  end

  // Interleaved packing
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid    <= 1'b0;
      flush_pending <= 1'b0;
    end else if (flush_pending) begin
      if (!data_skid_valid) begin
        hold_valid    <= 1'b0;
        flush_pending <= 1'b0;
      end
    end else if (chunk_taken && !sector_sep && !sector_null) begin
      hold_valid    <= hold_after;
      flush_pending <= packet_end & hold_after;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_taken && !sector_sep && !sector_null) begin
      if (cx_half || hold_valid) begin
        hold_data <= hold_valid ? cx_data[127:64] : cx_data[63:0];
      end
    end
  end

  // ==========================================================================
  // Data output skid buffer
  // ==========================================================================

  logic         data_load;
  logic [127:0] data_skid_tdata;
  logic [15:0]  data_skid_tkeep;
  logic         data_skid_tlast;
  logic [73:0]  data_skid_tuser;

  assign data_load = ~m_data_tvalid | m_data_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_data_tvalid   <= 1'b0;
      data_skid_valid <= 1'b0;
    end else if (data_load) begin
      m_data_tvalid   <= data_skid_valid | push_valid;
      data_skid_valid <= 1'b0;
    end else if (push_valid) begin
      data_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_data_tkeep <= '0;
      m_data_tlast <= 1'b0;
      m_data_tuser <= '0;
    end else if (data_load && data_skid_valid) begin
      m_data_tkeep <= data_skid_tkeep;
      m_data_tlast <= data_skid_tlast;
      m_data_tuser <= data_skid_tuser;
    end else if (data_load && push_valid) begin
      m_data_tkeep <= push_keep;
      m_data_tlast <= push_last;
      m_data_tuser <= push_user;
    end
  end

  always_ff @(posedge clk) begin
    if (data_load && data_skid_valid) begin
      m_data_tdata <= data_skid_tdata;
    end else if (data_load && push_valid) begin
      m_data_tdata <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!data_load && push_valid) begin
      data_skid_tdata <= push_data;
      data_skid_tkeep <= push_keep;
      data_skid_tlast <= push_last;
      data_skid_tuser <= push_user;
    end
  end

  // ==========================================================================
  // Metadata ring write
  // ==========================================================================

  logic         write_now;
  logic         entry_done;
  logic [127:0] meta_low;
  logic [255:0] write_word;
  logic [5:0]   write_ptr;

  logic [1:0]   entry_code [0:RING_ENTRIES-1];
  logic         entry_last [0:RING_ENTRIES-1];
  logic [4:0]   entry_write;

  // One word per entry, two for 64-byte metadata
  assign write_now  = chunk_taken & sector_sep & cx_meta & ~sector_null & ((sector_meta_code != META_64) | meta_index[0]);
  assign entry_done = write_now & cx_last;
  assign write_word = (sector_meta_code == META_64) ? {cx_data, meta_low} : {128'd0, cx_data};

  always_ff @(posedge clk) begin
    if (chunk_taken && sector_sep && cx_meta && !meta_index[0]) begin
      meta_low <= cx_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      write_ptr   <= 6'd0;
      entry_write <= 5'd0;
    end else begin
      if (write_now) begin
        write_ptr <= write_ptr + 6'd1;
      end
      if (entry_done) begin
        entry_write <= entry_write + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_done) begin
      entry_code[entry_write] <= sector_meta_code;
      entry_last[entry_write] <= sector_last;
    end
  end

  // ==========================================================================
  // Metadata ring read
  // ==========================================================================

  logic [5:0]            ring_entries;
  logic [5:0]            read_ptr;
  logic [4:0]            entry_read;
  logic                  read_word;
  logic                  read_issue;
  logic                  head_done;
  logic [1:0]            head_code;
  logic                  head_last;

  logic [RD_LATENCY-1:0] pending_valid;
  logic [1:0]            pending_code;
  logic                  pending_final;

  logic [255:0]          ram_rdata;
  logic [255:0]          word_buffer;
  logic                  word_valid;
  logic [1:0]            word_code;
  logic                  word_final;
  logic [1:0]            word_beat;
  logic                  word_beat_last;

  assign head_code = entry_code[entry_read];
  assign head_last = entry_last[entry_read];
  assign head_done = (head_code != META_64) | read_word;

  assign ring_full = ring_entries == 6'(RING_ENTRIES);

  // One read in flight, issued only when the word buffer is free
  assign read_want  = (ring_entries != 6'd0) & ~(|pending_valid) & ~word_valid;
  assign read_issue = read_want & ~write_now;

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      ring_entries <= 6'd0;
      read_ptr     <= 6'd0;
      entry_read   <= 5'd0;
      read_word    <= 1'b0;
    end else begin
      ring_entries <= ring_entries + 6'(entry_done) - 6'(read_issue & head_done);
      if (read_issue) begin
        read_ptr <= read_ptr + 6'd1;
        if (head_done) begin
          entry_read <= entry_read + 5'd1;
          read_word <= 1'b0;
        end else begin
          read_word <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= {pending_valid[RD_LATENCY-2:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      pending_code  <= head_code;
      pending_final <= head_done & head_last;
    end
  end

  // Macro
  xsf_sram_64x256 u_meta_ram (
    .clk       (clk),
    .rst       (rst),
    .scan_mode (scan_mode),
    .req       (write_now | read_issue),
    .we        (write_now),
    .addr      (write_now ? write_ptr : read_ptr),
    .wdata     (write_word),
    .rdata     (ram_rdata),
    .bist      (bist64),
    .bist_fail (bist_fail)
  );

  // ==========================================================================
  // Metadata output
  // ==========================================================================

  logic        meta_skid_valid;
  logic        meta_push;
  logic [63:0] meta_skid_tdata;
  logic        meta_skid_tlast;
  logic        meta_load;

  assign word_beat_last = (word_code == META_8)  ? 1'b1 :
                          (word_code == META_16) ? (word_beat == 2'd1) :
                                                   (word_beat == 2'd3);

  assign meta_push = word_valid & ~meta_skid_valid;

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      word_valid <= 1'b0;
    end else if (pending_valid[RD_LATENCY-1]) begin
      word_valid <= 1'b1;
    end else if (meta_push && word_beat_last) begin
      word_valid <= 1'b0;
    end
  end

  // Shift the word down one beat at a time
  always_ff @(posedge clk) begin
    if (pending_valid[RD_LATENCY-1]) begin
      word_buffer <= ram_rdata;
      word_code   <= pending_code;
      word_final  <= pending_final;
      word_beat   <= 2'd0;
    end else if (meta_push) begin
      word_buffer <= {64'd0, word_buffer[255:64]};
      word_beat   <= word_beat + 2'd1;
    end
  end

  // Skid buffer
  assign meta_load = ~m_meta_tvalid | m_meta_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_meta_tvalid   <= 1'b0;
      meta_skid_valid <= 1'b0;
    end else if (meta_load) begin
      m_meta_tvalid   <= meta_skid_valid | meta_push;
      meta_skid_valid <= 1'b0;
    end else if (meta_push) begin
      meta_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_meta_tlast <= 1'b0;
    end else if (meta_load && meta_skid_valid) begin
      m_meta_tlast <= meta_skid_tlast;
    end else if (meta_load && meta_push) begin
      m_meta_tlast <= word_final & word_beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (meta_load && meta_skid_valid) begin
      m_meta_tdata <= meta_skid_tdata;
    end else if (meta_load && meta_push) begin
      m_meta_tdata <= word_buffer[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!meta_load && meta_push) begin
      meta_skid_tdata <= word_buffer[63:0];
      meta_skid_tlast <= word_final & word_beat_last;
    end
  end

  // Metadata is a whole number of 8-byte beats
  assign m_meta_tkeep = 8'hFF;

  // ==========================================================================
  // Drain status
  // ==========================================================================

  assign egress_idle = ~in_sector & ~hold_valid & ~flush_pending &
                       ~m_data_tvalid & ~data_skid_valid &
                       (ring_entries == 6'd0) & ~(|pending_valid) & ~word_valid &
                       ~m_meta_tvalid & ~meta_skid_valid;

endmodule
