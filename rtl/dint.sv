module dint
  import dint_pkg::*;
#(
  parameter int GROUP_TABLES = 1
) (
  input  logic                      clk_core,
  input  logic                      clk_cfg,
  input  logic                      clk_mem,
  input  logic                      rst_core_n,
  input  logic                      rst_cfg_n,
  input  logic                      rst_mem_n,

  input  logic [LLR_BITS*LANES-1:0] llr_data,
  input  logic                      llr_valid,
  input  logic                      llr_sof,
  input  logic [7:0]                llr_mode,

  output logic [BEAT_BITS-1:0]      grp_data,
  output logic [GROUP_BITS-1:0]     grp_index,
  output logic                      grp_first,
  output logic                      grp_last,
  output logic                      grp_valid,
  input  logic                      grp_ready,

  output logic [31:0]               axi_awaddr,
  output logic [7:0]                axi_awlen,
  output logic [2:0]                axi_awsize,
  output logic [1:0]                axi_awburst,
  output logic                      axi_awvalid,
  input  logic                      axi_awready,
  output logic [31:0]               axi_wdata,
  output logic [3:0]                axi_wstrb,
  output logic                      axi_wlast,
  output logic                      axi_wvalid,
  input  logic                      axi_wready,
  input  logic [1:0]                axi_bresp,
  input  logic                      axi_bvalid,
  output logic                      axi_bready,
  output logic [31:0]               axi_araddr,
  output logic [7:0]                axi_arlen,
  output logic [2:0]                axi_arsize,
  output logic [1:0]                axi_arburst,
  output logic                      axi_arvalid,
  input  logic                      axi_arready,
  input  logic [31:0]               axi_rdata,
  input  logic [1:0]                axi_rresp,
  input  logic                      axi_rlast,
  input  logic                      axi_rvalid,
  output logic                      axi_rready,

  input  logic [11:0]               cfg_awaddr,
  input  logic                      cfg_awvalid,
  output logic                      cfg_awready,
  input  logic [31:0]               cfg_wdata,
  input  logic [3:0]                cfg_wstrb,
  input  logic                      cfg_wvalid,
  output logic                      cfg_wready,
  output logic [1:0]                cfg_bresp,
  output logic                      cfg_bvalid,
  input  logic                      cfg_bready,
  input  logic [11:0]               cfg_araddr,
  input  logic                      cfg_arvalid,
  output logic                      cfg_arready,
  output logic [31:0]               cfg_rdata,
  output logic [1:0]                cfg_rresp,
  output logic                      cfg_rvalid,
  input  logic                      cfg_rready,

  // scan is stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      scan_en,
  input  logic [7:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      scan_mode,
  output logic [7:0]                scan_out
);

  // resets
  logic rst_core_sync_n;
  logic rst_cfg_sync_n;
  logic rst_mem_sync_n;

  reset_sync #(.ASYNC_ASSERT(1'b0)) core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_core_sync_n)
  );

  reset_sync #(.ASYNC_ASSERT(1'b0)) cfg_reset (
    .clk(clk_cfg),
    .rst_in_n(rst_cfg_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_cfg_sync_n)
  );

  reset_sync #(.ASYNC_ASSERT(1'b1)) mem_reset (
    .clk(clk_mem),
    .rst_in_n(rst_mem_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_mem_sync_n)
  );

  assign scan_out = '0;

  // configuration access
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_write_data;
  logic [3:0]  access_strobe;
  logic        access_done;
  logic [31:0] access_read_data;
  logic [1:0]  access_response;

  logic        bridge_request;
  logic        bridge_write;
  logic [9:0]  bridge_address;
  logic [31:0] bridge_write_data;
  logic [3:0]  bridge_strobe;
  logic        bridge_acknowledge;
  logic [31:0] bridge_read_data;
  logic        bridge_error;
  logic        core_active;

  logic        cfg_tdi_enable;
  logic        tdi_enable_next;
  logic [10:0] cfg_tdi_rows;
  logic [31:0] cfg_tdi_base;
  logic [4:0]  cfg_tdi_ring_log2;

  cfg_slave slave (
    .clk(clk_cfg),
    .rst_n(rst_cfg_sync_n),
    .cfg_awaddr(cfg_awaddr),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_bresp(cfg_bresp),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_araddr(cfg_araddr),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_strobe(access_strobe),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .access_response(access_response)
  );

  cfg_regs #(.GROUP_TABLES(GROUP_TABLES)) registers (
    .clk(clk_cfg),
    .rst_n(rst_cfg_sync_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_strobe(access_strobe),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .access_response(access_response),
    .bridge_request(bridge_request),
    .bridge_write(bridge_write),
    .bridge_address(bridge_address),
    .bridge_write_data(bridge_write_data),
    .bridge_strobe(bridge_strobe),
    .bridge_acknowledge(bridge_acknowledge),
    .bridge_read_data(bridge_read_data),
    .bridge_error(bridge_error),
    .core_active(core_active),
    .cfg_tdi_rows(cfg_tdi_rows),
    .cfg_tdi_base(cfg_tdi_base),
    .cfg_tdi_ring_log2(cfg_tdi_ring_log2)
  );

  // clk_core register decode
  logic        fmt_wr_valid;
  logic [6:0]  fmt_wr_addr;
  logic [31:0] fmt_wr_data;
  logic [3:0]  fmt_wr_strb;
  logic        fmt_wr_refused;
  logic [6:0]  fmt_rd_addr;
  logic [31:0] fmt_rd_data;

  logic        tbl_wr_valid;
  logic [8:0]  tbl_wr_addr;
  logic [31:0] tbl_wr_data;
  logic [3:0]  tbl_wr_strb;
  logic        tbl_wr_refused;
  logic [8:0]  tbl_rd_addr;
  logic [31:0] tbl_rd_data;

  logic                tdi_active;
  logic                tdi_synced;
  logic [1:0]          slot_writing;
  logic [1:0]          slot_full;
  logic [1:0]          slot_reading;
  logic [1:0]          table_valid;
  logic [1:0]          table_in_use;
  logic [2*TAG_BITS-1:0] table_tag;
  logic [PROFILES-1:0] format_enabled;
  logic [PROFILES-1:0] format_in_use;

  logic ev_frame_accepted;
  logic ev_frame_written;
  logic ev_frame_delivered;
  logic ev_drop_no_slot;
  logic ev_drop_format;
  logic ev_truncated;
  logic ev_stray_cell;
  logic ev_bad_frame;
  logic ev_queue_overflow;
  logic ev_tdi_cell_lost;
  logic ev_tdi_sync_drop;
  logic ev_tdi_sync_error;
  logic ev_tdi_read_error;
  logic ev_tdi_invalid_slot;
  logic ev_table_wait;

  core_regs core_registers (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .bridge_request(bridge_request),
    .bridge_write(bridge_write),
    .bridge_address(bridge_address),
    .bridge_write_data(bridge_write_data),
    .bridge_strobe(bridge_strobe),
    .bridge_acknowledge(bridge_acknowledge),
    .bridge_read_data(bridge_read_data),
    .bridge_error(bridge_error),
    .core_active(core_active),
    .cfg_tdi_enable(cfg_tdi_enable),
    .tdi_enable_next(tdi_enable_next),
    .fmt_wr_valid(fmt_wr_valid),
    .fmt_wr_addr(fmt_wr_addr),
    .fmt_wr_data(fmt_wr_data),
    .fmt_wr_strb(fmt_wr_strb),
    .fmt_wr_refused(fmt_wr_refused),
    .fmt_rd_addr(fmt_rd_addr),
    .fmt_rd_data(fmt_rd_data),
    .tbl_wr_valid(tbl_wr_valid),
    .tbl_wr_addr(tbl_wr_addr),
    .tbl_wr_data(tbl_wr_data),
    .tbl_wr_strb(tbl_wr_strb),
    .tbl_wr_refused(tbl_wr_refused),
    .tbl_rd_addr(tbl_rd_addr),
    .tbl_rd_data(tbl_rd_data),
    .tdi_active(tdi_active),
    .tdi_synced(tdi_synced),
    .slot_writing(slot_writing),
    .slot_full(slot_full),
    .slot_reading(slot_reading),
    .table_valid(table_valid),
    .table_in_use(table_in_use),
    .table_tag(table_tag),
    .format_enabled(format_enabled),
    .format_in_use(format_in_use),
    .ev_frame_delivered(ev_frame_delivered),
    .ev_drop_no_slot(ev_drop_no_slot),
    .ev_drop_format(ev_drop_format),
    .ev_truncated(ev_truncated),
    .ev_stray_cell(ev_stray_cell),
    .ev_bad_frame(ev_bad_frame),
    .ev_queue_overflow(ev_queue_overflow),
    .ev_tdi_cell_lost(ev_tdi_cell_lost),
    .ev_tdi_sync_drop(ev_tdi_sync_drop),
    .ev_tdi_sync_error(ev_tdi_sync_error),
    .ev_tdi_read_error(ev_tdi_read_error),
    .ev_tdi_invalid_slot(ev_tdi_invalid_slot),
    .ev_table_wait(ev_table_wait)
  );

  // west port and frame tracking
  logic                      port_valid;
  logic                      port_sof;
  logic [7:0]                port_mode;
  logic [LLR_BITS*LANES-1:0] port_data;

  logic                      tdi_selected;
  logic                      tdi_cell_valid;
  logic                      tdi_cell_sof;
  logic [7:0]                tdi_cell_mode;
  logic [LLR_BITS*LANES-1:0] tdi_cell_data;
  logic                      tdi_cell_poison;

  logic [PROFILE_BITS-1:0]   write_profile;
  logic                      next_start;
  logic [PROFILE_BITS-1:0]   start_profile;
  logic                      write_slot;
  logic                      write_slot_free;
  logic                      write_accept;
  logic                      write_complete;
  logic                      write_abort;
  logic [TAG_BITS-1:0]       write_tag;
  logic                      write_short;

  logic                      cell_write;
  logic                      cell_frame_start;
  logic                      cell_part2;
  logic                      cell_last_part1;
  logic                      cell_last;
  logic [LLR_BITS*LANES-1:0] cell_data;
  logic                      cell_slot;
  logic                      cell_abort;

  logic                               wr_fmt_enable;
  logic                               wr_fmt_direct;
  logic                               wr_fmt_short;
  logic [3:0]                         wr_fmt_order;
  logic [3*COLUMNS-1:0]               wr_fmt_lane_map;
  logic [14:0]                        wr_fmt_rows1;
  logic [9:0]                         wr_fmt_rows2;
  logic [POS_BITS-1:0]                wr_fmt_end1;
  logic [BANK_BITS*COLUMNS-1:0]       wr_fmt_skew1;
  logic [BANK_BITS*COLUMNS-1:0]       wr_fmt_skew2;
  logic [(WORD_INDEX_BITS-3)*COLUMNS-1:0] wr_fmt_first_row;
  logic                               start_fmt_direct;
  logic [POS_BITS*COLUMNS-1:0]        start_fmt_first;
  logic [POS_BITS*COLUMNS-1:0]        wr_fmt_start1;
  logic [POS_BITS*COLUMNS-1:0]        wr_fmt_start2;

  cell_input west (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .llr_data(llr_data),
    .llr_valid(llr_valid),
    .llr_sof(llr_sof),
    .llr_mode(llr_mode),
    .port_valid(port_valid),
    .port_sof(port_sof),
    .port_mode(port_mode),
    .port_data(port_data),
    .tdi_selected(tdi_selected),
    .tdi_enable_next(tdi_enable_next),
    .tdi_synced(tdi_synced),
    .tdi_cell_valid(tdi_cell_valid),
    .tdi_cell_sof(tdi_cell_sof),
    .tdi_cell_mode(tdi_cell_mode),
    .tdi_cell_data(tdi_cell_data),
    .tdi_cell_poison(tdi_cell_poison),
    .write_profile(write_profile),
    .next_start(next_start),
    .start_profile(start_profile),
    .wr_fmt_enable(wr_fmt_enable),
    .wr_fmt_short(wr_fmt_short),
    .wr_fmt_rows1(wr_fmt_rows1),
    .wr_fmt_rows2(wr_fmt_rows2),
    .write_slot(write_slot),
    .write_slot_free(write_slot_free),
    .write_accept(write_accept),
    .write_complete(write_complete),
    .write_abort(write_abort),
    .write_tag(write_tag),
    .write_short(write_short),
    .cell_write(cell_write),
    .cell_frame_start(cell_frame_start),
    .cell_part2(cell_part2),
    .cell_last_part1(cell_last_part1),
    .cell_last(cell_last),
    .cell_data(cell_data),
    .cell_slot(cell_slot),
    .cell_abort(cell_abort),
    .ev_frame_accepted(ev_frame_accepted),
    .ev_frame_written(ev_frame_written),
    .ev_drop_no_slot(ev_drop_no_slot),
    .ev_drop_format(ev_drop_format),
    .ev_truncated(ev_truncated),
    .ev_stray_cell(ev_stray_cell),
    .ev_bad_frame(ev_bad_frame)
  );

  // write formats
  logic [PROFILE_BITS-1:0]      read_profile;
  logic                         rd_fmt_direct;
  logic [3:0]                   rd_fmt_order;
  logic                         rd_fmt_has_part2;
  logic [POS_BITS*COLUMNS-1:0]  rd_fmt_start1;
  logic [POS_BITS*COLUMNS-1:0]  rd_fmt_start2;
  logic [BANK_BITS*COLUMNS-1:0] rd_fmt_skew1;
  logic [BANK_BITS*COLUMNS-1:0] rd_fmt_skew2;

  format_table formats (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .scan_mode(scan_mode),
    .fmt_wr_valid(fmt_wr_valid),
    .fmt_wr_addr(fmt_wr_addr),
    .fmt_wr_data(fmt_wr_data),
    .fmt_wr_strb(fmt_wr_strb),
    .fmt_wr_refused(fmt_wr_refused),
    .fmt_rd_addr(fmt_rd_addr),
    .fmt_rd_data(fmt_rd_data),
    .format_in_use(format_in_use),
    .format_enabled(format_enabled),
    .write_profile(write_profile),
    .wr_fmt_enable(wr_fmt_enable),
    .wr_fmt_direct(wr_fmt_direct),
    .wr_fmt_short(wr_fmt_short),
    .wr_fmt_order(wr_fmt_order),
    .wr_fmt_lane_map(wr_fmt_lane_map),
    .wr_fmt_rows1(wr_fmt_rows1),
    .wr_fmt_rows2(wr_fmt_rows2),
    .wr_fmt_end1(wr_fmt_end1),
    .wr_fmt_skew1(wr_fmt_skew1),
    .wr_fmt_skew2(wr_fmt_skew2),
    .wr_fmt_first_row(wr_fmt_first_row),
    .wr_fmt_start1(wr_fmt_start1),
    .wr_fmt_start2(wr_fmt_start2),
    .start_profile(start_profile),
    .start_fmt_direct(start_fmt_direct),
    .start_fmt_first(start_fmt_first),
    .read_profile(read_profile),
    .rd_fmt_direct(rd_fmt_direct),
    .rd_fmt_order(rd_fmt_order),
    .rd_fmt_has_part2(rd_fmt_has_part2),
    .rd_fmt_start1(rd_fmt_start1),
    .rd_fmt_start2(rd_fmt_start2),
    .rd_fmt_skew1(rd_fmt_skew1),
    .rd_fmt_skew2(rd_fmt_skew2)
  );

  // frame slots
  logic                    read_frame_valid;
  logic                    read_frame_slot;
  logic [TAG_BITS-1:0]     read_frame_tag;
  logic [PROFILE_BITS-1:0] read_frame_profile;
  logic                    read_frame_short;
  logic                    read_frame_start;
  logic                    read_frame_done;
  logic [1:0]              stored_tag_valid;
  logic [2*TAG_BITS-1:0]   stored_tag;

  frame_slots slots (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .write_accept(write_accept),
    .write_complete(write_complete),
    .write_abort(write_abort),
    .write_tag(write_tag),
    .write_profile(write_profile),
    .write_short(write_short),
    .write_slot(write_slot),
    .write_slot_free(write_slot_free),
    .read_frame_valid(read_frame_valid),
    .read_frame_slot(read_frame_slot),
    .read_frame_tag(read_frame_tag),
    .read_frame_profile(read_frame_profile),
    .read_frame_short(read_frame_short),
    .read_frame_start(read_frame_start),
    .read_frame_done(read_frame_done),
    .stored_tag_valid(stored_tag_valid),
    .stored_tag(stored_tag),
    .format_in_use(format_in_use),
    .slot_writing(slot_writing),
    .slot_full(slot_full),
    .slot_reading(slot_reading)
  );

  // columns, combiners and write queues
  logic [COLUMNS-1:0]           wq_valid;
  logic [BANK_BITS*COLUMNS-1:0] wq_bank;
  logic [ROW_BITS*COLUMNS-1:0]  wq_row;
  logic [WORD_BITS*COLUMNS-1:0] wq_data;
  logic [WORD_LLRS*COLUMNS-1:0] wq_mask;
  logic [COLUMNS-1:0]           wq_pop;
  logic [2*BANKS-1:0]           slot_bank_pending;

  column_crossbar columns (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .cell_write(cell_write),
    .cell_frame_start(cell_frame_start),
    .cell_part2(cell_part2),
    .cell_last_part1(cell_last_part1),
    .cell_last(cell_last),
    .cell_data(cell_data),
    .cell_slot(cell_slot),
    .cell_abort(cell_abort),
    .next_start(next_start),
    .start_fmt_direct(start_fmt_direct),
    .start_fmt_first(start_fmt_first),
    .wr_fmt_direct(wr_fmt_direct),
    .wr_fmt_short(wr_fmt_short),
    .wr_fmt_order(wr_fmt_order),
    .wr_fmt_lane_map(wr_fmt_lane_map),
    .wr_fmt_end1(wr_fmt_end1),
    .wr_fmt_skew1(wr_fmt_skew1),
    .wr_fmt_skew2(wr_fmt_skew2),
    .wr_fmt_first_row(wr_fmt_first_row),
    .wr_fmt_start1(wr_fmt_start1),
    .wr_fmt_start2(wr_fmt_start2),
    .wq_valid(wq_valid),
    .wq_bank(wq_bank),
    .wq_row(wq_row),
    .wq_data(wq_data),
    .wq_mask(wq_mask),
    .wq_pop(wq_pop),
    .slot_bank_pending(slot_bank_pending),
    .ev_queue_overflow(ev_queue_overflow)
  );

  // bank ports
  logic [COLUMNS-1:0]         bank_pop [BANKS];
  logic [BANKS-1:0]           write_busy;
  logic [BANKS-1:0]           read_request;
  logic [ROW_BITS-1:0]        read_row;
  logic [BANKS*WORD_BITS-1:0] bank_read_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : banks
    bank_port #(.BANK(bank)) port (
      .clk(clk_core),
      .rst_n(rst_core_sync_n),
      .wq_valid(wq_valid),
      .wq_bank(wq_bank),
      .wq_row(wq_row),
      .wq_data(wq_data),
      .wq_mask(wq_mask),
      .wq_pop(bank_pop[bank]),
      .write_busy(write_busy[bank]),
      .read_request(read_request[bank]),
      .read_row(read_row),
      .read_data(bank_read_data[bank*WORD_BITS +: WORD_BITS])
    );
  end

  // a head targets exactly one bank, so at most one port pops it
  always_comb begin
    wq_pop = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      wq_pop = wq_pop | bank_pop[bank];
    end
  end

  // read side
  logic                    table_read_select;
  logic [GROUP_BITS-1:0]   table_read_entry;
  logic [GROUP_BITS-1:0]   table_read_group;
  logic                    reading_valid;
  logic                    reading_table;
  logic                    credit_return;
  logic                    capture_valid;
  logic [BANK_BITS-1:0]    capture_rotation;
  logic [GROUP_BITS-1:0]   capture_index;
  logic                    capture_first;
  logic                    capture_last;

  read_sequencer sequencer (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .read_frame_valid(read_frame_valid),
    .read_frame_slot(read_frame_slot),
    .read_frame_tag(read_frame_tag),
    .read_frame_profile(read_frame_profile),
    .read_frame_short(read_frame_short),
    .stored_tag_valid(stored_tag_valid),
    .read_frame_start(read_frame_start),
    .read_frame_done(read_frame_done),
    .table_valid(table_valid),
    .table_tag(table_tag),
    .table_read_select(table_read_select),
    .table_read_entry(table_read_entry),
    .table_read_group(table_read_group),
    .reading_valid(reading_valid),
    .reading_table(reading_table),
    .read_profile(read_profile),
    .rd_fmt_direct(rd_fmt_direct),
    .rd_fmt_order(rd_fmt_order),
    .rd_fmt_has_part2(rd_fmt_has_part2),
    .rd_fmt_start1(rd_fmt_start1),
    .rd_fmt_start2(rd_fmt_start2),
    .rd_fmt_skew1(rd_fmt_skew1),
    .rd_fmt_skew2(rd_fmt_skew2),
    .write_busy(write_busy),
    .slot_bank_pending(slot_bank_pending),
    .read_request(read_request),
    .read_row(read_row),
    .credit_return(credit_return),
    .capture_valid(capture_valid),
    .capture_rotation(capture_rotation),
    .capture_index(capture_index),
    .capture_first(capture_first),
    .capture_last(capture_last),
    .ev_table_wait(ev_table_wait)
  );

  group_table #(.GROUP_TABLES(GROUP_TABLES)) tables (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .scan_mode(scan_mode),
    .tbl_wr_valid(tbl_wr_valid),
    .tbl_wr_addr(tbl_wr_addr),
    .tbl_wr_data(tbl_wr_data),
    .tbl_wr_strb(tbl_wr_strb),
    .tbl_wr_refused(tbl_wr_refused),
    .tbl_rd_addr(tbl_rd_addr),
    .tbl_rd_data(tbl_rd_data),
    .stored_tag_valid(stored_tag_valid),
    .stored_tag(stored_tag),
    .read_frame_slot(read_frame_slot),
    .reading_valid(reading_valid),
    .reading_table(reading_table),
    .table_read_select(table_read_select),
    .table_read_entry(table_read_entry),
    .table_read_group(table_read_group),
    .table_valid(table_valid),
    .table_tag(table_tag),
    .table_in_use(table_in_use)
  );

  // beat assembly and east port
  logic                  beat_ready;
  logic                  beat_valid;
  logic [BEAT_BITS-1:0]  beat_data;
  logic [GROUP_BITS-1:0] beat_index;
  logic                  beat_first;
  logic                  beat_last;

  beat_aligner aligner (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .bank_read_data(bank_read_data),
    .capture_valid(capture_valid),
    .capture_rotation(capture_rotation),
    .capture_index(capture_index),
    .capture_first(capture_first),
    .capture_last(capture_last),
    .beat_ready(beat_ready),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_index(beat_index),
    .beat_first(beat_first),
    .beat_last(beat_last)
  );

  output_stage east (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_index(beat_index),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_ready(beat_ready),
    .grp_data(grp_data),
    .grp_index(grp_index),
    .grp_first(grp_first),
    .grp_last(grp_last),
    .grp_valid(grp_valid),
    .grp_ready(grp_ready),
    .credit_return(credit_return),
    .ev_frame_delivered(ev_frame_delivered)
  );

  // time deinterleaver
  logic        tdi_core_release;
  logic [10:0] tdi_shadow_rows;
  logic [31:0] tdi_shadow_base;
  logic [4:0]  tdi_shadow_ring_log2;
  logic        tdi_mem_done;
  logic        tdi_mem_lost;
  logic [8:0]  tdi_combine_write_gray;
  logic [8:0]  tdi_combine_read_gray;
  logic [8:0]  tdi_prefetch_read_gray;
  logic [8:0]  tdi_prefetch_write_gray;

  logic        combine_write_enable;
  logic [8:0]  combine_write_address;
  logic [31:0] combine_write_data;
  logic        combine_read_enable;
  logic [8:0]  combine_read_address;
  logic [31:0] combine_read_data;
  logic        prefetch_write_enable;
  logic [8:0]  prefetch_write_address;
  logic [31:0] prefetch_write_data;
  logic        prefetch_read_enable;
  logic [8:0]  prefetch_read_address;
  logic [31:0] prefetch_read_data;

  // time deinterleaver clock gates
  // Once the core side is off and disabled, its registers and the combine
  // buffer's write port stop, and the memory side stops after it has seen
  // that through its own synchronizer and gone quiet. A core side reset
  // opens both, since the core side leaves reset with a request.
  logic tdi_core_idle;
  logic tdi_mem_idle;
  logic tdi_sleep;
  logic tdi_sleep_view;
  logic clk_core_tdi;
  logic clk_mem_tdi;

  clock_gate tdi_core_gate (
    .clk(clk_core),
    .enable(!tdi_core_idle),
    .test_enable(scan_mode),
    .gated_clk(clk_core_tdi)
  );

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      tdi_sleep <= 1'b0;
    end else begin
      tdi_sleep <= tdi_core_idle;
    end
  end

  sync_cell #(.WIDTH(1)) tdi_sleep_sync (
    .clk(clk_mem),
    .rst_n(rst_mem_sync_n),
    .d(tdi_sleep),
    .q(tdi_sleep_view)
  );

  clock_gate tdi_mem_gate (
    .clk(clk_mem),
    .enable(!(tdi_sleep_view && tdi_mem_idle)),
    .test_enable(scan_mode),
    .gated_clk(clk_mem_tdi)
  );

  tdi_core deinterleaver_core (
    .clk(clk_core_tdi),
    .rst_n(rst_core_sync_n),
    .cfg_tdi_enable(cfg_tdi_enable),
    .cfg_tdi_rows(cfg_tdi_rows),
    .cfg_tdi_base(cfg_tdi_base),
    .cfg_tdi_ring_log2(cfg_tdi_ring_log2),
    .port_valid(port_valid),
    .port_sof(port_sof),
    .port_mode(port_mode),
    .port_data(port_data),
    .tdi_selected(tdi_selected),
    .tdi_cell_valid(tdi_cell_valid),
    .tdi_cell_sof(tdi_cell_sof),
    .tdi_cell_mode(tdi_cell_mode),
    .tdi_cell_data(tdi_cell_data),
    .tdi_cell_poison(tdi_cell_poison),
    .tdi_active(tdi_active),
    .tdi_synced(tdi_synced),
    .ev_tdi_cell_lost(ev_tdi_cell_lost),
    .ev_tdi_sync_drop(ev_tdi_sync_drop),
    .ev_tdi_sync_error(ev_tdi_sync_error),
    .ev_tdi_read_error(ev_tdi_read_error),
    .ev_tdi_invalid_slot(ev_tdi_invalid_slot),
    .idle(tdi_core_idle),
    .core_release(tdi_core_release),
    .shadow_rows(tdi_shadow_rows),
    .shadow_base(tdi_shadow_base),
    .shadow_ring_log2(tdi_shadow_ring_log2),
    .mem_done(tdi_mem_done),
    .mem_lost(tdi_mem_lost),
    .combine_write_gray(tdi_combine_write_gray),
    .combine_read_gray(tdi_combine_read_gray),
    .prefetch_read_gray(tdi_prefetch_read_gray),
    .prefetch_write_gray(tdi_prefetch_write_gray),
    .combine_write_enable(combine_write_enable),
    .combine_write_address(combine_write_address),
    .combine_write_data(combine_write_data),
    .prefetch_read_enable(prefetch_read_enable),
    .prefetch_read_address(prefetch_read_address),
    .prefetch_read_data(prefetch_read_data)
  );

  tdi_mem deinterleaver_memory (
    .clk(clk_mem_tdi),
    .rst_n(rst_mem_sync_n),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .core_release(tdi_core_release),
    .shadow_rows(tdi_shadow_rows),
    .shadow_base(tdi_shadow_base),
    .shadow_ring_log2(tdi_shadow_ring_log2),
    .mem_done(tdi_mem_done),
    .mem_lost(tdi_mem_lost),
    .combine_write_gray(tdi_combine_write_gray),
    .combine_read_gray(tdi_combine_read_gray),
    .prefetch_read_gray(tdi_prefetch_read_gray),
    .prefetch_write_gray(tdi_prefetch_write_gray),
    .combine_read_enable(combine_read_enable),
    .combine_read_address(combine_read_address),
    .combine_read_data(combine_read_data),
    .prefetch_write_enable(prefetch_write_enable),
    .prefetch_write_address(prefetch_write_address),
    .prefetch_write_data(prefetch_write_data),
    .idle(tdi_mem_idle)
  );

  // write-combining buffer, written on clk_core
  tdi_buffer_sram combine_buffer (
    .write_clk(clk_core_tdi),
    .write_enable(combine_write_enable),
    .write_address(combine_write_address),
    .write_data(combine_write_data),
    .read_clk(clk_mem_tdi),
    .read_enable(combine_read_enable),
    .read_address(combine_read_address),
    .read_data(combine_read_data)
  );

  // prefetch buffer, written on clk_mem
  tdi_buffer_sram prefetch_buffer (
    .write_clk(clk_mem_tdi),
    .write_enable(prefetch_write_enable),
    .write_address(prefetch_write_address),
    .write_data(prefetch_write_data),
    .read_clk(clk_core_tdi),
    .read_enable(prefetch_read_enable),
    .read_address(prefetch_read_address),
    .read_data(prefetch_read_data)
  );

endmodule
