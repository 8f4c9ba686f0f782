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

  // queue entry {bank, row, mask, data}
  localparam int MASK_LOW = WORD_BITS;
  localparam int ROW_LOW = MASK_LOW + WORD_LLRS;
  localparam int BANK_LOW = ROW_LOW + ROW_BITS;
  localparam int SLOT_BIT = BANK_LOW - 1;
  localparam int ENTRY_BITS = BANK_LOW + BANK_BITS;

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

  logic [ENTRY_BITS-1:0] entry [QUEUE_DEPTH];
  logic [ENTRY_BITS-1:0] entry_next [QUEUE_DEPTH];
  logic [ENTRY_BITS-1:0] entry_after [QUEUE_DEPTH];
  logic [ENTRY_BITS-1:0] current_entry;
  logic [ENTRY_BITS-1:0] next_entry;
  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [QUEUE_DEPTH-1:0] entry_valid_next;
  logic [QUEUE_DEPTH-1:0] cancelled;
  logic [QUEUE_DEPTH-1:0] kept_hold;
  logic [QUEUE_DEPTH-1:0] kept_pop;
  logic [QUEUE_DEPTH-1:0] kept;
  logic [QUEUE_DEPTH-1:0] kept_before;
  logic [QUEUE_DEPTH-1:0] kept_before_two;
  logic [QUEUE_DEPTH-1:0] first_free;
  logic [QUEUE_DEPTH-1:0] second_free;
  logic pop;
  logic overflow;

  // lane for each word offset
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

  // offsets keep the cell's llr whichever word they belong to, so the data path does not wait
  // for the close decision
  always_comb begin
    for (int i = 0; i < WORD_LLRS; i++) begin
      word_data_next[LLR_BITS*i +: LLR_BITS] = hit[i] ? spread[i] : word_data[LLR_BITS*i +: LLR_BITS];
    end
    if (in_valid && in_close) begin
      word_mask_next = in_next_close ? '0 : to_next;
    end else begin
      word_mask_next = current_mask;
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
  assign current_entry = {in_bank, in_row, current_mask, current_data};
  assign next_entry = {in_next_bank, in_next_row, to_next, next_data};

  // cancelled entries are always the newest, so the kept entries stay at the front of the queue
  assign pop = wq_pop && entry_valid[0];

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
      entry_after[i] = entry[i+1];
    end
    entry_after[QUEUE_DEPTH-1] = entry[QUEUE_DEPTH-1];
  end

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      cancelled[i] = cancel && entry[i][SLOT_BIT] == cancel_slot;
      kept_hold[i] = entry_valid[i] && !cancelled[i];
    end
    kept_pop = {1'b0, kept_hold[QUEUE_DEPTH-1:1]};
    kept = pop ? kept_pop : kept_hold;
    kept_before = {kept[QUEUE_DEPTH-2:0], 1'b1};
    kept_before_two = {kept[QUEUE_DEPTH-3:0], 2'b11};
  end

  // free entries always load the closed words, so only the valid bits wait for the close
  // decision. A next word is never pushed alone, because it exists only when the current word
  // reaches offset 9.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      first_free[i] = !kept[i] && kept_before[i];
      second_free[i] = !kept_before[i] && kept_before_two[i];

      if (pop && kept_pop[i]) begin
        entry_next[i] = entry_after[i];
      end else if (!pop && kept_hold[i]) begin
        entry_next[i] = entry[i];
      end else if (first_free[i]) begin
        entry_next[i] = current_entry;
      end else begin
        entry_next[i] = next_entry;
      end

      entry_valid_next[i] = kept[i] || (push_current && first_free[i])
                            || (push_current && push_next && second_free[i]);
    end
  end

  // a word that finds the queue full is dropped and counted
  assign overflow = (push_current && kept[QUEUE_DEPTH-1])
                    || (push_current && push_next && kept[QUEUE_DEPTH-2]);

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
  assign wq_bank = entry[0][BANK_LOW +: BANK_BITS];
  assign wq_row = entry[0][ROW_LOW +: ROW_BITS];
  assign wq_data = entry[0][WORD_BITS-1:0];
  assign wq_mask = entry[0][MASK_LOW +: WORD_LLRS];

  // banks with a queued word, per slot
  always_comb begin
    slot_bank_pending = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (entry_valid[i]) begin
        slot_bank_pending[{entry[i][SLOT_BIT], entry[i][BANK_LOW +: BANK_BITS]}] = 1'b1;
      end
    end
  end

endmodule
