// Two ranges near the range gap: |first - second| <= range_gap, as two
// sums compared in parallel.
module clus_gap (
  input  logic [15:0] range_gap,
  input  logic [15:0] first,
  input  logic [15:0] second,
  output logic        near
);

  logic [16:0] first_reach;
  logic [16:0] second_reach;

  assign first_reach = {1'b0, first} + {1'b0, range_gap};
  assign second_reach = {1'b0, second} + {1'b0, range_gap};
  assign near = ({1'b0, second} <= first_reach) && ({1'b0, first} <= second_reach);

endmodule
