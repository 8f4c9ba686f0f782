module word_combiner
  import dint_pkg::*;
#(
  parameter int LANE_INPUTS = 1
) (
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  input  logic [LLR_BITS*LANE_INPUTS-1:0] in_llrs,
  input  logic [3:0] in_count,
  input  logic [3:0] in_offset,
  input  logic in_drop,
  input  logic in_close,
  input  logic [BANK_BITS-1:0] in_bank,
  input  logic [ROW_BITS-1:0] in_row,
  input  logic in_next_drop,
  input  logic in_next_close,
  input  logic [BANK_BITS-1:0] in_next_bank,
  input  logic [ROW_BITS-1:0] in_next_row,
  input  logic cancel,
  input  logic cancel_slot,

  output logic wq_valid,
  output logic [BANK_BITS-1:0] wq_bank,
  output logic [ROW_BITS-1:0] wq_row,
  output logic [WORD_BITS-1:0] wq_data,
  output logic [WORD_LLRS-1:0] wq_mask,
  input  logic wq_pop,

  output logic [2*BANKS-1:0] slot_bank_pending,
  output logic queue_overflow
);

  typedef struct packed {
    logic [BANK_BITS-1:0] bank;
    logic [ROW_BITS-1:0] row;
    logic [WORD_LLRS-1:0] mask;
    logic [WORD_BITS-1:0] data;
  } queue_entry_t;

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 2);

  logic [LLR_BITS-1:0] spread [WORD_LLRS];
  logic [WORD_LLRS-1:0] hit;
  logic [WORD_LLRS-1:0] to_current;
  logic [WORD_LLRS-1:0] to_next;
  logic [WORD_LLRS-1:0] base_mask;
  logic [WORD_LLRS-1:0] current_mask;
  logic [WORD_BITS-1:0] current_data;
  logic [WORD_BITS-1:0] next_data;
  logic push_current;
  logic push_next;

  logic [WORD_BITS-1:0] word_data;
  logic [WORD_LLRS-1:0] word_mask;
  logic [WORD_BITS-1:0] word_data_next;
  logic [WORD_LLRS-1:0] word_mask_next;

  queue_entry_t entry [QUEUE_DEPTH];
  queue_entry_t entry_next [QUEUE_DEPTH];
  queue_entry_t shifted [QUEUE_DEPTH];
  queue_entry_t current_entry;
  queue_entry_t next_entry;
  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [QUEUE_DEPTH-1:0] entry_valid_next;
  logic [QUEUE_DEPTH-1:0] shifted_valid;
  logic [QUEUE_DEPTH-1:0] kept;
  logic pop;
  logic [COUNT_BITS-1:0] first_index;
  logic [COUNT_BITS-1:0] second_index;
  logic overflow;

  // llr of each word offset, lane (offset - in_offset) mod 10
  always_comb begin
    for (int i = 0; i < WORD_LLRS; i++) begin
      int distance;
      distance = i >= int'(in_offset) ? i - int'(in_offset) : i + WORD_LLRS - int'(in_offset);
      hit[i] = 1'b0;
      spread[i] = '0;
      for (int j = 0; j < LANE_INPUTS; j++) begin
        if (distance == j && j < int'(in_count)) begin
          hit[i] = in_valid;
          spread[i] = in_llrs[LLR_BITS*j +: LLR_BITS];
        end
      end
      to_current[i] = hit[i] && i >= int'(in_offset) && !in_drop;
      to_next[i] = hit[i] && i < int'(in_offset) && !in_next_drop;
    end
  end

  // merge into the word in progress
  assign base_mask = cancel ? '0 : word_mask;
  assign current_mask = base_mask | to_current;

  always_comb begin
    for (int i = 0; i < WORD_LLRS; i++) begin
      if (to_current[i]) begin
        current_data[LLR_BITS*i +: LLR_BITS] = spread[i];
      end else if (base_mask[i]) begin
        current_data[LLR_BITS*i +: LLR_BITS] = word_data[LLR_BITS*i +: LLR_BITS];
      end else begin
        current_data[LLR_BITS*i +: LLR_BITS] = '0;
      end
      next_data[LLR_BITS*i +: LLR_BITS] = to_next[i] ? spread[i] : '0;
    end
  end

  assign push_current = in_valid && in_close && current_mask != '0;
  assign push_next = in_valid && in_next_close && to_next != '0;

  always_comb begin
    if (in_valid && in_close) begin
      word_mask_next = in_next_close ? '0 : to_next;
      word_data_next = next_data;
    end else begin
      word_mask_next = current_mask;
      word_data_next = current_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_mask <= '0;
    end else begin
      word_mask <= word_mask_next;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= word_data_next;
  end

  // closed words
  assign current_entry = '{bank: in_bank, row: in_row, mask: current_mask, data: current_data};
  assign next_entry = '{bank: in_next_bank, row: in_next_row, mask: to_next, data: next_data};

  // queue: entry 0 is the head, pop shifts, cancelled entries are always the newest ones
  assign pop = wq_pop && entry_valid[0];

  always_comb begin
    int count;
    count = 0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (pop && i + 1 < QUEUE_DEPTH) begin
        shifted[i] = entry[i+1];
        shifted_valid[i] = entry_valid[i+1];
      end else begin
        shifted[i] = entry[i];
        shifted_valid[i] = entry_valid[i] && !pop;
      end
      kept[i] = shifted_valid[i] && !(cancel && shifted[i].row[ROW_BITS-1] == cancel_slot);
      count += int'(kept[i]);
    end
    first_index = COUNT_BITS'(count);
    second_index = COUNT_BITS'(count) + COUNT_BITS'(push_current);
  end

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push_current && first_index == COUNT_BITS'(i)) begin
        entry_next[i] = current_entry;
        entry_valid_next[i] = 1'b1;
      end else if (push_next && second_index == COUNT_BITS'(i)) begin
        entry_next[i] = next_entry;
        entry_valid_next[i] = 1'b1;
      end else begin
        entry_next[i] = shifted[i];
        entry_valid_next[i] = kept[i];
      end
    end
  end

  // a word that finds the queue full is dropped and counted
  assign overflow = (push_current && first_index >= COUNT_BITS'(QUEUE_DEPTH))
                    || (push_next && second_index >= COUNT_BITS'(QUEUE_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      queue_overflow <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      queue_overflow <= overflow;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry[i] <= entry_next[i];
    end
  end

  // queue head
  assign wq_valid = entry_valid[0];
  assign wq_bank = entry[0].bank;
  assign wq_row = entry[0].row;
  assign wq_data = entry[0].data;
  assign wq_mask = entry[0].mask;

  // banks with a queued word, per slot
  always_comb begin
    slot_bank_pending = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (entry_valid[i]) begin
        slot_bank_pending[{entry[i].row[ROW_BITS-1], entry[i].bank}] = 1'b1;
      end
    end
  end

endmodule
