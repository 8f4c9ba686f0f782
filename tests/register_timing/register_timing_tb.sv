`timescale 1ns / 1ps

module register_timing_tb;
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

  longint watchdog_cycles = 40000;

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

  // west port idle
  initial begin
    llr_valid = 1'b0;
    llr_sof = 1'b0;
    llr_mode = 8'h00;
    llr_data = '0;
  end

  // acceptance and response edges
  longint cfg_count;
  longint write_taken = -1;
  longint write_answered = -1;
  longint read_taken = -1;
  longint read_answered = -1;
  logic bvalid_before = 1'b0;
  logic rvalid_before = 1'b0;

  always @(posedge clk_cfg) begin
    cfg_count++;
    if (cfg_awvalid && cfg_awready && cfg_wvalid && cfg_wready) begin
      write_taken = cfg_count;
    end
    if (cfg_arvalid && cfg_arready) begin
      read_taken = cfg_count;
    end

    // a valid first sampled high here rose at the previous edge
    if (cfg_bvalid && !bvalid_before) begin
      write_answered = cfg_count - 1;
    end
    if (cfg_rvalid && !rvalid_before) begin
      read_answered = cfg_count - 1;
    end
    bvalid_before = cfg_bvalid;
    rvalid_before = cfg_rvalid;
  end

  // configuration accesses
  int timed_accesses;

  task automatic sync_config();
    while (cfg.completed < registers.posted) begin
      @(posedge clk_cfg);
    end
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected);
    registers.check(address, expected);
    sync_config();
  endtask

  task automatic timed_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] response,
                             input int edges);
    write_taken = -1;
    write_answered = -1;
    registers.write(address, data, response);
    sync_config();
    timed_accesses++;
    if (write_taken < 0 || write_answered < write_taken) begin
      fail($sformatf("write of %h to %h: no response after the write was accepted", data, address));
    end else if (write_answered - write_taken != longint'(edges)) begin
      fail($sformatf("write of %h to %h: cfg_bvalid rose at clk_cfg edge %0d after the edge that accepted the write, expected %0d",
                     data, address, write_answered - write_taken, edges));
    end
  endtask

  task automatic timed_read(input logic [11:0] address, input logic [1:0] response, input int edges,
                            output logic [31:0] data);
    read_taken = -1;
    read_answered = -1;
    registers.read(address, response);
    sync_config();
    data = cfg.last_read_data;
    timed_accesses++;
    if (read_taken < 0 || read_answered < read_taken) begin
      fail($sformatf("read of %h: no response after the read was accepted", address));
    end else if (read_answered - read_taken != longint'(edges)) begin
      fail($sformatf("read of %h: cfg_rvalid rose at clk_cfg edge %0d after the edge that accepted the read, expected %0d",
                     address, read_answered - read_taken, edges));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic finish_run();
    $display("timed accesses %0d, errors %0d", timed_accesses, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic start_up();
    decode_layouts();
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

  // table 1 answers DECERR where the block has one table
  task automatic find_group_tables();
    registers.post(1'b0, 12'h000, 32'h0, 4'h0, 1'b1, table_address(1, TAG_ENTRY), 1'b0, OKAY, OKAY, 1'b0, 32'h0, 32'h0);
    sync_config();
    group_tables = cfg.last_read_response == DECERR ? 1 : 2;
    note($sformatf("table count %0d", group_tables));
  endtask

  // addresses that hold no register
  logic [11:0] unmapped[$] = '{12'h01C, 12'h020, 12'h03C, 12'h074, 12'h1FC, 12'h214, 12'h218, 12'h21C, 12'h394,
                                12'h400, 12'h7FC, 12'hAD0, 12'hAFC, 12'hB04, 12'hFFC};

  function automatic logic [11:0] counter_address(input int i);
    return ADDRESS_FRAMES_DELIVERED + 12'(4 * i);
  endfunction

  task automatic test_write_response();
    find_group_tables();

    // clk_cfg registers
    timed_write(ADDRESS_TDI_ROWS, 32'd333, OKAY, 1);
    timed_write(ADDRESS_TDI_BASE, 32'h0040_0000, OKAY, 1);
    timed_write(ADDRESS_TDI_RING, 32'd12, OKAY, 1);
    timed_write(ADDRESS_ID, 32'h0, SLVERR, 1);
    check_register(ADDRESS_TDI_ROWS, 32'd333);
    check_register(ADDRESS_TDI_BASE, 32'h0040_0000);
    check_register(ADDRESS_TDI_RING, 32'd12);
    check_register(ADDRESS_ID, ID_VALUE);

    // clk_core registers, accepted and refused
    timed_write(ADDRESS_CONTROL, 32'h0, OKAY, 2);
    timed_write(format_address(1, WORD_ROWS), 32'h0012_0034, OKAY, 2);
    timed_write(format_address(1, WORD_FIRST + 3), 32'h0005_0101, OKAY, 2);
    timed_write(format_address(1, WORD_FORMAT), 32'h0000_0063, SLVERR, 2);
    timed_write(format_address(1, WORD_FORMAT), 32'h0000_0021, OKAY, 2);
    timed_write(format_address(1, WORD_ROWS), 32'h0, SLVERR, 2);
    timed_write(format_address(1, WORD_FORMAT), 32'h0000_0041, SLVERR, 2);
    timed_write(format_address(1, WORD_FORMAT), 32'h0, OKAY, 2);
    check_register(format_address(1, WORD_ROWS), 32'h0012_0034);
    for (int t = 0; t < 2; t++) begin
      int edges;
      logic [1:0] accepted;
      logic [1:0] refused;
      edges = t < group_tables ? 2 : 1;
      accepted = t < group_tables ? OKAY : DECERR;
      refused = t < group_tables ? SLVERR : DECERR;
      timed_write(table_address(t, TAG_ENTRY), 32'h0, accepted, edges);
      timed_write(table_address(t, 179), 32'd44, accepted, edges);
      timed_write(table_address(t, TAG_ENTRY), 32'h8000_0005, accepted, edges);
      timed_write(table_address(t, 179), 32'd2, refused, edges);
      timed_write(table_address(t, TAG_ENTRY), 32'h0, accepted, edges);
    end

    // read-only clk_core registers are refused without a write
    timed_write(ADDRESS_STATUS, 32'hFFFF_FFFF, SLVERR, 1);
    timed_write(ADDRESS_TABLE_TAGS, 32'hFFFF_FFFF, SLVERR, 1);
    for (int i = 0; i < 13; i++) begin
      timed_write(counter_address(i), 32'hFFFF_FFFF, SLVERR, 1);
    end
    check_register(ADDRESS_TABLE_TAGS, 32'h0);
    for (int i = 0; i < 13; i++) begin
      check_register(counter_address(i), 32'h0);
    end

    // no register
    foreach (unmapped[i]) begin
      timed_write(unmapped[i], 32'hFFFF_FFFF, DECERR, 1);
    end

    // a clk_core write after the refusals
    timed_write(ADDRESS_CONTROL, 32'h0, OKAY, 2);
    note($sformatf("%0d writes timed", timed_accesses));
  endtask

  task automatic test_read_response();
    logic [31:0] data;
    find_group_tables();

    // clk_cfg registers
    timed_read(ADDRESS_ID, OKAY, 1, data);
    if (data != ID_VALUE) begin
      fail($sformatf("ID reads %h", data));
    end
    timed_read(ADDRESS_TDI_ROWS, OKAY, 1, data);
    if (data != 32'd1024) begin
      fail($sformatf("TDI_ROWS reads %0d after reset, expected 1024", data));
    end
    timed_read(ADDRESS_TDI_BASE, OKAY, 1, data);
    timed_read(ADDRESS_TDI_RING, OKAY, 1, data);

    // clk_core registers, read-only ones included
    timed_read(ADDRESS_CONTROL, OKAY, 2, data);
    timed_read(ADDRESS_STATUS, OKAY, 2, data);
    timed_read(ADDRESS_TABLE_TAGS, OKAY, 2, data);
    for (int i = 0; i < 13; i++) begin
      timed_read(counter_address(i), OKAY, 2, data);
    end
    for (int f = 0; f < 4; f++) begin
      timed_read(format_address(f, WORD_FORMAT), OKAY, 2, data);
      timed_read(format_address(f, WORD_SKEW2), OKAY, 2, data);
      timed_read(format_address(f, WORD_START2 + 7), OKAY, 2, data);
    end
    for (int t = 0; t < 2; t++) begin
      timed_read(table_address(t, 0), t < group_tables ? OKAY : DECERR, t < group_tables ? 2 : 1, data);
      timed_read(table_address(t, TAG_ENTRY), t < group_tables ? OKAY : DECERR, t < group_tables ? 2 : 1, data);
    end

    // no register
    foreach (unmapped[i]) begin
      timed_read(unmapped[i], DECERR, 1, data);
      if (data != 32'h0) begin
        fail($sformatf("read of %h without a register returned %h", unmapped[i], data));
      end
    end
    note($sformatf("%0d reads timed", timed_accesses));
  endtask

  // Every clk_core register is answered at the edge at which the access is presented while
  // clk_core is held in reset, and clk_cfg keeps its own timing.
  task automatic test_core_reset_response();
    logic [31:0] data;
    find_group_tables();
    @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_core_n = 1'b0;
    wait_cycles(6);

    timed_write(ADDRESS_CONTROL, 32'h0, SLVERR, 1);
    timed_write(format_address(2, WORD_ROWS), 32'h0000_0010, SLVERR, 1);
    timed_write(table_address(0, 3), 32'd9, SLVERR, 1);
    timed_write(table_address(0, TAG_ENTRY), 32'h8000_0001, SLVERR, 1);
    timed_write(ADDRESS_STATUS, 32'hFFFF_FFFF, SLVERR, 1);
    timed_read(ADDRESS_STATUS, SLVERR, 1, data);
    timed_read(ADDRESS_FRAMES_DELIVERED, SLVERR, 1, data);
    timed_read(format_address(0, WORD_FORMAT), SLVERR, 1, data);
    timed_read(table_address(0, 0), SLVERR, 1, data);
    if (data != 32'h0) begin
      fail($sformatf("read of table 0 entry 0 in reset returned %h", data));
    end
    timed_write(ADDRESS_TDI_ROWS, 32'd17, OKAY, 1);
    timed_read(ADDRESS_TDI_ROWS, OKAY, 1, data);
    if (data != 32'd17) begin
      fail($sformatf("TDI_ROWS reads %0d in a clk_core reset, expected 17", data));
    end
    timed_write(unmapped[0], 32'h0, DECERR, 1);

    // normal timing again after the reset
    @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
    wait_cycles(8);
    timed_write(ADDRESS_CONTROL, 32'h0, OKAY, 2);
    timed_read(ADDRESS_STATUS, OKAY, 2, data);
    timed_write(ADDRESS_STATUS, 32'h0, SLVERR, 1);
    timed_read(table_address(0, TAG_ENTRY), OKAY, 2, data);
    if (data != 32'h0) begin
      fail($sformatf("TAG[0] reads %h after the refused write in reset", data));
    end
    note($sformatf("%0d accesses timed around a clk_core reset", timed_accesses));
  endtask

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "write_response";
    end
    test_name = name;
    start_up();
    case (name)
      "write_response": test_write_response();
      "read_response": test_read_response();
      "core_reset_response": test_core_reset_response();
      default: fail($sformatf("unknown test %s", name));
    endcase
    wait_cycles(10);
    finish_run();
  end

endmodule
