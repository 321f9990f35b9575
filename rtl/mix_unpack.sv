// Field view of a 128-bit background record at N_COMP components.
module mix_unpack #(
  parameter int N_COMP = 3
) (
  input  logic [127:0]              record,
  output logic [N_COMP-1:0][15:0] mean,
  output logic [N_COMP-1:0][15:0] variance,
  output logic [N_COMP-1:0][7:0]  weight,
  output logic [7:0]                age
);

  assign age = record[127:120];

  // bits 119:80 are zero at N_COMP = 2
  if (N_COMP == 2) begin : g_spare
    logic unused_spare;

    assign unused_spare = ^record[119:80];
  end

  for (genvar k = 0; k < N_COMP; k++) begin : g_component
    if (N_COMP == 4) begin : g_narrow
      // stored variance v8 and weight w6 read back with half a step added
      logic [7:0] variance_stored;
      logic [5:0] weight_stored;

      assign variance_stored = record[30*k+16 +: 8];
      assign weight_stored = record[30*k+24 +: 6];
      assign mean[k] = record[30*k +: 16];
      assign variance[k] = {variance_stored, variance_stored != 8'd0, 7'd0};
      assign weight[k] = {weight_stored, weight_stored != 6'd0, 1'b0};
    end else begin : g_wide
      assign mean[k] = record[40*k +: 16];
      assign variance[k] = record[40*k+16 +: 16];
      assign weight[k] = record[40*k+32 +: 8];
    end
  end

endmodule
