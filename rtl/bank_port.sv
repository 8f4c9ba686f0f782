module bank_port
  import dint_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [COLUMNS-1:0]             wq_valid,
  input  logic [COLUMNS*BANK_BITS-1:0]   wq_bank,
  input  logic [COLUMNS*ROW_BITS-1:0]    wq_row,
  input  logic [COLUMNS*WORD_BITS-1:0]   wq_data,
  input  logic [COLUMNS*WORD_LLRS-1:0]   wq_mask,
  output logic [COLUMNS-1:0]             wq_pop,
  output logic                           write_busy,

  input  logic                           read_request,
  input  logic [ROW_BITS-1:0]            read_row,
  output logic [WORD_BITS-1:0]           read_data
);

  logic [COLUMNS-1:0]   target;
  logic                 head_present;
  logic                 write_owed;
  logic                 write_now;
  logic [COLUMNS-1:0]   priority_mask;
  logic [COLUMNS-1:0]   upper_target;
  logic [COLUMNS-1:0]   candidates;
  logic [COLUMNS-1:0]   winner;
  logic [COLUMNS-1:0]   above_winner;
  logic [ROW_BITS-1:0]  winner_row;
  logic [COLUMNS-1:0]   same_row;
  logic [WORD_BITS-1:0] merged_data;
  logic [WORD_LLRS-1:0] merged_mask;

  logic                 command_enable;
  logic                 command_write;
  logic [ROW_BITS-1:0]  command_address;
  logic [WORD_BITS-1:0] command_data;
  logic [WORD_LLRS-1:0] command_mask;
  logic [SRAM_BITS-1:0] sram_bit_mask;

  // bits 63:60 of the macro are not used and read back as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SRAM_BITS-1:0] sram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // heads for this bank
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      target[c] = wq_valid[c] && (wq_bank[c*BANK_BITS +: BANK_BITS] == BANK_BITS'(BANK));
    end
  end

  assign head_present = |target;

  // reads win, but never twice in a row over a waiting head
  // Reads first keeps the drain at one beat per cycle while the next frame is
  // written. A head that lost to a read wins the next cycle, so it waits at
  // most one cycle per word and the write queues stay short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_owed <= 1'b0;
    end else begin
      write_owed <= head_present && read_request;
    end
  end

  assign write_busy = head_present && write_owed;
  assign write_now = head_present && !read_request;

  // rotating priority among combiners
  assign upper_target = target & priority_mask;
  assign candidates = (|upper_target) ? upper_target : target;
  assign winner = candidates & (~candidates + 1'b1);

  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int c = 0; c < COLUMNS; c++) begin
      above_winner[c] = passed;
      passed = passed || winner[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (write_now) begin
      priority_mask <= above_winner;
    end
  end

  // merge heads that share the winner's row
  always_comb begin
    winner_row = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      winner_row = winner_row | (wq_row[c*ROW_BITS +: ROW_BITS] & {ROW_BITS{winner[c]}});
    end
  end

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      same_row[c] = target[c] && (wq_row[c*ROW_BITS +: ROW_BITS] == winner_row);
    end
  end

  assign wq_pop = same_row & {COLUMNS{write_now}};

  always_comb begin
    merged_data = '0;
    merged_mask = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      for (int i = 0; i < WORD_LLRS; i++) begin
        if (same_row[c] && wq_mask[c*WORD_LLRS + i]) begin
          merged_data[i*LLR_BITS +: LLR_BITS] = merged_data[i*LLR_BITS +: LLR_BITS]
                                              | wq_data[c*WORD_BITS + i*LLR_BITS +: LLR_BITS];
          merged_mask[i] = 1'b1;
        end
      end
    end
  end

  // command register beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_enable <= 1'b0;
      command_write <= 1'b0;
    end else begin
      command_enable <= write_now || read_request;
      command_write <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      command_address <= winner_row;
      command_data <= merged_data;
      command_mask <= merged_mask;
    end else if (read_request) begin
      command_address <= read_row;
    end
  end

  always_comb begin
    sram_bit_mask = '0;
    for (int i = 0; i < WORD_LLRS; i++) begin
      sram_bit_mask[i*LLR_BITS +: LLR_BITS] = {LLR_BITS{command_mask[i]}};
    end
  end

  bank_sram sram (
    .clk        (clk),
    .enable     (command_enable),
    .write      (command_write),
    .address    (command_address),
    .write_data ({{(SRAM_BITS - WORD_BITS){1'b0}}, command_data}),
    .bit_mask   (sram_bit_mask),
    .read_data  (sram_read_data)
  );

  // read capture beside the macro
  // The macro's clock-to-output uses most of the period, so this register
  // takes the read data with no enable and no other source.
  always_ff @(posedge clk) begin
    read_data <= sram_read_data[WORD_BITS-1:0];
  end

  // A read is never requested while a waiting head is owed the bank. The reset
  // only disables the check.
  /* verilator lint_off SYNCASYNCNET */
  read_not_under_write: assert property (@(posedge clk) disable iff (!rst_n) !(read_request && write_busy));
  /* verilator lint_on SYNCASYNCNET */

endmodule
