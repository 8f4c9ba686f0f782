module tdi_pointer_view #(
  parameter int WIDTH = 9
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] value
);

  logic [WIDTH-1:0] gray_sync;
  logic [WIDTH-1:0] binary;

  sync_cell #(.WIDTH(WIDTH)) pointer_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(gray),
    .q(gray_sync)
  );

  // gray to binary
  always_comb begin
    binary[WIDTH-1] = gray_sync[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray_sync[i];
    end
  end

  // This stage puts the view one register behind the flags that qualify it, so a pointer cleared
  // together with a flag change is never seen before that flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= binary;
    end
  end

endmodule
