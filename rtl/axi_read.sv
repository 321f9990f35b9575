// Read engine of the memory master. A fill pointer walks the columns ahead of
// the firing one, burst by burst, at most two columns ahead. Each burst is
// either read from DRAM (one 16-beat AR) or, in a start_empty first rotation,
// written with empty records; it starts only once the write engine has sent
// the slot's previous data of that burst and DRAM holds no unfinished write to
// the column. R beats wait in a small FIFO until their slot's port is free.
// While the core is disabled, R beats still due are received and dropped.
module axi_read
  import etamine_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         core_start,
  input  logic         core_run,
  input  config_t      cfg,

  input  logic         column_advance,

  // write engine status
  input  logic [31:0]  burst_busy,
  output logic [11:0]  fill_column,
  input  logic         fill_column_busy,

  // AR and R channels
  output logic [39:0]  m_axi_araddr,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // fill port of the ring
  output logic         fill_valid,
  output logic [1:0]   fill_slot,
  output logic [6:0]   fill_beam,
  output logic [127:0] fill_record,
  input  logic         fill_ready,

  output logic         read_idle,
  output logic         read_error
);

  localparam int OUTSTANDING = 4;

  // fill pointer
  logic [11:0] pointer_column;
  logic [1:0]  pointer_slot;
  logic [2:0]  pointer_burst;
  logic [1:0]  pointer_ahead;
  logic        pointer_first;
  logic        pointer_empty;
  logic [11:0] pointer_next_column;
  logic        pointer_wraps;

  assign pointer_wraps = ({1'b0, pointer_column} == cfg.columns - 13'd1);
  assign pointer_next_column = pointer_wraps ? 12'd0 : pointer_column + 12'd1;
  assign fill_column = pointer_column;

  // The first rotation after start-up is empty if the configuration says so.
  assign pointer_empty = pointer_first && cfg.start_empty;

  // burst start
  logic        burst_free;
  logic        start_read;
  logic        start_zero;
  logic        start_any;
  logic        ar_load;
  logic [2:0]  tracker_count;
  logic        zero_active;

  assign burst_free = core_run && !core_start && !column_advance && (pointer_ahead <= 2'd2) &&
                      !burst_busy[{pointer_slot, pointer_burst}];
  assign start_read = burst_free && !pointer_empty && !m_axi_arvalid &&
                      (tracker_count < 3'(OUTSTANDING)) && !fill_column_busy;
  assign start_zero = burst_free && pointer_empty && !zero_active;
  assign start_any = start_read || start_zero;
  assign ar_load = start_read;

  always_ff @(posedge clk) begin
    if (rst || core_start) begin
      pointer_column <= 12'd0;
      pointer_slot <= 2'd0;
      pointer_burst <= 3'd0;
      pointer_ahead <= 2'd0;
      pointer_first <= 1'b1;
    end else if (column_advance) begin
      pointer_ahead <= pointer_ahead - 2'd1;
    end else if (start_any) begin
      pointer_burst <= pointer_burst + 3'd1;
      if (pointer_burst == 3'd7) begin
        pointer_column <= pointer_next_column;
        pointer_slot <= pointer_slot + 2'd1;
        pointer_ahead <= pointer_ahead + 2'd1;
        if (pointer_wraps) begin
          pointer_first <= 1'b0;
        end
      end
    end
  end

  // AR channel
  logic [39:0] ar_address;
  logic        arvalid_q;
  logic [39:0] araddr_q;

  assign ar_address = {{cfg.bg_base, 1'b0} + {17'd0, pointer_column}, pointer_burst, 8'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      arvalid_q <= 1'b0;
    end else if (arvalid_q) begin
      arvalid_q <= !m_axi_arready;
    end else begin
      arvalid_q <= ar_load;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      araddr_q <= ar_address;
    end
  end

  assign m_axi_arvalid = arvalid_q;
  assign m_axi_araddr = araddr_q;

  // bursts in flight, in AR order
  logic [1:0] tracker_slot [OUTSTANDING];
  logic [2:0] tracker_burst [OUTSTANDING];
  logic [1:0] tracker_write;
  logic [1:0] tracker_read;
  logic       tracker_pop;
  logic [1:0] head_slot;
  logic [2:0] head_burst;
  logic       head_drop;

  assign head_slot = tracker_slot[tracker_read];
  assign head_burst = tracker_burst[tracker_read];
  assign head_drop = !core_run;

  always_ff @(posedge clk) begin
    if (rst || core_start) begin
      tracker_write <= 2'd0;
      tracker_read <= 2'd0;
      tracker_count <= 3'd0;
    end else begin
      if (ar_load) begin
        tracker_write <= tracker_write + 2'd1;
      end
      if (tracker_pop) begin
        tracker_read <= tracker_read + 2'd1;
      end
      tracker_count <= tracker_count + {2'd0, ar_load} - {2'd0, tracker_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OUTSTANDING; i++) begin
      if (ar_load && tracker_write == 2'(i)) begin
        tracker_slot[i] <= pointer_slot;
        tracker_burst[i] <= pointer_burst;
      end
    end
  end

  // R beats
  logic         r_valid;
  logic [127:0] r_data;
  logic [1:0]   r_resp;
  logic         r_last;
  logic         r_pop;
  logic [3:0]   r_beat;
  logic         r_error;

  axi_skid_fifo #(
    .WIDTH (131),
    .DEPTH (2)
  ) u_r_fifo (
    .clk       (clk),
    .rst       (rst),
    .allow     (1'b1),
    .in_valid  (m_axi_rvalid),
    .in_ready  (m_axi_rready),
    .in_data   ({m_axi_rlast, m_axi_rresp, m_axi_rdata}),
    .out_valid (r_valid),
    .out_data  ({r_last, r_resp, r_data}),
    .out_pop   (r_pop)
  );

  // zero fill of a start_empty burst
  logic [1:0] zero_slot;
  logic [2:0] zero_burst;
  logic [3:0] zero_beat;

  always_ff @(posedge clk) begin
    if (rst || core_start) begin
      zero_active <= 1'b0;
    end else if (start_zero) begin
      zero_active <= 1'b1;
    end else if (!core_run) begin
      zero_active <= 1'b0;
    end else if (fill_ready && zero_active && zero_beat == 4'd15) begin
      zero_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_zero) begin
      zero_slot <= pointer_slot;
      zero_burst <= pointer_burst;
      zero_beat <= 4'd0;
    end else if (fill_ready && zero_active) begin
      zero_beat <= zero_beat + 4'd1;
    end
  end

  // fill port: a zero fill goes first, then R beats
  // An R beat with an error response loads an empty record.
  logic r_fill;

  assign r_fill = !zero_active && r_valid && !head_drop;
  assign fill_valid = zero_active || r_fill;
  assign fill_slot = zero_active ? zero_slot : head_slot;
  assign fill_beam = zero_active ? {zero_burst, zero_beat} : {head_burst, r_beat};
  assign fill_record = (zero_active || r_resp != 2'b00) ? 128'd0 : r_data;

  assign r_pop = !zero_active && r_valid && (head_drop || fill_ready);
  assign tracker_pop = r_pop && (r_beat == 4'd15);

  always_ff @(posedge clk) begin
    if (rst || core_start) begin
      r_beat <= 4'd0;
    end else if (r_pop) begin
      r_beat <= r_beat + 4'd1;
    end
  end

  // one count for each beat that carried an error
  always_ff @(posedge clk) begin
    if (rst) begin
      r_error <= 1'b0;
    end else begin
      r_error <= r_pop && (r_resp != 2'b00);
    end
  end

  assign read_error = r_error;
  assign read_idle = !arvalid_q && (tracker_count == 3'd0) && !r_valid && !zero_active;

  // protocol
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (tracker_count <= 3'(OUTSTANDING))
        else $error("axi_read: more than four reads outstanding");
      assert (!(r_valid && tracker_count == 3'd0))
        else $error("axi_read: R beat with no read outstanding");
      assert (!(r_pop && (r_beat == 4'd15) != r_last))
        else $error("axi_read: rlast not on the 16th beat");
      assert (!(column_advance && pointer_ahead == 2'd0))
        else $error("axi_read: a column ended before it was loaded");
    end
  end

  property hold_until_ready(logic valid, logic ready, logic [39:0] payload);
    @(posedge clk) disable iff (rst) (valid && !ready) |=> (valid && $stable(payload));
  endproperty

  assert property (hold_until_ready(m_axi_arvalid, m_axi_arready, m_axi_araddr))
    else $error("axi_read: AR changed before arready");

endmodule
