module group_table
  import dint_pkg::*;
#(
  parameter int GROUP_TABLES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_mode,

  input  logic                          tbl_wr_valid,
  input  logic [8:0]                    tbl_wr_addr,
  // only bytes 0 and 3 of a table word hold fields
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   tbl_wr_data,
  input  logic [3:0]                    tbl_wr_strb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          tbl_wr_refused,
  input  logic [8:0]                    tbl_rd_addr,
  output logic [31:0]                   tbl_rd_data,

  input  logic [1:0]                    stored_tag_valid,
  input  logic [2*TAG_BITS-1:0]         stored_tag,
  input  logic                          read_frame_slot,

  input  logic                          reading_valid,
  input  logic                          reading_table,
  input  logic                          table_read_select,
  input  logic [GROUP_BITS-1:0]         table_read_entry,
  output logic [GROUP_BITS-1:0]         table_read_group,

  output logic [1:0]                    table_valid,
  output logic [2*TAG_BITS-1:0]         table_tag,
  output logic [1:0]                    table_in_use
);

  localparam logic [7:0] TAG_ENTRY = 8'd192;

  logic                     write_table;
  logic [7:0]               write_entry;
  logic                     write_mapped;
  logic                     entry_write;
  logic                     tag_write;
  logic                     read_table;
  logic [7:0]               read_entry;
  logic                     read_mapped;

  logic [GROUP_BITS-1:0]    walk_entry [GROUP_TABLES];
  logic [GROUP_BITS-1:0]    register_entry [GROUP_TABLES];
  logic [TAG_BITS-1:0]      tags [GROUP_TABLES];
  logic [GROUP_TABLES-1:0]  tags_valid;
  logic [GROUP_TABLES-1:0]  in_use;
  logic [GROUP_TABLES-1:0]  storage_clock;
  logic [GROUP_TABLES-1:0]  storage_write;

  // address decode
  assign write_table = tbl_wr_addr[8];
  assign write_entry = tbl_wr_addr[7:0];
  assign write_mapped = tbl_wr_valid && (32'(write_table) < GROUP_TABLES);
  assign entry_write = write_mapped && (write_entry < 8'(GROUPS_LONG));
  assign tag_write = write_mapped && (write_entry == TAG_ENTRY);

  // in use by the next frame to be read or by the read walk
  // Only the frame at the head of the read order holds a table. A later frame
  // that also matches must not hold it, or with one table a frame of another
  // rate stored between them could never get its table loaded.
  always_comb begin
    for (int t = 0; t < GROUP_TABLES; t++) begin
      logic head_match;
      head_match = stored_tag_valid[read_frame_slot]
                && (stored_tag[read_frame_slot*TAG_BITS +: TAG_BITS] == tags[t]);
      in_use[t] = tags_valid[t] && (head_match || (reading_valid && (32'(reading_table) == t)));
    end
  end

  // refusals
  always_comb begin
    tbl_wr_refused = 1'b0;
    for (int t = 0; t < GROUP_TABLES; t++) begin
      if (32'(write_table) == t) begin
        tbl_wr_refused = (entry_write && tags_valid[t]) || (tag_write && in_use[t]);
      end
    end
  end

  // tag registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < GROUP_TABLES; t++) begin
        tags[t] <= '0;
        tags_valid[t] <= 1'b0;
      end
    end else begin
      for (int t = 0; t < GROUP_TABLES; t++) begin
        if (tag_write && (32'(write_table) == t) && !in_use[t]) begin
          if (tbl_wr_strb[0]) begin
            tags[t] <= tbl_wr_data[TAG_BITS-1:0];
          end
          if (tbl_wr_strb[3]) begin
            tags_valid[t] <= tbl_wr_data[31];
          end
        end
      end
    end
  end

  // entry storage, one gated clock per table
  for (genvar t = 0; t < GROUP_TABLES; t++) begin : storage
    logic [GROUP_BITS-1:0] entries [GROUPS_LONG];

    assign storage_write[t] = entry_write && (32'(write_table) == t) && !tags_valid[t] && tbl_wr_strb[0];

    clock_gate gate (
      .clk         (clk),
      .enable      (storage_write[t]),
      .test_enable (scan_mode),
      .gated_clk   (storage_clock[t])
    );

    always_ff @(posedge storage_clock[t]) begin
      for (int k = 0; k < GROUPS_LONG; k++) begin
        if (storage_write[t] && (write_entry == 8'(k))) begin
          entries[k] <= tbl_wr_data[GROUP_BITS-1:0];
        end
      end
    end

    assign walk_entry[t] = entries[table_read_entry];
    assign register_entry[t] = entries[read_entry];
  end

  // read walk lookup
  always_comb begin
    table_read_group = '0;
    for (int t = 0; t < GROUP_TABLES; t++) begin
      if (32'(table_read_select) == t) begin
        table_read_group = walk_entry[t];
      end
    end
  end

  // register reads
  assign read_table = tbl_rd_addr[8];
  assign read_entry = tbl_rd_addr[7:0];
  assign read_mapped = (32'(read_table) < GROUP_TABLES);

  always_comb begin
    tbl_rd_data = '0;
    for (int t = 0; t < GROUP_TABLES; t++) begin
      if (read_mapped && (32'(read_table) == t)) begin
        if (read_entry < 8'(GROUPS_LONG)) begin
          tbl_rd_data[GROUP_BITS-1:0] = register_entry[t];
        end else if (read_entry == TAG_ENTRY) begin
          tbl_rd_data[31] = tags_valid[t];
          tbl_rd_data[TAG_BITS-1:0] = tags[t];
        end
      end
    end
  end

  // status
  always_comb begin
    table_valid = '0;
    table_tag = '0;
    table_in_use = '0;
    for (int t = 0; t < GROUP_TABLES; t++) begin
      table_valid[t] = tags_valid[t];
      table_tag[t*TAG_BITS +: TAG_BITS] = tags[t];
      table_in_use[t] = in_use[t];
    end
  end

endmodule
