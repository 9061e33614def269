// ----------------------------------------------------------------------------
// xsf_ingress.sv    Input streams, packet parser and descriptor queue
// ----------------------------------------------------------------------------

module xsf_ingress (
  input  logic                         clk,
  input  logic                         rst,

  // Data input stream
  input  logic [127:0]                 s_data_tdata,
  input  logic [15:0]                  s_data_tkeep,
  input  logic                         s_data_tlast,
  input  logic [xsf_pkg::S_USER_W-1:0] s_data_tuser,
  input  logic                         s_data_tvalid,
  output logic                         s_data_tready,

  // Metadata input stream
  input  logic [63:0]                  s_meta_tdata,
  input  logic [7:0]                   s_meta_tkeep,
  input  logic                         s_meta_tlast,
  input  logic                         s_meta_tvalid,
  output logic                         s_meta_tready,

  // Format and slot lookup
  output logic [2:0]                   lookup_fmt,
  output logic [5:0]                   lookup_slot,
  input  logic                         fmt_valid,
  input  logic                         fmt_size_4k,
  input  logic [1:0]                   fmt_meta_code,
  input  logic                         fmt_out_sep,
  input  logic                         slot_valid,
  input  logic                         slot_enc_meta,

  // Configuration writes
  output logic                         cfg_fmt_we,
  output logic [2:0]                   cfg_fmt_index,
  output logic                         cfg_fmt_valid,
  output logic                         cfg_fmt_size_4k,
  output logic [1:0]                   cfg_fmt_meta_code,
  output logic                         cfg_fmt_out_sep,
  output logic                         cfg_slot_we,
  output logic                         cfg_slot_unload,
  output logic [5:0]                   cfg_slot_index,
  output logic                         cfg_slot_valid,
  output logic                         cfg_slot_enc_meta,
  output logic                         cfg_key_we,
  output logic [511:0]                 cfg_key_data,

  // Data staging writes
  output logic                         bank_wr_req,
  output logic [1:0]                   bank_wr_bank,
  output logic [7:0]                   bank_wr_addr,
  output logic [127:0]                 bank_wr_data,
  input  logic                         bank_release,

  // Metadata ring writes
  output logic                         meta_wr_valid,
  output logic [2:0]                   meta_wr_index,
  output logic                         meta_wr_two,
  output logic                         meta_wr_end,
  output logic                         meta_wr_wide,
  output logic [127:0]                 meta_wr_data,
  input  logic                         meta_wr_ready,
  input  logic                         meta_wr_pending,
  input  logic [6:0]                   meta_free,

  // Sector descriptors
  output logic                         desc_valid,
  input  logic                         desc_ready,
  output xsf_pkg::desc_t               desc,
  input  logic                         cipher_idle,

  // Memory test handshake
  input  logic                         bist_req,
  input  logic                         mbist_active,
  input  logic                         bist_clear,
  output logic                         bist_ready
);

  localparam int RECORDS = 4;
  localparam int PACKETS = 4;
  localparam int ITEMS   = 32;

  // --------------------------------------------------------------------------
  // Data skid buffer
  // --------------------------------------------------------------------------

  logic [219:0] data_entry0_q;
  logic [219:0] data_entry1_q;
  logic [1:0]   data_count_q;
  logic [1:0]   data_count_next;
  logic         data_accept;
  logic         data_take;
  logic         data_ready_q;
  logic         data_in_packet_q;
  logic         data_in_packet_next;
  logic         data_close;
  logic [219:0] data_input;

  assign data_input  = {s_data_tuser, s_data_tlast, s_data_tkeep, s_data_tdata};
  assign data_accept = s_data_tvalid && data_ready_q;

  always_comb begin
    data_count_next = data_count_q;
    if (data_accept && !data_take) begin
      data_count_next = data_count_q + 2'd1;
    end else if (data_take && !data_accept) begin
      data_count_next = data_count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (data_accept && (data_count_q == 2'd0 || (data_count_q == 2'd1 && data_take))) begin
      data_entry0_q <= data_input;
    end else if (data_take) begin
      data_entry0_q <= data_entry1_q;
    end
    if (data_accept && (data_count_q == 2'd2 || (data_count_q == 2'd1 && !data_take))) begin
      data_entry1_q <= data_input;
    end
  end

  // Closing for memory test happens only between packets
  assign data_in_packet_next = data_accept ? !s_data_tlast : data_in_packet_q;
  assign data_close          = mbist_active || (bist_req && !data_in_packet_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      data_count_q     <= 2'd0;
      data_ready_q     <= 1'b0;
      data_in_packet_q <= 1'b0;
    end else begin
      data_count_q     <= data_count_next;
      data_ready_q     <= data_count_next != 2'd2 && !data_close;
      data_in_packet_q <= data_in_packet_next;
    end
  end

  assign s_data_tready = data_ready_q;

  // --------------------------------------------------------------------------
  // Metadata skid buffer
  // --------------------------------------------------------------------------

  logic [72:0] meta_entry0_q;
  logic [72:0] meta_entry1_q;
  logic [1:0]  meta_count_q;
  logic [1:0]  meta_count_next;
  logic        meta_accept;
  logic        meta_take;
  logic        meta_ready_q;
  logic        meta_close;
  logic [72:0] meta_input;

  assign meta_input  = {s_meta_tlast, s_meta_tkeep, s_meta_tdata};
  assign meta_accept = s_meta_tvalid && meta_ready_q;

  always_comb begin
    meta_count_next = meta_count_q;
    if (meta_accept && !meta_take) begin
      meta_count_next = meta_count_q + 2'd1;
    end else if (meta_take && !meta_accept) begin
      meta_count_next = meta_count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (meta_accept && (meta_count_q == 2'd0 || (meta_count_q == 2'd1 && meta_take))) begin
      meta_entry0_q <= meta_input;
    end else if (meta_take) begin
      meta_entry0_q <= meta_entry1_q;
    end
    if (meta_accept && (meta_count_q == 2'd2 || (meta_count_q == 2'd1 && !meta_take))) begin
      meta_entry1_q <= meta_input;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_count_q <= 2'd0;
      meta_ready_q <= 1'b0;
    end else begin
      meta_count_q <= meta_count_next;
      meta_ready_q <= meta_count_next != 2'd2 && !meta_close;
    end
  end

  assign s_meta_tready = meta_ready_q;

  // --------------------------------------------------------------------------
  // Head beat decode
  // --------------------------------------------------------------------------

  logic         head_valid;
  logic [127:0] head_data;
  logic [15:0]  head_keep;
  logic         head_last;
  logic [74:0]  head_user;
  logic [127:0] head_masked;
  logic [4:0]   keep_length;
  logic [15:0]  keep_expected;
  logic [15:0]  hole_bits;
  logic         lo_present;
  logic         hi_present;
  logic [12:0]  lo_bytes;
  logic [12:0]  hi_bytes;
  logic         lo_hole;
  logic         hi_hole;
  logic         empty_last;

  assign head_valid = data_count_q != 2'd0;
  assign {head_user, head_last, head_keep, head_data} = data_entry0_q;

  always_comb begin
    keep_length = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (head_keep[i]) begin
        keep_length = 5'(i + 1);
      end
    end
    for (int i = 0; i < 16; i++) begin
      keep_expected[i]     = !head_last || 5'(i) < keep_length;
      head_masked[8*i +: 8] = head_keep[i] ? head_data[8*i +: 8] : 8'd0;
    end
  end

  assign hole_bits  = keep_expected & ~head_keep;
  assign lo_hole    = |hole_bits[7:0];
  assign hi_hole    = |hole_bits[15:8];
  assign lo_present = !head_last || keep_length != 5'd0;
  assign hi_present = !head_last || keep_length > 5'd8;
  assign lo_bytes   = (!head_last || keep_length >= 5'd8) ? 13'd8 : 13'(keep_length);
  assign hi_bytes   = !head_last ? 13'd8 : (keep_length > 5'd8 ? 13'(keep_length - 5'd8) : 13'd0);
  assign empty_last = head_last && keep_length == 5'd0;

  assign lookup_fmt  = head_user[72:70];
  assign lookup_slot = head_user[69:64];

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------

  logic        packet_active_q;
  logic        packet_config_q;
  logic        packet_discard_q;
  logic        packet_separated_q;
  logic        packet_size_4k_q;
  logic [1:0]  packet_meta_code_q;
  logic        packet_out_sep_q;
  logic        packet_key_valid_q;
  logic        packet_enc_meta_q;
  logic [2:0]  packet_fmt_q;
  logic [5:0]  packet_slot_q;
  logic [63:0] sector_lba_q;
  logic [9:0]  half_index_q;
  logic [63:0] held_q;
  logic [7:0]  held_addr_q;
  logic [1:0]  held_bank_q;
  logic        finish_q;
  logic        finish_flush_q;
  logic [1:0]  bank_next_q;
  logic [1:0]  bank_free_q;

  xsf_pkg::desc_t current_q;
  logic           current_sep_q;

  // --------------------------------------------------------------------------
  // Sector geometry
  // --------------------------------------------------------------------------

  logic       first_beat;
  logic [9:0] data_halves;
  logic [9:0] meta_halves;
  logic [9:0] last_half;
  logic [9:0] position;
  logic [9:0] position_next;
  logic       lo_final;
  logic       hi_final;
  logic       lo_is_data;
  logic       hi_is_data;
  logic       new_at_lo;
  logic       new_at_hi;

  assign first_beat    = !packet_active_q;
  assign data_halves   = packet_size_4k_q ? 10'd512 : 10'd64;
  assign meta_halves   = packet_separated_q ? 10'd0 :
                         packet_meta_code_q == xsf_pkg::META_8  ? 10'd1 :
                         packet_meta_code_q == xsf_pkg::META_16 ? 10'd2 : 10'd8;
  assign last_half     = data_halves + meta_halves - 10'd1;
  assign position      = first_beat ? 10'd0 : half_index_q;
  assign position_next = position + 10'd1;

  // The first beat of any format holds data halves 0 and 1 only
  assign lo_final   = !first_beat && position == last_half;
  assign hi_final   = !first_beat && !lo_final && position_next == last_half;
  assign lo_is_data = first_beat || position < data_halves;
  assign hi_is_data = first_beat || lo_final || position_next < data_halves;
  assign new_at_lo  = position == 10'd0 && (first_beat || lo_present);
  assign new_at_hi  = lo_final && hi_present;

  // --------------------------------------------------------------------------
  // Sector records
  // --------------------------------------------------------------------------

  xsf_pkg::desc_t fresh;
  xsf_pkg::desc_t lo_record;
  xsf_pkg::desc_t hi_record;
  xsf_pkg::desc_t final_record;
  logic           fresh_sep;

  // New sector
  always_comb begin
    fresh = '0;
    if (first_beat) begin
      fresh.lba       = head_user[63:0];
      fresh.slot      = head_user[69:64];
      fresh.fmt       = head_user[72:70];
      fresh.nullpkt   = !fmt_valid;
      fresh.key_valid = slot_valid;
      fresh.enc_meta  = slot_enc_meta;
      fresh.size_4k   = fmt_size_4k;
      fresh.meta_code = fmt_meta_code;
      fresh.out_sep   = fmt_out_sep;
      fresh.first     = 1'b1;
      fresh_sep       = head_user[73];
    end else begin
      fresh.lba       = sector_lba_q + 64'd1;
      fresh.slot      = packet_slot_q;
      fresh.fmt       = packet_fmt_q;
      fresh.key_valid = packet_key_valid_q;
      fresh.enc_meta  = packet_enc_meta_q;
      fresh.size_4k   = packet_size_4k_q;
      fresh.meta_code = packet_meta_code_q;
      fresh.out_sep   = packet_out_sep_q;
      fresh_sep       = packet_separated_q;
    end
    if (!fresh.nullpkt) begin
      fresh.bank = bank_next_q;
    end
  end

  // Halves of the beat
  always_comb begin
    lo_record = new_at_lo ? fresh : current_q;
    if (lo_present) begin
      if (lo_is_data) begin
        lo_record.data_bytes = lo_record.data_bytes + lo_bytes;
      end else begin
        lo_record.meta_bytes = lo_record.meta_bytes + 7'(lo_bytes);
      end
      lo_record.error = lo_record.error || lo_hole;
    end
    if (!lo_is_data && (lo_present || head_last)) begin
      lo_record.meta_entry = 1'b1;
    end
    if (empty_last) begin
      lo_record.error = 1'b1;
    end

    hi_record = new_at_hi ? fresh : lo_record;
    if (hi_present) begin
      if (hi_is_data) begin
        hi_record.data_bytes = hi_record.data_bytes + hi_bytes;
      end else begin
        hi_record.meta_bytes = hi_record.meta_bytes + 7'(hi_bytes);
        hi_record.meta_entry = 1'b1;
      end
      hi_record.error = hi_record.error || hi_hole;
    end

    final_record      = hi_record;
    final_record.last = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Beat routing
  // --------------------------------------------------------------------------

  logic         write_word;
  logic [127:0] write_data;
  logic         hold_hi;
  logic [7:0]   hold_addr;
  logic         need_flush;
  logic         push_previous;
  logic         defer_final;
  logic         meta_lo_piece;
  logic         meta_hi_piece;
  logic         meta_send;
  logic [2:0]   meta_first_index;
  logic [2:0]   meta_last_index;
  logic         meta_send_end;
  logic         meta_open;
  logic         meta_wide;
  logic         meta_ok;
  logic         bank_ok;
  logic [2:0]   record_need;
  logic         record_ok;
  logic         admit_ok;
  logic         normal_ok;

  // Bank words
  assign write_word = lo_is_data && (lo_present || position[0]) && !(first_beat && fresh.nullpkt);
  assign write_data = position[0] ? {head_masked[63:0], held_q} : head_masked;
  assign hold_hi    = hi_is_data && hi_present && (position[0] || new_at_hi);
  assign hold_addr  = new_at_hi ? 8'd0 : position_next[8:1];
  assign need_flush = head_last && hold_hi;

  // Records pushed by this beat
  assign push_previous = (position == 10'd0 && !first_beat && lo_present) || new_at_hi;
  assign defer_final   = head_last && (push_previous || need_flush);
  assign record_need   = {2'd0, push_previous} + {2'd0, head_last};

  // Metadata pieces of an interleaved sector. An empty last beat still sends
  // one zero piece, so an open entry is always closed.
  assign meta_lo_piece    = !lo_is_data && (lo_present || head_last);
  assign meta_hi_piece    = !hi_is_data && hi_present;
  assign meta_send        = meta_lo_piece || meta_hi_piece;
  assign meta_first_index = meta_lo_piece ? position[2:0] : position_next[2:0];
  assign meta_last_index  = (meta_lo_piece && meta_hi_piece) ? position_next[2:0] : meta_first_index;
  assign meta_send_end    = {7'd0, meta_last_index} == meta_halves - 10'd1 || head_last;
  assign meta_open        = meta_first_index == 3'd0;
  assign meta_wide        = packet_meta_code_q == xsf_pkg::META_64;

  assign meta_ok = !meta_send || (meta_wr_ready && (!meta_open || meta_free >= (meta_wide ? 7'd2 : 7'd1)));

  // Resources
  logic [2:0] record_count_q;
  logic [2:0] outstanding_count_q;
  logic       cfg_busy_q;

  assign bank_ok   = !(new_at_lo || new_at_hi) || bank_free_q != 2'd0;
  assign record_ok = {1'b0, record_count_q} + {1'b0, record_need} <= 4'(RECORDS);
  assign admit_ok  = !first_beat || (!cfg_busy_q && (head_user[73] ? outstanding_count_q != 3'(PACKETS)
                                                                    : outstanding_count_q == 3'd0));
  assign normal_ok = bank_ok && record_ok && meta_ok && admit_ok;

  // --------------------------------------------------------------------------
  // Beat acceptance
  // --------------------------------------------------------------------------

  logic config_start_ok;
  logic desc_valid_q;
  logic build_drain_q;
  logic desc_popped_q;
  logic take_normal;
  logic take_discard;
  logic take_config;
  logic [2:0] record_head_q;
  logic [2:0] record_tail_q;

  // A configuration packet waits until every earlier sector has left the
  // cipher. The cycle after a descriptor is taken is skipped as well, because
  // cipher_idle may fall one cycle late.
  assign config_start_ok = record_count_q == 3'd0 && !desc_valid_q && !build_drain_q && !desc_popped_q &&
                           cipher_idle && !cfg_busy_q;

  always_comb begin
    take_normal  = 1'b0;
    take_discard = 1'b0;
    take_config  = 1'b0;
    if (head_valid && !finish_q) begin
      if (first_beat) begin
        if (head_user[74]) begin
          take_config = config_start_ok;
        end else begin
          take_normal = normal_ok;
        end
      end else if (packet_config_q) begin
        take_config = 1'b1;
      end else if (packet_discard_q) begin
        take_discard = !head_last || record_count_q != 3'(RECORDS);
      end else begin
        take_normal = normal_ok;
      end
    end
  end

  assign data_take = take_normal || take_discard || take_config;

  // --------------------------------------------------------------------------
  // Parser registers
  // --------------------------------------------------------------------------

  logic           record_push;
  xsf_pkg::desc_t record_push_value;
  logic           record_push_sep;
  logic           bank_allocate;
  logic           first_discard;

  assign first_discard = first_beat && fresh.nullpkt;
  assign bank_allocate = take_normal && (new_at_lo || new_at_hi) && !first_discard;

  always_comb begin
    record_push       = 1'b0;
    record_push_value = current_q;
    record_push_sep   = current_sep_q;
    if (finish_q) begin
      record_push = 1'b1;
    end else if (take_normal) begin
      if (push_previous) begin
        record_push       = 1'b1;
        record_push_value = new_at_hi ? lo_record : current_q;
      end else if (head_last && !defer_final) begin
        record_push       = 1'b1;
        record_push_value = final_record;
        record_push_sep   = fresh_sep;
      end
      if (first_discard && head_last) begin
        record_push_value = fresh;
        record_push_value.last = 1'b1;
      end
    end else if (take_discard && head_last) begin
      record_push            = 1'b1;
      record_push_value.last = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      packet_active_q  <= 1'b0;
      packet_config_q  <= 1'b0;
      packet_discard_q <= 1'b0;
      half_index_q     <= 10'd0;
      finish_q         <= 1'b0;
      finish_flush_q   <= 1'b0;
      bank_next_q      <= 2'd0;
      bank_free_q      <= 2'd3;
    end else begin
      finish_q       <= take_normal && defer_final;
      finish_flush_q <= take_normal && need_flush;

      if (take_config && first_beat) begin
        packet_active_q <= !head_last;
        packet_config_q <= !head_last;
      end else if (take_config && head_last) begin
        packet_active_q <= 1'b0;
        packet_config_q <= 1'b0;
      end

      if (take_discard && head_last) begin
        packet_active_q  <= 1'b0;
        packet_discard_q <= 1'b0;
      end

      if (take_normal) begin
        packet_active_q  <= !head_last;
        if (first_beat) begin
          packet_discard_q <= fresh.nullpkt && !head_last;
        end
        if (head_last) begin
          half_index_q <= 10'd0;
        end else if (new_at_hi) begin
          half_index_q <= 10'd1;
        end else if (hi_final) begin
          half_index_q <= 10'd0;
        end else begin
          half_index_q <= position + 10'd2;
        end
      end

      // Bank rotation
      if (bank_allocate) begin
        bank_next_q <= bank_next_q == 2'd2 ? 2'd0 : bank_next_q + 2'd1;
      end
      bank_free_q <= bank_free_q - {1'b0, bank_allocate} + {1'b0, bank_release};
    end
  end

  always_ff @(posedge clk) begin
    if (take_normal) begin
      if (first_beat) begin
        packet_separated_q <= head_user[73];
        packet_size_4k_q   <= fmt_size_4k;
        packet_meta_code_q <= fmt_meta_code;
        packet_out_sep_q   <= fmt_out_sep;
        packet_key_valid_q <= slot_valid;
        packet_enc_meta_q  <= fresh.enc_meta;
        packet_fmt_q       <= head_user[72:70];
        packet_slot_q      <= head_user[69:64];
      end
      if (new_at_lo || new_at_hi) begin
        sector_lba_q <= fresh.lba;
      end
      current_q     <= head_last ? final_record : hi_record;
      current_sep_q <= fresh_sep;
      if (first_discard) begin
        current_q <= fresh;
      end
      if (hold_hi) begin
        held_q      <= head_masked[127:64];
        held_addr_q <= hold_addr;
        held_bank_q <= hi_record.bank;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Staging bank writes
  // --------------------------------------------------------------------------

  logic         bank_wr_req_q;
  logic [1:0]   bank_wr_bank_q;
  logic [7:0]   bank_wr_addr_q;
  logic [127:0] bank_wr_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_wr_req_q <= 1'b0;
    end else begin
      bank_wr_req_q <= (take_normal && write_word) || (finish_q && finish_flush_q);
    end
  end

  // Flush of a lone first half left at the end of a packet
  always_ff @(posedge clk) begin
    if (finish_q) begin
      bank_wr_bank_q <= held_bank_q;
      bank_wr_addr_q <= held_addr_q;
      bank_wr_data_q <= {64'd0, held_q};
    end else begin
      bank_wr_bank_q <= lo_record.bank;
      bank_wr_addr_q <= position[8:1];
      bank_wr_data_q <= write_data;
    end
  end

  assign bank_wr_req  = bank_wr_req_q;
  assign bank_wr_bank = bank_wr_bank_q;
  assign bank_wr_addr = bank_wr_addr_q;
  assign bank_wr_data = bank_wr_data_q;

  // --------------------------------------------------------------------------
  // Record queue
  // --------------------------------------------------------------------------

  xsf_pkg::desc_t record_q [RECORDS];
  logic           record_sep_q [RECORDS];
  logic           record_pop;
  xsf_pkg::desc_t head_record;
  logic           head_record_sep;

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      record_head_q  <= 3'd0;
      record_tail_q  <= 3'd0;
      record_count_q <= 3'd0;
    end else begin
      if (record_push) begin
        record_tail_q <= record_tail_q + 3'd1;
      end
      if (record_pop) begin
        record_head_q <= record_head_q + 3'd1;
      end
      record_count_q <= record_count_q + {2'd0, record_push} - {2'd0, record_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (record_push) begin
      record_q[record_tail_q[1:0]]     <= record_push_value;
      record_sep_q[record_tail_q[1:0]] <= record_push_sep;
    end
  end

  assign head_record     = record_q[record_head_q[1:0]];
  assign head_record_sep = record_sep_q[record_head_q[1:0]];

  // --------------------------------------------------------------------------
  // Outstanding separated packets
  // --------------------------------------------------------------------------

  logic       outstanding_discard_q [PACKETS];
  logic [1:0] outstanding_code_q    [PACKETS];
  logic       outstanding_known_q   [PACKETS];
  logic [7:0] outstanding_sectors_q [PACKETS];
  logic [1:0] outstanding_head_q;
  logic [1:0] outstanding_tail_q;
  logic [1:0] outstanding_young;
  logic       outstanding_push;
  logic       outstanding_pop;

  assign outstanding_push  = take_normal && first_beat && head_user[73];
  assign outstanding_young = outstanding_tail_q - 2'd1;

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      outstanding_head_q  <= 2'd0;
      outstanding_tail_q  <= 2'd0;
      outstanding_count_q <= 3'd0;
    end else begin
      if (outstanding_push) begin
        outstanding_tail_q <= outstanding_tail_q + 2'd1;
      end
      if (outstanding_pop) begin
        outstanding_head_q <= outstanding_head_q + 2'd1;
      end
      outstanding_count_q <= outstanding_count_q + {2'd0, outstanding_push} - {2'd0, outstanding_pop};
    end
  end

  // The sector count is kept modulo 256. Its signed difference to the writer's
  // count is exact because the writer is never more than 64 sectors ahead or
  // 4 behind.
  always_ff @(posedge clk) begin
    if (outstanding_push) begin
      outstanding_discard_q[outstanding_tail_q] <= fresh.nullpkt;
      outstanding_code_q[outstanding_tail_q]    <= fmt_meta_code;
      outstanding_known_q[outstanding_tail_q]   <= head_last;
      outstanding_sectors_q[outstanding_tail_q] <= 8'd1;
    end else if (take_normal && packet_separated_q && !first_beat) begin
      if (new_at_lo) begin
        outstanding_sectors_q[outstanding_young] <= outstanding_sectors_q[outstanding_young] + 8'd1;
      end
      if (head_last) begin
        outstanding_known_q[outstanding_young] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Metadata writer
  // --------------------------------------------------------------------------

  logic        meta_head_valid;
  logic [63:0] meta_head_data;
  logic [7:0]  meta_head_keep;
  logic        meta_head_last;
  logic [63:0] meta_head_masked;
  logic [3:0]  meta_keep_length;
  logic [7:0]  meta_keep_expected;
  logic        meta_head_hole;
  logic [6:0]  meta_head_bytes;

  assign meta_head_valid = meta_count_q != 2'd0;
  assign {meta_head_last, meta_head_keep, meta_head_data} = meta_entry0_q;

  always_comb begin
    meta_keep_length = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (meta_head_keep[i]) begin
        meta_keep_length = 4'(i + 1);
      end
    end
    for (int i = 0; i < 8; i++) begin
      meta_keep_expected[i]      = !meta_head_last || 4'(i) < meta_keep_length;
      meta_head_masked[8*i +: 8] = meta_head_keep[i] ? meta_head_data[8*i +: 8] : 8'd0;
    end
  end

  assign meta_head_hole  = |(meta_keep_expected & ~meta_head_keep) || (meta_head_last && meta_keep_length == 4'd0);
  assign meta_head_bytes = meta_head_last ? 7'(meta_keep_length) : 7'd8;

  logic [7:0] writer_sector_q;
  logic [2:0] writer_piece_q;
  logic [6:0] writer_bytes_q;
  logic       writer_hole_q;
  logic       writer_drop_q;
  logic       writer_active;
  logic       writer_discard;
  logic [1:0] writer_code;
  logic       writer_wide;
  logic [2:0] writer_last_piece;
  logic [7:0] writer_lead;
  logic       writer_surplus;
  logic       writer_dropping;
  logic       writer_end;
  logic       writer_space_ok;
  logic       writer_item_ok;
  logic       writer_send;
  logic       writer_item;
  logic [5:0] item_count_q;
  logic       stage_valid_q;

  assign writer_active     = outstanding_count_q != 3'd0;
  assign writer_discard    = outstanding_discard_q[outstanding_head_q];
  assign writer_code       = outstanding_code_q[outstanding_head_q];
  assign writer_wide       = writer_code == xsf_pkg::META_64;
  assign writer_last_piece = writer_code == xsf_pkg::META_8  ? 3'd0 :
                             writer_code == xsf_pkg::META_16 ? 3'd1 : 3'd7;
  assign writer_lead       = writer_sector_q - outstanding_sectors_q[outstanding_head_q];
  assign writer_surplus    = writer_piece_q == 3'd0 && outstanding_known_q[outstanding_head_q] && writer_lead < 8'd128;
  assign writer_dropping   = writer_drop_q || writer_surplus;
  assign writer_end        = writer_piece_q == writer_last_piece || meta_head_last;
  assign writer_space_ok   = writer_piece_q != 3'd0 || meta_free >= (writer_wide ? 7'd2 : 7'd1);
  assign writer_item_ok    = {1'b0, item_count_q} + {6'd0, stage_valid_q} < 7'(ITEMS);

  always_comb begin
    meta_take   = 1'b0;
    writer_send = 1'b0;
    writer_item = 1'b0;
    if (writer_active && meta_head_valid) begin
      if (writer_discard) begin
        meta_take = 1'b1;
      end else if (writer_dropping) begin
        meta_take   = !meta_head_last || writer_item_ok;
        writer_item = meta_head_last;
      end else begin
        meta_take   = meta_wr_ready && writer_space_ok && (!writer_end || writer_item_ok);
        writer_send = meta_take;
        writer_item = writer_end;
      end
    end
  end

  assign outstanding_pop = meta_take && meta_head_last;

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      writer_sector_q <= 8'd0;
      writer_piece_q  <= 3'd0;
      writer_bytes_q  <= 7'd0;
      writer_hole_q   <= 1'b0;
      writer_drop_q   <= 1'b0;
    end else if (meta_take) begin
      if (meta_head_last) begin
        writer_sector_q <= 8'd0;
        writer_piece_q  <= 3'd0;
        writer_bytes_q  <= 7'd0;
        writer_hole_q   <= 1'b0;
        writer_drop_q   <= 1'b0;
      end else if (writer_dropping) begin
        writer_drop_q <= !writer_discard;
      end else if (writer_end) begin
        writer_sector_q <= writer_sector_q + 8'd1;
        writer_piece_q  <= 3'd0;
        writer_bytes_q  <= 7'd0;
        writer_hole_q   <= 1'b0;
      end else begin
        writer_piece_q <= writer_piece_q + 3'd1;
        writer_bytes_q <= writer_bytes_q + meta_head_bytes;
        writer_hole_q  <= writer_hole_q || meta_head_hole;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring write register
  // --------------------------------------------------------------------------

  logic         meta_wr_valid_q;
  logic [2:0]   meta_wr_index_q;
  logic         meta_wr_two_q;
  logic         meta_wr_end_q;
  logic         meta_wr_wide_q;
  logic [127:0] meta_wr_data_q;
  logic         splitter_send;

  // Interleaved packets are admitted only with no separated packet
  // outstanding, which leaves one writer at a time.
  assign splitter_send = take_normal && meta_send;

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      meta_wr_valid_q <= 1'b0;
    end else begin
      meta_wr_valid_q <= splitter_send || writer_send;
    end
  end

  always_ff @(posedge clk) begin
    if (writer_send) begin
      meta_wr_index_q <= writer_piece_q;
      meta_wr_two_q   <= 1'b0;
      meta_wr_end_q   <= writer_end;
      meta_wr_wide_q  <= writer_wide;
      meta_wr_data_q  <= {64'd0, meta_head_masked};
    end else begin
      meta_wr_index_q <= meta_first_index;
      meta_wr_two_q   <= meta_lo_piece && meta_hi_piece;
      meta_wr_end_q   <= meta_send_end;
      meta_wr_wide_q  <= meta_wide;
      meta_wr_data_q  <= meta_lo_piece ? head_masked : {64'd0, head_masked[127:64]};
    end
  end

  assign meta_wr_valid = meta_wr_valid_q;
  assign meta_wr_index = meta_wr_index_q;
  assign meta_wr_two   = meta_wr_two_q;
  assign meta_wr_end   = meta_wr_end_q;
  assign meta_wr_wide  = meta_wr_wide_q;
  assign meta_wr_data  = meta_wr_data_q;

  // --------------------------------------------------------------------------
  // Metadata results
  // --------------------------------------------------------------------------

  // One item per entry of a separated packet, in ring order, plus one empty
  // item for a packet whose surplus metadata was dropped unwritten. It is
  // queued in step with the ring write so that a descriptor never overtakes
  // its entry.
  logic       stage_entry_q;
  logic [6:0] stage_bytes_q;
  logic       stage_hole_q;
  logic       stage_end_q;

  logic       item_entry_q [ITEMS];
  logic [6:0] item_bytes_q [ITEMS];
  logic       item_hole_q  [ITEMS];
  logic       item_end_q   [ITEMS];
  logic [4:0] item_head_q;
  logic [4:0] item_tail_q;
  logic       item_pop;
  logic       item_valid;

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= meta_take && writer_item;
    end
  end

  always_ff @(posedge clk) begin
    stage_entry_q <= !writer_dropping;
    stage_bytes_q <= writer_dropping ? 7'd0 : writer_bytes_q + meta_head_bytes;
    stage_hole_q  <= writer_hole_q || meta_head_hole;
    stage_end_q   <= meta_head_last;
  end

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      item_head_q  <= 5'd0;
      item_tail_q  <= 5'd0;
      item_count_q <= 6'd0;
    end else begin
      if (stage_valid_q) begin
        item_tail_q <= item_tail_q + 5'd1;
      end
      if (item_pop) begin
        item_head_q <= item_head_q + 5'd1;
      end
      item_count_q <= item_count_q + {5'd0, stage_valid_q} - {5'd0, item_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q) begin
      item_entry_q[item_tail_q] <= stage_entry_q;
      item_bytes_q[item_tail_q] <= stage_bytes_q;
      item_hole_q[item_tail_q]  <= stage_hole_q;
      item_end_q[item_tail_q]   <= stage_end_q;
    end
  end

  assign item_valid = item_count_q != 6'd0;

  // --------------------------------------------------------------------------
  // Descriptor builder
  // --------------------------------------------------------------------------

  logic           build_meta_ended_q;
  xsf_pkg::desc_t desc_q;
  xsf_pkg::desc_t build_value;
  logic           build_load;
  logic           build_push;
  logic           build_start_drain;
  logic           build_set_ended;
  logic           build_clear_ended;
  logic           head_ready;
  logic [12:0]    head_sector_bytes;
  logic [6:0]     head_meta_size;
  logic           head_item_entry;
  logic [6:0]     head_item_bytes;
  logic           head_item_hole;
  logic           head_item_end;

  assign head_item_entry   = item_entry_q[item_head_q];
  assign head_item_bytes   = item_bytes_q[item_head_q];
  assign head_item_hole    = item_hole_q[item_head_q];
  assign head_item_end     = item_end_q[item_head_q];
  assign head_sector_bytes = head_record.size_4k ? 13'd4096 : 13'd512;
  assign head_meta_size    = head_record.meta_code == xsf_pkg::META_8  ? 7'd8  :
                             head_record.meta_code == xsf_pkg::META_16 ? 7'd16 : 7'd64;

  // Ring writes must be out of the buffers before a descriptor can send the
  // cipher to read them
  assign head_ready = record_count_q != 3'd0 && !desc_valid_q && !build_drain_q && !meta_wr_pending &&
                      (head_record_sep ? 1'b1 : !meta_wr_valid_q);

  always_comb begin
    build_value       = head_record;
    build_load        = 1'b0;
    build_push        = 1'b0;
    build_start_drain = 1'b0;
    build_set_ended   = 1'b0;
    build_clear_ended = 1'b0;
    record_pop        = 1'b0;
    item_pop          = 1'b0;

    if (!head_record.key_valid || head_record.data_bytes != head_sector_bytes) begin
      build_value.error = 1'b1;
    end
    if (!head_record_sep && head_record.meta_bytes != head_meta_size) begin
      build_value.error = 1'b1;
    end

    if (build_drain_q) begin
      // Surplus entries after the last sector of a separated packet
      if (item_valid && !meta_wr_pending) begin
        item_pop = 1'b1;
        if (head_item_end) begin
          build_push = 1'b1;
        end
      end
    end else if (head_ready) begin
      if (head_record.nullpkt) begin
        build_value       = head_record;
        build_value.error = 1'b1;
        build_load        = 1'b1;
        build_push        = 1'b1;
        record_pop        = 1'b1;
      end else if (!head_record_sep) begin
        build_load = 1'b1;
        build_push = 1'b1;
        record_pop = 1'b1;
      end else if (build_meta_ended_q) begin
        build_value.error = 1'b1;
        build_load        = 1'b1;
        build_push        = 1'b1;
        record_pop        = 1'b1;
        build_clear_ended = head_record.last;
      end else if (item_valid) begin
        build_value.meta_entry = head_item_entry;
        build_value.meta_bytes = head_item_bytes;
        if (head_item_hole || head_item_bytes != head_meta_size) begin
          build_value.error = 1'b1;
        end
        build_load = 1'b1;
        record_pop = 1'b1;
        item_pop   = 1'b1;
        if (head_record.last && !head_item_end) begin
          build_start_drain = 1'b1;
        end else begin
          build_push      = 1'b1;
          build_set_ended = head_item_end && !head_record.last;
        end
      end
    end

    // The record keeps the slot's encrypt flag as it was at the start of
    // the packet. With 8-byte metadata the flag is a misconfiguration: the
    // protection information still passes in clear, and the sector is
    // flagged.
    build_value.enc_meta = head_record.enc_meta && head_record.meta_code != xsf_pkg::META_8;
    if (head_record.enc_meta && head_record.meta_code == xsf_pkg::META_8) begin
      build_value.error = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      desc_valid_q       <= 1'b0;
      build_drain_q      <= 1'b0;
      build_meta_ended_q <= 1'b0;
      desc_popped_q      <= 1'b0;
    end else begin
      desc_popped_q <= desc_valid_q && desc_ready;
      if (build_push) begin
        desc_valid_q <= 1'b1;
      end else if (desc_ready) begin
        desc_valid_q <= 1'b0;
      end
      if (build_start_drain) begin
        build_drain_q <= 1'b1;
      end else if (build_push) begin
        build_drain_q <= 1'b0;
      end
      if (build_set_ended) begin
        build_meta_ended_q <= 1'b1;
      end else if (build_clear_ended) begin
        build_meta_ended_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (build_load) begin
      desc_q <= build_value;
    end else if (build_drain_q && item_pop) begin
      desc_q.error <= 1'b1;
      if (head_item_entry) begin
        desc_q.meta_drop_words <= desc_q.meta_drop_words + ((desc_q.meta_code == xsf_pkg::META_64) ? 7'd2 : 7'd1);
      end
    end
  end

  assign desc_valid = desc_valid_q;
  assign desc       = desc_q;

  // --------------------------------------------------------------------------
  // Configuration packets
  // --------------------------------------------------------------------------

  logic [17:0]  cfg_command_q;
  logic [2:0]   cfg_beat_q;
  logic         cfg_bad_q;
  logic         cfg_bad_next;
  logic         cfg_good;
  logic [2:0]   cfg_command;
  logic         cfg_fmt_we_q;
  logic         cfg_slot_we_q;
  logic         cfg_slot_unload_q;
  logic         cfg_key_we_q;
  logic [2:0]   cfg_fmt_index_q;
  logic [5:0]   cfg_slot_index_q;
  logic [511:0] cfg_key_q;

  assign cfg_command  = first_beat ? head_data[2:0] : cfg_command_q[2:0];
  assign cfg_bad_next = (first_beat ? 1'b0 : cfg_bad_q) || head_keep != 16'hffff ||
                        (!first_beat && (!cfg_command_q[2] || cfg_beat_q > 3'd4));
  assign cfg_good     = !cfg_bad_next && (cfg_command[2] ? (!first_beat && cfg_beat_q == 3'd4) : first_beat);

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      cfg_fmt_we_q      <= 1'b0;
      cfg_slot_we_q     <= 1'b0;
      cfg_slot_unload_q <= 1'b0;
      cfg_key_we_q      <= 1'b0;
      cfg_busy_q        <= 1'b0;
    end else begin
      cfg_fmt_we_q      <= take_config && head_last && cfg_good && cfg_command[0];
      cfg_slot_we_q     <= take_config && head_last && cfg_good && cfg_command[1];
      cfg_key_we_q      <= take_config && head_last && cfg_good && cfg_command[2];
      cfg_slot_unload_q <= take_config && first_beat && cfg_command[2];
      cfg_busy_q        <= take_config;
    end
  end

  always_ff @(posedge clk) begin
    if (take_config) begin
      cfg_bad_q <= cfg_bad_next;
      if (first_beat) begin
        cfg_command_q    <= head_data[17:0];
        cfg_beat_q       <= 3'd1;
        cfg_fmt_index_q  <= head_user[72:70];
        cfg_slot_index_q <= head_user[69:64];
      end else begin
        if (cfg_beat_q != 3'd7) begin
          cfg_beat_q <= cfg_beat_q + 3'd1;
        end
        for (int i = 1; i <= 4; i++) begin
          if (cfg_beat_q == 3'(i)) begin
            cfg_key_q[128*(i-1) +: 128] <= head_data;
          end
        end
      end
    end
  end

  assign cfg_fmt_we        = cfg_fmt_we_q;
  assign cfg_fmt_index     = cfg_fmt_index_q;
  assign cfg_fmt_valid     = cfg_command_q[8] && cfg_command_q[11:10] != 2'd3;
  assign cfg_fmt_size_4k   = cfg_command_q[9];
  assign cfg_fmt_meta_code = cfg_command_q[11:10];
  assign cfg_fmt_out_sep   = cfg_command_q[12];
  assign cfg_slot_we       = cfg_slot_we_q;
  assign cfg_slot_unload   = cfg_slot_unload_q;
  assign cfg_slot_index    = cfg_slot_index_q;
  assign cfg_slot_valid    = cfg_command_q[16];
  assign cfg_slot_enc_meta = cfg_command_q[17];
  assign cfg_key_we        = cfg_key_we_q;
  assign cfg_key_data      = cfg_key_q;

  // --------------------------------------------------------------------------
  // Memory test handshake
  // --------------------------------------------------------------------------

  logic idle_inside;
  logic bist_ready_q;

  // s_meta stays open until no separated packet can still need metadata
  assign meta_close  = mbist_active || (bist_req && !data_ready_q && !data_in_packet_q && data_count_q == 2'd0 &&
                                        !packet_active_q && outstanding_count_q == 3'd0);
  assign idle_inside = !packet_active_q && !finish_q && record_count_q == 3'd0 && !desc_valid_q && !build_drain_q &&
                       outstanding_count_q == 3'd0 && item_count_q == 6'd0 && !stage_valid_q &&
                       !meta_wr_valid_q && !meta_wr_pending && !bank_wr_req_q && !cfg_busy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_ready_q <= 1'b0;
    end else begin
      bist_ready_q <= bist_req && meta_close && !meta_ready_q && data_count_q == 2'd0 && idle_inside;
    end
  end

  assign bist_ready = bist_ready_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(bank_allocate && bank_free_q == 2'd0));
      assert (!(record_push && record_count_q == 3'(RECORDS) && !record_pop));
      assert (!(stage_valid_q && item_count_q == 6'(ITEMS) && !item_pop));
    end
  end

endmodule
