module read_sequencer
  import dint_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          read_frame_valid,
  input  logic                          read_frame_slot,
  input  logic [TAG_BITS-1:0]           read_frame_tag,
  input  logic [PROFILE_BITS-1:0]       read_frame_profile,
  input  logic                          read_frame_short,
  input  logic [1:0]                    stored_tag_valid,
  output logic                          read_frame_start,
  output logic                          read_frame_done,

  input  logic [1:0]                    table_valid,
  input  logic [2*TAG_BITS-1:0]         table_tag,
  output logic                          table_read_select,
  output logic [GROUP_BITS-1:0]         table_read_entry,
  input  logic [GROUP_BITS-1:0]         table_read_group,
  output logic                          reading_valid,
  output logic                          reading_table,

  output logic [PROFILE_BITS-1:0]       read_profile,
  input  logic                          rd_fmt_direct,
  input  logic [3:0]                    rd_fmt_order,
  input  logic                          rd_fmt_has_part2,
  input  logic [COLUMNS*POS_BITS-1:0]   rd_fmt_start1,
  input  logic [COLUMNS*POS_BITS-1:0]   rd_fmt_start2,
  input  logic [COLUMNS*BANK_BITS-1:0]  rd_fmt_skew1,
  input  logic [COLUMNS*BANK_BITS-1:0]  rd_fmt_skew2,

  input  logic [BANKS-1:0]              write_busy,
  input  logic [2*BANKS-1:0]            slot_bank_pending,
  output logic [BANKS-1:0]              read_request,
  output logic [ROW_BITS-1:0]           read_row,

  input  logic                          credit_return,
  output logic                          capture_valid,
  output logic [BANK_BITS-1:0]          capture_rotation,
  output logic [GROUP_BITS-1:0]         capture_index,
  output logic                          capture_first,
  output logic                          capture_last,

  output logic                          ev_table_wait
);

  localparam int CREDITS = OUTPUT_FIFO_DEPTH + 1;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int QUAD_BITS = WORD_INDEX_BITS - 2;
  localparam int BEATS_PER_GROUP = 9;

  // table choice for the presented frame
  logic                     natural_order;
  logic [1:0]               table_hit;
  logic                     table_found;
  logic                     chosen_table;
  logic                     active_valid;
  logic                     active_slot;
  logic                     frame_present;

  assign natural_order = (read_frame_tag[TAG_BITS-1:PROFILE_BITS] == '0);
  assign table_hit[0] = table_valid[0] && (table_tag[0 +: TAG_BITS] == read_frame_tag);
  assign table_hit[1] = table_valid[1] && (table_tag[TAG_BITS +: TAG_BITS] == read_frame_tag);
  assign table_found = natural_order || (|table_hit);
  assign chosen_table = !table_hit[0];

  // A slot that is still being read can stay visible here until its release,
  // so it is never taken a second time.
  assign frame_present = stored_tag_valid[read_frame_slot]
                      && !(active_valid && (read_frame_slot == active_slot));

  // frame walk state
  logic                     walk_running;
  logic                     walk_pending;
  logic                     walk_id;
  logic                     walk_slot;
  logic [TAG_BITS-1:0]      walk_tag;
  logic [PROFILE_BITS-1:0]  walk_profile;
  logic                     walk_short;
  logic                     walk_natural;
  logic                     walk_table;
  logic [GROUP_BITS-1:0]    walk_group;
  logic [3:0]               walk_beat;
  logic                     walk_first;
  logic                     walk_last;
  logic [GROUP_BITS-1:0]    last_group;
  logic                     walk_take;
  logic                     identity_match;
  logic                     flush;

  assign last_group = walk_short ? GROUP_BITS'(GROUPS_SHORT - 1) : GROUP_BITS'(GROUPS_LONG - 1);
  assign walk_first = (walk_group == '0) && (walk_beat == '0);
  assign walk_last = (walk_group == last_group) && (walk_beat == 4'(BEATS_PER_GROUP - 1));
  assign walk_take = !walk_running && frame_present && table_found;

  // The first beats are computed while the frame is still written. If the
  // frame behind them changes before its first beat leaves, they are dropped
  // and the walk starts again.
  assign identity_match = frame_present
                       && table_found
                       && (read_frame_slot == walk_slot)
                       && (read_frame_tag == walk_tag)
                       && (read_frame_profile == walk_profile)
                       && (read_frame_short == walk_short)
                       && (natural_order || (chosen_table == walk_table));
  assign flush = walk_pending && !identity_match;

  // pipeline stage registers
  logic                     group_valid;
  logic                     group_id;
  logic [GROUP_BITS-1:0]    group_stored;
  logic [3:0]               group_beat;
  logic [GROUP_BITS-1:0]    group_index;
  logic                     group_slot;
  logic [PROFILE_BITS-1:0]  group_profile;
  logic                     group_first;
  logic                     group_last;

  logic                     word_valid;
  logic                     word_id;
  logic [QUAD_BITS-1:0]     word_quad;
  logic [GROUP_BITS-1:0]    word_index;
  logic                     word_slot;
  logic [PROFILE_BITS-1:0]  word_profile;
  logic                     word_first;
  logic                     word_last;

  logic                     beat_valid;
  logic                     beat_id;
  logic [ROW_BITS-1:0]      beat_row;
  logic [BANKS-1:0]         beat_banks;
  logic [BANK_BITS-1:0]     beat_rotation;
  logic [GROUP_BITS-1:0]    beat_index;
  logic                     beat_first;
  logic                     beat_last;

  logic                     group_live;
  logic                     word_live;
  logic                     beat_live;
  logic                     advance;
  logic                     issue;

  assign group_live = group_valid && !(flush && (group_id == walk_id));
  assign word_live = word_valid && !(flush && (word_id == walk_id));
  assign beat_live = beat_valid && !(flush && (beat_id == walk_id));
  assign advance = !beat_live || issue;

  // walk counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_running <= 1'b0;
      walk_pending <= 1'b0;
      walk_id <= 1'b0;
      walk_group <= '0;
      walk_beat <= '0;
    end else if (flush) begin
      walk_running <= 1'b0;
      walk_pending <= 1'b0;
    end else if (walk_take) begin
      walk_running <= 1'b1;
      walk_pending <= 1'b1;
      walk_id <= !walk_id;
      walk_group <= '0;
      walk_beat <= '0;
    end else begin
      if (issue && beat_first) begin
        walk_pending <= 1'b0;
      end
      if (walk_running && advance) begin
        if (walk_last) begin
          walk_running <= 1'b0;
        end
        if (walk_beat == 4'(BEATS_PER_GROUP - 1)) begin
          walk_beat <= '0;
          walk_group <= walk_group + 1'b1;
        end else begin
          walk_beat <= walk_beat + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_slot <= 1'b0;
      walk_tag <= '0;
      walk_profile <= '0;
      walk_short <= 1'b0;
      walk_natural <= 1'b0;
      walk_table <= 1'b0;
    end else if (walk_take) begin
      walk_slot <= read_frame_slot;
      walk_tag <= read_frame_tag;
      walk_profile <= read_frame_profile;
      walk_short <= read_frame_short;
      walk_natural <= natural_order;
      walk_table <= chosen_table;
    end
  end

  // table lookup
  assign table_read_select = walk_table;
  assign table_read_entry = walk_group;
  assign reading_valid = walk_running && !walk_natural;
  assign reading_table = walk_table;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else if (advance) begin
      group_valid <= walk_running && !flush;
    end else begin
      group_valid <= group_live;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      group_id <= walk_id;
      group_stored <= walk_natural ? walk_group : table_read_group;
      group_beat <= walk_beat;
      group_index <= walk_group;
      group_slot <= walk_slot;
      group_profile <= walk_profile;
      group_first <= walk_first;
      group_last <= walk_last;
    end
  end

  // word index over four
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (advance) begin
      word_valid <= group_live;
    end else begin
      word_valid <= word_live;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      word_id <= group_id;
      word_quad <= {group_stored, 3'b000} + QUAD_BITS'(group_stored) + QUAD_BITS'(group_beat);
      word_index <= group_index;
      word_slot <= group_slot;
      word_profile <= group_profile;
      word_first <= group_first;
      word_last <= group_last;
    end
  end

  // segment of the row's first position
  logic [WORD_INDEX_BITS-1:0] row_word;
  logic [COLUMNS-1:0]         column_used;
  logic [COLUMNS:0]           reached1;
  logic [COLUMNS:0]           reached2;
  logic [BANK_BITS-1:0]       skew;
  logic [BANK_BITS-1:0]       rotation;
  logic [BANKS-1:0]           banks;

  assign read_profile = word_profile;
  assign row_word = {word_quad[QUAD_BITS-1:1], 3'b000};

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      logic [WORD_INDEX_BITS-1:0] start1_word;
      logic [WORD_INDEX_BITS-1:0] start2_word;
      logic                       start1_aligned;
      logic                       start2_aligned;

      start1_word = rd_fmt_start1[c*POS_BITS + 4 +: WORD_INDEX_BITS];
      start2_word = rd_fmt_start2[c*POS_BITS + 4 +: WORD_INDEX_BITS];
      start1_aligned = (rd_fmt_start1[c*POS_BITS +: 4] == 4'd0);
      start2_aligned = (rd_fmt_start2[c*POS_BITS +: 4] == 4'd0);
      column_used[c] = (4'(c) < rd_fmt_order);
      reached1[c] = column_used[c]
                 && ((row_word > start1_word) || ((row_word == start1_word) && start1_aligned));
      reached2[c] = column_used[c]
                 && rd_fmt_has_part2
                 && ((row_word > start2_word) || ((row_word == start2_word) && start2_aligned));
    end
    reached1[COLUMNS] = 1'b0;
    reached2[COLUMNS] = 1'b0;
  end

  // Segment starts rise in codeword order, so one column alone is the last reached.
  always_comb begin
    skew = '0;
    if (rd_fmt_direct) begin
      skew = rd_fmt_skew1[0 +: BANK_BITS];
    end else if (reached2[0]) begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (reached2[c] && !reached2[c+1]) begin
          skew = skew | rd_fmt_skew2[c*BANK_BITS +: BANK_BITS];
        end
      end
    end else begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (reached1[c] && !reached1[c+1]) begin
          skew = skew | rd_fmt_skew1[c*BANK_BITS +: BANK_BITS];
        end
      end
    end
  end

  assign rotation = skew + {word_quad[0], 2'b00};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [BANK_BITS-1:0] distance;
      distance = BANK_BITS'(b) - rotation;
      banks[b] = !distance[BANK_BITS-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (advance) begin
      beat_valid <= word_live;
    end else begin
      beat_valid <= beat_live;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      beat_id <= word_id;
      beat_row <= {word_slot, word_quad[QUAD_BITS-1:1]};
      beat_banks <= banks;
      beat_rotation <= rotation;
      beat_index <= word_index;
      beat_first <= word_first;
      beat_last <= word_last;
    end
  end

  // issue
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_free;
  logic [BANKS-1:0]       slot_pending;
  logic                   banks_free;
  logic                   frame_ready;

  assign slot_pending = beat_row[ROW_BITS-1] ? slot_bank_pending[BANKS +: BANKS] : slot_bank_pending[0 +: BANKS];
  assign banks_free = !(|(beat_banks & (write_busy | slot_pending)));
  assign frame_ready = !beat_first || (read_frame_valid && identity_match);
  assign credit_free = (credits != '0) || credit_return;
  assign issue = beat_valid && frame_ready && banks_free && credit_free;

  assign read_request = beat_banks & {BANKS{issue}};
  assign read_row = beat_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(CREDITS);
    end else if (issue && !credit_return) begin
      credits <= credits - 1'b1;
    end else if (!issue && credit_return) begin
      credits <= credits + 1'b1;
    end
  end

  // frame in the read phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      active_slot <= 1'b0;
    end else if (issue && beat_first) begin
      active_valid <= 1'b1;
      active_slot <= beat_row[ROW_BITS-1];
    end else if (read_frame_done) begin
      active_valid <= 1'b0;
    end
  end

  // beat description beside the reads
  logic                   command_valid;
  logic                   command_last;
  logic [BANK_BITS-1:0]   command_rotation;
  logic [GROUP_BITS-1:0]  command_index;
  logic                   command_first;
  logic                   sample_valid;
  logic [BANK_BITS-1:0]   sample_rotation;
  logic [GROUP_BITS-1:0]  sample_index;
  logic                   sample_first;
  logic                   sample_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_last <= 1'b0;
      sample_valid <= 1'b0;
      capture_valid <= 1'b0;
      read_frame_start <= 1'b0;
      read_frame_done <= 1'b0;
      ev_table_wait <= 1'b0;
    end else begin
      command_valid <= issue;
      command_last <= issue && beat_last;
      sample_valid <= command_valid;
      capture_valid <= sample_valid;
      read_frame_start <= issue && beat_first;
      read_frame_done <= command_last;
      ev_table_wait <= !walk_running && read_frame_valid && frame_present && !table_found;
    end
  end

  always_ff @(posedge clk) begin
    command_rotation <= beat_rotation;
    command_index <= beat_index;
    command_first <= beat_first;
    sample_rotation <= command_rotation;
    sample_index <= command_index;
    sample_first <= command_first;
    sample_last <= command_last;
    capture_rotation <= sample_rotation;
    capture_index <= sample_index;
    capture_first <= sample_first;
    capture_last <= sample_last;
  end

endmodule
