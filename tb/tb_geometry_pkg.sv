package tb_geometry_pkg;

  // Writes of the geometry RAM, counted by the macro model of its instance,
  // for the bench's rule of one table write per mailbox request.
  int unsigned table_writes = 0;
  logic [6:0] table_beam = '0;
  logic [63:0] table_word = '0;

  function automatic bit is_geometry_ram(input string path);
    for (int i = 0; i + 10 <= path.len(); i++) begin
      if (path.substr(i, i + 9) == "u_geom_ram") begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void table_write(input logic [6:0] beam, input logic [63:0] word);
    table_writes++;
    table_beam = beam;
    table_word = word;
  endfunction

  // quarter-wave sine table of the specification, Q1.14
  function automatic longint quarter_sine(input int index);
    return longint'($floor(16384.0 * $sin(2.0 * 3.14159265358979323846 * index / 1024.0) + 0.5));
  endfunction

  function automatic longint azimuth_sine(input logic [9:0] angle);
    logic [7:0] offset;
    offset = angle[7:0];
    case (angle[9:8])
      2'd0: return quarter_sine(int'(offset));
      2'd1: return quarter_sine(256 - int'(offset));
      2'd2: return -quarter_sine(int'(offset));
      default: return -quarter_sine(256 - int'(offset));
    endcase
  endfunction

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  // ground-frame x, y, z of a return as the output point carries them: {z[11:0], y[15:0], x[15:0]}
  function automatic logic [43:0] ground_point(input logic [63:0] geometry, input logic [15:0] range,
                                               input logic [15:0] azimuth);
    longint sin_elevation;
    longint cos_elevation;
    longint range_offset;
    longint z_offset;
    longint corrected;
    longint horizontal;
    longint vertical;
    longint x;
    longint y;
    longint z;
    logic [9:0] angle;
    sin_elevation = longint'($signed(geometry[15:0]));
    cos_elevation = longint'($signed(geometry[31:16]));
    range_offset = longint'($signed(geometry[47:32]));
    z_offset = longint'($signed(geometry[63:48]));
    corrected = longint'(range) + range_offset;
    if (corrected < 0) begin
      corrected = 0;
    end
    horizontal = (corrected * cos_elevation) >>> 14;
    vertical = (corrected * sin_elevation) >>> 14;
    angle = azimuth[15:6];
    x = saturate((horizontal * azimuth_sine(angle + 10'd256)) >>> 16, 16);
    y = saturate((horizontal * azimuth_sine(angle)) >>> 16, 16);
    z = saturate((vertical >>> 2) + z_offset, 12);
    return {z[11:0], y[15:0], x[15:0]};
  endfunction

endpackage
