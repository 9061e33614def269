// ----------------------------------------------------------------------------
// lemmas.v    Output check and lemmas around the slice miter
// ----------------------------------------------------------------------------

module lemmas (
  input clk
);

  // Descriptor registers, one bit each: current_q, record_q[0] to [3],
  // desc_q, queue_desc[0] and [1]. The size bit is kept in both copies, the
  // nullpkt bit is shared.
  wire [7:0] gold_size;
  wire [7:0] gate_size;
  wire [7:0] discard;

  // Other flops that the format size reaches, in both copies
  wire [7:0] gold_format_size;
  wire [7:0] gate_format_size;
  wire       gold_packet_size;
  wire       gate_packet_size;
  wire [8:0] gold_sector_words;
  wire [8:0] gate_sector_words;
  wire [8:0] gold_block_count;
  wire [8:0] gate_block_count;
  wire       gold_held_4k;
  wire       gate_held_4k;

  // Shared state that decides where they may differ
  wire [7:0] format_valid;
  wire       packet_active;
  wire       packet_discard;
  wire       packet_config;
  wire [9:0] half_index;
  wire [2:0] load_state;
  wire       chunk_first;
  wire       chunk_last;
  wire       chunk_valid;
  wire [8:0] chunk_count;
  wire       chunks_done;
  wire       queue_read;
  wire       queue_write;
  wire [1:0] queue_count;
  wire       in_sector;

  wire       trigger;

  // Inputs not named here become free inputs of this module
  miter u_miter (
    .clk                              (clk),
    .\u_ingress.current_q[36]_gold    (gold_size[0]),
    .\u_ingress.current_q[36]_gate    (gate_size[0]),
    .\u_ingress.current_q[39]         (discard[0]),
    .\u_ingress.record_q[0][36]_gold  (gold_size[1]),
    .\u_ingress.record_q[0][36]_gate  (gate_size[1]),
    .\u_ingress.record_q[0][39]       (discard[1]),
    .\u_ingress.record_q[1][36]_gold  (gold_size[2]),
    .\u_ingress.record_q[1][36]_gate  (gate_size[2]),
    .\u_ingress.record_q[1][39]       (discard[2]),
    .\u_ingress.record_q[2][36]_gold  (gold_size[3]),
    .\u_ingress.record_q[2][36]_gate  (gate_size[3]),
    .\u_ingress.record_q[2][39]       (discard[3]),
    .\u_ingress.record_q[3][36]_gold  (gold_size[4]),
    .\u_ingress.record_q[3][36]_gate  (gate_size[4]),
    .\u_ingress.record_q[3][39]       (discard[4]),
    .\u_ingress.desc_q[36]_gold       (gold_size[5]),
    .\u_ingress.desc_q[36]_gate       (gate_size[5]),
    .\u_ingress.desc_q[39]            (discard[5]),
    .\u_cipher.queue_desc[0][36]_gold (gold_size[6]),
    .\u_cipher.queue_desc[0][36]_gate (gate_size[6]),
    .\u_cipher.queue_desc[0][39]      (discard[6]),
    .\u_cipher.queue_desc[1][36]_gold (gold_size[7]),
    .\u_cipher.queue_desc[1][36]_gate (gate_size[7]),
    .\u_cipher.queue_desc[1][39]      (discard[7]),
    .\u_key_table.fmt_size_4k_q_gold  (gold_format_size),
    .\u_key_table.fmt_size_4k_q_gate  (gate_format_size),
    .\u_ingress.packet_size_4k_q_gold (gold_packet_size),
    .\u_ingress.packet_size_4k_q_gate (gate_packet_size),
    .\u_cipher.sector_words_gold      (gold_sector_words),
    .\u_cipher.sector_words_gate      (gate_sector_words),
    .\u_cipher.block_count_gold       (gold_block_count),
    .\u_cipher.block_count_gate       (gate_block_count),
    .\u_egress.held_4k_gold           (gold_held_4k),
    .\u_egress.held_4k_gate           (gate_held_4k),
    .\u_key_table.fmt_valid_q         (format_valid),
    .\u_ingress.packet_active_q       (packet_active),
    .\u_ingress.packet_discard_q      (packet_discard),
    .\u_ingress.packet_config_q       (packet_config),
    .\u_ingress.half_index_q          (half_index),
    .\u_cipher.load_state             (load_state),
    .\u_cipher.cx_first               (chunk_first),
    .\u_cipher.cx_valid               (chunk_valid),
    .\u_cipher.cx_last                (chunk_last),
    .\u_cipher.out_chunk              (chunk_count),
    .\u_cipher.out_done               (chunks_done),
    .\u_cipher.queue_read             (queue_read),
    .\u_cipher.queue_write            (queue_write),
    .\u_cipher.queue_count            (queue_count),
    .\u_egress.in_sector              (in_sector),
    .trigger                          (trigger)
  );

  // Both copies start from the same state, all flops 0, and every input is
  // free from the first cycle on, reset included
  always @* begin
    assert (!trigger);

    // Format table: the size bit of an invalid entry only
    assert (((gold_format_size ^ gate_format_size) & format_valid) == 8'd0);

    // Parser: between packets, or in a discard or configuration packet
    // with the half index at 0 or 2
    if (gold_packet_size != gate_packet_size) begin
      assert (!packet_active || packet_discard || packet_config);
      assert (half_index == 10'd0 || half_index == 10'd2);
    end

    // Descriptors: the size bit of a discard descriptor only
    assert (((gold_size ^ gate_size) & ~discard) == 8'd0);

    // Loader geometry: reloaded when the loader leaves idle. The low bit of
    // block - sector_words is loaded into pipe_half in every cycle, idle or
    // not, so both sizes must stay multiples of 32 words.
    assert (gold_sector_words[4:0] == 5'd0 && gate_sector_words[4:0] == 5'd0);
    if (load_state != 3'd0) begin
      assert (gold_sector_words == gate_sector_words);
      assert (gold_block_count == gate_block_count);
    end

    // Egress: the held size may differ only between sectors, until the
    // first chunk of the next sector has been taken
    if (gold_held_4k != gate_held_4k) begin
      assert (!in_sector);
      assert (chunk_valid ? chunk_first : chunk_count == 9'd0);
    end

    // Sector queue of the cipher. A chunk in flight belongs to the head.
    assert (queue_count <= 2'd2);
    assert ((queue_write ^ queue_read) == queue_count[0]);
    if (queue_count == 2'd0) begin
      assert (!chunk_valid && !chunks_done && chunk_count == 9'd0);
    end

    // Chunk output of the cipher: a discard descriptor leaves as one chunk,
    // and no chunk is taken between the last one and the queue pop
    assert ((chunk_valid && chunk_last) == chunks_done);
    if (queue_read ? discard[7] : discard[6]) begin
      assert (chunk_count == 9'd0);
      assert (!chunk_valid || chunk_last);
    end
  end

endmodule
