// AXI4 slave for the data-movement unit test: a background table with set
// read latency, R and W duty, B latency and error responses, which also checks
// the master's burst shape, outstanding limits and read-after-write order.
module data_dram (
  input  logic         clk,
  input  logic         rst,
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

  // settings, written by the test
  logic [39:0] base = 40'h0;
  int          read_latency = 40;
  int          r_period = 1;
  int          w_period = 1;
  int          b_latency = 8;
  int          r_error_every = 0;
  int          b_error_every = 0;

  // table and its checks
  logic [127:0] table_image [int];
  bit           poisoned [int];
  int           faults = 0;
  int           read_bursts = 0;
  int           write_bursts = 0;
  int           r_error_bursts = 0;
  int           r_error_beats = 0;
  int           b_errors = 0;
  int           max_reads_out = 0;
  int           max_writes_out = 0;
  longint       read_span = 0;
  longint       w_gaps = 0;
  longint       r_waits = 0;
  longint       write_span = 0;
  longint       cycle = 0;

  typedef struct {
    logic [39:0] addr;
    longint      due;
    longint      start;
    bit          error;
  } read_t;

  typedef struct {
    logic [39:0] addr;
    longint      due;
    longint      start;
    bit          error;
  } write_t;

  read_t  reads [$];
  write_t aw_queue [$];
  write_t b_queue [$];
  int     r_beat;
  int     w_beat;
  int     reads_out;
  int     writes_out;
  bit     r_burst_error;

  function automatic int record_index(logic [39:0] addr);
    return int'((addr - base) >> 4);
  endfunction

  function automatic bit write_open(logic [39:0] addr);
    foreach (aw_queue[i]) begin
      if (aw_queue[i].addr == addr) return 1;
    end
    foreach (b_queue[i]) begin
      if (b_queue[i].addr == addr) return 1;
    end
    return 0;
  endfunction

  task automatic fault(string text);
    faults++;
    $display("DRAM FAULT at cycle %0d: %s", cycle, text);
  endtask

  always @(posedge clk) begin
    if (rst) begin
      reads.delete();
      aw_queue.delete();
      b_queue.delete();
      r_beat = 0;
      w_beat = 0;
      reads_out = 0;
      writes_out = 0;
      r_burst_error = 0;
      arready <= 1'b0;
      awready <= 1'b0;
      rvalid <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      cycle++;

      // read address
      if (arvalid && arready) begin
        read_t request;
        if (arlen != 8'd15 || arsize != 3'd4 || arburst != 2'd1) fault("AR burst shape");
        if (araddr[7:0] != 8'd0) fault("AR not aligned to 256 bytes");
        if (write_open(araddr)) fault($sformatf("AR %h while a write to it is open", araddr));
        request.addr = araddr;
        request.due = cycle + read_latency;
        request.start = cycle;
        request.error = (r_error_every != 0) && (read_bursts % r_error_every == r_error_every - 1);
        reads.push_back(request);
        read_bursts++;
        reads_out++;
        if (reads_out > max_reads_out) max_reads_out = reads_out;
        if (reads_out > 4) fault($sformatf("more than four reads outstanding: dut %0d", data_tb.u_axi.u_read.tracker_count));
      end
      arready <= 1'b1;

      // read data
      if (rvalid && rready) begin
        r_beat++;
        if (rlast) begin
          if (r_burst_error) r_error_bursts++;
          if (cycle - reads[0].start > read_span) read_span = cycle - reads[0].start;
          r_burst_error = 0;
          void'(reads.pop_front());
          r_beat = 0;
          reads_out--;
        end
      end
      if (!rvalid || rready) begin
        if (reads.size() > 0 && reads[0].due <= cycle && (cycle % r_period) == 0) begin
          int index;
          bit beat_error;
          index = record_index(reads[0].addr) + r_beat;
          beat_error = reads[0].error && (r_beat % 5 == 2);
          rvalid <= 1'b1;
          rdata <= table_image.exists(index) ? table_image[index] : 128'd0;
          rresp <= beat_error ? 2'b10 : 2'b00;
          rlast <= (r_beat == 15);
          poisoned[index] = beat_error;
          if (beat_error) r_burst_error = 1;
          if (beat_error) r_error_beats++;
        end else begin
          rvalid <= 1'b0;
        end
      end

      // write address
      if (awvalid && awready) begin
        write_t request;
        if (awlen != 8'd15 || awsize != 3'd4 || awburst != 2'd1) fault("AW burst shape");
        if (awaddr[7:0] != 8'd0) fault("AW not aligned to 256 bytes");
        request.addr = awaddr;
        request.due = 0;
        request.start = cycle;
        request.error = (b_error_every != 0) && (write_bursts % b_error_every == b_error_every - 1);
        aw_queue.push_back(request);
        write_bursts++;
        writes_out++;
        if (writes_out > max_writes_out) max_writes_out = writes_out;
        if (writes_out > 4) fault("more than four writes outstanding");
      end
      awready <= 1'b1;

      // write data, in AW order
      if (w_beat > 0 && !wvalid) w_gaps++;
      if (rvalid && !rready) r_waits++;
      if (wvalid && wready) begin
        if (aw_queue.size() == 0) begin
          fault("W beat before its AW");
        end else begin
          table_image[record_index(aw_queue[0].addr) + w_beat] = wdata;
          if (wstrb != 16'hFFFF) fault("W strobes");
          if (wlast != (w_beat == 15)) fault("wlast not on the 16th beat");
          w_beat++;
          if (w_beat == 16) begin
            write_t done;
            done = aw_queue.pop_front();
            done.due = cycle + b_latency;
            b_queue.push_back(done);
            w_beat = 0;
          end
        end
      end
      wready <= ((cycle + 1) % w_period) == 0;

      // write response
      if (bvalid && bready) begin
        if (cycle - b_queue[0].start > write_span) write_span = cycle - b_queue[0].start;
        void'(b_queue.pop_front());
        writes_out--;
      end
      if (!bvalid || bready) begin
        if (b_queue.size() > 0 && b_queue[0].due <= cycle) begin
          bvalid <= 1'b1;
          bresp <= b_queue[0].error ? 2'b10 : 2'b00;
          if (b_queue[0].error) b_errors++;
        end else begin
          bvalid <= 1'b0;
        end
      end
    end
  end

endmodule
