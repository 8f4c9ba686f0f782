--- a/tests/tdi_clock/tdi_clock_tb.sv
+++ b/tests/tdi_clock/tdi_clock_tb.sv
@@ -134,6 +134,9 @@
   int stray_cells = 0;
   bit stream_on = 1'b0;
   int stream_wait = 0;
+  longint forced_marker = -1;
+  realtime core_rise;
+  longint arrival_edge[longint];
 
   function automatic void drive_idle();
     llr_valid = 1'b0;
@@ -211,7 +214,7 @@
       sof = 1'b0;
       tag = hash[6:0];
     end
-    marker = arrival_count % longint'(tdi_rows) == 0;
+    marker = arrival_count % longint'(tdi_rows) == 0 || arrival_count == forced_marker;
     llr_valid = 1'b1;
     llr_sof = sof;
     llr_mode = {marker, tag};
@@ -219,12 +222,14 @@
     arrival_slot[arrival_count] = {1'b1, tag, sof, data};
     arrival_marker[arrival_count] = marker;
     arrival_fast[arrival_count] = 1'b0;
+    arrival_edge[arrival_count] = core_edge + 1;
     arrival_count++;
     stream_wait = 3;
   endfunction
 
   always begin
     @(posedge clk_core);
+    core_rise = $realtime;
     #(DRIVE_DELAY);
     if (stream_on) begin
       stream_step();
@@ -1155,14 +1160,45 @@
     @(posedge clk_core);
   endtask
 
+  // The stream pauses while the CONTROL write is in flight, so that every cell after the response
+  // arrives with the enable set and no cell falls between the request and the response.
+  task automatic quiet_enable(output longint first);
+    stream_on = 1'b0;
+    start_epoch(1'b0);
+    enable_count++;
+    tdi_wanted = 1'b1;
+    strobe_low_seen = 1'b0;
+    registers.write(ADDRESS_CONTROL, 32'h1);
+    while (cfg.completed < registers.posted) begin
+      @(posedge clk_core);
+    end
+    tdi_on = 1'b1;
+    first = arrival_count;
+    stream_wait = 0;
+    stream_on = 1'b1;
+  endtask
+
+  // every cell from the first one counted to the first stored marker
+  task automatic check_sync_drops(input logic [31:0] drops_before, input longint first, input string where);
+    logic [31:0] drops_after;
+    longint expected;
+    read_register(ADDRESS_TDI_SYNC_DROPS, drops_after);
+    expected = epoch_first_arrival - first;
+    note($sformatf("TDI_SYNC_DROPS rose by %0d %s, with %0d cells from arrival %0d to the first stored marker at arrival %0d",
+                   drops_after - drops_before, where, expected, first, epoch_first_arrival));
+    if (drops_after - drops_before != 32'(expected)) begin
+      fail($sformatf("TDI_SYNC_DROPS rose from %0d to %0d %s, but %0d cells came from arrival %0d to the first stored marker",
+                     drops_before, drops_after, where, expected, first));
+    end
+  endtask
+
   // enables in the first cycle after a clk_core reset, against one from the stopped state
   task automatic test_reset_enable();
     longint stopped;
     longint after_core;
     longint after_both;
     logic [31:0] drops_before;
-    logic [31:0] drops_after;
-    int unmarked;
+    longint first;
     watchdog_cycles = 60000;
     load_format(0, 13);
     load_format(1, 11);
@@ -1220,21 +1256,128 @@
     load_format(1, 11);
     setup_tdi(4, 9, 32'h0028_0000);
     read_register(ADDRESS_TDI_SYNC_DROPS, drops_before);
+    quiet_enable(first);
+    wait_synced();
+    check_sync_drops(drops_before, first, "after the enable");
+    tdi_frame(11, make_tag(0, 1));
+    disable_tdi();
+    stream_on = 1'b0;
+    settle("at the end");
+    check_end_counters();
+  endtask
+
+  // A marked cell in the first cycles after the enable falls inside the start handshake. At 16 rows
+  // the next marker comes 15 cells, 60 cycles, later, well after the handshake has ended.
+  task automatic test_handshake_marker();
+    logic [31:0] drops_before;
+    longint first;
+    watchdog_cycles = 60000;
+    load_format(0, 13);
+    load_format(1, 11);
+    setup_tdi(16, 9, 32'h0038_0000);
+    stream_on = 1'b1;
+    wait_cycles(40);
+    read_register(ADDRESS_TDI_SYNC_DROPS, drops_before);
+
+    // early marker on row 1 of the stream
+    while (arrival_count % 16 != 1) begin
+      @(posedge clk_core);
+    end
+    forced_marker = arrival_count;
+    quiet_enable(first);
+    if (first != forced_marker) begin
+      fail($sformatf("arrival %0d came while the CONTROL write was in flight", forced_marker));
+    end
+    wait_synced();
+    note($sformatf("marked cells at arrival %0d, the first after the enable, and at arrival %0d", first, first + 15));
+    if (epoch_first_arrival != first + 15) begin
+      fail($sformatf("the time deinterleaver synchronised on arrival %0d, expected the marker at arrival %0d after the handshake",
+                     epoch_first_arrival, first + 15));
+    end
+    check_sync_drops(drops_before, first, "after the enable");
+    check_register(ADDRESS_TDI_SYNC_ERRORS, 32'h0);
+
+    tdi_frame(11, make_tag(0, 1));
+    tdi_frame(13, make_tag(0, 0));
+    disable_tdi();
+    stream_on = 1'b0;
+    settle("at the end");
+    check_end_counters();
+  endtask
+
+  // clk_core reset alone while cells flow and a frame is being stored
+  task automatic test_core_reset_traffic();
+    logic [31:0] stray_before;
+    longint first;
+    longint resumed;
+    int index;
+    watchdog_cycles = 90000;
+    load_format(0, 13);
+    load_format(1, 11);
+    setup_tdi(4, 9, 32'h0048_0000);
+    stream_on = 1'b1;
+    wait_cycles(40);
     enable_tdi();
     wait_synced();
-    read_register(ADDRESS_TDI_SYNC_DROPS, drops_after);
-    unmarked = 0;
-    for (longint j = epoch_reset_arrival; j < epoch_first_arrival; j++) begin
-      if (!arrival_marker[j]) begin
-        unmarked++;
-      end
+    tdi_frame(13, make_tag(0, 0));
+    index = stream_frame(11, make_tag(0, 1));
+    while (arrival_count < frames[index].low_arrival + 300) begin
+      @(posedge clk_core);
     end
-    note($sformatf("TDI_SYNC_DROPS rose by %0d, with %0d unmarked cells before the first stored marker",
-                   drops_after - drops_before, unmarked));
-    if (drops_after - drops_before > unmarked) begin
-      fail($sformatf("TDI_SYNC_DROPS rose from %0d to %0d, but only %0d unmarked cells came before the first stored marker",
-                     drops_before, drops_after, unmarked));
+
+    // reset in mid-frame
+    @(posedge clk_core);
+    #(DRIVE_DELAY);
+    rst_core_n = 1'b0;
+    note($sformatf("rst_core_n asserted at arrival %0d", arrival_count));
+    tdi_on = 1'b0;
+    tdi_wanted = 1'b0;
+    latest_after_clear = 0;
+    clear_cycle = mem_cycle;
+    foreach (frames[i]) begin
+      if (!frames[i].delivered) begin
+        frames[i].state = ABSENT;
+      end
     end
+    original_frame.delete();
+    delivered_since_reset = 0;
+    wait_cycles(300);
+    stream_on = 1'b0;
+    wait_cycles(8);
+
+    // Cells come at the first three edges after the release. The reset ends at the second, so only
+    // the third is taken, as a stray cell.
+    @(posedge clk_cfg);
+    #(DRIVE_DELAY / 2.0);
+    stray_cells = 3;
+    #(DRIVE_DELAY / 2.0);
+    rst_core_n = 1'b1;
+    @(posedge clk_core);
+    registers.check(ADDRESS_TDI_SYNC_DROPS, 32'h0);
+    sync_config();
+    wait_cycles(4);
+    check_register(ADDRESS_STRAY_CELLS, 32'd1);
+    check_register(ADDRESS_CONTROL, 32'h0);
+    check_register(ADDRESS_STATUS, 32'h0, 32'h3);
+
+    // nothing counted while the enable is clear
+    read_register(ADDRESS_STRAY_CELLS, stray_before);
+    resumed = arrival_count;
+    stream_wait = 0;
+    stream_on = 1'b1;
+    wait_cycles(200);
+    stream_on = 1'b0;
+    wait_cycles(8);
+    check_register(ADDRESS_TDI_SYNC_DROPS, 32'h0);
+    check_register(ADDRESS_STRAY_CELLS, stray_before + 32'(arrival_count - resumed));
+    settle("after the clk_core reset");
+
+    // the enable again
+    load_format(0, 13);
+    load_format(1, 11);
+    quiet_enable(first);
+    wait_synced();
+    check_sync_drops(32'h0, first, "after the clk_core reset and the enable");
     tdi_frame(11, make_tag(0, 1));
     disable_tdi();
     stream_on = 1'b0;
@@ -1242,6 +1385,137 @@
     check_end_counters();
   endtask
 
+  // clk_mem reset alone while cells flow and a frame is being stored
+  task automatic test_mem_reset_traffic();
+    logic [31:0] drops_before;
+    logic [31:0] drops_early;
+    logic [1:0] response;
+    longint first;
+    int index;
+    watchdog_cycles = 90000;
+    load_format(0, 13);
+    load_format(1, 11);
+    setup_tdi(4, 9, 32'h0058_0000);
+    stream_on = 1'b1;
+    wait_cycles(40);
+    enable_tdi();
+    wait_synced();
+    tdi_frame(13, make_tag(0, 0));
+    index = stream_frame(11, make_tag(0, 1));
+    while (arrival_count < frames[index].low_arrival + 300) begin
+      @(posedge clk_core);
+    end
+    read_register(ADDRESS_TDI_SYNC_DROPS, drops_before);
+
+    // The core side sees the lost memory side a few clk_core edges after rst_mem_n falls, and a
+    // cell in that window is still stored. The stream therefore pauses for eight cycles before the
+    // reset and resumes only after the reset has ended, about ten cycles after it began, so that
+    // every cell after the pause is counted.
+    stream_on = 1'b0;
+    wait_cycles(8);
+    @(posedge clk_mem);
+    #3.3;
+    rst_mem_n = 1'b0;
+    start_epoch(1'b0);
+    note($sformatf("rst_mem_n asserted at arrival %0d", arrival_count));
+    repeat (12) @(posedge clk_mem);
+    #(DRIVE_DELAY);
+    rst_mem_n = 1'b1;
+    @(posedge clk_mem);
+    @(posedge clk_mem);
+
+    // a cell at the first clk_core edge and a read in the first clk_cfg cycle after the reset
+    if ($realtime - core_rise < DRIVE_DELAY + 0.1) begin
+      #(DRIVE_DELAY + 0.1 - ($realtime - core_rise));
+    end
+    first = arrival_count;
+    stream_wait = 0;
+    stream_on = 1'b1;
+    stream_step();
+    registers.read(ADDRESS_TDI_SYNC_DROPS);
+    sync_config();
+    response = cfg.last_read_response;
+    drops_early = cfg.last_read_data;
+    if (response != OKAY || drops_early - drops_before > 32'(arrival_count - first)) begin
+      fail($sformatf("read of TDI_SYNC_DROPS after the clk_mem reset answered %0d with %0d, from %0d with %0d cells sent",
+                     response, drops_early, drops_before, arrival_count - first));
+    end
+
+    wait_synced();
+    check_sync_drops(drops_before, first, "after the clk_mem reset");
+    tdi_frame(13, make_tag(0, 0));
+    disable_tdi();
+    stream_on = 1'b0;
+    settle("at the end");
+    check_end_counters();
+  endtask
+
+
+  // The CONTROL write is put on the configuration port 0 to 7 cycles after the west port samples a
+  // cell, so that every phase of the cell spacing meets the edge at which the enable is set. That
+  // edge is the clk_core edge before the one at which cfg_bvalid rises, and the cell sampled there
+  // is the first one counted.
+  task automatic test_enable_edge();
+    logic [31:0] drops_before;
+    longint response_edge;
+    longint first;
+    int cells_at_edge;
+    watchdog_cycles = 60000;
+    load_format(0, 13);
+    load_format(1, 11);
+    setup_tdi(4, 9, 32'h0078_0000);
+    stream_on = 1'b1;
+    wait_cycles(40);
+    cells_at_edge = 0;
+
+    for (int offset = 0; offset < 8; offset++) begin
+      read_register(ADDRESS_TDI_SYNC_DROPS, drops_before);
+
+      // next cell sampled offset cycles before a clk_cfg edge
+      @(posedge clk_cfg);
+      #(DRIVE_DELAY / 2.0);
+      stream_wait = 3 + offset % 2;
+      wait_cycles(4 + offset + offset % 2);
+      #(DRIVE_DELAY / 2.0);
+
+      // enable from the stopped state
+      start_epoch(1'b0);
+      enable_count++;
+      tdi_wanted = 1'b1;
+      strobe_low_seen = 1'b0;
+      registers.write(ADDRESS_CONTROL, 32'h1);
+      do begin
+        @(posedge clk_core);
+        #(DRIVE_DELAY / 2.0);
+      end while (!cfg_bvalid);
+      response_edge = core_edge;
+      sync_config();
+      tdi_on = 1'b1;
+      wait_synced();
+
+      first = epoch_reset_arrival;
+      while (arrival_edge[first] < response_edge - 1) begin
+        first++;
+      end
+      if (arrival_edge[first] == response_edge - 1) begin
+        cells_at_edge++;
+      end
+      check_sync_drops(drops_before, first,
+                       $sformatf("at offset %0d (cfg_bvalid at edge %0d, first cell counted at edge %0d)",
+                                 offset, response_edge, arrival_edge[first]));
+
+      disable_tdi();
+      settle($sformatf("after offset %0d", offset));
+    end
+
+    if (cells_at_edge == 0) begin
+      fail("no trial had a cell at the edge before the one at which cfg_bvalid rose");
+    end
+    check_register(ADDRESS_TDI_SYNC_ERRORS, 32'h0);
+    stream_on = 1'b0;
+    check_end_counters();
+  endtask
+
   initial begin
     string name;
     if (!$value$plusargs("test=%s", name)) begin
@@ -1256,6 +1530,10 @@
       "scan_idle": test_scan_idle();
       "bypass_idle": test_bypass_idle();
       "reset_enable": test_reset_enable();
+      "handshake_marker": test_handshake_marker();
+      "core_reset_traffic": test_core_reset_traffic();
+      "mem_reset_traffic": test_mem_reset_traffic();
+      "enable_edge": test_enable_edge();
       default: fail($sformatf("unknown test %s", name));
     endcase
     finish_run();
