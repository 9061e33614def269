diff -ruN a/tb/oeiras_xsf_tb.sv b/tb/oeiras_xsf_tb.sv
--- a/tb/oeiras_xsf_tb.sv
+++ b/tb/oeiras_xsf_tb.sv
@@ -91,7 +91,7 @@
   localparam logic [3:0] IR_MBIST_CTRL   = 4'b0010;
   localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
   localparam logic [3:0] IR_BYPASS       = 4'b1111;
-  localparam logic [31:0] IDCODE_VALUE   = 32'h0005_F001;
+  localparam logic [31:0] IDCODE_VALUE   = 32'h1005_F001;
 
   localparam int RESET_QUIET_EDGE = 2;
   localparam int RESET_OPEN_EDGE  = 3;
@@ -198,6 +198,11 @@
   bit           fmt_out_sep  [8];
   int           bank_next;
 
+  // Loaded-slot sectors by metadata size and encrypt flag
+  int           flag_error_sectors   = 0;
+  int           meta8_clear_sectors  = 0;
+  int           wide_encrypt_sectors = 0;
+
   // One-word staging fault, from the stuck plusargs
   int           fault_bank   = -1;
   int           fault_half;
@@ -719,6 +724,18 @@
             error = 1'b1;
         end
 
+        // Encrypt flag with 8-byte metadata
+        if (slot_valid[slot]) begin
+          if (meta_size == 8 && slot_encrypt[slot] && !error)
+            flag_error_sectors++;
+          else if (meta_size == 8 && !slot_encrypt[slot])
+            meta8_clear_sectors++;
+          else if (meta_size > 8 && slot_encrypt[slot])
+            wide_encrypt_sectors++;
+        end
+        if (meta_size == 8 && slot_encrypt[slot])
+          error = 1'b1;
+
         // Cipher
         if (!slot_valid[slot]) begin
           for (int i = 0; i < data_size + meta_size; i++)
@@ -2380,6 +2397,196 @@
     wait_idle(40000, "layout change on one format");
   endtask
 
+  // Encrypt flag against each metadata size, and the IDCODE version field
+  task automatic test_revision();
+    int          fmt;
+    int          last_packet;
+    longint      lba;
+    logic [31:0] command;
+    logic [63:0] value;
+
+    note("IDCODE after trst_n and after Test-Logic-Reset through tms");
+    check_idcode("IDCODE after trst_n");
+    tap_load(IR_BYPASS);
+    tap_reset_tms();
+    tap_dr(32, 64'h0, value);
+    if (value[31:28] !== IDCODE_VALUE[31:28])
+      fail($sformatf("IDCODE version field %h, expected %h", value[31:28], IDCODE_VALUE[31:28]));
+    if (value[31:0] !== IDCODE_VALUE)
+      fail($sformatf("IDCODE read %h after tms reset", value[31:0]));
+
+    note("8-byte metadata with the flag set and clear, every layout");
+    load_slot(1, 1'b1);
+    load_slot(2, 1'b0);
+    lba = 64'hFFFF_FFFF_FFFF_FFFE;
+    fmt = 0;
+    for (int size = 0; size < 2; size++) begin
+      for (int out_sep = 0; out_sep < 2; out_sep++) begin
+        define_format(fmt, size == 1, META_8, out_sep == 1);
+        for (int slot = 1; slot <= 2; slot++) begin
+          for (int in_sep = 0; in_sep < 2; in_sep++) begin
+            send_sectors(lba, slot, fmt, in_sep == 1, size == 1 ? 1 : 3);
+            lba = lba + (size == 1 ? 1 : 3);
+          end
+        end
+        fmt++;
+      end
+    end
+    check_idcode("IDCODE during traffic");
+    wait_idle(60000, "8-byte metadata");
+
+    note("16- and 64-byte metadata with the flag, encrypted and not flagged");
+    set_pace(80, 70, 70, 60);
+    define_format(4, 1'b0, META_16, 1'b1);
+    define_format(5, 1'b0, META_64, 1'b0);
+    define_format(6, 1'b1, META_16, 1'b0);
+    define_format(7, 1'b1, META_64, 1'b1);
+    for (fmt = 4; fmt < 8; fmt++) begin
+      send_sectors({$urandom, $urandom}, 1, fmt, 1'b0, fmt < 6 ? 2 : 1);
+      send_sectors({$urandom, $urandom}, 1, fmt, 1'b1, fmt < 6 ? 2 : 1);
+      send_sectors({$urandom, $urandom}, 2, fmt, fmt % 2 == 0, 1);
+    end
+    wait_idle(60000, "16- and 64-byte metadata");
+    set_pace(100, 100, 100, 100);
+
+    note("Partial sector and metadata hole, flag set and clear");
+    clear_packet();
+    add_data(820);
+    issue_packet({$urandom, $urandom}, 1, 0, 1'b0, 1'b0);
+    clear_packet();
+    add_data(820);
+    issue_packet({$urandom, $urandom}, 2, 0, 1'b0, 1'b0);
+    clear_packet();
+    add_data(1024);
+    add_meta(16);
+    pkt_meta_keep[12] = 1'b0;
+    issue_packet({$urandom, $urandom}, 2, 1, 1'b1, 1'b0);
+
+    note("Flag flipped between packets of one format");
+    send_sectors({$urandom, $urandom}, 1, 0, 1'b0, 2);
+    write_flags(1, 1'b1, 1'b0);
+    send_sectors({$urandom, $urandom}, 1, 0, 1'b1, 2);
+    write_flags(1, 1'b1, 1'b1);
+    send_sectors({$urandom, $urandom}, 1, 0, 1'b0, 1);
+    send_sectors({$urandom, $urandom}, 2, 3, 1'b1, 1);
+    load_slot(2, 1'b1);
+    send_sectors({$urandom, $urandom}, 2, 3, 1'b0, 1);
+    load_slot(2, 1'b0);
+    send_sectors({$urandom, $urandom}, 2, 3, 1'b1, 1);
+
+    note("Format and flags written in one packet");
+    command = format_command(1'b1, 1'b0, META_8, 1'b1) | 32'h0003_0002;
+    clear_packet();
+    add_word({96'h0, command});
+    issue_packet(64'h0, 2, 4, 1'b0, 1'b1);
+    send_sectors({$urandom, $urandom}, 2, 4, 1'b0, 2);
+    command = format_command(1'b1, 1'b0, META_16, 1'b1) | 32'h0001_0002;
+    clear_packet();
+    add_word({96'h0, command});
+    issue_packet(64'h0, 2, 4, 1'b0, 1'b1);
+    send_sectors({$urandom, $urandom}, 2, 4, 1'b1, 2);
+
+    // Slot 1 holds the flag and slot 2 does not, and a two-beat flags write
+    // must change neither.
+    note("Malformed flags writes leave the flag");
+    for (int slot = 1; slot <= 2; slot++) begin
+      clear_packet();
+      add_word({96'h0, slot == 1 ? 32'h0001_0002 : 32'h0003_0002});
+      add_word({$urandom, $urandom, $urandom, $urandom});
+      issue_packet(64'h0, slot, 0, 1'b0, 1'b1);
+      send_sectors({$urandom, $urandom}, slot, 0, 1'b0, 1);
+    end
+    wait_idle(40000, "flag changes in stream order");
+
+    // The slice may apply each configuration packet once the sectors ahead
+    // of it have left the cipher, which it can do before they reach m_data.
+    note("Flags and format rewritten behind sectors held at m_data");
+    m_data_hold = 1'b1;
+    send_sectors({$urandom, $urandom}, 1, 0, 1'b0, 1);
+    write_flags(1, 1'b1, 1'b0);
+    send_sectors({$urandom, $urandom}, 1, 0, 1'b1, 1);
+    define_format(0, 1'b0, META_16, 1'b0);
+    write_flags(1, 1'b1, 1'b1);
+    send_sectors({$urandom, $urandom}, 1, 0, 1'b0, 1);
+    define_format(0, 1'b0, META_8, 1'b0);
+    send_sectors({$urandom, $urandom}, 1, 0, 1'b1, 1);
+    wait_cycles(3000);
+    m_data_hold = 1'b0;
+    wait_idle(20000, "rewrites behind held m_data");
+
+    note("Flags rewritten behind a separated packet with late metadata");
+    meta_hold = 1'b1;
+    send_sectors({$urandom, $urandom}, 1, 1, 1'b1, 2);
+    write_flags(1, 1'b1, 1'b0);
+    send_sectors({$urandom, $urandom}, 1, 1, 1'b0, 1);
+    wait_cycles(1500);
+    meta_hold = 1'b0;
+    wait_idle(10000, "rewrite behind late metadata");
+
+    // m_data of the later packets must leave while the metadata of the
+    // earlier ones is still held, so the rewrites take effect with those
+    // sectors in the egress.
+    note("Format and flags rewritten while metadata waits at m_meta");
+    write_flags(1, 1'b1, 1'b1);
+    m_meta_hold = 1'b1;
+    send_sectors({$urandom, $urandom}, 1, 3, 1'b1, 1);
+    send_sectors({$urandom, $urandom}, 1, 1, 1'b0, 2);
+    define_format(3, 1'b1, META_64, 1'b1);
+    send_sectors({$urandom, $urandom}, 1, 3, 1'b0, 1);
+    write_flags(1, 1'b1, 1'b0);
+    send_sectors({$urandom, $urandom}, 1, 1, 1'b1, 2);
+    last_packet = packet_id;
+    begin : drain_data
+      int waited;
+      waited = 0;
+      while (m_data_expect.size() > 0 && int'(m_data_expect[0].packet) <= last_packet) begin
+        @(posedge clk);
+        waited++;
+        if (waited > 20000) begin
+          fail("m_data stalled while m_meta was held");
+          break;
+        end
+      end
+    end
+    if (m_meta_expect.size() == 0)
+      fail("no m_meta beat left waiting behind the rewrites");
+    m_meta_hold = 1'b0;
+    wait_idle(10000, "rewrites behind held metadata");
+
+    note("Unloaded slot with the flag set");
+    write_flags(5, 1'b0, 1'b1);
+    send_sectors({$urandom, $urandom}, 5, 0, 1'b0, 3);
+    send_sectors({$urandom, $urandom}, 5, 1, 1'b1, 2);
+    send_sectors({$urandom, $urandom}, 5, 2, 1'b1, 1);
+    send_sectors({$urandom, $urandom}, 5, 5, 1'b0, 1);
+    write_flags(1, 1'b1, 1'b1);
+    clear_packet();
+    add_word({96'h0, 32'h0000_0004});
+    for (int i = 0; i < 4; i++)
+      add_word({$urandom, $urandom, $urandom, $urandom});
+    issue_packet(64'h0, 1, 0, 1'b0, 1'b1);
+    send_sectors({$urandom, $urandom}, 1, 0, 1'b1, 2);
+    write_flags(1, 1'b1, 1'b1);
+    send_sectors({$urandom, $urandom}, 1, 0, 1'b0, 2);
+
+    note("Undefined format with the flag set");
+    clear_packet();
+    add_word({96'h0, format_command(1'b0, 1'b0, META_8, 1'b0)});
+    issue_packet(64'h0, 1, 6, 1'b0, 1'b1);
+    send_sectors({$urandom, $urandom}, 1, 6, 1'b0, 2);
+    send_sectors({$urandom, $urandom}, 1, 6, 1'b1, 2);
+    define_format(7, 1'b0, 2'd3, 1'b1);
+    send_sectors({$urandom, $urandom}, 1, 7, 1'b1, 1);
+    send_sectors({$urandom, $urandom}, 5, 7, 1'b0, 1);
+    send_sectors({$urandom, $urandom}, 1, 1, 1'b1, 2);
+    wait_idle(20000, "unloaded slot and undefined format");
+
+    $display("revision: loaded-slot sectors flagged by the encrypt flag alone %0d, 8-byte without the flag %0d, 16 or 64 bytes with the flag %0d",
+             flag_error_sectors, meta8_clear_sectors, wide_encrypt_sectors);
+    if (flag_error_sectors == 0 || meta8_clear_sectors == 0 || wide_encrypt_sectors == 0)
+      fail("revision: a metadata case was not sent");
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -2410,7 +2617,10 @@
       "workload":  test_workload();
       "formats":   test_formats();
       "stalls":    test_stalls();
-      "config":    test_config();
+      "config":    begin
+        test_config();
+        test_revision();
+      end
       "errors":    test_errors();
       "resets":    begin
         test_resets();
@@ -2420,6 +2630,7 @@
       "mbist":     test_mbist();
       "tap":       test_tap();
       "review":    test_review();
+      "revision":  test_revision();
       "scan_reset": test_scan_reset();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
