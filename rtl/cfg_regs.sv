module cfg_regs #(
  parameter int GROUP_TABLES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_address,
  input  logic [31:0] access_write_data,
  input  logic [3:0]  access_strobe,
  output logic        access_done,
  output logic [31:0] access_read_data,
  output logic [1:0]  access_response,

  output logic        bridge_request,
  output logic        bridge_write,
  output logic [9:0]  bridge_address,
  output logic [31:0] bridge_write_data,
  output logic [3:0]  bridge_strobe,
  input  logic        bridge_acknowledge,
  input  logic [31:0] bridge_read_data,
  input  logic        bridge_error,
  input  logic        core_active,

  output logic [10:0] cfg_tdi_rows,
  output logic [31:0] cfg_tdi_base,
  output logic [4:0]  cfg_tdi_ring_log2
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

  localparam logic [31:0] IDENTIFIER = 32'h44494E54;

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_TDI_ROWS = 10'h003;
  localparam logic [9:0] ADDRESS_TDI_BASE = 10'h004;
  localparam logic [9:0] ADDRESS_TDI_RING = 10'h005;
  localparam logic [9:0] ADDRESS_TABLE_TAGS = 10'h006;
  localparam logic [9:0] ADDRESS_FIRST_COUNTER = 10'h010;
  localparam logic [9:0] ADDRESS_LAST_COUNTER = 10'h01C;
  localparam logic [7:0] TABLE_ENTRIES = 8'd180;
  localparam logic [7:0] TABLE_TAG_ENTRY = 8'd192;

  logic cfg_register;
  logic core_register;
  logic core_read_only;
  logic format_word;
  logic table_word;
  logic local_done;
  logic core_done;
  logic [31:0] local_read_data;
  logic [1:0] local_response;

  // address decode
  assign format_word = access_address[9:7] == 3'b001 && (access_address[4:3] != 2'b00 || access_address[2:0] < 3'd5);
  assign table_word = access_address[9]
                   && (GROUP_TABLES > 1 || !access_address[8])
                   && (access_address[7:0] < TABLE_ENTRIES || access_address[7:0] == TABLE_TAG_ENTRY);
  assign cfg_register = access_address == ADDRESS_ID
                     || access_address == ADDRESS_TDI_ROWS
                     || access_address == ADDRESS_TDI_BASE
                     || access_address == ADDRESS_TDI_RING;
  assign core_read_only = access_address == ADDRESS_STATUS
                       || access_address == ADDRESS_TABLE_TAGS
                       || (access_address >= ADDRESS_FIRST_COUNTER && access_address <= ADDRESS_LAST_COUNTER);

  // Writes to read-only core registers are refused here, so only reads and
  // control, format or table writes cross to clk_core.
  assign core_register = format_word || table_word || access_address == ADDRESS_CONTROL
                      || (core_read_only && !access_write);

  // local registers
  always_comb begin
    local_read_data = '0;
    local_response = RESPONSE_OKAY;
    if (cfg_register) begin
      case (access_address)
        ADDRESS_ID: local_read_data = IDENTIFIER;
        ADDRESS_TDI_ROWS: local_read_data = {21'd0, cfg_tdi_rows};
        ADDRESS_TDI_BASE: local_read_data = cfg_tdi_base;
        ADDRESS_TDI_RING: local_read_data = {27'd0, cfg_tdi_ring_log2};
        default: local_read_data = '0;
      endcase
      if (access_write && access_address == ADDRESS_ID) begin
        local_response = RESPONSE_SLVERR;
      end
    end else if (core_read_only) begin
      local_response = RESPONSE_SLVERR;
    end else begin
      local_response = RESPONSE_DECERR;
    end
    if (access_write) begin
      local_read_data = '0;
    end
  end

  assign local_done = access_valid && !core_register;

  // local register writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_tdi_rows <= 11'd1024;
      cfg_tdi_base <= 32'd0;
      cfg_tdi_ring_log2 <= 5'd20;
    end else if (local_done && access_write) begin
      case (access_address)
        ADDRESS_TDI_ROWS: begin
          if (access_strobe[0]) begin
            cfg_tdi_rows[7:0] <= access_write_data[7:0];
          end
          if (access_strobe[1]) begin
            cfg_tdi_rows[10:8] <= access_write_data[10:8];
          end
        end
        ADDRESS_TDI_BASE: begin
          for (int i = 0; i < 4; i++) begin
            if (access_strobe[i]) begin
              cfg_tdi_base[8*i +: 8] <= access_write_data[8*i +: 8];
            end
          end
        end
        ADDRESS_TDI_RING: begin
          if (access_strobe[0]) begin
            cfg_tdi_ring_log2 <= access_write_data[4:0];
          end
        end
        default: ;
      endcase
    end
  end

  // bridge to clk_core
  // The request is a level held until the acknowledge is seen, and a new one
  // waits for the acknowledge to fall. clk_core then takes each request
  // exactly once, and a reset of either side leaves both ends idle.
  assign bridge_write = access_write;
  assign bridge_address = access_address;
  assign bridge_write_data = access_write_data;
  assign bridge_strobe = access_strobe;

  assign core_done = access_valid && core_register && (!core_active || (bridge_request && bridge_acknowledge));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_request <= 1'b0;
    end else if (core_done) begin
      bridge_request <= 1'b0;
    end else if (access_valid && core_register && !bridge_request && !bridge_acknowledge) begin
      bridge_request <= 1'b1;
    end
  end

  // response
  // An access that meets clk_core in reset, or is in flight when that reset
  // comes, ends at once with SLVERR and data 0.
  always_comb begin
    access_done = local_done || core_done;
    access_read_data = local_read_data;
    access_response = local_response;
    if (core_register) begin
      if (!core_active) begin
        access_read_data = '0;
        access_response = RESPONSE_SLVERR;
      end else begin
        access_read_data = bridge_read_data;
        access_response = bridge_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end
    end
  end

endmodule
