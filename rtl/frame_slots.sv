module frame_slots
  import dint_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic write_accept,
  input  logic write_complete,
  input  logic write_abort,
  input  logic [TAG_BITS-1:0] write_tag,
  input  logic [PROFILE_BITS-1:0] write_profile,
  input  logic write_short,
  output logic write_slot,
  output logic write_slot_free,

  output logic read_frame_valid,
  output logic read_frame_slot,
  output logic [TAG_BITS-1:0] read_frame_tag,
  output logic [PROFILE_BITS-1:0] read_frame_profile,
  output logic read_frame_short,
  input  logic read_frame_start,
  input  logic read_frame_done,

  output logic [1:0] stored_tag_valid,
  output logic [2*TAG_BITS-1:0] stored_tag,
  output logic [PROFILES-1:0] format_in_use,

  output logic [1:0] slot_writing,
  output logic [1:0] slot_full,
  output logic [1:0] slot_reading
);

  typedef enum logic [1:0] {
    FREE,
    WRITING,
    FULL,
    READING
  } slot_state_t;

  slot_state_t state [2];
  slot_state_t state_next [2];
  logic [TAG_BITS-1:0] tag [2];
  logic [PROFILE_BITS-1:0] profile [2];
  logic [1:0] short_frame;
  logic write_pointer;
  logic read_pointer;
  logic done_pointer;
  logic start_taken;
  logic done_taken;

  // write side view
  assign write_slot = write_pointer;
  assign write_slot_free = state[write_pointer] == FREE;

  // read side view
  assign read_frame_valid = state[read_pointer] == FULL;
  assign read_frame_slot = read_pointer;
  assign read_frame_tag = tag[read_pointer];
  assign read_frame_profile = profile[read_pointer];
  assign read_frame_short = short_frame[read_pointer];

  assign start_taken = read_frame_start && state[read_pointer] == FULL;
  assign done_taken = read_frame_done && state[done_pointer] == READING;

  // slot transitions
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      state_next[s] = state[s];

      if (write_pointer == 1'(s)) begin
        if (write_accept && write_complete) begin
          state_next[s] = FULL;
        end else if (write_accept) begin
          state_next[s] = WRITING;
        end else if (write_abort) begin
          state_next[s] = FREE;
        end else if (write_complete) begin
          state_next[s] = FULL;
        end
      end

      if (start_taken && read_pointer == 1'(s)) begin
        state_next[s] = READING;
      end

      if (done_taken && done_pointer == 1'(s)) begin
        state_next[s] = FREE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0] <= FREE;
      state[1] <= FREE;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      done_pointer <= 1'b0;
    end else begin
      state[0] <= state_next[0];
      state[1] <= state_next[1];

      // the write pointer moves only on completion, so a discarded frame's slot is used again
      if (write_complete) begin
        write_pointer <= !write_pointer;
      end

      if (start_taken) begin
        read_pointer <= !read_pointer;
      end

      if (done_taken) begin
        done_pointer <= !done_pointer;
      end
    end
  end

  // frame description per slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag[0] <= '0;
      tag[1] <= '0;
      profile[0] <= '0;
      profile[1] <= '0;
      short_frame <= '0;
    end else if (write_accept) begin
      tag[write_pointer] <= write_tag;
      profile[write_pointer] <= write_profile;
      short_frame[write_pointer] <= write_short;
    end
  end

  // stored frames, including one accepted in this cycle
  always_comb begin
    format_in_use = '0;
    for (int s = 0; s < 2; s++) begin
      if (write_accept && write_pointer == 1'(s)) begin
        stored_tag_valid[s] = 1'b1;
        stored_tag[TAG_BITS*s +: TAG_BITS] = write_tag;
        format_in_use[write_profile] = 1'b1;
      end else begin
        stored_tag_valid[s] = state[s] != FREE;
        stored_tag[TAG_BITS*s +: TAG_BITS] = tag[s];
        if (state[s] != FREE) begin
          format_in_use[profile[s]] = 1'b1;
        end
      end
      slot_writing[s] = state[s] == WRITING;
      slot_full[s] = state[s] == FULL;
      slot_reading[s] = state[s] == READING;
    end
  end

endmodule
