// AXI4 slave standing for the memory fabric and DRAM behind the background table
module tb_dram #(
  parameter int RECORDS = 32768,
  parameter int ERRORS = 256
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);
  import tb_random_pkg::*;

  localparam int AR = 0;
  localparam int R = 1;
  localparam int AW = 2;
  localparam int W = 3;
  localparam int B = 4;
  localparam int BEATS = 16;
  localparam int OUTSTANDING = 4;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef struct packed {
    logic [39:0]      addr;
    longint unsigned  due;
    logic [BEATS-1:0] error;
  } read_burst_t;

  typedef struct packed {
    logic [39:0]     addr;
    longint unsigned due;
    logic            error;
  } response_t;

  typedef struct packed {
    logic [127:0] data;
    logic         last;
  } write_beat_t;

  // settings, set by the test before reset ends
  logic [39:0] base = '0;
  int unsigned records = 0;
  int unsigned read_latency = 40;
  int unsigned write_latency = 4;
  int unsigned duty [5] = '{100, 100, 100, 100, 100};
  int unsigned period [5] = '{0, 0, 0, 0, 0};
  logic [31:0] seed = 32'h1;

  // table image as in the vector files: entry 0 is the record count
  logic [127:0] image [0:RECORDS];
  logic [127:0] expected [0:RECORDS];
  logic [63:0] error_list [0:ERRORS];
  int unsigned error_count = 0;

  // transaction state
  read_burst_t reads [$];
  response_t responses [$];
  logic [39:0] write_addresses [$];
  logic [39:0] open_writes [$];
  write_beat_t write_beats [$];
  int unsigned read_beat = 0;
  int unsigned write_beat = 0;
  int unsigned read_seen [logic [39:0]];
  int unsigned write_seen [logic [39:0]];
  longint unsigned cycle = 0;
  logic [31:0] state [5] = '{32'h1, 32'h2, 32'h3, 32'h4, 32'h5};

  // figures and faults
  int unsigned read_bursts = 0;
  int unsigned write_bursts = 0;
  int unsigned read_errors_sent = 0;
  int unsigned write_errors_sent = 0;
  int unsigned failures = 0;
  int unsigned written_columns [int unsigned];

  function automatic void fail(input string text);
    failures++;
    if (failures <= 10) begin
      $display("CHECK dram_protocol FAIL cycle %0d: %s", cycle, text);
    end
  endfunction

  // vector files
  task automatic load(input string path);
    image[0] = '1;
    $readmemh(path, image);
    if (image[0] === '1 || $isunknown(image[0]) || image[0] > 128'(RECORDS)) begin
      fail($sformatf("cannot read the table %s", path));
      records = 0;
    end else begin
      records = int'(image[0]);
    end
  endtask

  task automatic load_errors(input string path);
    error_list[0] = '1;
    $readmemh(path, error_list);
    if (error_list[0] === '1 || $isunknown(error_list[0]) || error_list[0] > 64'(ERRORS)) begin
      fail($sformatf("cannot read the error list %s", path));
      error_count = 0;
    end else begin
      error_count = int'(error_list[0]);
    end
  endtask

  function automatic bit in_table(input logic [39:0] addr);
    logic [39:0] offset;
    offset = addr - base;
    return addr >= base && (offset >> 4) < 40'(records);
  endfunction

  function automatic int unsigned index_of(input logic [39:0] addr);
    return int'((addr - base) >> 4) + 1;
  endfunction

  function automatic bit listed(input logic [7:0] channel, input int unsigned occurrence,
                                input logic [39:0] addr);
    for (int i = 1; i <= error_count; i++) begin
      if (error_list[i][63:56] == channel && error_list[i][55:40] == 16'(occurrence) &&
          error_list[i][39:0] == addr) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_burst(input string name, input logic [39:0] addr, input logic [7:0] len,
                                      input logic [2:0] size, input logic [1:0] burst);
    if (len != 8'd15 || size != 3'd4 || burst != 2'd1) begin
      fail($sformatf("%s burst shape len %0d size %0d burst %0d", name, len, size, burst));
    end
    if (addr[7:0] != 8'd0) begin
      fail($sformatf("%s address %h not aligned to 256 B", name, addr));
    end
    if (!in_table(addr) || !in_table(addr + 40'd255)) begin
      fail($sformatf("%s address %h outside the table", name, addr));
    end
  endfunction

  // compare the table with dram_out once the master is quiet
  function automatic int unsigned compare(input string path);
    int unsigned mismatches;
    int unsigned count;
    mismatches = 0;
    expected[0] = '1;
    $readmemh(path, expected);
    if (expected[0] === '1 || $isunknown(expected[0]) || expected[0] > 128'(RECORDS)) begin
      $display("CHECK dram_table FAIL cannot read %s", path);
      return 1;
    end
    count = int'(expected[0]);
    if (count != records) begin
      $display("CHECK dram_table FAIL %0d records expected, table holds %0d", count, records);
      return 1;
    end
    for (int i = 1; i <= count; i++) begin
      if (image[i] !== expected[i]) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("CHECK dram_table FAIL column %0d beam %0d got %h expected %h",
                   (i - 1) / 128, (i - 1) % 128, image[i], expected[i]);
        end
      end
    end
    if (mismatches == 0) begin
      $display("CHECK dram_table PASS %0d records", count);
    end else begin
      $display("CHECK dram_table FAIL %0d of %0d records differ", mismatches, count);
    end
    return mismatches;
  endfunction

  function automatic bit quiet();
    return reads.size() == 0 && responses.size() == 0 && write_addresses.size() == 0 &&
           open_writes.size() == 0 && write_beats.size() == 0 && !rvalid && !bvalid;
  endfunction

  // a burst cut in the middle, for the reset runs
  function automatic bit burst_half_done();
    return (read_beat > 0 && read_beat < BEATS) || (write_beat > 0 && write_beat < BEATS);
  endfunction

  // the harder cut: a write burst with some W beats in and a read outstanding
  function automatic bit write_cut_with_read();
    return write_beat >= 4 && write_beat <= 12 && reads.size() > 0;
  endfunction

  function automatic string state_text();
    return $sformatf("%0d read bursts open (beat %0d), %0d write bursts open (beat %0d)", reads.size(), read_beat,
                     open_writes.size(), write_beat);
  endfunction

  function automatic void reseed(input logic [31:0] value);
    for (int i = 0; i < 5; i++) begin
      state[i] = next_state(value ^ (32'h9E3779B9 * (i + 1)));
    end
  endfunction

  always @(posedge clk) begin
    read_burst_t burst;
    response_t response;
    write_beat_t beat;
    logic [39:0] beat_addr;
    logic [39:0] head;
    bit gate [5];

    cycle++;
    for (int i = 0; i < 5; i++) begin
      state[i] = next_state(state[i]);
      gate[i] = duty_gate(state[i], duty[i], period[i], cycle);
    end

    // fabric reset: every open transaction is dropped
    if (!rst_n) begin
      reads.delete();
      responses.delete();
      write_addresses.delete();
      open_writes.delete();
      write_beats.delete();
      read_seen.delete();
      write_seen.delete();
      read_beat = 0;
      write_beat = 0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rresp <= OKAY;
      rdata <= '0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= OKAY;
    end else begin

      // read address
      if (arvalid && arready) begin
        check_burst("AR", araddr, arlen, arsize, arburst);
        foreach (open_writes[i]) begin
          if (open_writes[i] == araddr) begin
            fail($sformatf("AR %h while a write to it is outstanding", araddr));
          end
        end
        burst.addr = araddr;
        burst.due = cycle + longint'(read_latency);
        burst.error = '0;
        for (int b = 0; b < BEATS; b++) begin
          beat_addr = araddr + 40'(16 * b);
          if (!read_seen.exists(beat_addr)) begin
            read_seen[beat_addr] = 0;
          end
          if (listed(8'd1, read_seen[beat_addr], beat_addr)) begin
            burst.error[b] = 1'b1;
          end
          read_seen[beat_addr] = read_seen[beat_addr] + 1;
        end
        reads.push_back(burst);
        read_bursts++;
        if (reads.size() > OUTSTANDING) begin
          fail($sformatf("%0d read bursts outstanding", reads.size()));
        end
      end

      // read data
      if (rvalid && rready) begin
        read_beat++;
        if (read_beat == BEATS) begin
          void'(reads.pop_front());
          read_beat = 0;
        end
      end
      if (!rvalid || rready) begin
        if (reads.size() > 0 && reads[0].due <= cycle && gate[R]) begin
          beat_addr = reads[0].addr + 40'(16 * read_beat);
          rvalid <= 1'b1;
          rlast <= (read_beat == BEATS - 1);
          if (reads[0].error[read_beat]) begin
            rresp <= SLVERR;
            rdata <= '1;
            read_errors_sent++;
          end else begin
            rresp <= OKAY;
            rdata <= in_table(beat_addr) ? image[index_of(beat_addr)] : '1;
          end
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end
      arready <= gate[AR] && reads.size() < 2 * OUTSTANDING;

      // write address
      if (awvalid && awready) begin
        check_burst("AW", awaddr, awlen, awsize, awburst);
        foreach (reads[i]) begin
          if (reads[i].addr == awaddr) begin
            fail($sformatf("AW %h while a read of it is outstanding", awaddr));
          end
        end
        write_addresses.push_back(awaddr);
        open_writes.push_back(awaddr);
        write_bursts++;
        if (open_writes.size() > OUTSTANDING) begin
          fail($sformatf("%0d write bursts outstanding", open_writes.size()));
        end
      end

      // write data, which may come before its address
      if (wvalid && wready) begin
        if (wstrb != 16'hFFFF) begin
          fail($sformatf("wstrb %h", wstrb));
        end
        beat.data = wdata;
        beat.last = wlast;
        write_beats.push_back(beat);
      end
      while (write_addresses.size() > 0 && write_beats.size() > 0) begin
        beat = write_beats.pop_front();
        head = write_addresses[0];
        beat_addr = head + 40'(16 * write_beat);
        if (in_table(beat_addr)) begin
          image[index_of(beat_addr)] = beat.data;
        end
        if (beat.last != (write_beat == BEATS - 1)) begin
          fail($sformatf("wlast %0d on beat %0d of %h", beat.last, write_beat, head));
        end
        write_beat++;
        if (write_beat == BEATS) begin
          write_beat = 0;
          void'(write_addresses.pop_front());
          if (!write_seen.exists(head)) begin
            write_seen[head] = 0;
          end
          response.addr = head;
          response.due = cycle + longint'(write_latency);
          response.error = listed(8'd2, write_seen[head], head);
          write_seen[head] = write_seen[head] + 1;
          responses.push_back(response);
          if (in_table(head)) begin
            written_columns[int'((head - base) >> 11)] = 1;
          end
        end
      end
      awready <= gate[AW] && write_addresses.size() < 2 * OUTSTANDING;
      wready <= gate[W] && write_beats.size() < 2 * BEATS;

      // write response
      if (bvalid && bready) begin
        void'(responses.pop_front());
        void'(open_writes.pop_front());
      end
      if (!bvalid || bready) begin
        if (responses.size() > 0 && responses[0].due <= cycle && gate[B]) begin
          bvalid <= 1'b1;
          bresp <= responses[0].error ? SLVERR : OKAY;
          if (responses[0].error) begin
            write_errors_sent++;
          end
        end else begin
          bvalid <= 1'b0;
        end
      end
    end
  end

endmodule
