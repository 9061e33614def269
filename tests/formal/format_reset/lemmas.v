// ----------------------------------------------------------------------------
// lemmas.v    Output check and lemmas around the slice miter
// ----------------------------------------------------------------------------

module lemmas (
  input clk
);

  // Bit positions of size_4k and nullpkt in xsf_pkg::desc_t, from the LSB.
  // They move if a field of the descriptor is added or resized.
  localparam SIZE_4K = 36;
  localparam NULLPKT = 39;
  localparam [112:0] SIZE_MASK = 113'd1 << SIZE_4K;

  // Flops that the format size reaches, in both copies
  wire [7:0]   gold_format_size;
  wire [7:0]   gate_format_size;
  wire         gold_packet_size;
  wire         gate_packet_size;
  wire [112:0] gold_current;
  wire [112:0] gate_current;
  wire [112:0] gold_record0;
  wire [112:0] gate_record0;
  wire [112:0] gold_record1;
  wire [112:0] gate_record1;
  wire [112:0] gold_record2;
  wire [112:0] gate_record2;
  wire [112:0] gold_record3;
  wire [112:0] gate_record3;
  wire [112:0] gold_desc;
  wire [112:0] gate_desc;
  wire [112:0] gold_queue0;
  wire [112:0] gate_queue0;
  wire [112:0] gold_queue1;
  wire [112:0] gate_queue1;
  wire [8:0]   gold_sector_words;
  wire [8:0]   gate_sector_words;
  wire [8:0]   gold_block_count;
  wire [8:0]   gate_block_count;
  wire         gold_held_4k;
  wire         gate_held_4k;

  // State that decides where they may differ, equal in both copies
  wire [7:0]   format_valid;
  wire         packet_active;
  wire         packet_discard;
  wire         packet_config;
  wire [9:0]   half_index;
  wire [2:0]   load_state;
  wire         chunk_first;
  wire         chunk_last;
  wire         chunk_valid;
  wire [8:0]   chunk_count;
  wire         chunks_done;
  wire         queue_read;
  wire         queue_write;
  wire [1:0]   queue_count;
  wire         in_sector;

  wire         trigger;

  // Inputs not named here become free inputs of this module
  miter u_miter (
    .in_clk                               (clk),
    .\gold.u_key_table.fmt_size_4k_q      (gold_format_size),
    .\gate.u_key_table.fmt_size_4k_q      (gate_format_size),
    .\gold.u_ingress.packet_size_4k_q     (gold_packet_size),
    .\gate.u_ingress.packet_size_4k_q     (gate_packet_size),
    .\gold.u_ingress.current_q            (gold_current),
    .\gate.u_ingress.current_q            (gate_current),
    .\gold.u_ingress.record_q[0]          (gold_record0),
    .\gate.u_ingress.record_q[0]          (gate_record0),
    .\gold.u_ingress.record_q[1]          (gold_record1),
    .\gate.u_ingress.record_q[1]          (gate_record1),
    .\gold.u_ingress.record_q[2]          (gold_record2),
    .\gate.u_ingress.record_q[2]          (gate_record2),
    .\gold.u_ingress.record_q[3]          (gold_record3),
    .\gate.u_ingress.record_q[3]          (gate_record3),
    .\gold.u_ingress.desc_q               (gold_desc),
    .\gate.u_ingress.desc_q               (gate_desc),
    .\gold.u_cipher.queue_desc[0]         (gold_queue0),
    .\gate.u_cipher.queue_desc[0]         (gate_queue0),
    .\gold.u_cipher.queue_desc[1]         (gold_queue1),
    .\gate.u_cipher.queue_desc[1]         (gate_queue1),
    .\gold.u_cipher.sector_words          (gold_sector_words),
    .\gate.u_cipher.sector_words          (gate_sector_words),
    .\gold.u_cipher.block_count           (gold_block_count),
    .\gate.u_cipher.block_count           (gate_block_count),
    .\gold.u_egress.held_4k               (gold_held_4k),
    .\gate.u_egress.held_4k               (gate_held_4k),
    .\gold.u_key_table.fmt_valid_q        (format_valid),
    .\gold.u_ingress.packet_active_q      (packet_active),
    .\gold.u_ingress.packet_discard_q     (packet_discard),
    .\gold.u_ingress.packet_config_q      (packet_config),
    .\gold.u_ingress.half_index_q         (half_index),
    .\gold.u_cipher.load_state            (load_state),
    .\gold.u_cipher.cx_first              (chunk_first),
    .\gold.u_cipher.cx_valid              (chunk_valid),
    .\gold.u_cipher.cx_last               (chunk_last),
    .\gold.u_cipher.out_chunk             (chunk_count),
    .\gold.u_cipher.out_done              (chunks_done),
    .\gold.u_cipher.queue_read            (queue_read),
    .\gold.u_cipher.queue_write           (queue_write),
    .\gold.u_cipher.queue_count           (queue_count),
    .\gold.u_egress.in_sector             (in_sector),
    .trigger                              (trigger)
  );

  // A descriptor may differ only in its size bit, and only if it is a
  // discard descriptor
  function automatic same_or_discard(input [112:0] gold, input [112:0] gate);
    same_or_discard = ((gold ^ gate) & ~SIZE_MASK) == 113'd0 &&
                      (gold[SIZE_4K] == gate[SIZE_4K] || gold[NULLPKT]);
  endfunction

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

    // Descriptors
    assert (same_or_discard(gold_current, gate_current));
    assert (same_or_discard(gold_record0, gate_record0));
    assert (same_or_discard(gold_record1, gate_record1));
    assert (same_or_discard(gold_record2, gate_record2));
    assert (same_or_discard(gold_record3, gate_record3));
    assert (same_or_discard(gold_desc, gate_desc));
    assert (same_or_discard(gold_queue0, gate_queue0));
    assert (same_or_discard(gold_queue1, gate_queue1));

    // Loader geometry: reloaded when the loader leaves idle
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
    if (queue_read ? gold_queue1[NULLPKT] : gold_queue0[NULLPKT]) begin
      assert (chunk_count == 9'd0);
      assert (!chunk_valid || chunk_last);
    end
  end

endmodule
