// AHB-Lite master in hclk, one transfer at a time
module tb_ahb_master (
  input  logic        hclk,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int WAIT_LIMIT = 16;

  int unsigned failures = 0;
  int unsigned transfers = 0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  // Inputs change and outputs are sampled at the falling edge, so that
  // neither side races the rising edge at which the slave acts.
  task automatic transfer(input bit write, input logic [31:0] addr, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error);
    start(1'b0, write, addr, data, read_data, error);
  endtask

  // at_edge: the caller is at a falling edge already, so the address phase starts now
  task automatic start(input bit at_edge, input bit write, input logic [31:0] addr, input logic [31:0] data,
                       output logic [31:0] read_data, output bit error);
    int waits;
    if (!at_edge) begin
      @(negedge hclk);
    end
    hsel = 1'b1;
    haddr = addr;
    htrans = NONSEQ;
    hwrite = write;
    hsize = 3'd2;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = write ? data : 32'h0;
    waits = 0;
    while (!hreadyout && waits < WAIT_LIMIT) begin
      if (!hresp) begin
        failures++;
        $display("CHECK ahb_wait FAIL wait state without ERROR at %h", addr);
      end
      @(negedge hclk);
      waits++;
    end
    if (!hreadyout) begin
      failures++;
      $display("CHECK ahb_wait FAIL no response at %h", addr);
    end
    error = hresp;
    read_data = hrdata;
    transfers++;
  endtask

  function automatic string response_name(input bit error);
    if (error) begin
      return "ERROR";
    end
    return "OKAY";
  endfunction

  // a read whose address phase starts at this falling edge
  task automatic read_now(input logic [31:0] addr, output logic [31:0] data);
    bit error;
    start(1'b1, 1'b0, addr, 32'h0, data, error);
    if (error) begin
      failures++;
      $display("CHECK ahb_response FAIL read %h at once: ERROR, expected OKAY", addr);
    end
  endtask

  // one access with its expected response
  task automatic write(input logic [31:0] addr, input logic [31:0] data, input bit expect_error);
    logic [31:0] unused;
    bit error;
    transfer(1'b1, addr, data, unused, error);
    if (error != expect_error) begin
      failures++;
      $display("CHECK ahb_response FAIL write %h = %h: %s, expected %s", addr, data,
               response_name(error), response_name(expect_error));
    end
  endtask

  task automatic read(input logic [31:0] addr, output logic [31:0] data, input bit expect_error);
    bit error;
    transfer(1'b0, addr, 32'h0, data, error);
    if (error != expect_error) begin
      failures++;
      $display("CHECK ahb_response FAIL read %h: %s, expected %s", addr,
               response_name(error), response_name(expect_error));
    end
  endtask

  task automatic read_expect(input logic [31:0] addr, input logic [31:0] expected, input bit expect_error,
                             input string name);
    logic [31:0] data;
    read(addr, data, expect_error);
    if (!expect_error && data !== expected) begin
      failures++;
      $display("CHECK %s FAIL read %h = %h, expected %h", name, addr, data, expected);
    end
  endtask

  // poll until (data & mask) == value, at most tries reads
  task automatic poll(input logic [31:0] addr, input logic [31:0] mask, input logic [31:0] value,
                      input int tries, input string name);
    logic [31:0] data;
    int n;
    n = 0;
    data = ~value;
    while (n < tries && (data & mask) !== value) begin
      read(addr, data, 1'b0);
      n++;
    end
    if ((data & mask) !== value) begin
      failures++;
      $display("CHECK %s FAIL %h reads %h after %0d polls", name, addr, data, n);
    end
  endtask

endmodule
