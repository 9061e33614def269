// ----------------------------------------------------------------------------
// oeiras_xsf_tb.sv    Self-checking top-level testbench of the slice
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module oeiras_xsf_tb;

  import xsf_pkg::*;
  import xsf_tb_ref::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                clk           = 1'b0;
  logic                rst_n         = 1'b0;
  logic [127:0]        s_data_tdata  = '0;
  logic [15:0]         s_data_tkeep  = '0;
  logic                s_data_tlast  = 1'b0;
  logic [S_USER_W-1:0] s_data_tuser  = '0;
  logic                s_data_tvalid = 1'b0;
  logic                s_data_tready;
  logic [63:0]         s_meta_tdata  = '0;
  logic [7:0]          s_meta_tkeep  = '0;
  logic                s_meta_tlast  = 1'b0;
  logic                s_meta_tvalid = 1'b0;
  logic                s_meta_tready;
  logic [127:0]        m_data_tdata;
  logic [15:0]         m_data_tkeep;
  logic                m_data_tlast;
  logic [M_USER_W-1:0] m_data_tuser;
  logic                m_data_tvalid;
  logic                m_data_tready = 1'b0;
  logic [63:0]         m_meta_tdata;
  logic [7:0]          m_meta_tkeep;
  logic                m_meta_tlast;
  logic                m_meta_tvalid;
  logic                m_meta_tready = 1'b0;
  logic                tck           = 1'b0;
  logic                tms           = 1'b1;
  logic                tdi           = 1'b0;
  logic                tdo;
  logic                trst_n        = 1'b0;
  logic                scan_en       = 1'b0;
  logic                scan_mode     = 1'b0;
  logic [23:0]         scan_in       = '0;
  logic [23:0]         scan_out;

  oeiras_xsf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_data_tdata  (s_data_tdata),
    .s_data_tkeep  (s_data_tkeep),
    .s_data_tlast  (s_data_tlast),
    .s_data_tuser  (s_data_tuser),
    .s_data_tvalid (s_data_tvalid),
    .s_data_tready (s_data_tready),
    .s_meta_tdata  (s_meta_tdata),
    .s_meta_tkeep  (s_meta_tkeep),
    .s_meta_tlast  (s_meta_tlast),
    .s_meta_tvalid (s_meta_tvalid),
    .s_meta_tready (s_meta_tready),
    .m_data_tdata  (m_data_tdata),
    .m_data_tkeep  (m_data_tkeep),
    .m_data_tlast  (m_data_tlast),
    .m_data_tuser  (m_data_tuser),
    .m_data_tvalid (m_data_tvalid),
    .m_data_tready (m_data_tready),
    .m_meta_tdata  (m_meta_tdata),
    .m_meta_tkeep  (m_meta_tkeep),
    .m_meta_tlast  (m_meta_tlast),
    .m_meta_tvalid (m_meta_tvalid),
    .m_meta_tready (m_meta_tready),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Constants and types
  // ==========================================================================

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE   = 32'h0005_F001;

  localparam int RESET_QUIET_EDGE = 2;
  localparam int RESET_OPEN_EDGE  = 3;
  localparam int SCAN_QUIET_EDGE  = 1;
  localparam int SCAN_OPEN_EDGE   = 2;
  localparam int MACROS           = 10;

  typedef struct packed {
    logic [127:0]        data;
    logic [15:0]         keep;
    logic                last;
    logic [S_USER_W-1:0] user;
  } in_data_t;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
  } in_meta_t;

  typedef struct packed {
    logic [127:0]        data;
    logic [15:0]         keep;
    logic                last;
    logic [M_USER_W-1:0] user;
    logic                sector_end;
    logic                free;
    logic [15:0]         packet;
  } out_data_t;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic        free;
    logic [15:0] packet;
  } out_meta_t;

  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string       test_name   = "workload";
  int          seed        = 1;
  real         period_ns   = 0.943;
  real         clk_high_ns = 0.472;
  real         clk_low_ns  = 0.471;
  real         drive_ns    = 0.2;
  int          errors      = 0;
  bit          printed [string];
  longint      cycle       = 0;
  bit          judge       = 1'b0;
  bit          tap_judge   = 1'b0;

  // Stream agents
  in_data_t    s_data_queue [$];
  in_meta_t    s_meta_queue [$];
  out_data_t   m_data_expect [$];
  out_meta_t   m_meta_expect [$];
  int          data_valid_pct  = 100;
  int          meta_valid_pct  = 100;
  int          data_ready_pct  = 100;
  int          meta_ready_pct  = 100;
  bit          data_hold       = 1'b0;
  bit          meta_hold       = 1'b0;
  bit          m_data_hold     = 1'b0;
  bit          m_meta_hold     = 1'b0;
  longint      data_beats_in   = 0;
  longint      meta_beats_in   = 0;
  longint      data_beats_out  = 0;
  longint      meta_beats_out  = 0;
  longint      packets_out     = 0;
  longint      sector_end_cycle [$];
  bit          inputs_closed   = 1'b0;
  bit          arm_close       = 1'b0;
  bit          count_after_close = 1'b0;
  int          data_after_close  = 0;
  int          meta_after_close  = 0;
  int          packet_id       = 0;
  int          payload_differs = 0;
  bit          withdraw        = 1'b0;

  // Reset tracking
  int          low_edges       = 0;
  int          high_edges      = 0;
  bit          reset_window    = 1'b0;
  bit          run_expected    = 1'b0;
  bit          scan_strict     = 1'b0;

  // Model of the tables
  logic [127:0] k1_round [64][15];
  logic [127:0] k2_round [64][15];
  bit           slot_valid   [64];
  bit           slot_encrypt [64];
  bit           fmt_valid    [8];
  bit           fmt_4k       [8];
  logic [1:0]   fmt_meta     [8];
  bit           fmt_out_sep  [8];
  int           bank_next;

  // One-word staging fault, from the stuck plusargs
  int           fault_bank   = -1;
  int           fault_half;
  int           fault_word;
  int           fault_bit;
  bit           fault_value;

  // Packet under construction
  logic [7:0]   pkt_data [$];
  bit           pkt_data_keep [$];
  logic [7:0]   pkt_meta [$];
  bit           pkt_meta_keep [$];

  // TAP
  tap_state_t   tap_state = TAP_RESET;
  event         update_entry;
  logic [9:0]   pass_expect = '1;
  logic [9:0]   pass_stuck  = '0;
  logic [9:0]   holding_expect = '0;
  bit           holding_free   = 1'b0;
  bit           tap_hold_tms   = 1'b0;
  bit           tck_stopped    = 1'b0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  // A check that fires every cycle prints its message once.
  task automatic fail(input string message);
    errors++;
    if (!printed.exists(message) && printed.num() < 40)
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    printed[message] = 1'b1;
  endtask

  task automatic note(input string message);
    $display("cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_bench();
    if (s_data_queue.size() != 0 || s_meta_queue.size() != 0)
      fail($sformatf("input beats left: s_data %0d, s_meta %0d", s_data_queue.size(), s_meta_queue.size()));
    if (m_data_expect.size() != 0 || m_meta_expect.size() != 0)
      fail($sformatf("output beats missing: m_data %0d, m_meta %0d", m_data_expect.size(), m_meta_expect.size()));
    $display("test %s seed %0d: %0d data beats in, %0d data beats out, %0d packets out, %0d errors",
             test_name, seed, data_beats_in, data_beats_out, packets_out, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : clock_core
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    drive_ns    = $floor(period_ns * 250.0) / 1000.0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // TAP clock starts off the clk grid and keeps drifting against it. A stop
  // holds tck low, and the first rising edge follows the restart at once.
  initial begin : clock_tap
    #7.31;
    forever begin
      #10.0;
      wait (!tck_stopped);
      tck = 1'b1;
      #10.0 tck = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Stream agents
  // ==========================================================================

  function automatic logic [127:0] keep_mask16(input logic [15:0] keep);
    logic [127:0] mask;
    for (int i = 0; i < 16; i++)
      mask[8*i +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  function automatic logic [63:0] keep_mask8(input logic [7:0] keep);
    logic [63:0] mask;
    for (int i = 0; i < 8; i++)
      mask[8*i +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  // A beat still presented when its queue is flushed is withdrawn at the next
  // drive, which matters when rst_n rises before that drive.
  task automatic flush_streams();
    s_data_queue.delete();
    s_meta_queue.delete();
    m_data_expect.delete();
    m_meta_expect.delete();
    withdraw = 1'b1;
  endtask

  task automatic check_data_beat();
    out_data_t    expected;
    logic [127:0] mask;
    if (m_data_expect.size() == 0) begin
      fail($sformatf("unexpected m_data beat: data %h keep %h last %b user %h", m_data_tdata, m_data_tkeep,
                     m_data_tlast, m_data_tuser));
      return;
    end
    expected = m_data_expect.pop_front();
    mask = keep_mask16(expected.keep);
    if (expected.free) begin
      if (((m_data_tdata ^ expected.data) & mask) != '0)
        payload_differs++;
      mask = '0;
    end
    if (((m_data_tdata ^ expected.data) & mask) != '0 || m_data_tkeep !== expected.keep ||
        m_data_tlast !== expected.last || m_data_tuser !== expected.user)
      fail($sformatf("m_data packet %0d beat mismatch\n  got  data %h keep %h last %b user %h\n  want data %h keep %h last %b user %h",
                     expected.packet, m_data_tdata, m_data_tkeep, m_data_tlast, m_data_tuser,
                     expected.data, expected.keep, expected.last, expected.user));
    if (expected.sector_end)
      sector_end_cycle.push_back(cycle);
    if (expected.last)
      packets_out++;
  endtask

  task automatic check_meta_beat();
    out_meta_t   expected;
    logic [63:0] mask;
    if (m_meta_expect.size() == 0) begin
      fail($sformatf("unexpected m_meta beat: data %h keep %h last %b", m_meta_tdata, m_meta_tkeep, m_meta_tlast));
      return;
    end
    expected = m_meta_expect.pop_front();
    mask = keep_mask8(expected.keep);
    if (expected.free) begin
      if (((m_meta_tdata ^ expected.data) & mask) != '0)
        payload_differs++;
      mask = '0;
    end
    if (((m_meta_tdata ^ expected.data) & mask) != '0 || m_meta_tkeep !== expected.keep ||
        m_meta_tlast !== expected.last)
      fail($sformatf("m_meta packet %0d beat mismatch\n  got  data %h keep %h last %b\n  want data %h keep %h last %b",
                     expected.packet, m_meta_tdata, m_meta_tkeep, m_meta_tlast, expected.data, expected.keep,
                     expected.last));
  endtask

  // Inputs are sampled at the edge and driven a quarter period later, so that
  // a netlist with a zero-delay clock tree sees them settled.
  always begin : agents
    bit data_taken;
    bit meta_taken;
    bit quiet;
    int quiet_edge;
    int open_edge;
    @(posedge clk);
    data_taken = 1'b0;
    meta_taken = 1'b0;

    // Port rules around rst_n. Scan mode applies rst_n to the core directly,
    // so the core is in reset from the first low edge and the ports open one
    // edge earlier. The first low edge itself is judged only with scan_strict,
    // in the scan_reset test, because the RTL misses that rule.
    quiet_edge = scan_mode ? (scan_strict ? 0 : SCAN_QUIET_EDGE) : RESET_QUIET_EDGE;
    open_edge  = scan_mode ? SCAN_OPEN_EDGE : RESET_OPEN_EDGE;
    quiet = (!rst_n && low_edges >= quiet_edge) || (rst_n && reset_window && high_edges < open_edge);
    if (quiet && (s_data_tready || s_meta_tready || m_data_tvalid || m_meta_tvalid))
      fail($sformatf("port active in reset: tready %b%b tvalid %b%b, sources valid %b%b (scan_mode %b, low edges %0d, high edges %0d)",
                     s_data_tready, s_meta_tready, m_data_tvalid, m_meta_tvalid, s_data_tvalid, s_meta_tvalid,
                     scan_mode, low_edges, high_edges));
    if (rst_n && reset_window && high_edges == open_edge) begin
      if (!run_expected && !(s_data_tready && s_meta_tready))
        fail($sformatf("tready %b%b not 1 at edge %0d after rst_n release", s_data_tready, s_meta_tready,
                       open_edge));
      reset_window = 1'b0;
    end

    // Input handshakes
    if (s_data_tvalid && s_data_tready && judge && !quiet) begin
      data_taken = 1'b1;
      data_beats_in++;
      if (inputs_closed)
        fail("s_data transfer while inputs are closed for BIST");
      if (count_after_close)
        data_after_close++;
      if (s_data_tlast && arm_close) begin
        count_after_close = 1'b1;
        arm_close = 1'b0;
      end
      if (s_data_queue.size() > 0)
        void'(s_data_queue.pop_front());
    end
    if (s_meta_tvalid && s_meta_tready && judge && !quiet) begin
      meta_taken = 1'b1;
      meta_beats_in++;
      if (inputs_closed)
        fail("s_meta transfer while inputs are closed for BIST");
      if (count_after_close)
        meta_after_close++;
      if (s_meta_queue.size() > 0)
        void'(s_meta_queue.pop_front());
    end

    // Output handshakes
    if (judge && !quiet) begin
      if (m_data_tvalid && m_data_tready) begin
        data_beats_out++;
        check_data_beat();
      end
      if (m_meta_tvalid && m_meta_tready) begin
        meta_beats_out++;
        check_meta_beat();
      end
    end

    // Reset edge counts, with the streams flushed once the reset has acted
    if (!rst_n) begin
      low_edges = low_edges + 1;
      high_edges = 0;
      if (low_edges == (scan_mode ? SCAN_QUIET_EDGE : RESET_QUIET_EDGE)) begin
        judge = 1'b1;
        reset_window = 1'b1;
        flush_streams();
      end
    end else begin
      if (reset_window)
        high_edges = high_edges + 1;
      low_edges = 0;
    end

    #(drive_ns);

    // Input drivers hold a beat until it is taken
    if (!s_data_tvalid || data_taken || !rst_n || withdraw) begin
      if (s_data_queue.size() > 0 && !data_hold && $urandom_range(99) < data_valid_pct) begin
        s_data_tdata  = s_data_queue[0].data;
        s_data_tkeep  = s_data_queue[0].keep;
        s_data_tlast  = s_data_queue[0].last;
        s_data_tuser  = s_data_queue[0].user;
        s_data_tvalid = 1'b1;
      end else begin
        s_data_tvalid = 1'b0;
        s_data_tdata  = {$urandom, $urandom, $urandom, $urandom};
        s_data_tlast  = $urandom_range(1);
      end
    end
    if (!s_meta_tvalid || meta_taken || !rst_n || withdraw) begin
      if (s_meta_queue.size() > 0 && !meta_hold && $urandom_range(99) < meta_valid_pct) begin
        s_meta_tdata  = s_meta_queue[0].data;
        s_meta_tkeep  = s_meta_queue[0].keep;
        s_meta_tlast  = s_meta_queue[0].last;
        s_meta_tvalid = 1'b1;
      end else begin
        s_meta_tvalid = 1'b0;
        s_meta_tdata  = {$urandom, $urandom};
        s_meta_tlast  = $urandom_range(1);
      end
    end

    withdraw = 1'b0;

    // Output sinks
    m_data_tready = !m_data_hold && $urandom_range(99) < data_ready_pct;
    m_meta_tready = !m_meta_hold && $urandom_range(99) < meta_ready_pct;
  end

  // ==========================================================================
  // Protocol assertions
  // ==========================================================================

  m_data_held: assert property (@(posedge clk) disable iff (!judge || reset_window || !rst_n)
    m_data_tvalid && !m_data_tready |=> m_data_tvalid &&
      $stable({m_data_tdata, m_data_tkeep, m_data_tlast, m_data_tuser}))
    else fail("m_data beat changed or withdrawn before it was taken");

  m_meta_held: assert property (@(posedge clk) disable iff (!judge || reset_window || !rst_n)
    m_meta_tvalid && !m_meta_tready |=> m_meta_tvalid && $stable({m_meta_tdata, m_meta_tkeep, m_meta_tlast}))
    else fail("m_meta beat changed or withdrawn before it was taken");

  bist_closed: assert property (@(posedge clk) disable iff (!judge || reset_window || !rst_n)
    inputs_closed |-> !s_data_tready && !s_meta_tready)
    else fail("input ready while BIST holds the inputs closed");

  meta_keep_full: assert property (@(posedge clk) disable iff (!judge || reset_window)
    m_meta_tvalid |-> m_meta_tkeep == 8'hFF)
    else fail("m_meta_tkeep not all ones");

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // Class methods stay out of line, so that the model is not copied into every call site.
  class bench_model;

    static function int sector_bytes(input int fmt);
      return fmt_4k[fmt] ? 4096 : 512;
    endfunction

    static function int meta_bytes(input int fmt);
      case (fmt_meta[fmt])
        2'd0:    return 8;
        2'd1:    return 16;
        default: return 64;
      endcase
    endfunction

    // Byte count B of a packet from its per-byte keep flags
    static function int received_bytes(input bit keep [$], input int beat_bytes);
      int beats;
      int count;
      beats = keep.size() / beat_bytes;
      if (beats == 0)
        return 0;
      count = beat_bytes * (beats - 1);
      for (int i = beat_bytes - 1; i >= 0; i--) begin
        if (keep[beat_bytes * (beats - 1) + i])
          return count + i + 1;
      end
      return count;
    endfunction

    static function bit last_beat_empty(input bit keep [$], input int beat_bytes);
      int beats;
      beats = keep.size() / beat_bytes;
      for (int i = 0; i < beat_bytes; i++) begin
        if (keep[beat_bytes * (beats - 1) + i])
          return 1'b0;
      end
      return 1'b1;
    endfunction

    static task model_clear_tables();
      for (int i = 0; i < 64; i++) begin
        slot_valid[i] = 1'b0;
        slot_encrypt[i] = 1'b0;
      end
      for (int i = 0; i < 8; i++)
        fmt_valid[i] = 1'b0;
      bank_next = 0;
    endtask

    static task model_config(input int slot, input int fmt);
      logic [31:0]  command;
      logic [255:0] key1;
      logic [255:0] key2;
      logic [127:0] schedule [15];
      int           beats;
      bit           well_formed;
      beats = pkt_data.size() / 16;
      for (int i = 0; i < 4; i++)
        command[8*i +: 8] = pkt_data[i];
      well_formed = (beats == (command[2] ? 5 : 1));
      for (int i = 0; i < pkt_data_keep.size(); i++) begin
        if (!pkt_data_keep[i])
          well_formed = 1'b0;
      end
      if (command[2])
        slot_valid[slot] = 1'b0;
      if (!well_formed)
        return;
      if (command[0]) begin
        fmt_valid[fmt]   = command[8] && command[11:10] != 2'd3;
        fmt_4k[fmt]      = command[9];
        fmt_meta[fmt]    = command[11:10];
        fmt_out_sep[fmt] = command[12];
      end
      if (command[2]) begin
        for (int i = 0; i < 32; i++) begin
          key1[8*i +: 8] = pkt_data[16 + i];
          key2[8*i +: 8] = pkt_data[48 + i];
        end
        expand_key(key1, schedule);
        k1_round[slot] = schedule;
        expand_key(key2, schedule);
        k2_round[slot] = schedule;
      end
      if (command[1]) begin
        slot_valid[slot]   = command[16];
        slot_encrypt[slot] = command[17];
      end
    endtask

    static task expect_data_stream(input logic [7:0] stream [$], input int unit, input logic [M_USER_W-1:0] users [$],
                                   input bit free);
      out_data_t beat;
      int        length;
      int        beats;
      length = stream.size();
      beats = (length + 15) / 16;
      for (int b = 0; b < beats; b++) begin
        beat = '0;
        for (int i = 0; i < 16; i++) begin
          if (16 * b + i < length)
            beat.data[8*i +: 8] = stream[16 * b + i];
        end
        beat.last = (b == beats - 1);
        beat.keep = (beat.last && length % 16 != 0) ? 16'((1 << (length % 16)) - 1) : 16'hFFFF;
        beat.free = free;
        for (int j = 0; j < users.size(); j++) begin
          if ((j * unit) / 16 == b)
            beat.user = users[j];
          if (((j + 1) * unit - 1) / 16 == b)
            beat.sector_end = 1'b1;
        end
        beat.packet = 16'(packet_id);
        m_data_expect.push_back(beat);
      end
    endtask

    static task expect_meta_stream(input logic [7:0] stream [$], input bit free);
      out_meta_t beat;
      int        beats;
      beats = stream.size() / 8;
      for (int b = 0; b < beats; b++) begin
        beat = '0;
        for (int i = 0; i < 8; i++)
          beat.data[8*i +: 8] = stream[8 * b + i];
        beat.keep = 8'hFF;
        beat.last = (b == beats - 1);
        beat.free = free;
        beat.packet = 16'(packet_id);
        m_meta_expect.push_back(beat);
      end
    endtask

    static task model_packet(input logic [63:0] lba, input int slot, input int fmt, input bit separated);
      int                  data_size;
      int                  meta_size;
      int                  unit;
      int                  count;
      int                  sectors;
      int                  meta_count;
      int                  position;
      int                  blocks;
      int                  bank;
      int                  staged;
      bit                  error;
      logic [7:0]          sector [];
      logic [7:0]          data_out [$];
      logic [7:0]          meta_out [$];
      logic [M_USER_W-1:0] users [$];
      logic [127:0]        tweak;
      logic [127:0]        block;
      logic [127:0]        schedule1 [15];
      logic [127:0]        schedule2 [15];
      out_data_t           beat;

      // Undefined format
      if (!fmt_valid[fmt]) begin
        beat = '0;
        beat.keep = 16'hFFFF;
        beat.last = 1'b1;
        beat.user = {1'b1, 3'(fmt), 6'(slot), lba};
        beat.packet = 16'(packet_id);
        m_data_expect.push_back(beat);
        return;
      end

      // Sector count
      data_size = sector_bytes(fmt);
      meta_size = meta_bytes(fmt);
      unit = separated ? data_size : data_size + meta_size;
      count = received_bytes(pkt_data_keep, 16);
      sectors = (count + unit - 1) / unit;
      if (sectors < 1)
        sectors = 1;
      meta_count = separated ? received_bytes(pkt_meta_keep, 8) : 0;
      schedule1 = k1_round[slot];
      schedule2 = k2_round[slot];

      for (int j = 0; j < sectors; j++) begin
        sector = new[data_size + meta_size];
        error = 1'b0;
        bank = bank_next;
        bank_next = (bank_next + 1) % 3;

        // Gather, zero fill and flags
        for (int i = 0; i < unit; i++) begin
          position = j * unit + i;
          if (position >= count || !pkt_data_keep[position]) begin
            sector[i] = 8'h00;
            error = 1'b1;
          end else begin
            sector[i] = pkt_data[position];
          end
        end
        if (j == sectors - 1) begin
          for (int i = sectors * unit; i < pkt_data_keep.size(); i++) begin
            if (i < count && !pkt_data_keep[i])
              error = 1'b1;
          end
          if (last_beat_empty(pkt_data_keep, 16) && count >= sectors * unit)
            error = 1'b1;
        end
        if (separated) begin
          for (int i = 0; i < meta_size; i++) begin
            position = j * meta_size + i;
            if (position >= meta_count || !pkt_meta_keep[position]) begin
              sector[data_size + i] = 8'h00;
              error = 1'b1;
            end else begin
              sector[data_size + i] = pkt_meta[position];
            end
          end
          if (j == sectors - 1 && (meta_count > sectors * meta_size ||
                                   (last_beat_empty(pkt_meta_keep, 8) && meta_count >= sectors * meta_size)))
            error = 1'b1;
        end

        // Cipher
        if (!slot_valid[slot]) begin
          for (int i = 0; i < data_size + meta_size; i++)
            sector[i] = 8'h00;
          error = 1'b1;
        end else begin
          // Block k of a sector is word k of its bank, and only words that
          // received a byte are read back.
          staged = count - j * unit;
          if (staged > data_size)
            staged = data_size;
          if (bank == fault_bank && fault_word < (staged + 15) / 16)
            sector[16 * fault_word + 8 * fault_half + fault_bit / 8][fault_bit % 8] = fault_value;

          tweak = aes_encrypt(schedule2, {64'h0, lba + 64'(j)});
          blocks = data_size / 16;
          if (meta_size >= 16 && slot_encrypt[slot])
            blocks = blocks + meta_size / 16;
          for (int k = 0; k < blocks; k++) begin
            for (int i = 0; i < 16; i++)
              block[8*i +: 8] = sector[16 * k + i];
            block = xts_block(schedule1, tweak, block);
            for (int i = 0; i < 16; i++)
              sector[16 * k + i] = block[8*i +: 8];
            tweak = alpha_step(tweak);
          end
        end

        // Output layout
        users.push_back({error, 3'(fmt), 6'(slot), lba + 64'(j)});
        for (int i = 0; i < data_size; i++)
          data_out.push_back(sector[i]);
        for (int i = 0; i < meta_size; i++) begin
          if (fmt_out_sep[fmt])
            meta_out.push_back(sector[data_size + i]);
          else
            data_out.push_back(sector[data_size + i]);
        end
      end

      // In scan mode only the zeros of an unloaded slot are defined payload.
      expect_data_stream(data_out, fmt_out_sep[fmt] ? data_size : data_size + meta_size, users,
                         scan_mode && slot_valid[slot]);
      if (fmt_out_sep[fmt])
        expect_meta_stream(meta_out, scan_mode);
    endtask

    // Packet construction
    static task clear_packet();
      pkt_data.delete();
      pkt_data_keep.delete();
      pkt_meta.delete();
      pkt_meta_keep.delete();
    endtask

    static task add_data(input int count);
      for (int i = 0; i < count; i++) begin
        pkt_data.push_back(8'($urandom));
        pkt_data_keep.push_back(1'b1);
      end
    endtask

    static task add_meta(input int count);
      for (int i = 0; i < count; i++) begin
        pkt_meta.push_back(8'($urandom));
        pkt_meta_keep.push_back(1'b1);
      end
    endtask

    static task pad_packet();
      while (pkt_data.size() == 0 || pkt_data.size() % 16 != 0) begin
        pkt_data.push_back(8'($urandom));
        pkt_data_keep.push_back(1'b0);
      end
      while (pkt_meta.size() == 0 || pkt_meta.size() % 8 != 0) begin
        pkt_meta.push_back(8'($urandom));
        pkt_meta_keep.push_back(1'b0);
      end
    endtask

    // Bytes whose keep is 0 and the sideband of later beats carry noise on purpose.
    static task issue_packet(input logic [63:0] lba, input int slot, input int fmt, input bit separated,
                                input bit config_packet);
      in_data_t data_beat;
      in_meta_t meta_beat;
      int       beats;
      pad_packet();
      packet_id++;
      beats = pkt_data.size() / 16;
      for (int b = 0; b < beats; b++) begin
        for (int i = 0; i < 16; i++) begin
          data_beat.data[8*i +: 8] = pkt_data_keep[16 * b + i] ? pkt_data[16 * b + i] : 8'($urandom);
          data_beat.keep[i] = pkt_data_keep[16 * b + i];
        end
        data_beat.last = (b == beats - 1);
        if (b == 0)
          data_beat.user = {config_packet, separated, 3'(fmt), 6'(slot), lba};
        else
          data_beat.user = {11'($urandom), $urandom, $urandom};
        s_data_queue.push_back(data_beat);
      end
      if (separated && !config_packet) begin
        beats = pkt_meta.size() / 8;
        for (int b = 0; b < beats; b++) begin
          for (int i = 0; i < 8; i++) begin
            meta_beat.data[8*i +: 8] = pkt_meta_keep[8 * b + i] ? pkt_meta[8 * b + i] : 8'($urandom);
            meta_beat.keep[i] = pkt_meta_keep[8 * b + i];
          end
          meta_beat.last = (b == beats - 1);
          s_meta_queue.push_back(meta_beat);
        end
      end
      if (config_packet)
        model_config(slot, fmt);
      else
        model_packet(lba, slot, fmt, separated);
    endtask

    // Whole sectors of the current format
    static task send_sectors(input logic [63:0] lba, input int slot, input int fmt, input bit separated,
                                input int sectors);
      int data_size;
      int meta_size;
      data_size = fmt_valid[fmt] ? sector_bytes(fmt) : 512;
      meta_size = fmt_valid[fmt] ? meta_bytes(fmt) : 8;
      clear_packet();
      for (int j = 0; j < sectors; j++) begin
        add_data(data_size);
        if (separated)
          add_meta(meta_size);
        else
          add_data(meta_size);
      end
      issue_packet(lba, slot, fmt, separated, 1'b0);
    endtask

  endclass

  task automatic model_clear_tables();
    bench_model::model_clear_tables();
  endtask

  task automatic clear_packet();
    bench_model::clear_packet();
  endtask

  task automatic add_data(input int count);
    bench_model::add_data(count);
  endtask

  task automatic add_meta(input int count);
    bench_model::add_meta(count);
  endtask

  task automatic issue_packet(input logic [63:0] lba, input int slot, input int fmt, input bit separated,
                              input bit config_packet);
    bench_model::issue_packet(lba, slot, fmt, separated, config_packet);
  endtask

  task automatic send_sectors(input logic [63:0] lba, input int slot, input int fmt, input bit separated,
                              input int sectors);
    bench_model::send_sectors(lba, slot, fmt, separated, sectors);
  endtask

  // ==========================================================================
  // Configuration packets
  // ==========================================================================

  task automatic add_word(input logic [127:0] word);
    for (int i = 0; i < 16; i++) begin
      pkt_data.push_back(word[8*i +: 8]);
      pkt_data_keep.push_back(1'b1);
    end
  endtask

  function automatic logic [31:0] format_command(input bit valid, input bit size_4k, input logic [1:0] meta_code,
                                                 input bit out_sep);
    logic [31:0] command;
    command = 32'h1;
    command[8] = valid;
    command[9] = size_4k;
    command[11:10] = meta_code;
    command[12] = out_sep;
    return command;
  endfunction

  task automatic define_format(input int fmt, input bit size_4k, input logic [1:0] meta_code, input bit out_sep);
    clear_packet();
    add_word({96'h0, format_command(1'b1, size_4k, meta_code, out_sep)});
    issue_packet(64'($urandom), $urandom_range(63), fmt, 1'b0, 1'b1);
  endtask

  task automatic load_slot(input int slot, input bit encrypt_meta);
    logic [31:0] command;
    command = 32'h6;
    command[16] = 1'b1;
    command[17] = encrypt_meta;
    clear_packet();
    add_word({96'h0, command});
    for (int i = 0; i < 4; i++)
      add_word({$urandom, $urandom, $urandom, $urandom});
    issue_packet(64'($urandom), slot, $urandom_range(7), 1'b0, 1'b1);
  endtask

  task automatic write_flags(input int slot, input bit valid, input bit encrypt_meta);
    logic [31:0] command;
    command = 32'h2;
    command[16] = valid;
    command[17] = encrypt_meta;
    clear_packet();
    add_word({96'h0, command});
    issue_packet(64'($urandom), slot, $urandom_range(7), 1'b0, 1'b1);
  endtask

  // Formats 0 to 7 and slots 0 to 7, odd slots with clear metadata
  task automatic configure_default();
    define_format(0, 1'b0, META_8,  1'b0);
    define_format(1, 1'b0, META_16, 1'b1);
    define_format(2, 1'b0, META_64, 1'b0);
    define_format(3, 1'b1, META_8,  1'b1);
    define_format(4, 1'b1, META_16, 1'b0);
    define_format(5, 1'b1, META_64, 1'b1);
    define_format(6, 1'b0, META_64, 1'b1);
    define_format(7, 1'b1, META_64, 1'b0);
    for (int slot = 0; slot < 8; slot++)
      load_slot(slot, slot % 2 == 0);
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================

  function automatic bit streams_idle();
    return s_data_queue.size() == 0 && s_meta_queue.size() == 0 && m_data_expect.size() == 0 &&
           m_meta_expect.size() == 0;
  endfunction

  task automatic wait_idle(input int limit, input string step);
    int waited;
    waited = 0;
    while (!streams_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: no progress after %0d cycles (left: s_data %0d s_meta %0d m_data %0d m_meta %0d)",
                       step, limit, s_data_queue.size(), s_meta_queue.size(), m_data_expect.size(),
                       m_meta_expect.size()));
        finish_bench();
      end
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Until every beat expected of packets up to the given one has left
  task automatic wait_packet_out(input int last_packet, input int limit, input string step);
    int waited;
    waited = 0;
    while ((m_data_expect.size() > 0 && int'(m_data_expect[0].packet) <= last_packet) ||
           (m_meta_expect.size() > 0 && int'(m_meta_expect[0].packet) <= last_packet)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: packet %0d not out after %0d cycles", step, last_packet, limit));
        finish_bench();
      end
    end
  endtask

  task automatic wait_inputs_taken(input int limit, input string step);
    int waited;
    waited = 0;
    while (s_data_queue.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: s_data not taken after %0d cycles", step, limit));
        finish_bench();
      end
    end
  endtask

  task automatic set_pace(input int data_valid, input int meta_valid, input int data_ready, input int meta_ready);
    data_valid_pct = data_valid;
    meta_valid_pct = meta_valid;
    data_ready_pct = data_ready;
    meta_ready_pct = meta_ready;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The release lands a quarter period after an edge, as a source would drive it.
  task automatic pulse_rst(input int cycles);
    @(posedge clk);
    #(drive_ns);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(drive_ns);
    rst_n = 1'b1;
  endtask

  // tms stays 1 through the release and the two edges after it, and the
  // caller may leave Test-Logic-Reset at the third.
  task automatic pulse_trst(input real low_ns);
    tms = 1'b1;
    trst_n = 1'b0;
    #(low_ns);
    trst_n = 1'b1;
    repeat (2) @(posedge tck);
    holding_expect = '0;
  endtask

  task automatic start_bench();
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    #25.0;
    trst_n = 1'b1;
    tap_judge = 1'b1;
    repeat (8) @(posedge clk);
    #(drive_ns);
    rst_n = 1'b1;
    model_clear_tables();
    repeat (3) @(posedge tck);
    tap_idle();
    wait_cycles(4);
  endtask

  // ==========================================================================
  // TAP
  // ==========================================================================

  function automatic tap_state_t tap_next(input tap_state_t state, input bit mode);
    case (state)
      TAP_RESET:      return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // State follower, and tdo 0 outside the shift states. scan_mode holds the
  // TAP reset off, as it does in the slice.
  wire tap_reset_n = trst_n | scan_mode;

  always @(posedge tck or negedge tap_reset_n) begin : tap_follow
    if (!tap_reset_n) begin
      tap_state <= TAP_RESET;
    end else begin
      if (tap_judge && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0)
        fail($sformatf("tdo %b in TAP state %s", tdo, tap_state.name()));
      tap_state <= tap_next(tap_state, tms);
    end
  end

  task automatic tap_step(input bit mode, input bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_idle();
    bit unused;
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset_tms();
    bit unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1'b1, 1'b0, unused);
    -> update_entry;
    @(negedge tck);
    tms = tap_hold_tms;
    @(posedge tck);
  endtask

  task automatic tap_load(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("IR captured %b, not 0001", captured));
  endtask

  task automatic check_idcode(input string step);
    logic [63:0] value;
    tap_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE read %h", step, value[31:0]));
  endtask

  task automatic check_bypass(input string step);
    logic [63:0] pattern;
    logic [63:0] value;
    pattern = {$urandom, $urandom};
    tap_dr(12, pattern, value);
    if (value[11:0] !== {pattern[10:0], 1'b0})
      fail($sformatf("%s: BYPASS shifted %h for %h", step, value[11:0], pattern[11:0]));
  endtask

  // ==========================================================================
  // MBIST through the TAP
  // ==========================================================================

  task automatic mbist_write(input bit run);
    logic [63:0] unused;
    tap_load(IR_MBIST_CTRL);
    tap_dr(1, {63'h0, run}, unused);
  endtask

  task automatic mbist_status(output logic [10:0] status);
    logic [63:0] value;
    tap_load(IR_MBIST_STATUS);
    tap_dr(11, 64'h0, value);
    status = value[10:0];
    if ((status[10:1] & pass_stuck) != '0)
      fail($sformatf("pass bits %b read a faulty macro as passed", status[10:1]));
  endtask

  // Status after a run that set done, or with done 0 the register of an earlier one
  task automatic mbist_wait_done(input int limit_ns, input string step);
    logic [10:0] status;
    realtime     start;
    start = $realtime;
    status = '0;
    while (!status[0]) begin
      mbist_status(status);
      if (!status[0] && !holding_free && status[10:1] !== holding_expect)
        fail($sformatf("%s: pass bits %b changed while done is 0 (held %b)", step, status[10:1], holding_expect));
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: BIST done not seen after %0d ns", step, limit_ns));
        finish_bench();
      end
    end
    if (status[10:1] !== pass_expect)
      fail($sformatf("%s: pass bits %b, expected %b", step, status[10:1], pass_expect));
    holding_expect = status[10:1];
  endtask

  task automatic wait_ready(input int limit, input string step);
    int waited;
    waited = 0;
    while (!(s_data_tready && s_meta_tready)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: tready %b%b not back after %0d cycles", step, s_data_tready, s_meta_tready, limit));
        finish_bench();
      end
    end
  endtask

  task automatic wait_closed(input int limit, input string step);
    int waited;
    waited = 0;
    while (s_data_tready || s_meta_tready) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: inputs not closed %0d cycles after run", step, limit));
        finish_bench();
      end
    end
  endtask

  function automatic bit path_match(input string path, input string target);
    if (target.len() == 0)
      return 1'b0;
    for (int i = 0; i + target.len() <= path.len(); i++) begin
      if (path.substr(i, i + target.len() - 1) == target)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // The macro models match their own path with dots, so slashes are read as dots.
  task automatic read_stuck_plusarg();
    string target;
    string paths [MACROS];
    paths = '{"u_data_stage.u_bank0_lo.u_macro", "u_data_stage.u_bank0_hi.u_macro",
              "u_data_stage.u_bank1_lo.u_macro", "u_data_stage.u_bank1_hi.u_macro",
              "u_data_stage.u_bank2_lo.u_macro", "u_data_stage.u_bank2_hi.u_macro",
              "u_meta_stage.u_ram.u_macro", "u_key_table.u_k1.u_macro", "u_key_table.u_k2.u_macro",
              "u_egress.u_meta_ram.u_macro"};
    pass_expect = '1;
    pass_stuck = '0;
    if ($value$plusargs("stuck_macro=%s", target)) begin
      for (int i = 0; i < target.len(); i++) begin
        if (target[i] == "/")
          target[i] = ".";
      end
      for (int i = 0; i < MACROS; i++) begin
        if (path_match(paths[i], target)) begin
          pass_expect[i] = 1'b0;
          pass_stuck[i] = 1'b1;
        end
      end
      $display("stuck macro %s: expected pass bits %b", target, pass_expect);
    end

    // Traffic predicts a one-word fault in a single staging macro only
    if ($value$plusargs("stuck_addr=%d", fault_word) && $countones(pass_stuck[5:0]) == 1 &&
        pass_stuck[9:6] == '0) begin
      for (int i = 0; i < 6; i++) begin
        if (pass_stuck[i]) begin
          fault_bank = i / 2;
          fault_half = i % 2;
        end
      end
      if (!$value$plusargs("stuck_bit=%d", fault_bit))
        fault_bit = 0;
      fault_bit = fault_bit % 64;
      fault_value = $test$plusargs("stuck_value=1");
      $display("staging fault: bank %0d, bytes %0d to %0d of word %0d, bit %0d at %b", fault_bank,
               8 * fault_half, 8 * fault_half + 7, fault_word, fault_bit, fault_value);
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Steady 4,096 + 64 encrypted sectors, separated on both sides
  task automatic test_workload();
    int     longest;
    int     interval;
    longint lba;
    define_format(5, 1'b1, META_64, 1'b1);
    for (int slot = 1; slot <= 3; slot++)
      load_slot(slot, 1'b1);
    wait_idle(2000, "workload configuration");
    sector_end_cycle.delete();
    lba = {$urandom, $urandom};
    for (int p = 0; p < 3; p++) begin
      send_sectors(lba, 1 + p, 5, 1'b1, 4);
      lba = lba + 4;
    end
    wait_idle(40000, "workload");
    longest = 0;
    for (int i = 4; i < sector_end_cycle.size(); i++) begin
      interval = int'(sector_end_cycle[i] - sector_end_cycle[i-1]);
      if (interval > longest)
        longest = interval;
    end
    if (sector_end_cycle.size() != 12)
      fail($sformatf("workload: %0d sector completions seen, 12 sent", sector_end_cycle.size()));
    $display("FIGURE engines %0d", ENGINES);
    $display("FIGURE sector_cycles %0d", longest);
  endtask

  // Every format, both layouts on each side, sectors back to back
  task automatic test_formats();
    int     fmt;
    longint lba;
    fmt = 0;
    load_slot(1, 1'b1);
    load_slot(2, 1'b0);
    lba = 64'hFFFF_FFFF_FFFF_FFFE;
    for (int size = 0; size < 2; size++) begin
      for (int meta = 0; meta < 3; meta++) begin
        for (int out_sep = 0; out_sep < 2; out_sep++) begin
          define_format(fmt, size == 1, 2'(meta), out_sep == 1);
          for (int slot = 1; slot <= (meta == 0 ? 1 : 2); slot++) begin
            for (int in_sep = 0; in_sep < 2; in_sep++) begin
              send_sectors(lba, slot, fmt, in_sep == 1, size == 1 ? 1 : 2);
              lba = lba + (size == 1 ? 1 : 2);
            end
          end
          fmt = (fmt + 1) % 8;
        end
      end
    end
    wait_idle(60000, "formats");
  endtask

  // One random packet on the default configuration
  task automatic random_packet(input int max_sectors);
    int fmt;
    int slot;
    int sectors;
    fmt = $urandom_range(7);
    slot = ($urandom_range(9) == 0) ? 20 : $urandom_range(7);
    sectors = fmt_4k[fmt] ? 1 : $urandom_range(max_sectors, 1);
    send_sectors({$urandom, $urandom}, slot, fmt, $urandom_range(1), sectors);
  endtask

  task automatic test_stalls();
    longint first_new;
    longint beats_before;
    longint data_base;
    longint meta_base;
    longint data_out_base;
    longint lead;

    note("Random pace on all four streams");
    configure_default();
    for (int p = 0; p < 24; p++) begin
      if (p % 6 == 0)
        set_pace($urandom_range(100, 30), $urandom_range(100, 20), $urandom_range(100, 30), $urandom_range(100, 20));
      random_packet(3);
      wait_cycles($urandom_range(40));
    end
    wait_idle(150000, "random stalls");

    note("s_meta ahead by 32 sectors inside a long packet");
    set_pace(100, 100, 100, 100);
    data_base = data_beats_in;
    meta_base = meta_beats_in;
    lead = 0;
    send_sectors({$urandom, $urandom}, 0, 2, 1'b1, 34);
    while (!streams_idle() && lead < 1000) begin
      @(posedge clk);
      if ((meta_beats_in - meta_base) / 8 - (data_beats_in - data_base) / 32 > lead)
        lead = (meta_beats_in - meta_base) / 8 - (data_beats_in - data_base) / 32;
    end
    note($sformatf("s_meta led s_data by up to %0d sectors", lead));
    wait_idle(30000, "s_meta lead");

    note("s_data ahead by three sectors and four packets");
    meta_hold = 1'b1;
    beats_before = data_beats_out;
    for (int p = 0; p < 4; p++)
      send_sectors({$urandom, $urandom}, p, p % 2 == 0 ? 1 : 6, 1'b1, 1);
    send_sectors({$urandom, $urandom}, 4, 1, 1'b1, 1);
    wait_cycles(3000);
    if (data_beats_out != beats_before)
      fail("separated sector left before its metadata arrived");
    meta_hold = 1'b0;
    wait_idle(20000, "s_data lead");

    note("m_meta held for 32 sectors while their format is rewritten");
    m_meta_hold = 1'b1;
    data_out_base = data_beats_out;
    for (int p = 0; p < 4; p++)
      send_sectors({$urandom, $urandom}, p, 6, p % 2 == 1, 8);
    first_new = packet_id + 2;
    define_format(6, 1'b0, META_8, 1'b0);
    send_sectors({$urandom, $urandom}, 1, 6, 1'b0, 3);
    send_sectors({$urandom, $urandom}, 2, 6, 1'b1, 2);
    begin : drain_data
      int waited;
      waited = 0;
      while (m_data_expect.size() > 0 && m_data_expect[0].packet < first_new) begin
        @(posedge clk);
        waited++;
        if (waited > 30000) begin
          fail("m_data stalled with m_meta held for 32 sectors");
          break;
        end
      end
    end
    wait_cycles(200);
    note($sformatf("m_data ahead of m_meta by %0d beats", data_beats_out - data_out_base));
    m_meta_hold = 1'b0;
    set_pace(70, 70, 60, 40);
    wait_idle(30000, "m_meta lag with format rewrite");
  endtask

  task automatic test_config();
    logic [31:0] command;

    configure_default();
    set_pace(100, 100, 70, 70);

    note("Key rewrite behind sectors in flight on the slot");
    for (int p = 0; p < 3; p++)
      send_sectors({$urandom, $urandom}, 4, 1, p % 2 == 1, 2);
    load_slot(4, 1'b1);
    for (int p = 0; p < 3; p++)
      send_sectors({$urandom, $urandom}, 4, 1, p % 2 == 0, 2);

    note("Flags and format rewritten behind traffic");
    send_sectors({$urandom, $urandom}, 4, 6, 1'b0, 2);
    write_flags(4, 1'b1, 1'b0);
    send_sectors({$urandom, $urandom}, 4, 6, 1'b0, 2);
    send_sectors({$urandom, $urandom}, 3, 3, 1'b1, 1);
    define_format(3, 1'b0, META_16, 1'b0);
    send_sectors({$urandom, $urandom}, 3, 3, 1'b1, 2);
    write_flags(3, 1'b0, 1'b0);
    send_sectors({$urandom, $urandom}, 3, 3, 1'b0, 1);
    write_flags(3, 1'b1, 1'b1);
    send_sectors({$urandom, $urandom}, 3, 3, 1'b0, 1);

    note("All three writes in one packet");
    command = format_command(1'b1, 1'b0, META_64, 1'b1) | 32'h6 | 32'h0003_0000;
    clear_packet();
    add_word({96'h0, command});
    for (int i = 0; i < 4; i++)
      add_word({$urandom, $urandom, $urandom, $urandom});
    issue_packet(64'h0, 9, 2, 1'b0, 1'b1);
    send_sectors({$urandom, $urandom}, 9, 2, 1'b1, 2);
    wait_idle(40000, "configuration in flight");

    note("Malformed: format write of two beats");
    clear_packet();
    add_word({96'h0, format_command(1'b1, 1'b1, META_8, 1'b0)});
    add_word({$urandom, $urandom, $urandom, $urandom});
    issue_packet(64'h0, 0, 0, 1'b0, 1'b1);
    send_sectors({$urandom, $urandom}, 0, 0, 1'b0, 1);

    note("Malformed: format write with a tkeep hole");
    clear_packet();
    add_word({96'h0, format_command(1'b1, 1'b1, META_16, 1'b1)});
    pkt_data_keep[15] = 1'b0;
    issue_packet(64'h0, 0, 0, 1'b0, 1'b1);
    send_sectors({$urandom, $urandom}, 0, 0, 1'b1, 1);

    note("Malformed: key writes of four and six beats, and with a hole");
    for (int variant = 0; variant < 3; variant++) begin
      command = 32'h6 | 32'h0001_0000;
      clear_packet();
      add_word({96'h0, command});
      for (int i = 0; i < (variant == 0 ? 3 : (variant == 1 ? 5 : 4)); i++)
        add_word({$urandom, $urandom, $urandom, $urandom});
      if (variant == 2)
        pkt_data_keep[16 * 3 + 5] = 1'b0;
      issue_packet(64'h0, 5 + variant, 0, 1'b0, 1'b1);
      send_sectors({$urandom, $urandom}, 5 + variant, 0, variant == 1, 2);
    end

    note("Reserved metadata size writes the entry invalid");
    define_format(4, 1'b1, 2'd3, 1'b0);
    send_sectors({$urandom, $urandom}, 0, 4, 1'b0, 1);
    send_sectors({$urandom, $urandom}, 0, 4, 1'b1, 1);
    send_sectors({$urandom, $urandom}, 1, 1, 1'b1, 1);

    note("Recovery of the slots and the entry");
    load_slot(5, 1'b0);
    load_slot(6, 1'b1);
    define_format(4, 1'b1, META_16, 1'b0);
    send_sectors({$urandom, $urandom}, 5, 4, 1'b0, 1);
    send_sectors({$urandom, $urandom}, 6, 0, 1'b1, 2);
    wait_idle(40000, "malformed configuration");
  endtask

  task automatic test_errors();
    configure_default();
    set_pace(90, 80, 90, 80);

    note("Four full sectors so that the short packets land in used banks");
    send_sectors({$urandom, $urandom}, 0, 7, 1'b0, 1);
    send_sectors({$urandom, $urandom}, 1, 7, 1'b0, 1);
    send_sectors({$urandom, $urandom}, 2, 5, 1'b1, 1);
    send_sectors({$urandom, $urandom}, 3, 5, 1'b1, 1);

    note("tlast at beat 0, beat 1 and beat 255");
    clear_packet();
    add_data(16);
    issue_packet({$urandom, $urandom}, 0, 0, 1'b0, 1'b0);
    clear_packet();
    add_data(32);
    issue_packet({$urandom, $urandom}, 1, 7, 1'b0, 1'b0);
    clear_packet();
    add_data(4096);
    issue_packet({$urandom, $urandom}, 2, 7, 1'b0, 1'b0);
    clear_packet();
    add_data(4096);
    add_meta(64);
    issue_packet({$urandom, $urandom}, 2, 5, 1'b1, 1'b0);

    note("257 beats of separated 4,096 data, and a 620-byte 512 + 8 packet");
    clear_packet();
    add_data(4112);
    add_meta(128);
    issue_packet({$urandom, $urandom}, 4, 5, 1'b1, 1'b0);
    clear_packet();
    add_data(620);
    issue_packet({$urandom, $urandom}, 0, 0, 1'b0, 1'b0);
    clear_packet();
    add_data(1100);
    add_meta(24);
    issue_packet({$urandom, $urandom}, 0, 1, 1'b1, 1'b0);

    note("tkeep holes: mid-packet, in a non-contiguous last beat, an empty last beat");
    clear_packet();
    add_data(1040);
    pkt_data_keep[530] = 1'b0;
    pkt_data_keep[531] = 1'b0;
    issue_packet({$urandom, $urandom}, 2, 0, 1'b0, 1'b0);
    clear_packet();
    add_data(1040);
    pkt_data_keep[1036] = 1'b0;
    issue_packet({$urandom, $urandom}, 3, 0, 1'b0, 1'b0);
    clear_packet();
    add_data(1024);
    add_meta(32);
    for (int i = 0; i < 16; i++) begin
      pkt_data.push_back(8'($urandom));
      pkt_data_keep.push_back(1'b0);
    end
    issue_packet({$urandom, $urandom}, 1, 1, 1'b1, 1'b0);
    clear_packet();
    add_data(1040);
    for (int i = 0; i < 16; i++) begin
      pkt_data.push_back(8'($urandom));
      pkt_data_keep.push_back(1'b0);
    end
    issue_packet({$urandom, $urandom}, 1, 0, 1'b0, 1'b0);

    note("Short, surplus and holed s_meta");
    clear_packet();
    add_data(1024);
    add_meta(24);
    issue_packet({$urandom, $urandom}, 0, 1, 1'b1, 1'b0);
    clear_packet();
    add_data(1024);
    add_meta(32);
    issue_packet({$urandom, $urandom}, 2, 0, 1'b1, 1'b0);
    clear_packet();
    add_data(1024);
    add_meta(400);
    issue_packet({$urandom, $urandom}, 2, 6, 1'b1, 1'b0);
    clear_packet();
    add_data(1024);
    add_meta(128);
    pkt_meta_keep[70] = 1'b0;
    issue_packet({$urandom, $urandom}, 0, 6, 1'b1, 1'b0);
    clear_packet();
    add_data(512);
    for (int i = 0; i < 8; i++) begin
      pkt_meta.push_back(8'($urandom));
      pkt_meta_keep.push_back(1'b0);
    end
    issue_packet({$urandom, $urandom}, 3, 0, 1'b1, 1'b0);

    note("Unloaded slot in every layout");
    send_sectors({$urandom, $urandom}, 33, 1, 1'b1, 2);
    send_sectors({$urandom, $urandom}, 33, 1, 1'b0, 2);
    send_sectors({$urandom, $urandom}, 34, 7, 1'b1, 1);
    clear_packet();
    add_data(700);
    issue_packet({$urandom, $urandom}, 35, 0, 1'b0, 1'b0);

    note("Undefined format, then pairing must still hold");
    define_format(3, 1'b0, META_8, 1'b0);
    clear_packet();
    add_word({96'h0, format_command(1'b0, 1'b0, META_8, 1'b0)});
    issue_packet(64'h0, 0, 3, 1'b0, 1'b1);
    send_sectors({$urandom, $urandom}, 0, 3, 1'b0, 2);
    send_sectors({$urandom, $urandom}, 1, 3, 1'b1, 3);
    send_sectors({$urandom, $urandom}, 2, 1, 1'b1, 2);
    clear_packet();
    add_data(48);
    add_meta(200);
    issue_packet({$urandom, $urandom}, 2, 3, 1'b1, 1'b0);
    send_sectors({$urandom, $urandom}, 4, 6, 1'b1, 2);

    note("Same format with both input layouts");
    for (int p = 0; p < 4; p++)
      send_sectors({$urandom, $urandom}, p, 2, p % 2 == 0, 2);
    wait_idle(80000, "error cases");
    test_meta_ring();
  endtask

  // Short entries over a full ring, and surplus s_meta on either side of tlast
  task automatic test_meta_ring();
    int formats [3];
    formats = '{0, 1, 6};
    set_pace(100, 100, 100, 100);

    note("Ring filled with 64-byte entries");
    send_sectors({$urandom, $urandom}, 1, 6, 1'b1, 32);
    wait_idle(40000, "ring fill");

    // An entry of 8 to 24 bytes ends in its first word, so its second word is
    // never written and must read as zero. A period of seven words, one short
    // entry and five 16-byte entries, puts that word on all 64 positions, each
    // written with nonzero data one pass before.
    note("Short 64-byte entries at every ring position");
    for (int p = 0; p < 64; p++) begin
      clear_packet();
      add_data(512);
      add_meta(8 * $urandom_range(3, 1));
      issue_packet({$urandom, $urandom}, $urandom_range(7), p % 2 == 0 ? 6 : 2, 1'b1, 1'b0);
      send_sectors({$urandom, $urandom}, $urandom_range(7), 1, 1'b1, 5);
    end
    wait_idle(200000, "short entries");

    note("Surplus s_meta after the data tlast");
    for (int f = 0; f < 3; f++) begin
      wait_idle(20000, "before surplus after tlast");
      meta_hold = 1'b1;
      clear_packet();
      add_data(1024);
      add_meta(5 * bench_model::meta_bytes(formats[f]));
      issue_packet({$urandom, $urandom}, f, formats[f], 1'b1, 1'b0);
      wait_inputs_taken(5000, "data ahead of surplus");
      wait_cycles(20);
      meta_hold = 1'b0;
      send_sectors({$urandom, $urandom}, f + 3, formats[f], 1'b1, 2);
      send_sectors({$urandom, $urandom}, f + 4, formats[(f + 1) % 3], 1'b1, 1);
    end
    wait_idle(40000, "surplus after tlast");

    note("Surplus s_meta before the data tlast");
    set_pace(10, 100, 100, 100);
    for (int f = 0; f < 3; f++) begin
      clear_packet();
      add_data(1024);
      add_meta(5 * bench_model::meta_bytes(formats[f]));
      issue_packet({$urandom, $urandom}, f, formats[f], 1'b1, 1'b0);
      send_sectors({$urandom, $urandom}, f + 3, formats[f], 1'b1, 2);
    end
    wait_idle(40000, "surplus before tlast");

    note("Long 8- and 16-byte packets, s_meta at full rate");
    set_pace(100, 100, 100, 100);
    send_sectors({$urandom, $urandom}, 2, 7, 1'b0, 1);
    send_sectors({$urandom, $urandom}, 3, 0, 1'b1, 40);
    send_sectors({$urandom, $urandom}, 4, 1, 1'b1, 40);
    send_sectors({$urandom, $urandom}, 5, 0, 1'b1, 3);
    wait_idle(60000, "full-rate s_meta");
  endtask

  // Traffic that is cut by a reset at a random cycle
  task automatic random_traffic(input int packets);
    for (int p = 0; p < packets; p++)
      random_packet(2);
  endtask

  // Capture setting (scan_mode 1, scan_en 0). rst_n reaches the core without
  // the synchronizer, and the macro wrappers return write data in place of
  // stored data, so the payload of loaded slots is not judged there.
  task automatic scan_mode_reset();
    wait_idle(20000, "before scan mode");
    @(posedge clk);
    #(drive_ns);
    scan_mode = 1'b1;
    for (int i = 0; i < 8; i++) begin
      @(posedge clk);
      #(drive_ns);
      if (!(s_data_tready && s_meta_tready))
        fail($sformatf("tready %b%b with scan_mode 1 and rst_n high", s_data_tready, s_meta_tready));
    end

    note("Traffic and a key write in scan mode");
    payload_differs = 0;
    random_traffic(4);
    send_sectors({$urandom, $urandom}, 1, 5, 1'b1, 1);
    send_sectors({$urandom, $urandom}, 21, 2, 1'b0, 2);
    load_slot(9, 1'b1);
    send_sectors({$urandom, $urandom}, 9, 1, 1'b0, 2);
    wait_idle(40000, "traffic in scan mode");
    if (payload_differs == 0)
      fail("every payload in scan mode matched the ciphertext, so the wrapper bypass did not show");

    note("Out of scan mode and back, with the tables and keys as they were");
    @(posedge clk);
    #(drive_ns);
    scan_mode = 1'b0;
    send_sectors({$urandom, $urandom}, 9, 1, 1'b1, 2);
    send_sectors({$urandom, $urandom}, 3, 6, 1'b0, 1);
    random_traffic(3);
    wait_idle(40000, "traffic after scan mode");
    @(posedge clk);
    #(drive_ns);
    scan_mode = 1'b1;

    // The first cycles after the release are left idle here and tried by the
    // scan_reset test, because the RTL takes a beat twice there.
    note("rst_n of one edge in mid-traffic in scan mode");
    random_traffic(6);
    wait_cycles($urandom_range(1200, 200));
    pulse_rst(1);
    model_clear_tables();
    wait_ready(SCAN_OPEN_EDGE + 1, "ports after rst_n in scan mode");
    send_sectors({$urandom, $urandom}, 2, 0, 1'b1, 1);
    write_flags(2, 1'b1, 1'b0);
    define_format(0, 1'b0, META_8, 1'b1);
    send_sectors({$urandom, $urandom}, 2, 0, 1'b0, 2);
    send_sectors({$urandom, $urandom}, 4, 0, 1'b1, 1);
    wait_idle(20000, "after rst_n of one edge in scan mode");

    pulse_rst(4);
    model_clear_tables();
    repeat (RESET_OPEN_EDGE) @(posedge clk);
    for (int i = 0; i < 8; i++) begin
      @(posedge clk);
      #(drive_ns);
      if (!(s_data_tready && s_meta_tready))
        fail($sformatf("tready %b%b after rst_n release in scan mode", s_data_tready, s_meta_tready));
    end
    scan_mode = 1'b0;

    // Formats and flags cleared, keys kept, with the key written in scan mode
    send_sectors({$urandom, $urandom}, 2, 0, 1'b0, 1);
    write_flags(2, 1'b1, 1'b0);
    define_format(0, 1'b0, META_8, 1'b0);
    send_sectors({$urandom, $urandom}, 2, 0, 1'b1, 2);
    send_sectors({$urandom, $urandom}, 3, 0, 1'b0, 1);
    write_flags(9, 1'b1, 1'b1);
    define_format(1, 1'b0, META_16, 1'b1);
    send_sectors({$urandom, $urandom}, 9, 1, 1'b0, 2);
    wait_idle(20000, "after rst_n in scan mode");
  endtask

  // Scan-mode rst_n at the ports: no transfer at an edge at which rst_n is low,
  // and a beat presented from the first cycle after the release is taken once.
  // The RTL fails both, so this test stays out of the sign-off runs and is
  // listed as an open item.
  task automatic test_scan_reset();
    configure_default();
    wait_idle(5000, "configuration before scan mode");
    @(posedge clk);
    #(drive_ns);
    scan_mode = 1'b1;
    scan_strict = 1'b1;
    set_pace(100, 100, 100, 100);

    note("rst_n of one edge with s_data presented in scan mode");
    random_traffic(8);
    wait_cycles($urandom_range(60, 20));
    pulse_rst(1);
    model_clear_tables();
    wait_ready(SCAN_OPEN_EDGE + 1, "ports after rst_n in scan mode");
    configure_default();
    wait_idle(20000, "after rst_n with s_data presented");

    // A one-beat packet shows a beat taken twice as a second output packet
    note("Access in the first cycle after rst_n in scan mode");
    for (int length = 1; length <= 4; length += 3) begin
      pulse_rst(length);
      model_clear_tables();
      clear_packet();
      add_data(16);
      issue_packet({$urandom, $urandom}, 2, 0, 1'b0, 1'b0);
      define_format(0, 1'b0, META_8, 1'b0);
      write_flags(2, 1'b1, 1'b0);
      send_sectors({$urandom, $urandom}, 2, 0, 1'b1, 1);
      wait_idle(20000, "first access after rst_n in scan mode");
    end

    @(posedge clk);
    #(drive_ns);
    scan_mode = 1'b0;
    scan_strict = 1'b0;
  endtask

  task automatic test_resets();
    logic [63:0] value;
    int          cut;

    note("rst_n alone at its minimum length in mid-traffic");
    configure_default();
    wait_idle(5000, "configuration before rst_n");
    set_pace($urandom_range(100, 50), $urandom_range(100, 50), $urandom_range(100, 40), $urandom_range(100, 40));
    random_traffic(12);
    tap_load(IR_BYPASS);
    cut = $urandom_range(3000, 300);
    wait_cycles(cut);
    pulse_rst(4);
    model_clear_tables();

    note("Access in the first cycle after the release");
    write_flags(2, 1'b1, 1'b0);
    define_format(0, 1'b0, META_8, 1'b0);
    send_sectors({$urandom, $urandom}, 2, 0, 1'b0, 2);
    define_format(5, 1'b1, META_64, 1'b1);
    load_slot(3, 1'b1);
    send_sectors({$urandom, $urandom}, 3, 5, 1'b1, 1);
    send_sectors({$urandom, $urandom}, 4, 0, 1'b1, 1);
    wait_idle(20000, "after rst_n");

    // A short and a 257-beat packet on each entry that rst_n left undefined
    note("Undefined format entries after rst_n");
    for (int fmt = 0; fmt < 8; fmt++) begin
      if (!fmt_valid[fmt]) begin
        clear_packet();
        add_data(16);
        add_meta(8);
        issue_packet({$urandom, $urandom}, 3, fmt, fmt % 2 == 0, 1'b0);
        clear_packet();
        add_data(4112);
        add_meta(fmt % 4 == 0 ? 136 : 8 * fmt);
        issue_packet({$urandom, $urandom}, 3, fmt, fmt % 2 == 1, 1'b0);
      end
    end
    send_sectors({$urandom, $urandom}, 3, 5, 1'b1, 1);
    wait_idle(20000, "undefined entries");

    note("The TAP keeps its instruction through rst_n");
    check_bypass("IR after rst_n");

    note("trst_n alone in mid-traffic");
    configure_default();
    random_traffic(6);
    wait_cycles($urandom_range(1500, 200));
    pulse_trst(10.5);
    tap_idle();
    check_idcode("first access after trst_n");
    wait_idle(40000, "traffic across trst_n");

    note("Both together");
    random_traffic(6);
    wait_cycles($urandom_range(1500, 200));
    fork
      pulse_rst(4);
      pulse_trst(10.5);
    join
    model_clear_tables();
    tap_idle();
    check_idcode("after both resets");
    configure_default();
    random_traffic(4);
    wait_idle(40000, "after both resets");

    note("rst_n in scan mode, with its synchronizer bypassed");
    scan_mode_reset();

    note("rst_n with run held");
    set_pace(100, 100, 100, 100);
    mbist_write(1'b1);
    run_expected = 1'b1;
    wait_closed(400, "run set");
    inputs_closed = 1'b1;
    wait_cycles(300);
    pulse_rst(4);
    model_clear_tables();
    define_format(0, 1'b0, META_8, 1'b0);
    send_sectors({$urandom, $urandom}, 2, 0, 1'b1, 1);
    mbist_wait_done(40000, "BIST after rst_n");
    inputs_closed = 1'b0;
    mbist_write(1'b0);
    run_expected = 1'b0;
    wait_idle(10000, "traffic after BIST");
    tap_load(IR_MBIST_CTRL);
    tap_dr(1, 64'h0, value);
    if (value[0] !== 1'b0)
      fail("run bit still set");
  endtask

  // BIST in the middle of traffic
  task automatic test_mbist();
    logic [10:0] status;
    int          open_packet;
    longint      beats_before;

    configure_default();
    set_pace(100, 100, 100, 100);
    mbist_status(status);
    if (status !== 11'h0)
      fail($sformatf("status %h before any BIST", status));

    note("Run set mid-packet while m_data is stalled");
    wait_idle(5000, "configuration before BIST");
    m_data_hold = 1'b1;
    send_sectors({$urandom, $urandom}, 3, 7, 1'b0, 4);
    open_packet = packet_id;
    wait_cycles(1500);
    if (s_data_queue.size() == 0)
      fail("packet entered whole while m_data was stalled");
    model_clear_tables();
    define_format(7, 1'b1, META_64, 1'b0);
    send_sectors({$urandom, $urandom}, 3, 7, 1'b0, 1);
    define_format(2, 1'b0, META_64, 1'b0);
    send_sectors({$urandom, $urandom}, 3, 2, 1'b1, 2);
    count_after_close = 1'b0;
    data_after_close = 0;
    meta_after_close = 0;
    mbist_write(1'b1);
    run_expected = 1'b1;
    arm_close = 1'b1;
    m_data_hold = 1'b0;
    wait_packet_out(open_packet, 20000, "packet open at run");
    wait_closed(200, "run mid-packet");
    wait_cycles(8);
    inputs_closed = 1'b1;
    mbist_status(status);
    if (status[0] || status[10:1] !== holding_expect)
      fail($sformatf("status %h during BIST", status));
    mbist_wait_done(40000, "BIST mid-traffic");
    if (data_after_close > 2 || meta_after_close > 2)
      fail($sformatf("%0d s_data and %0d s_meta beats taken after the boundary", data_after_close, meta_after_close));
    count_after_close = 1'b0;
    inputs_closed = 1'b0;
    mbist_write(1'b0);
    run_expected = 1'b0;
    wait_idle(20000, "after BIST mid-traffic");

    note("Separated packet awaiting late metadata when run is set");
    define_format(2, 1'b0, META_64, 1'b0);
    load_slot(3, 1'b1);
    wait_idle(2000, "reload");
    meta_hold = 1'b1;
    send_sectors({$urandom, $urandom}, 3, 2, 1'b1, 2);
    open_packet = packet_id;
    wait_inputs_taken(5000, "data of the late packet");
    beats_before = data_beats_out;
    mbist_write(1'b1);
    run_expected = 1'b1;

    // March C- cannot start before the metadata arrives, so done of the
    // first run must not be read after run is written again
    mbist_status(status);
    if (status[0])
      fail($sformatf("status %h after run was written again: done of the earlier run", status));

    wait_cycles(400);
    if (data_beats_out != beats_before)
      fail("separated packet left before its metadata arrived");
    meta_hold = 1'b0;
    wait_packet_out(open_packet, 20000, "packet awaiting metadata at run");
    wait_closed(200, "run with late metadata");
    wait_cycles(8);
    inputs_closed = 1'b1;
    model_clear_tables();
    define_format(2, 1'b0, META_64, 1'b0);
    send_sectors({$urandom, $urandom}, 3, 2, 1'b0, 1);
    mbist_status(status);
    if (status[0] || status[10:1] !== holding_expect)
      fail($sformatf("status %h during BIST", status));
    mbist_wait_done(40000, "BIST after late metadata");
    inputs_closed = 1'b0;
    mbist_write(1'b0);
    run_expected = 1'b0;
    wait_idle(20000, "after BIST with late metadata");

    note("rst_n pulse with run held");
    define_format(0, 1'b0, META_8, 1'b0);
    load_slot(6, 1'b0);
    send_sectors({$urandom, $urandom}, 6, 0, 1'b0, 1);
    wait_idle(5000, "before BIST with rst_n");
    mbist_write(1'b1);
    run_expected = 1'b1;
    wait_closed(200, "run when idle");
    inputs_closed = 1'b1;
    wait_cycles(600);
    pulse_rst(4);
    model_clear_tables();
    define_format(0, 1'b0, META_8, 1'b0);
    send_sectors({$urandom, $urandom}, 6, 0, 1'b0, 1);
    send_sectors({$urandom, $urandom}, 6, 0, 1'b1, 1);
    mbist_wait_done(40000, "BIST restarted by rst_n");
    inputs_closed = 1'b0;
    mbist_write(1'b0);
    run_expected = 1'b0;
    wait_idle(20000, "after BIST with rst_n");
  endtask

  // trst_n during March C-, with MBIST_STATUS in IR and the controller in
  // Pause-DR. The steps after trst_n reach Run-Test/Idle from Pause-DR and
  // from Test-Logic-Reset alike, so the DR scan that follows reads the
  // status register if the TAP state was kept and IDCODE if it was reset.
  task automatic tap_reset_trial(input bit scan, output logic [31:0] value);
    logic [63:0] data;
    bit          unused;

    @(posedge clk);
    #(drive_ns);
    scan_mode = scan;
    mbist_write(1'b1);
    run_expected = 1'b1;
    wait_closed(200, "run before trst_n");
    inputs_closed = 1'b1;
    tap_load(IR_MBIST_STATUS);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);

    @(negedge tck);
    trst_n = 1'b0;
    if (!scan) begin
      inputs_closed = 1'b0;
      run_expected = 1'b0;
    end
    #10.5;
    trst_n = 1'b1;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_idle();
    tap_dr(32, 64'h0, data);
    value = data[31:0];
  endtask

  task automatic tap_scan_mode();
    logic [31:0] value;
    logic [10:0] status;
    logic [9:0]  pass_functional;

    // The run keeps going after trst_n, and its reads see the wrappers'
    // write data, so it ends with every pass bit 0.
    note("trst_n with scan_mode 1 keeps the controller, IR, run bit and holding register");
    tap_reset_trial(1'b1, value);
    if (value !== {21'd0, holding_expect, 1'b0})
      fail($sformatf("DR scan after trst_n in scan mode read %h, not the status %h", value,
                     {21'd0, holding_expect, 1'b0}));
    pass_functional = pass_expect;
    pass_expect = '0;
    mbist_wait_done(40000, "BIST in scan mode across trst_n");
    pass_expect = pass_functional;
    @(posedge clk);
    #(drive_ns);
    scan_mode = 1'b0;
    inputs_closed = 1'b0;
    mbist_write(1'b0);
    run_expected = 1'b0;
    wait_ready(400, "run cleared after BIST in scan mode");
    model_clear_tables();

    note("trst_n with scan_mode 0 resets them and aborts March C-");
    tap_reset_trial(1'b0, value);
    if (value !== IDCODE_VALUE)
      fail($sformatf("DR scan after trst_n read %h, not IDCODE", value));
    wait_ready(400, "run cleared by trst_n");
    holding_expect = '0;
    mbist_status(status);
    if (status !== 11'h0)
      fail($sformatf("status %h after trst_n aborted BIST", status));
    model_clear_tables();

    note("With scan_mode 1 the TAP runs while trst_n is low, and resets when scan_mode falls");
    tap_load(IR_BYPASS);
    scan_mode = 1'b1;
    trst_n = 1'b0;
    check_bypass("BYPASS with trst_n low in scan mode");
    tap_load(IR_MBIST_STATUS);
    @(negedge tck);
    tms = 1'b1;
    scan_mode = 1'b0;
    #10.5;
    trst_n = 1'b1;
    repeat (2) @(posedge tck);
    tap_idle();
    check_idcode("IDCODE after scan_mode fell with trst_n low");
  endtask

  task automatic test_tap();
    logic [63:0] value;
    logic [3:0]  captured;
    logic [10:0] status;
    bit          unused;
    logic [15:0] low_half;

    note("Reset value and capture of IR");
    check_idcode("IDCODE after trst_n");
    tap_load(IR_BYPASS);
    check_bypass("BYPASS");
    for (int code = 0; code < 16; code++) begin
      if (code != IR_IDCODE && code != IR_MBIST_CTRL && code != IR_MBIST_STATUS) begin
        tap_load(4'(code));
        check_bypass($sformatf("code %b", 4'(code)));
      end
    end
    tap_load(IR_IDCODE);
    check_idcode("IDCODE loaded");

    note("Test-Logic-Reset through tms restores IDCODE");
    tap_load(IR_BYPASS);
    tap_reset_tms();
    check_idcode("IDCODE after tms reset");

    note("Shift through Pause-DR and Exit2-DR");
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 16; i++)
      tap_step(i == 15, 1'b0, low_half[i]);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 16; i++)
      tap_step(i == 15, 1'b0, value[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if ({value[15:0], low_half} !== IDCODE_VALUE)
      fail($sformatf("IDCODE through Pause-DR read %h", {value[15:0], low_half}));

    note("IR shift through Pause-IR");
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b1, captured[0]);
    tap_step(1'b1, 1'b1, captured[1]);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b1, captured[2]);
    tap_step(1'b1, 1'b1, captured[3]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== 4'b0001)
      fail($sformatf("IR captured %b through Pause-IR", captured));
    check_bypass("BYPASS loaded through Pause-IR");

    note("Status and control registers");
    mbist_status(status);
    if (status !== 11'h0)
      fail($sformatf("status %h after trst_n", status));
    tap_load(IR_MBIST_CTRL);
    tap_dr(1, 64'h0, value);
    if (value[0] !== 1'b0)
      fail("run reads 1 after trst_n");
    tap_dr(1, 64'h1, value);
    run_expected = 1'b1;
    tap_dr(1, 64'h1, value);
    if (value[0] !== 1'b1)
      fail("run does not read back 1");
    wait_closed(200, "run from the TAP test");
    mbist_wait_done(40000, "BIST from the TAP test");
    tap_load(IR_MBIST_CTRL);
    tap_dr(1, 64'h0, value);
    run_expected = 1'b0;
    if (value[0] !== 1'b1)
      fail("run changed by a BIST");
    tap_dr(1, 64'h0, value);
    if (value[0] !== 1'b0)
      fail("run does not read back 0");
    wait_ready(200, "run cleared");
    mbist_status(status);
    if (status !== {pass_expect, 1'b1})
      fail($sformatf("status %h after BIST", status));

    note("Test-Logic-Reset through tms clears run");
    mbist_write(1'b1);
    run_expected = 1'b1;
    wait_closed(200, "second run");
    tap_reset_tms();
    run_expected = 1'b0;
    wait_ready(400, "run cleared by tms reset");
    tap_load(IR_MBIST_CTRL);
    tap_dr(1, 64'h0, value);
    if (value[0] !== 1'b0)
      fail("run reads 1 after Test-Logic-Reset");

    note("Capture-DR samples done at its own edge");
    mbist_write(1'b1);
    run_expected = 1'b1;
    wait_closed(200, "run with tck to be stopped");
    tap_load(IR_MBIST_STATUS);
    @(negedge tck);
    tms = 1'b0;
    tck_stopped = 1'b1;
    wait_cycles(8000);

    // done has settled during the stop. Two synchronizer flops and the load of
    // the holding register take three tck edges, so the Capture-DR at the
    // fourth edge after the restart must read the run that set done.
    tck_stopped = 1'b0;
    tap_dr(11, 64'h0, value);
    if (value[10:0] !== {pass_expect, 1'b1})
      fail($sformatf("status %h at the fourth tck edge after a stop, expected %h", value[10:0], {pass_expect, 1'b1}));
    holding_expect = pass_expect;
    mbist_write(1'b0);
    run_expected = 1'b0;
    wait_ready(400, "run cleared after the stopped tck");

    tap_scan_mode();

    note("Traffic after the TAP test");
    configure_default();
    random_traffic(3);
    wait_idle(20000, "traffic after TAP test");
  endtask

  // Resets around the crossings of run, done and pass
  task automatic cdc_rst_trial(input int offset, input string step);
    logic [63:0] unused;
    tap_load(IR_MBIST_CTRL);
    run_expected = 1'b1;
    fork
      tap_dr(1, 64'h1, unused);
      begin
        @(update_entry);
        repeat (offset) @(posedge clk);
        pulse_rst(4);
      end
    join
    mbist_wait_done(60000, step);
    mbist_write(1'b0);
    run_expected = 1'b0;
    wait_ready(200, step);
  endtask

  task automatic cdc_trst_trial(input int offset, input string step);
    logic [63:0] unused;
    logic [10:0] status;
    tap_load(IR_MBIST_CTRL);
    run_expected = 1'b1;
    tap_hold_tms = 1'b1;
    fork
      tap_dr(1, 64'h1, unused);
      begin
        @(update_entry);
        repeat (offset) @(posedge clk);
        #0.1;
        tms = 1'b1;
        trst_n = 1'b0;
        #10.5;
        trst_n = 1'b1;
      end
    join
    tap_hold_tms = 1'b0;
    tms = 1'b1;
    repeat (3) @(posedge tck);
    holding_expect = '0;
    tap_idle();
    run_expected = 1'b0;
    wait_ready(300, step);
    mbist_status(status);
    if (status !== 11'h0)
      fail($sformatf("%s: status %h after trst_n", step, status));
  endtask

  // Returns 1 when BIST had finished before trst_n cleared run
  task automatic cdc_done_probe(input int offset, output bit finished);
    logic [63:0] unused;
    logic [10:0] status;
    tap_load(IR_MBIST_CTRL);
    tap_dr(1, 64'h1, unused);
    repeat (offset) @(posedge clk);
    #0.1;
    tms = 1'b1;
    trst_n = 1'b0;
    #10.5;
    trst_n = 1'b1;
    repeat (3) @(posedge tck);
    holding_expect = '0;
    tap_idle();
    wait_ready(300, "done probe");
    repeat (6) @(posedge tck);
    mbist_status(status);
    finished = status[0];
    if (status !== 11'h0 && status !== {pass_expect, 1'b1})
      fail($sformatf("status %h after trst_n at %0d cycles into BIST", status, offset));
  endtask

  task automatic test_reset_cdc();
    int low;
    int high;
    int middle;
    bit finished;

    note("rst_n across the run request");
    for (int offset = 6; offset <= 16; offset += 2)
      cdc_rst_trial(offset, $sformatf("rst_n at %0d cycles after Update-DR entry", offset));

    note("trst_n across the run request");
    pulse_rst(4);
    for (int offset = 7; offset <= 15; offset += 2)
      cdc_trst_trial(offset, $sformatf("trst_n at %0d cycles after Update-DR entry", offset));

    note("End of BIST found with trst_n probes, bounded first by a poll");
    begin : coarse_bound
      logic [63:0] unused;
      longint      start;
      tap_load(IR_MBIST_CTRL);
      tap_dr(1, 64'h1, unused);
      start = cycle;
      run_expected = 1'b1;
      mbist_wait_done(60000, "BIST length");
      high = int'(cycle - start);
      mbist_write(1'b0);
      run_expected = 1'b0;
      wait_ready(300, "BIST length");
    end
    low = 0;
    cdc_done_probe(high, finished);
    if (!finished) begin
      fail($sformatf("BIST not finished %0d cycles after run", high));
      finish_bench();
    end
    while (high - low > 2) begin
      middle = (low + high) / 2;
      cdc_done_probe(middle, finished);
      if (finished)
        high = middle;
      else
        low = middle;
    end
    $display("BIST ends about %0d cycles after the run update", high);

    note("rst_n and trst_n in each tck cycle of the done and pass transfer");
    for (int offset = high - 6; offset <= high + 66; offset += 8) begin
      logic [63:0] unused;
      tap_load(IR_MBIST_CTRL);
      run_expected = 1'b1;
      tap_dr(1, 64'h1, unused);
      repeat (offset) @(posedge clk);
      holding_free = 1'b1;
      pulse_rst(4);
      mbist_wait_done(60000, $sformatf("rst_n at %0d cycles into BIST", offset));
      holding_free = 1'b0;
      mbist_write(1'b0);
      run_expected = 1'b0;
      wait_ready(200, "after done transfer trial");
    end
    for (int offset = high + 10; offset <= high + 70; offset += 20)
      cdc_done_probe(offset, finished);

    note("Slice still works");
    configure_default();
    for (int p = 0; p < 3; p++)
      send_sectors({$urandom, $urandom}, p, p % 2 == 0 ? 0 : 7, p == 1, 1);
    wait_idle(10000, "traffic after reset crossings");
  endtask

  // Layout changes with s_meta early and late
  task automatic test_review();
    configure_default();

    note("Alternate input layouts, s_meta leading");
    set_pace(40, 100, 100, 100);
    for (int p = 0; p < 12; p++)
      send_sectors({$urandom, $urandom}, p % 8, p % 3 == 0 ? 6 : (p % 3 == 1 ? 1 : 2), p % 2 == 0,
                   $urandom_range(4, 2));
    wait_idle(60000, "alternating layouts, early s_meta");

    note("Alternate input layouts, s_meta late");
    set_pace(100, 30, 80, 80);
    meta_hold = 1'b1;
    for (int p = 0; p < 8; p++)
      send_sectors({$urandom, $urandom}, p % 8, p % 2 == 0 ? 0 : 1, p % 3 != 1, $urandom_range(3, 1));
    wait_cycles(2500);
    meta_hold = 1'b0;
    wait_idle(60000, "alternating layouts, late s_meta");

    note("Layout change behind separated packets of one format");
    set_pace(100, 100, 100, 100);
    for (int p = 0; p < 6; p++)
      send_sectors({$urandom, $urandom}, 1, 1, p < 3 || p == 5, 2);
    wait_idle(40000, "layout change on one format");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // FIPS-197 Appendix C.3, bytes in stream order
  task automatic check_reference();
    logic [255:0] key;
    logic [127:0] schedule [15];
    logic [127:0] plain;
    for (int i = 0; i < 32; i++)
      key[8*i +: 8] = 8'(i);
    for (int i = 0; i < 16; i++)
      plain[8*i +: 8] = {4'(i), 4'(i)};
    expand_key(key, schedule);
    if (aes_encrypt(schedule, plain) !== 128'h8960494b9049fceabf456751cab7a28e)
      fail("bench AES-256 reference fails the FIPS-197 known answer");
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_stuck_plusarg();
    check_reference();
    model_clear_tables();
    start_bench();
    case (test_name)
      "workload":  test_workload();
      "formats":   test_formats();
      "stalls":    test_stalls();
      "config":    test_config();
      "errors":    test_errors();
      "resets":    begin
        test_resets();
        test_scan_reset();
      end
      "reset_cdc": test_reset_cdc();
      "mbist":     test_mbist();
      "tap":       test_tap();
      "review":    test_review();
      "scan_reset": test_scan_reset();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  // Watchdog
  initial begin : watchdog
    #2_000_000.0;
    fail("watchdog: test did not end within 2 ms");
    finish_bench();
  end

endmodule
