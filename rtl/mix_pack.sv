// 128-bit background record from component fields; N_COMP = 4 truncates variance and weight.
module mix_pack #(
  parameter int N_COMP = 3
) (
  input  logic [N_COMP-1:0][15:0] mean,
  input  logic [N_COMP-1:0][15:0] variance,
  input  logic [N_COMP-1:0][7:0]  weight,
  input  logic [7:0]                age,
  output logic [127:0]              record
);

  localparam int WIDTH = (N_COMP == 4) ? 30 : 40;

  logic [N_COMP-1:0][WIDTH-1:0] component;

  for (genvar k = 0; k < N_COMP; k++) begin : g_component
    if (N_COMP == 4) begin : g_narrow
      assign component[k] = {weight[k][7:2], variance[k][15:8], mean[k]};
    end else begin : g_wide
      assign component[k] = {weight[k], variance[k], mean[k]};
    end
  end

  assign record = {age, 120'(component)};

endmodule
