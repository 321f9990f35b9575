// Write engine of the memory master. When a column stops firing its slot is
// marked for write-back; a column fires only when fully loaded, so all eight
// bursts are written. Slots are written back in column order: once the slot's
// last record writes have had time to arrive and have left the queue, each
// burst gets an AW and 16 records read from the macros, which reach the W
// channel through a four-entry FIFO and an output register. A burst stays
// marked until its last W beat has left, and the read engine fills it only
// after that.
module axi_write
  import etamine_pkg::*;
#(
  parameter int SETTLE = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_start,
  input  config_t      cfg,

  input  logic         column_advance,
  input  logic [11:0]  advance_column,
  input  logic [1:0]   firing_slot,

  // ring status
  input  logic [3:0]   queue_busy,

  // read engine status
  output logic [31:0]  burst_busy,
  input  logic [11:0]  fill_column,
  output logic         fill_column_busy,

  // AW, W and B channels
  output logic [39:0]  m_axi_awaddr,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // write-back reads of the ring
  output logic         wb_read_valid,
  output logic [1:0]   wb_read_slot,
  output logic [6:0]   wb_read_beam,
  input  logic         wb_read_ready,
  input  logic [127:0] wb_read_data,

  output logic         write_idle,
  output logic         write_error
);

  localparam int OUTSTANDING = 4;
  localparam int W_DEPTH = 4;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_ADDRESS,
    ENGINE_DATA
  } engine_t;

  logic [1:0] ended_slot;
  engine_t    engine_state;
  logic [1:0] engine_slot;
  logic [2:0] engine_burst;
  logic [3:0] engine_beat;
  logic       engine_start;
  logic       aw_load;
  logic [2:0] b_total;
  logic       w_room;

  assign ended_slot = firing_slot - 2'd1;

  // slots waiting for write-back
  logic [3:0][7:0]  dirty;
  logic [3:0]       pending;
  logic [11:0]      slot_column [4];
  logic [5:0]       settle_count;
  logic [1:0]       settle_slot;
  logic             burst_sent;
  logic [1:0]       sent_slot;
  logic [2:0]       sent_burst;
  logic             slot_done;

  always_ff @(posedge clk) begin
    if (rst || core_start) begin
      dirty <= '0;
      pending <= 4'd0;
      settle_count <= 6'd0;
    end else begin
      if (settle_count != 6'd0) begin
        settle_count <= settle_count - 6'd1;
      end
      if (burst_sent) begin
        dirty[sent_slot][sent_burst] <= 1'b0;
      end
      if (slot_done) begin
        pending[engine_slot] <= 1'b0;
      end
      if (column_advance) begin
        dirty[ended_slot] <= 8'hFF;
        pending[ended_slot] <= 1'b1;
        settle_count <= 6'(SETTLE);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (column_advance) begin
      settle_slot <= ended_slot;
      slot_column[ended_slot] <= advance_column;
    end
  end

  // A slot whose write-back has not finished is not filled at all, so that a
  // slot never holds two columns that both wait for write-back.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      burst_busy[8 * s +: 8] = dirty[s] | {8{pending[s]}};
    end
  end

  // engine
  assign engine_start = pending[engine_slot] && !queue_busy[engine_slot] &&
                        !(settle_count != 6'd0 && settle_slot == engine_slot);
  assign aw_load = (engine_state == ENGINE_ADDRESS) && !m_axi_awvalid && (b_total < 3'(OUTSTANDING));
  assign wb_read_valid = (engine_state == ENGINE_DATA) && w_room;
  assign wb_read_slot = engine_slot;
  assign wb_read_beam = {engine_burst, engine_beat};

  assign slot_done = (engine_state == ENGINE_DATA) && wb_read_ready && (engine_beat == 4'd15) &&
                     (engine_burst == 3'd7);

  always_ff @(posedge clk) begin
    if (rst || core_start) begin
      engine_state <= ENGINE_IDLE;
      engine_slot <= 2'd0;
      engine_burst <= 3'd0;
      engine_beat <= 4'd0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (engine_start) begin
            engine_state <= ENGINE_ADDRESS;
            engine_burst <= 3'd0;
          end
        end
        ENGINE_ADDRESS: begin
          if (aw_load) begin
            engine_state <= ENGINE_DATA;
            engine_beat <= 4'd0;
          end
        end
        ENGINE_DATA: begin
          if (wb_read_ready) begin
            engine_beat <= engine_beat + 4'd1;
            if (engine_beat == 4'd15) begin
              engine_burst <= engine_burst + 3'd1;
              engine_state <= ENGINE_ADDRESS;
              if (engine_burst == 3'd7) begin
                engine_state <= ENGINE_IDLE;
                engine_slot <= engine_slot + 2'd1;
              end
            end
          end
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // AW channel
  logic        awvalid_q;
  logic [39:0] awaddr_q;
  logic [39:0] aw_address;

  assign aw_address = {{cfg.bg_base, 1'b0} + {17'd0, slot_column[engine_slot]}, engine_burst, 8'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      awvalid_q <= 1'b0;
    end else if (awvalid_q) begin
      awvalid_q <= !m_axi_awready;
    end else begin
      awvalid_q <= aw_load;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      awaddr_q <= aw_address;
    end
  end

  assign m_axi_awvalid = awvalid_q;
  assign m_axi_awaddr = awaddr_q;

  // write bursts waiting for B, in AW order
  logic [1:0] b_slot [OUTSTANDING];
  logic [1:0] b_write;
  logic [1:0] b_read;
  logic [2:0] b_count [4];
  logic       bready_q;
  logic       b_valid_q;
  logic [1:0] b_resp_q;
  logic       b_error_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bready_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      b_valid_q <= m_axi_bvalid && bready_q;
    end
  end

  always_ff @(posedge clk) begin
    b_resp_q <= m_axi_bresp;
  end

  always_ff @(posedge clk) begin
    if (rst || core_start) begin
      b_write <= 2'd0;
      b_read <= 2'd0;
      b_total <= 3'd0;
      b_error_q <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        b_count[s] <= 3'd0;
      end
    end else begin
      b_error_q <= b_valid_q && (b_resp_q != 2'b00);
      if (aw_load) begin
        b_write <= b_write + 2'd1;
      end
      if (b_valid_q) begin
        b_read <= b_read + 2'd1;
      end
      b_total <= b_total + {2'd0, aw_load} - {2'd0, b_valid_q};
      for (int s = 0; s < 4; s++) begin
        b_count[s] <= b_count[s] + {2'd0, aw_load && engine_slot == 2'(s)} -
                      {2'd0, b_valid_q && b_slot[b_read] == 2'(s)};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OUTSTANDING; i++) begin
      if (aw_load && b_write == 2'(i)) begin
        b_slot[i] <= engine_slot;
      end
    end
  end

  assign m_axi_bready = bready_q;
  assign write_error = b_error_q;

  // A DRAM column is not read while a write to it is queued or unanswered.
  always_comb begin
    fill_column_busy = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if ((pending[s] || b_count[s] != 3'd0) && slot_column[s] == fill_column) begin
        fill_column_busy = 1'b1;
      end
    end
  end

  // W data: macro read, FIFO, output register
  // A FIFO entry stays until its beat has been taken, which the flop
  // w_taken records one cycle later; wready itself only steers the output
  // register, so it is one gate from every flop it reaches. The output
  // register shows the entry after the read pointer by w_taken.
  logic         read_pending_q;
  logic [1:0]   read_slot_q;
  logic [2:0]   read_burst_q;
  logic         read_last_q;
  logic [127:0] w_entry_data [W_DEPTH];
  logic [1:0]   w_entry_slot [W_DEPTH];
  logic [2:0]   w_entry_burst [W_DEPTH];
  logic         w_entry_last [W_DEPTH];
  logic [1:0]   w_write_ptr;
  logic [1:0]   w_read_ptr;
  logic [2:0]   w_count;
  logic         w_taken;
  logic [1:0]   w_shown;
  logic [2:0]   w_waiting;
  logic         wvalid_q;
  logic [127:0] wdata_q;
  logic         wlast_q;
  logic [127:0] w_next_data;
  logic         w_next_last;
  logic [127:0] w_hold_data;
  logic         w_hold_last;
  logic         w_next_valid;
  logic         w_hold_valid;

  // Room counts the read whose data lands at the end of this cycle and
  // frees the entry whose beat left last cycle.
  assign w_room = ({1'b0, w_count} - {3'd0, w_taken} + {3'd0, read_pending_q}) < 4'(W_DEPTH);

  always_ff @(posedge clk) begin
    if (rst || core_start) begin
      read_pending_q <= 1'b0;
      w_write_ptr <= 2'd0;
      w_read_ptr <= 2'd0;
      w_count <= 3'd0;
    end else begin
      read_pending_q <= wb_read_valid && wb_read_ready;
      if (read_pending_q) begin
        w_write_ptr <= w_write_ptr + 2'd1;
      end
      if (w_taken) begin
        w_read_ptr <= w_read_ptr + 2'd1;
      end
      w_count <= w_count + {2'd0, read_pending_q} - {2'd0, w_taken};
    end
  end

  always_ff @(posedge clk) begin
    if (wb_read_valid && wb_read_ready) begin
      read_slot_q <= engine_slot;
      read_burst_q <= engine_burst;
      read_last_q <= (engine_beat == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < W_DEPTH; i++) begin
      if (read_pending_q && w_write_ptr == 2'(i)) begin
        w_entry_data[i] <= wb_read_data;
        w_entry_slot[i] <= read_slot_q;
        w_entry_burst[i] <= read_burst_q;
        w_entry_last[i] <= read_last_q;
      end
    end
  end

  // what the output register shows next, with and without a beat taken
  assign w_shown = w_read_ptr + {1'b0, w_taken};
  assign w_waiting = w_count - {2'd0, w_taken};
  assign w_next_valid = wvalid_q ? (w_waiting >= 3'd2) : (w_waiting != 3'd0);
  assign w_next_data = wvalid_q ? w_entry_data[w_shown + 2'd1] : w_entry_data[w_shown];
  assign w_next_last = wvalid_q ? w_entry_last[w_shown + 2'd1] : w_entry_last[w_shown];
  assign w_hold_valid = wvalid_q || (w_waiting != 3'd0);
  assign w_hold_data = wvalid_q ? wdata_q : w_entry_data[w_shown];
  assign w_hold_last = wvalid_q ? wlast_q : w_entry_last[w_shown];

  always_ff @(posedge clk) begin
    if (rst || core_start) begin
      wvalid_q <= 1'b0;
      w_taken <= 1'b0;
    end else begin
      wvalid_q <= m_axi_wready ? w_next_valid : w_hold_valid;
      w_taken <= wvalid_q && m_axi_wready;
    end
  end

  always_ff @(posedge clk) begin
    wdata_q <= m_axi_wready ? w_next_data : w_hold_data;
    wlast_q <= m_axi_wready ? w_next_last : w_hold_last;
  end

  assign m_axi_wvalid = wvalid_q;
  assign m_axi_wdata = wdata_q;
  assign m_axi_wlast = wlast_q;

  // a burst's data has left with its last W beat
  assign burst_sent = w_taken && w_entry_last[w_read_ptr];
  assign sent_slot = w_entry_slot[w_read_ptr];
  assign sent_burst = w_entry_burst[w_read_ptr];

  assign write_idle = (pending == 4'd0) && (engine_state == ENGINE_IDLE) && !awvalid_q &&
                      (b_total == 3'd0) && !read_pending_q && (w_count == 3'd0) && (dirty == '0) &&
                      !b_valid_q;

  // protocol
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (b_total <= 3'(OUTSTANDING))
        else $error("axi_write: more than four writes outstanding");
      assert (!(b_valid_q && b_total == 3'd0))
        else $error("axi_write: B response with no write outstanding");
      assert (!(read_pending_q && w_count == 3'(W_DEPTH) && !w_taken))
        else $error("axi_write: W FIFO overflow");
      assert (!(column_advance && pending[ended_slot]))
        else $error("axi_write: slot ended while its previous write-back waits");
    end
  end

  property hold_until_ready(logic valid, logic ready, logic [127:0] payload);
    @(posedge clk) disable iff (rst) (valid && !ready) |=> (valid && $stable(payload));
  endproperty

  assert property (hold_until_ready(m_axi_awvalid, m_axi_awready, {88'd0, m_axi_awaddr}))
    else $error("axi_write: AW changed before awready");
  assert property (hold_until_ready(m_axi_wvalid, m_axi_wready, m_axi_wdata))
    else $error("axi_write: W data changed before wready");
  assert property (hold_until_ready(m_axi_wvalid, m_axi_wready, {127'd0, m_axi_wlast}))
    else $error("axi_write: wlast changed before wready");

endmodule
