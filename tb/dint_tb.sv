`timescale 1ns / 1ps

module dint_tb;
  import bench_pkg::*;

  localparam int ITEM_FRAME = 0;
  localparam int ITEM_STRAYS = 1;
  localparam int ITEM_IDLE = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_DROP = 3;

  typedef struct {
    int kind;
    int frame;
    int count;
    int spacing;
    logic [7:0] mode;
  } west_item_t;

  typedef struct {
    int previous;
    int next;
    bit change;
  } transition_t;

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

  // scan, held inactive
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

  // clk_mem starts at an unrelated phase
  initial begin
    #3.1;
    forever begin
      clk_mem = 1'b1;
      #4.0;
      clk_mem = 1'b0;
      #4.0;
    end
  end

  // west driver state
  west_item_t west_items[$];
  west_item_t item;
  bit item_active;
  int item_cell;
  int item_wait;
  bit tdi_stream;
  int stream_spacing = 4;
  int stream_wait;
  bit stream_markers = 1'b1;
  bit fast_request;
  bit fast_next;
  int close_gaps[$];
  bit wrong_marker_request;
  bit release_request;
  logic [31:0] west_random = 32'h0BAD_F00D;

  // east ready and test state
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  logic [31:0] ready_random = 32'h1357_9BDF;
  int drop_beats;
  int drop_cycles;
  int drop_taken;
  int drop_remaining;
  bit drop_started;
  logic valid_seen;
  int profile_format[4];
  longint watchdog_cycles = 400000;
  longint part_start_edge;

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state = mix(state + 32'h9E37_79B9);
    return state;
  endfunction

  function automatic void drive_idle();
    llr_valid = 1'b0;
    llr_sof = 1'b0;
    llr_mode = 8'h00;
    llr_data = noise(99991, core_edge);
  endfunction

  // bypass items
  function automatic void item_step();
    if (!item_active) begin
      if (west_items.size() == 0) begin
        drive_idle();
        return;
      end
      item = west_items.pop_front();
      item_active = 1'b1;
      item_cell = 0;
      item_wait = 0;
    end
    if (item_wait > 0) begin
      item_wait--;
      drive_idle();
      return;
    end

    case (item.kind)
      ITEM_FRAME: begin
        int f;
        f = item.frame;
        llr_valid = 1'b1;
        llr_sof = item_cell == 0;
        llr_mode = {1'b0, 7'(frames[f].tag)};
        if (item_cell < frames[f].cells) begin
          llr_data = cell_data(frames[f].format, frames[f].number, item_cell);
        end else begin
          llr_data = noise(frames[f].number + 50000, longint'(item_cell));
        end
        if (item_cell == 0) begin
          frames[f].first_cell_edge = core_edge + 1;
        end
        if (item_cell == frames[f].cells - 1) begin
          frames[f].last_cell_edge = core_edge + 1;
          frames[f].sent = 1'b1;
        end
      end
      ITEM_STRAYS: begin
        llr_valid = 1'b1;
        llr_sof = 1'b0;
        llr_mode = item.mode;
        llr_data = noise(77777, core_edge);
      end
      default: begin
        drive_idle();
      end
    endcase

    item_cell++;
    if (item_cell >= item.count) begin
      item_active = 1'b0;
    end else begin
      item_wait = item.spacing - 1;
    end
  endfunction

  // Arrival j carries original cell j - (j mod R) * R, as the convolutional interleaver sends it.
  function automatic void stream_step();
    longint arrival;
    longint original;
    logic [47:0] data;
    logic sof;
    logic [6:0] tag;
    logic marker;
    bit fast;
    if (stream_wait > 0) begin
      stream_wait--;
      drive_idle();
      return;
    end
    if (release_request) begin
      if (!clk_cfg) begin
        drive_idle();
        return;
      end
      rst_core_n = 1'b1;
      release_request = 1'b0;
    end

    arrival = arrival_count;
    original = original_of_arrival(arrival);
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
      if (arrival == frames[f].high_arrival) begin
        frames[f].sent = 1'b1;
      end
    end else begin
      data = noise(424242, arrival);
      sof = 1'b0;
      tag = 7'(next_random(west_random));
    end
    marker = stream_markers && (arrival % longint'(tdi_rows) == 0);
    if (wrong_marker_request && tdi_rows > 1 && arrival % longint'(tdi_rows) == 1) begin
      marker = 1'b1;
      wrong_marker_request = 1'b0;
    end
    fast = fast_next;
    fast_next = 1'b0;

    llr_valid = 1'b1;
    llr_sof = sof;
    llr_mode = {marker, tag};
    llr_data = data;
    arrival_slot[arrival] = {1'b1, tag, sof, data};
    arrival_marker[arrival] = marker;
    arrival_fast[arrival] = fast;
    arrival_count++;

    stream_wait = stream_spacing - 1;
    if (fast_request && !fast) begin
      fast_request = 1'b0;
      fast_next = 1'b1;
      stream_wait = 0;
    end

    // each gap of a close pattern is under four cycles
    if (close_gaps.size() > 0) begin
      stream_wait = close_gaps.pop_front() - 1;
      fast_next = 1'b1;
    end
  endfunction

  always begin
    @(posedge clk_core);
    #(DRIVE_DELAY);
    if (tdi_stream) begin
      stream_step();
    end else begin
      item_step();
    end
  end

  // east ready
  always begin
    @(posedge clk_core);
    valid_seen = grp_valid;
    #(DRIVE_DELAY);
    case (ready_mode)
      READY_HIGH: grp_ready = 1'b1;
      READY_LOW: grp_ready = 1'b0;
      READY_DROP: drop_step();
      default: grp_ready = int'(next_random(ready_random) % 100) < ready_percent;
    endcase
  end

  // Ready stays high until drop_beats beats have been taken, then falls for drop_cycles cycles.
  function automatic void drop_step();
    if (!drop_started) begin
      if (valid_seen && grp_ready) begin
        drop_taken++;
      end
      if (drop_taken < drop_beats) begin
        grp_ready = 1'b1;
        return;
      end
      drop_started = 1'b1;
      drop_remaining = drop_cycles;
    end
    if (drop_remaining > 0) begin
      grp_ready = 1'b0;
      drop_remaining--;
    end else begin
      grp_ready = 1'b1;
      ready_mode = READY_HIGH;
    end
  endfunction

  function automatic void arm_drop(input int beats, input int cycles);
    drop_beats = beats;
    drop_cycles = cycles;
    drop_taken = 0;
    drop_started = 1'b0;
    ready_mode = READY_DROP;
  endfunction

  // watchdog
  initial begin
    #1;
    forever begin
      @(posedge clk_core);
      if (core_edge - part_start_edge > watchdog_cycles) begin
        fail($sformatf("watchdog: the run did not finish within %0d clk_core cycles", watchdog_cycles));
        report_frames();

        // the register dump is cut short when the AXI4-Lite port no longer answers
        fork
          report_registers();
          wait_cycles(3000);
        join_any
        finish_run();
      end
    end
  end

  // scan_out known
  // The RTL ties scan_out low, but in a stitched netlist each bit is the last
  // register of a chain, so only an unknown value is an error.
  always @(posedge clk_core) begin
    if ($isunknown(scan_out) && errors < 40) begin
      fail($sformatf("scan_out reads %h", scan_out));
    end
  end

  // edge at which cfg_bvalid rises
  longint bvalid_rise_edge = -1;
  logic bvalid_level = 1'b0;

  always begin
    @(posedge clk_core);
    #0.1;
    if (cfg_bvalid && !bvalid_level) begin
      bvalid_rise_edge = core_edge;
    end
    bvalid_level = cfg_bvalid;
  end

  // configuration accesses
  task automatic sync_config();
    while (cfg.completed < registers.posted) begin
      @(posedge clk_cfg);
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [1:0] expected = OKAY, input logic [3:0] strobe = 4'hF);
    registers.write(address, data, expected, strobe);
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

  task automatic check_counter_at_least(input logic [11:0] address, input int minimum, input string name);

    logic [31:0] data;
    read_register(address, data);
    if (int'(data) < minimum) begin
      fail($sformatf("%s reads %0d, expected at least %0d", name, data, minimum));
    end else begin
      note($sformatf("%s = %0d", name, data));
    end
  endtask

  task automatic load_format(input int profile, input int format, input bit zero_skew = 1'b0);
    registers.format(profile, format, zero_skew);
    profile_format[profile] = format;
    sync_config();
  endtask

  task automatic load_table(input int table_number, input int tag, input int groups);
    registers.group_table(table_number, tag, groups);
    sync_config();
  endtask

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
    write_register(ADDRESS_CONTROL, 32'h1);
  endtask

  // west submissions
  function automatic void queue_frame(input int index, input int count = -1, input int spacing = 1);
    west_item_t entry;
    entry.kind = ITEM_FRAME;
    entry.frame = index;
    entry.count = count < 0 ? frames[index].cells : count;
    entry.spacing = spacing;
    entry.mode = 8'h00;
    west_items.push_back(entry);
  endfunction

  function automatic void queue_strays(input int count, input logic [7:0] mode = 8'h00);
    west_item_t entry;
    entry.kind = ITEM_STRAYS;
    entry.frame = -1;
    entry.count = count;
    entry.spacing = 1;
    entry.mode = mode;
    west_items.push_back(entry);
  endfunction

  function automatic void queue_idle(input int count);
    west_item_t entry;
    entry.kind = ITEM_IDLE;
    entry.frame = -1;
    entry.count = count;
    entry.spacing = 1;
    entry.mode = 8'h00;
    west_items.push_back(entry);
  endfunction

  // frame in the original stream
  function automatic void append_stream_frame(input int index);
    longint start;
    longint low;
    longint high;
    start = original_next;
    if (start < arrival_count + 1) begin
      start = arrival_count + 1;
    end
    frames[index].through_tdi = 1'b1;
    frames[index].first_original = start;
    for (int t = 0; t < frames[index].cells; t++) begin
      original_frame[start + longint'(t)] = index;
    end
    original_next = start + longint'(frames[index].cells);
    low = arrival_of_original(start);
    high = 0;
    for (longint k = start; k < original_next; k++) begin
      longint arrival;
      arrival = arrival_of_original(k);
      if (arrival < low) begin
        low = arrival;
      end
      if (arrival > high) begin
        high = arrival;
      end
    end
    frames[index].low_arrival = low;
    frames[index].high_arrival = high;
    if (epoch_first_arrival < 0) begin
      frames[index].state = PENDING;
    end else if (low < epoch_first_arrival) begin
      frames[index].state = ABSENT;
    end
  endfunction

  // unsent stream frames become filler
  function automatic void withdraw_stream_frames();
    foreach (frames[i]) begin
      if (frames[i].through_tdi && !frames[i].delivered) begin
        for (longint k = frames[i].first_original; k < frames[i].first_original + longint'(frames[i].cells); k++) begin
          if (arrival_of_original(k) >= arrival_count) begin
            original_frame.delete(k);
          end
        end
      end
    end
  endfunction

  // waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // returns just after clk_core edge number count, once core_edge has counted it
  task automatic wait_edge(input longint count);
    while (core_edge < count) begin
      @(posedge clk_core);
      #0.1;
    end
  endtask

  // A wait gives up when no beat has left for a long time, so that a stuck frame is reported with the
  // registers and the run still prints its figures.
  task automatic wait_progress(input int index);
    longint last_beats;
    longint last_progress;
    last_beats = east.beats_transferred;
    last_progress = core_edge;
    while (index >= 0 ? (!frames[index].delivered && frames[index].state != ABSENT) : pending_required() > 0) begin
      @(posedge clk_core);
      if (east.beats_transferred != last_beats || west_items.size() > 0 || item_active) begin
        last_beats = east.beats_transferred;
        last_progress = core_edge;
      end
      if (core_edge - last_progress > 30000) begin
        fail("no beat left the east port for 30000 cycles while frames were expected");
        report_frames();
        report_registers();
        foreach (frames[i]) begin
          if (!frames[i].delivered && frames[i].state != ABSENT) begin
            frames[i].state = ABSENT;
          end
        end
        return;
      end
    end
  endtask

  task automatic wait_delivered(input int index);
    wait_progress(index);
  endtask

  task automatic wait_west_idle();

    while (west_items.size() > 0 || item_active) begin
      @(posedge clk_core);
    end
    @(posedge clk_core);
  endtask

  task automatic wait_all_delivered();
    wait_progress(-1);
    wait_cycles(40);
  endtask

  task automatic wait_cell(input int index, input int cell_number);

    while (frames[index].first_cell_edge < 0 || core_edge < frames[index].first_cell_edge + longint'(cell_number)) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_arrival(input longint arrival);

    while (arrival_count < arrival) begin
      @(posedge clk_core);
    end
  endtask

  // results
  function automatic void report_frames();
    foreach (frames[i]) begin
      if (!frames[i].delivered && frames[i].state != ABSENT) begin
        $display("  frame %0d (format %s, tag %0d): state %0d, cells from edge %0d to %0d, not delivered", i,
                 format_names[frames[i].format], frames[i].tag, frames[i].state, frames[i].first_cell_edge,
                 frames[i].last_cell_edge);
      end
    end
  endfunction

  task automatic report_registers();
    logic [11:0] addresses[$] = '{ADDRESS_STATUS, ADDRESS_CONTROL, ADDRESS_TABLE_TAGS, ADDRESS_FRAMES_DELIVERED,
                                   ADDRESS_DROP_NO_SLOT, ADDRESS_DROP_FORMAT, ADDRESS_TRUNCATED, ADDRESS_STRAY_CELLS,
                                   ADDRESS_BAD_FRAMES, ADDRESS_QUEUE_OVERFLOW, ADDRESS_TDI_CELLS_LOST,
                                   ADDRESS_TDI_SYNC_DROPS, ADDRESS_TDI_SYNC_ERRORS, ADDRESS_TDI_READ_ERRORS,
                                   ADDRESS_TDI_INVALID_SLOTS, ADDRESS_TABLE_WAIT_CYCLES};
    foreach (addresses[i]) begin
      registers.post(1'b0, 12'h000, 32'h0, 4'h0, 1'b1, addresses[i], 1'b0, OKAY, OKAY, 1'b0, 32'h0, 32'h0);
      sync_config();
      $display("  register %h = %h (response %0d)", addresses[i], cfg.last_read_data, cfg.last_read_response);
    end
  endtask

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
    if (dram.lost_data_slots > 0) begin
      fail($sformatf("%0d slots with valid low were written with data", dram.lost_data_slots));
    end
    $display("frames delivered %0d, beats %0d, last grp_valid at edge %0d, errors %0d", delivered_count,
             east.beats_transferred, east.last_valid_edge, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // reset and start-up
  task automatic start_up();
    decode_layouts();
    for (int tag = 0; tag < 128; tag++) begin
      tag_natural[tag] = 1'b1;
    end
    tdi_rows = 1;
    tdi_ring_log2 = 0;
    tdi_base = 32'h0;
    epoch_first_arrival = -1;
    old_first_arrival = -1;
    llr_valid = 1'b0;
    llr_sof = 1'b0;
    llr_mode = 8'h00;
    llr_data = '0;
    grp_ready = 1'b0;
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

    // table count
    registers.post(1'b0, 12'h000, 32'h0, 4'h0, 1'b1, table_address(1, TAG_ENTRY), 1'b0, OKAY, OKAY, 1'b0, 32'h0,
                   32'h0);
    sync_config();
    case (cfg.last_read_response)
      DECERR: group_tables = 1;
      OKAY: group_tables = 2;
      default: begin
        fail($sformatf("read of TAG[1] answered %0d", cfg.last_read_response));
        group_tables = 1;
      end
    endcase
    note($sformatf("%0d group table(s)", group_tables));
  endtask

  // A later part of a run starts as the first one does after start_up. The block is drained and
  // stopped, then all three domains are reset, because the parts compare counters such as
  // TDI_CELLS_LOST with counts of their own.
  task automatic start_part(input string name);
    int polls;
    logic [31:0] status;

    // drain and stop
    tdi_stream = 1'b0;
    wait_west_idle();
    write_register(ADDRESS_CONTROL, 32'h0);
    wait_all_delivered();
    polls = 0;
    read_register(ADDRESS_STATUS, status);
    while (status[0] && polls < 100) begin
      wait_cycles(20);
      read_register(ADDRESS_STATUS, status);
      polls++;
    end
    if (status[0]) begin
      fail($sformatf("STATUS reads %h, the time deinterleaver did not stop before part %s", status, name));
    end

    // reset every domain
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    rst_cfg_n = 1'b0;
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    foreach (frames[i]) begin
      if (!frames[i].delivered) begin
        frames[i].state = ABSENT;
      end
    end

    // bench knobs and counts
    stream_spacing = 4;
    stream_wait = 0;
    stream_markers = 1'b1;
    fast_request = 1'b0;
    fast_next = 1'b0;
    close_gaps.delete();
    wrong_marker_request = 1'b0;
    release_request = 1'b0;
    ready_mode = READY_HIGH;
    ready_percent = 50;
    watchdog_cycles = 400000;
    original_frame.delete();
    original_next = 0;
    losses_allowed = 1'b0;
    losses_allowed_before = -1;
    lost_slots = 0;
    read_error_slots = 0;
    write_error_slots = 0;
    delivered_since_reset = 0;
    dram.hold_write_address = 1'b0;
    dram.hold_read_address = 1'b0;
    dram.read_errors_armed = 0;
    dram.write_errors_armed = 0;
    dram.ready_percent = 80;
    dram.latency_limit = 12;
    dram.read_latency = 0;
    dram.read_depth = 4;
    dram.reads_in_flight_peak = 0;
    dram.range_valid = 1'b0;
    dram.read_key_seen = 0;

    start_up();
    part_start_edge = core_edge;
    errors_before_part = errors;
    note($sformatf("part %s, %0d errors in the earlier parts", name, errors));
  endtask

  // sustained workload
  task automatic test_workload();
    int frame_formats[$] = '{7, 8, 9, 10, 11, 12, 13, 15, 16, 9};
    int tags[$];
    int offered;
    int accepted;
    longint worst;
    int measured;
    watchdog_cycles = 120000;

    define_table(make_tag(5, 3), 45, 11);
    define_table(make_tag(6, 3), 180, 12);
    load_table(0, make_tag(5, 3), 45);
    if (group_tables > 1) begin
      load_table(1, make_tag(6, 3), 180);
    end
    foreach (frame_formats[i]) begin
      tags.push_back(make_tag(0, i % 4));
    end
    tags[3] = make_tag(5, 3);
    tags[7] = make_tag(6, 3);
    for (int p = 0; p < 4; p++) begin
      load_format(p, frame_formats[p]);
    end
    ready_mode = READY_HIGH;

    foreach (frame_formats[i]) begin
      int index;
      if (i >= 4) begin
        wait_delivered(i - 4);
        load_format(i % 4, frame_formats[i]);
      end

      // With one table the long frame's table is loaded once the short frame of rate 5 has left,
      // while the frames between them are still being written.
      if (i == 7 && group_tables == 1) begin
        load_table(0, make_tag(6, 3), 180);
      end
      index = new_frame(frame_formats[i], tags[i]);
      queue_frame(index);
    end
    wait_all_delivered();

    // acceptance during the drain
    offered = 0;
    accepted = 0;
    worst = -1;
    measured = 0;
    for (int i = 1; i < frames.size(); i++) begin
      longint overlap;
      if (!frames[i - 1].delivered) begin
        continue;
      end
      overlap = frames[i - 1].last_beat_edge - frames[i].first_cell_edge + 1;
      if (overlap > longint'(frames[i].cells)) begin
        overlap = longint'(frames[i].cells);
      end
      if (overlap > 0) begin
        offered += int'(overlap);
        if (frames[i].delivered) begin
          accepted += int'(overlap);
        end
      end
    end

    foreach (frames[i]) begin
      note($sformatf("frame %0d (format %s, %0d cells): cells at edges %0d to %0d, first beat valid at %0d, last beat at %0d",
                     i, format_names[frames[i].format], frames[i].cells, frames[i].first_cell_edge,
                     frames[i].last_cell_edge, frames[i].first_valid_edge, frames[i].last_beat_edge));
    end

    // latency after a drained frame
    foreach (frames[i]) begin
      longint latency;
      if (!frames[i].delivered || frames[i].first_valid_edge < 0) begin
        continue;
      end
      if (i > 0 && frames[i - 1].last_beat_edge >= frames[i].last_cell_edge) begin
        continue;
      end
      latency = frames[i].first_valid_edge - frames[i].last_cell_edge;
      note($sformatf("frame %0d (format %s): latency %0d cycles", i, format_names[frames[i].format], latency));
      measured++;
      if (latency > worst) begin
        worst = latency;
      end
    end

    if (offered == 0) begin
      fail("no cell was offered while a previous frame drained");
    end else begin
      $display("FIGURE west_accept_pct %0.2f", 100.0 * real'(accepted) / real'(offered));
      if (accepted != offered) begin
        fail($sformatf("west port accepted %0d of %0d cells offered while the previous frame drained", accepted, offered));
      end
    end
    if (measured == 0) begin
      fail("no frame latency could be measured");
    end else begin
      $display("FIGURE frame_latency_cycles %0d", worst);
      if (worst > 8) begin
        fail($sformatf("frame latency of %0d cycles exceeds 8", worst));
      end
    end
    check_end_counters();
  endtask

  // formats with permuted tables
  task automatic run_format_list(input int list[$]);
    int indexes[$];
    foreach (list[i]) begin
      int tag;
      int index;
      int profile;
      profile = i % 4;
      tag = make_tag(1 + i % 31, profile);
      define_table(tag, layouts[list[i]].is_short ? 45 : 180, 100 + i);
      if (i >= 2) begin
        wait_delivered(indexes[i - 2]);
      end
      if (group_tables > 1 || i == 0) begin
        load_table(i % group_tables, tag, layouts[list[i]].is_short ? 45 : 180);
      end
      load_format(profile, list[i]);
      index = new_frame(list[i], tag);
      indexes.push_back(index);
      queue_frame(index);

      // one table, reloaded once the frame ahead has been read, so each frame waits for its table
      if (group_tables == 1 && i > 0) begin
        wait_delivered(indexes[i - 1]);
        load_table(0, tag, layouts[list[i]].is_short ? 45 : 180);
      end
    end
    wait_all_delivered();
    check_end_counters();
  endtask

  task automatic test_formats_long();

    int list[$];
    watchdog_cycles = 240000;
    ready_mode = READY_HIGH;
    list = '{0, 15, 1, 17, 2, 20, 3, 19, 4, 22, 5, 6};
    run_format_list(list);
    test_wrapped_first_beat();
  endtask

  // The first beat of output group 0 reads banks 7, 0, 1 and 2, so its read wraps the bank numbers.
  task automatic test_wrapped_first_beat();
    int format;
    int tag;
    int stored;
    int pair[$];
    format = 19;
    tag = make_tag(30, 0);
    stored = -1;
    for (int g = 0; g < 180; g++) begin
      if (stored < 0 && word_bank(format, 36 * g) == 7) begin
        stored = g;
      end
    end
    if (stored < 0) begin
      fail($sformatf("no group of format %s starts in bank 7", format_names[format]));
      return;
    end
    note($sformatf("format %s: stored group %0d starts in banks %0d, %0d, %0d, %0d", format_names[format], stored,
                   word_bank(format, 36 * stored), word_bank(format, 36 * stored + 1),
                   word_bank(format, 36 * stored + 2), word_bank(format, 36 * stored + 3)));
    define_table_starting(tag, 180, 77, stored);
    load_table(0, tag, 180);
    load_format(0, format);

    // two frames back to back
    pair.push_back(new_frame(format, tag));
    pair.push_back(new_frame(format, tag));
    queue_frame(pair[0]);
    queue_frame(pair[1]);
    wait_all_delivered();

    foreach (pair[i]) begin
      longint latency;
      if (!frames[pair[i]].delivered) begin
        continue;
      end
      latency = frames[pair[i]].first_valid_edge - frames[pair[i]].last_cell_edge;
      note($sformatf("frame %0d (format %s, first stored group %0d): latency %0d cycles", pair[i],
                     format_names[format], stored, latency));
      if (latency > 8) begin
        fail($sformatf("frame %0d (format %s, first beat in banks 7, 0, 1, 2): latency of %0d cycles exceeds 8",
                       pair[i], format_names[format], latency));
      end
    end
    check_end_counters();
  endtask

  task automatic test_formats_short();

    int list[$];
    watchdog_cycles = 120000;
    ready_mode = READY_HIGH;
    list = '{7, 16, 8, 18, 9, 21, 10, 23, 11, 24, 12, 25, 13, 26};
    run_format_list(list);
  endtask

  // direct mode and parity order
  task automatic test_direct();
    int index;
    int identity_tag;
    watchdog_cycles = 200000;
    ready_mode = READY_HIGH;
    identity_tag = make_tag(9, 1);
    define_identity(identity_tag);
    define_identity(make_tag(9, 2));
    load_table(0, identity_tag, 180);
    if (group_tables > 1) begin
      load_table(1, make_tag(9, 2), 180);
    end
    load_format(0, 27);
    load_format(1, 28);
    load_format(2, 14);

    index = new_frame(27, make_tag(0, 0));
    queue_frame(index);
    index = new_frame(28, identity_tag);
    queue_frame(index);

    // The DVB-S2X 8PSK parity part leaves in accumulator order, so group k holds positions 360k to 360k + 359.
    index = new_frame(14, make_tag(0, 2));
    queue_frame(index);
    index = new_frame(14, make_tag(9, 2));
    queue_frame(index);
    if (group_tables == 1) begin
      wait_delivered(index - 2);
      load_table(0, make_tag(9, 2), 180);
    end
    wait_all_delivered();

    // direct mode at orders 3 and 4, back to back
    load_format(0, DIRECT_LONG_ORDER3);
    load_format(1, DIRECT_LONG_ORDER4);
    load_format(2, DIRECT_SHORT_ORDER3);
    load_format(3, DIRECT_SHORT_ORDER4);
    for (int profile = 0; profile < 4; profile++) begin
      index = new_frame(profile_format[profile], make_tag(0, profile));
      queue_frame(index);
    end
    index = new_frame(DIRECT_SHORT_ORDER3, make_tag(9, 2));
    queue_frame(index);
    index = new_frame(DIRECT_SHORT_ORDER4, make_tag(0, 3));
    queue_frame(index);
    wait_all_delivered();
    check_end_counters();
  endtask

  // random and long east stalls, seeds 1 and 2 unless a seed is given
  task automatic test_stalls();
    int seeds[$];
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      seeds.push_back(seed);
    end else begin
      seeds = '{1, 2};
    end
    watchdog_cycles = 200000 * longint'(seeds.size());
    foreach (seeds[i]) begin
      note($sformatf("stalls with seed %0d", seeds[i]));
      run_stalls(seeds[i]);
    end
  endtask

  task automatic run_stalls(input int seed);
    int frame_formats[$] = '{0, 1, 2, 3, 0, 3, 1, 2, 3, 0, 2, 1};
    int stall_tag;
    int indexes[$];
    bit stalls_done;
    ready_random = mix(32'(seed));
    stall_tag = make_tag(3, 1);
    define_table(stall_tag, 45, 7);
    load_table(0, stall_tag, 45);
    load_format(0, 13);
    load_format(1, 9);
    load_format(2, 11);
    load_format(3, 6);

    // long frames, ready falling just after the first beats
    for (int i = 0; i < 2; i++) begin
      int index;
      int beats;
      int cycles;
      beats = 1 + i;
      cycles = seed == 1 ? 8 + 5 * i : 9 + 15 * i;
      arm_drop(beats, cycles);
      index = new_frame(6, make_tag(0, 3));
      queue_frame(index);
      wait_delivered(index);
      if (!drop_started) begin
        fail($sformatf("frame %0d: grp_ready was never dropped", index));
      end
      note($sformatf("frame %0d (format %s): grp_ready low for %0d cycles after %0d beat(s)", index,
                     format_names[6], cycles, beats));
    end
    ready_mode = READY_RANDOM;
    ready_percent = 50;

    fork
      begin
        while (!stalls_done) begin
          ready_mode = READY_RANDOM;
          ready_percent = 20 + int'(next_random(ready_random) % 70);
          wait_cycles(400 + int'(next_random(ready_random) % 800));
          ready_mode = READY_LOW;
          wait_cycles(100 + int'(next_random(ready_random) % 1200));
        end
      end
      begin
        foreach (frame_formats[i]) begin
          int index;
          int profile;
          profile = frame_formats[i];
          if (i >= 2) begin
            wait_delivered(indexes[i - 2]);
          end
          index = new_frame(profile_format[profile], profile == 1 ? stall_tag : make_tag(0, profile));
          indexes.push_back(index);
          queue_frame(index);
        end
        wait_all_delivered();
        stalls_done = 1'b1;
      end
    join
    ready_mode = READY_HIGH;
    check_end_counters();
  endtask

  // group tables chosen by tag
  task automatic test_tables();
    int tag_a;
    int tag_b;
    int tag_c;
    watchdog_cycles = 200000;
    tag_a = make_tag(1, 0);
    tag_b = make_tag(2, 0);
    tag_c = make_tag(3, 0);
    define_table(tag_a, 45, 21);
    define_table(tag_b, 45, 22);
    define_table(tag_c, 45, 23);
    load_format(0, 13);
    if (group_tables > 1) begin
      test_two_tables(tag_a, tag_b, tag_c);
      write_register(table_address(1, TAG_ENTRY), 32'h0);
    end
    test_one_table(tag_a, tag_b, tag_c);
    check_end_counters();
  endtask

  // alternating rates with two tables
  task automatic test_two_tables(input int tag_a, input int tag_b, input int tag_c);
    int f[$];
    load_table(0, tag_a, 45);
    load_table(1, tag_b, 45);

    // Both slots are held while the east port stalls, so the third frame is dropped.
    ready_mode = READY_LOW;
    f.push_back(new_frame(13, tag_a));
    f.push_back(new_frame(13, tag_b));
    f.push_back(new_frame(13, tag_a));
    queue_frame(f[0]);
    queue_frame(f[1]);
    queue_frame(f[2]);
    frames[f[2]].state = ABSENT;
    wait_west_idle();

    // The frame of rate a is being read and the stored frame of rate b is the next to be read, so
    // both tables are in use and every write to them is refused. That includes a write that gives
    // table 0 the tag which table 1 holds for the next frame.
    write_register(table_address(0, 5), 32'h3, SLVERR);
    write_register(table_address(0, TAG_ENTRY), 32'h0, SLVERR);
    write_register(table_address(0, TAG_ENTRY), 32'h8000_0000 | 32'(tag_b), SLVERR);
    write_register(table_address(1, 5), 32'h3, SLVERR);
    write_register(table_address(1, TAG_ENTRY), 32'h8000_0000 | 32'(tag_b), SLVERR);
    check_register(table_address(0, 5), 32'(tag_table[tag_a][5]), 32'hFF);
    check_register(ADDRESS_TABLE_TAGS, 32'(tag_a) | (32'(tag_b) << 8), 32'h7F7F);
    check_register(ADDRESS_STATUS, 32'h0000_0F00, 32'h0000_0F00);
    check_register(ADDRESS_DROP_NO_SLOT, 32'h1);

    // rates follow their tags
    ready_mode = READY_HIGH;
    wait_delivered(f[0]);
    f.push_back(new_frame(13, tag_b));
    f.push_back(new_frame(13, tag_a));
    f.push_back(new_frame(13, tag_b));
    queue_frame(f[3]);
    queue_frame(f[4]);
    queue_frame(f[5]);

    // table reload during a drain
    wait_delivered(f[4]);
    load_table(0, tag_c, 45);
    f.push_back(new_frame(13, tag_c));
    queue_frame(f[6]);
    wait_all_delivered();
    check_register(ADDRESS_TABLE_WAIT_CYCLES, 32'h0);
    check_register(ADDRESS_STRAY_CELLS, 32'h0);
  endtask

  // grp_valid must stay low while the frame ahead waits for its table
  task automatic expect_table_wait(input int index, input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk_core);
      if (grp_valid) begin
        fail($sformatf("grp_valid high while frame %0d waits for its table", index));
        break;
      end
    end
    if (frames[index].delivered) begin
      fail($sformatf("frame %0d was delivered before its table was loaded", index));
    end
  endtask

  // one table
  task automatic test_one_table(input int tag_a, input int tag_b, input int tag_c);
    int f[$];
    int dropped;
    int drops_before;
    logic [31:0] data;
    logic [31:0] waits;
    read_register(ADDRESS_DROP_NO_SLOT, data);
    drops_before = int'(data);
    load_table(0, tag_a, 45);

    // A long stall holds both slots, so the third frame is dropped.
    ready_mode = READY_LOW;
    f.push_back(new_frame(13, tag_a));
    f.push_back(new_frame(13, tag_b));
    dropped = new_frame(13, tag_a);
    frames[dropped].state = ABSENT;
    queue_frame(f[0]);
    queue_frame(f[1]);
    queue_frame(dropped);
    wait_west_idle();

    // table in use refuses writes
    write_register(table_address(0, 5), 32'h3, SLVERR);
    write_register(table_address(0, TAG_ENTRY), 32'h0, SLVERR);
    write_register(table_address(0, TAG_ENTRY), 32'h8000_0000 | 32'(tag_b), SLVERR);
    check_register(table_address(0, TAG_ENTRY), 32'h8000_0000 | 32'(tag_a));
    check_register(table_address(0, 5), 32'(tag_table[tag_a][5]), 32'hFF);
    check_register(ADDRESS_TABLE_TAGS, 32'(tag_a), 32'h7F);
    check_register(ADDRESS_STATUS, 32'h0000_0500, 32'h0000_0500);
    check_register(ADDRESS_DROP_NO_SLOT, 32'(drops_before + 1));
    if (group_tables == 1) begin
      read_register(table_address(1, TAG_ENTRY), data, DECERR);
      write_register(table_address(1, TAG_ENTRY), 32'h8000_0000 | 32'(tag_b), DECERR);
      write_register(table_address(1, 0), 32'h1, DECERR);
      check_register(ADDRESS_TABLE_TAGS, 32'h0, 32'h7F00);
    end

    // reload stall
    ready_mode = READY_HIGH;
    wait_delivered(f[0]);
    wait_cycles(10);
    check_register(ADDRESS_STATUS, 32'h0000_0100, 32'h0000_0500);
    expect_table_wait(f[1], 100);
    load_table(0, tag_b, 45);
    wait_delivered(f[1]);
    read_register(ADDRESS_TABLE_WAIT_CYCLES, waits);
    if (waits == 0) begin
      fail("TABLE_WAIT_CYCLES did not count the reload stall");
    end else begin
      note($sformatf("TABLE_WAIT_CYCLES = %0d", waits));
    end

    // Rates a, b, a back to back. The table is reloaded for b once the first a frame has been read,
    // while the second a frame is being written: only the next frame to be read holds a table.
    load_table(0, tag_a, 45);
    f.push_back(new_frame(13, tag_a));
    f.push_back(new_frame(13, tag_b));
    f.push_back(new_frame(13, tag_a));
    queue_frame(f[2]);
    queue_frame(f[3]);
    queue_frame(f[4]);
    wait_delivered(f[2]);
    wait_cell(f[4], 1);
    check_register(ADDRESS_STATUS, 32'h0000_0100, 32'h0000_0500);

    // the frame of rate b holds the table while it is read
    ready_mode = READY_LOW;
    load_table(0, tag_b, 45);
    wait_cycles(60);
    write_register(table_address(0, TAG_ENTRY), 32'h0, SLVERR);
    write_register(table_address(0, 7), 32'h1, SLVERR);
    check_register(ADDRESS_STATUS, 32'h0000_0500, 32'h0000_0500);
    ready_mode = READY_HIGH;
    wait_delivered(f[3]);

    // the second frame of rate a waits until the table is loaded for a again
    wait_west_idle();
    wait_cycles(20);
    check_register(ADDRESS_STATUS, 32'h0000_0100, 32'h0000_0500);
    expect_table_wait(f[4], 200);
    load_table(0, tag_a, 45);
    wait_all_delivered();
    read_register(ADDRESS_TABLE_WAIT_CYCLES, data);
    if (data <= waits) begin
      fail($sformatf("TABLE_WAIT_CYCLES read %0d before and %0d after two more reload stalls", waits, data));
    end else begin
      note($sformatf("TABLE_WAIT_CYCLES = %0d", data));
    end
    test_table_held_while_written(tag_a, tag_b);
    test_half_loaded_table();
    check_register(ADDRESS_STRAY_CELLS, 32'h0);
    test_unmatched_rate();
    test_tag_write_at_frame_start();
    test_table_load_resets();
    test_entry_write_at_core_reset();
  endtask

  // A frame whose rate matches no table holds the east port, and so does the frame behind it,
  // although its own table is loaded.
  task automatic test_unmatched_rate();
    int tag_a;
    int tag_b;
    int tag_c;
    int unmatched;
    int behind;
    logic [31:0] waits_before;
    logic [31:0] waits;
    tag_a = make_tag(21, 0);
    tag_b = make_tag(22, 0);
    tag_c = make_tag(23, 0);
    define_table(tag_a, 45, 71);
    define_table(tag_b, 45, 72);
    define_table(tag_c, 45, 73);
    load_format(0, 13);
    wait_all_delivered();
    load_table(0, tag_a, 45);
    if (group_tables > 1) begin
      load_table(1, tag_b, 45);
    end
    read_register(ADDRESS_TABLE_WAIT_CYCLES, waits_before);
    ready_mode = READY_HIGH;
    unmatched = new_frame(13, tag_c);
    behind = new_frame(13, tag_a);
    queue_frame(unmatched);
    queue_frame(behind);
    wait_west_idle();
    expect_table_wait(unmatched, 200);
    if (frames[behind].delivered) begin
      fail($sformatf("frame %0d was delivered ahead of frame %0d, which waits for its table", behind, unmatched));
    end

    // Every table is valid and none is in use, since the frame to be read matches none.
    check_register(ADDRESS_STATUS, group_tables > 1 ? 32'h0000_0300 : 32'h0000_0100, 32'h0000_0F00);
    read_register(ADDRESS_TABLE_WAIT_CYCLES, waits);
    if (waits == waits_before) begin
      fail("TABLE_WAIT_CYCLES did not count the wait of a frame that matches no table");
    end

    // the last table takes the missing rate
    load_table(group_tables - 1, tag_c, 45);
    wait_delivered(unmatched);
    if (group_tables == 1) begin
      expect_table_wait(behind, 100);
      load_table(0, tag_a, 45);
    end
    wait_delivered(behind);
    if (!frames[unmatched].delivered || !frames[behind].delivered) begin
      fail($sformatf("frames %0d and %0d were not both delivered once their tables were loaded", unmatched, behind));
    end
  endtask

  // A tag write meets the start of a frame of its tag. The write takes effect one clk_core edge
  // before cfg_bvalid rises, and the frame start at the edge after the one that samples the first
  // cell. With the start from two edges before the write to two after it, the write is refused
  // whenever the start is not later, and a write that makes an invalid table valid meets a start
  // and is taken.
  task automatic test_tag_write_at_frame_start();
    int table_number;
    int tag;
    int offset;
    int base;
    bit seen[int];
    table_number = group_tables - 1;
    tag = make_tag(24, 0);
    define_table(tag, 45, 74);
    load_format(0, 13);
    wait_all_delivered();
    ready_mode = READY_HIGH;
    load_table(table_number, tag, 45);
    tag_write_trial(table_number, tag, 1'b0, 8, offset);
    base = offset - 8;
    for (int target = -2; target <= 2; target++) begin
      if (target - base < 0) begin
        fail($sformatf("a frame start %0d edges from the tag write cannot be placed", target));
        continue;
      end
      tag_write_trial(table_number, tag, 1'b0, target - base, offset);
      seen[offset] = 1'b1;
    end
    if (!seen.exists(0)) begin
      fail("no trial put a frame start at the edge of the tag write");
    end
    write_register(table_address(table_number, TAG_ENTRY), 32'h0);
    tag_write_trial(table_number, tag, 1'b1, -base, offset);
  endtask

  // The frame follows idle cycles from a clk_cfg edge, and the tag write is presented from the same
  // edge. It clears the valid bit, or with set_valid makes the table valid with the frame's tag.
  task automatic tag_write_trial(input int table_number, input int tag, input bit set_valid, input int idle,
                                 output int offset);
    int index;
    logic [1:0] response;
    index = new_frame(13, tag);
    @(posedge clk_cfg);
    #0.5;
    if (idle > 0) begin
      queue_idle(idle);
    end
    queue_frame(index);
    registers.post(1'b1, table_address(table_number, TAG_ENTRY), set_valid ? 32'h8000_0000 | 32'(tag) : 32'h0, 4'hF,
                   1'b0, 12'h000, 1'b0, OKAY, OKAY, 1'b0, 32'h0, 32'h0);
    sync_config();
    response = cfg.last_write_response;
    offset = int'(frames[index].first_cell_edge + 1 - (bvalid_rise_edge - 1));
    note($sformatf("frame %0d starts at edge %0d, %0d edges after the tag write (valid bit %0b): response %0d",
                   index, frames[index].first_cell_edge + 1, offset, set_valid, response));
    if (set_valid) begin
      if (response != OKAY) begin
        fail($sformatf("tag write making table %0d valid at the start of frame %0d answered %0d", table_number, index,
                       response));
      end
      check_register(ADDRESS_STATUS, 32'h0000_0400 << table_number, 32'h0000_0400 << table_number);
      write_register(table_address(table_number, TAG_ENTRY), 32'h0, SLVERR);
    end else if (offset <= 0) begin
      if (response != SLVERR) begin
        fail($sformatf("tag write %0d edges after the start of frame %0d of its tag answered %0d, expected SLVERR",
                       -offset, index, response));
      end
      check_register(table_address(table_number, TAG_ENTRY), 32'h8000_0000 | 32'(tag));
    end else begin
      if (response != OKAY) begin
        fail($sformatf("tag write %0d edges before the start of frame %0d answered %0d, expected OKAY", offset, index,
                       response));
      end
      wait_west_idle();
      expect_table_wait(index, 40);
      load_table(table_number, tag, 45);
    end
    wait_all_delivered();
    if (!frames[index].delivered) begin
      fail($sformatf("frame %0d after the tag write was not delivered", index));
    end
  endtask

  // A clk_cfg reset between two entry writes leaves the table and its load as they were, and a
  // clk_core reset invalidates the table. Each is followed by an access at the first clk_cfg edge
  // at which the slave takes a transfer again.
  task automatic test_table_load_resets();
    int table_number;
    int tag;
    int other;
    int index;
    realtime edge_time;
    table_number = group_tables - 1;
    tag = make_tag(25, 0);
    other = make_tag(26, 0);
    define_table(tag, 45, 75);
    wait_all_delivered();
    write_register(table_address(table_number, TAG_ENTRY), 32'h0);

    // clk_cfg reset, twice, with the next entry presented at the second and third edge after the pin rises
    for (int k = 0; k < 45; k++) begin
      if (k == 15 || k == 30) begin
        sync_config();
        cfg_reset_pulse(edge_time);
        present_after_release(k == 15 ? 2 : 3);
        registers.write(table_address(table_number, k), 32'(tag_table[tag][k]));
        sync_config();
        check_address_edge(edge_time, 4, "entry write after the clk_cfg reset");
      end else begin
        registers.write(table_address(table_number, k), 32'(tag_table[tag][k]));
      end
    end
    write_register(table_address(table_number, TAG_ENTRY), 32'h8000_0000 | 32'(tag));
    check_tdi_reset_values();
    index = new_frame(13, tag);
    queue_frame(index);
    wait_delivered(index);
    if (!frames[index].delivered) begin
      fail($sformatf("frame %0d with a table loaded across two clk_cfg resets was not delivered", index));
    end

    // A clk_core reset during the load of another rate refuses the entry write that meets it and
    // keeps the entries written before it. The load is then repeated from its first step, which is
    // presented in the first clk_cfg cycle after the reset has ended.
    wait_all_delivered();
    define_table(other, 45, 76);
    write_register(table_address(table_number, TAG_ENTRY), 32'h0);
    for (int k = 0; k < 20; k++) begin
      registers.write(table_address(table_number, k), 32'(tag_table[other][k]));
    end
    sync_config();
    core_reset_pulse(edge_time, table_address(table_number, 20), 32'(tag_table[other][20]));
    present_after_release(2);
    registers.post(1'b1, table_address(table_number, TAG_ENTRY), 32'h0, 4'hF, 1'b0, 12'h000, 1'b1, OKAY, OKAY, 1'b0,
                   32'h0, 32'h0);
    sync_config();
    check_register(ADDRESS_TABLE_TAGS, 32'h0);
    check_register(ADDRESS_STATUS, 32'h0, 32'h000F_FF00);
    check_register(table_address(table_number, 19), 32'(tag_table[other][19]));
    check_register(table_address(table_number, 20), 32'(tag_table[tag][20]));
    load_format(0, 13);
    load_table(table_number, other, 45);
    index = new_frame(13, other);
    queue_frame(index);
    wait_delivered(index);
    if (!frames[index].delivered) begin
      fail($sformatf("frame %0d after a clk_core reset during a table load was not delivered", index));
    end
  endtask

  // An entry write that takes effect at the edge at which a clk_core reset does is answered SLVERR.
  // Under a valid tag it stores nothing, and with the tag invalid it keeps the written value.
  task automatic test_entry_write_at_core_reset();
    int table_number;
    int tag;
    logic [31:0] kept;
    table_number = group_tables - 1;
    tag = make_tag(27, 0);
    define_table(tag, 45, 77);
    wait_all_delivered();
    load_table(table_number, tag, 45);
    kept = 32'(tag_table[tag][5]);
    entry_write_at_core_reset(table_number, 5, kept ^ 32'h1, SLVERR);
    check_register(ADDRESS_TABLE_TAGS, 32'h0);
    check_register(table_address(table_number, 5), kept);
    entry_write_at_core_reset(table_number, 5, kept ^ 32'h2, OKAY);
    check_register(table_address(table_number, 5), kept ^ 32'h2);
    load_format(0, 13);
  endtask

  // The write is first made alone to find the clk_core edge at which it takes effect, counted from
  // the edge at which it is posted. It is then made again with rst_core_n falling just after the
  // edge two before that one, so that the reset takes effect at the write's own edge.
  task automatic entry_write_at_core_reset(input int table_number, input int entry, input logic [31:0] data,
                                           input logic [1:0] alone_response);
    longint posted_edge;
    longint delay;
    @(posedge clk_cfg);
    #0.05;
    posted_edge = core_edge;
    registers.write(table_address(table_number, entry), alone_response == OKAY ? data ^ 32'h4 : data, alone_response);
    sync_config();
    delay = bvalid_rise_edge - 1 - posted_edge;
    if (delay < 3) begin
      fail($sformatf("entry write took effect %0d edges after it was posted, too soon to meet a reset", delay));
      return;
    end

    @(posedge clk_cfg);
    #0.05;
    posted_edge = core_edge;
    registers.write(table_address(table_number, entry), data, SLVERR);
    wait_edge(posted_edge + delay - 2);
    #(DRIVE_DELAY);
    rst_core_n = 1'b0;
    delivered_since_reset = 0;
    note($sformatf("entry write to table %0d at edge %0d and rst_core_n falling after edge %0d", table_number,
                   posted_edge + delay, core_edge));
    sync_config();
    repeat (3) @(posedge clk_cfg);
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
    present_after_release(3);
  endtask

  // A table keeps a valid tag only while it is whole. Entry writes under a valid tag are refused, so
  // a frame of the old rate still reads its own table. Once the tag is invalidated, a table loaded
  // half way with another rate matches no frame, and the east port waits for the whole table.
  task automatic test_half_loaded_table();
    int table_number;
    int tag_b;
    int tag_c;
    int index;
    logic [31:0] waits;
    logic [31:0] data;
    table_number = group_tables - 1;
    tag_b = make_tag(11, 1);
    tag_c = make_tag(12, 1);
    define_table(tag_b, 180, 61);
    define_table(tag_c, 180, 62);
    load_format(1, 6);
    wait_all_delivered();
    load_table(table_number, tag_b, 180);

    // entries 0 to 89 of rate c while the tag still reads b
    for (int k = 0; k < 90; k++) begin
      registers.write(table_address(table_number, k), 32'(tag_table[tag_c][k]), SLVERR);
    end
    sync_config();
    check_register(table_address(table_number, 0), 32'(tag_table[tag_b][0]));
    check_register(table_address(table_number, 89), 32'(tag_table[tag_b][89]));
    index = new_frame(6, tag_b);
    queue_frame(index);
    wait_delivered(index);

    // invalidated and half loaded with rate c
    read_register(ADDRESS_TABLE_WAIT_CYCLES, waits);
    write_register(table_address(table_number, TAG_ENTRY), 32'(tag_b));
    for (int k = 0; k < 90; k++) begin
      registers.write(table_address(table_number, k), 32'(tag_table[tag_c][k]));
    end
    sync_config();
    index = new_frame(6, tag_b);
    queue_frame(index);
    wait_west_idle();
    expect_table_wait(index, 300);
    load_table(table_number, tag_b, 180);
    wait_delivered(index);
    read_register(ADDRESS_TABLE_WAIT_CYCLES, data);
    if (data <= waits) begin
      fail("TABLE_WAIT_CYCLES did not count the wait for a half-loaded table");
    end
  endtask

  // table held from the first cell
  task automatic test_table_held_while_written(input int tag_a, input int tag_b);
    int index;
    wait_all_delivered();

    // A natural-order frame between the rounds moves the first frame of the second round to the
    // other slot.
    for (int round = 0; round < 2; round++) begin
      check_register(ADDRESS_STATUS, 32'h0000_0100, 32'h000F_0F00);

      // Cells come one per four cycles, so the accesses below find the frame still being written.
      index = new_frame(13, tag_a);
      queue_frame(index, -1, 4);
      wait_cell(index, 200);
      check_register(ADDRESS_STATUS, 32'h0001_0500, 32'h000F_0F00);
      write_register(table_address(0, TAG_ENTRY), 32'h0, SLVERR);
      write_register(table_address(0, TAG_ENTRY), 32'h8000_0000 | 32'(tag_b), SLVERR);
      check_register(table_address(0, TAG_ENTRY), 32'h8000_0000 | 32'(tag_a));
      wait_delivered(index);

      // a frame of another tag leaves the table free for its reload
      index = new_frame(13, tag_b);
      queue_frame(index, -1, 4);
      wait_cell(index, 200);
      check_register(ADDRESS_STATUS, 32'h0001_0100, 32'h000F_0F00);
      load_table(0, tag_b, 45);
      check_register(ADDRESS_STATUS, 32'h0001_0500, 32'h000F_0F00);
      write_register(table_address(0, TAG_ENTRY), 32'h0, SLVERR);
      if (frames[index].delivered || !item_active) begin
        fail($sformatf("frame %0d was complete before its table was reloaded", index));
      end
      wait_delivered(index);
      load_table(0, tag_a, 45);
      index = new_frame(13, make_tag(0, 0));
      queue_frame(index);
      wait_delivered(index);
    end
  endtask

  // code-rate changes while the east port drains
  task automatic test_rate_change();
    int tag_a;
    int tag_b;
    int latency[int];
    int order[$];
    int held;
    int gap;
    int later_beat;
    int later_cell;
    bit measured;
    longint tables_valid_edge;
    longint table_valid_at[int];
    transition_t transitions[$];
    int leads[$];
    logic [31:0] waits_before;
    logic [31:0] waits;
    watchdog_cycles = 100000;
    tag_a = make_tag(13, 0);
    tag_b = make_tag(14, 0);
    define_table(tag_a, 45, 91);
    define_table(tag_b, 45, 92);
    load_format(0, 13);
    ready_mode = READY_HIGH;

    // tables of the pairs
    if (group_tables > 1) begin
      load_table(0, tag_a, 45);
      load_table(1, tag_b, 45);
      tables_valid_edge = bvalid_rise_edge - 1;
    end

    // Each rate's reference latency is taken on the second of two frames of its tag, so that the
    // walk ahead of it used the same table and no switch is hidden in the reference.
    order = '{tag_b, tag_a};
    foreach (order[i]) begin
      int tag;
      int index;
      tag = order[i];
      if (group_tables == 1) begin
        load_table(0, tag, 45);
      end
      for (int repeat_number = 0; repeat_number < 2; repeat_number++) begin
        index = new_frame(13, tag);
        queue_frame(index);
        wait_all_delivered();
      end
      latency[tag] = int'(frames[index].first_valid_edge - frames[index].last_cell_edge);
      note($sformatf("tag %0d after a frame of its own tag: first beat valid %0d edges after the last cell", tag,
                     latency[tag]));
    end
    read_register(ADDRESS_TABLE_WAIT_CYCLES, waits_before);

    // Rates a, a, b, b, a, a, b. Each frame is written while the one before it is held on the east
    // port, and grp_ready then rises so that the held frame's last beat leaves a set number of
    // edges after the new frame's last cell: well after, at its latency less one, and two edges
    // after, where the new frame's own latency decides.
    order = '{tag_a, tag_a, tag_b, tag_b, tag_a, tag_a, tag_b};
    ready_mode = READY_LOW;
    held = new_frame(13, order[0]);
    queue_frame(held);
    wait_west_idle();
    for (int i = 1; i < order.size(); i++) begin
      int next;
      int lead;
      int refusals;
      lead = i <= 2 ? 24 : (i <= 4 ? latency[order[i]] - 1 : 2);
      next = new_frame(13, order[i]);
      transitions.push_back('{held, next, order[i] != order[i - 1]});
      leads.push_back(lead);
      if (group_tables == 1 && order[i] != order[i - 1]) begin

        // one table, reloaded as soon as the frame ahead no longer holds it
        fork
          load_table_when_free(0, order[i], 180, refusals);
          follow_frame(held, next, lead);
        join
        note($sformatf("tag write to the table in use refused %0d times before the reload for tag %0d", refusals,
                       order[i]));
        if (refusals == 0) begin
          fail($sformatf("the table was reloaded for tag %0d while frame %0d of tag %0d still held it", order[i],
                         held, order[i - 1]));
        end
      end else if (group_tables > 1 && i + 1 < order.size() && order[i + 1] != order[i]) begin

        // two tables, the next rate's table loaded again while this rate's frames drain
        fork
          load_table(order[i + 1] == tag_a ? 0 : 1, order[i + 1], 45);
          follow_frame(held, next, lead);
        join
        tables_valid_edge = bvalid_rise_edge - 1;
      end else begin
        follow_frame(held, next, lead);
      end
      table_valid_at[next] = tables_valid_edge;
      held = next;
    end
    ready_mode = READY_HIGH;
    wait_all_delivered();

    // edges lost at each change, against the same-rate case
    gap = 0;
    later_beat = 0;
    later_cell = 0;
    measured = 1'b0;
    foreach (transitions[i]) begin
      int previous;
      int next;
      longint expected;
      longint lost;
      previous = transitions[i].previous;
      next = transitions[i].next;
      if (!frames[previous].delivered || !frames[next].delivered) begin
        fail($sformatf("frames %0d and %0d of the rate change were not both delivered", previous, next));
        continue;
      end
      if (frames[next].ready_low_edge >= frames[next].last_cell_edge) begin
        fail($sformatf("grp_ready was low at edge %0d, after the last cell of frame %0d and before its first beat",
                       frames[next].ready_low_edge, next));
      end
      expected = frames[previous].last_beat_edge + 1;
      if (frames[next].last_cell_edge + longint'(latency[frames[next].tag]) > expected) begin
        expected = frames[next].last_cell_edge + longint'(latency[frames[next].tag]);
      end
      lost = frames[next].first_valid_edge - expected;
      if (transitions[i].change && group_tables > 1 && table_valid_at[next] >= frames[next].first_cell_edge + 1) begin
        fail($sformatf("the table of frame %0d became valid at edge %0d, not before its frame start at edge %0d", next,
                       table_valid_at[next], frames[next].first_cell_edge + 1));
      end
      if (transitions[i].change) begin
        if (frames[previous].last_beat_edge + 1 >= frames[next].last_cell_edge + longint'(latency[frames[next].tag])) begin
          later_beat++;
        end else begin
          later_cell++;
        end
      end
      note($sformatf("frame %0d (tag %0d) after frame %0d (tag %0d): last cell %0d edges before the last beat (%0d planned), first beat valid at edge %0d, expected %0d, %0d edges lost",
                     next, frames[next].tag, previous, frames[previous].tag,
                     frames[previous].last_beat_edge - frames[next].last_cell_edge, leads[i],
                     frames[next].first_valid_edge, expected, lost));
      if (!transitions[i].change && lost != 0) begin
        fail($sformatf("frame %0d of the same rate as frame %0d was valid at edge %0d, expected %0d", next, previous,
                       frames[next].first_valid_edge, expected));
      end
      if (transitions[i].change && (!measured || lost > longint'(gap))) begin
        gap = int'(lost);
        measured = 1'b1;
      end
    end

    if (later_beat == 0 || later_cell == 0) begin
      fail($sformatf("of the code-rate changes %0d follow the last beat and %0d the latency, and both kinds are needed",
                     later_beat, later_cell));
    end
    note($sformatf("code-rate changes set by the last beat: %0d, by the latency: %0d", later_beat, later_cell));

    // The figure is held to its goal by the sign-off configuration, so a loss does not fail the run.
    $display("FIGURE rate_change_gap_cycles %0d", gap);

    // with two tables no frame waits for a table
    read_register(ADDRESS_TABLE_WAIT_CYCLES, waits);
    note($sformatf("TABLE_WAIT_CYCLES rose by %0d over the rate changes", waits - waits_before));
    if (group_tables > 1) begin
      if (waits != waits_before) begin
        fail($sformatf("TABLE_WAIT_CYCLES rose by %0d with both tables loaded", waits - waits_before));
      end
      check_register(ADDRESS_TABLE_TAGS, 32'(tag_a) | (32'(tag_b) << 8), 32'h7F7F);
    end else if (waits == waits_before) begin
      fail("TABLE_WAIT_CYCLES did not count the reload stalls");
    end
    check_register(ADDRESS_STRAY_CELLS, 32'h0);
    check_end_counters();
  endtask

  // The previous frame drains while the next one is written, down to its last lead + 1 beats, which
  // are held with grp_ready low until the next frame's last cell. Reads paused by the writes
  // therefore cannot move the last beat, which leaves lead edges after that cell, and grp_ready is
  // high from the cell to the next frame's first beat, after which it falls again.
  task automatic follow_frame(input int previous, input int next, input int lead);
    longint last_cell;
    longint limit;
    queue_frame(next);
    while (frames[next].first_cell_edge < 0) begin
      @(posedge clk_core);
    end
    last_cell = frames[next].first_cell_edge + longint'(frames[next].cells) - 1;
    ready_mode = READY_HIGH;
    while (east.current != previous || frames[previous].groups * BEATS_PER_GROUP - east.beat > lead + 1) begin
      @(posedge clk_core);
      #0.1;
    end
    ready_mode = READY_LOW;
    wait_edge(last_cell - 1);
    ready_mode = READY_HIGH;
    limit = core_edge + 30000;
    while (frames[next].first_valid_edge < 0 && core_edge < limit) begin
      @(posedge clk_core);
      #0.1;
    end
    if (frames[next].first_valid_edge < 0) begin
      fail($sformatf("frame %0d did not start within 30000 cycles", next));
      report_frames();
      report_registers();
    end
    ready_mode = READY_LOW;
  endtask

  // Software repeats the invalidating tag write until the table is free, then loads it.
  task automatic load_table_when_free(input int table_number, input int tag, input int groups, output int refusals);
    refusals = 0;
    forever begin
      registers.post(1'b1, table_address(table_number, TAG_ENTRY), 32'h0, 4'hF, 1'b0, 12'h000, 1'b0, OKAY, OKAY, 1'b0,
                     32'h0, 32'h0);
      sync_config();
      if (cfg.last_write_response == OKAY) begin
        break;
      end
      refusals++;
      if (cfg.last_write_response != SLVERR || refusals >= 5000) begin
        fail($sformatf("tag write to table %0d answered %0d after %0d refusals", table_number,
                       cfg.last_write_response, refusals));
        return;
      end
    end
    for (int k = 0; k < groups; k++) begin
      registers.write(table_address(table_number, k), 32'(tag_table[tag][k]));
    end
    registers.write(table_address(table_number, TAG_ENTRY), 32'h8000_0000 | 32'(tag));
    sync_config();
  endtask

  // Each reset pin falls and rises just after a clk_cfg edge, which is also a clk_core edge, and
  // edge_time is that last edge before the pin rises.
  task automatic cfg_reset_pulse(output realtime edge_time);
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    rst_cfg_n = 1'b0;
    repeat (4) @(posedge clk_cfg);
    edge_time = $realtime;
    #(DRIVE_DELAY);
    rst_cfg_n = 1'b1;
  endtask

  // A write to a clk_core register meets the reset and is refused.
  task automatic core_reset_pulse(output realtime edge_time, input logic [11:0] address, input logic [31:0] data);
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    rst_core_n = 1'b0;
    delivered_since_reset = 0;
    foreach (frames[i]) begin
      if (!frames[i].delivered) begin
        frames[i].state = ABSENT;
      end
    end
    write_register(address, data, SLVERR);
    @(posedge clk_cfg);
    edge_time = $realtime;
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
  endtask

  // Returns so that the access posted next is presented at the count-th clk_cfg edge after the pin
  // rose, since the master takes a request just after an edge.
  task automatic present_after_release(input int count);
    repeat (count - 1) @(posedge clk_cfg);
    #0.05;
  endtask

  task automatic check_address_edge(input realtime edge_time, input int expected, input string what);
    int count;
    count = int'((cfg.address_time - edge_time) / (2.0 * core_period));
    if (count != expected) begin
      fail($sformatf("%s taken at the clk_cfg edge %0d after the pin rose, expected %0d", what, count, expected));
    end
  endtask

  // time deinterleaver stream
  task automatic test_tdi_stream();
    int index;
    int stream_frames[$];
    watchdog_cycles = 120000;
    ready_mode = READY_HIGH;
    load_format(0, 13);
    load_format(1, 11);
    load_format(2, 16);
    define_table(make_tag(4, 1), 45, 31);
    load_table(0, make_tag(4, 1), 45);

    // bypass frame first
    index = new_frame(13, make_tag(0, 0));
    queue_frame(index);
    wait_all_delivered();

    // running stream, then the enable
    setup_tdi(8, 9, 32'h0004_0000);
    tdi_stream = 1'b1;
    wait_cycles(200);
    enable_tdi();
    stream_frames.push_back(new_frame(13, make_tag(0, 0)));
    append_stream_frame(stream_frames[0]);
    stream_frames.push_back(new_frame(11, make_tag(4, 1)));
    append_stream_frame(stream_frames[1]);
    stream_frames.push_back(new_frame(16, make_tag(0, 2)));
    append_stream_frame(stream_frames[2]);
    stream_frames.push_back(new_frame(11, make_tag(4, 1)));
    append_stream_frame(stream_frames[3]);

    // fast cells and stray marker
    wait_arrival(frames[stream_frames[2]].low_arrival + 700);
    fast_request = 1'b1;
    wait_arrival(frames[stream_frames[2]].low_arrival + 1500);
    fast_request = 1'b1;
    wait_arrival(frames[stream_frames[3]].low_arrival + 300);
    wrong_marker_request = 1'b1;
    wait_all_delivered();

    check_register(ADDRESS_STATUS, 32'h3, 32'h3);
    check_register(ADDRESS_TDI_CELLS_LOST, 32'd2);
    check_register(ADDRESS_TDI_SYNC_ERRORS, 32'd1);
    check_counter_at_least(ADDRESS_TDI_SYNC_DROPS, 1, "TDI_SYNC_DROPS");
    check_counter_at_least(ADDRESS_BAD_FRAMES, 1, "BAD_FRAMES");
    check_counter_at_least(ADDRESS_TDI_INVALID_SLOTS, 1, "TDI_INVALID_SLOTS");
    if (lost_slots != 2) begin
      fail($sformatf("%0d slots were written with valid low, expected 2", lost_slots));
    end
    if (!frames[stream_frames[1]].delivered || !frames[stream_frames[3]].delivered) begin
      fail("frames after the lost cells were not delivered");
    end
    test_tdi_settings();
    check_end_counters();
  endtask

  // settings changed while the time deinterleaver runs, then a restart with new settings
  task automatic test_tdi_settings();
    int index;
    int pair[$];

    // written settings wait for the next enable
    write_register(ADDRESS_TDI_ROWS, 32'd5);
    write_register(ADDRESS_TDI_BASE, 32'h0050_0000);
    write_register(ADDRESS_TDI_RING, 32'd12);
    index = new_frame(11, make_tag(4, 1));
    append_stream_frame(index);

    // configuration reset while the stream runs
    wait_arrival(frames[index].low_arrival + 500);
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    rst_cfg_n = 1'b0;
    repeat (4) @(posedge clk_cfg);
    #(DRIVE_DELAY);
    rst_cfg_n = 1'b1;
    check_tdi_reset_values();
    check_register(ADDRESS_CONTROL, 32'h1);
    wait_delivered(index);
    if (!frames[index].delivered) begin
      fail($sformatf("frame %0d through the time deinterleaver was lost to a settings write or a clk_cfg reset", index));
    end

    // disable, then enable with 16 rows at another base
    wait_all_delivered();
    tdi_stream = 1'b0;
    write_register(ADDRESS_CONTROL, 32'h0);
    wait_cycles(300);
    check_register(ADDRESS_STATUS, 32'h0, 32'h1);
    setup_tdi(16, 10, 32'h0030_0000);
    enable_tdi();
    tdi_stream = 1'b1;
    wait_cycles(100);
    pair.push_back(new_frame(16, make_tag(0, 2)));
    append_stream_frame(pair[0]);
    pair.push_back(new_frame(13, make_tag(0, 0)));
    append_stream_frame(pair[1]);
    wait_all_delivered();
    foreach (pair[i]) begin
      if (!frames[pair[i]].delivered) begin
        fail($sformatf("frame %0d (format %s) after the restart with 16 rows was not delivered", pair[i],
                       format_names[frames[pair[i]].format]));
      end
    end
  endtask

  // time deinterleaver faults
  task automatic test_tdi_faults();
    int stream_frames[$];
    logic [31:0] data;
    watchdog_cycles = 150000;
    ready_mode = READY_HIGH;
    load_format(0, 13);
    load_format(1, 11);
    setup_tdi(4, 9, 32'h0010_0000);
    tdi_stream = 1'b1;
    wait_cycles(40);
    enable_tdi();
    test_poisoned_then_good();
    for (int i = 0; i < 5; i++) begin
      stream_frames.push_back(new_frame(i % 2 == 0 ? 13 : 11, make_tag(0, i % 2)));
      append_stream_frame(stream_frames[i]);
    end

    // read error burst
    wait_arrival(frames[stream_frames[1]].low_arrival + 900);
    dram.read_errors_armed = 1;

    // write error response
    wait_arrival(frames[stream_frames[2]].low_arrival + 900);
    dram.write_errors_armed = 1;

    // write address stall, about 30 us
    wait_arrival(frames[stream_frames[3]].low_arrival + 400);
    losses_allowed = 1'b1;
    dram.hold_write_address = 1'b1;
    wait_cycles(2500);
    dram.hold_write_address = 1'b0;
    wait_cycles(3000);
    losses_allowed = 1'b0;
    wait_all_delivered();

    if (read_error_slots == 0) begin
      fail("no read error was injected");
    end
    if (write_error_slots == 0) begin
      fail("no write error was injected");
    end
    if (lost_slots == 0) begin
      fail("the write address stall lost no cell");
    end
    check_counter_at_least(ADDRESS_TDI_READ_ERRORS, 1, "TDI_READ_ERRORS");
    read_register(ADDRESS_TDI_CELLS_LOST, data);
    if (int'(data) != lost_slots) begin
      fail($sformatf("TDI_CELLS_LOST reads %0d, %0d slots were written with valid low", data, lost_slots));
    end
    if (!frames[stream_frames[4]].delivered) begin
      fail("the frame after the stall was not delivered");
    end
    test_read_stall();
    check_end_counters();
  endtask

  // While reads stall, writes reach slots not yet read and must be held back until the write buffer fills.
  // Cells go on being lost after the stall until the reads have caught up, and a lost slot is written
  // only then, so losses are allowed by arrival up to the last frame rather than by time.
  task automatic test_read_stall();
    int stream_frames[$];
    int lost_before;
    logic [31:0] data;
    lost_before = lost_slots;
    for (int i = 0; i < 3; i++) begin
      stream_frames.push_back(new_frame(i == 1 ? 11 : 13, make_tag(0, i == 1 ? 1 : 0)));
      append_stream_frame(stream_frames[i]);
    end
    losses_allowed_before = frames[stream_frames[2]].low_arrival;
    wait_arrival(frames[stream_frames[0]].low_arrival + 300);
    dram.hold_read_address = 1'b1;
    wait_cycles(5000);
    dram.hold_read_address = 1'b0;
    wait_all_delivered();
    note($sformatf("read address stall of 5000 cycles: %0d slots written with valid low", lost_slots - lost_before));
    if (lost_slots == lost_before) begin
      fail("the read address stall lost no cell, so the overwrite guard was not reached");
    end
    read_register(ADDRESS_TDI_CELLS_LOST, data);
    if (int'(data) != lost_slots) begin
      fail($sformatf("TDI_CELLS_LOST reads %0d, %0d slots were written with valid low", data, lost_slots));
    end
    if (!frames[stream_frames[2]].delivered) begin
      fail($sformatf("frame %0d after the read address stall was not delivered", stream_frames[2]));
    end
  endtask

  // The last cell of a frame is lost and the next frame, of another layout, starts at the following cell.
  task automatic test_poisoned_then_good();
    int poisoned;
    int good;
    longint last_original;
    longint target;
    int limit;
    limit = 0;
    while (epoch_first_arrival < 0 && limit < 20000) begin
      @(posedge clk_core);
      limit++;
    end
    if (epoch_first_arrival < 0) begin
      fail("the time deinterleaver never wrote its first slot");
      return;
    end
    poisoned = new_frame(13, make_tag(0, 0));
    append_stream_frame(poisoned);
    good = new_frame(11, make_tag(0, 1));
    append_stream_frame(good);
    last_original = frames[poisoned].first_original + longint'(frames[poisoned].cells) - 1;
    target = arrival_of_original(last_original);
    wait_arrival(target - 1);
    fast_request = 1'b1;
    wait_delivered(good);
    if (!arrival_fast.exists(target) || !arrival_fast[target]) begin
      fail($sformatf("arrival %0d, the last cell of frame %0d, was not sent early", target, poisoned));
    end
    if (frames[poisoned].state != ABSENT || frames[poisoned].delivered) begin
      fail($sformatf("frame %0d holds a lost cell but was not discarded", poisoned));
    end
    if (!frames[good].delivered) begin
      fail($sformatf("frame %0d (format %s) after the frame with a lost cell was not delivered", good,
                     format_names[frames[good].format]));
    end
    check_register(ADDRESS_BAD_FRAMES, 32'd1);
    check_register(ADDRESS_TDI_CELLS_LOST, 32'd1);
  endtask

  // A fixed DRAM read latency, 1 us by default, with a controller that accepts 24 reads. Every cell
  // must arrive, through the fill period and two frames after it. The plusargs set other
  // latencies, controller depths and row counts for the measurement in runs/.
  task automatic test_tdi_latency();
    int latency;
    int depth;
    int rows;
    int ring_log2;
    int stream_frames[$];
    watchdog_cycles = 120000;
    ready_mode = READY_HIGH;
    if (!$value$plusargs("read_latency=%d", latency)) begin
      latency = 125;
    end
    if (!$value$plusargs("read_depth=%d", depth)) begin
      depth = 24;
    end
    dram.read_latency = latency;
    dram.read_depth = depth;
    dram.ready_percent = 100;
    load_format(0, 13);
    load_format(1, 11);

    // smallest ring for the rows, so the overwrite guard has its least room
    if (!$value$plusargs("rows=%d", rows)) begin
      rows = 16;
    end
    ring_log2 = 8;
    while ((1 << ring_log2) < rows * (rows - 1) + 256) begin
      ring_log2++;
    end
    setup_tdi(rows, ring_log2, 32'h0020_0000);
    tdi_stream = 1'b1;
    wait_cycles(40);
    enable_tdi();
    while (epoch_first_arrival < 0 && core_edge - part_start_edge < watchdog_cycles) begin
      @(posedge clk_core);
    end
    for (int i = 0; i < 2; i++) begin
      stream_frames.push_back(new_frame(i == 0 ? 13 : 11, make_tag(0, i)));
      append_stream_frame(stream_frames[i]);
    end
    wait_all_delivered();

    note($sformatf("read latency %0d clk_mem cycles, %0d reads accepted, at most %0d reads in flight, %0d slots lost",
                   latency, depth, dram.reads_in_flight_peak, lost_slots));
    check_register(ADDRESS_TDI_CELLS_LOST, 32'h0);
    foreach (stream_frames[i]) begin
      if (!frames[stream_frames[i]].delivered) begin
        fail($sformatf("frame %0d through the time deinterleaver was not delivered at a read latency of %0d cycles",
                       stream_frames[i], latency));
      end
    end
  endtask

  task automatic check_tdi_reset_values();
    check_register(ADDRESS_TDI_ROWS, 32'd1024);
    check_register(ADDRESS_TDI_BASE, 32'h0);
    check_register(ADDRESS_TDI_RING, 32'd20);
  endtask

  // each reset alone in mid-traffic
  task automatic test_resets();
    int writes_before;
    int reads_before;
    int index;
    int stream_frames[$];
    logic [31:0] data;
    logic [1:0] response;
    watchdog_cycles = 150000;
    ready_mode = READY_HIGH;
    check_tdi_reset_values();
    load_format(0, 13);
    load_format(1, 11);

    // clk_cfg reset mid-frame
    write_register(ADDRESS_TDI_ROWS, 32'd4);
    write_register(ADDRESS_TDI_BASE, 32'h0020_0000);
    write_register(ADDRESS_TDI_RING, 32'd9);
    queue_strays(37);
    index = new_frame(13, make_tag(0, 0));
    queue_frame(index);
    wait_cell(index, 1000);
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    rst_cfg_n = 1'b0;
    repeat (4) @(posedge clk_cfg);
    #(DRIVE_DELAY);
    rst_cfg_n = 1'b1;
    registers.check(ADDRESS_ID, ID_VALUE);
    sync_config();
    wait_all_delivered();
    check_register(ADDRESS_STRAY_CELLS, 32'd37);
    check_tdi_reset_values();
    check_register(ADDRESS_CONTROL, 32'h0);
    check_register(ADDRESS_STATUS, 32'h0000_3000, 32'h0000_F000);

    // clk_core reset with stream
    setup_tdi(4, 9, 32'h0020_0000);
    tdi_stream = 1'b1;
    wait_cycles(40);
    enable_tdi();
    for (int i = 0; i < 3; i++) begin
      stream_frames.push_back(new_frame(13, make_tag(0, 0)));
      append_stream_frame(stream_frames[i]);
    end
    wait_delivered(stream_frames[1]);
    wait_arrival(frames[stream_frames[2]].low_arrival + 1000);
    ready_mode = READY_LOW;
    wait_cycles(3);
    #(DRIVE_DELAY);
    rst_core_n = 1'b0;
    note($sformatf("rst_core_n asserted at arrival %0d", arrival_count));
    start_epoch(1'b1);
    withdraw_stream_frames();
    foreach (frames[i]) begin
      if (!frames[i].delivered) begin
        frames[i].state = ABSENT;
      end
    end
    delivered_since_reset = 0;
    wait_cycles(4);
    read_register(ADDRESS_FRAMES_DELIVERED, data, SLVERR);
    if (data != 32'h0) begin
      fail($sformatf("read during the clk_core reset returned %h", data));
    end
    wait_cycles(20);
    writes_before = dram.writes_seen;
    reads_before = dram.reads_seen;
    release_request = 1'b1;
    while (!rst_core_n) begin
      @(posedge clk_core or posedge rst_core_n);
    end

    // The pin rose just after a clk_cfg edge, so the read is presented at the next one and served.
    registers.post(1'b0, 12'h000, 32'h0, 4'h0, 1'b1, ADDRESS_STATUS, 1'b0, OKAY, OKAY, 1'b0, 32'h0, 32'h0);
    sync_config();
    data = cfg.last_read_data;
    response = cfg.last_read_response;
    if (response != OKAY || (data & 32'h000F_FFFC) != 32'h0) begin
      fail($sformatf("first read of STATUS after the clk_core reset returned %h with response %0d, expected OKAY",
                     data, response));
    end
    ready_mode = READY_HIGH;
    check_register(ADDRESS_FRAMES_DELIVERED, 32'h0);
    check_register(ADDRESS_TRUNCATED, 32'h0);
    check_register(ADDRESS_TABLE_TAGS, 32'h0);
    check_register(ADDRESS_CONTROL, 32'h0);

    // the AXI4 port idles until the time deinterleaver is enabled again
    wait_cycles(100);
    if (dram.writes_seen != writes_before || dram.reads_seen != reads_before) begin
      fail($sformatf("AXI4 port issued %0d write and %0d read bursts after the clk_core reset, before the enable",
                     dram.writes_seen - writes_before, dram.reads_seen - reads_before));
    end
    write_register(ADDRESS_CONTROL, 32'h1);
    load_format(0, 13);
    load_format(1, 11);
    wait_cycles(200);
    for (int i = 0; i < 2; i++) begin
      stream_frames.push_back(new_frame(i == 0 ? 11 : 13, make_tag(0, i == 0 ? 1 : 0)));
      append_stream_frame(stream_frames[stream_frames.size() - 1]);
    end
    wait_all_delivered();

    // clk_mem reset mid-traffic
    for (int i = 0; i < 3; i++) begin
      stream_frames.push_back(new_frame(13, make_tag(0, 0)));
      append_stream_frame(stream_frames[stream_frames.size() - 1]);
    end
    wait_delivered(stream_frames[stream_frames.size() - 3]);
    wait_arrival(frames[stream_frames[stream_frames.size() - 2]].low_arrival + 900);
    @(posedge clk_mem);
    #3.3;
    rst_mem_n = 1'b0;
    start_epoch(1'b0);
    repeat (6) @(posedge clk_mem);
    #(DRIVE_DELAY);
    rst_mem_n = 1'b1;
    wait_all_delivered();
    if (!frames[stream_frames[stream_frames.size() - 1]].delivered) begin
      fail("the frame after the clk_mem reset was not delivered");
    end
    test_mem_reset_while_off();
    test_overlapping_resets();
    test_core_reset_while_dropping();
    test_scan_mode_holds_resets();
    test_first_core_access();
    test_skew_held();
    check_end_counters();
  endtask

  // A stored frame is read with the skew set it was written with. Its format stays in use until its
  // last beat has been read, so a clk_cfg reset leaves the skews alone and writes to them are refused,
  // while the next frame starts in the cycle after its last cell with a format of zero skews.
  task automatic test_skew_held();
    int held;
    int next;
    load_format(0, 22);
    load_format(1, 22, 1'b1);
    ready_mode = READY_LOW;
    held = new_frame(22, make_tag(0, 0));
    next = new_frame(22, make_tag(0, 1));
    queue_frame(held);
    queue_frame(next);
    wait_cell(held, 3000);
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    rst_cfg_n = 1'b0;
    repeat (4) @(posedge clk_cfg);
    #(DRIVE_DELAY);
    rst_cfg_n = 1'b1;
    check_tdi_reset_values();
    write_register(format_address(0, WORD_SKEW1), 32'h0, SLVERR);
    write_register(format_address(0, WORD_FORMAT), 32'h0, SLVERR);
    check_register(format_address(0, WORD_SKEW1), format_words[22][WORD_SKEW1]);
    wait_west_idle();
    if (frames[next].first_cell_edge != frames[held].last_cell_edge + 1) begin
      fail($sformatf("frame %0d started at edge %0d, not in the cycle after the last cell of frame %0d", next,
                     frames[next].first_cell_edge, held));
    end
    write_register(format_address(0, WORD_SKEW1), 32'h0, SLVERR);
    write_register(format_address(0, WORD_SKEW2), 32'h0, SLVERR);
    check_register(format_address(0, WORD_SKEW2), format_words[22][WORD_SKEW2]);
    check_register(ADDRESS_STATUS, 32'h0003_0000, 32'h000F_0000);
    ready_mode = READY_HIGH;
    wait_all_delivered();
    if (!frames[held].delivered || !frames[next].delivered) begin
      fail($sformatf("frames %0d and %0d around the clk_cfg reset were not both delivered", held, next));
    end
  endtask

  // clk_core reset during a dropped frame
  task automatic test_core_reset_while_dropping();
    int index;
    wait_all_delivered();
    tdi_stream = 1'b0;
    write_register(ADDRESS_CONTROL, 32'h0);
    wait_cycles(200);
    index = new_frame(13, make_tag(0, 2));
    frames[index].state = ABSENT;
    queue_frame(index, 300);
    wait_west_idle();
    @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_core_n = 1'b0;
    delivered_since_reset = 0;
    wait_cycles(8);
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;

    // The west port drops the cell sampled at the second edge with the pin high, so the strays start
    // at the third.
    repeat (2) @(posedge clk_core);
    queue_strays(25);
    wait_west_idle();
    check_register(ADDRESS_STRAY_CELLS, 32'd25);
    check_register(ADDRESS_DROP_FORMAT, 32'd0);

    // the same after a drop for want of a slot
    load_format(0, 13);
    ready_mode = READY_LOW;
    for (int i = 0; i < 2; i++) begin
      index = new_frame(13, make_tag(0, 0));
      frames[index].state = ABSENT;
      queue_frame(index);
    end
    index = new_frame(13, make_tag(0, 0));
    frames[index].state = ABSENT;
    queue_frame(index, 300);
    wait_west_idle();
    check_register(ADDRESS_DROP_NO_SLOT, 32'd1);
    @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_core_n = 1'b0;
    delivered_since_reset = 0;
    wait_cycles(8);
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
    ready_mode = READY_HIGH;
    repeat (2) @(posedge clk_core);
    queue_strays(11);
    wait_west_idle();
    check_register(ADDRESS_STRAY_CELLS, 32'd11);
    check_register(ADDRESS_DROP_NO_SLOT, 32'd0);
  endtask

  // scan mode
  task automatic test_scan_mode_holds_resets();
    int index;
    load_format(0, 13);
    write_register(ADDRESS_TDI_ROWS, 32'd8);
    wait_cycles(10);
    scan_mode = 1'b1;
    wait_cycles(4);

    // Open clock gates let a write to one format's ROWS reach the ROWS of every format.
    write_register(format_address(2, WORD_ROWS), 32'h0123_0456);
    for (int profile = 0; profile < 4; profile++) begin
      check_register(format_address(profile, WORD_ROWS), 32'h0123_0456);
    end

    // resets held inactive
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_mem_n = 1'b0;
    wait_cycles(12);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_mem_n = 1'b1;
    wait_cycles(4);
    check_register(ADDRESS_TDI_ROWS, 32'd8);
    check_register(ADDRESS_STRAY_CELLS, 32'd11);
    check_register(format_address(0, WORD_FORMAT), format_words[13][WORD_FORMAT]);
    check_register(format_address(3, WORD_ROWS), 32'h0123_0456);
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    scan_mode = 1'b0;
    wait_cycles(8);

    // functional again after a reload
    load_format(0, 13);
    index = new_frame(13, make_tag(0, 0));
    queue_frame(index);
    wait_all_delivered();
    if (!frames[index].delivered) begin
      fail($sformatf("frame %0d after scan_mode was high was not delivered", index));
    end
    write_register(ADDRESS_TDI_ROWS, 32'd1024);
  endtask

  // The first access to a clk_core register after rst_core_n rises is served unless it is presented
  // before the last clk_cfg edge ahead of the rise, or at that edge with the rise after the clk_core
  // edge that follows it. Each trial presents a read of STATUS at one edge, counted from the first
  // clk_cfg edge after the rise.
  task automatic test_first_core_access();
    int presented[$] = '{-1, 0, 0, 1, 1, 2, 3};
    bit late[$] = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0};
    wait_all_delivered();
    foreach (presented[i]) begin
      logic [1:0] expected;
      expected = (presented[i] < 0 || (presented[i] == 0 && late[i])) ? SLVERR : OKAY;
      @(posedge clk_cfg);
      #(DRIVE_DELAY);
      rst_core_n = 1'b0;
      delivered_since_reset = 0;
      repeat (4) @(posedge clk_cfg);

      // edges c-2 to c1, with c0 the last one before the rise
      for (int c = -2; c <= 1; c++) begin
        @(posedge clk_cfg);
        #0.05;
        if (c == presented[i] - 1) begin
          registers.post(1'b0, 12'h000, 32'h0, 4'h0, 1'b1, ADDRESS_STATUS, 1'b0, OKAY, OKAY, 1'b0, 32'h0, 32'h0);
        end
        if (c == 0) begin
          if (late[i]) begin
            @(posedge clk_core);
          end
          #(DRIVE_DELAY - 0.05);
          rst_core_n = 1'b1;
        end
      end
      repeat (presented[i] - 2) @(posedge clk_cfg);
      #0.05;
      if (presented[i] > 1) begin
        registers.post(1'b0, 12'h000, 32'h0, 4'h0, 1'b1, ADDRESS_STATUS, 1'b0, OKAY, OKAY, 1'b0, 32'h0, 32'h0);
      end
      sync_config();
      note($sformatf("read of STATUS presented at clk_cfg edge c%0d, rst_core_n risen %0s the clk_core edge after c0: response %0d",
                     presented[i], late[i] ? "after" : "before", cfg.last_read_response));
      if (cfg.last_read_response != expected) begin
        fail($sformatf("read of STATUS presented at clk_cfg edge c%0d after a clk_core reset answered %0d, expected %0d",
                       presented[i], cfg.last_read_response, expected));
      end
      if (expected == SLVERR && cfg.last_read_data != 32'h0) begin
        fail($sformatf("refused read of STATUS after a clk_core reset returned %h", cfg.last_read_data));
      end
      wait_cycles(8);
    end
  endtask

  // clk_mem reset while the time deinterleaver is off, answered at the next enable
  task automatic test_mem_reset_while_off();
    int index;
    wait_all_delivered();
    tdi_stream = 1'b0;
    write_register(ADDRESS_CONTROL, 32'h0);
    wait_cycles(200);
    @(posedge clk_mem);
    #3.3;
    rst_mem_n = 1'b0;
    repeat (6) @(posedge clk_mem);
    #(DRIVE_DELAY);
    rst_mem_n = 1'b1;
    wait_cycles(50);
    enable_tdi();
    tdi_stream = 1'b1;
    wait_cycles(100);
    index = new_frame(11, make_tag(0, 1));
    append_stream_frame(index);
    wait_all_delivered();
    if (!frames[index].delivered) begin
      fail($sformatf("frame %0d after a clk_mem reset while the time deinterleaver was off was not delivered", index));
    end
  endtask

  // A clk_mem reset during the clear that a clk_core reset starts makes the core side ask again.
  task automatic test_overlapping_resets();
    int index;
    index = new_frame(13, make_tag(0, 0));
    append_stream_frame(index);
    wait_arrival(frames[index].low_arrival + 600);
    @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_core_n = 1'b0;
    note($sformatf("rst_core_n asserted at arrival %0d, rst_mem_n follows", arrival_count));
    start_epoch(1'b1);
    withdraw_stream_frames();
    foreach (frames[i]) begin
      if (!frames[i].delivered) begin
        frames[i].state = ABSENT;
      end
    end
    delivered_since_reset = 0;
    wait_cycles(3);
    @(posedge clk_mem);
    #3.3;
    rst_mem_n = 1'b0;
    repeat (6) @(posedge clk_mem);
    #(DRIVE_DELAY);
    rst_mem_n = 1'b1;
    wait_cycles(20);
    release_request = 1'b1;
    while (!rst_core_n) begin
      @(posedge clk_core or posedge rst_core_n);
    end
    check_register(ADDRESS_CONTROL, 32'h0);
    load_format(0, 13);
    load_format(1, 11);
    write_register(ADDRESS_CONTROL, 32'h1);
    wait_cycles(200);
    index = new_frame(11, make_tag(0, 1));
    append_stream_frame(index);
    wait_all_delivered();
    if (!frames[index].delivered) begin
      fail($sformatf("frame %0d after a clk_core reset overlapped by a clk_mem reset was not delivered", index));
    end
  endtask

  // Single start cells follow a long frame while it drains. Each one either truncates the frame begun
  // by the one before or is dropped for want of a slot, and the draining frame loses no beat.
  task automatic test_starts_during_drain();
    int draining;
    int after;
    int starts;
    logic [31:0] truncated_before;
    logic [31:0] drops_before;
    logic [31:0] truncated;
    logic [31:0] drops;
    starts = 20;
    read_register(ADDRESS_TRUNCATED, truncated_before);
    read_register(ADDRESS_DROP_NO_SLOT, drops_before);
    load_format(3, 19);
    draining = new_frame(19, make_tag(0, 3));
    queue_frame(draining);
    queue_idle(8);
    for (int i = 0; i < starts; i++) begin
      int index;
      index = new_frame(19, make_tag(0, 3));
      frames[index].state = ABSENT;
      queue_frame(index, 1);
    end
    queue_idle(16);
    after = new_frame(19, make_tag(0, 3));
    queue_frame(after);
    wait_all_delivered();
    if (!frames[draining].delivered) begin
      fail($sformatf("frame %0d (format %s) was not delivered after start cells arrived during its drain", draining,
                     format_names[19]));
    end
    read_register(ADDRESS_TRUNCATED, truncated);
    read_register(ADDRESS_DROP_NO_SLOT, drops);
    note($sformatf("%0d start cells during a drain: TRUNCATED rose by %0d, DROP_NO_SLOT by %0d", starts,
                   truncated - truncated_before, drops - drops_before));
    if (int'(truncated - truncated_before) + int'(drops - drops_before) != starts) begin
      fail($sformatf("%0d start cells during a drain raised TRUNCATED by %0d and DROP_NO_SLOT by %0d", starts,
                     truncated - truncated_before, drops - drops_before));
    end
  endtask

  // single-byte writes to a format
  task automatic check_format_strobes(input int profile);
    logic [31:0] first_value;
    logic [31:0] second_value;
    first_value = 32'h5A3C_96E4;
    second_value = 32'hA5C3_691A;
    for (int word = 0; word < 32; word++) begin
      logic [31:0] mask;
      logic [31:0] expected;
      if (word >= 5 && word < WORD_FIRST) begin
        continue;
      end
      case (word)
        WORD_FORMAT: mask = 32'hFFFF_FFF7;
        WORD_ROWS: mask = 32'h03FF_7FFF;
        WORD_SKEW1, WORD_SKEW2: mask = 32'h00FF_FFFF;
        default: mask = 32'h000F_1FFF;
      endcase
      write_register(format_address(profile, word), first_value);
      check_register(format_address(profile, word), first_value & mask);
      expected = first_value;
      for (int b = 0; b < 4; b++) begin
        write_register(format_address(profile, word), second_value, OKAY, 4'(1 << b));
        expected[8*b +: 8] = second_value[8*b +: 8];
        check_register(format_address(profile, word), expected & mask);
      end
    end
  endtask

  // byte strobes on a table's tag and entries
  task automatic check_table_strobes();
    write_register(table_address(0, TAG_ENTRY), 32'h0);
    write_register(table_address(0, TAG_ENTRY), 32'hFFFF_FF55, OKAY, 4'b0001);
    check_register(table_address(0, TAG_ENTRY), 32'h0000_0055);
    write_register(table_address(0, 3), 32'h0000_0011);
    write_register(table_address(0, 3), 32'h1234_5677, OKAY, 4'b1110);
    check_register(table_address(0, 3), 32'h0000_0011);
    write_register(table_address(0, 3), 32'h1234_5677, OKAY, 4'b0001);
    check_register(table_address(0, 3), 32'h0000_0077);
    write_register(table_address(0, TAG_ENTRY), 32'h8000_0000, OKAY, 4'b1000);
    check_register(table_address(0, TAG_ENTRY), 32'h8000_0055);
    check_register(ADDRESS_TABLE_TAGS, 32'h0000_0055, 32'h0000_007F);
  endtask

  // drops and refusals
  task automatic test_errors();
    int index;
    int f[$];
    int strays;
    logic [31:0] data;
    watchdog_cycles = 150000;
    ready_mode = READY_HIGH;
    load_format(0, 13);
    load_format(1, 9);
    define_table(make_tag(7, 0), 45, 41);
    load_table(0, make_tag(7, 0), 45);
    strays = 0;

    // strays, disabled format, truncation
    queue_strays(5);
    strays += 5;
    index = new_frame(13, make_tag(0, 2));
    frames[index].state = ABSENT;
    queue_frame(index);
    index = new_frame(13, make_tag(0, 0));
    frames[index].state = ABSENT;
    queue_frame(index, 600);
    f.push_back(new_frame(13, make_tag(7, 0)));
    queue_frame(f[0]);

    // extra cells after completion
    f.push_back(new_frame(9, make_tag(0, 1)));
    queue_frame(f[1], frames[f[1]].cells + 7);
    strays += 7;
    wait_all_delivered();
    check_register(ADDRESS_DROP_FORMAT, 32'd1);
    check_register(ADDRESS_TRUNCATED, 32'd1);
    check_register(ADDRESS_STRAY_CELLS, 32'(strays));

    // both slots held
    ready_mode = READY_LOW;
    f.push_back(new_frame(13, make_tag(7, 0)));
    f.push_back(new_frame(9, make_tag(0, 1)));
    index = new_frame(13, make_tag(0, 0));
    frames[index].state = ABSENT;
    queue_frame(f[2]);
    queue_frame(f[3]);
    queue_frame(index);
    wait_west_idle();
    write_register(format_address(0, WORD_FORMAT), 32'h0, SLVERR);
    write_register(format_address(1, WORD_ROWS), 32'h0000_0100, SLVERR);
    write_register(format_address(1, WORD_FORMAT), format_words[11][WORD_FORMAT], SLVERR);
    write_register(table_address(0, 3), 32'h1, SLVERR);
    write_register(table_address(0, TAG_ENTRY), 32'h0, SLVERR);
    check_register(format_address(1, WORD_ROWS), format_words[9][WORD_ROWS]);
    check_register(format_address(1, WORD_FORMAT), format_words[9][WORD_FORMAT]);
    check_register(ADDRESS_STATUS, 32'h0003_3000, 32'h000F_F000);
    ready_mode = READY_HIGH;
    wait_all_delivered();
    check_register(ADDRESS_DROP_NO_SLOT, 32'd1);

    // format change between frames
    load_format(1, 11);
    f.push_back(new_frame(11, make_tag(0, 1)));
    queue_frame(f[4]);

    // Zero skews add queue pressure but must not change the output.
    load_format(2, 13, 1'b1);
    f.push_back(new_frame(13, make_tag(0, 2)));
    queue_frame(f[5]);
    load_format(3, 7, 1'b1);
    f.push_back(new_frame(7, make_tag(0, 3)));
    queue_frame(f[6]);
    wait_all_delivered();
    test_starts_during_drain();

    // read-only and unmapped
    write_register(ADDRESS_ID, 32'h0, SLVERR);
    write_register(ADDRESS_STATUS, 32'h0, SLVERR);
    write_register(ADDRESS_TABLE_TAGS, 32'h0, SLVERR);
    write_register(ADDRESS_FRAMES_DELIVERED, 32'h0, SLVERR);
    check_register(ADDRESS_ID, ID_VALUE);
    read_register(12'h01C, data, DECERR);
    read_register(12'h100, data, DECERR);
    write_register(12'h100, 32'h1, DECERR);
    read_register(format_address(0, 5), data, DECERR);
    write_register(table_address(0, 180), 32'h1, DECERR);
    read_register(12'hFFC, data, DECERR);

    // The write is served first when both come in one cycle.
    registers.post(1'b1, ADDRESS_TDI_ROWS, 32'h155, 4'hF, 1'b1, ADDRESS_TDI_ROWS, 1'b1, OKAY, OKAY, 1'b1, 32'h155,
                   32'hFFFF_FFFF);
    write_register(format_address(2, WORD_FORMAT), 32'h0);
    registers.post(1'b1, format_address(2, WORD_SKEW1), 32'h00AB_CDEF, 4'hF, 1'b1, format_address(2, WORD_SKEW1),
                   1'b1, OKAY, OKAY, 1'b1, 32'h00AB_CDEF, 32'hFFFF_FFFF);
    sync_config();

    // direct mode above order 4 (design review R23)
    write_register(format_address(2, WORD_FORMAT), 32'h0000_0053, SLVERR);
    write_register(format_address(2, WORD_FORMAT), 32'h0000_0083, SLVERR);
    write_register(format_address(2, WORD_FORMAT), 32'h0000_00F3, SLVERR);
    check_register(format_address(2, WORD_FORMAT), 32'h0);
    check_register(ADDRESS_STATUS, 32'h0, 32'h0000_4000);
    write_register(format_address(2, WORD_FORMAT), 32'h0000_0062);
    check_register(format_address(2, WORD_FORMAT), 32'h0000_0062);
    write_register(format_address(2, WORD_FORMAT), 32'h0000_0063, SLVERR, 4'b0001);
    write_register(format_address(2, WORD_FORMAT), 32'h0000_0043);
    check_register(format_address(2, WORD_FORMAT), 32'h0000_0043);
    check_register(ADDRESS_STATUS, 32'h0000_4000, 32'h0000_4000);
    write_register(format_address(2, WORD_FORMAT), 32'h0);

    // byte strobes
    write_register(ADDRESS_TDI_BASE, 32'h1122_3344);
    write_register(ADDRESS_TDI_BASE, 32'hAABB_CCDD, OKAY, 4'b0101);
    check_register(ADDRESS_TDI_BASE, 32'h11BB_33DD);
    write_register(format_address(2, WORD_FIRST), 32'h0005_1234);
    write_register(format_address(2, WORD_FIRST), 32'h0009_0AAA, OKAY, 4'b0100);
    check_register(format_address(2, WORD_FIRST), 32'h0009_1234);
    for (int profile = 0; profile < 4; profile++) begin
      write_register(format_address(profile, WORD_FORMAT), 32'h0);
      check_format_strobes(profile);
    end
    check_table_strobes();

    check_register(ADDRESS_STRAY_CELLS, 32'(strays));
    check_register(ADDRESS_BAD_FRAMES, 32'h0);
    test_cut_words(CUT_SHORT_ORDER8, JOIN_SHORT_ORDER2);
    test_cut_words(CUT_SHORT_ORDER4, JOIN_SHORT_ORDER8);
    test_stored_frames_back_to_back();
    check_end_counters();
  endtask

  // Two stored frames leave without an idle cycle between them once grp_ready rises, because the
  // second frame's walk starts while the first is still being read.
  task automatic test_stored_frames_back_to_back();
    int pair[$];
    load_format(0, 13);
    load_format(1, 9);
    ready_mode = READY_LOW;
    pair.push_back(new_frame(13, make_tag(0, 0)));
    pair.push_back(new_frame(9, make_tag(0, 1)));
    queue_frame(pair[0]);
    queue_frame(pair[1]);
    wait_west_idle();
    wait_cycles(20);
    ready_mode = READY_HIGH;
    wait_all_delivered();
    if (frames[pair[1]].first_valid_edge != frames[pair[0]].last_beat_edge + 1) begin
      fail($sformatf("frame %0d was valid at edge %0d, after frame %0d left at edge %0d", pair[1],
                     frames[pair[1]].first_valid_edge, pair[0], frames[pair[0]].last_beat_edge));
    end else begin
      note($sformatf("frame %0d followed frame %0d without an idle cycle", pair[1], pair[0]));
    end
  endtask

  // A frame cut after ten cells leaves queued words for its slot, and the frame that cuts it takes
  // the same slot because a stalled frame holds the other one.
  task automatic test_cut_words(input int cut_format, input int join_format);
    int held;
    int cut;
    int joining;
    load_format(0, 13);
    load_format(1, cut_format);
    load_format(2, join_format);
    ready_mode = READY_LOW;
    held = new_frame(13, make_tag(0, 0));
    queue_frame(held);
    queue_idle(20);
    cut = new_frame(cut_format, make_tag(0, 1));
    frames[cut].state = ABSENT;
    queue_frame(cut, 10);
    joining = new_frame(join_format, make_tag(0, 2));
    queue_frame(joining);
    wait_west_idle();
    wait_cycles(20);
    ready_mode = READY_HIGH;
    wait_all_delivered();
  endtask

  // Close cells are lost, and the cells that follow them in time are stored whatever slots are owed.
  task automatic test_tdi_close_cells();
    int patterns[$][$];
    int stream_frames[$];
    int close_count;
    int frame;
    logic [31:0] data;
    watchdog_cycles = 150000;
    ready_mode = READY_HIGH;
    load_format(0, 13);
    load_format(1, 11);
    setup_tdi(1, 9, 32'h0020_0000);
    tdi_stream = 1'b1;
    wait_cycles(40);
    enable_tdi();

    // runs of 4 and 100 cells on consecutive cycles, and short mixed gaps
    patterns.push_back('{1, 1, 1});
    patterns.push_back('{2, 1, 1});
    patterns.push_back('{3, 1, 2, 1});
    patterns.push_back('{});
    for (int i = 0; i < 99; i++) begin
      patterns[3].push_back(1);
    end
    patterns.push_back('{1, 1, 1, 1, 1, 1});
    for (int i = 0; i <= patterns.size(); i++) begin
      stream_frames.push_back(new_frame(i % 2 == 0 ? 13 : 11, make_tag(0, i % 2)));
      append_stream_frame(stream_frames[i]);
    end

    close_count = 0;
    foreach (patterns[i]) begin
      wait_arrival(frames[stream_frames[i]].low_arrival + 200);
      close_gaps = patterns[i];
      close_count += patterns[i].size();
      wait_arrival(frames[stream_frames[i]].low_arrival + 400);
    end
    wait_all_delivered();

    note($sformatf("%0d close cells, %0d slots written with valid low", close_count, lost_slots));
    if (lost_slots != close_count) begin
      fail($sformatf("%0d slots were written with valid low, expected the %0d close cells", lost_slots, close_count));
    end
    check_register(ADDRESS_TDI_CELLS_LOST, 32'(close_count));
    frame = stream_frames[stream_frames.size() - 1];
    if (!frames[frame].delivered) begin
      fail($sformatf("frame %0d after the close cells was not delivered", frame));
    end
    check_end_counters();
  endtask

  // Write stalls of 16 and 30 us fill the write buffer. A cell may be lost only while the buffer
  // is full, so every lost cell must find about 256 earlier cells not yet written to DRAM.
  task automatic test_tdi_write_stall();
    int stall_cycles[$] = '{1361, 2550};
    int stream_frames[$];
    int waiting_at[longint];
    int lost_before;
    int fewest;
    longint fewest_arrival;
    bit watching;
    logic [31:0] data;
    watchdog_cycles = 150000;
    ready_mode = READY_HIGH;
    load_format(0, 13);
    load_format(1, 11);
    setup_tdi(1, 9, 32'h0030_0000);
    tdi_stream = 1'b1;
    wait_cycles(40);
    enable_tdi();
    for (int i = 0; i < 8; i++) begin
      stream_frames.push_back(new_frame(i % 2 == 0 ? 13 : 11, make_tag(0, i % 2)));
      append_stream_frame(stream_frames[i]);
    end

    // earlier cells not yet in DRAM when each cell arrives, and the arrival of each lost slot
    watching = 1'b1;
    fewest = 512;
    fewest_arrival = -1;
    fork
      begin
        longint seen;
        seen = arrival_count;
        while (watching) begin
          @(posedge clk_core);
          #0.1;
          while (seen < arrival_count) begin
            if (epoch_first_arrival >= 0) begin
              waiting_at[seen] = int'(seen - (epoch_first_arrival + epoch_next_slot));
            end
            seen++;
          end
        end
      end
      begin
        int counted;
        counted = lost_slots;
        while (watching) begin
          @(posedge clk_mem);
          #0.1;
          if (lost_slots != counted) begin
            longint arrival;
            counted = lost_slots;
            arrival = epoch_first_arrival + epoch_next_slot - 1;
            if (!waiting_at.exists(arrival)) begin
              fail($sformatf("lost slot of arrival %0d has no record of the cells waiting", arrival));
            end else if (waiting_at[arrival] < fewest) begin
              fewest = waiting_at[arrival];
              fewest_arrival = arrival;
            end
          end
        end
      end
    join_none

    foreach (stall_cycles[i]) begin
      lost_before = lost_slots;
      wait_arrival(frames[stream_frames[3 * i + 1]].low_arrival + 200);
      losses_allowed = 1'b1;
      dram.hold_write_address = 1'b1;
      wait_cycles(stall_cycles[i]);
      dram.hold_write_address = 1'b0;
      wait_arrival(frames[stream_frames[3 * i + 3]].low_arrival);
      losses_allowed = 1'b0;
      note($sformatf("write stall of %0d cycles: %0d cells lost", stall_cycles[i], lost_slots - lost_before));
      if (lost_slots == lost_before) begin
        fail($sformatf("the write stall of %0d cycles lost no cell", stall_cycles[i]));
      end
    end
    wait_all_delivered();
    watching = 1'b0;

    note($sformatf("fewest earlier cells waiting at a loss: %0d, at arrival %0d", fewest, fewest_arrival));
    if (fewest < 240) begin
      fail($sformatf("arrival %0d was lost with %0d earlier cells waiting, expected a full write buffer of 256",
                     fewest_arrival, fewest));
    end
    read_register(ADDRESS_TDI_CELLS_LOST, data);
    if (int'(data) != lost_slots) begin
      fail($sformatf("TDI_CELLS_LOST reads %0d, %0d slots were written with valid low", data, lost_slots));
    end
    foreach (stream_frames[i]) begin
      if (i > 0 && i % 3 == 0 && !frames[stream_frames[i]].delivered) begin
        fail($sformatf("frame %0d between the write stalls was not delivered", stream_frames[i]));
      end
    end
    check_end_counters();
  endtask

  // counters that tell where a cell went
  task automatic read_cell_counters(output logic [31:0] drop_format, output logic [31:0] sync_drops,
                                    output logic [31:0] strays, output logic [31:0] truncated);
    read_register(ADDRESS_DROP_FORMAT, drop_format);
    read_register(ADDRESS_TDI_SYNC_DROPS, sync_drops);
    read_register(ADDRESS_STRAY_CELLS, strays);
    read_register(ADDRESS_TRUNCATED, truncated);
  endtask

  task automatic check_increase(input string name, input logic [31:0] earlier, input logic [31:0] later,
                                input int expected, input string where);
    if (int'(later - earlier) != expected) begin
      fail($sformatf("%s rose by %0d %s, expected %0d", name, later - earlier, where, expected));
    end
  endtask

  // The frame in progress is discarded when the time deinterleaver restarts after rst_mem_n, when
  // CONTROL.tdi_enable is cleared and when it is set, and the cells that follow up to the next frame
  // start are stray cells. One row, so that no fill period makes the cut frame bad.
  task automatic test_stream_restart();
    int cut;
    int next;
    int strays_sent;
    longint expected_strays;
    logic [31:0] drop_format;
    logic [31:0] sync_drops;
    logic [31:0] strays;
    logic [31:0] truncated;
    logic [31:0] drop_format_after;
    logic [31:0] sync_drops_after;
    logic [31:0] strays_after;
    logic [31:0] truncated_after;
    watchdog_cycles = 150000;
    ready_mode = READY_HIGH;
    load_format(0, 13);
    setup_tdi(1, 8, 32'h0040_0000);
    tdi_stream = 1'b1;
    wait_cycles(40);
    enable_tdi();
    while (epoch_first_arrival < 0 && core_edge - part_start_edge < watchdog_cycles) begin
      @(posedge clk_core);
    end

    // rst_mem_n while a frame is deinterleaved
    cut = new_frame(13, make_tag(0, 0));
    append_stream_frame(cut);
    original_next += 1000;
    next = new_frame(13, make_tag(0, 0));
    append_stream_frame(next);
    wait_arrival(frames[cut].low_arrival + 950);
    read_cell_counters(drop_format, sync_drops, strays, truncated);
    @(posedge clk_mem);
    #3.3;
    rst_mem_n = 1'b0;
    start_epoch(1'b0);
    repeat (6) @(posedge clk_mem);
    #(DRIVE_DELAY);
    rst_mem_n = 1'b1;
    wait_arrival(frames[next].high_arrival + 1);
    tdi_stream = 1'b0;
    wait_delivered(next);
    wait_cycles(40);
    read_cell_counters(drop_format_after, sync_drops_after, strays_after, truncated_after);
    expected_strays = frames[next].first_original - epoch_first_arrival;
    note($sformatf("rst_mem_n at arrival %0d, resynchronised on arrival %0d, %0d stray cells before frame %0d",
                   epoch_reset_arrival, epoch_first_arrival, expected_strays, next));
    check_increase("TRUNCATED", truncated, truncated_after, 1, "over a rst_mem_n during a frame");
    check_increase("STRAY_CELLS", strays, strays_after, int'(expected_strays), "after a rst_mem_n");
    check_increase("DROP_FORMAT", drop_format, drop_format_after, 0, "after a rst_mem_n");
    if (!frames[next].delivered) begin
      fail($sformatf("frame %0d after the rst_mem_n was not delivered", next));
    end

    // clear of the enable while a frame is deinterleaved, then bypass strays
    tdi_stream = 1'b1;
    cut = new_frame(13, make_tag(0, 0));
    append_stream_frame(cut);
    wait_arrival(frames[cut].low_arrival + 800);
    read_cell_counters(drop_format, sync_drops, strays, truncated);
    tdi_stream = 1'b0;
    write_register(ADDRESS_CONTROL, 32'h0);
    mark_absent(cut, "the enable was cleared before its end");
    withdraw_stream_frames();
    strays_sent = 1500;
    queue_strays(strays_sent);
    next = new_frame(13, make_tag(0, 0));
    queue_frame(next);
    wait_all_delivered();
    read_cell_counters(drop_format_after, sync_drops_after, strays_after, truncated_after);
    check_increase("TRUNCATED", truncated, truncated_after, 1, "over a clear of the enable during a frame");
    check_increase("STRAY_CELLS", strays, strays_after, strays_sent, "after a clear of the enable");
    if (!frames[next].delivered) begin
      fail($sformatf("bypass frame %0d after the clear was not delivered", next));
    end

    // set of the enable while a bypass frame is sent, then deinterleaved strays
    wait_cycles(300);
    cut = new_frame(13, make_tag(0, 0));
    frames[cut].state = ABSENT;
    queue_frame(cut, 800);
    wait_west_idle();
    read_cell_counters(drop_format, sync_drops, strays, truncated);
    enable_tdi();
    tdi_stream = 1'b1;
    original_next = arrival_count + 1600;
    next = new_frame(13, make_tag(0, 0));
    append_stream_frame(next);
    wait_arrival(frames[next].high_arrival + 1);
    tdi_stream = 1'b0;
    wait_delivered(next);
    wait_cycles(40);
    read_cell_counters(drop_format_after, sync_drops_after, strays_after, truncated_after);
    expected_strays = frames[next].first_original - epoch_first_arrival;
    note($sformatf("enable after %0d cells of bypass frame %0d, synchronised on arrival %0d, %0d stray cells before frame %0d",
                   800, cut, epoch_first_arrival, expected_strays, next));
    check_increase("TRUNCATED", truncated, truncated_after, 1, "over a set of the enable during a bypass frame");
    check_increase("STRAY_CELLS", strays, strays_after, int'(expected_strays), "after a set of the enable");
    if (!frames[next].delivered) begin
      fail($sformatf("frame %0d after the enable was not delivered", next));
    end
    check_end_counters();
  endtask

  // A clear of the enable while the core side reads deinterleaved cells out of the prefetch buffer,
  // at eight phases of those reads, each followed by a new enable without a reset. The frame after
  // each enable must arrive whole.
  task automatic test_clear_phases();
    int cut;
    int next;
    longint expected_strays;
    longint stop_arrival;
    logic [31:0] drop_format;
    logic [31:0] sync_drops;
    logic [31:0] strays;
    logic [31:0] truncated;
    logic [31:0] drop_format_after;
    logic [31:0] sync_drops_after;
    logic [31:0] strays_after;
    logic [31:0] truncated_after;
    watchdog_cycles = 300000;
    ready_mode = READY_HIGH;
    load_format(0, 13);
    load_format(1, 11);
    setup_tdi(4, 9, 32'h0050_0000);
    for (int phase = 0; phase < 8; phase++) begin
      enable_tdi();
      tdi_stream = 1'b1;
      while (epoch_first_arrival < 0 && core_edge - part_start_edge < watchdog_cycles) begin
        @(posedge clk_core);
      end
      cut = new_frame(13, make_tag(0, 0));
      append_stream_frame(cut);
      wait_arrival(frames[cut].low_arrival + 600);
      wait_cycles(phase);

      // clear while the stream runs
      write_register(ADDRESS_CONTROL, 32'h0);
      tdi_stream = 1'b0;
      mark_absent(cut, "the enable was cleared before its end");
      withdraw_stream_frames();
      wait_cycles(300);

      // enable again, with the core side's pointers as the clear left them
      read_cell_counters(drop_format, sync_drops, strays, truncated);
      enable_tdi();
      tdi_stream = 1'b1;
      while (epoch_first_arrival < 0 && core_edge - part_start_edge < watchdog_cycles) begin
        @(posedge clk_core);
      end
      next = new_frame(11, make_tag(0, 1));
      append_stream_frame(next);

      // the frame's last output waits for the slot written R (R - 1) cells after it
      wait_arrival(frames[next].first_original + longint'(frames[next].cells + tdi_rows * (tdi_rows - 1)) + 1);
      tdi_stream = 1'b0;
      stop_arrival = arrival_count;
      wait_delivered(next);
      wait_cycles(200);
      read_cell_counters(drop_format_after, sync_drops_after, strays_after, truncated_after);
      if (!frames[next].delivered) begin
        fail($sformatf("frame %0d after a clear at phase %0d of the prefetch reads and a new enable was not delivered",
                       next, phase));
      end

      // Every output of a slot stored since the new marker is a stray but the frame's own, the empty
      // cells of the fill period among them, and none comes from before the clear.
      expected_strays = stop_arrival - epoch_first_arrival - longint'(frames[next].cells);
      check_increase("STRAY_CELLS", strays, strays_after, int'(expected_strays),
                     $sformatf("after a clear at phase %0d of the prefetch reads and a new enable", phase));
      check_increase("TRUNCATED", truncated, truncated_after, 0,
                     $sformatf("after a clear at phase %0d of the prefetch reads and a new enable", phase));
      write_register(ADDRESS_CONTROL, 32'h0);
      wait_cycles(300);
    end
    check_end_counters();
  endtask

  // A cell with a frame start of a disabled format is sampled near the edge at which a CONTROL write
  // takes effect, one clk_core edge before cfg_bvalid rises. Sampled at that edge or later it sees
  // the new enable, and it is counted exactly once: in DROP_FORMAT around the time deinterleaver, in
  // TDI_SYNC_DROPS by a time deinterleaver that has not synchronised.
  task automatic test_enable_edge_cell();
    int offset;
    int base;
    bit seen[int];
    watchdog_cycles = 80000;
    ready_mode = READY_HIGH;
    load_format(1, 11);
    write_register(format_address(1, WORD_FORMAT), 32'h0);
    setup_tdi(1, 8, 32'h0060_0000);
    for (int set = 1; set >= 0; set--) begin
      enable_edge_trial(set, 8, offset);
      base = offset - 8;
      seen.delete();
      for (int target = -3; target <= 3; target++) begin
        if (target - base < 0) begin
          fail($sformatf("a cell %0d edges from the CONTROL write cannot be placed", target));
          continue;
        end
        enable_edge_trial(set, target - base, offset);
        seen[offset] = 1'b1;
      end
      for (int target = -1; target <= 1; target++) begin
        if (!seen.exists(target)) begin
          fail($sformatf("no trial sampled the cell %0d edges from the enable write (CONTROL = %0d)", target, set));
        end
      end
    end
    check_end_counters();
  endtask

  // The cell follows idle cycles from a clk_cfg edge, and the CONTROL write is presented from the
  // same edge. For a clear, the time deinterleaver is enabled first and waits for a marked cell.
  task automatic enable_edge_trial(input bit set, input int idle, output int offset);
    int index;
    logic [31:0] drop_format;
    logic [31:0] sync_drops;
    logic [31:0] strays;
    logic [31:0] truncated;
    logic [31:0] drop_format_after;
    logic [31:0] sync_drops_after;
    logic [31:0] strays_after;
    logic [31:0] truncated_after;
    bit enabled_at_cell;
    string action;
    string where;
    action = "clear";
    if (set) begin
      action = "set";
    end
    if (!set) begin
      enable_tdi();
      wait_cycles(100);
    end
    read_cell_counters(drop_format, sync_drops, strays, truncated);
    index = new_frame(11, make_tag(0, 1));
    frames[index].state = ABSENT;
    @(posedge clk_cfg);
    #0.5;
    if (idle > 0) begin
      queue_idle(idle);
    end
    queue_frame(index, 1);
    if (set) begin
      start_epoch(1'b0);
    end
    registers.post(1'b1, ADDRESS_CONTROL, 32'(set), 4'hF, 1'b0, 12'h000, 1'b1, OKAY, OKAY, 1'b0, 32'h0, 32'h0);
    sync_config();
    wait_west_idle();
    wait_cycles(20);
    read_cell_counters(drop_format_after, sync_drops_after, strays_after, truncated_after);

    // edges from the write to the one that samples the cell
    offset = int'(frames[index].first_cell_edge - (bvalid_rise_edge - 1));
    enabled_at_cell = offset >= 0 ? set : !set;
    where = $sformatf("for a cell sampled %0d edges from the %s of the enable", offset, action);
    note($sformatf("cell sampled at edge %0d, %s of the enable at edge %0d: DROP_FORMAT +%0d, TDI_SYNC_DROPS +%0d",
                   frames[index].first_cell_edge, action, bvalid_rise_edge - 1,
                   drop_format_after - drop_format, sync_drops_after - sync_drops));
    check_increase("DROP_FORMAT", drop_format, drop_format_after, enabled_at_cell ? 0 : 1, where);
    check_increase("TDI_SYNC_DROPS", sync_drops, sync_drops_after, enabled_at_cell ? 1 : 0, where);
    check_increase("STRAY_CELLS", strays, strays_after, 0, where);
    check_increase("TRUNCATED", truncated, truncated_after, 0, where);
    if (set) begin
      write_register(ADDRESS_CONTROL, 32'h0);
    end
    wait_cycles(300);
  endtask

  // write error responses
  task automatic test_tdi_write_errors();
    watchdog_cycles = 150000;
    ready_mode = READY_HIGH;
    load_format(0, 13);
    load_format(1, 11);
    test_error_range();

    // restart at the longest read latency that the specification allows
    tdi_stream = 1'b0;
    write_register(ADDRESS_CONTROL, 32'h0);
    wait_cycles(300);
    dram.read_latency = 250;
    dram.read_depth = 250 * 10 / 59 + 3;
    dram.ready_percent = 100;
    test_error_latency();
    check_end_counters();
  endtask

  task automatic wait_slot(input longint slot);
    while (epoch_first_arrival < 0 || epoch_next_slot < slot) begin
      @(posedge clk_mem);
    end
  endtask

  // Start a stream at 16 rows in the smallest ring and fail the write bursts that begin at the given
  // slots. The result is the number of empty slots delivered after the fill period.
  task automatic stream_with_write_errors(input longint failed[$], output int empty_slots);
    int stream_frames[$];
    logic [31:0] baseline;
    logic [31:0] data;
    int errors_before;
    errors_before = write_error_slots;
    setup_tdi(16, 9, 32'h0060_0000);
    tdi_stream = 1'b1;
    wait_cycles(40);
    enable_tdi();
    wait_slot(1);
    for (int i = 0; i < 2; i++) begin
      stream_frames.push_back(new_frame(i == 0 ? 13 : 11, make_tag(0, i)));
      append_stream_frame(stream_frames[i]);
    end

    // baseline after the fill period, before the first failed slot is due
    wait_slot(600);
    read_register(ADDRESS_TDI_INVALID_SLOTS, baseline);
    foreach (failed[i]) begin
      wait_slot(failed[i]);
      dram.write_errors_armed = 1;
    end
    wait_all_delivered();

    read_register(ADDRESS_TDI_INVALID_SLOTS, data);
    empty_slots = int'(data - baseline);
    if (write_error_slots - errors_before != 8 * failed.size()) begin
      fail($sformatf("%0d slots were answered with a write error, expected %0d", write_error_slots - errors_before,
                     8 * failed.size()));
    end
    check_register(ADDRESS_TDI_CELLS_LOST, 32'h0);
    if (!frames[stream_frames[1]].delivered) begin
      fail($sformatf("frame %0d after the failed slots was not delivered", stream_frames[1]));
    end
  endtask

  // Slot 808 is the last of its burst to be read, by output 920. A second failed burst whose response
  // comes later starts a range of its own, so only its 8 slots are added. The range of slots 1200 to
  // 1207 is still unread when the burst of slots 1224 to 1231 fails, and of the 16 slots between them
  // only slot 1215, read by output 1215, has been read by then.
  task automatic test_error_range();
    int empty_slots;
    stream_with_write_errors('{808, 968, 1200, 1224}, empty_slots);
    note($sformatf("write errors at slots 808, 968, 1200 and 1224: %0d empty slots delivered", empty_slots));
    if (empty_slots != 16 + 31) begin
      fail($sformatf("%0d empty slots were delivered for two failed bursts read apart and two that extend one range, expected 47",
                     empty_slots));
    end
  endtask

  // One failed burst at a read latency of 2.0 us with L / 5.9 + 3 reads accepted loses no cell.
  task automatic test_error_latency();
    int empty_slots;
    stream_with_write_errors('{800}, empty_slots);
    note($sformatf("write error at slot 800, read latency %0d cycles, %0d reads accepted: %0d empty slots, %0d lost",
                   dram.read_latency, dram.read_depth, empty_slots, lost_slots));
    if (empty_slots != 8) begin
      fail($sformatf("%0d empty slots were delivered for one failed burst, expected 8", empty_slots));
    end
  endtask

  // Twelve failed bursts in a row make one range of 96 slots at a read latency of 2.0 us with
  // L / 5.9 + 2 reads accepted. The writes then wait at the overwrite guard, and the empty outputs
  // of the range complete while reads issued before them are still outstanding.
  task automatic test_error_lead();
    int empty_slots;
    longint failed[$];
    watchdog_cycles = 150000;
    ready_mode = READY_HIGH;
    load_format(0, 13);
    load_format(1, 11);
    dram.read_latency = 250;
    dram.read_depth = 250 * 10 / 59 + 2;
    dram.ready_percent = 100;
    for (int i = 0; i < 12; i++) begin
      failed.push_back(longint'(800 + 8 * i));
    end
    stream_with_write_errors(failed, empty_slots);
    note($sformatf("write errors at slots 800 to 895, read latency %0d cycles, %0d reads accepted: %0d empty slots, %0d lost, at most %0d reads in flight",
                   dram.read_latency, dram.read_depth, empty_slots, lost_slots, dram.reads_in_flight_peak));
    if (empty_slots != 96) begin
      fail($sformatf("%0d empty slots were delivered for a range of 96 failed slots, expected 96", empty_slots));
    end
    check_end_counters();
  endtask

  function automatic longint output_of_slot(input longint slot);
    return slot + longint'(tdi_rows - 1 - int'(slot % longint'(tdi_rows))) * longint'(tdi_rows);
  endfunction

  function automatic longint last_output(input longint first, input longint last);
    longint result;
    result = -1;
    for (longint j = first; j <= last; j++) begin
      if (output_of_slot(j) > result) begin
        result = output_of_slot(j);
      end
    end
    return result;
  endfunction

  // The first failed burst of each trial covers slots 1200 to 1207, whose last output is 1440, and
  // the third covers slots 2000 to 2007, long after the range has been read. The second burst's
  // response is sent a swept number of edges after the one before it, which is held back, so that
  // it meets the outputs that this earlier response has made readable. A second burst at slot 1400
  // meets reads of slots between the bursts, one at slot 1448 meets the first range's last output.
  task automatic test_error_edges(input longint second, input int gaps);
    int meetings;
    watchdog_cycles = 400000;
    ready_mode = READY_HIGH;
    dram.ready_percent = 100;
    dram.latency_limit = 4;
    meetings = 0;
    for (int gap = 0; gap < gaps; gap++) begin
      error_edge_trial(second, gap, meetings);
    end
    note($sformatf("%0d trials, %0d with a read of a slot between the bursts shown two edges after the second response",
                   gaps, meetings));
    dram.pair_slot = -1;
    dram.record_reads = 1'b0;
    check_end_counters();
  endtask

  // Checks from the ports. A read shown up to one edge after the second response may have been
  // issued before it, and one output prepared ahead may still read its slot. If the second burst
  // extends the range, its last output was not yet issued, so no later output may read a slot
  // between the bursts. If it starts a new range, every output before the last one of the first
  // range was issued earlier. A slot between two ranges that is never read must be delivered
  // empty, and nothing else may be.
  task automatic error_edge_trial(input longint second, input int gap, inout int meetings);
    logic [31:0] baseline;
    logic [31:0] data;
    longint first_read[longint];
    longint response_edge;
    longint first_last_output;
    longint range_last_output;
    int unread_between;
    int unread_later;
    int late_reads;
    int early_missed;
    int empty_slots;
    bit range_read;
    string where;
    where = $sformatf("with the second failed burst at slot %0d sent %0d edges after the one before", second, gap);
    dram.failed_responses.delete();
    dram.read_records.delete();
    dram.record_reads = 1'b1;
    dram.pair_slot = second;
    dram.pair_gap = gap;
    setup_tdi(16, 9, 32'h0070_0000);
    tdi_stream = 1'b1;
    wait_cycles(40);
    enable_tdi();
    wait_slot(600);
    read_register(ADDRESS_TDI_INVALID_SLOTS, baseline);
    wait_slot(1200);
    dram.write_errors_armed = 1;
    wait_slot(second);
    dram.write_errors_armed = 1;
    wait_slot(2000);
    dram.write_errors_armed = 1;
    wait_slot(2400);
    wait_cycles(200);
    read_register(ADDRESS_TDI_INVALID_SLOTS, data);
    empty_slots = int'(data - baseline);
    tdi_stream = 1'b0;
    write_register(ADDRESS_CONTROL, 32'h0);
    wait_cycles(300);
    dram.record_reads = 1'b0;

    if (dram.failed_responses.size() != 3 || dram.failed_responses[0].first != 1200
        || dram.failed_responses[1].first != second || dram.failed_responses[2].first != 2000) begin
      fail($sformatf("%0d failed responses were recorded %s, expected slots 1200, %0d and 2000",
                     dram.failed_responses.size(), where, second));
      return;
    end
    foreach (dram.read_records[i]) begin
      if (!first_read.exists(dram.read_records[i].slot)) begin
        first_read[dram.read_records[i].slot] = dram.read_records[i].edge_number;
      end
    end
    response_edge = dram.failed_responses[1].edge_number;
    first_last_output = last_output(1200, 1207);

    // slots between the first two bursts
    unread_between = 0;
    late_reads = 0;
    early_missed = 0;
    for (longint j = 1208; j < second; j++) begin
      if (!first_read.exists(j)) begin
        unread_between++;
      end else if (first_read[j] > response_edge) begin
        late_reads++;
        if (first_read[j] == response_edge + 2) begin
          meetings++;
        end
      end
    end
    foreach (first_read[j]) begin
      if (output_of_slot(j) < first_last_output && first_read[j] > response_edge + 1) begin
        early_missed++;
      end
    end
    if (unread_between > 0) begin
      foreach (first_read[j]) begin
        if (j > 1207 && j < second && first_read[j] > response_edge && output_of_slot(j) > first_last_output) begin
          fail($sformatf("slot %0d between the bursts was read by output %0d after the range was extended at edge %0d, although the range's last output %0d comes earlier, %s",
                         j, output_of_slot(j), response_edge, first_last_output, where));
        end
      end
      if (late_reads > 2) begin
        fail($sformatf("%0d slots between the bursts were read after the response that extended the range, %s",
                       late_reads, where));
      end
    end else if (early_missed > 0) begin
      fail($sformatf("the second failed burst started a new range, but %0d outputs before the first range's last output %0d were issued after it, %s",
                     early_missed, first_last_output, where));
    end

    // the third burst comes after the range has been read, so every slot before it is read
    range_last_output = last_output(1200, second + 7);
    range_read = 1'b0;
    foreach (first_read[j]) begin
      if (output_of_slot(j) > range_last_output && first_read[j] < dram.failed_responses[2].edge_number) begin
        range_read = 1'b1;
      end
    end
    if (!range_read) begin
      fail($sformatf("no output after the range's last output %0d was read before the third failed burst, %s",
                     range_last_output, where));
    end
    unread_later = 0;
    for (longint j = second + 8; j < 2000; j++) begin
      if (!first_read.exists(j)) begin
        unread_later++;
      end
    end
    if (unread_later > 0) begin
      fail($sformatf("%0d slots between the second and the third failed burst were never read, although the range's last output %0d came before the third, %s",
                     unread_later, range_last_output, where));
    end
    note($sformatf("second failed burst at slot %0d, %0d edges after the burst before: %0d slots between left unread, %0d read late, %0d empty slots",
                   second, gap, unread_between, late_reads, empty_slots));
    if (empty_slots != 24 + unread_between + unread_later) begin
      fail($sformatf("%0d empty slots were delivered, expected the 24 failed slots and the %0d slots between them that were not read, %s",
                     empty_slots, unread_between + unread_later, where));
    end
    check_register(ADDRESS_TDI_CELLS_LOST, 32'h0);
  endtask

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    test_name = name;
    start_up();
    case (name)
      "workload": test_workload();
      "formats_long": test_formats_long();
      "formats_short": test_formats_short();
      "direct": test_direct();
      "stalls": test_stalls();
      "tables": test_tables();
      "rate_change": test_rate_change();
      "tdi_stream": begin
        test_tdi_stream();
        start_part("stream_restart");
        test_stream_restart();
        start_part("enable_edge_cell");
        test_enable_edge_cell();
        start_part("clear_phases");
        test_clear_phases();
      end
      "tdi_faults": begin
        test_tdi_faults();
        start_part("tdi_write_errors");
        test_tdi_write_errors();
        start_part("tdi_error_lead");
        test_error_lead();
        start_part("tdi_error_between");
        test_error_edges(1400, 12);
        start_part("tdi_error_last_output");
        test_error_edges(1448, 8);
        start_part("tdi_close_cells");
        test_tdi_close_cells();
        start_part("tdi_write_stall");
        test_tdi_write_stall();
      end
      "tdi_latency": test_tdi_latency();
      "resets": test_resets();
      "errors": test_errors();
      default: fail($sformatf("unknown test %s", name));
    endcase
    finish_run();
  end

endmodule
