// ----------------------------------------------------------------------------
// lemmas.v    Output check and lemmas around the ingress miter
// ----------------------------------------------------------------------------

module lemmas (
  input clk
);

  // Free inputs, shared by both copies
  (* anyseq *) wire         rst;
  (* anyseq *) wire [127:0] s_data_tdata;
  (* anyseq *) wire [15:0]  s_data_tkeep;
  (* anyseq *) wire         s_data_tlast;
  (* anyseq *) wire [74:0]  s_data_tuser;
  (* anyseq *) wire         s_data_tvalid;
  (* anyseq *) wire [63:0]  s_meta_tdata;
  (* anyseq *) wire [7:0]   s_meta_tkeep;
  (* anyseq *) wire         s_meta_tlast;
  (* anyseq *) wire         s_meta_tvalid;
  (* anyseq *) wire         fmt_valid;
  (* anyseq *) wire         fmt_size_4k;
  (* anyseq *) wire [1:0]   fmt_meta_code;
  (* anyseq *) wire         fmt_out_sep;
  (* anyseq *) wire         slot_valid;
  (* anyseq *) wire         slot_enc_meta;
  (* anyseq *) wire         bank_release;
  (* anyseq *) wire         meta_wr_ready;
  (* anyseq *) wire         meta_wr_pending;
  (* anyseq *) wire [6:0]   meta_free;
  (* anyseq *) wire         desc_ready;
  (* anyseq *) wire         cipher_idle;
  (* anyseq *) wire         bist_req;
  (* anyseq *) wire         mbist_active;
  (* anyseq *) wire         bist_clear;

  // Registers that the mutation reaches, in both copies
  wire [7:0] gold_writer_sector_q;
  wire [7:0] gate_writer_sector_q;
  wire [2:0] gold_writer_piece_q;
  wire [2:0] gate_writer_piece_q;
  wire [6:0] gold_writer_bytes_q;
  wire [6:0] gate_writer_bytes_q;
  wire       gold_writer_hole_q;
  wire       gate_writer_hole_q;
  wire       gold_stage_entry_q;
  wire       gate_stage_entry_q;
  wire [6:0] gold_stage_bytes_q;
  wire [6:0] gate_stage_bytes_q;
  wire       gold_stage_hole_q;
  wire       gate_stage_hole_q;

  // Writer state, equal in both copies
  wire       writer_active;
  wire       writer_discard;
  wire       writer_drop_q;
  wire       stage_valid_q;
  wire [2:0] outstanding_count_q;
  wire [1:0] outstanding_head_q;
  wire [1:0] outstanding_tail_q;

  wire trigger;

  miter u_miter (
    .in_clk                     (clk),
    .in_rst                     (rst),
    .in_s_data_tdata            (s_data_tdata),
    .in_s_data_tkeep            (s_data_tkeep),
    .in_s_data_tlast            (s_data_tlast),
    .in_s_data_tuser            (s_data_tuser),
    .in_s_data_tvalid           (s_data_tvalid),
    .in_s_meta_tdata            (s_meta_tdata),
    .in_s_meta_tkeep            (s_meta_tkeep),
    .in_s_meta_tlast            (s_meta_tlast),
    .in_s_meta_tvalid           (s_meta_tvalid),
    .in_fmt_valid               (fmt_valid),
    .in_fmt_size_4k             (fmt_size_4k),
    .in_fmt_meta_code           (fmt_meta_code),
    .in_fmt_out_sep             (fmt_out_sep),
    .in_slot_valid              (slot_valid),
    .in_slot_enc_meta           (slot_enc_meta),
    .in_bank_release            (bank_release),
    .in_meta_wr_ready           (meta_wr_ready),
    .in_meta_wr_pending         (meta_wr_pending),
    .in_meta_free               (meta_free),
    .in_desc_ready              (desc_ready),
    .in_cipher_idle             (cipher_idle),
    .in_bist_req                (bist_req),
    .in_mbist_active            (mbist_active),
    .in_bist_clear              (bist_clear),
    .\gold.writer_sector_q      (gold_writer_sector_q),
    .\gate.writer_sector_q      (gate_writer_sector_q),
    .\gold.writer_piece_q       (gold_writer_piece_q),
    .\gate.writer_piece_q       (gate_writer_piece_q),
    .\gold.writer_bytes_q       (gold_writer_bytes_q),
    .\gate.writer_bytes_q       (gate_writer_bytes_q),
    .\gold.writer_hole_q        (gold_writer_hole_q),
    .\gate.writer_hole_q        (gate_writer_hole_q),
    .\gold.stage_entry_q        (gold_stage_entry_q),
    .\gate.stage_entry_q        (gate_stage_entry_q),
    .\gold.stage_bytes_q        (gold_stage_bytes_q),
    .\gate.stage_bytes_q        (gate_stage_bytes_q),
    .\gold.stage_hole_q         (gold_stage_hole_q),
    .\gate.stage_hole_q         (gate_stage_hole_q),
    .\gold.writer_active        (writer_active),
    .\gold.writer_discard       (writer_discard),
    .\gold.writer_drop_q        (writer_drop_q),
    .\gold.stage_valid_q        (stage_valid_q),
    .\gold.outstanding_count_q  (outstanding_count_q),
    .\gold.outstanding_head_q   (outstanding_head_q),
    .\gold.outstanding_tail_q   (outstanding_tail_q),
    .trigger                    (trigger)
  );

  // Both copies start from the same state, all flops 0, and every input is
  // free from the first cycle on, reset included
  always @* begin
    assert (!trigger);

    // Outstanding packet queue
    assert (outstanding_count_q <= 3'd4);
    assert (outstanding_tail_q - outstanding_head_q == outstanding_count_q[1:0]);

    // The sector count may differ only while the writer drops or discards
    if (!(writer_active && (writer_drop_q || writer_discard))) begin
      assert (gold_writer_sector_q == gate_writer_sector_q);
    end

    // The other counters may differ only while the writer discards
    if (!(writer_active && writer_discard)) begin
      assert (gold_writer_piece_q == gate_writer_piece_q);
      assert (gold_writer_bytes_q == gate_writer_bytes_q);
      assert (gold_writer_hole_q == gate_writer_hole_q);
    end

    // The stage registers load in every cycle and count only when valid
    if (stage_valid_q) begin
      assert (gold_stage_entry_q == gate_stage_entry_q);
      assert (gold_stage_bytes_q == gate_stage_bytes_q);
      assert (gold_stage_hole_q == gate_stage_hole_q);
    end
  end

endmodule
