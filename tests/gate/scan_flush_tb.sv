`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int HEAD = 320;

  // the tester's 25 MHz shift clock on all three clock pins
  logic clk = 1'b0;
  always #20 clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  dint dut (
    .clk_core(clk),
    .clk_cfg(clk),
    .clk_mem(clk),
    .rst_core_n(1'b1),
    .rst_cfg_n(1'b1),
    .rst_mem_n(1'b1),
    .llr_data('0),
    .llr_valid(1'b0),
    .llr_sof(1'b0),
    .llr_mode('0),
    .grp_ready(1'b0),
    .axi_awready(1'b0),
    .axi_wready(1'b0),
    .axi_bresp('0),
    .axi_bvalid(1'b0),
    .axi_arready(1'b0),
    .axi_rdata('0),
    .axi_rresp('0),
    .axi_rlast(1'b0),
    .axi_rvalid(1'b0),
    .cfg_awaddr('0),
    .cfg_awvalid(1'b0),
    .cfg_wdata('0),
    .cfg_wstrb('0),
    .cfg_wvalid(1'b0),
    .cfg_bready(1'b0),
    .cfg_araddr('0),
    .cfg_arvalid(1'b0),
    .cfg_rready(1'b0),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 0011, then 0101, then a one walking through 16-bit words, then a
  // different 16-bit LFSR sequence for each chain
  function automatic bit [15:0] advance(bit [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  int bound;
  int cycles;
  bit sent[CHAINS][];
  bit seen[CHAINS][];

  initial begin
    bit [15:0] state;
    int length;
    int matched;

    if (!$value$plusargs("bound=%d", bound)) begin
      $display("error: no +bound");
      $finish;
    end
    cycles = bound + HEAD + 256;

    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
      state = 16'hace1 ^ 16'(chain * 16'h1357);
      for (int index = 0; index < cycles; index++) begin
        if (index < 32) begin
          sent[chain][index] = index % 4 >= 2;
        end else if (index < 64) begin
          sent[chain][index] = index % 2 == 1;
        end else if (index < HEAD) begin
          sent[chain][index] = (index - 64) % 16 == (index - 64) / 16;
        end else begin
          state = advance(state);
          sent[chain][index] = state[0];
        end
      end
    end

    // shift: scan_in changes on the falling edge, scan_out is read there
    for (int index = 0; index < cycles; index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][index] = scan_out[chain];
        scan_in[chain] = sent[chain][index];
      end
    end

    // shortest delay at which every bit that came out matches
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = 0;
      for (int delay = 1; delay <= bound && length == 0; delay++) begin
        matched = 1;
        for (int index = delay; index < cycles && matched == 1; index++) begin
          if (seen[chain][index] != sent[chain][index - delay]) begin
            matched = 0;
          end
        end
        if (matched == 1) begin
          length = delay;
        end
      end
      if (length > 0) begin
        $display("chain %0d length %0d bits %0d", chain, length, cycles - length);
      end else begin
        $display("chain %0d length none bits 0", chain);
      end
    end
    $finish;
  end

endmodule
