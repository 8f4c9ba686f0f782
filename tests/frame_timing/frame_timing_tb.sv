`timescale 1ns / 1ps

module frame_timing_tb;
  import bench_pkg::*;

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
  int frame_queue[$];
  int west_frame = -1;
  int west_cell = 0;
  bit single_sof[$];
  logic [7:0] single_mode[$];

  function automatic void drive_idle();
    llr_valid = 1'b0;
    llr_sof = 1'b0;
    llr_mode = 8'h00;
    llr_data = noise(31337, core_edge);
  endfunction

  function automatic void west_step();
    int f;
    if (single_sof.size() > 0) begin
      llr_valid = 1'b1;
      llr_sof = single_sof.pop_front();
      llr_mode = single_mode.pop_front();
      llr_data = noise(27183, core_edge);
      return;
    end
    if (west_frame < 0) begin
      if (frame_queue.size() == 0) begin
        drive_idle();
        return;
      end
      west_frame = frame_queue.pop_front();
      west_cell = 0;
    end
    f = west_frame;
    llr_valid = 1'b1;
    llr_sof = west_cell == 0;
    llr_mode = {1'b0, 7'(frames[f].tag)};
    llr_data = cell_data(frames[f].format, frames[f].number, west_cell);
    if (west_cell == 0) begin
      frames[f].first_cell_edge = core_edge + 1;
    end
    west_cell++;
    if (west_cell == frames[f].cells) begin
      frames[f].last_cell_edge = core_edge + 1;
      frames[f].sent = 1'b1;
      west_frame = -1;
    end
  endfunction

  function automatic void queue_single(input bit sof, input int tag);
    single_sof.push_back(sof);
    single_mode.push_back({1'b0, 7'(tag)});
  endfunction

  always begin
    @(posedge clk_core);
    #(DRIVE_DELAY);
    west_step();
  end

  // configuration accesses
  task automatic sync_config();
    while (cfg.completed < registers.posted) begin
      @(posedge clk_cfg);
    end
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

  function automatic int queue_frame(input int format, input int tag);
    int index;
    index = new_frame(format, tag);
    frame_queue.push_back(index);
    return index;
  endfunction

  task automatic wait_frames();
    longint last_beats;
    longint last_progress;
    last_beats = east.beats_transferred;
    last_progress = core_edge;
    while (pending_required() > 0) begin
      @(posedge clk_core);
      if (east.beats_transferred != last_beats || frame_queue.size() > 0 || west_frame >= 0) begin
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
    check_register(ADDRESS_DROP_NO_SLOT, 32'h0);
  endtask

  task automatic finish_run();
    if (pending_required() > 0) begin
      fail($sformatf("%0d required frames were not delivered", pending_required()));
      report_frames();
    end
    $display("frames delivered %0d, beats %0d, errors %0d", delivered_count, east.beats_transferred, errors);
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

  // Every layout of the case list has its skews from the bank check, so each frame alone must
  // show its first beat at the sixth or seventh edge after its last cell. Of the long layouts only
  // direct mode and order 8 are sent, to keep the run short.
  task automatic test_first_beat();
    int list[$] = '{27, 28, 6, 7, 8, 9, 10, 11, 12, 13, 16, 18, 21, 23, 24, 25, 26};
    int index;
    longint latency;
    watchdog_cycles = 400000;
    foreach (list[i]) begin
      load_format(i % 4, list[i]);
      index = queue_frame(list[i], make_tag(0, i % 4));
      wait_frames();
      latency = frames[index].first_valid_edge - frames[index].last_cell_edge;
      note($sformatf("frame %0d (format %s): first beat at edge %0d", index, format_names[list[i]], latency));
      if (latency < 6 || latency > 7) begin
        fail($sformatf("frame %0d (format %s) alone: first beat valid at edge %0d after its last cell, not the sixth or seventh",
                       index, format_names[list[i]], latency));
      end
    end
    check_end_counters();
    check_register(ADDRESS_DROP_FORMAT, 32'h0);
  endtask

  // A clear of FORMAT[1] swept across a frame start of that format. Either the clear comes first,
  // is answered OKAY and the frame is dropped, or the start comes first, the clear is refused and
  // the frame is kept until the next start cuts it 40 cells later, well after the clear has been
  // answered. FORMAT[2] stays disabled, so that next start is dropped and leaves no frame in
  // progress.
  task automatic test_clear_at_start();
    int refused;
    int cleared;
    logic [1:0] response;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    logic [31:0] cuts_before;
    logic [31:0] cuts_after;
    watchdog_cycles = 60000;
    load_format(0, 13);
    load_format(1, 11);
    refused = 0;
    cleared = 0;

    // the next frame goes to slot 1
    void'(queue_frame(13, make_tag(0, 0)));
    wait_frames();

    for (int delay = 0; delay < 24; delay++) begin
      read_register(ADDRESS_DROP_FORMAT, drops_before);
      read_register(ADDRESS_TRUNCATED, cuts_before);
      @(posedge clk_cfg);
      registers.post(1'b1, format_address(1, WORD_FORMAT), 32'h0, 4'hF, 1'b0, 12'h000, 1'b0, OKAY, OKAY, 1'b0, 32'h0,
                     32'h0);
      wait_cycles(delay);
      queue_single(1'b1, make_tag(0, 1));
      for (int i = 0; i < 40; i++) begin
        queue_single(1'b0, make_tag(0, 1));
      end
      queue_single(1'b1, make_tag(0, 2));
      sync_config();
      response = cfg.last_write_response;
      while (single_sof.size() > 0) begin
        @(posedge clk_core);
      end
      wait_cycles(10);
      read_register(ADDRESS_DROP_FORMAT, drops_after);
      read_register(ADDRESS_TRUNCATED, cuts_after);

      if (response == SLVERR && drops_after - drops_before == 1 && cuts_after - cuts_before == 1) begin
        refused++;
      end else if (response == OKAY && drops_after - drops_before == 2 && cuts_after - cuts_before == 0) begin
        cleared++;
      end else begin
        fail($sformatf("start %0d cycles after the clear was posted: response %0d, DROP_FORMAT rose by %0d and TRUNCATED by %0d",
                       delay, response, drops_after - drops_before, cuts_after - cuts_before));
      end
      if (response == OKAY) begin
        registers.write(format_address(1, WORD_FORMAT), format_words[11][WORD_FORMAT]);
        sync_config();
      end
    end
    note($sformatf("%0d clears refused with the frame kept, %0d answered OKAY with the frame dropped", refused, cleared));
    if (refused == 0 || cleared == 0) begin
      fail("the sweep did not cross the clear");
    end

    // the format works after the sweep
    void'(queue_frame(11, make_tag(0, 1)));
    wait_frames();
    check_end_counters();
  endtask

  // A short frame completes while a long one drains, with grp_ready held low for a while to move
  // the end of the drain. Its first beat is due at the later of the edge after the long frame's
  // last beat and the edge at which it is valid with the east port idle. Each trial moves the hold
  // by the distance to the lowest lead still missing, until every lead from 1 to 9 has been seen.
  task automatic test_drain_follow();
    int alone;
    int hold;
    int lead;
    int target;
    int trials;
    int long_frame;
    int short_frame;
    longint last_beat;
    longint last_cell;
    longint due;
    bit seen[1:9];
    watchdog_cycles = 400000;
    load_format(0, 6);
    load_format(1, 13);

    // short frame alone
    short_frame = queue_frame(13, make_tag(0, 1));
    wait_frames();
    alone = int'(frames[short_frame].first_valid_edge - frames[short_frame].last_cell_edge);
    note($sformatf("frame %0d (format %s) alone: first beat at edge %0d after its last cell", short_frame,
                   format_names[13], alone));
    if (alone < 6 || alone > 7) begin
      fail($sformatf("frame %0d alone: first beat valid at edge %0d after its last cell, not the sixth or seventh",
                     short_frame, alone));
    end

    hold = 400;
    target = 1;
    trials = 0;
    while (target <= 9 && trials < 24) begin
      trials++;
      long_frame = queue_frame(6, make_tag(0, 0));
      short_frame = queue_frame(13, make_tag(0, 1));
      while (!frames[long_frame].sent) begin
        @(posedge clk_core);
      end
      @(posedge clk_core);
      #(DRIVE_DELAY);
      grp_ready = 1'b0;
      wait_cycles(hold);
      #(DRIVE_DELAY);
      grp_ready = 1'b1;
      wait_frames();

      last_beat = frames[long_frame].last_beat_edge;
      last_cell = frames[short_frame].last_cell_edge;
      lead = int'(last_beat - last_cell);
      due = last_cell + longint'(alone);
      if (due < last_beat + 1) begin
        due = last_beat + 1;
      end
      note($sformatf("grp_ready low for %0d cycles: frame %0d complete %0d edges before the last beat of frame %0d, first beat valid %0d edges after it",
                     hold, short_frame, lead, long_frame, frames[short_frame].first_valid_edge - last_beat));
      if (frames[short_frame].first_valid_edge != due) begin
        fail($sformatf("frame %0d complete %0d edges before the last beat of frame %0d: first beat valid at edge %0d, expected %0d",
                       short_frame, lead, long_frame, frames[short_frame].first_valid_edge, due));
      end
      if (lead >= 1 && lead <= 9) begin
        seen[lead] = 1'b1;
      end
      while (target <= 9 && seen[target]) begin
        target++;
      end
      hold += target - lead;
    end
    if (target <= 9) begin
      fail($sformatf("no trial of %0d gave a lead of %0d edges", trials, target));
    end
    check_end_counters();
  endtask

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "first_beat";
    end
    test_name = name;
    start_up();
    case (name)
      "first_beat": test_first_beat();
      "clear_at_start": test_clear_at_start();
      "drain_follow": test_drain_follow();
      default: fail($sformatf("unknown test %s", name));
    endcase
    finish_run();
  end

endmodule
