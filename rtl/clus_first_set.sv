// Lowest set bit of a vector as a balanced tree, with a flag for two or more set bits.
module clus_first_set #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0]         bits,
  output logic [$clog2(WIDTH)-1:0] index,
  output logic                     found,
  output logic                     several
);

  localparam int HALF = WIDTH / 2;

  generate
    if (WIDTH == 2) begin : g_leaf
      assign index = !bits[0];
      assign found = bits[0] | bits[1];
      assign several = bits[0] & bits[1];
    end else begin : g_node
      logic [$clog2(HALF)-1:0] low_index;
      logic [$clog2(HALF)-1:0] high_index;
      logic                    low_found;
      logic                    high_found;
      logic                    low_several;
      logic                    high_several;

      clus_first_set #(
        .WIDTH (HALF)
      ) u_low (
        .bits    (bits[HALF-1:0]),
        .index   (low_index),
        .found   (low_found),
        .several (low_several)
      );

      clus_first_set #(
        .WIDTH (HALF)
      ) u_high (
        .bits    (bits[WIDTH-1:HALF]),
        .index   (high_index),
        .found   (high_found),
        .several (high_several)
      );

      assign index = low_found ? {1'b0, low_index} : {1'b1, high_index};
      assign found = low_found | high_found;
      assign several = low_several | high_several | (low_found & high_found);
    end
  endgenerate

endmodule
