module format_table
  import dint_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,

  input  logic fmt_wr_valid,
  input  logic [6:0] fmt_wr_addr,
  input  logic [31:0] fmt_wr_data,
  input  logic [3:0] fmt_wr_strb,
  output logic fmt_wr_refused,
  input  logic [6:0] fmt_rd_addr,
  output logic [31:0] fmt_rd_data,

  input  logic [PROFILES-1:0] format_in_use,
  output logic [PROFILES-1:0] format_enabled,

  input  logic [PROFILE_BITS-1:0] write_profile,
  output logic wr_fmt_enable,
  output logic wr_fmt_direct,
  output logic wr_fmt_short,
  output logic [3:0] wr_fmt_order,
  output logic [3*COLUMNS-1:0] wr_fmt_lane_map,
  output logic [14:0] wr_fmt_rows1,
  output logic [9:0] wr_fmt_rows2,
  output logic [POS_BITS-1:0] wr_fmt_end1,
  output logic [BANK_BITS*COLUMNS-1:0] wr_fmt_skew1,
  output logic [BANK_BITS*COLUMNS-1:0] wr_fmt_skew2,
  output logic [(WORD_INDEX_BITS-3)*COLUMNS-1:0] wr_fmt_first_row,
  output logic [POS_BITS*COLUMNS-1:0] wr_fmt_start1,
  output logic [POS_BITS*COLUMNS-1:0] wr_fmt_start2,

  input  logic [PROFILE_BITS-1:0] start_profile,
  output logic start_fmt_direct,
  output logic [POS_BITS*COLUMNS-1:0] start_fmt_first,

  input  logic [PROFILE_BITS-1:0] read_profile,
  output logic rd_fmt_direct,
  output logic [3:0] rd_fmt_order,
  output logic rd_fmt_has_part2,
  output logic [POS_BITS*COLUMNS-1:0] rd_fmt_start1,
  output logic [POS_BITS*COLUMNS-1:0] rd_fmt_start2,
  output logic [BANK_BITS*COLUMNS-1:0] rd_fmt_skew1,
  output logic [BANK_BITS*COLUMNS-1:0] rd_fmt_skew2
);

  localparam logic [4:0] WORD_FORMAT = 5'd0;
  localparam logic [4:0] WORD_ROWS = 5'd1;
  localparam logic [4:0] WORD_END1 = 5'd2;
  localparam logic [4:0] WORD_SKEW1 = 5'd3;
  localparam logic [4:0] WORD_SKEW2 = 5'd4;
  localparam logic [1:0] BLOCK_FIRST = 2'd1;
  localparam logic [1:0] BLOCK_START1 = 2'd2;
  localparam logic [1:0] BLOCK_START2 = 2'd3;

  logic [PROFILES-1:0] enable;
  logic [PROFILES-1:0] direct;
  logic [PROFILES-1:0] short_frame;
  logic [3:0] order [PROFILES];
  logic [3*COLUMNS-1:0] lane_map [PROFILES];
  logic [14:0] rows1 [PROFILES];
  logic [9:0] rows2 [PROFILES];
  logic [POS_BITS-1:0] end1 [PROFILES];
  logic [BANK_BITS*COLUMNS-1:0] skew1 [PROFILES];
  logic [BANK_BITS*COLUMNS-1:0] skew2 [PROFILES];
  logic [POS_BITS-1:0] first [PROFILES][COLUMNS];
  logic [POS_BITS-1:0] start1 [PROFILES][COLUMNS];
  logic [POS_BITS-1:0] start2 [PROFILES][COLUMNS];

  logic [PROFILE_BITS-1:0] access_profile;
  logic [4:0] access_word;
  logic clears_enable;
  logic enables_wide_direct;
  logic write_accepted;
  logic [PROFILES-1:0] store_enable;
  logic [PROFILES-1:0] store_clock;

  // write decode and refusal
  assign access_profile = fmt_wr_addr[6:5];
  assign access_word = fmt_wr_addr[4:0];
  assign clears_enable = access_word == WORD_FORMAT && fmt_wr_strb[0] && !fmt_wr_data[0];

  // Direct mode above order 4 is refused as the format is enabled, because one combiner then
  // closes a word in under three cycles and its queue overflows. Enable, direct and order share
  // byte 0, so the written value is the one that counts.
  assign enables_wide_direct = access_word == WORD_FORMAT && fmt_wr_strb[0] && fmt_wr_data[0]
                               && fmt_wr_data[1] && fmt_wr_data[7:4] > 4'd4;

  // an enabled format takes only a FORMAT write that clears enable, and only while no stored
  // frame uses it
  assign fmt_wr_refused = fmt_wr_valid
                          && (enables_wide_direct
                              || (enable[access_profile] && (!clears_enable || format_in_use[access_profile])));

  assign write_accepted = fmt_wr_valid && !fmt_wr_refused;
  assign format_enabled = enable;

  // enable bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= '0;
    end else if (write_accepted && access_word == WORD_FORMAT && fmt_wr_strb[0]) begin
      enable[access_profile] <= fmt_wr_data[0];
    end
  end

  // format storage, one gated clock per format
  for (genvar p = 0; p < PROFILES; p++) begin : profile
    logic stored_direct;
    logic stored_short;
    logic [3:0] stored_order;
    logic [3*COLUMNS-1:0] stored_lane_map;
    logic [14:0] stored_rows1;
    logic [9:0] stored_rows2;
    logic [POS_BITS-1:0] stored_end1;
    logic [BANK_BITS*COLUMNS-1:0] stored_skew1;
    logic [BANK_BITS*COLUMNS-1:0] stored_skew2;

    assign store_enable[p] = write_accepted && access_profile == p;

    clock_gate store_gate (
      .clk(clk),
      .enable(store_enable[p]),
      .test_enable(scan_mode),
      .gated_clk(store_clock[p])
    );

    always_ff @(posedge store_clock[p]) begin
      case (access_word)
        WORD_FORMAT: begin
          if (fmt_wr_strb[0]) begin
            stored_direct <= fmt_wr_data[1];
            stored_short <= fmt_wr_data[2];
            stored_order <= fmt_wr_data[7:4];
          end
          if (fmt_wr_strb[1]) stored_lane_map[7:0] <= fmt_wr_data[15:8];
          if (fmt_wr_strb[2]) stored_lane_map[15:8] <= fmt_wr_data[23:16];
          if (fmt_wr_strb[3]) stored_lane_map[23:16] <= fmt_wr_data[31:24];
        end
        WORD_ROWS: begin
          if (fmt_wr_strb[0]) stored_rows1[7:0] <= fmt_wr_data[7:0];
          if (fmt_wr_strb[1]) stored_rows1[14:8] <= fmt_wr_data[14:8];
          if (fmt_wr_strb[2]) stored_rows2[7:0] <= fmt_wr_data[23:16];
          if (fmt_wr_strb[3]) stored_rows2[9:8] <= fmt_wr_data[25:24];
        end
        WORD_END1: begin
          if (fmt_wr_strb[0]) stored_end1[11:4] <= fmt_wr_data[7:0];
          if (fmt_wr_strb[1]) stored_end1[16:12] <= fmt_wr_data[12:8];
          if (fmt_wr_strb[2]) stored_end1[3:0] <= fmt_wr_data[19:16];
        end
        WORD_SKEW1: begin
          if (fmt_wr_strb[0]) stored_skew1[7:0] <= fmt_wr_data[7:0];
          if (fmt_wr_strb[1]) stored_skew1[15:8] <= fmt_wr_data[15:8];
          if (fmt_wr_strb[2]) stored_skew1[23:16] <= fmt_wr_data[23:16];
        end
        WORD_SKEW2: begin
          if (fmt_wr_strb[0]) stored_skew2[7:0] <= fmt_wr_data[7:0];
          if (fmt_wr_strb[1]) stored_skew2[15:8] <= fmt_wr_data[15:8];
          if (fmt_wr_strb[2]) stored_skew2[23:16] <= fmt_wr_data[23:16];
        end
        default: begin
        end
      endcase
    end

    assign direct[p] = stored_direct;
    assign short_frame[p] = stored_short;
    assign order[p] = stored_order;
    assign lane_map[p] = stored_lane_map;
    assign rows1[p] = stored_rows1;
    assign rows2[p] = stored_rows2;
    assign end1[p] = stored_end1;
    assign skew1[p] = stored_skew1;
    assign skew2[p] = stored_skew2;

    // column positions, stored as {word, offset}
    for (genvar c = 0; c < COLUMNS; c++) begin : column
      logic [POS_BITS-1:0] stored_first;
      logic [POS_BITS-1:0] stored_start1;
      logic [POS_BITS-1:0] stored_start2;

      always_ff @(posedge store_clock[p]) begin
        if (access_word == {BLOCK_FIRST, 3'(c)}) begin
          if (fmt_wr_strb[0]) stored_first[11:4] <= fmt_wr_data[7:0];
          if (fmt_wr_strb[1]) stored_first[16:12] <= fmt_wr_data[12:8];
          if (fmt_wr_strb[2]) stored_first[3:0] <= fmt_wr_data[19:16];
        end
        if (access_word == {BLOCK_START1, 3'(c)}) begin
          if (fmt_wr_strb[0]) stored_start1[11:4] <= fmt_wr_data[7:0];
          if (fmt_wr_strb[1]) stored_start1[16:12] <= fmt_wr_data[12:8];
          if (fmt_wr_strb[2]) stored_start1[3:0] <= fmt_wr_data[19:16];
        end
        if (access_word == {BLOCK_START2, 3'(c)}) begin
          if (fmt_wr_strb[0]) stored_start2[11:4] <= fmt_wr_data[7:0];
          if (fmt_wr_strb[1]) stored_start2[16:12] <= fmt_wr_data[12:8];
          if (fmt_wr_strb[2]) stored_start2[3:0] <= fmt_wr_data[19:16];
        end
      end

      assign first[p][c] = stored_first;
      assign start1[p][c] = stored_start1;
      assign start2[p][c] = stored_start2;
    end
  end

  // register read back
  logic [PROFILE_BITS-1:0] readback_profile;
  logic [2:0] readback_column;
  logic [POS_BITS-1:0] readback_position;

  assign readback_profile = fmt_rd_addr[6:5];
  assign readback_column = fmt_rd_addr[2:0];

  always_comb begin
    case (fmt_rd_addr[4:3])
      BLOCK_FIRST: readback_position = first[readback_profile][readback_column];
      BLOCK_START1: readback_position = start1[readback_profile][readback_column];
      default: readback_position = start2[readback_profile][readback_column];
    endcase
  end

  always_comb begin
    fmt_rd_data = '0;
    if (fmt_rd_addr[4:3] != 2'd0) begin
      fmt_rd_data[12:0] = readback_position[16:4];
      fmt_rd_data[19:16] = readback_position[3:0];
    end else begin
      case (fmt_rd_addr[4:0])
        WORD_FORMAT: begin
          fmt_rd_data[0] = enable[readback_profile];
          fmt_rd_data[1] = direct[readback_profile];
          fmt_rd_data[2] = short_frame[readback_profile];
          fmt_rd_data[7:4] = order[readback_profile];
          fmt_rd_data[31:8] = lane_map[readback_profile];
        end
        WORD_ROWS: begin
          fmt_rd_data[14:0] = rows1[readback_profile];
          fmt_rd_data[25:16] = rows2[readback_profile];
        end
        WORD_END1: begin
          fmt_rd_data[12:0] = end1[readback_profile][16:4];
          fmt_rd_data[19:16] = end1[readback_profile][3:0];
        end
        WORD_SKEW1: fmt_rd_data[23:0] = skew1[readback_profile];
        WORD_SKEW2: fmt_rd_data[23:0] = skew2[readback_profile];
        default: begin
        end
      endcase
    end
  end

  // writer view
  assign wr_fmt_enable = enable[write_profile];
  assign wr_fmt_direct = direct[write_profile];
  assign wr_fmt_short = short_frame[write_profile];
  assign wr_fmt_order = order[write_profile];
  assign wr_fmt_lane_map = lane_map[write_profile];
  assign wr_fmt_rows1 = rows1[write_profile];
  assign wr_fmt_rows2 = rows2[write_profile];
  assign wr_fmt_end1 = end1[write_profile];
  assign wr_fmt_skew1 = skew1[write_profile];
  assign wr_fmt_skew2 = skew2[write_profile];

  // start view, for the position registers ahead of a frame's first cell
  assign start_fmt_direct = direct[start_profile];

  // reader view
  assign rd_fmt_direct = direct[read_profile];
  assign rd_fmt_order = order[read_profile];
  assign rd_fmt_has_part2 = rows2[read_profile] != '0;
  assign rd_fmt_skew1 = skew1[read_profile];
  assign rd_fmt_skew2 = skew2[read_profile];

  for (genvar c = 0; c < COLUMNS; c++) begin : view
    assign wr_fmt_first_row[(WORD_INDEX_BITS-3)*c +: WORD_INDEX_BITS-3] = first[write_profile][c][POS_BITS-1:7];
    assign start_fmt_first[POS_BITS*c +: POS_BITS] = first[start_profile][c];
    assign wr_fmt_start1[POS_BITS*c +: POS_BITS] = start1[write_profile][c];
    assign wr_fmt_start2[POS_BITS*c +: POS_BITS] = start2[write_profile][c];
    assign rd_fmt_start1[POS_BITS*c +: POS_BITS] = start1[read_profile][c];
    assign rd_fmt_start2[POS_BITS*c +: POS_BITS] = start2[read_profile][c];
  end

endmodule
