// ----------------------------------------------------------------------------
// xsf_meta_stage.sv    Input metadata ring of 64 words
// ----------------------------------------------------------------------------

module xsf_meta_stage (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_mode,

  // Ingress pieces
  input  logic           meta_wr_valid,
  input  logic [2:0]     meta_wr_index,
  input  logic           meta_wr_two,
  input  logic           meta_wr_end,
  input  logic           meta_wr_wide,
  input  logic [127:0]   meta_wr_data,
  output logic           meta_wr_ready,
  output logic           meta_wr_pending,
  output logic [6:0]     meta_free,

  // Cipher reads
  input  logic           meta_rd_req,
  input  logic           meta_rd_offset,
  output logic [255:0]   meta_rd_data,
  input  logic           meta_pop,
  input  logic [6:0]     meta_pop_words,

  // Memory test
  input  xsf_pkg::bist_t bist64,
  input  logic           bist_clear,
  output logic           bist_fail
);

  // --------------------------------------------------------------------------
  // Ring pointers
  // --------------------------------------------------------------------------

  logic [6:0] head_q;
  logic [6:0] tail_q;
  logic [6:0] tail_next;

  assign tail_next = (meta_wr_valid && meta_wr_end) ? tail_q + (meta_wr_wide ? 7'd2 : 7'd1) : tail_q;

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      head_q <= '0;
      tail_q <= '0;
    end else begin
      tail_q <= tail_next;
      if (meta_pop) begin
        head_q <= head_q + meta_pop_words;
      end
    end
  end

  // Counted from the tail after this cycle's piece, because the ingress picks
  // its next piece before the closing one has landed.
  assign meta_free = 7'd64 - (tail_next - head_q);

  // --------------------------------------------------------------------------
  // Word assembly
  // --------------------------------------------------------------------------

  logic [255:0] word_q;
  logic [255:0] word_merged;
  logic [1:0]   first_lane;
  logic [1:0]   last_lane;
  logic         word_done;
  logic [5:0]   word_addr;
  logic         word1_zero;

  assign first_lane = meta_wr_index[1:0];
  assign last_lane  = meta_wr_two ? first_lane + 2'd1 : first_lane;
  assign word_done  = meta_wr_valid && (last_lane == 2'd3 || meta_wr_end);
  assign word_addr  = tail_q[5:0] + {5'd0, meta_wr_index[2]};
  assign word1_zero = meta_wr_valid && meta_wr_end && meta_wr_wide && !meta_wr_index[2];

  always_comb begin
    word_merged = word_q;
    for (int lane = 0; lane < 4; lane++) begin
      if (2'(lane) == first_lane) begin
        word_merged[64*lane +: 64] = meta_wr_data[63:0];
      end
      if (meta_wr_two && 2'(lane) == first_lane + 2'd1) begin
        word_merged[64*lane +: 64] = meta_wr_data[127:64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      word_q <= '0;
    end else if (meta_wr_valid) begin
      word_q <= word_done ? 256'd0 : word_merged;
    end
  end

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------

  // Cipher reads have no stall, so they win the port. A finished word that
  // meets a read waits in the write buffer, and meta_wr_ready holds the next
  // piece off until the buffer is free again.
  logic         buffer_valid_q;
  logic [255:0] buffer_data_q;
  logic [5:0]   buffer_addr_q;
  logic         buffer_valid_next;
  logic         ram_req;
  logic         ram_we;
  logic [5:0]   ram_addr;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;
  logic [5:0]   read_addr;

  assign read_addr = head_q[5:0] + {5'd0, meta_rd_offset};

  always_comb begin
    ram_req   = 1'b0;
    ram_we    = 1'b0;
    ram_addr  = read_addr;
    ram_wdata = word_merged;
    if (meta_rd_req) begin
      ram_req = 1'b1;
    end else if (buffer_valid_q) begin
      ram_req   = 1'b1;
      ram_we    = 1'b1;
      ram_addr  = buffer_addr_q;
      ram_wdata = buffer_data_q;
    end else if (word_done) begin
      ram_req  = 1'b1;
      ram_we   = 1'b1;
      ram_addr = word_addr;
    end
  end

  assign buffer_valid_next = (word_done && (meta_rd_req || buffer_valid_q)) || (buffer_valid_q && meta_rd_req);

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      buffer_valid_q <= 1'b0;
    end else begin
      buffer_valid_q <= buffer_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (word_done && (meta_rd_req || buffer_valid_q)) begin
      buffer_data_q <= word_merged;
      buffer_addr_q <= word_addr;
    end
  end

  assign meta_wr_ready   = !buffer_valid_next;
  assign meta_wr_pending = buffer_valid_q;

  // --------------------------------------------------------------------------
  // Unwritten second words
  // --------------------------------------------------------------------------

  // A 64-byte entry that ends inside its first word never writes its second
  // one. The word is marked here and reads as zero, which saves a write cycle.
  logic [63:0] zero_word_q;
  logic [5:0]  zero_addr;

  assign zero_addr = tail_q[5:0] + 6'd1;

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      zero_word_q <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (word1_zero && zero_addr == 6'(i)) begin
          zero_word_q[i] <= 1'b1;
        end else if (ram_we && ram_addr == 6'(i)) begin
          zero_word_q[i] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring memory
  // --------------------------------------------------------------------------

  xsf_sram_64x256 u_ram (
    .clk       (clk),
    .rst       (rst),
    .scan_mode (scan_mode),
    .req       (ram_req),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     (ram_wdata),
    .rdata     (ram_rdata),
    .bist      (bist64),
    .bist_fail (bist_fail)
  );

  logic [xsf_pkg::RD_LATENCY-1:0] read_zero_q;

  always_ff @(posedge clk) begin
    read_zero_q <= {read_zero_q[xsf_pkg::RD_LATENCY-2:0], zero_word_q[read_addr]};
  end

  assign meta_rd_data = read_zero_q[xsf_pkg::RD_LATENCY-1] ? 256'd0 : ram_rdata;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(word_done && buffer_valid_q && meta_rd_req));
    end
  end

endmodule
