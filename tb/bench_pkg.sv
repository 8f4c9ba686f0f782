`timescale 1ns / 1ps

package bench_pkg;

  `include "formats.svh"

  // register addresses
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_TDI_ROWS = 12'h00C;
  localparam logic [11:0] ADDRESS_TDI_BASE = 12'h010;
  localparam logic [11:0] ADDRESS_TDI_RING = 12'h014;
  localparam logic [11:0] ADDRESS_TABLE_TAGS = 12'h018;
  localparam logic [11:0] ADDRESS_FRAMES_DELIVERED = 12'h040;
  localparam logic [11:0] ADDRESS_DROP_NO_SLOT = 12'h044;
  localparam logic [11:0] ADDRESS_DROP_FORMAT = 12'h048;
  localparam logic [11:0] ADDRESS_TRUNCATED = 12'h04C;
  localparam logic [11:0] ADDRESS_STRAY_CELLS = 12'h050;
  localparam logic [11:0] ADDRESS_BAD_FRAMES = 12'h054;
  localparam logic [11:0] ADDRESS_QUEUE_OVERFLOW = 12'h058;
  localparam logic [11:0] ADDRESS_TDI_CELLS_LOST = 12'h05C;
  localparam logic [11:0] ADDRESS_TDI_SYNC_DROPS = 12'h060;
  localparam logic [11:0] ADDRESS_TDI_SYNC_ERRORS = 12'h064;
  localparam logic [11:0] ADDRESS_TDI_READ_ERRORS = 12'h068;
  localparam logic [11:0] ADDRESS_TDI_INVALID_SLOTS = 12'h06C;
  localparam logic [11:0] ADDRESS_TABLE_WAIT_CYCLES = 12'h070;
  localparam logic [11:0] ADDRESS_FORMAT_BASE = 12'h200;
  localparam logic [11:0] ADDRESS_TABLE_BASE = 12'h800;
  localparam int TAG_ENTRY = 192;
  localparam logic [31:0] ID_VALUE = 32'h44494E54;

  // response codes
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // format register words
  localparam int WORD_FORMAT = 0;
  localparam int WORD_ROWS = 1;
  localparam int WORD_END1 = 2;
  localparam int WORD_SKEW1 = 3;
  localparam int WORD_SKEW2 = 4;
  localparam int WORD_FIRST = 8;
  localparam int WORD_START1 = 16;
  localparam int WORD_START2 = 24;

  // frame states in the scoreboard
  localparam int REQUIRED = 0;
  localparam int OPTIONAL = 1;
  localparam int ABSENT = 2;
  localparam int PENDING = 3;

  localparam int GROUP_LLRS = 360;
  localparam int BEAT_LLRS = 40;
  localparam int BEATS_PER_GROUP = 9;
  localparam real DRIVE_DELAY = 1.0;

  // direct formats of the bench
  localparam int DIRECT_FORMATS = 4;
  localparam int ALL_FORMATS = FORMAT_COUNT + DIRECT_FORMATS + 4;
  localparam int CUT_SHORT_ORDER8 = FORMAT_COUNT + DIRECT_FORMATS;
  localparam int JOIN_SHORT_ORDER2 = FORMAT_COUNT + DIRECT_FORMATS + 1;
  localparam int CUT_SHORT_ORDER4 = FORMAT_COUNT + DIRECT_FORMATS + 2;
  localparam int JOIN_SHORT_ORDER8 = FORMAT_COUNT + DIRECT_FORMATS + 3;
  localparam int DIRECT_LONG_ORDER3 = FORMAT_COUNT;
  localparam int DIRECT_LONG_ORDER4 = FORMAT_COUNT + 1;
  localparam int DIRECT_SHORT_ORDER3 = FORMAT_COUNT + 2;
  localparam int DIRECT_SHORT_ORDER4 = FORMAT_COUNT + 3;

  typedef struct {
    int order;
    int length;
    int rows1;
    int rows2;
    int cells;
    bit direct;
    bit is_short;
    int lane[8];
    int first[8];
    int start1[8];
    int end1;
    int segment_end[8];
    int start2[8];
    int skew1[8];
    int skew2[8];
  } layout_t;

  typedef struct {
    int number;
    int format;
    int tag;
    int groups;
    int cells;
    int state;
    bit through_tdi;
    longint first_original;
    longint low_arrival;
    longint high_arrival;
    longint first_cell_edge;
    longint last_cell_edge;
    longint first_valid_edge;
    longint last_beat_edge;
    longint ready_low_edge;
    bit sent;
    bit delivered;
  } frame_t;

  typedef struct {
    bit do_write;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0] strobe;
    bit do_read;
    logic [11:0] read_address;
    bit check;
    logic [1:0] expected_write_response;
    logic [1:0] expected_read_response;
    bit check_value;
    logic [31:0] expected_value;
    logic [31:0] mask;
  } request_t;

  // run state
  int errors;
  int errors_before_part;
  longint core_edge;
  string test_name;
  layout_t layouts[ALL_FORMATS];
  logic [31:0] format_words[ALL_FORMATS][32];
  string format_names[ALL_FORMATS];
  frame_t frames[$];
  int next_frame_number;
  int delivered_count;
  int delivered_since_reset;
  int group_tables;
  logic [7:0] tag_table[128][180];
  bit tag_natural[128];

  // time deinterleaver reference state
  int tdi_rows;
  int tdi_ring_log2;
  logic [31:0] tdi_base;
  longint arrival_count;
  logic [56:0] arrival_slot[longint];
  bit arrival_marker[longint];
  bit arrival_fast[longint];
  int original_frame[longint];
  longint original_next;
  longint epoch_reset_arrival;
  real epoch_start_time;
  longint epoch_first_arrival;
  longint epoch_next_slot;
  bit epoch_core_reset;
  longint old_first_arrival;
  longint old_next_slot;
  bit losses_allowed;
  longint losses_allowed_before = -1;
  int lost_slots;
  int read_error_slots;
  int write_error_slots;
  int epoch_count;

  function automatic void fail(input string message);

    errors++;
    if (errors - errors_before_part <= 40) begin
      $display("ERROR at %0.1f ns, core edge %0d: %s", $realtime, core_edge, message);
    end
  endfunction

  function automatic void note(input string message);

    $display("NOTE at %0.1f ns: %s", $realtime, message);
  endfunction

  // position encodings
  function automatic int position_of(input logic [31:0] value);
    return int'(value[12:0]) * 10 + int'(value[19:16]);
  endfunction

  function automatic logic [31:0] encode_position(input int position);
    logic [31:0] value;
    value = '0;
    value[12:0] = 13'(position / 10);
    value[19:16] = 4'(position % 10);
    return value;
  endfunction

  // values carried by the frames
  function automatic logic [31:0] mix(input logic [31:0] seed);
    logic [31:0] x;
    x = seed;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [5:0] llr_value(input int number, input int position);
    logic [31:0] x;
    x = mix(32'(position) ^ mix(32'(number) * 32'h9E3779B9 + 32'h632BE5AB));
    return x[5:0];
  endfunction

  function automatic logic [47:0] noise(input int number, input longint index);
    logic [31:0] low;
    logic [31:0] high;
    low = mix(32'(index) ^ mix(32'(number) + 32'h5851F42D));
    high = mix(low ^ 32'h2545F491);
    return {high[15:0], low};
  endfunction

  // decoded format list
  // Loop bounds are held in variables so that the generated format functions are not unrolled.
  int format_count = FORMAT_COUNT;
  int format_word_count = 32;
  int columns = 8;

  function automatic void decode_layouts();

    for (int f = 0; f < format_count; f++) begin
      layout_t layout;
      logic [23:0] lane_map;
      logic [23:0] skew1;
      logic [23:0] skew2;
      layout.order = format_order(f);
      layout.length = format_length(f);
      layout.rows1 = format_rows1(f);
      layout.rows2 = format_rows2(f);
      layout.cells = format_cells(f);
      layout.direct = format_direct(f);
      layout.is_short = format_short(f);
      layout.end1 = position_of(format_end1(f));
      lane_map = format_lane_map(f);
      skew1 = format_skew1(f);
      skew2 = format_skew2(f);
      for (int c = 0; c < columns; c++) begin
        layout.lane[c] = int'(lane_map[3*c +: 3]);
        layout.first[c] = position_of(format_first(f, c));
        layout.start1[c] = position_of(format_start1(f, c));
        layout.start2[c] = position_of(format_start2(f, c));
        layout.skew1[c] = int'(skew1[3*c +: 3]);
        layout.skew2[c] = int'(skew2[3*c +: 3]);
      end
      for (int c = 0; c < 8; c++) begin
        layout.segment_end[c] = (c == layout.order - 1) ? layout.end1 : layout.start1[c + 1];
      end
      if (layout.rows1 + layout.rows2 != layout.cells) begin
        fail($sformatf("format %0d: rows do not add up to the cell count", f));
      end
      layouts[f] = layout;
      format_names[f] = format_name(f);
      for (int word = 0; word < format_word_count; word++) begin
        format_words[f][word] = format_register(f, word);
      end
    end
    add_direct_format(DIRECT_LONG_ORDER3, 3, 1'b0, 5);
    add_direct_format(DIRECT_LONG_ORDER4, 4, 1'b0, 2);
    add_direct_format(DIRECT_SHORT_ORDER3, 3, 1'b1, 7);
    add_direct_format(DIRECT_SHORT_ORDER4, 4, 1'b1, 0);
    add_cut_formats();
  endfunction

  // whole word of a segment in one bank
  function automatic int word_in_segment(input int start, input int segment_end, input int phase);
    int word;
    word = (start + 9) / 10;
    while (word % 8 != phase || 10 * word + 9 >= segment_end) begin
      word++;
    end
    return word;
  endfunction

  // Every column of the cut layout closes its first word in bank 0 at the tenth cell, so the words
  // wait for the bank, and column 3 closes word W. The joining layout writes position 10W + 9 from
  // another column with its first cell, which a late write of the cut word W would overwrite.
  function automatic void add_cut_formats();
    int first[8];
    int word;
    for (int c = 0; c < 8; c++) begin
      first[c] = 10 * word_in_segment(2025 * c, 2025 * (c + 1), 0);
    end
    add_column_format(CUT_SHORT_ORDER8, 8, first);
    word = first[3] / 10;
    first[0] = 10 * word + 9;
    first[1] = 8100;
    add_column_format(JOIN_SHORT_ORDER2, 2, first);
    for (int c = 0; c < 4; c++) begin
      first[c] = 10 * word_in_segment(4050 * c, 4050 * (c + 1), 0);
    end
    word = first[3] / 10;
    add_column_format(CUT_SHORT_ORDER4, 4, first);
    for (int c = 0; c < 8; c++) begin
      first[c] = 2025 * c;
    end
    first[6] = 10 * word + 9;
    add_column_format(JOIN_SHORT_ORDER8, 8, first);
  endfunction

  // short layout without skew
  function automatic void add_column_format(input int index, input int order, input int first[8]);
    layout_t layout;
    logic [23:0] lane_map;
    layout.order = order;
    layout.length = 16200;
    layout.rows1 = 16200 / order;
    layout.rows2 = 0;
    layout.cells = layout.rows1;
    layout.direct = 1'b0;
    layout.is_short = 1'b1;
    layout.end1 = 16200;
    lane_map = '0;
    for (int c = 0; c < 8; c++) begin
      layout.lane[c] = c;
      layout.start1[c] = c < order ? c * layout.rows1 : 0;
      layout.first[c] = c < order ? first[c] : 0;
      layout.start2[c] = 0;
      layout.skew1[c] = 0;
      layout.skew2[c] = 0;
      lane_map[3*c +: 3] = 3'(c);
    end
    for (int c = 0; c < 8; c++) begin
      layout.segment_end[c] = (c == order - 1) ? layout.end1 : layout.start1[c + 1];
    end
    layouts[index] = layout;
    format_names[index] = $sformatf("cut_pair_short_order%0d", order);
    for (int word = 0; word < 32; word++) begin
      format_words[index][word] = 32'h0;
    end
    format_words[index][WORD_FORMAT] = {lane_map, 4'(order), 1'b0, 1'b1, 1'b0, 1'b1};
    format_words[index][WORD_ROWS] = 32'(layout.rows1);
    format_words[index][WORD_END1] = encode_position(layout.end1);
    for (int c = 0; c < order; c++) begin
      format_words[index][WORD_FIRST + c] = encode_position(layout.first[c]);
      format_words[index][WORD_START1 + c] = encode_position(layout.start1[c]);
    end
  endfunction

  // direct format registers
  function automatic void add_direct_format(input int index, input int order, input bit is_short, input int skew);
    layout_t layout;
    logic [23:0] lane_map;
    layout.order = order;
    layout.length = is_short ? 16200 : 64800;
    layout.rows1 = (layout.length + order - 1) / order;
    layout.rows2 = 0;
    layout.cells = layout.rows1;
    layout.direct = 1'b1;
    layout.is_short = is_short;
    layout.end1 = order * layout.rows1;
    lane_map = '0;
    for (int c = 0; c < 8; c++) begin
      layout.lane[c] = c;
      layout.first[c] = 0;
      layout.start1[c] = 0;
      layout.start2[c] = 0;
      layout.skew1[c] = c == 0 ? skew : 0;
      layout.skew2[c] = 0;
      layout.segment_end[c] = 0;
      lane_map[3*c +: 3] = 3'(c);
    end
    layouts[index] = layout;
    format_names[index] = $sformatf("direct_long_order%0d", order);
    if (is_short) begin
      format_names[index] = $sformatf("direct_short_order%0d", order);
    end
    for (int word = 0; word < 32; word++) begin
      format_words[index][word] = 32'h0;
    end
    format_words[index][WORD_FORMAT] = {lane_map, 4'(order), 1'b0, is_short, 1'b1, 1'b1};
    format_words[index][WORD_ROWS] = 32'(layout.rows1);
    format_words[index][WORD_END1] = encode_position(layout.end1);
    format_words[index][WORD_SKEW1] = 32'(skew);
  endfunction

  // bank of a stored word
  function automatic int word_bank(input int format, input int word);
    layout_t layout;
    int row_position;
    int skew;
    layout = layouts[format];
    row_position = (word / 8) * 80;
    skew = layout.skew1[0];
    if (!layout.direct) begin
      for (int c = 0; c < layout.order; c++) begin
        if (layout.start1[c] <= row_position) begin
          skew = layout.skew1[c];
        end
      end
      for (int c = 0; c < layout.order; c++) begin
        if (layout.rows2 > 0 && layout.start2[c] <= row_position) begin
          skew = layout.skew2[c];
        end
      end
    end
    return (word % 8 + skew) % 8;
  endfunction

  // transmitted cell t
  function automatic logic [47:0] cell_data(input int format, input int number, input int t);
    layout_t layout;
    logic [47:0] data;
    int position;
    layout = layouts[format];
    data = noise(number, longint'(t));
    if (layout.direct) begin
      for (int j = 0; j < layout.order; j++) begin
        position = layout.order * t + j;
        if (position < layout.length) begin
          data[6*j +: 6] = llr_value(number, position);
        end
      end
    end else begin
      for (int c = 0; c < layout.order; c++) begin
        if (t < layout.rows1) begin
          int segment_length;
          segment_length = layout.segment_end[c] - layout.start1[c];
          position = layout.start1[c] + (layout.first[c] - layout.start1[c] + t) % segment_length;
        end else begin
          position = layout.start2[c] + (t - layout.rows1);
        end
        if (position < layout.length) begin
          data[6*layout.lane[c] +: 6] = llr_value(number, position);
        end
      end
    end
    return data;
  endfunction

  // expected east beat
  function automatic logic [239:0] beat_data(input int number, input int stored_group, input int beat);
    logic [239:0] data;
    int base;
    base = GROUP_LLRS * stored_group + BEAT_LLRS * beat;
    for (int i = 0; i < BEAT_LLRS; i++) begin
      data[6*i +: 6] = llr_value(number, base + i);
    end
    return data;
  endfunction

  function automatic int stored_group(input int tag, input int group);
    if (tag_natural[tag]) begin
      return group;
    end
    return int'(tag_table[tag][group]);
  endfunction

  // table of each tag
  function automatic void define_table(input int tag, input int groups, input int seed);
    int order[$];
    for (int k = 0; k < 180; k++) begin
      order.push_back(k < groups ? k : 0);
    end
    for (int k = groups - 1; k > 0; k--) begin
      logic [31:0] random;
      int j;
      int swap;
      random = mix(32'(seed) * 32'h01000193 + 32'(k));
      j = int'(random % 32'(k + 1));
      swap = order[k];
      order[k] = order[j];
      order[j] = swap;
    end
    for (int k = 0; k < 180; k++) begin
      tag_table[tag][k] = 8'(order[k]);
    end
    tag_natural[tag] = 1'b0;
  endfunction

  // table whose output group 0 is a given stored group
  function automatic void define_table_starting(input int tag, input int groups, input int seed, input int first);
    logic [7:0] swap;
    define_table(tag, groups, seed);
    for (int k = 0; k < groups; k++) begin
      if (int'(tag_table[tag][k]) == first) begin
        swap = tag_table[tag][0];
        tag_table[tag][0] = tag_table[tag][k];
        tag_table[tag][k] = swap;
      end
    end
  endfunction

  function automatic void define_identity(input int tag);
    for (int k = 0; k < 180; k++) begin
      tag_table[tag][k] = 8'(k);
    end
    tag_natural[tag] = 1'b0;
  endfunction

  function automatic int make_tag(input int rate, input int profile);
    return (rate << 2) | profile;
  endfunction

  // frame records
  function automatic int new_frame(input int format, input int tag);
    frame_t frame;
    frame.number = next_frame_number;
    next_frame_number++;
    frame.format = format;
    frame.tag = tag;
    frame.groups = layouts[format].is_short ? 45 : 180;
    frame.cells = layouts[format].cells;
    frame.state = REQUIRED;
    frame.through_tdi = 1'b0;
    frame.first_original = -1;
    frame.low_arrival = -1;
    frame.high_arrival = -1;
    frame.first_cell_edge = -1;
    frame.last_cell_edge = -1;
    frame.first_valid_edge = -1;
    frame.last_beat_edge = -1;
    frame.ready_low_edge = -1;
    frame.sent = 1'b0;
    frame.delivered = 1'b0;
    if (((tag >> 2) != 0) && tag_natural[tag]) begin
      fail($sformatf("frame with tag %0d has no table defined in the bench", tag));
    end
    frames.push_back(frame);
    return frames.size() - 1;
  endfunction

  function automatic int pending_required();

    int count;
    count = 0;
    foreach (frames[i]) begin
      if (!frames[i].delivered && (frames[i].state == REQUIRED || frames[i].state == PENDING)) begin
        count++;
      end
    end
    return count;
  endfunction

  // convolutional interleaver at the transmitter
  function automatic longint original_of_arrival(input longint arrival);
    longint row;
    row = arrival % longint'(tdi_rows);
    return arrival - row * longint'(tdi_rows);
  endfunction

  function automatic longint arrival_of_original(input longint original);
    return original + (original % longint'(tdi_rows)) * longint'(tdi_rows);
  endfunction

  function automatic int frame_of_arrival(input longint arrival);
    longint original;
    original = original_of_arrival(arrival);
    if (original < 0 || !original_frame.exists(original)) begin
      return -1;
    end
    return original_frame[original];
  endfunction

  function automatic void mark_absent(input int index, input string reason);

    if (index < 0) begin
      return;
    end
    if (frames[index].delivered) begin
      fail($sformatf("frame %0d was delivered although %s", index, reason));
    end
    frames[index].state = ABSENT;
  endfunction

  // frames around a restart
  function automatic void classify_epoch();
    foreach (frames[i]) begin
      if (!frames[i].through_tdi || frames[i].delivered || frames[i].state == ABSENT) begin
        continue;
      end
      if (frames[i].low_arrival >= epoch_first_arrival) begin
        if (frames[i].state == PENDING) begin
          frames[i].state = REQUIRED;
        end
      end else if (frames[i].high_arrival < epoch_reset_arrival && !epoch_core_reset) begin
        frames[i].state = OPTIONAL;
      end else begin
        frames[i].state = ABSENT;
      end
    end
  endfunction

  // time deinterleaver restart
  function automatic void start_epoch(input bit core_reset);
    old_first_arrival = epoch_first_arrival;
    old_next_slot = epoch_next_slot;
    epoch_reset_arrival = arrival_count;
    epoch_start_time = $realtime;
    epoch_first_arrival = -1;
    epoch_next_slot = 0;
    epoch_core_reset = core_reset;
    epoch_count++;
    foreach (frames[i]) begin
      if (frames[i].through_tdi && !frames[i].delivered && frames[i].state != ABSENT) begin
        frames[i].state = PENDING;
      end
    end
  endfunction

  function automatic logic [63:0] ring_address(input longint slot);
    longint ring;
    ring = longint'(1) << tdi_ring_log2;
    return 64'(tdi_base) + 64'(8 * (slot % ring));
  endfunction

  // slot written to DRAM
  function automatic void slot_written(input logic [31:0] address, input logic [63:0] data, output longint arrival);
    longint ring;
    longint index;
    ring = longint'(1) << tdi_ring_log2;
    index = longint'((address - tdi_base) >> 3);
    arrival = -1;

    // Slots of the old stream may still be written after a restart, including cells that arrived
    // in the few cycles before the reset reached the time deinterleaver.
    if (epoch_first_arrival < 0 && old_first_arrival >= 0 && index == (old_next_slot % ring)) begin
      longint old_arrival;
      old_arrival = old_first_arrival + old_next_slot;
      if (old_arrival < epoch_reset_arrival + 3 && arrival_slot.exists(old_arrival)
          && (data[56] == 1'b0 || data == 64'(arrival_slot[old_arrival]))) begin
        old_next_slot++;
        arrival = old_arrival;
        note($sformatf("slot of arrival %0d of the stream before the restart written at %h after the restart at arrival %0d",
                       old_arrival, address, epoch_reset_arrival));
        if (data[56] == 1'b0) begin
          note_lost(old_arrival);
        end
        return;
      end
    end

    // first slot after a restart
    if (epoch_first_arrival < 0) begin
      if (index != 0) begin
        fail($sformatf("first slot after a restart written at %h, expected the ring base %h", address, tdi_base));
        return;
      end
      for (longint j = epoch_reset_arrival; j < arrival_count; j++) begin
        if (arrival_marker[j] && data == 64'(arrival_slot[j])) begin
          epoch_first_arrival = j;
          break;
        end
      end
      if (epoch_first_arrival < 0) begin
        fail($sformatf("first slot after a restart holds %h, which matches no marked cell since the restart", data));
        return;
      end
      note($sformatf("time deinterleaver synchronised on arrival %0d (restart at arrival %0d)",
                     epoch_first_arrival, epoch_reset_arrival));
      epoch_next_slot = 1;
      arrival = epoch_first_arrival;
      classify_epoch();
      return;
    end

    // slots in order
    if (index != epoch_next_slot % ring) begin
      fail($sformatf("slot %0d written at %h, expected %h", epoch_next_slot, address,
                     ring_address(epoch_next_slot)));
    end
    arrival = epoch_first_arrival + epoch_next_slot;
    epoch_next_slot++;
    if (!arrival_slot.exists(arrival)) begin
      fail($sformatf("slot for arrival %0d written before the cell arrived", arrival));
      return;
    end
    if (data[56] == 1'b0) begin
      note_lost(arrival);
      return;
    end
    if (arrival_fast[arrival]) begin
      fail($sformatf("arrival %0d came less than four cycles after the previous cell but was stored as valid", arrival));
    end
    if (data != 64'(arrival_slot[arrival])) begin
      fail($sformatf("slot of arrival %0d holds %h, expected %h", arrival, data, 64'(arrival_slot[arrival])));
    end
  endfunction

  function automatic void note_lost(input longint arrival);

    lost_slots++;
    if (!arrival_fast[arrival] && !losses_allowed && arrival >= losses_allowed_before) begin
      fail($sformatf("arrival %0d was stored with valid low although nothing forced a loss", arrival));
    end
    mark_absent(frame_of_arrival(arrival), $sformatf("its cell at arrival %0d was lost", arrival));
  endfunction

  // slot whose write response was an error
  function automatic void slot_write_error(input longint arrival);
    write_error_slots++;
    if (arrival >= 0) begin
      mark_absent(frame_of_arrival(arrival), $sformatf("the write of its cell at arrival %0d failed", arrival));
    end
  endfunction

  // slot read with an error
  function automatic void slot_read_error(input longint arrival);
    read_error_slots++;
    if (arrival >= 0) begin
      mark_absent(frame_of_arrival(arrival), $sformatf("the read of its cell at arrival %0d failed", arrival));
    end
  endfunction

  function automatic logic [11:0] format_address(input int profile, input int word);
    return ADDRESS_FORMAT_BASE + 12'(profile * 32'h80) + 12'(4 * word);
  endfunction

  function automatic logic [11:0] table_address(input int table_number, input int entry);
    return ADDRESS_TABLE_BASE + 12'(table_number * 32'h400) + 12'(4 * entry);
  endfunction

  // Register accesses wait here for the AXI4-Lite master. They live in a class because Verilator inlines
  // every task and function, and the many call sites otherwise slow the build.
  class register_requests;
    request_t queue[$];
    int posted;

    function void post(input bit do_write, input logic [11:0] write_address, input logic [31:0] write_data,
                       input logic [3:0] strobe, input bit do_read, input logic [11:0] read_address,
                       input bit check, input logic [1:0] expected_write_response,
                       input logic [1:0] expected_read_response, input bit check_value,
                       input logic [31:0] expected_value, input logic [31:0] mask);
      request_t request;
      request.do_write = do_write;
      request.write_address = write_address;
      request.write_data = write_data;
      request.strobe = strobe;
      request.do_read = do_read;
      request.read_address = read_address;
      request.check = check;
      request.expected_write_response = expected_write_response;
      request.expected_read_response = expected_read_response;
      request.check_value = check_value;
      request.expected_value = expected_value;
      request.mask = mask;
      posted++;
      queue.push_back(request);
    endfunction

    function void write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected = OKAY,
                        input logic [3:0] strobe = 4'hF);
      post(1'b1, address, data, strobe, 1'b0, 12'h000, 1'b1, expected, OKAY, 1'b0, 32'h0, 32'h0);
    endfunction

    function void read(input logic [11:0] address, input logic [1:0] expected = OKAY);
      post(1'b0, 12'h000, 32'h0, 4'h0, 1'b1, address, 1'b1, OKAY, expected, 1'b0, 32'h0, 32'h0);
    endfunction

    function void check(input logic [11:0] address, input logic [31:0] expected,
                        input logic [31:0] mask = 32'hFFFF_FFFF);
      post(1'b0, 12'h000, 32'h0, 4'h0, 1'b1, address, 1'b1, OKAY, OKAY, 1'b1, expected, mask);
    endfunction

    function void format(input int profile, input int format, input bit zero_skew);
      int order;
      order = layouts[format].order;
      write(format_address(profile, WORD_FORMAT), 32'h0);
      for (int word = WORD_ROWS; word <= WORD_SKEW2; word++) begin
        logic [31:0] value;
        value = format_words[format][word];
        if (zero_skew && (word == WORD_SKEW1 || word == WORD_SKEW2)) begin
          value = 32'h0;
        end
        write(format_address(profile, word), value);
      end
      for (int c = 0; c < order; c++) begin
        write(format_address(profile, WORD_FIRST + c), format_words[format][WORD_FIRST + c]);
        write(format_address(profile, WORD_START1 + c), format_words[format][WORD_START1 + c]);
        write(format_address(profile, WORD_START2 + c), format_words[format][WORD_START2 + c]);
      end
      write(format_address(profile, WORD_FORMAT), format_words[format][WORD_FORMAT]);
    endfunction

    function void group_table(input int table_number, input int tag, input int groups);
      write(table_address(table_number, TAG_ENTRY), 32'h0);
      for (int k = 0; k < groups; k++) begin
        write(table_address(table_number, k), 32'(tag_table[tag][k]));
      end
      write(table_address(table_number, TAG_ENTRY), 32'h8000_0000 | 32'(tag));
    endfunction
  endclass

  register_requests registers = new;

endpackage
