module tdi_core
  import dint_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      cfg_tdi_enable,
  input  logic [10:0]               cfg_tdi_rows,
  input  logic [31:0]               cfg_tdi_base,
  input  logic [4:0]                cfg_tdi_ring_log2,

  input  logic                      port_valid,
  input  logic                      port_sof,
  input  logic [7:0]                port_mode,
  input  logic [LLR_BITS*LANES-1:0] port_data,

  output logic                      tdi_selected,
  output logic                      tdi_cell_valid,
  output logic                      tdi_cell_sof,
  output logic [7:0]                tdi_cell_mode,
  output logic [LLR_BITS*LANES-1:0] tdi_cell_data,
  output logic                      tdi_cell_poison,

  output logic                      tdi_active,
  output logic                      tdi_synced,
  output logic                      ev_tdi_cell_lost,
  output logic                      ev_tdi_sync_drop,
  output logic                      ev_tdi_sync_error,
  output logic                      ev_tdi_read_error,
  output logic                      ev_tdi_invalid_slot,
  output logic                      idle,

  output logic                      core_release,
  output logic [10:0]               shadow_rows,
  output logic [31:0]               shadow_base,
  output logic [4:0]                shadow_ring_log2,
  input  logic                      mem_done,
  input  logic                      mem_lost,
  output logic [8:0]                combine_write_gray,
  input  logic [8:0]                combine_read_gray,
  output logic [8:0]                prefetch_read_gray,
  input  logic [8:0]                prefetch_write_gray,

  output logic                      combine_write_enable,
  output logic [8:0]                combine_write_address,
  output logic [31:0]               combine_write_data,
  output logic                      prefetch_read_enable,
  output logic [8:0]                prefetch_read_address,
  input  logic [31:0]               prefetch_read_data
);

  typedef enum logic [2:0] {
    CORE_OFF,
    CORE_REQUEST,
    CORE_RETRY,
    CORE_RELEASE,
    CORE_SYNC,
    CORE_RUN
  } core_state_t;

  core_state_t state;
  logic        request;
  logic [3:0]  hold_count;
  logic        shadow_enable;
  logic [10:0] last_row;

  logic        done_view;
  logic        lost_view;
  logic [8:0]  combine_read_view;
  logic [8:0]  prefetch_write_view;

  logic        stopping;
  logic        clear;
  logic        level_held;
  logic        running;

  logic [2:0]  since_cell;
  logic [10:0] row;
  logic [19:0] deficit;
  logic [8:0]  fill_pointer;
  logic [8:0]  fill_used;
  logic        high_pending;
  logic [31:0] high_word;

  logic        gap_ok;
  logic        marker;
  logic        taking;
  logic        room;
  logic        accept;
  logic        lose;
  logic        deficit_write;
  logic        sync_drop;
  logic        sync_error;

  logic [8:0]  prefetch_read;
  logic        fetch_high;
  logic        fetch_low;
  logic        read_low_pending;
  logic        read_high_pending;
  logic        low_ready;
  logic        high_ready;
  logic [31:0] prefetch_capture;
  logic [31:0] low_word;
  logic        deliver;

  // flags from clk_mem
  sync_cell #(.WIDTH(2)) flag_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({mem_lost, mem_done}),
    .q({lost_view, done_view})
  );

  tdi_pointer_view #(.WIDTH(9)) combine_read_sync (
    .clk(clk),
    .rst_n(rst_n),
    .gray(combine_read_gray),
    .value(combine_read_view)
  );

  tdi_pointer_view #(.WIDTH(9)) prefetch_write_sync (
    .clk(clk),
    .rst_n(rst_n),
    .gray(prefetch_write_gray),
    .value(prefetch_write_view)
  );

  // start and stop
  assign stopping = !cfg_tdi_enable || lost_view;
  assign clear = (state == CORE_OFF && cfg_tdi_enable)
                 || ((state == CORE_SYNC || state == CORE_RUN) && stopping);
  assign level_held = hold_count == 4'hF;
  assign running = state == CORE_RUN && !stopping;

  // The request rises with every clear, so a reset of this side alone drains and clears the
  // memory side too. After a memory side reset the request is dropped and raised again, each
  // level held long enough for clk_mem to see it, because that side answers only a request that
  // rises after its reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CORE_REQUEST;
      request <= 1'b1;
      hold_count <= '0;
      shadow_enable <= 1'b0;
    end else begin
      if (hold_count != 4'hF) begin
        hold_count <= hold_count + 4'd1;
      end

      if (clear) begin
        state <= CORE_REQUEST;
        request <= 1'b1;
        hold_count <= '0;
        shadow_enable <= cfg_tdi_enable;
      end else begin
        case (state)
          CORE_REQUEST: begin
            if (lost_view) begin
              if (level_held) begin
                state <= CORE_RETRY;
                request <= 1'b0;
                hold_count <= '0;
              end
            end else if (done_view) begin
              state <= CORE_RELEASE;
              request <= 1'b0;
            end
          end
          CORE_RETRY: begin
            if (level_held) begin
              state <= CORE_REQUEST;
              request <= 1'b1;
              hold_count <= '0;
            end
          end
          CORE_RELEASE: begin
            if (!done_view) begin
              state <= shadow_enable ? CORE_SYNC : CORE_OFF;
            end
          end
          CORE_SYNC: begin
            if (taking) begin
              state <= CORE_RUN;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign core_release = !request;

  // settings shadow
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_rows <= 11'd1;
      shadow_base <= '0;
      shadow_ring_log2 <= 5'd8;
      last_row <= '0;
    end else if (clear) begin
      shadow_rows <= cfg_tdi_rows;
      shadow_base <= cfg_tdi_base;
      shadow_ring_log2 <= cfg_tdi_ring_log2;
      last_row <= cfg_tdi_rows - 11'd1;
    end
  end

  // cell spacing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_cell <= 3'd4;
    end else if (port_valid) begin
      since_cell <= 3'd1;
    end else if (since_cell != 3'd4) begin
      since_cell <= since_cell + 3'd1;
    end
  end

  // cell intake
  assign gap_ok = since_cell == 3'd4;
  assign marker = port_mode[7];
  assign taking = port_valid && !stopping && ((state == CORE_SYNC && marker) || state == CORE_RUN);
  assign fill_used = fill_pointer - combine_read_view;
  assign room = fill_used < 9'd256;
  assign accept = taking && gap_ok && deficit == '0 && room;
  assign lose = taking && !accept;
  assign deficit_write = running && !high_pending && deficit != '0 && room;
  // Every cell that is enabled but not taken counts, a marked cell during the start handshake too.
  assign sync_drop = port_valid && cfg_tdi_enable && !taking;
  assign sync_error = port_valid && running && marker && row != '0;

  // A slot takes two buffer writes, the low word in the cycle the cell is taken and the high word
  // in the next. A lost cell's slot takes one, its high word written as zero in any free cycle, so
  // that owed slots keep up with the memory side. The memory side sends a zero low word for every
  // slot whose high word has the valid bit low.
  always_comb begin
    combine_write_enable = 1'b0;
    combine_write_address = {fill_pointer[7:0], 1'b1};
    combine_write_data = '0;
    if (high_pending) begin
      combine_write_enable = 1'b1;
      combine_write_data = high_word;
    end else if (accept) begin
      combine_write_enable = 1'b1;
      combine_write_address = {fill_pointer[7:0], 1'b0};
      combine_write_data = port_data[31:0];
    end else if (deficit_write) begin
      combine_write_enable = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
      deficit <= '0;
      fill_pointer <= '0;
      high_pending <= 1'b0;
    end else if (clear) begin
      row <= '0;
      deficit <= '0;
      fill_pointer <= '0;
      high_pending <= 1'b0;
    end else begin
      // the marker cell lies on row 0
      if (taking) begin
        if (row == last_row) begin
          row <= '0;
        end else begin
          row <= row + 11'd1;
        end
      end

      deficit <= deficit + 20'(lose) - 20'(deficit_write);
      high_pending <= accept;
      if (high_pending || deficit_write) begin
        fill_pointer <= fill_pointer + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      high_word <= {7'd0, 1'b1, port_mode[6:0], port_sof, port_data[47:32]};
    end
  end

  // prefetch reads
  assign fetch_low = running && !fetch_high && prefetch_read != prefetch_write_view;
  assign prefetch_read_enable = fetch_low || fetch_high;
  assign prefetch_read_address = {prefetch_read[7:0], fetch_high};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_read <= '0;
      fetch_high <= 1'b0;
      read_low_pending <= 1'b0;
      read_high_pending <= 1'b0;
      low_ready <= 1'b0;
      high_ready <= 1'b0;
    end else if (clear) begin
      prefetch_read <= '0;
      fetch_high <= 1'b0;
      read_low_pending <= 1'b0;
      read_high_pending <= 1'b0;
      low_ready <= 1'b0;
      high_ready <= 1'b0;
    end else begin
      fetch_high <= fetch_low;
      if (fetch_high) begin
        prefetch_read <= prefetch_read + 9'd1;
      end
      read_low_pending <= fetch_low;
      read_high_pending <= fetch_high;
      low_ready <= read_low_pending;
      high_ready <= read_high_pending;
    end
  end

  // the buffer's read data goes only into this register
  always_ff @(posedge clk) begin
    prefetch_capture <= prefetch_read_data;
    if (low_ready) begin
      low_word <= prefetch_capture;
    end
  end

  // deinterleaved cell
  assign deliver = high_ready && running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tdi_cell_valid <= 1'b0;
      tdi_cell_sof <= 1'b0;
      tdi_cell_mode <= '0;
      tdi_cell_poison <= 1'b0;
    end else begin
      tdi_cell_valid <= deliver;
      if (deliver) begin
        tdi_cell_sof <= prefetch_capture[16];
        tdi_cell_mode <= {1'b0, prefetch_capture[23:17]};
        tdi_cell_poison <= !prefetch_capture[24];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (deliver) begin
      tdi_cell_data <= {prefetch_capture[15:0], low_word};
    end
  end

  // pointers to clk_mem
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combine_write_gray <= '0;
      prefetch_read_gray <= '0;
    end else begin
      combine_write_gray <= fill_pointer ^ (fill_pointer >> 1);
      prefetch_read_gray <= prefetch_read ^ (prefetch_read >> 1);
    end
  end

  // status and events
  assign tdi_selected = cfg_tdi_enable;
  assign tdi_active = shadow_enable && state != CORE_OFF;
  assign tdi_synced = state == CORE_RUN;

  // Off and disabled, no register here changes until the enable rises, so
  // the clock can stop. Every event and output register was cleared on the
  // way through CORE_RELEASE.
  assign idle = state == CORE_OFF && !cfg_tdi_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_tdi_cell_lost <= 1'b0;
      ev_tdi_sync_drop <= 1'b0;
      ev_tdi_sync_error <= 1'b0;
      ev_tdi_read_error <= 1'b0;
      ev_tdi_invalid_slot <= 1'b0;
    end else begin
      ev_tdi_cell_lost <= lose;
      ev_tdi_sync_drop <= sync_drop;
      ev_tdi_sync_error <= sync_error;
      ev_tdi_read_error <= deliver && prefetch_capture[25];
      ev_tdi_invalid_slot <= deliver && !prefetch_capture[24];
    end
  end

endmodule
