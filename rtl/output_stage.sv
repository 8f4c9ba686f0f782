module output_stage
  import dint_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          beat_valid,
  input  logic [BEAT_BITS-1:0]          beat_data,
  input  logic [GROUP_BITS-1:0]         beat_index,
  input  logic                          beat_first,
  input  logic                          beat_last,
  output logic                          beat_ready,

  output logic [BEAT_BITS-1:0]          grp_data,
  output logic [GROUP_BITS-1:0]         grp_index,
  output logic                          grp_first,
  output logic                          grp_last,
  output logic                          grp_valid,
  input  logic                          grp_ready,

  output logic                          credit_return,
  output logic                          ev_frame_delivered
);

  localparam int ENTRY_BITS = BEAT_BITS + GROUP_BITS + 2;
  localparam int POINTER_BITS = $clog2(OUTPUT_FIFO_DEPTH);
  localparam int COUNT_BITS = $clog2(OUTPUT_FIFO_DEPTH + 1);

  logic [ENTRY_BITS-1:0]   entries [OUTPUT_FIFO_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    empty;
  logic                    push;
  logic                    pop;
  logic                    load;
  logic                    available;
  logic [ENTRY_BITS-1:0]   incoming;
  logic [ENTRY_BITS-1:0]   next_entry;

  assign empty = (count == '0);
  assign beat_ready = (count != COUNT_BITS'(OUTPUT_FIFO_DEPTH));
  assign push = beat_valid && beat_ready;

  // grp_ready drives only the output register enable and the pop
  assign load = !grp_valid || grp_ready;
  assign available = !empty || push;
  assign pop = load && available;

  // beat queue, bypassed when empty
  assign incoming = {beat_last, beat_first, beat_index, beat_data};
  assign next_entry = empty ? incoming : entries[read_pointer];

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= incoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grp_valid <= 1'b0;
      grp_index <= '0;
      grp_first <= 1'b0;
      grp_last <= 1'b0;
    end else begin
      if (load) begin
        grp_valid <= available;
      end
      if (pop) begin
        grp_index <= next_entry[BEAT_BITS +: GROUP_BITS];
        grp_first <= next_entry[BEAT_BITS + GROUP_BITS];
        grp_last <= next_entry[BEAT_BITS + GROUP_BITS + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      grp_data <= next_entry[BEAT_BITS-1:0];
    end
  end

  // credit and delivery pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      ev_frame_delivered <= 1'b0;
    end else begin
      credit_return <= pop;
      ev_frame_delivered <= grp_valid && grp_ready && grp_last;
    end
  end

  // the reset only disables the check
  /* verilator lint_off SYNCASYNCNET */
  output_held_while_stalled: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(grp_valid && !grp_ready)
    || (grp_valid && (grp_data == $past(grp_data)) && (grp_index == $past(grp_index))));
  /* verilator lint_on SYNCASYNCNET */

endmodule
