package etamine_pkg;

  // point as it leaves ingest at e1
  typedef struct packed {
    logic [6:0]  beam;
    logic [1:0]  ret;
    logic [15:0] range;
    logic [7:0]  intensity;
    logic [15:0] azimuth;
    logic        first;
    logic        col_last;
    logic [11:0] column;
    logic [1:0]  slot;
  } point_t;

  // core-side copy of the configuration
  typedef struct packed {
    logic [39:12] bg_base;
    logic [12:0]  columns;
    logic         start_empty;
    logic [11:0]  alpha;
    logic [11:0]  beta;
    logic [7:0]   match_j2;
    logic [7:0]   threshold;
    logic [15:0]  var_init;
    logic [15:0]  var_min;
    logic [7:0]   weight_init;
    logic [15:0]  range_gap;
  } config_t;

  // box stream kinds
  localparam logic [1:0] BOX_CLOSED = 2'd0;
  localparam logic [1:0] BOX_MERGE = 2'd1;
  localparam logic [1:0] BOX_COLUMN_END = 2'd2;

  localparam logic [15:0] DITHER_SEED = 16'hACE1;

  // configuration after reset, in the shadows and in the core copies
  localparam config_t CONFIG_RESET = '{
    bg_base: 28'd0,
    columns: 13'd1024,
    start_empty: 1'b0,
    alpha: 12'd20,
    beta: 12'd41,
    match_j2: 8'd100,
    threshold: 8'd179,
    var_init: 16'h0100,
    var_min: 16'h0010,
    weight_init: 8'd13,
    range_gap: 16'd125
  };

endpackage
