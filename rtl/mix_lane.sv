// One mixture component on the foreground path, e1 to e4: the difference
// r - mu, its square and J2 * var for the match test, and both weight updates.
// The updated weight for M_k = 1 (up) and for M_k = 0 (down) depends only on
// the record as read, so both are ready at e4 and the match picks one later:
// down = (4096 w + dither - alpha w) >> 12, up = (4096 w + offset - alpha w) >> 12
// with offset = dither + 255 alpha, which the lanes share.
// A match needs |d| < 1024 (16 d^2 < J2 var < 2^24), so only an 11-bit
// difference is squared, and a wider one is flagged as no match.
module mix_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        valid_e1,
  input  logic        valid_e2,
  input  logic        valid_e3,
  input  logic [15:0] range_e1,
  input  logic [15:0] mean_e1,
  input  logic [15:0] variance_e2,
  input  logic [7:0]  weight_e2,
  input  logic [11:0] dither_e3,
  input  logic [19:0] offset_e3,
  input  logic [11:0] alpha,
  input  logic [7:0]  match_j2,
  output logic        hit_e4,
  output logic [19:0] square_e4,
  output logic [7:0]  up_e4,
  output logic [7:0]  down_e4
);

  // difference, e1-e2
  logic signed [16:0] difference_e2;

  always_ff @(posedge clk) begin
    if (valid_e1)
      difference_e2 <= $signed({1'b0, range_e1}) - $signed({1'b0, mean_e1});
  end

  // square and products, first half, e2-e3
  // d = 32 high + low: d^2 = 1024 high^2 + 64 high low + low^2
  logic               near_e2;
  logic signed [5:0]  high_e2;
  logic signed [5:0]  low_e2;
  logic signed [10:0] high_high_e2;
  logic signed [10:0] high_low_e2;
  logic [9:0]         low_low_e2;
  logic [3:0][11:0]   variance_part_e2;
  logic [2:0][11:0]   weight_part_e2;

  assign near_e2 = (difference_e2[16:10] == 7'h00) || (difference_e2[16:10] == 7'h7f);
  assign high_e2 = difference_e2[10:5];
  assign low_e2 = {1'b0, difference_e2[4:0]};
  assign high_high_e2 = high_e2 * high_e2;
  assign high_low_e2 = high_e2 * low_e2;
  assign low_low_e2 = difference_e2[4:0] * difference_e2[4:0];

  for (genvar i = 0; i < 4; i++) begin : g_variance_part
    assign variance_part_e2[i] = match_j2 * variance_e2[4*i +: 4];
  end

  for (genvar i = 0; i < 3; i++) begin : g_weight_part
    assign weight_part_e2[i] = alpha[4*i +: 4] * weight_e2;
  end

  logic               near_e3;
  logic [10:0]        high_high_e3;
  logic signed [10:0] high_low_e3;
  logic [9:0]         low_low_e3;
  logic [3:0][11:0]   variance_part_e3;
  logic [2:0][11:0]   weight_part_e3;
  logic [7:0]         weight_e3;

  always_ff @(posedge clk) begin
    if (valid_e2) begin
      near_e3 <= near_e2;
      high_high_e3 <= high_high_e2;
      high_low_e3 <= high_low_e2;
      low_low_e3 <= low_low_e2;
      variance_part_e3 <= variance_part_e2;
      weight_part_e3 <= weight_part_e2;
      weight_e3 <= weight_e2;
    end
  end

  // square and products, second half, e3-e4
  logic signed [21:0] square_e3;
  logic [23:0]        variance_product_e3;
  logic [19:0]        weight_product_e3;
  logic [19:0]        down_full_e3;
  logic [19:0]        up_full_e3;

  assign square_e3 = $signed({1'b0, high_high_e3, 10'd0})
                   + ($signed({{5{high_low_e3[10]}}, high_low_e3, 6'd0}))
                   + $signed({12'd0, low_low_e3});
  assign variance_product_e3 = {12'd0, variance_part_e3[0]}
                             + {8'd0, variance_part_e3[1], 4'd0}
                             + {4'd0, variance_part_e3[2], 8'd0}
                             + {variance_part_e3[3], 12'd0};
  assign weight_product_e3 = {8'd0, weight_part_e3[0]}
                           + {4'd0, weight_part_e3[1], 4'd0}
                           + {weight_part_e3[2], 8'd0};
  // Both results lie in 0 to 2^20 - 1, so 20-bit sums are exact.
  assign down_full_e3 = {weight_e3, dither_e3} - weight_product_e3;
  assign up_full_e3 = {weight_e3, 12'd0} + offset_e3 - weight_product_e3;

  logic        near_e4;
  logic [23:0] variance_product_e4;

  always_ff @(posedge clk) begin
    if (valid_e3) begin
      near_e4 <= near_e3;
      // bit 1 of a square is always 0
      square_e4 <= {square_e3[20:2], square_e3[0]};
      variance_product_e4 <= variance_product_e3;
      up_e4 <= 8'(up_full_e3 >> 12);
      down_e4 <= 8'(down_full_e3 >> 12);
    end
  end

  // match test, e4-e5
  assign hit_e4 = near_e4 && ({square_e4[19:1], 1'b0, square_e4[0], 4'd0} < {1'b0, variance_product_e4});

  // The weight steps stay inside 0 to 255, so the clamps of the update are never needed.
  no_clamp_up: assert property (@(posedge clk) disable iff (rst)
    valid_e3 |-> {1'b0, weight_e3, 12'd0} + {1'b0, offset_e3} < {1'b0, weight_product_e3} + 21'h100000);
  no_clamp_down: assert property (@(posedge clk) disable iff (rst)
    valid_e3 |-> {weight_e3, dither_e3} >= weight_product_e3);
  square_form: assert property (@(posedge clk) disable iff (rst)
    valid_e3 |-> square_e3[21] == 1'b0 && square_e3[1] == 1'b0);

endmodule
