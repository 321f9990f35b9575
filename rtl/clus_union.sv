// Union of two slot records in the layout of the slot macros: word 0 holds
// x min, x max, y min, y max; word 1 (bits 127:64) z min, z max, count and
// first column. With compare_first low the first column of the first record
// is kept; else the one furthest back from closing_column (modulo COLUMNS) wins.
module clus_union (
  input  logic         compare_first,
  input  logic [11:0]  closing_column,
  input  logic [127:0] first_record,
  input  logic [127:0] second_record,
  output logic [127:0] union_record
);

  // extents
  logic signed [15:0] first_x_min;
  logic signed [15:0] first_x_max;
  logic signed [15:0] first_y_min;
  logic signed [15:0] first_y_max;
  logic signed [11:0] first_z_min;
  logic signed [11:0] first_z_max;
  logic signed [15:0] second_x_min;
  logic signed [15:0] second_x_max;
  logic signed [15:0] second_y_min;
  logic signed [15:0] second_y_max;
  logic signed [11:0] second_z_min;
  logic signed [11:0] second_z_max;

  assign first_x_min = first_record[15:0];
  assign first_x_max = first_record[31:16];
  assign first_y_min = first_record[47:32];
  assign first_y_max = first_record[63:48];
  assign first_z_min = first_record[75:64];
  assign first_z_max = first_record[87:76];
  assign second_x_min = second_record[15:0];
  assign second_x_max = second_record[31:16];
  assign second_y_min = second_record[47:32];
  assign second_y_max = second_record[63:48];
  assign second_z_min = second_record[75:64];
  assign second_z_max = second_record[87:76];

  // saturating count
  logic [16:0] count_sum;
  logic [15:0] count;

  assign count_sum = {1'b0, first_record[103:88]} + {1'b0, second_record[103:88]};
  assign count = count_sum[16] ? 16'hFFFF : count_sum[15:0];

  // first column furthest back from the closing column
  // A column above the closing one lies in the previous rotation, so it is
  // further back than any column at or below it.
  logic [11:0] first_column;
  logic [11:0] second_column;
  logic        first_wrapped;
  logic        second_wrapped;
  logic        second_further;

  assign first_column = first_record[115:104];
  assign second_column = second_record[115:104];
  assign first_wrapped = first_column > closing_column;
  assign second_wrapped = second_column > closing_column;
  assign second_further = compare_first &&
                          ((first_wrapped != second_wrapped) ? second_wrapped :
                                                               (second_column < first_column));

  logic unused_spare;

  assign unused_spare = ^{first_record[127:116], second_record[127:116]};

  assign union_record[15:0] = (second_x_min < first_x_min) ? second_x_min : first_x_min;
  assign union_record[31:16] = (second_x_max > first_x_max) ? second_x_max : first_x_max;
  assign union_record[47:32] = (second_y_min < first_y_min) ? second_y_min : first_y_min;
  assign union_record[63:48] = (second_y_max > first_y_max) ? second_y_max : first_y_max;
  assign union_record[75:64] = (second_z_min < first_z_min) ? second_z_min : first_z_min;
  assign union_record[87:76] = (second_z_max > first_z_max) ? second_z_max : first_z_max;
  assign union_record[103:88] = count;
  assign union_record[115:104] = second_further ? second_column : first_column;
  assign union_record[127:116] = 12'd0;

endmodule
