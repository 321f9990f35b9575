// Ground-frame position of each point. The beam's geometry word is read from
// u_geom_ram at e1 (held for further returns of the beam when ingest does not
// read again), the range offset is applied, and two products (elevation, then
// azimuth) each take two stages: partial products on the low and high byte of
// the angle, then their sum. x, y and z leave at e9, beside the label.
module u_geom
  import etamine_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // geometry RAM read, e0-e1
  input  logic        geom_rd_en,
  input  logic [6:0]  geom_rd_beam,

  // point at e1
  input  logic        pt_valid,
  input  point_t      pt,

  // mailbox write from u_regs
  input  logic        geom_wr_valid,
  input  logic [6:0]  geom_wr_beam,
  input  logic [63:0] geom_wr_data,
  output logic        geom_wr_ready,

  // position at e9
  output logic [15:0] geom_x,
  output logic [15:0] geom_y,
  output logic [11:0] geom_z
);

  // RAM port
  logic        ram_write;
  logic        ram_ce;
  logic [6:0]  ram_addr;
  logic [63:0] ram_rdata;
  logic        read_q;
  logic [63:0] held_word;

  // stage valids, e2 to e8
  logic [8:2]  valid;

  // e1-e2: geometry word and range offset
  logic [63:0]        word;
  logic signed [17:0] range_sum;
  logic [16:0]        range_adjusted;

  logic [16:0]        range_e2;
  logic signed [15:0] sin_el_e2;
  logic signed [15:0] cos_el_e2;
  logic signed [15:0] z_offset_e2;
  logic [9:0]         azimuth_e2;

  // e2-e3: elevation partial products, azimuth table
  logic [14:0]        table_sine;
  logic [14:0]        table_cosine;

  logic [24:0]        h_low_e3;
  logic signed [25:0] h_high_e3;
  logic [24:0]        v_low_e3;
  logic signed [25:0] v_high_e3;
  logic [14:0]        sin_az_magnitude_e3;
  logic               sin_az_negative_e3;
  logic [14:0]        cos_az_magnitude_e3;
  logic               cos_az_negative_e3;
  logic signed [15:0] z_offset_e3;

  // e3-e4: elevation sums, signed azimuth
  logic signed [34:0] h_product;
  logic signed [34:0] v_product;
  logic signed [15:0] sin_az;
  logic signed [15:0] cos_az;

  logic signed [18:0] h_e4;
  logic signed [18:0] v_e4;
  logic signed [15:0] sin_az_e4;
  logic signed [15:0] cos_az_e4;
  logic signed [15:0] z_offset_e4;

  // e4-e5: azimuth partial products, z
  logic signed [27:0] x_low_e5;
  logic signed [26:0] x_high_e5;
  logic signed [27:0] y_low_e5;
  logic signed [26:0] y_high_e5;
  logic signed [17:0] z_sum_e5;

  // e5-e6: azimuth sums, z limit
  logic signed [35:0] x_product;
  logic signed [35:0] y_product;
  logic signed [11:0] z_limited;

  logic signed [19:0] x_wide_e6;
  logic signed [19:0] y_wide_e6;
  logic signed [11:0] z_e6;

  // e6-e9: x and y limits, then delay to the label stage
  logic signed [15:0] x_limited;
  logic signed [15:0] y_limited;
  logic [15:0]        x_e7;
  logic [15:0]        y_e7;
  logic [11:0]        z_e7;
  logic [15:0]        x_e8;
  logic [15:0]        y_e8;
  logic [11:0]        z_e8;
  logic [15:0]        x_e9;
  logic [15:0]        y_e9;
  logic [11:0]        z_e9;

  // only range and azimuth of the point are used here
  logic        unused_point;
  assign unused_point = ^{pt.beam, pt.ret, pt.intensity, pt.first, pt.col_last, pt.column, pt.slot};

  // mailbox writes take cycles with no point read
  assign ram_write = geom_wr_valid && !geom_rd_en;
  assign ram_ce = geom_rd_en || ram_write;
  assign ram_addr = geom_rd_en ? geom_rd_beam : geom_wr_beam;
  assign geom_wr_ready = !geom_rd_en;

  sram_sp_128x64 u_geom_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_write),
    .addr  (ram_addr),
    .wdata (geom_wr_data),
    .rdata (ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
      valid <= '0;
    end else begin
      read_q <= geom_rd_en;
      valid <= {valid[7:2], pt_valid};
    end
  end

  // e1-e2
  assign word = read_q ? ram_rdata : held_word;
  assign range_sum = $signed({2'b00, pt.range}) + 18'(signed'(word[47:32]));
  assign range_adjusted = range_sum[17] ? 17'd0 : range_sum[16:0];

  always_ff @(posedge clk) begin
    if (read_q) begin
      held_word <= ram_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (pt_valid) begin
      range_e2 <= range_adjusted;
      sin_el_e2 <= word[15:0];
      cos_el_e2 <= word[31:16];
      z_offset_e2 <= word[63:48];
      azimuth_e2 <= pt.azimuth[15:6];
    end
  end

  // e2-e3
  geom_sin_table u_sin_table (
    .offset       (azimuth_e2[7:0]),
    .sine_value   (table_sine),
    .cosine_value (table_cosine)
  );

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      h_low_e3 <= range_e2 * cos_el_e2[7:0];
      h_high_e3 <= $signed({1'b0, range_e2}) * $signed(cos_el_e2[15:8]);
      v_low_e3 <= range_e2 * sin_el_e2[7:0];
      v_high_e3 <= $signed({1'b0, range_e2}) * $signed(sin_el_e2[15:8]);
      sin_az_magnitude_e3 <= azimuth_e2[8] ? table_cosine : table_sine;
      sin_az_negative_e3 <= azimuth_e2[9];
      cos_az_magnitude_e3 <= azimuth_e2[8] ? table_sine : table_cosine;
      cos_az_negative_e3 <= azimuth_e2[9] ^ azimuth_e2[8];
      z_offset_e3 <= z_offset_e2;
    end
  end

  // e3-e4
  assign h_product = (35'(h_high_e3) <<< 8) + $signed({10'd0, h_low_e3});
  assign v_product = (35'(v_high_e3) <<< 8) + $signed({10'd0, v_low_e3});
  assign sin_az = sin_az_negative_e3 ? -$signed({1'b0, sin_az_magnitude_e3}) : $signed({1'b0, sin_az_magnitude_e3});
  assign cos_az = cos_az_negative_e3 ? -$signed({1'b0, cos_az_magnitude_e3}) : $signed({1'b0, cos_az_magnitude_e3});

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      h_e4 <= 19'(h_product >>> 14);
      v_e4 <= 19'(v_product >>> 14);
      sin_az_e4 <= sin_az;
      cos_az_e4 <= cos_az;
      z_offset_e4 <= z_offset_e3;
    end
  end

  // e4-e5
  always_ff @(posedge clk) begin
    if (valid[4]) begin
      x_low_e5 <= h_e4 * $signed({1'b0, cos_az_e4[7:0]});
      x_high_e5 <= h_e4 * $signed(cos_az_e4[15:8]);
      y_low_e5 <= h_e4 * $signed({1'b0, sin_az_e4[7:0]});
      y_high_e5 <= h_e4 * $signed(sin_az_e4[15:8]);
      z_sum_e5 <= 18'(v_e4 >>> 2) + 18'(z_offset_e4);
    end
  end

  // e5-e6
  assign x_product = (36'(x_high_e5) <<< 8) + 36'(x_low_e5);
  assign y_product = (36'(y_high_e5) <<< 8) + 36'(y_low_e5);

  always_comb begin
    if (z_sum_e5 > 18'sd2047) begin
      z_limited = 12'sd2047;
    end else if (z_sum_e5 < -18'sd2048) begin
      z_limited = -12'sd2048;
    end else begin
      z_limited = 12'(z_sum_e5);
    end
  end

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      x_wide_e6 <= 20'(x_product >>> 16);
      y_wide_e6 <= 20'(y_product >>> 16);
      z_e6 <= z_limited;
    end
  end

  // e6-e7
  always_comb begin
    if (x_wide_e6 > 20'sd32767) begin
      x_limited = 16'sh7FFF;
    end else if (x_wide_e6 < -20'sd32768) begin
      x_limited = -16'sh8000;
    end else begin
      x_limited = 16'(x_wide_e6);
    end
    if (y_wide_e6 > 20'sd32767) begin
      y_limited = 16'sh7FFF;
    end else if (y_wide_e6 < -20'sd32768) begin
      y_limited = -16'sh8000;
    end else begin
      y_limited = 16'(y_wide_e6);
    end
  end

  always_ff @(posedge clk) begin
    if (valid[6]) begin
      x_e7 <= x_limited;
      y_e7 <= y_limited;
      z_e7 <= z_e6;
    end
    if (valid[7]) begin
      x_e8 <= x_e7;
      y_e8 <= y_e7;
      z_e8 <= z_e7;
    end
    if (valid[8]) begin
      x_e9 <= x_e8;
      y_e9 <= y_e8;
      z_e9 <= z_e8;
    end
  end

  assign geom_x = x_e9;
  assign geom_y = y_e9;
  assign geom_z = z_e9;

  // invariants
  write_without_read: assert property (@(posedge clk) disable iff (rst) ram_write |-> !geom_rd_en);

endmodule
