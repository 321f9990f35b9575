// AHB-Lite slave and register file in hclk, with the hclk half of every
// crossing. The response of an access (read data, OKAY or the first ERROR
// cycle) is decided at its address phase from the registers' next values, so
// a read sees a write that completes in the same cycle and every output is a
// flop. The access logic also runs during the host reset, because an access
// in the first cycle after hresetn rises meets the synchronised reset still
// active: register writes take priority over the reset for that reason.
module regs_host
  import etamine_pkg::*;
(
  input  logic        hclk,
  input  logic        hrst,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [7:2]  ahb_haddr,
  input  logic        ahb_transfer,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  // configuration crossing
  output logic        commit_req,
  input  logic        commit_ack_sync,
  output logic        shadow_enable,
  output config_t     shadow_cfg,

  // geometry mailbox
  output logic        geom_req,
  input  logic        geom_ack_sync,
  output logic [6:0]  geom_beam,
  output logic [63:0] geom_word,

  // status snapshot
  output logic        status_req,
  input  logic        status_ack_sync,
  input  logic        snap_enabled,
  input  logic        snap_idle,
  input  logic [31:0] snap_points,
  input  logic [31:0] snap_fg_points,
  input  logic [31:0] snap_unclustered,
  input  logic [31:0] snap_order_errors,
  input  logic [31:0] snap_axi_errors,
  input  logic [11:0] snap_column,
  input  logic [2:0]  snap_events,

  // resets seen across the boundary
  output logic        host_reset_flag,
  input  logic        core_reset_sync
);

  // register word addresses (haddr[7:2])
  localparam logic [5:0] ADDR_CTRL = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_IRQ_STATUS = 6'h02;
  localparam logic [5:0] ADDR_IRQ_ENABLE = 6'h03;
  localparam logic [5:0] ADDR_BG_BASE_LO = 6'h04;
  localparam logic [5:0] ADDR_BG_BASE_HI = 6'h05;
  localparam logic [5:0] ADDR_COLUMNS = 6'h06;
  localparam logic [5:0] ADDR_ALPHA = 6'h08;
  localparam logic [5:0] ADDR_BETA = 6'h09;
  localparam logic [5:0] ADDR_MATCH = 6'h0A;
  localparam logic [5:0] ADDR_THRESHOLD = 6'h0B;
  localparam logic [5:0] ADDR_VARIANCE = 6'h0C;
  localparam logic [5:0] ADDR_WEIGHT_INIT = 6'h0D;
  localparam logic [5:0] ADDR_RANGE_GAP = 6'h0E;
  localparam logic [5:0] ADDR_GEOM_ADDR = 6'h10;
  localparam logic [5:0] ADDR_GEOM_DATA_LO = 6'h11;
  localparam logic [5:0] ADDR_GEOM_DATA_HI = 6'h12;
  localparam logic [5:0] ADDR_POINTS = 6'h14;
  localparam logic [5:0] ADDR_FG_POINTS = 6'h15;
  localparam logic [5:0] ADDR_UNCLUSTERED = 6'h16;
  localparam logic [5:0] ADDR_ORDER_ERRORS = 6'h17;
  localparam logic [5:0] ADDR_AXI_ERRORS = 6'h18;
  localparam logic [5:0] ADDR_COLUMN = 6'h19;

  localparam logic [12:0] COLUMNS_MIN = 13'd5;
  localparam logic [12:0] COLUMNS_MAX = 13'd4096;

  // data phase of the access taken at the last edge
  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_WRITE,
    PHASE_ERROR
  } phase_t;

  phase_t      phase;
  phase_t      phase_next;
  logic [5:0]  write_addr;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        irq_q;

  // shadows and host registers
  logic        enable;
  logic        enable_next;
  config_t     cfg;
  config_t     cfg_next;
  logic [2:0]  irq_status;
  logic [2:0]  irq_status_next;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_enable_next;
  logic [6:0]  geom_addr;
  logic [6:0]  geom_addr_next;
  logic [31:0] geom_data_lo;
  logic [31:0] geom_data_lo_next;
  logic [31:0] geom_data_hi;
  logic [31:0] geom_data_hi_next;
  logic [31:0] geom_word_lo;
  logic [31:0] geom_word_lo_next;
  logic [6:0]  geom_beam_q;
  logic [6:0]  geom_beam_next;

  // handshakes
  logic        commit_wanted;
  logic        commit_wanted_next;
  logic        commit_req_q;
  logic        commit_req_next;
  logic        geom_wanted;
  logic        geom_wanted_next;
  logic        geom_req_q;
  logic        geom_req_next;
  logic        status_req_q;
  logic        status_req_next;
  logic        core_reset_seen;
  logic        shadows_written;
  logic        shadow_write;

  // status copies
  logic        copy_enabled;
  logic        copy_enabled_next;
  logic        copy_idle;
  logic        copy_idle_next;
  logic [31:0] copy_points;
  logic [31:0] copy_points_next;
  logic [31:0] copy_fg_points;
  logic [31:0] copy_fg_points_next;
  logic [31:0] copy_unclustered;
  logic [31:0] copy_unclustered_next;
  logic [31:0] copy_order_errors;
  logic [31:0] copy_order_errors_next;
  logic [31:0] copy_axi_errors;
  logic [31:0] copy_axi_errors_next;
  logic [11:0] copy_column;
  logic [11:0] copy_column_next;
  logic [2:0]  copy_events;
  logic        snapshot_taken;
  logic        status_skip;
  logic        status_skip_next;
  logic        commit_done;

  // access decode
  logic        access;
  logic        access_word;
  logic [5:0]  access_addr;
  logic        write_now;
  logic        commit_write;
  logic        geom_write;
  logic        snapshot_take;
  logic [2:0]  irq_events;
  logic        auto_commit;
  logic        commit_pending_next;
  logic        mailbox_busy_next;
  logic        table_open;
  logic        held_addr;
  logic        table_addr;
  logic        core_addr;
  logic        access_error;
  logic [31:0] read_value;
  logic [12:0] columns_written;
  logic [15:0] var_min_written;

  // address phase
  assign access = ahb_hsel && ahb_transfer && ahb_hready;
  assign access_word = access && (ahb_hsize == 3'd2);
  assign access_addr = ahb_haddr[7:2];

  // data phase write, one cycle after its address phase
  assign write_now = (phase == PHASE_WRITE);
  assign commit_write = write_now && (write_addr == ADDR_CTRL) && ahb_hwdata[2];
  assign geom_write = write_now && (write_addr == ADDR_GEOM_DATA_HI);

  // write data limits
  always_comb begin
    columns_written = ahb_hwdata[12:0];
    if (columns_written < COLUMNS_MIN) begin
      columns_written = COLUMNS_MIN;
    end
    if (columns_written > COLUMNS_MAX) begin
      columns_written = COLUMNS_MAX;
    end
  end

  assign var_min_written = (ahb_hwdata[31:16] == 16'd0) ? 16'd1 : ahb_hwdata[31:16];

  // status snapshot taken at the acknowledge
  assign snapshot_take = status_req_q && status_ack_sync && !core_reset_sync;
  assign commit_done = commit_req_q && commit_ack_sync;

  // Events of a snapshot act in the cycle after it is taken, from the copy,
  // so that no word from clk_core reaches logic before a flop of hclk.
  assign irq_events = snapshot_taken ? copy_events : 3'd0;

  // The core left its reset: copy every shadow again, unless none has been
  // written since the host reset, when the core's reset values equal them.
  assign auto_commit = core_reset_seen && !core_reset_sync && shadows_written;

  always_comb begin
    shadow_write = 1'b0;
    if (write_now) begin
      unique case (write_addr)
        ADDR_CTRL,
        ADDR_BG_BASE_LO,
        ADDR_BG_BASE_HI,
        ADDR_COLUMNS,
        ADDR_ALPHA,
        ADDR_BETA,
        ADDR_MATCH,
        ADDR_THRESHOLD,
        ADDR_VARIANCE,
        ADDR_WEIGHT_INIT,
        ADDR_RANGE_GAP: begin
          shadow_write = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // next register values
  always_comb begin
    enable_next = enable;
    cfg_next = cfg;
    irq_status_next = irq_status;
    irq_enable_next = irq_enable;
    geom_addr_next = geom_addr;
    geom_data_lo_next = geom_data_lo;
    geom_data_hi_next = geom_data_hi;
    geom_word_lo_next = geom_word_lo;
    geom_beam_next = geom_beam_q;
    commit_wanted_next = commit_wanted;
    commit_req_next = commit_req_q;
    geom_wanted_next = geom_wanted;
    geom_req_next = geom_req_q;
    status_req_next = status_req_q;
    copy_enabled_next = copy_enabled;
    copy_idle_next = copy_idle;
    copy_points_next = copy_points;
    copy_fg_points_next = copy_fg_points;
    copy_unclustered_next = copy_unclustered;
    copy_order_errors_next = copy_order_errors;
    copy_axi_errors_next = copy_axi_errors;
    copy_column_next = copy_column;
    status_skip_next = status_skip;

    if (hrst) begin
      enable_next = 1'b0;
      cfg_next = CONFIG_RESET;
      irq_status_next = 3'd0;
      irq_enable_next = 3'd0;
      geom_addr_next = 7'd0;
      geom_data_lo_next = 32'd0;
      geom_data_hi_next = 32'd0;
      geom_word_lo_next = 32'd0;
      geom_beam_next = 7'd0;
      commit_wanted_next = 1'b0;
      commit_req_next = 1'b0;
      geom_wanted_next = 1'b0;
      geom_req_next = 1'b0;
      status_req_next = 1'b0;
      copy_enabled_next = 1'b0;
      copy_idle_next = 1'b0;
      copy_points_next = 32'd0;
      copy_fg_points_next = 32'd0;
      copy_unclustered_next = 32'd0;
      copy_order_errors_next = 32'd0;
      copy_axi_errors_next = 32'd0;
      copy_column_next = 12'd0;
      status_skip_next = 1'b0;
    end else begin
      // configuration request: launched one cycle after the shadows settle
      if (commit_req_q) begin
        commit_req_next = !commit_ack_sync;
      end else if (commit_wanted && !commit_ack_sync) begin
        commit_req_next = 1'b1;
        commit_wanted_next = 1'b0;
      end
      if (auto_commit) begin
        commit_wanted_next = 1'b1;
      end

      // geometry mailbox request
      if (geom_req_q) begin
        geom_req_next = !geom_ack_sync;
      end else if (geom_wanted && !geom_ack_sync) begin
        geom_req_next = 1'b1;
        geom_wanted_next = 1'b0;
      end

      // status request: raised again once the acknowledge has fallen
      status_req_next = !status_ack_sync;

      // status copies; a core in reset reads disabled, idle and cleared
      if (core_reset_sync) begin
        copy_enabled_next = 1'b0;
        copy_idle_next = 1'b1;
        copy_points_next = 32'd0;
        copy_fg_points_next = 32'd0;
        copy_unclustered_next = 32'd0;
        copy_order_errors_next = 32'd0;
        copy_axi_errors_next = 32'd0;
        copy_column_next = 12'd0;
      end else if (snapshot_take) begin
        if (status_skip) begin
          status_skip_next = 1'b0;
        end else begin
          copy_enabled_next = snap_enabled;
          copy_idle_next = snap_idle;
        end
        copy_points_next = snap_points;
        copy_fg_points_next = snap_fg_points;
        copy_unclustered_next = snap_unclustered;
        copy_order_errors_next = snap_order_errors;
        copy_axi_errors_next = snap_axi_errors;
        copy_column_next = snap_column;
      end

      // A finished commit tells hclk the enable at once. The next snapshot may
      // have been taken before the commit landed, so its status bits are
      // passed over, and idle reads 0 until a later one.
      if (commit_done && !core_reset_sync) begin
        copy_enabled_next = enable;
        copy_idle_next = 1'b0;
        status_skip_next = 1'b1;
      end
      irq_status_next = irq_status | irq_events;
    end

    // register writes, over the reset (see the top of the module)
    if (write_now) begin
      unique case (write_addr)
        ADDR_CTRL: begin
          enable_next = ahb_hwdata[0];
          cfg_next.start_empty = ahb_hwdata[1];
        end
        ADDR_IRQ_STATUS: begin
          irq_status_next = (irq_status & ~ahb_hwdata[2:0]) | (hrst ? 3'd0 : irq_events);
        end
        ADDR_IRQ_ENABLE: begin
          irq_enable_next = ahb_hwdata[2:0];
        end
        ADDR_BG_BASE_LO: begin
          cfg_next.bg_base[31:12] = ahb_hwdata[31:12];
        end
        ADDR_BG_BASE_HI: begin
          cfg_next.bg_base[39:32] = ahb_hwdata[7:0];
        end
        ADDR_COLUMNS: begin
          cfg_next.columns = columns_written;
        end
        ADDR_ALPHA: begin
          cfg_next.alpha = ahb_hwdata[11:0];
        end
        ADDR_BETA: begin
          cfg_next.beta = ahb_hwdata[11:0];
        end
        ADDR_MATCH: begin
          cfg_next.match_j2 = ahb_hwdata[7:0];
        end
        ADDR_THRESHOLD: begin
          cfg_next.threshold = ahb_hwdata[7:0];
        end
        ADDR_VARIANCE: begin
          cfg_next.var_init = ahb_hwdata[15:0];
          cfg_next.var_min = var_min_written;
        end
        ADDR_WEIGHT_INIT: begin
          cfg_next.weight_init = ahb_hwdata[7:0];
        end
        ADDR_RANGE_GAP: begin
          cfg_next.range_gap = ahb_hwdata[15:0];
        end
        ADDR_GEOM_ADDR: begin
          geom_addr_next = ahb_hwdata[6:0];
        end
        ADDR_GEOM_DATA_LO: begin
          geom_data_lo_next = ahb_hwdata;
        end
        ADDR_GEOM_DATA_HI: begin
          geom_data_hi_next = ahb_hwdata;
          geom_word_lo_next = geom_data_lo;
          geom_beam_next = geom_addr;
          geom_addr_next = geom_addr + 7'd1;
        end
        default: begin
        end
      endcase
    end
    if (commit_write) begin
      commit_wanted_next = 1'b1;
    end
    if (geom_write) begin
      geom_wanted_next = 1'b1;
    end
  end

  // state that the next access is judged against
  assign commit_pending_next = commit_wanted_next || commit_req_next;
  assign mailbox_busy_next = geom_wanted_next || geom_req_next || geom_ack_sync;
  assign table_open = core_reset_sync || (copy_idle && !copy_enabled);

  // address classes
  always_comb begin
    held_addr = 1'b0;
    table_addr = 1'b0;
    core_addr = 1'b0;
    unique case (access_addr)
      ADDR_CTRL,
      ADDR_ALPHA,
      ADDR_BETA,
      ADDR_MATCH,
      ADDR_THRESHOLD,
      ADDR_VARIANCE,
      ADDR_WEIGHT_INIT,
      ADDR_RANGE_GAP: begin
        held_addr = 1'b1;
      end
      ADDR_BG_BASE_LO,
      ADDR_BG_BASE_HI,
      ADDR_COLUMNS: begin
        held_addr = 1'b1;
        table_addr = 1'b1;
      end
      ADDR_GEOM_DATA_HI: begin
        table_addr = 1'b1;
        core_addr = 1'b1;
      end
      ADDR_POINTS,
      ADDR_FG_POINTS,
      ADDR_UNCLUSTERED,
      ADDR_ORDER_ERRORS,
      ADDR_AXI_ERRORS,
      ADDR_COLUMN: begin
        core_addr = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // ERROR: decided in the address phase, before the write data is known. A
  // write to CTRL while the core is in reset is refused whatever its commit
  // bit, because that bit arrives only with the data.
  always_comb begin
    access_error = 1'b0;
    if (core_reset_sync && core_addr) begin
      access_error = 1'b1;
    end
    if (core_reset_sync && ahb_hwrite && (access_addr == ADDR_CTRL)) begin
      access_error = 1'b1;
    end
    if (ahb_hwrite && held_addr && commit_pending_next) begin
      access_error = 1'b1;
    end
    if (ahb_hwrite && table_addr && !table_open) begin
      access_error = 1'b1;
    end
    if (ahb_hwrite && (access_addr == ADDR_GEOM_DATA_HI) && mailbox_busy_next) begin
      access_error = 1'b1;
    end
  end

  // Read data, from the values after this edge; the status copies are read
  // as they stand, since only hclk flops may carry their words further.
  always_comb begin
    read_value = 32'd0;
    unique case (access_addr)
      ADDR_CTRL: begin
        read_value[0] = enable_next;
        read_value[1] = cfg_next.start_empty;
        read_value[2] = commit_pending_next;
      end
      ADDR_STATUS: begin
        read_value[0] = copy_enabled;
        read_value[1] = copy_idle;
        read_value[2] = core_reset_sync;
        read_value[3] = mailbox_busy_next;
        read_value[4] = commit_pending_next;
      end
      ADDR_IRQ_STATUS: begin
        read_value[2:0] = irq_status_next;
      end
      ADDR_IRQ_ENABLE: begin
        read_value[2:0] = irq_enable_next;
      end
      ADDR_BG_BASE_LO: begin
        read_value[31:12] = cfg_next.bg_base[31:12];
      end
      ADDR_BG_BASE_HI: begin
        read_value[7:0] = cfg_next.bg_base[39:32];
      end
      ADDR_COLUMNS: begin
        read_value[12:0] = cfg_next.columns;
      end
      ADDR_ALPHA: begin
        read_value[11:0] = cfg_next.alpha;
      end
      ADDR_BETA: begin
        read_value[11:0] = cfg_next.beta;
      end
      ADDR_MATCH: begin
        read_value[7:0] = cfg_next.match_j2;
      end
      ADDR_THRESHOLD: begin
        read_value[7:0] = cfg_next.threshold;
      end
      ADDR_VARIANCE: begin
        read_value[15:0] = cfg_next.var_init;
        read_value[31:16] = cfg_next.var_min;
      end
      ADDR_WEIGHT_INIT: begin
        read_value[7:0] = cfg_next.weight_init;
      end
      ADDR_RANGE_GAP: begin
        read_value[15:0] = cfg_next.range_gap;
      end
      ADDR_GEOM_ADDR: begin
        read_value[6:0] = geom_addr_next;
      end
      ADDR_GEOM_DATA_LO: begin
        read_value = geom_data_lo_next;
      end
      ADDR_GEOM_DATA_HI: begin
        read_value = geom_data_hi_next;
      end
      ADDR_POINTS: begin
        read_value = copy_points;
      end
      ADDR_FG_POINTS: begin
        read_value = copy_fg_points;
      end
      ADDR_UNCLUSTERED: begin
        read_value = copy_unclustered;
      end
      ADDR_ORDER_ERRORS: begin
        read_value = copy_order_errors;
      end
      ADDR_AXI_ERRORS: begin
        read_value = copy_axi_errors;
      end
      ADDR_COLUMN: begin
        read_value[11:0] = copy_column;
      end
      default: begin
      end
    endcase
  end

  // Data phase and response flops. They carry no reset: with the master
  // idle they settle within two edges, and the reset lasts at least four.
  always_comb begin
    phase_next = PHASE_IDLE;
    unique case (phase)
      PHASE_ERROR: begin
        phase_next = PHASE_IDLE;
      end
      default: begin
        if (access_word && access_error) begin
          phase_next = PHASE_ERROR;
        end else if (access_word && ahb_hwrite) begin
          phase_next = PHASE_WRITE;
        end
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    phase <= phase_next;
    if (phase_next == PHASE_WRITE) begin
      write_addr <= access_addr;
    end
    hreadyout_q <= (phase_next != PHASE_ERROR) || (phase == PHASE_ERROR);
    hresp_q <= (phase_next == PHASE_ERROR) || (phase == PHASE_ERROR);
  end

  always_ff @(posedge hclk) begin
    if (access && !ahb_hwrite) begin
      hrdata_q <= (access_word && !access_error) ? read_value : 32'd0;
    end else if (hrst) begin
      hrdata_q <= 32'd0;
    end
  end

  // registers
  always_ff @(posedge hclk) begin
    enable <= enable_next;
    cfg <= cfg_next;
    irq_status <= irq_status_next;
    irq_enable <= irq_enable_next;
    geom_addr <= geom_addr_next;
    geom_data_lo <= geom_data_lo_next;
    geom_data_hi <= geom_data_hi_next;
    geom_word_lo <= geom_word_lo_next;
    geom_beam_q <= geom_beam_next;
    commit_wanted <= commit_wanted_next;
    commit_req_q <= commit_req_next;
    geom_wanted <= geom_wanted_next;
    geom_req_q <= geom_req_next;
    status_req_q <= status_req_next;
    copy_enabled <= copy_enabled_next;
    copy_idle <= copy_idle_next;
    copy_points <= copy_points_next;
    copy_fg_points <= copy_fg_points_next;
    copy_unclustered <= copy_unclustered_next;
    copy_order_errors <= copy_order_errors_next;
    copy_axi_errors <= copy_axi_errors_next;
    copy_column <= copy_column_next;
    status_skip <= status_skip_next;
    irq_q <= |(irq_status_next & irq_enable_next);
  end

  always_ff @(posedge hclk) begin
    if (shadow_write) begin
      shadows_written <= 1'b1;
    end else if (hrst) begin
      shadows_written <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst) begin
      core_reset_seen <= 1'b0;
      snapshot_taken <= 1'b0;
    end else begin
      core_reset_seen <= core_reset_sync;
      snapshot_taken <= snapshot_take;
    end
  end

  always_ff @(posedge hclk) begin
    if (snapshot_take) begin
      copy_events <= snap_events;
    end
  end

  // The core watches this flop, not the reset tree, so that its synchroniser
  // has a single register as source.
  always_ff @(posedge hclk) begin
    host_reset_flag <= hrst;
  end

  // outputs
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;
  assign irq = irq_q;
  assign commit_req = commit_req_q;
  assign shadow_enable = enable;
  assign shadow_cfg = cfg;
  assign geom_req = geom_req_q;
  assign geom_beam = geom_beam_q;
  assign geom_word = {geom_data_hi, geom_word_lo};
  assign status_req = status_req_q;

  // invariants
  error_takes_two_cycles: assert property (@(posedge hclk) (phase == PHASE_ERROR) |=> (phase == PHASE_IDLE));
  shadows_held_while_pending: assert property (@(posedge hclk) disable iff (hrst)
    (commit_req_q && !commit_ack_sync) |=> $stable(cfg) && $stable(enable));
  mailbox_held_while_busy: assert property (@(posedge hclk) disable iff (hrst)
    geom_req_q |=> $stable(geom_word) && $stable(geom_beam_q));

endmodule
