module beat_aligner
  import dint_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [BANKS*WORD_BITS-1:0]    bank_read_data,
  input  logic                          capture_valid,
  input  logic [BANK_BITS-1:0]          capture_rotation,
  input  logic [GROUP_BITS-1:0]         capture_index,
  input  logic                          capture_first,
  input  logic                          capture_last,

  input  logic                          beat_ready,
  output logic                          beat_valid,
  output logic [BEAT_BITS-1:0]          beat_data,
  output logic [GROUP_BITS-1:0]         beat_index,
  output logic                          beat_first,
  output logic                          beat_last
);

  logic [7*WORD_BITS-1:0] rotated_by_four;
  logic [5*WORD_BITS-1:0] rotated_by_two;
  logic [BEAT_BITS-1:0]   aligned;

  // word i of the beat from bank (rotation + i) mod 8, in three shift steps
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      rotated_by_four[i*WORD_BITS +: WORD_BITS] = capture_rotation[2]
        ? bank_read_data[((i + 4) % BANKS)*WORD_BITS +: WORD_BITS]
        : bank_read_data[i*WORD_BITS +: WORD_BITS];
    end
    for (int i = 0; i < 5; i++) begin
      rotated_by_two[i*WORD_BITS +: WORD_BITS] = capture_rotation[1]
        ? rotated_by_four[(i + 2)*WORD_BITS +: WORD_BITS]
        : rotated_by_four[i*WORD_BITS +: WORD_BITS];
    end
    for (int i = 0; i < BEAT_WORDS; i++) begin
      aligned[i*WORD_BITS +: WORD_BITS] = capture_rotation[0]
        ? rotated_by_two[(i + 1)*WORD_BITS +: WORD_BITS]
        : rotated_by_two[i*WORD_BITS +: WORD_BITS];
    end
  end

  // A beat waits here only while the output queue is full. The read credits
  // keep the next beat from arriving before then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= capture_valid || (beat_valid && !beat_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      beat_data <= aligned;
      beat_index <= capture_index;
      beat_first <= capture_first;
      beat_last <= capture_last;
    end
  end

  // the reset only disables the check
  /* verilator lint_off SYNCASYNCNET */
  no_beat_overwritten: assert property (@(posedge clk) disable iff (!rst_n) !(capture_valid && beat_valid && !beat_ready));
  /* verilator lint_on SYNCASYNCNET */

endmodule
