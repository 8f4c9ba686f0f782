module core_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bridge_request,
  input  logic        bridge_write,
  input  logic [9:0]  bridge_address,
  input  logic [31:0] bridge_write_data,
  input  logic [3:0]  bridge_strobe,
  output logic        bridge_acknowledge,
  output logic [31:0] bridge_read_data,
  output logic        bridge_error,
  output logic        core_active,

  output logic        cfg_tdi_enable,
  output logic        tdi_enable_next,

  output logic        fmt_wr_valid,
  output logic [6:0]  fmt_wr_addr,
  output logic [31:0] fmt_wr_data,
  output logic [3:0]  fmt_wr_strb,
  input  logic        fmt_wr_refused,
  output logic [6:0]  fmt_rd_addr,
  input  logic [31:0] fmt_rd_data,

  output logic        tbl_wr_valid,
  output logic [8:0]  tbl_wr_addr,
  output logic [31:0] tbl_wr_data,
  output logic [3:0]  tbl_wr_strb,
  input  logic        tbl_wr_refused,
  output logic [8:0]  tbl_rd_addr,
  input  logic [31:0] tbl_rd_data,

  input  logic        tdi_active,
  input  logic        tdi_synced,
  input  logic [1:0]  slot_writing,
  input  logic [1:0]  slot_full,
  input  logic [1:0]  slot_reading,
  input  logic [1:0]  table_valid,
  input  logic [1:0]  table_in_use,
  input  logic [13:0] table_tag,
  input  logic [3:0]  format_enabled,
  input  logic [3:0]  format_in_use,

  input  logic        ev_frame_delivered,
  input  logic        ev_drop_no_slot,
  input  logic        ev_drop_format,
  input  logic        ev_truncated,
  input  logic        ev_stray_cell,
  input  logic        ev_bad_frame,
  input  logic        ev_queue_overflow,
  input  logic        ev_tdi_cell_lost,
  input  logic        ev_tdi_sync_drop,
  input  logic        ev_tdi_sync_error,
  input  logic        ev_tdi_read_error,
  input  logic        ev_tdi_invalid_slot,
  input  logic        ev_table_wait
);

  localparam int COUNTERS = 13;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_TABLE_TAGS = 10'h006;
  localparam logic [9:0] ADDRESS_FIRST_COUNTER = 10'h010;

  logic start;
  logic control_write;
  logic control_word;
  logic format_word;
  logic table_word;
  logic counter_word;
  logic [3:0] counter_index;
  logic [COUNTERS-1:0] events;
  logic [15:0] counter [COUNTERS];
  logic [31:0] status;
  logic [31:0] table_tags;
  logic [31:0] read_data;

  // active one cycle after the synchronized reset releases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
    end
  end

  // request from clk_cfg
  // The request is held in clk_cfg until the acknowledge is seen, so it is
  // taken once, on the edge where the acknowledge rises. core_active keeps a
  // request left over from before a reset from being taken.
  assign start = core_active && bridge_request && !bridge_acknowledge;

  // address decode
  assign control_word = bridge_address == ADDRESS_CONTROL;
  assign table_word = bridge_address[9];
  assign format_word = bridge_address[9:7] == 3'b001;
  assign counter_word = bridge_address[9:4] == ADDRESS_FIRST_COUNTER[9:4];
  assign counter_index = bridge_address[3:0];

  // format and table ports
  assign fmt_wr_valid = start && bridge_write && format_word;
  assign fmt_wr_addr = bridge_address[6:0];
  assign fmt_wr_data = bridge_write_data;
  assign fmt_wr_strb = bridge_strobe;
  assign fmt_rd_addr = bridge_address[6:0];

  assign tbl_wr_valid = start && bridge_write && table_word;
  assign tbl_wr_addr = bridge_address[8:0];
  assign tbl_wr_data = bridge_write_data;
  assign tbl_wr_strb = bridge_strobe;
  assign tbl_rd_addr = bridge_address[8:0];

  // status word
  assign status = {12'd0, format_in_use, format_enabled, table_in_use, table_valid,
                   slot_reading, slot_full, slot_writing, tdi_synced, tdi_active};

  // table tags word
  assign table_tags = {17'd0, table_tag[13:7], 1'b0, table_tag[6:0]};

  // read data
  always_comb begin
    read_data = '0;
    if (table_word) begin
      read_data = tbl_rd_data;
    end else if (format_word) begin
      read_data = fmt_rd_data;
    end else if (control_word) begin
      read_data = {31'd0, cfg_tdi_enable};
    end else if (bridge_address == ADDRESS_STATUS) begin
      read_data = status;
    end else if (bridge_address == ADDRESS_TABLE_TAGS) begin
      read_data = table_tags;
    end else if (counter_word && counter_index < 4'(COUNTERS)) begin
      read_data = {16'd0, counter[counter_index]};
    end
  end

  // response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_acknowledge <= 1'b0;
      bridge_read_data <= '0;
      bridge_error <= 1'b0;
    end else if (start) begin
      bridge_acknowledge <= 1'b1;
      bridge_read_data <= bridge_write ? 32'd0 : read_data;
      bridge_error <= bridge_write && !(control_word || (format_word && !fmt_wr_refused) || (table_word && !tbl_wr_refused));
    end else if (!bridge_request) begin
      bridge_acknowledge <= 1'b0;
    end
  end

  // control register
  // CONTROL lives in clk_core so that a configuration reset never stops a
  // running time deinterleaver.
  // the value that the next edge stores goes to the west port, so that cell_input and tdi_core
  // put the cell registered at that edge in the same stream
  assign control_write = start && bridge_write && control_word && bridge_strobe[0];
  assign tdi_enable_next = control_write ? bridge_write_data[0] : cfg_tdi_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_tdi_enable <= 1'b0;
    end else if (control_write) begin
      cfg_tdi_enable <= bridge_write_data[0];
    end
  end

  // event counters
  assign events = {ev_table_wait, ev_tdi_invalid_slot, ev_tdi_read_error, ev_tdi_sync_error,
                   ev_tdi_sync_drop, ev_tdi_cell_lost, ev_queue_overflow, ev_bad_frame,
                   ev_stray_cell, ev_truncated, ev_drop_format, ev_drop_no_slot, ev_frame_delivered};

  // saturating at 0xFFFF
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= '0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (events[i] && counter[i] != 16'hFFFF) begin
          counter[i] <= counter[i] + 16'd1;
        end
      end
    end
  end

endmodule
