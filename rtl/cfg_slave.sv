module cfg_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [11:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,

  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_write_data,
  output logic [3:0]  access_strobe,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic [1:0]  access_response
);

  logic idle;
  logic write_accepted;
  logic read_accepted;

  // byte lanes come from the strobes, so the low address bits are not used
  logic unused_address_bits;
  assign unused_address_bits = ^{cfg_awaddr[1:0], cfg_araddr[1:0]};

  // one access at a time
  assign idle = !(cfg_awready || cfg_arready || access_valid || cfg_bvalid || cfg_rvalid);
  assign write_accepted = cfg_awready && cfg_awvalid && cfg_wvalid;
  assign read_accepted = cfg_arready && cfg_arvalid;

  // address and data phase
  // The ready outputs are decided one cycle after the valids are seen. A
  // combinational ready would put the 12.2 ns input and output budgets in
  // series within one clk_cfg period.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_awready <= 1'b0;
      cfg_wready <= 1'b0;
      cfg_arready <= 1'b0;
    end else if (idle && cfg_awvalid && cfg_wvalid) begin
      cfg_awready <= 1'b1;
      cfg_wready <= 1'b1;
    end else if (idle && cfg_arvalid) begin
      cfg_arready <= 1'b1;
    end else begin
      if (write_accepted) begin
        cfg_awready <= 1'b0;
        cfg_wready <= 1'b0;
      end
      if (read_accepted) begin
        cfg_arready <= 1'b0;
      end
    end
  end

  // access to the register file
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_write_data <= '0;
      access_strobe <= '0;
    end else if (write_accepted) begin
      access_valid <= 1'b1;
      access_write <= 1'b1;
      access_address <= cfg_awaddr[11:2];
      access_write_data <= cfg_wdata;
      access_strobe <= cfg_wstrb;
    end else if (read_accepted) begin
      access_valid <= 1'b1;
      access_write <= 1'b0;
      access_address <= cfg_araddr[11:2];
      access_write_data <= '0;
      access_strobe <= '0;
    end else if (access_done) begin
      access_valid <= 1'b0;
    end
  end

  // write response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_bvalid <= 1'b0;
      cfg_bresp <= 2'b00;
    end else if (access_valid && access_done && access_write) begin
      cfg_bvalid <= 1'b1;
      cfg_bresp <= access_response;
    end else if (cfg_bready) begin
      cfg_bvalid <= 1'b0;
    end
  end

  // read response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rresp <= 2'b00;
      cfg_rdata <= '0;
    end else if (access_valid && access_done && !access_write) begin
      cfg_rvalid <= 1'b1;
      cfg_rresp <= access_response;
      cfg_rdata <= access_read_data;
    end else if (cfg_rready) begin
      cfg_rvalid <= 1'b0;
    end
  end

endmodule
