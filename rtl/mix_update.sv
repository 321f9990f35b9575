// Mean and variance update of the component that a return matched, e5 to e9.
// It runs for every matched return; the merge keeps the result of the first
// return of the beam that matched each component. A matched return has
// |d| < 1024, so d is carried in 11 bits and beta nibble * d in 15. Both sums
// are formed as 4096 mu + beta d + dither before the shift, and the result
// stays in 0 to 65535, so only the lower variance bound needs a clamp.
module mix_update (
  input  logic        clk,
  input  logic        rst,
  input  logic        active_e5,
  input  logic [15:0] range_e5,
  input  logic [15:0] mean_e5,
  input  logic [15:0] variance_e5,
  input  logic [19:0] square_e5,
  input  logic [11:0] beta,
  input  logic [11:0] dither_e7,
  input  logic [15:0] variance_min,
  output logic [15:0] mean_e9,
  output logic [15:0] variance_e9
);

  logic active_e6;
  logic active_e7;
  logic active_e8;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_e6 <= 1'b0;
      active_e7 <= 1'b0;
      active_e8 <= 1'b0;
    end else begin
      active_e6 <= active_e5;
      active_e7 <= active_e6;
      active_e8 <= active_e7;
    end
  end

  // differences, e5-e6
  logic signed [16:0] difference_e5;
  logic [15:0]        square_sat_e5;
  logic signed [16:0] variance_step_e5;

  assign difference_e5 = $signed({1'b0, range_e5}) - $signed({1'b0, mean_e5});
  // the square comes without its bit 1, which is always 0
  assign square_sat_e5 = (square_e5[19:15] != 5'd0) ? 16'hffff : {square_e5[14:1], 1'b0, square_e5[0]};
  assign variance_step_e5 = $signed({1'b0, square_sat_e5}) - $signed({1'b0, variance_e5});

  logic signed [10:0] difference_e6;
  logic signed [16:0] variance_step_e6;
  logic [15:0]        mean_e6;
  logic [15:0]        variance_e6;

  always_ff @(posedge clk) begin
    if (active_e5) begin
      difference_e6 <= difference_e5[10:0];
      variance_step_e6 <= variance_step_e5;
      mean_e6 <= mean_e5;
      variance_e6 <= variance_e5;
    end
  end

  // products by beta nibbles, e6-e7
  logic [2:0][14:0] mean_part_e6;
  logic [2:0][20:0] variance_part_e6;

  for (genvar i = 0; i < 3; i++) begin : g_part
    logic signed [4:0]  beta_nibble;
    logic signed [14:0] mean_product;
    logic signed [20:0] variance_product;

    assign beta_nibble = {1'b0, beta[4*i +: 4]};
    assign mean_product = beta_nibble * difference_e6;
    assign variance_product = beta_nibble * variance_step_e6;
    assign mean_part_e6[i] = mean_product;
    assign variance_part_e6[i] = variance_product;
  end

  logic [2:0][14:0] mean_part_e7;
  logic [2:0][20:0] variance_part_e7;
  logic [15:0]      mean_e7;
  logic [15:0]      variance_e7;

  always_ff @(posedge clk) begin
    if (active_e6) begin
      mean_part_e7 <= mean_part_e6;
      variance_part_e7 <= variance_part_e6;
      mean_e7 <= mean_e6;
      variance_e7 <= variance_e6;
    end
  end

  // sums, e7-e8
  logic signed [30:0] mean_sum_e7;
  logic signed [30:0] variance_sum_e7;

  assign mean_sum_e7 = $signed({3'd0, mean_e7, 12'd0})
                     + $signed({{16{mean_part_e7[0][14]}}, mean_part_e7[0]})
                     + $signed({{12{mean_part_e7[1][14]}}, mean_part_e7[1], 4'd0})
                     + $signed({{8{mean_part_e7[2][14]}}, mean_part_e7[2], 8'd0})
                     + $signed({19'd0, dither_e7});
  assign variance_sum_e7 = $signed({3'd0, variance_e7, 12'd0})
                         + $signed({{10{variance_part_e7[0][20]}}, variance_part_e7[0]})
                         + $signed({{6{variance_part_e7[1][20]}}, variance_part_e7[1], 4'd0})
                         + $signed({{2{variance_part_e7[2][20]}}, variance_part_e7[2], 8'd0})
                         + $signed({19'd0, dither_e7});

  logic [15:0] mean_e8;
  logic [15:0] variance_e8;
  logic [15:0] variance_min_e8;

  always_ff @(posedge clk) begin
    if (active_e7) begin
      mean_e8 <= 16'(mean_sum_e7 >>> 12);
      variance_e8 <= 16'(variance_sum_e7 >>> 12);
      variance_min_e8 <= variance_min;
    end
  end

  // lower variance bound, e8-e9
  always_ff @(posedge clk) begin
    if (active_e8) begin
      mean_e9 <= mean_e8;
      variance_e9 <= (variance_e8 < variance_min_e8) ? variance_min_e8 : variance_e8;
    end
  end

  near_difference: assert property (@(posedge clk) disable iff (rst)
    active_e5 |-> difference_e5[16:10] == 7'h00 || difference_e5[16:10] == 7'h7f);
  mean_in_range: assert property (@(posedge clk) disable iff (rst)
    active_e7 |-> mean_sum_e7[30:28] == 3'd0);
  variance_in_range: assert property (@(posedge clk) disable iff (rst)
    active_e7 |-> variance_sum_e7[30:28] == 3'd0);

endmodule
