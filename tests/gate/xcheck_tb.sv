`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_HALF = 5.882;
  localparam real MEM_HALF = 4.0;
  localparam real RESET_TIME = 8 * 23.528;
  localparam real SETTLE_TIME = 10 * 23.528;
  localparam real RUN_TIME = 50 * 11.764;
  localparam int CONTROLS = 22;

  // clocks, clk_cfg at half of clk_core and edge-aligned with it
  reg clk_core = 1'b0;
  reg clk_cfg = 1'b0;
  reg clk_mem = 1'b0;
  always #(CORE_HALF) clk_core = ~clk_core;
  always @(posedge clk_core) clk_cfg <= ~clk_cfg;
  always #(MEM_HALF) clk_mem = ~clk_mem;

  reg rst_core_n = 1'b0;
  reg rst_cfg_n = 1'b0;
  reg rst_mem_n = 1'b0;

  wire grp_first;
  wire grp_last;
  wire grp_valid;
  wire axi_awvalid;
  wire axi_wlast;
  wire axi_wvalid;
  wire axi_bready;
  wire axi_arvalid;
  wire axi_rready;
  wire cfg_awready;
  wire cfg_wready;
  wire cfg_bvalid;
  wire cfg_arready;
  wire cfg_rvalid;
  wire [7:0] scan_out;

  dint dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .clk_mem(clk_mem),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .rst_mem_n(rst_mem_n),
    .llr_data(48'd0),
    .llr_valid(1'b0),
    .llr_sof(1'b0),
    .llr_mode(8'd0),
    .grp_data(),
    .grp_index(),
    .grp_first(grp_first),
    .grp_last(grp_last),
    .grp_valid(grp_valid),
    .grp_ready(1'b0),
    .axi_awaddr(),
    .axi_awlen(),
    .axi_awsize(),
    .axi_awburst(),
    .axi_awvalid(axi_awvalid),
    .axi_awready(1'b0),
    .axi_wdata(),
    .axi_wstrb(),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(1'b0),
    .axi_bresp(2'd0),
    .axi_bvalid(1'b0),
    .axi_bready(axi_bready),
    .axi_araddr(),
    .axi_arlen(),
    .axi_arsize(),
    .axi_arburst(),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'b0),
    .axi_rdata(32'd0),
    .axi_rresp(2'd0),
    .axi_rlast(1'b0),
    .axi_rvalid(1'b0),
    .axi_rready(axi_rready),
    .cfg_awaddr(12'd0),
    .cfg_awvalid(1'b0),
    .cfg_awready(cfg_awready),
    .cfg_wdata(32'd0),
    .cfg_wstrb(4'd0),
    .cfg_wvalid(1'b0),
    .cfg_wready(cfg_wready),
    .cfg_bresp(),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(1'b0),
    .cfg_araddr(12'd0),
    .cfg_arvalid(1'b0),
    .cfg_arready(cfg_arready),
    .cfg_rdata(),
    .cfg_rresp(),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_mode(1'b0),
    .scan_out(scan_out)
  );

  wire [CONTROLS-1:0] controls = {
    grp_valid, grp_first, grp_last,
    axi_awvalid, axi_wvalid, axi_wlast, axi_bready, axi_arvalid, axi_rready,
    cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid,
    scan_out
  };

  function [8*12-1:0] control_name(input integer index);
    case (index)
      21: control_name = "grp_valid";
      20: control_name = "grp_first";
      19: control_name = "grp_last";
      18: control_name = "axi_awvalid";
      17: control_name = "axi_wvalid";
      16: control_name = "axi_wlast";
      15: control_name = "axi_bready";
      14: control_name = "axi_arvalid";
      13: control_name = "axi_rready";
      12: control_name = "cfg_awready";
      11: control_name = "cfg_wready";
      10: control_name = "cfg_bvalid";
      9: control_name = "cfg_arready";
      8: control_name = "cfg_rvalid";
      default: control_name = "scan_out";
    endcase
  endfunction

  // samples on every falling clock edge once the resets have settled
  reg checking = 1'b0;
  integer samples = 0;
  real first_unknown [0:CONTROLS-1];
  reg [CONTROLS-1:0] unknown = 0;

  task sample;
    integer index;
    begin
      if (checking) begin
        samples = samples + 1;
        for (index = 0; index < CONTROLS; index = index + 1) begin
          if ((controls[index] === 1'bx || controls[index] === 1'bz) && !unknown[index]) begin
            unknown[index] = 1'b1;
            first_unknown[index] = $realtime;
          end
        end
      end
    end
  endtask

  always @(negedge clk_core) sample;
  always @(negedge clk_cfg) sample;
  always @(negedge clk_mem) sample;

  integer index;
  initial begin
    #(RESET_TIME);
    @(negedge clk_cfg);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_mem_n = 1'b1;
    $display("reset released at %0.3f ns", $realtime);
    #(SETTLE_TIME);
    checking = 1'b1;
    $display("checking from %0.3f ns", $realtime);
    #(RUN_TIME);
    checking = 1'b0;
    for (index = CONTROLS - 1; index >= 0; index = index - 1) begin
      if (unknown[index]) begin
        if (index < 8) begin
          $display("unknown %0s[%0d] from %0.3f ns value %b", control_name(index), index, first_unknown[index], controls[index]);
        end else begin
          $display("unknown %0s from %0.3f ns value %b", control_name(index), first_unknown[index], controls[index]);
        end
      end
    end
    $display("values %b", controls);
    $display("samples %0d outputs %0d unknown %0d", samples, CONTROLS, $countones(unknown));
    $finish;
  end

endmodule
