`timescale 1ns / 1ps

module east_checker (
  input logic clk_core,
  input logic rst_core_n,
  input logic [239:0] grp_data,
  input logic [7:0] grp_index,
  input logic grp_first,
  input logic grp_last,
  input logic grp_valid,
  input logic grp_ready
);
  import bench_pkg::*;

  int current = -1;
  int beat;
  int search_from;
  int beat_errors;
  longint pending_first_valid = -1;
  longint reset_edge = -100;
  longint reset_start = -100;
  logic reset_level = 1'b1;
  longint beats_transferred;
  longint last_valid_edge = -1;
  longint ready_low_edge = -1;

  logic [239:0] held_data;
  logic [7:0] held_index;
  logic held_first;
  logic held_last;
  logic held_valid;
  logic held_ready;

  // first differing llr
  function automatic string describe(input int index, input int group, input int beat_number,
                                     input logic [239:0] expected, input logic [239:0] actual);
    int position;
    int stored;
    stored = stored_group(frames[index].tag, group);
    for (int i = 0; i < BEAT_LLRS; i++) begin
      if (expected[6*i +: 6] != actual[6*i +: 6]) begin
        position = GROUP_LLRS * stored + BEAT_LLRS * beat_number + i;
        return $sformatf("frame %0d (format %s), output group %0d (stored group %0d), beat %0d, LLR %0d at position %0d: expected %0d, got %0d",
                         index, format_names[frames[index].format], group, stored, beat_number, i,
                         position, expected[6*i +: 6], actual[6*i +: 6]);
      end
    end
    return "";
  endfunction

  // frame of a first beat
  function automatic int identify(input logic [239:0] data);
    for (int f = search_from; f < frames.size(); f++) begin
      logic [239:0] expected;
      if (frames[f].delivered || frames[f].state == ABSENT) begin
        continue;
      end
      expected = beat_data(frames[f].number, stored_group(frames[f].tag, 0), 0);
      if (data == expected) begin
        return f;
      end
    end
    return -1;
  endfunction

  function automatic int next_required();

    for (int f = search_from; f < frames.size(); f++) begin
      if (!frames[f].delivered && (frames[f].state == REQUIRED || frames[f].state == PENDING)) begin
        return f;
      end
    end
    return -1;
  endfunction

  task automatic start_frame();

    int found;
    int required;
    found = identify(grp_data);
    required = next_required();

    // frames skipped
    if (found >= 0) begin
      for (int f = search_from; f < found; f++) begin
        if (frames[f].delivered || frames[f].state == ABSENT) begin
          continue;
        end
        if (frames[f].state == OPTIONAL) begin
          frames[f].state = ABSENT;
        end else begin
          fail($sformatf("frame %0d (format %s) was not delivered, frame %0d came instead",
                         f, format_names[frames[f].format], found));
          frames[f].state = ABSENT;
        end
      end
      current = found;
    end else if (required >= 0) begin
      logic [239:0] expected;
      expected = beat_data(frames[required].number, stored_group(frames[required].tag, 0), 0);
      fail($sformatf("first beat matches no expected frame: %s",
                     describe(required, 0, 0, expected, grp_data)));
      current = required;
    end else begin
      fail($sformatf("frame delivered while none is expected (group index %0d)", grp_index));
      current = -2;
    end
    beat = 0;
    if (current >= 0) begin
      frames[current].first_valid_edge = pending_first_valid;
      frames[current].ready_low_edge = ready_low_edge;
    end
    pending_first_valid = -1;
  endtask

  task automatic check_beat();

    int group;
    int beat_number;
    int total;
    logic [239:0] expected;
    if (current == -1) begin
      if (!grp_first) begin
        fail($sformatf("beat with group index %0d outside a frame", grp_index));
      end
      start_frame();
    end else if (grp_first) begin
      fail($sformatf("grp_first at beat %0d of frame %0d", beat, current));
      start_frame();
    end
    if (current < 0) begin
      return;
    end

    group = beat / BEATS_PER_GROUP;
    beat_number = beat % BEATS_PER_GROUP;
    total = frames[current].groups * BEATS_PER_GROUP;
    expected = beat_data(frames[current].number, stored_group(frames[current].tag, group), beat_number);

    // markers and data
    if (grp_index != 8'(group)) begin
      fail($sformatf("frame %0d beat %0d: grp_index %0d, expected %0d", current, beat, grp_index, group));
    end
    if (grp_first != (beat == 0)) begin
      fail($sformatf("frame %0d beat %0d: grp_first %0b", current, beat, grp_first));
    end
    if (grp_last != (beat == total - 1)) begin
      fail($sformatf("frame %0d beat %0d: grp_last %0b, frame has %0d beats", current, beat, grp_last, total));
    end
    if (grp_data != expected) begin
      beat_errors++;
      fail(describe(current, group, beat_number, expected, grp_data));
    end

    beat++;
    if (beat == total) begin
      if (frames[current].state == ABSENT) begin
        fail($sformatf("frame %0d was delivered although it had to be discarded", current));
      end
      frames[current].delivered = 1'b1;
      frames[current].last_beat_edge = core_edge;
      delivered_count++;
      delivered_since_reset++;
      search_from = current + 1;
      current = -1;
    end
  endtask

  always @(posedge clk_core) begin
    core_edge++;

    // core reset cuts frame
    if (!rst_core_n) begin
      if (reset_level) begin
        reset_start = core_edge;
      end
      reset_edge = core_edge;
      if (current >= 0) begin
        search_from = current + 1;
      end
      current = -1;
      pending_first_valid = -1;
      if (grp_valid && core_edge - reset_start > 3) begin
        fail("grp_valid high while clk_core is in reset");
      end
    end
    reset_level = rst_core_n;

    // outputs hold while stalled
    if (rst_core_n && core_edge - reset_edge > 3 && held_valid && !held_ready) begin
      assert (grp_valid && grp_data == held_data && grp_index == held_index
              && grp_first == held_first && grp_last == held_last)
      else fail("east outputs changed while grp_valid was high and grp_ready low");
    end

    // first beat becomes valid
    if (rst_core_n && grp_valid && grp_first && current == -1 && pending_first_valid < 0) begin
      pending_first_valid = core_edge - 1;
    end

    if (grp_valid) begin
      last_valid_edge = core_edge;
    end
    if (!grp_ready) begin
      ready_low_edge = core_edge;
    end
    if (rst_core_n && grp_valid && grp_ready) begin
      beats_transferred++;
      check_beat();
    end

    held_data = grp_data;
    held_index = grp_index;
    held_first = grp_first;
    held_last = grp_last;
    held_valid = grp_valid;
    held_ready = grp_ready;
  end

endmodule
