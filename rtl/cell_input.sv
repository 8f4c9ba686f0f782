module cell_input
  import dint_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [LLR_BITS*LANES-1:0] llr_data,
  input  logic llr_valid,
  input  logic llr_sof,
  input  logic [7:0] llr_mode,

  output logic port_valid,
  output logic port_sof,
  output logic [7:0] port_mode,
  output logic [LLR_BITS*LANES-1:0] port_data,

  input  logic tdi_selected,
  input  logic tdi_enable_next,
  input  logic tdi_synced,
  input  logic tdi_cell_valid,
  input  logic tdi_cell_sof,
  // the row-0 marker in bit 7 has no meaning after the time deinterleaver
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] tdi_cell_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LLR_BITS*LANES-1:0] tdi_cell_data,
  input  logic tdi_cell_poison,

  output logic [PROFILE_BITS-1:0] write_profile,
  output logic next_start,
  output logic [PROFILE_BITS-1:0] start_profile,
  input  logic wr_fmt_enable,
  input  logic wr_fmt_short,
  input  logic [14:0] wr_fmt_rows1,
  input  logic [9:0] wr_fmt_rows2,

  input  logic write_slot,
  input  logic write_slot_free,
  output logic write_accept,
  output logic write_complete,
  output logic write_abort,
  output logic [TAG_BITS-1:0] write_tag,
  output logic write_short,

  output logic cell_write,
  output logic cell_frame_start,
  output logic cell_part2,
  output logic cell_last_part1,
  output logic cell_last,
  output logic [LLR_BITS*LANES-1:0] cell_data,
  output logic cell_slot,
  output logic cell_abort,

  output logic ev_frame_accepted,
  output logic ev_frame_written,
  output logic ev_drop_no_slot,
  output logic ev_drop_format,
  output logic ev_truncated,
  output logic ev_stray_cell,
  output logic ev_bad_frame
);

  logic tdi_valid;
  logic tdi_poison;
  logic [TAG_BITS-1:0] tdi_mode;
  logic [LLR_BITS*LANES-1:0] tdi_data;
  logic stream_tdi;
  logic restart;

  logic cell_valid;
  logic cell_poison;
  logic [TAG_BITS-1:0] cell_mode;

  logic frame_counting;
  logic frame_kept;
  logic frame_dropping;
  logic frame_poisoned;
  logic frame_part2;
  logic frame_single_part;
  logic left_zero;
  logic final_part;
  logic [14:0] cells_left;

  logic starting;
  logic continuing;
  logic truncate;
  logic accept;
  logic kept;
  logic frame_cell;
  logic last_in_part;
  logic has_part2;
  logic [14:0] current_left;
  logic poisoned;
  logic finish;
  logic bad;
  logic stray;
  logic frame_open;
  logic frame_held;
  logic frame_ignored;

  // west port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_sof <= 1'b0;
      port_mode <= '0;
    end else begin
      port_valid <= llr_valid;
      port_sof <= llr_sof;
      port_mode <= llr_mode;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= llr_data;
  end

  // time deinterleaver cell register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tdi_valid <= 1'b0;
      tdi_poison <= 1'b0;
      tdi_mode <= '0;
    end else begin
      tdi_valid <= tdi_cell_valid;
      tdi_poison <= tdi_cell_poison;
      tdi_mode <= tdi_cell_mode[TAG_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    tdi_data <= tdi_cell_data;
  end

  // the next cell's frame start and format are registered with the cell, so the format fields
  // settle early in the cycle that writes it. An empty cell from the time deinterleaver never
  // starts a frame.
  // the stream is chosen by the enable as it will be after the edge that registers the cell,
  // because tdi_core judges the same cell by that value
  assign next_start = tdi_enable_next ? tdi_cell_valid && tdi_cell_sof && !tdi_cell_poison
                                      : llr_valid && llr_sof;
  assign start_profile = tdi_enable_next ? tdi_cell_mode[1:0] : llr_mode[1:0];

  // a switch of stream, or a time deinterleaver that is not synchronised, ends the frame in
  // progress. tdi_core delivers only while synchronised and this stage is two registers behind
  // it, so its last cell arrives here before the flag rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_tdi <= 1'b0;
      restart <= 1'b0;
      starting <= 1'b0;
      write_profile <= '0;
    end else begin
      stream_tdi <= tdi_enable_next;
      restart <= tdi_enable_next != tdi_selected || (tdi_enable_next && !tdi_synced);
      starting <= next_start;
      if (next_start) begin
        write_profile <= start_profile;
      end
    end
  end

  // bypass or time deinterleaver stream
  always_comb begin
    if (stream_tdi) begin
      cell_valid = tdi_valid;
      cell_poison = tdi_poison;
      cell_mode = tdi_mode;
      cell_data = tdi_data;
    end else begin
      cell_valid = port_valid;
      cell_poison = 1'b0;
      cell_mode = port_mode[TAG_BITS-1:0];
      cell_data = port_data;
    end
  end

  assign continuing = cell_valid && !starting;

  // frame in progress, unless a restart ends it
  assign frame_open = frame_counting && !restart;
  assign frame_held = frame_kept && !restart;
  assign frame_ignored = frame_dropping && !restart;

  // frame start decision
  assign truncate = (starting || restart) && frame_kept;
  assign accept = starting && wr_fmt_enable && (write_slot_free || frame_kept);
  assign kept = starting ? accept : frame_held;

  // a frame refused for want of a slot is still counted to its end, so that its cells are not
  // taken as stray cells
  assign frame_cell = (starting && wr_fmt_enable) || (continuing && frame_open);
  assign has_part2 = wr_fmt_rows2 != '0;
  assign current_left = starting ? wr_fmt_rows1 - 15'd1 : cells_left;
  assign last_in_part = starting ? wr_fmt_rows1 == 15'd1 : left_zero;
  assign cell_part2 = !starting && frame_part2;
  assign final_part = starting ? !has_part2 : frame_part2 || frame_single_part;
  assign cell_last_part1 = !cell_part2 && last_in_part;
  assign cell_last = last_in_part && final_part;

  // a frame start is never an empty cell, so a bad frame is found from registers alone and the
  // cancel of its queued words comes early in the cycle
  assign poisoned = (frame_poisoned && !starting) || cell_poison;
  assign finish = frame_cell && kept && cell_last;
  assign bad = continuing && frame_held && left_zero && (frame_part2 || frame_single_part)
               && (frame_poisoned || cell_poison);
  assign stray = continuing && !frame_open && !frame_ignored;

  // crossbar control
  assign cell_write = frame_cell && kept && !bad;
  assign cell_frame_start = starting;
  assign cell_slot = write_slot;
  assign cell_abort = truncate || bad;

  // frame slot requests
  assign write_accept = accept;
  assign write_complete = finish && !poisoned;
  assign write_abort = truncate || bad;
  assign write_tag = cell_mode;
  assign write_short = wr_fmt_short;

  // frame tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_counting <= 1'b0;
      frame_kept <= 1'b0;
      frame_dropping <= 1'b0;
      frame_poisoned <= 1'b0;
      frame_part2 <= 1'b0;
      frame_single_part <= 1'b0;
      cells_left <= '0;
      left_zero <= 1'b0;
    end else begin
      if (starting) begin
        frame_dropping <= !wr_fmt_enable;
        frame_single_part <= !has_part2;
      end else if (restart) begin
        frame_dropping <= 1'b0;
      end

      if (starting && !wr_fmt_enable) begin
        frame_counting <= 1'b0;
        frame_kept <= 1'b0;
      end else if (frame_cell) begin
        frame_counting <= !cell_last;
        frame_kept <= kept && !cell_last;
        frame_poisoned <= poisoned;
        if (cell_last_part1) begin
          frame_part2 <= 1'b1;
          cells_left <= 15'(wr_fmt_rows2) - 15'd1;
          left_zero <= wr_fmt_rows2 == 10'd1;
        end else begin
          frame_part2 <= cell_part2;
          cells_left <= current_left - 15'd1;
          left_zero <= current_left == 15'd1;
        end
      end else if (restart) begin
        frame_counting <= 1'b0;
        frame_kept <= 1'b0;
      end
    end
  end

  // event pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_frame_accepted <= 1'b0;
      ev_frame_written <= 1'b0;
      ev_drop_no_slot <= 1'b0;
      ev_drop_format <= 1'b0;
      ev_truncated <= 1'b0;
      ev_stray_cell <= 1'b0;
      ev_bad_frame <= 1'b0;
    end else begin
      ev_frame_accepted <= accept;
      ev_frame_written <= write_complete;
      ev_drop_no_slot <= starting && wr_fmt_enable && !accept;
      ev_drop_format <= starting && !wr_fmt_enable;
      ev_truncated <= truncate;
      ev_stray_cell <= stray;
      ev_bad_frame <= bad;
    end
  end

endmodule
