// ----------------------------------------------------------------------------
// xsf_key_table.sv    Key pairs, slot flags and format table
// ----------------------------------------------------------------------------

module xsf_key_table (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_mode,

  // Parser lookup
  input  logic [2:0]     lookup_fmt,
  input  logic [5:0]     lookup_slot,
  output logic           fmt_valid,
  output logic           fmt_size_4k,
  output logic [1:0]     fmt_meta_code,
  output logic           fmt_out_sep,
  output logic           slot_valid,
  output logic           slot_enc_meta,

  // Configuration writes
  input  logic           cfg_fmt_we,
  input  logic [2:0]     cfg_fmt_index,
  input  logic           cfg_fmt_valid,
  input  logic           cfg_fmt_size_4k,
  input  logic [1:0]     cfg_fmt_meta_code,
  input  logic           cfg_fmt_out_sep,
  input  logic           cfg_slot_we,
  input  logic           cfg_slot_unload,
  input  logic [5:0]     cfg_slot_index,
  input  logic           cfg_slot_valid,
  input  logic           cfg_slot_enc_meta,
  input  logic           cfg_key_we,
  input  logic [511:0]   cfg_key_data,

  // Cipher key read
  input  logic           key_rd_req,
  input  logic           key_rd_k2,
  input  logic [5:0]     key_rd_slot,
  output logic [255:0]   key_rd_data,

  // Memory test
  input  xsf_pkg::bist_t bist64,
  input  logic           bist_clear,
  output logic [1:0]     bist_fail
);

  // --------------------------------------------------------------------------
  // Slot flags and format table
  // --------------------------------------------------------------------------

  logic [63:0] slot_valid_q;
  logic [63:0] slot_enc_meta_q;
  logic [7:0]  fmt_valid_q;
  logic [7:0]  fmt_size_4k_q;
  logic [1:0]  fmt_meta_code_q [8];
  logic [7:0]  fmt_out_sep_q;

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      slot_valid_q    <= '0;
      slot_enc_meta_q <= '0;
    end else if (cfg_slot_we) begin
      slot_valid_q[cfg_slot_index]    <= cfg_slot_valid;
      slot_enc_meta_q[cfg_slot_index] <= cfg_slot_enc_meta;
    end else if (cfg_slot_unload) begin
      slot_valid_q[cfg_slot_index] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      fmt_valid_q   <= '0;
      fmt_size_4k_q <= '0;
      fmt_out_sep_q <= '0;
      for (int i = 0; i < 8; i++) begin
        fmt_meta_code_q[i] <= 2'd0;
      end
    end else if (cfg_fmt_we) begin
      fmt_valid_q[cfg_fmt_index]     <= cfg_fmt_valid;
      fmt_size_4k_q[cfg_fmt_index]   <= cfg_fmt_size_4k;
      fmt_meta_code_q[cfg_fmt_index] <= cfg_fmt_meta_code;
      fmt_out_sep_q[cfg_fmt_index]   <= cfg_fmt_out_sep;
    end
  end

  // Lookup
  assign fmt_valid     = fmt_valid_q[lookup_fmt];
  assign fmt_size_4k   = fmt_size_4k_q[lookup_fmt];
  assign fmt_meta_code = fmt_meta_code_q[lookup_fmt];
  assign fmt_out_sep   = fmt_out_sep_q[lookup_fmt];
  assign slot_valid    = slot_valid_q[lookup_slot];
  assign slot_enc_meta = slot_enc_meta_q[lookup_slot];

  // --------------------------------------------------------------------------
  // Key memories
  // --------------------------------------------------------------------------

  logic         k1_req;
  logic         k2_req;
  logic [5:0]   key_addr;
  logic [255:0] k1_rdata;
  logic [255:0] k2_rdata;
  logic [xsf_pkg::RD_LATENCY-1:0] k2_select_q;

  // The key write takes the port without arbitration because configuration
  // is applied only with the cipher idle.
  assign k1_req   = cfg_key_we || (key_rd_req && !key_rd_k2);
  assign k2_req   = cfg_key_we || (key_rd_req && key_rd_k2);
  assign key_addr = cfg_key_we ? cfg_slot_index : key_rd_slot;

  xsf_sram_64x256 u_k1 (
    .clk       (clk),
    .rst       (rst),
    .scan_mode (scan_mode),
    .req       (k1_req),
    .we        (cfg_key_we),
    .addr      (key_addr),
    .wdata     (cfg_key_data[255:0]),
    .rdata     (k1_rdata),
    .bist      (bist64),
    .bist_fail (bist_fail[0])
  );

  xsf_sram_64x256 u_k2 (
    .clk       (clk),
    .rst       (rst),
    .scan_mode (scan_mode),
    .req       (k2_req),
    .we        (cfg_key_we),
    .addr      (key_addr),
    .wdata     (cfg_key_data[511:256]),
    .rdata     (k2_rdata),
    .bist      (bist64),
    .bist_fail (bist_fail[1])
  );

  // Read select
  always_ff @(posedge clk) begin
    k2_select_q <= {k2_select_q[xsf_pkg::RD_LATENCY-2:0], key_rd_k2};
  end

  assign key_rd_data = k2_select_q[xsf_pkg::RD_LATENCY-1] ? k2_rdata : k1_rdata;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(cfg_key_we && key_rd_req));
    end
  end

endmodule
