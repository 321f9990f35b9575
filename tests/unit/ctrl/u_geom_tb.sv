`timescale 1ns / 1ps
// u_geom against the Geometry formulas, computed here at full width
module u_geom_tb;
  import etamine_pkg::*;

  localparam int POINTS = 20000;
  localparam int LATENCY = 8;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        geom_rd_en = 1'b0;
  logic [6:0]  geom_rd_beam = 7'd0;
  logic        pt_valid = 1'b0;
  point_t      pt = '0;
  logic        geom_wr_valid = 1'b0;
  logic [6:0]  geom_wr_beam = 7'd0;
  logic [63:0] geom_wr_data = 64'd0;
  logic        geom_wr_ready;
  logic [15:0] geom_x;
  logic [15:0] geom_y;
  logic [11:0] geom_z;

  logic [63:0] geometry [128];
  logic [43:0] expected [$];
  logic [LATENCY:1] in_flight = '0;
  int unsigned passed = 0;
  int unsigned failed = 0;

  always #0.625 clk = !clk;

  u_geom dut (.*);

  function automatic longint table_value(input int i);
    return longint'($floor(16384.0 * $sin(2.0 * 3.14159265358979323846 * real'(i) / 1024.0) + 0.5));
  endfunction

  function automatic longint sine_of(input int a);
    int q;
    int o;
    q = (a >> 8) & 3;
    o = a & 255;
    case (q)
      0: return table_value(o);
      1: return table_value(256 - o);
      2: return -table_value(o);
      default: return -table_value(256 - o);
    endcase
  endfunction

  function automatic longint limit(input longint value, input longint low, input longint high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic logic [43:0] reference(input logic [63:0] word, input logic [15:0] range, input logic [15:0] azimuth);
    longint sin_el;
    longint cos_el;
    longint offset;
    longint z_offset;
    longint r;
    longint h;
    longint v;
    longint x;
    longint y;
    longint z;
    int a;
    logic [15:0] x16;
    logic [15:0] y16;
    logic [11:0] z12;
    sin_el = longint'(signed'(word[15:0]));
    cos_el = longint'(signed'(word[31:16]));
    offset = longint'(signed'(word[47:32]));
    z_offset = longint'(signed'(word[63:48]));
    r = longint'(range) + offset;
    if (r < 0) begin
      r = 0;
    end
    h = (r * cos_el) >>> 14;
    v = (r * sin_el) >>> 14;
    a = int'(azimuth[15:6]);
    x = limit((h * sine_of((a + 256) % 1024)) >>> 16, -32768, 32767);
    y = limit((h * sine_of(a)) >>> 16, -32768, 32767);
    z = limit((v >>> 2) + z_offset, -2048, 2047);
    x16 = x[15:0];
    y16 = y[15:0];
    z12 = z[11:0];
    return {z12, y16, x16};
  endfunction

  function automatic logic [15:0] pick16(input int kind);
    case (kind)
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'h4000;
      3: return 16'hC000;
      4: return 16'h0000;
      default: return 16'($urandom);
    endcase
  endfunction

  // output check, LATENCY cycles after the point is at e1
  always @(posedge clk) begin
    logic [43:0] want;
    in_flight <= {in_flight[LATENCY-1:1], pt_valid};
    if (in_flight[LATENCY]) begin
      want = expected.pop_front();
      if ({geom_z, geom_y, geom_x} === want) begin
        passed++;
      end else begin
        failed++;
        if (failed < 10) begin
          $display("FAIL x y z = %0d %0d %0d, expected %0d %0d %0d", $signed(geom_x), $signed(geom_y),
                   $signed(geom_z), $signed(want[15:0]), $signed(want[31:16]), $signed(want[43:32]));
        end
      end
    end
  end

  initial begin
    int beam;
    int previous_beam;
    logic [15:0] range;
    logic [15:0] azimuth;
    bit repeat_beam;
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // geometry through the write port, with corner values
    for (int b = 0; b < 128; b++) begin
      geometry[b] = {pick16($urandom_range(0, 9)), pick16($urandom_range(0, 9)),
                     pick16($urandom_range(0, 9)), pick16($urandom_range(0, 9))};
      geom_wr_valid <= 1'b1;
      geom_wr_beam <= 7'(b);
      geom_wr_data <= geometry[b];
      @(posedge clk);
      while (!geom_wr_ready) begin
        @(posedge clk);
      end
    end
    geom_wr_valid <= 1'b0;
    @(posedge clk);

    // Points: a beam's first point reads the RAM at e0-e1; a repeat of the
    // beam with no read relies on the held word. Gaps carry mailbox writes.
    previous_beam = 0;
    for (int i = 0; i < POINTS; i++) begin
      repeat_beam = (i > 0) && ($urandom_range(0, 3) == 0);
      beam = repeat_beam ? previous_beam : int'($urandom_range(0, 127));
      range = ($urandom_range(0, 7) == 0) ? pick16($urandom_range(0, 5)) : 16'($urandom);
      azimuth = 16'($urandom);
      geom_rd_en <= !repeat_beam;
      geom_rd_beam <= 7'(beam);
      @(posedge clk);
      geom_rd_en <= 1'b0;
      pt_valid <= 1'b1;
      pt <= '0;
      pt.beam <= 7'(beam);
      pt.range <= range;
      pt.azimuth <= azimuth;
      expected.push_back(reference(geometry[beam], range, azimuth));
      previous_beam = beam;
      if ($urandom_range(0, 15) == 0) begin
        // a rewrite of another beam between points
        @(posedge clk);
        pt_valid <= 1'b0;
        beam = int'($urandom_range(0, 127));
        if (beam != previous_beam) begin
          geometry[beam] = {pick16(9), pick16(9), pick16(9), pick16(9)};
          geom_wr_valid <= 1'b1;
          geom_wr_beam <= 7'(beam);
          geom_wr_data <= geometry[beam];
          @(posedge clk);
          geom_wr_valid <= 1'b0;
        end
      end
    end
    @(posedge clk);
    pt_valid <= 1'b0;
    repeat (LATENCY + 2) @(posedge clk);
    if (expected.size() != 0) begin
      failed++;
      $display("FAIL %0d points not checked", expected.size());
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
