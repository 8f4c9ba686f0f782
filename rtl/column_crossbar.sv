module column_crossbar
  import dint_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic cell_write,
  input  logic cell_frame_start,
  input  logic cell_part2,
  input  logic cell_last_part1,
  input  logic cell_last,
  input  logic [LLR_BITS*LANES-1:0] cell_data,
  input  logic cell_slot,
  input  logic cell_abort,
  input  logic next_start,
  input  logic start_fmt_direct,
  input  logic [POS_BITS*COLUMNS-1:0] start_fmt_first,

  input  logic wr_fmt_direct,
  input  logic wr_fmt_short,
  input  logic [3:0] wr_fmt_order,
  input  logic [3*COLUMNS-1:0] wr_fmt_lane_map,
  input  logic [POS_BITS-1:0] wr_fmt_end1,
  input  logic [BANK_BITS*COLUMNS-1:0] wr_fmt_skew1,
  input  logic [BANK_BITS*COLUMNS-1:0] wr_fmt_skew2,
  input  logic [(WORD_INDEX_BITS-3)*COLUMNS-1:0] wr_fmt_first_row,
  input  logic [POS_BITS*COLUMNS-1:0] wr_fmt_start1,
  input  logic [POS_BITS*COLUMNS-1:0] wr_fmt_start2,

  output logic [COLUMNS-1:0] wq_valid,
  output logic [BANK_BITS*COLUMNS-1:0] wq_bank,
  output logic [ROW_BITS*COLUMNS-1:0] wq_row,
  output logic [WORD_BITS*COLUMNS-1:0] wq_data,
  output logic [WORD_LLRS*COLUMNS-1:0] wq_mask,
  input  logic [COLUMNS-1:0] wq_pop,

  output logic [2*BANKS-1:0] slot_bank_pending,
  output logic ev_queue_overflow
);

  localparam logic [WORD_INDEX_BITS-1:0] LONG_WORDS = WORD_INDEX_BITS'(64800 / WORD_LLRS);
  localparam logic [WORD_INDEX_BITS-1:0] SHORT_WORDS = WORD_INDEX_BITS'(16200 / WORD_LLRS);

  logic [WORD_INDEX_BITS-1:0] frame_words;
  logic [BANK_BITS-1:0] last_skew1;
  logic [2*BANKS-1:0] pending [COLUMNS];
  logic [COLUMNS-1:0] overflow;

  assign frame_words = wr_fmt_short ? SHORT_WORDS : LONG_WORDS;
  assign last_skew1 = wr_fmt_skew1[BANK_BITS*(3'(wr_fmt_order - 4'd1)) +: BANK_BITS];

  for (genvar c = 0; c < COLUMNS; c++) begin : column
    localparam int LANE_INPUTS = c == 0 ? LANES : 1;
    localparam int PREVIOUS = c == 0 ? 0 : c - 1;

    logic [POS_BITS-1:0] position;
    logic [BANK_BITS-1:0] row_skew;

    logic [WORD_INDEX_BITS-4:0] first_row;
    logic [POS_BITS-1:0] start1;
    logic [POS_BITS-1:0] start2;
    logic [POS_BITS-1:0] next_start1;
    logic last_column;
    logic [BANK_BITS-1:0] skew1;
    logic [BANK_BITS-1:0] skew2;
    logic [BANK_BITS-1:0] previous_skew1;
    logic [BANK_BITS-1:0] previous_skew2;
    logic [BANK_BITS-1:0] first_skew;
    logic [BANK_BITS-1:0] start1_skew;
    logic [BANK_BITS-1:0] start2_skew;

    logic direct_column;
    logic active;
    logic [POS_BITS-1:0] current;
    logic [BANK_BITS-1:0] current_skew;
    logic [WORD_INDEX_BITS-1:0] word;
    logic [3:0] offset;
    logic [WORD_INDEX_BITS-1:0] following_word;
    logic [POS_BITS-1:0] step;
    logic step_row_start;
    logic [4:0] offset_sum;
    logic direct_carry;
    logic [POS_BITS-1:0] direct_step;
    logic segment_last;

    logic [LLR_BITS-1:0] lane_llr;
    logic [LLR_BITS*LANE_INPUTS-1:0] llrs;
    logic [3:0] count;
    logic close;
    logic next_close;
    logic [BANK_BITS-1:0] bank;
    logic [BANK_BITS-1:0] next_bank;
    logic [BANK_BITS-1:0] direct_skew;

    // format fields of this column
    assign first_row = wr_fmt_first_row[(WORD_INDEX_BITS-3)*c +: WORD_INDEX_BITS-3];
    assign start1 = wr_fmt_start1[POS_BITS*c +: POS_BITS];
    assign start2 = wr_fmt_start2[POS_BITS*c +: POS_BITS];
    assign skew1 = wr_fmt_skew1[BANK_BITS*c +: BANK_BITS];
    assign skew2 = wr_fmt_skew2[BANK_BITS*c +: BANK_BITS];
    assign direct_skew = wr_fmt_skew1[BANK_BITS-1:0];

    if (c + 1 < COLUMNS) begin : next_segment
      assign next_start1 = wr_fmt_start1[POS_BITS*(c+1) +: POS_BITS];
      assign last_column = c + 1 >= int'(wr_fmt_order);
    end else begin : last_segment
      assign next_start1 = wr_fmt_end1;
      assign last_column = 1'b1;
    end

    // a row that holds a segment start begins in the previous segment unless the start is row
    // aligned. Every segment must be longer than one row (80 positions).
    assign previous_skew1 = wr_fmt_skew1[BANK_BITS*PREVIOUS +: BANK_BITS];
    assign previous_skew2 = c == 0 ? last_skew1 : wr_fmt_skew2[BANK_BITS*PREVIOUS +: BANK_BITS];
    assign start1_skew = start1[6:0] == '0 ? skew1 : previous_skew1;
    assign start2_skew = start2[6:0] == '0 ? skew2 : previous_skew2;
    assign first_skew = first_row == start1[16:7] ? start1_skew : skew1;

    // current position
    assign direct_column = wr_fmt_direct && c == 0;
    assign active = cell_write && (wr_fmt_direct ? c == 0 : c < int'(wr_fmt_order));

    // the position register already holds the first position when a frame starts
    always_comb begin
      current = position;
      if (!cell_frame_start) begin
        current_skew = row_skew;
      end else if (direct_column) begin
        current_skew = direct_skew;
      end else begin
        current_skew = first_skew;
      end
    end

    assign word = current[POS_BITS-1:4];
    assign offset = current[3:0];
    assign following_word = word + 1'b1;

    // one position on, or the order's count of positions on in direct mode
    assign step = offset == 4'd9 ? {following_word, 4'd0} : {word, offset + 4'd1};
    assign step_row_start = step[6:0] == '0;
    assign offset_sum = {1'b0, offset} + {1'b0, wr_fmt_order};
    assign direct_carry = offset_sum >= 5'd10;
    assign direct_step = direct_carry ? {following_word, 4'(offset_sum - 5'd10)} : {word, offset_sum[3:0]};
    // both segment ends are compared, so the order only picks a result
    assign segment_last = !cell_part2 && (last_column ? step == wr_fmt_end1 : step == next_start1);

    // lanes into the combiner
    assign lane_llr = cell_data[LLR_BITS*wr_fmt_lane_map[3*c +: 3] +: LLR_BITS];

    if (c == 0) begin : direct_lanes
      assign llrs = wr_fmt_direct ? cell_data : {{(LLR_BITS*(LANES-1)){1'b0}}, lane_llr};
      assign count = wr_fmt_direct ? wr_fmt_order : 4'd1;
    end else begin : single_lane
      assign llrs = lane_llr;
      assign count = 4'd1;
    end

    // word close and destination
    always_comb begin
      if (wr_fmt_direct) begin
        close = direct_carry || cell_last;
        next_close = cell_last;
      end else begin
        close = offset == 4'd9 || segment_last || cell_last_part1 || cell_last;
        next_close = 1'b0;
      end
    end

    assign bank = word[BANK_BITS-1:0] + current_skew;
    assign next_bank = following_word[BANK_BITS-1:0] + direct_skew;

    word_combiner #(
      .LANE_INPUTS(LANE_INPUTS)
    ) combiner (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(active),
      .in_llrs(llrs),
      .in_count(count),
      .in_offset(offset),
      .in_drop(word >= frame_words),
      .in_close(close),
      .in_bank(bank),
      .in_row({cell_slot, word[WORD_INDEX_BITS-1:3]}),
      .in_next_drop(following_word >= frame_words),
      .in_next_close(next_close),
      .in_next_bank(next_bank),
      .in_next_row({cell_slot, following_word[WORD_INDEX_BITS-1:3]}),
      .cancel(cell_abort),
      .cancel_slot(cell_slot),
      .wq_valid(wq_valid[c]),
      .wq_bank(wq_bank[BANK_BITS*c +: BANK_BITS]),
      .wq_row(wq_row[ROW_BITS*c +: ROW_BITS]),
      .wq_data(wq_data[WORD_BITS*c +: WORD_BITS]),
      .wq_mask(wq_mask[WORD_LLRS*c +: WORD_LLRS]),
      .wq_pop(wq_pop[c]),
      .slot_bank_pending(pending[c]),
      .queue_overflow(overflow[c])
    );

    // next position: frame start, part-2 jump, wrap at the segment end, or step. A frame start
    // takes the position register from the cell that precedes it, because that cell either ends
    // its frame or is discarded with it.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        position <= '0;
        row_skew <= '0;
      end else if (next_start) begin
        position <= start_fmt_direct ? '0 : start_fmt_first[POS_BITS*c +: POS_BITS];
      end else if (active) begin
        if (direct_column) begin
          position <= direct_step;
          row_skew <= direct_skew;
        end else if (cell_last_part1) begin
          position <= start2;
          row_skew <= start2_skew;
        end else if (segment_last) begin
          position <= start1;
          row_skew <= start1_skew;
        end else begin
          position <= step;
          if (step_row_start) begin
            row_skew <= cell_part2 ? skew2 : skew1;
          end else begin
            row_skew <= current_skew;
          end
        end
      end
    end
  end

  // pending banks and overflow of all combiners
  always_comb begin
    slot_bank_pending = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      slot_bank_pending = slot_bank_pending | pending[c];
    end
  end

  assign ev_queue_overflow = |overflow;

endmodule
