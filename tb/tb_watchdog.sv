// Ends a run that hangs: a cycle budget for the run and a limit on cycles without any transfer
module tb_watchdog (
  input logic clk,
  input logic activity
);

  longint unsigned budget = 2000000;
  int unsigned quiet_limit = 20000;
  bit armed = 1'b0;
  longint unsigned cycle = 0;
  int unsigned quiet = 0;
  string phase = "start-up";

  always @(posedge clk) begin
    cycle++;
    if (activity || !armed) begin
      quiet = 0;
    end else begin
      quiet++;
    end
    if (cycle > budget || quiet > quiet_limit) begin
      $display("CHECK watchdog FAIL cycle %0d, %0d cycles without a transfer, phase %s", cycle, quiet, phase);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
