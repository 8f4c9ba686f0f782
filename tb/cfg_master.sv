`timescale 1ns / 1ps

module cfg_master (
  input logic clk_cfg,
  input logic rst_cfg_n,
  output logic [11:0] cfg_awaddr,
  output logic cfg_awvalid,
  input logic cfg_awready,
  output logic [31:0] cfg_wdata,
  output logic [3:0] cfg_wstrb,
  output logic cfg_wvalid,
  input logic cfg_wready,
  input logic [1:0] cfg_bresp,
  input logic cfg_bvalid,
  output logic cfg_bready,
  output logic [11:0] cfg_araddr,
  output logic cfg_arvalid,
  input logic cfg_arready,
  input logic [31:0] cfg_rdata,
  input logic [1:0] cfg_rresp,
  input logic cfg_rvalid,
  output logic cfg_rready
);
  import bench_pkg::*;

  int completed;
  logic [1:0] last_write_response;
  logic [31:0] last_read_data;
  logic [1:0] last_read_response;
  longint cfg_edge;
  realtime address_time;
  longint reset_start = -100;
  logic reset_level = 1'b1;

  initial begin
    cfg_awaddr = '0;
    cfg_awvalid = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_araddr = '0;
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
  end

  function automatic void check_result(input request_t request, input logic [1:0] write_response,
                                       input logic [31:0] read_data, input logic [1:0] read_response);
    if (!request.check) begin
      return;
    end
    if (request.do_write && write_response != request.expected_write_response) begin
      fail($sformatf("write of %h to %h answered %0d, expected %0d", request.write_data, request.write_address,
                     write_response, request.expected_write_response));
    end
    if (request.do_read && read_response != request.expected_read_response) begin
      fail($sformatf("read of %h answered %0d, expected %0d", request.read_address, read_response,
                     request.expected_read_response));
    end
    if (request.do_read && request.check_value && (read_data & request.mask) != (request.expected_value & request.mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", request.read_address, read_data,
                     request.expected_value, request.mask));
    end
  endfunction

  // Requests are served one at a time and taken just after a clk_cfg edge, so an access posted
  // at the edge is presented in that cycle.
  initial begin
    forever begin
      request_t request;
      bit address_done;
      bit data_done;
      bit response_done;
      bit read_address_done;
      bit read_done;
      @(posedge clk_cfg);
      #(DRIVE_DELAY + 0.1);
      if (registers.queue.size() == 0) begin
        continue;
      end
      request = registers.queue.pop_front();

      address_done = !request.do_write;
      data_done = !request.do_write;
      response_done = !request.do_write;
      read_address_done = !request.do_read;
      read_done = !request.do_read;
      last_write_response = OKAY;
      last_read_response = OKAY;
      last_read_data = '0;

      cfg_awaddr = request.write_address;
      cfg_awvalid = request.do_write;
      cfg_wdata = request.write_data;
      cfg_wstrb = request.strobe;
      cfg_wvalid = request.do_write;
      cfg_bready = request.do_write;
      cfg_araddr = request.read_address;
      cfg_arvalid = request.do_read;
      cfg_rready = request.do_read;

      while (!(address_done && data_done && response_done && read_address_done && read_done)) begin
        @(posedge clk_cfg);
        if (cfg_awvalid && cfg_awready) begin
          address_done = 1'b1;
          address_time = $realtime;
        end
        if (cfg_wvalid && cfg_wready) begin
          data_done = 1'b1;
        end
        if (cfg_bready && cfg_bvalid) begin
          if (!(address_done && data_done)) begin
            fail("cfg_bvalid before the write address and data were taken");
          end
          last_write_response = cfg_bresp;
          response_done = 1'b1;
        end
        if (cfg_arvalid && cfg_arready) begin
          read_address_done = 1'b1;
          address_time = $realtime;
        end
        if (cfg_rready && cfg_rvalid) begin
          if (!read_address_done) begin
            fail("cfg_rvalid before the read address was taken");
          end
          last_read_data = cfg_rdata;
          last_read_response = cfg_rresp;
          read_done = 1'b1;
        end
        #(DRIVE_DELAY + 0.1);
        if (address_done) begin
          cfg_awvalid = 1'b0;
        end
        if (data_done) begin
          cfg_wvalid = 1'b0;
        end
        if (response_done) begin
          cfg_bready = 1'b0;
        end
        if (read_address_done) begin
          cfg_arvalid = 1'b0;
        end
        if (read_done) begin
          cfg_rready = 1'b0;
        end
      end
      check_result(request, last_write_response, last_read_data, last_read_response);
      completed++;
    end
  end

  // slave idle in reset
  always @(posedge clk_cfg) begin
    cfg_edge++;
    if (!rst_cfg_n) begin
      if (reset_level) begin
        reset_start = cfg_edge;
      end
      if (cfg_edge - reset_start > 2 && (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid)) begin
        fail("AXI4-Lite ready or valid high while clk_cfg is in reset");
      end
    end
    reset_level = rst_cfg_n;
  end

endmodule
