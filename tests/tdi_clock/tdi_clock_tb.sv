`timescale 1ns / 1ps

module tdi_clock_tb;
  import bench_pkg::*;

  // Requests and data beats that the memory side began before it saw the clear are still allowed
  // this many clk_mem edges after the CONTROL write has been answered.
  localparam int CLEAR_MARGIN = 24;

  // clocks and resets
  real core_period = 11.764;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_mem = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_mem_n = 1'b0;

  // west port
  logic [47:0] llr_data;
  logic llr_valid;
  logic llr_sof;
  logic [7:0] llr_mode;

  // east port
  logic [239:0] grp_data;
  logic [7:0] grp_index;
  logic grp_first;
  logic grp_last;
  logic grp_valid;
  logic grp_ready;

  // dram port
  logic [31:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [31:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_rvalid;
  logic axi_rready;

  // configuration port
  logic [11:0] cfg_awaddr;
  logic cfg_awvalid;
  logic cfg_awready;
  logic [31:0] cfg_wdata;
  logic [3:0] cfg_wstrb;
  logic cfg_wvalid;
  logic cfg_wready;
  logic [1:0] cfg_bresp;
  logic cfg_bvalid;
  logic cfg_bready;
  logic [11:0] cfg_araddr;
  logic cfg_arvalid;
  logic cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;
  logic cfg_rvalid;
  logic cfg_rready;

  // scan inputs held low
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  dint dut (.*);

  cfg_master cfg (.*);

  dram_model dram (.*);

  east_checker east (.*);

  // clk_cfg rises with every other clk_core rising edge
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 11.764;
    end
    forever begin
      #(core_period / 2.0);
      clk_core = 1'b1;
      clk_cfg = !clk_cfg;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    #2.3;
    forever begin
      clk_mem = 1'b1;
      #4.0;
      clk_mem = 1'b0;
      #4.0;
    end
  end

  longint watchdog_cycles = 100000;

  initial begin
    #1;
    forever begin
      @(posedge clk_core);
      if (core_edge > watchdog_cycles) begin
        fail($sformatf("watchdog: the run did not end within %0d clk_core cycles", watchdog_cycles));
        finish_run();
      end
    end
  end

  // west driver
  int bypass_queue[$];
  int bypass_frame = -1;
  int bypass_cell = 0;
  int stray_cells = 0;
  bit stream_on = 1'b0;
  int stream_wait = 0;
  longint forced_marker = -1;
  realtime core_rise;
  longint arrival_edge[longint];

  function automatic void drive_idle();
    llr_valid = 1'b0;
    llr_sof = 1'b0;
    llr_mode = 8'h00;
    llr_data = noise(31337, core_edge);
  endfunction

  function automatic void bypass_step();
    int f;
    if (stray_cells > 0) begin
      llr_valid = 1'b1;
      llr_sof = 1'b0;
      llr_mode = 8'h00;
      llr_data = noise(27183, core_edge);
      stray_cells--;
      return;
    end
    if (bypass_frame < 0) begin
      if (bypass_queue.size() == 0) begin
        drive_idle();
        return;
      end
      bypass_frame = bypass_queue.pop_front();
      bypass_cell = 0;
    end
    f = bypass_frame;
    llr_valid = 1'b1;
    llr_sof = bypass_cell == 0;
    llr_mode = {1'b0, 7'(frames[f].tag)};
    llr_data = cell_data(frames[f].format, frames[f].number, bypass_cell);
    if (bypass_cell == 0) begin
      frames[f].first_cell_edge = core_edge + 1;
    end
    bypass_cell++;
    if (bypass_cell == frames[f].cells) begin
      frames[f].last_cell_edge = core_edge + 1;
      frames[f].sent = 1'b1;
      bypass_frame = -1;
    end
  endfunction

  // Arrival j carries original cell j - (j mod R) * R, one cell every four cycles, with the row-0
  // marker on every arrival that is a multiple of R.
  function automatic void stream_step();
    longint original;
    logic [47:0] data;
    logic sof;
    logic [6:0] tag;
    logic marker;
    logic [31:0] hash;
    if (stream_wait > 0) begin
      stream_wait--;
      drive_idle();
      return;
    end
    original = original_of_arrival(arrival_count);
    if (original >= 0 && original_frame.exists(original)) begin
      int f;
      int t;
      f = original_frame[original];
      t = int'(original - frames[f].first_original);
      data = cell_data(frames[f].format, frames[f].number, t);
      sof = t == 0;
      tag = 7'(frames[f].tag);
      if (t == 0) begin
        frames[f].first_cell_edge = core_edge + 1;
      end
      if (arrival_count == frames[f].high_arrival) begin
        frames[f].sent = 1'b1;
      end
    end else begin
      hash = mix(32'(arrival_count) ^ 32'h2F6B_1D3A);
      data = noise(4242, arrival_count);
      sof = 1'b0;
      tag = hash[6:0];
    end
    marker = arrival_count % longint'(tdi_rows) == 0 || arrival_count == forced_marker;
    llr_valid = 1'b1;
    llr_sof = sof;
    llr_mode = {marker, tag};
    llr_data = data;
    arrival_slot[arrival_count] = {1'b1, tag, sof, data};
    arrival_marker[arrival_count] = marker;
    arrival_fast[arrival_count] = 1'b0;
    arrival_edge[arrival_count] = core_edge + 1;
    arrival_count++;
    stream_wait = 3;
  endfunction

  always begin
    @(posedge clk_core);
    core_rise = $realtime;
    #(DRIVE_DELAY);
    if (stream_on) begin
      stream_step();
    end else begin
      bypass_step();
    end
  end

  // axi4 port record
  longint mem_cycle = 0;
  bit tdi_wanted = 1'b0;
  bit tdi_on = 1'b0;
  int enable_count = 0;
  bit clear_answered = 1'b1;
  longint clear_cycle = 0;
  longint latest_after_clear = 0;
  int aw_count = 0;
  int wlast_count = 0;
  int b_count = 0;
  longint beats_addressed = 0;
  longint beats_written = 0;
  longint read_beats_due = 0;
  int strobe_low_beats = 0;
  bit strobe_low_seen = 1'b0;
  int burst_epoch[$];
  bit burst_enabled[$];
  bit have_aw = 1'b0;
  bit have_w = 1'b0;
  bit have_ar = 1'b0;
  logic [39:0] last_aw;
  logic [36:0] last_w;
  logic [31:0] last_ar;
  logic awvalid_before;
  logic aw_taken_before;
  logic wvalid_before;
  logic w_taken_before;
  logic arvalid_before;
  logic ar_taken_before;
  longint w_shown = 0;

  function automatic void clear_record();
    aw_count = 0;
    wlast_count = 0;
    b_count = 0;
    beats_addressed = 0;
    beats_written = 0;
    read_beats_due = 0;
    burst_epoch.delete();
    burst_enabled.delete();
    have_aw = 1'b0;
    have_w = 1'b0;
    have_ar = 1'b0;
    awvalid_before = 1'b0;
    aw_taken_before = 1'b0;
    wvalid_before = 1'b0;
    w_taken_before = 1'b0;
    arvalid_before = 1'b0;
    ar_taken_before = 1'b0;
  endfunction

  // rules after a clear, which hold until the next enable is posted
  function automatic bit after_clear();
    return !tdi_wanted && clear_answered && mem_cycle > clear_cycle + longint'(CLEAR_MARGIN);
  endfunction

  function automatic void note_after_clear();
    if (!tdi_wanted && clear_answered && mem_cycle - clear_cycle > latest_after_clear) begin
      latest_after_clear = mem_cycle - clear_cycle;
    end
  endfunction

  always @(posedge clk_mem) begin
    mem_cycle++;
    if (!rst_mem_n) begin
      clear_record();
    end else begin
      // new requests
      if (axi_awvalid && (!awvalid_before || aw_taken_before)) begin
        note_after_clear();
        if (after_clear()) begin
          fail($sformatf("write burst at %h requested %0d clk_mem edges after the clear was answered",
                         axi_awaddr, mem_cycle - clear_cycle));
        end
      end
      if (axi_arvalid && (!arvalid_before || ar_taken_before)) begin
        note_after_clear();
        if (after_clear()) begin
          fail($sformatf("read of %h requested %0d clk_mem edges after the clear was answered", axi_araddr,
                         mem_cycle - clear_cycle));
        end
      end
      if (axi_wvalid && (!wvalid_before || w_taken_before)) begin
        w_shown = mem_cycle;
      end

      // transfers
      if (axi_awvalid && axi_awready) begin
        aw_count++;
        beats_addressed += longint'(axi_awlen) + 1;
        burst_epoch.push_back(enable_count);
        burst_enabled.push_back(tdi_on);
        last_aw = {axi_awaddr, axi_awlen};
        have_aw = 1'b1;
      end
      if (axi_wvalid && axi_wready) begin
        beats_written++;
        last_w = {axi_wdata, axi_wstrb, axi_wlast};
        have_w = 1'b1;
        if (axi_wstrb == 4'h0) begin
          strobe_low_beats++;
          if (!tdi_wanted) begin
            strobe_low_seen = 1'b1;
          end
          if (tdi_on && burst_epoch.size() > 0 && burst_epoch[0] == enable_count && burst_enabled[0]) begin
            fail($sformatf("write beat with axi_wstrb low in a burst addressed while the time deinterleaver was enabled"));
          end
        end else begin
          if (!tdi_wanted && clear_answered && w_shown - clear_cycle > latest_after_clear) begin
            latest_after_clear = w_shown - clear_cycle;
          end
          if (!tdi_wanted && strobe_low_seen) begin
            fail($sformatf("write beat with axi_wstrb %b after a beat with axi_wstrb low in the clear", axi_wstrb));
          end
          if (!tdi_wanted && clear_answered && w_shown > clear_cycle + longint'(CLEAR_MARGIN)) begin
            fail($sformatf("write beat with data shown %0d clk_mem edges after the clear was answered",
                           w_shown - clear_cycle));
          end
        end
        if (axi_wlast) begin
          wlast_count++;
          if (burst_epoch.size() > 0) begin
            void'(burst_epoch.pop_front());
            void'(burst_enabled.pop_front());
          end
        end
      end
      if (axi_bvalid && axi_bready) begin
        if (b_count >= aw_count || b_count >= wlast_count) begin
          fail("write response while no write burst was outstanding");
        end
        b_count++;
      end
      if (axi_arvalid && axi_arready) begin
        read_beats_due += longint'(axi_arlen) + 1;
        last_ar = axi_araddr;
        have_ar = 1'b1;
      end
      if (axi_rvalid && axi_rready) begin
        if (read_beats_due == 0) begin
          fail("read data while no read was outstanding");
        end else begin
          read_beats_due--;
        end
      end
      awvalid_before = axi_awvalid;
      aw_taken_before = axi_awvalid && axi_awready;
      wvalid_before = axi_wvalid;
      w_taken_before = axi_wvalid && axi_wready;
      arvalid_before = axi_arvalid;
      ar_taken_before = axi_arvalid && axi_arready;
    end
  end

  function automatic bit port_busy();
    return beats_addressed != beats_written || b_count != aw_count || read_beats_due != 0 || axi_awvalid
           || axi_wvalid || axi_arvalid || dram.write_bursts.size() > 0 || dram.responses.size() > 0
           || dram.read_bursts.size() > 0;
  endfunction

  // outputs held still
  localparam int AXI_BITS = 32 + 8 + 3 + 2 + 1 + 32 + 4 + 1 + 1 + 1 + 32 + 8 + 3 + 2 + 1 + 1;
  localparam int OUTPUT_BITS = AXI_BITS + 240 + 8 + 4 + 1 + 1 + 2 + 1 + 1 + 32 + 2 + 1 + 8;

  logic [AXI_BITS-1:0] axi_outputs;
  logic [OUTPUT_BITS-1:0] all_outputs;
  assign axi_outputs = {axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awvalid, axi_wdata, axi_wstrb, axi_wlast,
                        axi_wvalid, axi_bready, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arvalid,
                        axi_rready};
  assign all_outputs = {axi_outputs, grp_data, grp_index, grp_first, grp_last, grp_valid, cfg_awready, cfg_wready,
                        cfg_bresp, cfg_bvalid, cfg_arready, cfg_rdata, cfg_rresp, cfg_rvalid, scan_out};

  bit axi_held = 1'b0;
  bit all_held = 1'b0;
  string held_reason;
  logic [AXI_BITS-1:0] axi_snapshot;
  logic [OUTPUT_BITS-1:0] all_snapshot;

  function automatic string describe_axi();
    return $sformatf("awvalid %b awaddr %h awlen %0d wvalid %b wdata %h wstrb %b wlast %b arvalid %b araddr %h bready %b rready %b",
                     axi_awvalid, axi_awaddr, axi_awlen, axi_wvalid, axi_wdata, axi_wstrb, axi_wlast, axi_arvalid,
                     axi_araddr, axi_bready, axi_rready);
  endfunction

  function automatic void compare_held();
    if (axi_held && axi_outputs !== axi_snapshot) begin
      fail($sformatf("AXI4 outputs changed %s: %s", held_reason, describe_axi()));
      axi_snapshot = axi_outputs;
    end
    if (all_held && all_outputs !== all_snapshot) begin
      fail($sformatf("outputs changed %s: grp_valid %b grp_index %0d cfg ready/valid %b%b%b%b%b scan_out %h, %s",
                     held_reason, grp_valid, grp_index, cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid,
                     scan_out, describe_axi()));
      all_snapshot = all_outputs;
    end
  endfunction

  always @(negedge clk_mem) begin
    compare_held();
  end

  always @(negedge clk_core) begin
    compare_held();
  end

  task automatic hold_axi(input string reason);
    @(negedge clk_mem);
    held_reason = reason;
    axi_snapshot = axi_outputs;
    axi_held = 1'b1;
  endtask

  task automatic hold_all(input string reason);
    @(negedge clk_core);
    held_reason = reason;
    all_snapshot = all_outputs;
    all_held = 1'b1;
  endtask

  task automatic release_held();
    @(negedge clk_mem);
    compare_held();
    axi_held = 1'b0;
    all_held = 1'b0;
  endtask

  // With its clocks stopped the port shows no valid, both readies and the payload of its last transfers.
  task automatic check_port_idle(input string where);
    @(negedge clk_mem);
    if (axi_awvalid || axi_wvalid || axi_arvalid || !axi_bready || !axi_rready) begin
      fail($sformatf("AXI4 port not idle %s: %s", where, describe_axi()));
    end
    if (have_aw && {axi_awaddr, axi_awlen} != last_aw) begin
      fail($sformatf("axi_awaddr %h and axi_awlen %0d %s, the last write burst was %h of %0d", axi_awaddr, axi_awlen,
                     where, last_aw[39:8], last_aw[7:0]));
    end
    if (have_w && {axi_wdata, axi_wstrb, axi_wlast} != last_w) begin
      fail($sformatf("axi_wdata %h, axi_wstrb %b, axi_wlast %b %s, the last beat was %h, %b, %b", axi_wdata, axi_wstrb,
                     axi_wlast, where, last_w[36:5], last_w[4:1], last_w[0]));
    end
    if (have_ar && axi_araddr != last_ar) begin
      fail($sformatf("axi_araddr %h %s, the last read was of %h", axi_araddr, where, last_ar));
    end
  endtask

  // configuration accesses
  task automatic sync_config();
    while (cfg.completed < registers.posted) begin
      @(posedge clk_cfg);
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [1:0] expected = OKAY);
    registers.write(address, data, expected);
    sync_config();
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expected = OKAY);
    registers.read(address, expected);
    sync_config();
    data = cfg.last_read_data;
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                input logic [31:0] mask = 32'hFFFF_FFFF);
    registers.check(address, expected, mask);
    sync_config();
  endtask

  task automatic load_format(input int profile, input int format);
    registers.format(profile, format, 1'b0);
    sync_config();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // time deinterleaver control
  task automatic setup_tdi(input int rows, input int ring_log2, input logic [31:0] base);
    tdi_rows = rows;
    tdi_ring_log2 = ring_log2;
    tdi_base = base;
    write_register(ADDRESS_TDI_ROWS, 32'(rows));
    write_register(ADDRESS_TDI_BASE, base);
    write_register(ADDRESS_TDI_RING, 32'(ring_log2));
  endtask

  task automatic enable_tdi();
    start_epoch(1'b0);
    enable_count++;
    tdi_wanted = 1'b1;
    strobe_low_seen = 1'b0;
    write_register(ADDRESS_CONTROL, 32'h1);
    tdi_on = 1'b1;
  endtask

  // Frames not yet delivered may still leave if they were complete before the clear, and the cells
  // not yet sent become filler.
  task automatic disable_tdi();
    tdi_on = 1'b0;
    tdi_wanted = 1'b0;
    clear_answered = 1'b0;
    latest_after_clear = 0;
    write_register(ADDRESS_CONTROL, 32'h0);
    clear_cycle = mem_cycle;
    clear_answered = 1'b1;
    foreach (frames[i]) begin
      if (frames[i].through_tdi && !frames[i].delivered && frames[i].state != ABSENT) begin
        frames[i].state = OPTIONAL;
      end
    end
    original_frame.delete();
  endtask

  // the port drains, then idles
  task automatic settle(input string where);
    longint start;
    start = core_edge;
    while (port_busy() && core_edge - start < 5000) begin
      @(posedge clk_core);
    end
    if (port_busy()) begin
      fail($sformatf("AXI4 port still busy 5000 cycles after the clear %s: %0d of %0d beats written, %0d of %0d responses, %0d read beats due",
                     where, beats_written, beats_addressed, b_count, aw_count, read_beats_due));
    end
    wait_cycles(300);
    foreach (frames[i]) begin
      if (frames[i].through_tdi && !frames[i].delivered && frames[i].state == OPTIONAL) begin
        frames[i].state = ABSENT;
      end
    end
    note($sformatf("clear %s: last request or data beat shown %0d clk_mem edges after the clear",
                   where, latest_after_clear));
    check_register(ADDRESS_STATUS, 32'h0, 32'h1);
    check_port_idle(where);
  endtask

  task automatic wait_synced(input int slots = 0);
    longint start;
    start = core_edge;
    while ((epoch_first_arrival < 0 || epoch_next_slot < longint'(slots)) && core_edge - start < 20000) begin
      @(posedge clk_core);
    end
    if (epoch_first_arrival < 0) begin
      fail("the time deinterleaver wrote no slot within 20000 cycles of the enable");
      return;
    end
    check_register(ADDRESS_STATUS, 32'h3, 32'h3);
  endtask

  function automatic int stream_frame(input int format, input int tag);
    int index;
    longint start;
    index = new_frame(format, tag);
    start = original_next;
    if (start < arrival_count + 1) begin
      start = arrival_count + 1;
    end
    frames[index].through_tdi = 1'b1;
    frames[index].first_original = start;
    frames[index].low_arrival = arrival_of_original(start);
    frames[index].high_arrival = 0;
    for (int t = 0; t < frames[index].cells; t++) begin
      longint arrival;
      original_frame[start + longint'(t)] = index;
      arrival = arrival_of_original(start + longint'(t));
      if (arrival < frames[index].low_arrival) begin
        frames[index].low_arrival = arrival;
      end
      if (arrival > frames[index].high_arrival) begin
        frames[index].high_arrival = arrival;
      end
    end
    original_next = start + longint'(frames[index].cells);
    return index;
  endfunction

  function automatic int bypass_frame_of(input int format, input int tag);
    int index;
    index = new_frame(format, tag);
    bypass_queue.push_back(index);
    return index;
  endfunction

  task automatic wait_frames();
    longint last_beats;
    longint last_progress;
    last_beats = east.beats_transferred;
    last_progress = core_edge;
    while (pending_required() > 0) begin
      @(posedge clk_core);
      if (east.beats_transferred != last_beats || bypass_queue.size() > 0 || bypass_frame >= 0) begin
        last_beats = east.beats_transferred;
        last_progress = core_edge;
      end
      if (core_edge - last_progress > 25000) begin
        fail("no beat left the east port for 25000 cycles while frames were expected");
        report_frames();
        foreach (frames[i]) begin
          if (!frames[i].delivered && frames[i].state != ABSENT) begin
            frames[i].state = ABSENT;
          end
        end
        return;
      end
    end
    wait_cycles(40);
  endtask

  // one frame through the time deinterleaver
  task automatic tdi_frame(input int format, input int tag);
    int index;
    index = stream_frame(format, tag);
    wait_frames();
    if (!frames[index].delivered) begin
      fail($sformatf("frame %0d (format %s) through the time deinterleaver was not delivered", index,
                     format_names[format]));
    end
  endtask

  function automatic void report_frames();
    foreach (frames[i]) begin
      if (!frames[i].delivered && frames[i].state != ABSENT) begin
        $display("  frame %0d (format %s, tag %0d): state %0d, not delivered", i, format_names[frames[i].format],
                 frames[i].tag, frames[i].state);
      end
    end
  endfunction

  task automatic check_end_counters();
    logic [31:0] data;
    read_register(ADDRESS_FRAMES_DELIVERED, data);
    if (data != 32'(delivered_since_reset % 65536)) begin
      fail($sformatf("FRAMES_DELIVERED reads %0d, the east port delivered %0d", data, delivered_since_reset));
    end
    check_register(ADDRESS_QUEUE_OVERFLOW, 32'h0);
  endtask

  task automatic finish_run();
    if (pending_required() > 0) begin
      fail($sformatf("%0d required frames were not delivered", pending_required()));
      report_frames();
    end
    $display("frames delivered %0d, beats %0d, write bursts %0d, beats with axi_wstrb low %0d, errors %0d",
             delivered_count, east.beats_transferred, aw_count, strobe_low_beats, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic start_up();
    decode_layouts();
    for (int tag = 0; tag < 128; tag++) begin
      tag_natural[tag] = 1'b1;
    end
    tdi_rows = 1;
    tdi_ring_log2 = 9;
    tdi_base = 32'h0;
    epoch_first_arrival = -1;
    old_first_arrival = -1;
    drive_idle();
    grp_ready = 1'b1;
    repeat (6) @(posedge clk_core);
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    @(posedge clk_mem);
    #(DRIVE_DELAY);
    rst_mem_n = 1'b1;
    wait_cycles(8);
    check_register(ADDRESS_ID, ID_VALUE);
  endtask

  // enable, disable and enable again between frames
  task automatic test_enable_cycles();
    int gaps[$] = '{0, 1, 2, 4, 6, 9, 13, 18, 25, 35, 50, 70, 100, 150};
    watchdog_cycles = 90000;
    load_format(0, 13);
    load_format(1, 11);
    setup_tdi(4, 9, 32'h0010_0000);
    stream_on = 1'b1;
    wait_cycles(40);
    enable_tdi();
    wait_synced();
    tdi_frame(13, make_tag(0, 0));
    tdi_frame(11, make_tag(0, 1));

    // long idle while disabled
    stream_on = 1'b0;
    disable_tdi();
    settle("after the frames");
    hold_axi("in a long idle with the time deinterleaver disabled");
    wait_cycles(20000);
    release_held();
    check_port_idle("after the long idle");

    // other settings at the next enable
    setup_tdi(8, 10, 32'h0040_0000);
    stream_on = 1'b1;
    wait_cycles(40);
    enable_tdi();
    wait_synced();
    tdi_frame(11, make_tag(0, 1));

    // clear and set again after short gaps, with cells arriving
    foreach (gaps[i]) begin
      wait_synced(24);
      disable_tdi();
      wait_cycles(gaps[i]);
      enable_tdi();
    end
    wait_synced(24);
    tdi_frame(13, make_tag(0, 0));
    disable_tdi();
    settle("after the short gaps");
    stream_on = 1'b0;
    check_end_counters();
  endtask

  // a clear that meets a write burst, reads in flight and held requests
  task automatic test_disable_drain();
    int remaining;
    bit reads_open;
    longint start;
    watchdog_cycles = 90000;
    load_format(0, 13);
    load_format(1, 11);
    setup_tdi(4, 9, 32'h0020_0000);
    stream_on = 1'b1;
    wait_cycles(40);
    enable_tdi();
    wait_synced();
    tdi_frame(13, make_tag(0, 0));
    void'(stream_frame(11, make_tag(0, 1)));

    // slow port, clear inside a burst
    losses_allowed = 1'b1;
    dram.read_depth = 8;
    dram.latency_limit = 60;
    dram.ready_percent = 10;
    start = core_edge;
    while (!(beats_addressed - beats_written >= 8 && read_beats_due > 0) && core_edge - start < 5000) begin
      @(posedge clk_mem);
    end
    disable_tdi();
    remaining = int'(beats_addressed - beats_written) + (axi_awvalid ? int'(axi_awlen) + 1 : 0);
    reads_open = read_beats_due > 0 || axi_arvalid;
    note($sformatf("clear answered with %0d write beats and %0d read beats outstanding", remaining, read_beats_due));
    if (remaining < 3 || !reads_open) begin
      fail($sformatf("the clear met %0d write beats and %0d read beats outstanding, the test needs a burst and a read",
                     remaining, read_beats_due));
    end
    start = strobe_low_beats;
    settle("inside a write burst");
    if (strobe_low_beats == start) begin
      fail("the write burst in progress at the clear was not completed with axi_wstrb low");
    end
    dram.ready_percent = 80;
    dram.latency_limit = 12;
    hold_axi("after a clear inside a write burst");
    wait_cycles(2000);
    release_held();

    // write address held at the clear
    setup_tdi(8, 9, 32'h0060_0000);
    enable_tdi();
    wait_synced(8);
    dram.hold_write_address = 1'b1;
    start = core_edge;
    while (!axi_awvalid && core_edge - start < 2000) begin
      @(posedge clk_core);
    end
    wait_cycles(3);
    if (!axi_awvalid) begin
      fail("no write burst was requested while the write address was held");
    end
    start = strobe_low_beats;
    disable_tdi();
    wait_cycles(200);
    if (!axi_awvalid) begin
      fail("axi_awvalid fell after the clear before the write address was taken");
    end
    dram.hold_write_address = 1'b0;
    settle("with a write address held");
    if (strobe_low_beats == start) begin
      fail("the write burst requested before the clear was not completed with axi_wstrb low");
    end

    // read address held at the clear
    setup_tdi(4, 9, 32'h0070_0000);
    enable_tdi();
    wait_synced(64);
    dram.hold_read_address = 1'b1;
    start = core_edge;
    while (!axi_arvalid && core_edge - start < 2000) begin
      @(posedge clk_core);
    end
    wait_cycles(3);
    if (!axi_arvalid) begin
      fail("no read was requested while the read address was held");
    end
    disable_tdi();
    wait_cycles(200);
    if (!axi_arvalid) begin
      fail("axi_arvalid fell after the clear before the read address was taken");
    end
    dram.hold_read_address = 1'b0;
    settle("with a read address held");

    // clk_core reset inside a write burst, held while the port drains
    setup_tdi(4, 9, 32'h0020_0000);
    enable_tdi();
    wait_synced(64);
    dram.ready_percent = 10;
    start = core_edge;
    while (!(beats_addressed - beats_written >= 8) && core_edge - start < 5000) begin
      @(posedge clk_mem);
    end
    if (beats_addressed - beats_written < 8) begin
      fail("no write burst was in progress for the clk_core reset");
    end
    start = strobe_low_beats;
    @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_core_n = 1'b0;
    tdi_on = 1'b0;
    tdi_wanted = 1'b0;
    latest_after_clear = 0;
    clear_cycle = mem_cycle;
    foreach (frames[i]) begin
      if (!frames[i].delivered) begin
        frames[i].state = ABSENT;
      end
    end
    original_frame.delete();
    delivered_since_reset = 0;
    wait_cycles(2000);
    if (port_busy()) begin
      fail("AXI4 port still busy 2000 cycles into a clk_core reset");
    end
    if (strobe_low_beats == start) begin
      fail("the write burst in progress at the clk_core reset was not completed with axi_wstrb low");
    end
    check_port_idle("in a clk_core reset");
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
    dram.ready_percent = 80;
    settle("after a clk_core reset inside a write burst");
    check_register(ADDRESS_CONTROL, 32'h0);
    check_register(ADDRESS_TDI_ROWS, 32'd4);
    load_format(0, 13);
    load_format(1, 11);

    // the next enable
    losses_allowed = 1'b0;
    enable_tdi();
    wait_synced();
    tdi_frame(13, make_tag(0, 0));
    disable_tdi();
    settle("at the end");
    stream_on = 1'b0;
    check_end_counters();
  endtask

  // each reset alone while the time deinterleaver is disabled and idle
  task automatic test_resets_idle();
    logic [31:0] data;
    watchdog_cycles = 90000;
    load_format(0, 13);
    load_format(1, 11);
    setup_tdi(4, 9, 32'h0008_0000);
    stream_on = 1'b1;
    wait_cycles(40);
    enable_tdi();
    wait_synced();
    tdi_frame(13, make_tag(0, 0));
    stream_on = 1'b0;
    disable_tdi();
    settle("before the resets");

    // clk_core reset alone
    hold_axi("through a clk_core reset with the time deinterleaver disabled");
    @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_core_n = 1'b0;
    delivered_since_reset = 0;
    wait_cycles(4);
    read_register(ADDRESS_FRAMES_DELIVERED, data, SLVERR);
    wait_cycles(4);
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
    @(posedge clk_core);
    @(posedge clk_core);
    stray_cells = 1;
    wait_cycles(4);
    check_register(ADDRESS_STRAY_CELLS, 32'd1);
    check_register(ADDRESS_CONTROL, 32'h0);
    check_register(ADDRESS_FRAMES_DELIVERED, 32'h0);
    check_register(ADDRESS_TDI_SYNC_DROPS, 32'h0);
    check_register(ADDRESS_STATUS, 32'h0, 32'h0000_F003);
    check_register(ADDRESS_TDI_ROWS, 32'd4);
    check_register(ADDRESS_TDI_BASE, 32'h0008_0000);
    check_register(ADDRESS_TDI_RING, 32'd9);
    wait_cycles(1000);
    release_held();
    check_port_idle("after the clk_core reset");

    // settings kept through it
    load_format(0, 13);
    load_format(1, 11);
    stream_on = 1'b1;
    wait_cycles(40);
    enable_tdi();
    wait_synced();
    tdi_frame(11, make_tag(0, 1));
    stream_on = 1'b0;
    disable_tdi();
    settle("after the clk_core reset");

    // clk_mem reset alone
    @(posedge clk_mem);
    #3.3;
    rst_mem_n = 1'b0;
    repeat (6) @(posedge clk_mem);
    #(DRIVE_DELAY);
    rst_mem_n = 1'b1;
    repeat (20) @(posedge clk_mem);
    check_port_idle("after the clk_mem reset");
    hold_axi("after a clk_mem reset with the time deinterleaver disabled");
    wait_cycles(1000);
    release_held();
    check_register(ADDRESS_CONTROL, 32'h0);
    check_register(ADDRESS_FRAMES_DELIVERED, 32'(delivered_since_reset));
    check_register(ADDRESS_STATUS, 32'h0000_3000, 32'h0000_F001);
    stream_on = 1'b1;
    wait_cycles(40);
    enable_tdi();
    wait_synced();
    tdi_frame(13, make_tag(0, 0));
    disable_tdi();
    settle("after the clk_mem reset");

    // clk_mem reset, enable at once
    @(posedge clk_mem);
    #1.7;
    rst_mem_n = 1'b0;
    repeat (3) @(posedge clk_mem);
    #(DRIVE_DELAY);
    rst_mem_n = 1'b1;
    enable_tdi();
    wait_synced(40);
    stream_on = 1'b0;
    disable_tdi();
    settle("after an enable at the end of a clk_mem reset");

    // clk_cfg reset alone
    hold_axi("through a clk_cfg reset with the time deinterleaver disabled");
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    rst_cfg_n = 1'b0;
    repeat (4) @(posedge clk_cfg);
    #(DRIVE_DELAY);
    rst_cfg_n = 1'b1;
    @(posedge clk_cfg);
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    check_register(ADDRESS_TDI_ROWS, 32'd1024);
    check_register(ADDRESS_TDI_BASE, 32'h0);
    check_register(ADDRESS_TDI_RING, 32'd20);
    check_register(ADDRESS_CONTROL, 32'h0);
    check_register(ADDRESS_FRAMES_DELIVERED, 32'(delivered_since_reset));
    check_register(ADDRESS_STATUS, 32'h0000_3000, 32'h0000_F001);
    wait_cycles(1000);
    release_held();
    check_port_idle("after the clk_cfg reset");
    setup_tdi(8, 9, 32'h0018_0000);
    stream_on = 1'b1;
    wait_cycles(40);
    enable_tdi();
    wait_synced();
    tdi_frame(11, make_tag(0, 1));
    disable_tdi();
    stream_on = 1'b0;
    settle("at the end");
    check_end_counters();
  endtask

  // scan_mode high with the clocks stopped
  task automatic test_scan_idle();
    logic [31:0] status;
    logic [31:0] sync_drops;
    watchdog_cycles = 60000;
    load_format(0, 13);
    load_format(1, 11);
    setup_tdi(4, 9, 32'h0030_0000);
    stream_on = 1'b1;
    wait_cycles(40);
    enable_tdi();
    wait_synced();
    tdi_frame(11, make_tag(0, 1));
    stream_on = 1'b0;
    disable_tdi();
    settle("before scan_mode");
    read_register(ADDRESS_STATUS, status);
    read_register(ADDRESS_TDI_SYNC_DROPS, sync_drops);

    // at a clk_core edge, then at a clk_mem phase
    for (int i = 0; i < 2; i++) begin
      hold_all("while scan_mode is high");
      if (i == 0) begin
        @(posedge clk_core);
        #(DRIVE_DELAY);
      end else begin
        @(posedge clk_mem);
        #2.9;
      end
      scan_mode = 1'b1;
      wait_cycles(1500);
      if (i == 0) begin
        @(posedge clk_core);
        #(DRIVE_DELAY);
      end else begin
        @(negedge clk_mem);
        #1.3;
      end
      scan_mode = 1'b0;
      wait_cycles(200);
      release_held();
      check_register(ADDRESS_STATUS, status);
      check_register(ADDRESS_CONTROL, 32'h0);
      check_register(ADDRESS_TDI_SYNC_DROPS, sync_drops);
      check_register(ADDRESS_FRAMES_DELIVERED, 32'(delivered_since_reset));
      check_register(ADDRESS_TDI_ROWS, 32'd4);
      check_port_idle("after scan_mode was high");
    end

    stream_on = 1'b1;
    wait_cycles(40);
    enable_tdi();
    wait_synced();
    tdi_frame(13, make_tag(0, 0));
    disable_tdi();
    stream_on = 1'b0;
    settle("at the end");
    check_end_counters();
  endtask

  // bypassed frames with the clocks stopped, from power-on and after a clear
  task automatic test_bypass_idle();
    int bypass_formats[$] = '{13, 16, 11, 12};
    int tag;
    watchdog_cycles = 90000;
    tag = make_tag(7, 2);
    define_table(tag, 45, 5);
    registers.group_table(0, tag, 45);
    sync_config();
    for (int p = 0; p < 4; p++) begin
      load_format(p, bypass_formats[p]);
    end
    wait_cycles(100);
    check_port_idle("after power-on");
    hold_axi("with the time deinterleaver never enabled");
    for (int i = 0; i < 6; i++) begin
      void'(bypass_frame_of(bypass_formats[i % 4], i == 2 ? tag : make_tag(0, i % 4)));
    end
    wait_frames();
    release_held();

    setup_tdi(4, 9, 32'h0050_0000);
    stream_on = 1'b1;
    wait_cycles(40);
    enable_tdi();
    wait_synced();
    tdi_frame(11, make_tag(0, 2));
    stream_on = 1'b0;
    disable_tdi();
    settle("before the bypassed frames");

    hold_axi("while bypassed frames pass with the time deinterleaver disabled");
    for (int i = 0; i < 8; i++) begin
      void'(bypass_frame_of(bypass_formats[(i + 1) % 4], (i + 1) % 4 == 2 ? tag : make_tag(0, (i + 1) % 4)));
    end
    wait_frames();
    wait_cycles(3000);
    release_held();
    check_port_idle("after the bypassed frames");
    check_register(ADDRESS_STATUS, 32'h0, 32'h1);
    check_end_counters();
  endtask

  // cells from the enable's response to the first marker stored
  task automatic timed_enable(output longint cells);
    longint posted;
    enable_tdi();
    posted = arrival_count;
    wait_synced();
    cells = epoch_first_arrival - posted;
  endtask

  task automatic reset_core(input int cycles);
    @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_core_n = 1'b0;
    delivered_since_reset = 0;
    wait_cycles(cycles);
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
    @(posedge clk_core);
    @(posedge clk_core);
  endtask

  // The stream pauses while the CONTROL write is in flight, so that every cell after the response
  // arrives with the enable set and no cell falls between the request and the response.
  task automatic quiet_enable(output longint first);
    stream_on = 1'b0;
    start_epoch(1'b0);
    enable_count++;
    tdi_wanted = 1'b1;
    strobe_low_seen = 1'b0;
    registers.write(ADDRESS_CONTROL, 32'h1);
    while (cfg.completed < registers.posted) begin
      @(posedge clk_core);
    end
    tdi_on = 1'b1;
    first = arrival_count;
    stream_wait = 0;
    stream_on = 1'b1;
  endtask

  // every cell from the first one counted to the first stored marker
  task automatic check_sync_drops(input logic [31:0] drops_before, input longint first, input string where);
    logic [31:0] drops_after;
    longint expected;
    read_register(ADDRESS_TDI_SYNC_DROPS, drops_after);
    expected = epoch_first_arrival - first;
    note($sformatf("TDI_SYNC_DROPS rose by %0d %s, with %0d cells from arrival %0d to the first stored marker at arrival %0d",
                   drops_after - drops_before, where, expected, first, epoch_first_arrival));
    if (drops_after - drops_before != 32'(expected)) begin
      fail($sformatf("TDI_SYNC_DROPS rose from %0d to %0d %s, but %0d cells came from arrival %0d to the first stored marker",
                     drops_before, drops_after, where, expected, first));
    end
  endtask

  // enables in the first cycle after a clk_core reset, against one from the stopped state
  task automatic test_reset_enable();
    longint stopped;
    longint after_core;
    longint after_both;
    logic [31:0] drops_before;
    longint first;
    watchdog_cycles = 60000;
    load_format(0, 13);
    load_format(1, 11);
    setup_tdi(1, 9, 32'h0028_0000);
    stream_on = 1'b1;
    wait_cycles(40);
    enable_tdi();
    wait_synced();
    disable_tdi();
    settle("before the timed enables");

    for (int i = 0; i < 2; i++) begin
      wait_cycles(2 * i);
      timed_enable(stopped);
      disable_tdi();
      settle("after an enable from the stopped state");

      // clk_core reset alone
      reset_core(300 + i);
      timed_enable(after_core);
      disable_tdi();
      settle("after an enable at the end of a clk_core reset");

      // clk_mem reset, then clk_core reset
      @(posedge clk_mem);
      #1.7;
      rst_mem_n = 1'b0;
      repeat (4) @(posedge clk_mem);
      #(DRIVE_DELAY);
      rst_mem_n = 1'b1;
      wait_cycles(200);
      check_port_idle("after the clk_mem reset");
      reset_core(300 + 3 * i);
      timed_enable(after_both);
      disable_tdi();
      settle("after an enable at the end of a clk_mem and a clk_core reset");

      // Both clocks run through a clk_core reset, so the memory side answers the reset's
      // request inside a reset of 300 cycles and the enable then costs no more than one
      // cell spacing over an enable from the stopped state.
      note($sformatf("cells from the enable to the first stored marker: %0d from the stopped state, %0d after a clk_core reset, %0d after a clk_mem and a clk_core reset",
                     stopped, after_core, after_both));
      if (after_core > stopped + 1) begin
        fail($sformatf("an enable after a clk_core reset took %0d cells to the first stored marker, %0d from the stopped state",
                       after_core, stopped));
      end
      if (after_both > stopped + 1) begin
        fail($sformatf("an enable after a clk_mem and a clk_core reset took %0d cells to the first stored marker, %0d from the stopped state",
                       after_both, stopped));
      end
    end

    // drops before the marker, then a frame
    load_format(0, 13);
    load_format(1, 11);
    setup_tdi(4, 9, 32'h0028_0000);
    read_register(ADDRESS_TDI_SYNC_DROPS, drops_before);
    quiet_enable(first);
    wait_synced();
    check_sync_drops(drops_before, first, "after the enable");
    tdi_frame(11, make_tag(0, 1));
    disable_tdi();
    stream_on = 1'b0;
    settle("at the end");
    check_end_counters();
  endtask

  // A marked cell in the first cycles after the enable falls inside the start handshake. At 16 rows
  // the next marker comes 15 cells, 60 cycles, later, well after the handshake has ended.
  task automatic test_handshake_marker();
    logic [31:0] drops_before;
    longint first;
    watchdog_cycles = 60000;
    load_format(0, 13);
    load_format(1, 11);
    setup_tdi(16, 9, 32'h0038_0000);
    stream_on = 1'b1;
    wait_cycles(40);
    read_register(ADDRESS_TDI_SYNC_DROPS, drops_before);

    // early marker on row 1 of the stream
    while (arrival_count % 16 != 1) begin
      @(posedge clk_core);
    end
    forced_marker = arrival_count;
    quiet_enable(first);
    if (first != forced_marker) begin
      fail($sformatf("arrival %0d came while the CONTROL write was in flight", forced_marker));
    end
    wait_synced();
    note($sformatf("marked cells at arrival %0d, the first after the enable, and at arrival %0d", first, first + 15));
    if (epoch_first_arrival != first + 15) begin
      fail($sformatf("the time deinterleaver synchronised on arrival %0d, expected the marker at arrival %0d after the handshake",
                     epoch_first_arrival, first + 15));
    end
    check_sync_drops(drops_before, first, "after the enable");
    check_register(ADDRESS_TDI_SYNC_ERRORS, 32'h0);

    tdi_frame(11, make_tag(0, 1));
    tdi_frame(13, make_tag(0, 0));
    disable_tdi();
    stream_on = 1'b0;
    settle("at the end");
    check_end_counters();
  endtask

  // clk_core reset alone while cells flow and a frame is being stored
  task automatic test_core_reset_traffic();
    logic [31:0] stray_before;
    longint first;
    longint resumed;
    int index;
    watchdog_cycles = 90000;
    load_format(0, 13);
    load_format(1, 11);
    setup_tdi(4, 9, 32'h0048_0000);
    stream_on = 1'b1;
    wait_cycles(40);
    enable_tdi();
    wait_synced();
    tdi_frame(13, make_tag(0, 0));
    index = stream_frame(11, make_tag(0, 1));
    while (arrival_count < frames[index].low_arrival + 300) begin
      @(posedge clk_core);
    end

    // reset in mid-frame
    @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_core_n = 1'b0;
    note($sformatf("rst_core_n asserted at arrival %0d", arrival_count));
    tdi_on = 1'b0;
    tdi_wanted = 1'b0;
    latest_after_clear = 0;
    clear_cycle = mem_cycle;
    foreach (frames[i]) begin
      if (!frames[i].delivered) begin
        frames[i].state = ABSENT;
      end
    end
    original_frame.delete();
    delivered_since_reset = 0;
    wait_cycles(300);
    stream_on = 1'b0;
    wait_cycles(8);

    // Cells come at the first three edges after the release. The reset ends at the second, so only
    // the third is taken, as a stray cell.
    @(posedge clk_cfg);
    #(DRIVE_DELAY / 2.0);
    stray_cells = 3;
    #(DRIVE_DELAY / 2.0);
    rst_core_n = 1'b1;
    @(posedge clk_core);
    registers.check(ADDRESS_TDI_SYNC_DROPS, 32'h0);
    sync_config();
    wait_cycles(4);
    check_register(ADDRESS_STRAY_CELLS, 32'd1);
    check_register(ADDRESS_CONTROL, 32'h0);
    check_register(ADDRESS_STATUS, 32'h0, 32'h3);

    // nothing counted while the enable is clear
    read_register(ADDRESS_STRAY_CELLS, stray_before);
    resumed = arrival_count;
    stream_wait = 0;
    stream_on = 1'b1;
    wait_cycles(200);
    stream_on = 1'b0;
    wait_cycles(8);
    check_register(ADDRESS_TDI_SYNC_DROPS, 32'h0);
    check_register(ADDRESS_STRAY_CELLS, stray_before + 32'(arrival_count - resumed));
    settle("after the clk_core reset");

    // the enable again
    load_format(0, 13);
    load_format(1, 11);
    quiet_enable(first);
    wait_synced();
    check_sync_drops(32'h0, first, "after the clk_core reset and the enable");
    tdi_frame(11, make_tag(0, 1));
    disable_tdi();
    stream_on = 1'b0;
    settle("at the end");
    check_end_counters();
  endtask

  // clk_mem reset alone while cells flow and a frame is being stored
  task automatic test_mem_reset_traffic();
    logic [31:0] drops_before;
    logic [31:0] drops_early;
    logic [1:0] response;
    longint first;
    int index;
    watchdog_cycles = 90000;
    load_format(0, 13);
    load_format(1, 11);
    setup_tdi(4, 9, 32'h0058_0000);
    stream_on = 1'b1;
    wait_cycles(40);
    enable_tdi();
    wait_synced();
    tdi_frame(13, make_tag(0, 0));
    index = stream_frame(11, make_tag(0, 1));
    while (arrival_count < frames[index].low_arrival + 300) begin
      @(posedge clk_core);
    end
    read_register(ADDRESS_TDI_SYNC_DROPS, drops_before);

    // The core side sees the lost memory side a few clk_core edges after rst_mem_n falls, and a
    // cell in that window is still stored. The stream therefore pauses for eight cycles before the
    // reset and resumes only after the reset has ended, about ten cycles after it began, so that
    // every cell after the pause is counted.
    stream_on = 1'b0;
    wait_cycles(8);
    @(posedge clk_mem);
    #3.3;
    rst_mem_n = 1'b0;
    start_epoch(1'b0);
    note($sformatf("rst_mem_n asserted at arrival %0d", arrival_count));
    repeat (12) @(posedge clk_mem);
    #(DRIVE_DELAY);
    rst_mem_n = 1'b1;
    @(posedge clk_mem);
    @(posedge clk_mem);

    // a cell at the first clk_core edge and a read in the first clk_cfg cycle after the reset
    if ($realtime - core_rise < DRIVE_DELAY + 0.1) begin
      #(DRIVE_DELAY + 0.1 - ($realtime - core_rise));
    end
    first = arrival_count;
    stream_wait = 0;
    stream_on = 1'b1;
    stream_step();
    registers.read(ADDRESS_TDI_SYNC_DROPS);
    sync_config();
    response = cfg.last_read_response;
    drops_early = cfg.last_read_data;
    if (response != OKAY || drops_early - drops_before > 32'(arrival_count - first)) begin
      fail($sformatf("read of TDI_SYNC_DROPS after the clk_mem reset answered %0d with %0d, from %0d with %0d cells sent",
                     response, drops_early, drops_before, arrival_count - first));
    end

    wait_synced();
    check_sync_drops(drops_before, first, "after the clk_mem reset");
    tdi_frame(13, make_tag(0, 0));
    disable_tdi();
    stream_on = 1'b0;
    settle("at the end");
    check_end_counters();
  endtask


  // The CONTROL write is put on the configuration port 0 to 7 cycles after the west port samples a
  // cell, so that every phase of the cell spacing meets the edge at which the enable is set. That
  // edge is the clk_core edge before the one at which cfg_bvalid rises, and the cell sampled there
  // is the first one counted.
  task automatic test_enable_edge();
    logic [31:0] drops_before;
    longint response_edge;
    longint first;
    int cells_at_edge;
    watchdog_cycles = 60000;
    load_format(0, 13);
    load_format(1, 11);
    setup_tdi(4, 9, 32'h0078_0000);
    stream_on = 1'b1;
    wait_cycles(40);
    cells_at_edge = 0;

    for (int offset = 0; offset < 8; offset++) begin
      read_register(ADDRESS_TDI_SYNC_DROPS, drops_before);

      // next cell sampled offset cycles before a clk_cfg edge
      @(posedge clk_cfg);
      #(DRIVE_DELAY / 2.0);
      stream_wait = 3 + offset % 2;
      wait_cycles(4 + offset + offset % 2);
      #(DRIVE_DELAY / 2.0);

      // enable from the stopped state
      start_epoch(1'b0);
      enable_count++;
      tdi_wanted = 1'b1;
      strobe_low_seen = 1'b0;
      registers.write(ADDRESS_CONTROL, 32'h1);
      do begin
        @(posedge clk_core);
        #(DRIVE_DELAY / 2.0);
      end while (!cfg_bvalid);
      response_edge = core_edge;
      sync_config();
      tdi_on = 1'b1;
      wait_synced();

      first = epoch_reset_arrival;
      while (arrival_edge[first] < response_edge - 1) begin
        first++;
      end
      if (arrival_edge[first] == response_edge - 1) begin
        cells_at_edge++;
      end
      check_sync_drops(drops_before, first,
                       $sformatf("at offset %0d (cfg_bvalid at edge %0d, first cell counted at edge %0d)",
                                 offset, response_edge, arrival_edge[first]));

      disable_tdi();
      settle($sformatf("after offset %0d", offset));
    end

    if (cells_at_edge == 0) begin
      fail("no trial had a cell at the edge before the one at which cfg_bvalid rose");
    end
    check_register(ADDRESS_TDI_SYNC_ERRORS, 32'h0);
    stream_on = 1'b0;
    check_end_counters();
  endtask

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "enable_cycles";
    end
    test_name = name;
    start_up();
    case (name)
      "enable_cycles": test_enable_cycles();
      "disable_drain": test_disable_drain();
      "resets_idle": test_resets_idle();
      "scan_idle": test_scan_idle();
      "bypass_idle": test_bypass_idle();
      "reset_enable": test_reset_enable();
      "handshake_marker": test_handshake_marker();
      "core_reset_traffic": test_core_reset_traffic();
      "mem_reset_traffic": test_mem_reset_traffic();
      "enable_edge": test_enable_edge();
      default: fail($sformatf("unknown test %s", name));
    endcase
    finish_run();
  end

endmodule
