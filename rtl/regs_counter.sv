// 32-bit event counter, saturating at all ones
module regs_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        count,
  output logic [31:0] value
);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      value <= 32'd0;
    end else if (count && (value != 32'hFFFF_FFFF)) begin
      value <= value + 32'd1;
    end
  end

endmodule
