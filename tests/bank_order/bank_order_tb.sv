`timescale 1ns / 1ps

module bank_order_tb;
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

  longint watchdog_cycles = 300000;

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

  function automatic void drive_idle();
    llr_valid = 1'b0;
    llr_sof = 1'b0;
    llr_mode = 8'h00;
    llr_data = noise(31337, core_edge);
  endfunction

  function automatic void west_step();
    int f;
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

  always begin
    @(posedge clk_core);
    #(DRIVE_DELAY);
    west_step();
  end

  // east beat edges
  bit recording;
  longint beat_valid[$];

  always @(posedge clk_core) begin
    bit transfer;
    transfer = grp_valid && grp_ready;
    #0.1;
    if (recording && transfer) begin
      beat_valid.push_back(core_edge - 1);
    end
  end

  // configuration accesses
  task automatic sync_config();
    while (cfg.completed < registers.posted) begin
      @(posedge clk_cfg);
    end
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected);
    registers.check(address, expected);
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
        return;
      end
    end
    wait_cycles(40);
  endtask

  task automatic finish_run();
    if (pending_required() > 0) begin
      fail($sformatf("%0d required frames were not delivered", pending_required()));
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

  // drain model
  function automatic bit reads_bank(input int first_bank, input int bank);
    return ((bank - first_bank + 8) % 8) < 4;
  endfunction

  function automatic int beat_first_bank(input int index, input int beat);
    return word_bank(frames[index].format, 36 * stored_group(frames[index].tag, beat / 9) + 4 * (beat % 9));
  endfunction

  int waits_by_bank[8];
  int pauses_by_bank[8];

  // The drained frame leaves with grp_ready high while the direct-mode frame behind it is written.
  // Its first read comes from the east port, and every later read is predicted from the words of
  // the written frame that meet it.
  task automatic check_drain(input int drained, input int written);
    int total;
    int order;
    int words;
    int beat;
    int word;
    int owed;
    longint first_read;
    longint current_edge;
    longint last_write;
    longint read_edge[$];
    total = frames[drained].groups * BEATS_PER_GROUP;
    order = layouts[frames[written].format].order;
    words = layouts[frames[written].format].length / 10;
    if (beat_valid.size() < total) begin
      fail($sformatf("frame %0d: %0d beats recorded, expected %0d", drained, beat_valid.size(), total));
      return;
    end
    first_read = beat_valid[0] - 4;

    current_edge = first_read;
    if (frames[written].first_cell_edge < current_edge) begin
      current_edge = frames[written].first_cell_edge;
    end
    beat = 0;
    word = 0;
    owed = -1;
    last_write = -1;
    while (beat < total) begin
      bit present;
      bit read;
      int head_bank;
      int first_bank;
      int owed_next;
      longint ready;

      // next word of the written frame at its bank
      present = 1'b0;
      head_bank = -1;
      if (word < words) begin
        ready = frames[written].first_cell_edge + longint'((10 * word + 9) / order) + 2;
        if (ready < last_write + 1) begin
          ready = last_write + 1;
        end
        present = ready <= current_edge;
        head_bank = word_bank(frames[written].format, word);
      end

      // next beat of the drained frame
      read = 1'b0;
      first_bank = -1;
      if (current_edge >= first_read) begin
        first_bank = beat_first_bank(drained, beat);
        if (owed >= 0 && reads_bank(first_bank, owed)) begin
          pauses_by_bank[owed]++;
        end else begin
          read_edge.push_back(current_edge);
          read = 1'b1;
          beat++;
        end
      end

      owed_next = -1;
      if (present) begin
        if (read && reads_bank(first_bank, head_bank)) begin
          owed_next = head_bank;
          waits_by_bank[head_bank]++;
        end else begin
          word++;
          last_write = current_edge;
        end
      end
      owed = owed_next;
      current_edge++;
    end

    for (int i = 1; i < total; i++) begin
      if (beat_valid[i] != read_edge[i] + 4) begin
        fail($sformatf("frame %0d beat %0d (output group %0d, stored group %0d, banks %0d to %0d) valid at edge %0d, expected %0d; frame %0d started %0d edges after the first read",
                       drained, i, i / 9, stored_group(frames[drained].tag, i / 9), beat_first_bank(drained, i),
                       (beat_first_bank(drained, i) + 3) % 8, beat_valid[i], read_edge[i] + 4, written,
                       frames[written].first_cell_edge - first_read));
        return;
      end
    end
  endtask

  // A short direct frame at order 4 with skew 4 reads banks 4 to 7 for the first half of each row
  // and banks 0 to 3 for the second. Its table puts the even stored groups first and then the odd
  // ones, so at most group boundaries two beats in a row read the same four banks. The direct frame
  // at order 2 that follows presents one word every five cells, and each trial moves its start by
  // one edge, so that some word of bank 7 and of bank 1 meets the first of two such beats.
  task automatic test_write_during_drain();
    int tag;
    int drained;
    int written;
    int written_format;
    int index;
    watchdog_cycles = 200000;
    written_format = -1;
    foreach (format_names[f]) begin
      if (format_names[f] == "direct_short_order2") begin
        written_format = f;
      end
    end
    if (written_format < 0 || !layouts[written_format].direct || layouts[written_format].order != 2) begin
      fail("the case list has no direct_short_order2 format");
      return;
    end
    add_direct_format(DIRECT_SHORT_ORDER4, 4, 1'b1, 4);
    load_format(0, DIRECT_SHORT_ORDER4);
    load_format(1, written_format);

    tag = make_tag(3, 0);
    index = 0;
    for (int g = 0; g < 45; g += 2) begin
      tag_table[tag][index] = 8'(g);
      index++;
    end
    for (int g = 1; g < 45; g += 2) begin
      tag_table[tag][index] = 8'(g);
      index++;
    end
    tag_natural[tag] = 1'b0;
    registers.group_table(0, tag, 45);
    sync_config();

    for (int delay = 0; delay < 9; delay++) begin
      beat_valid.delete();
      recording = 1'b1;
      drained = queue_frame(DIRECT_SHORT_ORDER4, tag);
      while (!frames[drained].sent) begin
        @(posedge clk_core);
      end
      wait_cycles(delay);
      written = queue_frame(written_format, make_tag(0, 1));
      wait_frames();
      recording = 1'b0;
      check_drain(drained, written);
    end

    for (int bank = 0; bank < 8; bank++) begin
      note($sformatf("bank %0d: %0d words waited for a read, %0d of them paused the drain", bank, waits_by_bank[bank],
                     pauses_by_bank[bank]));
    end
    if (pauses_by_bank[7] == 0 || pauses_by_bank[1] == 0) begin
      fail("no trial paused the drain for a word of bank 7 and of bank 1");
    end
    check_register(ADDRESS_QUEUE_OVERFLOW, 32'h0);
    check_register(ADDRESS_DROP_NO_SLOT, 32'h0);
  endtask

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "write_during_drain";
    end
    test_name = name;
    start_up();
    case (name)
      "write_during_drain": test_write_during_drain();
      default: fail($sformatf("unknown test %s", name));
    endcase
    finish_run();
  end

endmodule
