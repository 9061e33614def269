// ----------------------------------------------------------------------------
// oeiras_xsf.sv    XTS-AES-256 sector framer slice
// ----------------------------------------------------------------------------

module oeiras_xsf
  import xsf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Data input
  input  logic [127:0] s_data_tdata,
  input  logic [15:0]  s_data_tkeep,
  input  logic         s_data_tlast,
  input  logic [74:0]  s_data_tuser,
  input  logic         s_data_tvalid,
  output logic         s_data_tready,

  // Metadata input
  input  logic [63:0]  s_meta_tdata,
  input  logic [7:0]   s_meta_tkeep,
  input  logic         s_meta_tlast,
  input  logic         s_meta_tvalid,
  output logic         s_meta_tready,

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

  // Test access port
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic rst_n_sync;
  logic rst;

  xsf_sync u_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // Scan controls the reset straight from the pin
  assign rst = scan_mode ? ~rst_n : ~rst_n_sync;

  // The stream handshakes are masked by the synchronized reset itself, so no
  // port takes or offers a beat at the edge where the units are being reset.
  // In scan mode the units leave reset with the pin, two edges before the
  // mask opens, so the mask also closes with the pin and holds both sides of
  // each handshake. Otherwise a unit would take a beat that its port had not
  // accepted.
  logic ports_open;
  logic s_data_ready_unit;
  logic s_meta_ready_unit;
  logic m_data_valid_unit;
  logic m_meta_valid_unit;

  assign ports_open = rst_n_sync & (rst_n | ~scan_mode);

  assign s_data_tready = s_data_ready_unit & ports_open;
  assign s_meta_tready = s_meta_ready_unit & ports_open;
  assign m_data_tvalid = m_data_valid_unit & ports_open;
  assign m_meta_tvalid = m_meta_valid_unit & ports_open;

  // ==========================================================================
  // Unit connections
  // ==========================================================================

  // Format and slot lookup
  logic [2:0]   lookup_fmt;
  logic [5:0]   lookup_slot;
  logic         fmt_valid;
  logic         fmt_size_4k;
  logic [1:0]   fmt_meta_code;
  logic         fmt_out_sep;
  logic         slot_valid;
  logic         slot_enc_meta;

  // Configuration writes
  logic         cfg_fmt_we;
  logic [2:0]   cfg_fmt_index;
  logic         cfg_fmt_valid;
  logic         cfg_fmt_size_4k;
  logic [1:0]   cfg_fmt_meta_code;
  logic         cfg_fmt_out_sep;
  logic         cfg_slot_we;
  logic         cfg_slot_unload;
  logic [5:0]   cfg_slot_index;
  logic         cfg_slot_valid;
  logic         cfg_slot_enc_meta;
  logic         cfg_key_we;
  logic [511:0] cfg_key_data;

  // Data staging
  logic         bank_wr_req;
  logic [1:0]   bank_wr_bank;
  logic [7:0]   bank_wr_addr;
  logic [127:0] bank_wr_data;
  logic         bank_rd_req;
  logic [1:0]   bank_rd_bank;
  logic [7:0]   bank_rd_addr;
  logic [127:0] bank_rd_data;
  logic         bank_release;

  // Metadata ring
  logic         meta_wr_valid;
  logic [2:0]   meta_wr_index;
  logic         meta_wr_two;
  logic         meta_wr_end;
  logic         meta_wr_wide;
  logic [127:0] meta_wr_data;
  logic         meta_wr_ready;
  logic         meta_wr_pending;
  logic [6:0]   meta_free;
  logic         meta_rd_req;
  logic         meta_rd_offset;
  logic [255:0] meta_rd_data;
  logic         meta_pop;
  logic [6:0]   meta_pop_words;

  // Key read
  logic         key_rd_req;
  logic         key_rd_k2;
  logic [5:0]   key_rd_slot;
  logic [255:0] key_rd_data;

  // Descriptors
  logic         desc_valid;
  logic         desc_ready;
  desc_t        desc;
  logic         cipher_idle;

  // Chunk stream
  logic         cx_valid;
  logic         cx_ready;
  logic [127:0] cx_data;
  logic         cx_first;
  logic         cx_last;
  logic         cx_meta;
  logic         cx_half;
  desc_t        cx_desc;
  logic         egress_idle;

  // Memory test
  logic         mbist_run;
  logic         run_sync;
  logic         mbist_active;
  logic         bist_clear;
  logic         bist_ready;
  logic         drained;
  bist_t        bist256;
  bist_t        bist64;
  logic [9:0]   bist_fail;
  logic [9:0]   mbist_pass;
  logic         mbist_done;

  // ==========================================================================
  // Ingress
  // ==========================================================================

  xsf_ingress u_ingress (
    .clk               (clk),
    .rst               (rst),
    .s_data_tdata      (s_data_tdata),
    .s_data_tkeep      (s_data_tkeep),
    .s_data_tlast      (s_data_tlast),
    .s_data_tuser      (s_data_tuser),
    .s_data_tvalid     (s_data_tvalid & ports_open),
    .s_data_tready     (s_data_ready_unit),
    .s_meta_tdata      (s_meta_tdata),
    .s_meta_tkeep      (s_meta_tkeep),
    .s_meta_tlast      (s_meta_tlast),
    .s_meta_tvalid     (s_meta_tvalid & ports_open),
    .s_meta_tready     (s_meta_ready_unit),
    .lookup_fmt        (lookup_fmt),
    .lookup_slot       (lookup_slot),
    .fmt_valid         (fmt_valid),
    .fmt_size_4k       (fmt_size_4k),
    .fmt_meta_code     (fmt_meta_code),
    .fmt_out_sep       (fmt_out_sep),
    .slot_valid        (slot_valid),
    .slot_enc_meta     (slot_enc_meta),
    .cfg_fmt_we        (cfg_fmt_we),
    .cfg_fmt_index     (cfg_fmt_index),
    .cfg_fmt_valid     (cfg_fmt_valid),
    .cfg_fmt_size_4k   (cfg_fmt_size_4k),
    .cfg_fmt_meta_code (cfg_fmt_meta_code),
    .cfg_fmt_out_sep   (cfg_fmt_out_sep),
    .cfg_slot_we       (cfg_slot_we),
    .cfg_slot_unload   (cfg_slot_unload),
    .cfg_slot_index    (cfg_slot_index),
    .cfg_slot_valid    (cfg_slot_valid),
    .cfg_slot_enc_meta (cfg_slot_enc_meta),
    .cfg_key_we        (cfg_key_we),
    .cfg_key_data      (cfg_key_data),
    .bank_wr_req       (bank_wr_req),
    .bank_wr_bank      (bank_wr_bank),
    .bank_wr_addr      (bank_wr_addr),
    .bank_wr_data      (bank_wr_data),
    .bank_release      (bank_release),
    .meta_wr_valid     (meta_wr_valid),
    .meta_wr_index     (meta_wr_index),
    .meta_wr_two       (meta_wr_two),
    .meta_wr_end       (meta_wr_end),
    .meta_wr_wide      (meta_wr_wide),
    .meta_wr_data      (meta_wr_data),
    .meta_wr_ready     (meta_wr_ready),
    .meta_wr_pending   (meta_wr_pending),
    .meta_free         (meta_free),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc              (desc),
    .cipher_idle       (cipher_idle),
    .bist_req          (run_sync),
    .mbist_active      (mbist_active),
    .bist_clear        (bist_clear),
    .bist_ready        (bist_ready)
  );

  // ==========================================================================
  // Staging and key storage
  // ==========================================================================

  xsf_data_stage u_data_stage (
    .clk          (clk),
    .rst          (rst),
    .scan_mode    (scan_mode),
    .bank_wr_req  (bank_wr_req),
    .bank_wr_bank (bank_wr_bank),
    .bank_wr_addr (bank_wr_addr),
    .bank_wr_data (bank_wr_data),
    .bank_rd_req  (bank_rd_req),
    .bank_rd_bank (bank_rd_bank),
    .bank_rd_addr (bank_rd_addr),
    .bank_rd_data (bank_rd_data),
    .bist256      (bist256),
    .bist_fail    (bist_fail[5:0])
  );

  xsf_meta_stage u_meta_stage (
    .clk             (clk),
    .rst             (rst),
    .scan_mode       (scan_mode),
    .meta_wr_valid   (meta_wr_valid),
    .meta_wr_index   (meta_wr_index),
    .meta_wr_two     (meta_wr_two),
    .meta_wr_end     (meta_wr_end),
    .meta_wr_wide    (meta_wr_wide),
    .meta_wr_data    (meta_wr_data),
    .meta_wr_ready   (meta_wr_ready),
    .meta_wr_pending (meta_wr_pending),
    .meta_free       (meta_free),
    .meta_rd_req     (meta_rd_req),
    .meta_rd_offset  (meta_rd_offset),
    .meta_rd_data    (meta_rd_data),
    .meta_pop        (meta_pop),
    .meta_pop_words  (meta_pop_words),
    .bist64          (bist64),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[6])
  );

  xsf_key_table u_key_table (
    .clk               (clk),
    .rst               (rst),
    .scan_mode         (scan_mode),
    .lookup_fmt        (lookup_fmt),
    .lookup_slot       (lookup_slot),
    .fmt_valid         (fmt_valid),
    .fmt_size_4k       (fmt_size_4k),
    .fmt_meta_code     (fmt_meta_code),
    .fmt_out_sep       (fmt_out_sep),
    .slot_valid        (slot_valid),
    .slot_enc_meta     (slot_enc_meta),
    .cfg_fmt_we        (cfg_fmt_we),
    .cfg_fmt_index     (cfg_fmt_index),
    .cfg_fmt_valid     (cfg_fmt_valid),
    .cfg_fmt_size_4k   (cfg_fmt_size_4k),
    .cfg_fmt_meta_code (cfg_fmt_meta_code),
    .cfg_fmt_out_sep   (cfg_fmt_out_sep),
    .cfg_slot_we       (cfg_slot_we),
    .cfg_slot_unload   (cfg_slot_unload),
    .cfg_slot_index    (cfg_slot_index),
    .cfg_slot_valid    (cfg_slot_valid),
    .cfg_slot_enc_meta (cfg_slot_enc_meta),
    .cfg_key_we        (cfg_key_we),
    .cfg_key_data      (cfg_key_data),
    .key_rd_req        (key_rd_req),
    .key_rd_k2         (key_rd_k2),
    .key_rd_slot       (key_rd_slot),
    .key_rd_data       (key_rd_data),
    .bist64            (bist64),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[8:7])
  );

  // ==========================================================================
  // Cipher
  // ==========================================================================

  xsf_cipher u_cipher (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc           (desc),
    .bank_rd_req    (bank_rd_req),
    .bank_rd_bank   (bank_rd_bank),
    .bank_rd_addr   (bank_rd_addr),
    .bank_rd_data   (bank_rd_data),
    .bank_release   (bank_release),
    .meta_rd_req    (meta_rd_req),
    .meta_rd_offset (meta_rd_offset),
    .meta_rd_data   (meta_rd_data),
    .meta_pop       (meta_pop),
    .meta_pop_words (meta_pop_words),
    .key_rd_req     (key_rd_req),
    .key_rd_k2      (key_rd_k2),
    .key_rd_slot    (key_rd_slot),
    .key_rd_data    (key_rd_data),
    .cx_valid       (cx_valid),
    .cx_ready       (cx_ready),
    .cx_data        (cx_data),
    .cx_first       (cx_first),
    .cx_last        (cx_last),
    .cx_meta        (cx_meta),
    .cx_half        (cx_half),
    .cx_desc        (cx_desc),
    .cipher_idle    (cipher_idle)
  );

  // ==========================================================================
  // Egress
  // ==========================================================================

  xsf_egress u_egress (
    .clk           (clk),
    .rst           (rst),
    .scan_mode     (scan_mode),
    .cx_valid      (cx_valid),
    .cx_ready      (cx_ready),
    .cx_data       (cx_data),
    .cx_first      (cx_first),
    .cx_last       (cx_last),
    .cx_meta       (cx_meta),
    .cx_half       (cx_half),
    .cx_desc       (cx_desc),
    .m_data_tdata  (m_data_tdata),
    .m_data_tkeep  (m_data_tkeep),
    .m_data_tlast  (m_data_tlast),
    .m_data_tuser  (m_data_tuser),
    .m_data_tvalid (m_data_valid_unit),
    .m_data_tready (m_data_tready & ports_open),
    .m_meta_tdata  (m_meta_tdata),
    .m_meta_tkeep  (m_meta_tkeep),
    .m_meta_tlast  (m_meta_tlast),
    .m_meta_tvalid (m_meta_valid_unit),
    .m_meta_tready (m_meta_tready & ports_open),
    .egress_idle   (egress_idle),
    .bist64        (bist64),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[9])
  );

  // ==========================================================================
  // Memory test
  // ==========================================================================

  // March C- waits for closed inputs and an empty pipeline
  assign drained = bist_ready & cipher_idle & egress_idle;

  xsf_mbist u_mbist (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .run          (mbist_run),
    .drained      (drained),
    .fail         (bist_fail),
    .run_sync     (run_sync),
    .mbist_active (mbist_active),
    .bist_clear   (bist_clear),
    .bist256      (bist256),
    .bist64       (bist64),
    .pass         (mbist_pass),
    .done         (mbist_done)
  );

  xsf_tap u_tap (
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .trst_n     (trst_n),
    .scan_mode  (scan_mode),
    .tdo        (tdo),
    .mbist_run  (mbist_run),
    .mbist_done (mbist_done),
    .mbist_pass (mbist_pass)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // scan_in stays open until the chains are stitched into the netlist
  assign scan_out = '0;

endmodule
