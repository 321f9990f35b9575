// Point stream from points.hex with the file's idle cycles, held back further where the beam rule needs it
module tb_point_source #(
  parameter int CAPACITY = 65536
) (
  input  logic        clk,
  output logic        tvalid,
  input  logic        tready,
  output logic [63:0] tdata,
  output logic        tlast
);

  logic [79:0] image [0:CAPACITY];
  longint unsigned accept_cycle [0:CAPACITY-1];
  int unsigned count = 0;
  int unsigned failures = 0;

  // control from the test: points below limit may be offered
  int unsigned limit = 0;
  int unsigned next = 0;
  int unsigned idle = 0;
  bit idle_loaded = 1'b0;
  bit restart_request = 1'b0;
  longint unsigned cycle = 0;
  longint unsigned beam_cycle = 0;
  logic [6:0] last_beam = '0;
  bit beam_seen = 1'b0;

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tlast = 1'b0;
  end

  task automatic load(input string path);
    image[0] = '1;
    $readmemh(path, image);
    if (image[0] === '1 || $isunknown(image[0]) || image[0] > 80'(CAPACITY)) begin
      failures++;
      $display("CHECK points_file FAIL cannot read %s", path);
      count = 0;
    end else begin
      count = int'(image[0]);
    end
  endtask

  // offer point 0 again from the next edge, with no idle cycles
  task automatic restart();
    restart_request = 1'b1;
  endtask

  function automatic bit done();
    return next >= count;
  endfunction

  // beam rule: a new beam's first point at least two cycles after the previous beam's first point
  function automatic bit beam_rule_allows(input int unsigned index, input longint unsigned at_cycle);
    if (!beam_seen || image[index + 1][6:0] == last_beam) begin
      return 1'b1;
    end
    return at_cycle >= beam_cycle + 2;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (restart_request) begin
      restart_request = 1'b0;
      next = 0;
      idle = 0;
      idle_loaded = 1'b1;
      beam_seen = 1'b0;
      tvalid <= count > 0 && limit > 0;
      tdata <= image[1][63:0];
      tlast <= image[1][64];
    end else begin
      if (tvalid && tready) begin
        accept_cycle[next] = cycle;
        if (!beam_seen || tdata[6:0] != last_beam) begin
          beam_cycle = cycle;
        end
        last_beam = tdata[6:0];
        beam_seen = 1'b1;
        next++;
        idle_loaded = 1'b0;
      end
      if (!tvalid || tready) begin
        if (next < count && !idle_loaded) begin
          idle = int'(image[next + 1][79:72]);
          idle_loaded = 1'b1;
        end
        if (next < count && idle == 0 && next < limit && beam_rule_allows(next, cycle + 1)) begin
          tvalid <= 1'b1;
          tdata <= image[next + 1][63:0];
          tlast <= image[next + 1][64];
        end else begin
          if (idle > 0) begin
            idle--;
          end
          tvalid <= 1'b0;
        end
      end
    end
  end

endmodule
