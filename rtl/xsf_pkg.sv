// ----------------------------------------------------------------------------
// xsf_pkg.sv    Shared parameters and types of the sector framer
// ----------------------------------------------------------------------------

package xsf_pkg;

  // Size
  parameter int ENGINES    = 3;
  parameter int SLOTS      = 2 * ENGINES;
  parameter int RD_LATENCY = 3;

  // Stream widths
  parameter int S_USER_W = 75;
  parameter int M_USER_W = 74;

  // Metadata size codes
  parameter logic [1:0] META_8  = 2'd0;
  parameter logic [1:0] META_16 = 2'd1;
  parameter logic [1:0] META_64 = 2'd2;

  // Sector descriptor, ingress to egress
  typedef struct packed {
    logic [63:0] lba;
    logic [5:0]  slot;
    logic [2:0]  fmt;
    logic        nullpkt;
    logic        key_valid;
    logic        enc_meta;
    logic        size_4k;
    logic [1:0]  meta_code;
    logic        out_sep;
    logic        first;
    logic        last;
    logic [1:0]  bank;
    logic [12:0] data_bytes;
    logic [6:0]  meta_bytes;
    logic        meta_entry;
    logic [6:0]  meta_drop_words;
    logic        error;
  } desc_t;

  // March C- sequencer to wrappers
  typedef struct packed {
    logic       active;
    logic       clear;
    logic       req;
    logic       we;
    logic [7:0] addr;
    logic       data;
    logic       cmp;
  } bist_t;

endpackage
