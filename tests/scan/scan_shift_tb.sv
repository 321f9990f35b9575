// Scan shift of the stitched netlist: drives a stimulus file into scan_in, records scan_out
`timescale 1ns / 1ps
module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;

  logic              clk_core;
  logic              hclk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs stay unconnected, so any shift path that depends on
  // them reads X and fails the comparison.
  etamine_bgs dut (
    .clk_core  (clk_core),
    .hclk      (hclk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // both clocks in phase
  initial begin
    clk_core = 1'b0;
    forever #(PERIOD_NS / 2) clk_core = !clk_core;
  end

  initial begin
    hclk = 1'b0;
    forever #(PERIOD_NS / 2) hclk = !hclk;
  end

  // stimulus
  string             stimulus_file;
  string             response_file;
  logic [CHAINS-1:0] stimulus[$];
  logic [CHAINS-1:0] word;
  int                input_handle;
  int                output_handle;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $fatal(1, "scan_shift_tb: no +stimulus=FILE");
    end
    if (!$value$plusargs("response=%s", response_file)) begin
      $fatal(1, "scan_shift_tb: no +response=FILE");
    end
    input_handle = $fopen(stimulus_file, "r");
    if (input_handle == 0) begin
      $fatal(1, "scan_shift_tb: cannot read %s", stimulus_file);
    end
    while ($fscanf(input_handle, "%b\n", word) == 1) begin
      stimulus.push_back(word);
    end
    $fclose(input_handle);
    if (stimulus.size() == 0) begin
      $fatal(1, "scan_shift_tb: %s holds no words", stimulus_file);
    end
    output_handle = $fopen(response_file, "w");
    if (output_handle == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", response_file);
    end

    // shift mode from the start
    scan_en = 1'b1;
    test_mode = 1'b1;

    // Cycle t drives word t before rising edge t and records scan_out as
    // it stands before that edge, after t edges of shift.
    foreach (stimulus[cycle]) begin
      scan_in = stimulus[cycle];
      $fwrite(output_handle, "%b\n", scan_out);
      @(negedge clk_core);
    end
    $fclose(output_handle);
    $display("scan_shift_tb: %0d cycles shifted", stimulus.size());
    $finish;
  end
endmodule
