// Point ingest. Points wait in a two-entry FIFO behind the input port; in the
// cycle after their handshake the head is checked against the previous point of
// its column (first of beam, repeat, lost tlast) and against the stall rules,
// and either passes to the pipeline register at e1, is dropped as a repeat, or
// waits. A beam's first point also addresses the ring and geometry macros in
// that cycle. Column ends are counted here, and the column advance is issued
// once the clusterer has finished closing the previous one.
module u_ingest
  import etamine_pkg::*;
#(
  parameter int FLIGHT = 12
) (
  input  logic        clk,
  input  logic        rst,

  // point input
  input  logic        s_axis_pt_tvalid,
  output logic        s_axis_pt_tready,
  input  logic [63:0] s_axis_pt_tdata,
  input  logic        s_axis_pt_tlast,

  // control
  input  logic        core_run,
  input  logic        core_start,
  input  logic        commit_pending,
  input  config_t     cfg,
  input  logic        axi_idle,

  // ring slot status for the head point
  input  logic        ring_burst_valid,
  output logic [1:0]  query_slot,
  output logic [6:0]  query_beam,

  // room downstream
  input  logic [4:0]  fg_free,
  input  logic        box_room,
  input  logic        closing_done,

  // macro addresses, e0-e1
  output logic        ring_rd_en,
  output logic [1:0]  ring_rd_slot,
  output logic [6:0]  ring_rd_beam,
  output logic        geom_rd_en,
  output logic [6:0]  geom_rd_beam,

  // point at e1
  output logic        pt_valid,
  output point_t      pt,

  // column events and status
  output logic        column_advance,
  output logic [11:0] advance_column,
  output logic [1:0]  firing_slot,
  output logic [11:0] firing_column,
  output logic        boundary_hold,
  output logic        ingest_idle,
  output logic        start_ready,
  output logic        count_point,
  output logic        count_order_error
);

  typedef struct packed {
    logic        last;
    logic [15:0] azimuth;
    logic [7:0]  intensity;
    logic [15:0] range;
    logic [1:0]  ret;
    logic [6:0]  beam;
  } in_point_t;

  in_point_t   in_point;
  in_point_t   head;
  logic        head_valid;
  logic        head_pop;

  // column state
  logic        column_open;
  logic        end_pending;
  logic [6:0]  previous_beam;
  logic [1:0]  previous_ret;
  logic [15:0] column_azimuth;
  logic [11:0] point_column;
  logic [1:0]  point_slot;
  logic [11:0] next_column;
  logic        first_passed;

  // points in flight
  logic [FLIGHT-1:0] flight_any;
  logic [FLIGHT-1:0] flight_return;
  logic [3:0]        flight_count;

  // head decisions
  logic        new_column;
  logic        lost_tlast;
  logic        repeat_point;
  logic        first_point;
  logic        has_return;
  logic        start_ok;
  logic        column_ready;
  logic        new_beam_ok;
  logic        room_ok;
  logic        pass;
  logic        drop;
  logic        column_end;
  logic        advance_now;
  logic        accept_allowed;

  // registered outputs
  logic        column_advance_q;
  logic [11:0] advance_column_q;
  logic [1:0]  firing_slot_q;
  logic [11:0] firing_column_q;
  logic        pt_valid_q;
  point_t      pt_q;
  logic        count_point_q;
  logic        count_order_error_q;

  // input FIFO
  assign in_point.last = s_axis_pt_tlast;
  assign in_point.azimuth = s_axis_pt_tdata[63:48];
  assign in_point.intensity = s_axis_pt_tdata[39:32];
  assign in_point.range = s_axis_pt_tdata[31:16];
  assign in_point.ret = s_axis_pt_tdata[9:8];
  assign in_point.beam = s_axis_pt_tdata[6:0];

  // The input takes a point only while it could start its column, or while
  // a column is open (a disabled core still takes the rest of that one), so
  // a point does not wait in the buffer through the start-up load or a
  // closing stall. Ready follows one cycle late, which lets at most the two
  // points after a column's last one in early.
  assign accept_allowed = column_open || column_ready;

  axi_skid_fifo #(
    .WIDTH ($bits(in_point_t)),
    .DEPTH (2)
  ) u_input_fifo (
    .clk       (clk),
    .rst       (rst),
    .allow     (accept_allowed),
    .in_valid  (s_axis_pt_tvalid),
    .in_ready  (s_axis_pt_tready),
    .in_data   (in_point),
    .out_valid (head_valid),
    .out_data  (head),
    .out_pop   (head_pop)
  );

  // order checks against the previous point of the column
  assign new_column = !column_open;
  assign lost_tlast = column_open && (head.azimuth != column_azimuth);
  assign repeat_point = column_open && !lost_tlast &&
                        ((head.beam < previous_beam) ||
                         ((head.beam == previous_beam) && (head.ret <= previous_ret)));
  assign first_point = new_column || (head.beam != previous_beam);
  assign has_return = (head.range != 16'd0);

  // stall rules
  assign advance_now = end_pending && closing_done;
  // The start cycle still shows the previous run's column and ring flags.
  // A column starts only once its slot is loaded in full.
  assign start_ok = core_run && !core_start && !commit_pending && (!end_pending || closing_done);
  assign column_ready = start_ok && ring_burst_valid;
  assign new_beam_ok = ring_burst_valid && !first_passed;
  assign room_ok = box_room && (fg_free > {1'b0, flight_count});

  assign pass = head_valid && !lost_tlast && !repeat_point &&
                (!new_column || start_ok) &&
                (!first_point || new_beam_ok) &&
                room_ok;
  assign drop = head_valid && repeat_point;
  assign head_pop = pass || drop;
  assign column_end = ((pass || drop) && head.last) || (head_valid && lost_tlast);

  assign next_column = ({1'b0, point_column} == cfg.columns - 13'd1) ? 12'd0 : point_column + 12'd1;

  // macro addresses
  assign query_slot = point_slot;
  assign query_beam = head.beam;
  assign ring_rd_en = pass && first_point;
  assign ring_rd_slot = point_slot;
  assign ring_rd_beam = head.beam;
  assign geom_rd_en = pass;
  assign geom_rd_beam = head.beam;

  // column state
  always_ff @(posedge clk) begin
    if (rst || core_start) begin
      column_open <= 1'b0;
      end_pending <= 1'b0;
      point_column <= 12'd0;
      point_slot <= 2'd0;
      firing_column_q <= 12'd0;
      firing_slot_q <= 2'd0;
      column_advance_q <= 1'b0;
    end else begin
      column_advance_q <= advance_now;
      if (advance_now) begin
        firing_column_q <= point_column;
        firing_slot_q <= point_slot;
      end
      if (column_end) begin
        column_open <= 1'b0;
        end_pending <= 1'b1;
        point_column <= next_column;
        point_slot <= point_slot + 2'd1;
      end else begin
        if (pass) begin
          column_open <= 1'b1;
        end
        if (advance_now) begin
          end_pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance_now) begin
      advance_column_q <= firing_column_q;
    end
    if (pass) begin
      previous_beam <= head.beam;
      previous_ret <= head.ret;
    end
    if (pass && new_column) begin
      column_azimuth <= head.azimuth;
    end
  end

  // beam rule and points in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      first_passed <= 1'b0;
      flight_any <= '0;
      flight_return <= '0;
      flight_count <= 4'd0;
    end else begin
      first_passed <= pass && first_point;
      flight_any <= {flight_any[FLIGHT-2:0], pass};
      flight_return <= {flight_return[FLIGHT-2:0], pass && has_return};
      flight_count <= flight_count + {3'd0, pass && has_return} - {3'd0, flight_return[FLIGHT-1]};
    end
  end

  // point at e1
  always_ff @(posedge clk) begin
    if (rst) begin
      pt_valid_q <= 1'b0;
      count_point_q <= 1'b0;
      count_order_error_q <= 1'b0;
    end else begin
      pt_valid_q <= pass;
      count_point_q <= s_axis_pt_tvalid && s_axis_pt_tready;
      count_order_error_q <= drop || (head_valid && lost_tlast);
    end
  end

  always_ff @(posedge clk) begin
    if (pass) begin
      pt_q.beam <= head.beam;
      pt_q.ret <= head.ret;
      pt_q.range <= head.range;
      pt_q.intensity <= head.intensity;
      pt_q.azimuth <= head.azimuth;
      pt_q.first <= first_point;
      pt_q.col_last <= head.last;
      pt_q.column <= point_column;
      pt_q.slot <= point_slot;
    end
  end

  assign pt_valid = pt_valid_q;
  assign pt = pt_q;
  assign column_advance = column_advance_q;
  assign advance_column = advance_column_q;
  assign firing_slot = firing_slot_q;
  assign firing_column = firing_column_q;
  assign count_point = count_point_q;
  assign count_order_error = count_order_error_q;

  // status for the configuration crossing
  // While the core is disabled a commit also waits for the memory master to
  // drain, so that an enable never restarts the ring under a write-back.
  assign start_ready = column_ready;
  assign ingest_idle = !column_open && !end_pending && !column_advance_q && (flight_any == '0);
  assign boundary_hold = commit_pending && ingest_idle && (core_run || axi_idle);

  // invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pass && first_point && first_passed))
        else $error("u_ingest: two first points in consecutive cycles");
      assert (!(pass && new_column && (!core_run || core_start)))
        else $error("u_ingest: a column started while the core is disabled or starting");
      assert (!(pass && new_column && end_pending && !advance_now))
        else $error("u_ingest: a column started before the previous advance");
      assert (flight_count <= 4'(FLIGHT))
        else $error("u_ingest: points in flight out of range");
    end
  end

endmodule
