// Four-column background ring. Slot s is the macro pair u_ring_ram[2s] (record
// bits 63:0) and u_ring_ram[2s+1] (bits 127:64), addressed by beam. Each slot
// has one port, shared by the pipeline read, queued record writes, fills from
// the memory master and write-back reads, in that order of priority. A valid
// flag per slot and 16-beam burst records which bursts are loaded; ingest
// reads a slot once all of it is, and the flags clear when its column stops
// firing.
module u_ring (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_start,

  // pipeline read, e0-e1, data in e1-e2
  input  logic         ring_rd_en,
  input  logic [1:0]   ring_rd_slot,
  input  logic [6:0]   ring_rd_beam,
  output logic [127:0] ring_rdata,

  // burst status for the ingest head
  input  logic [1:0]   query_slot,
  input  logic [6:0]   query_beam,
  output logic         ring_burst_valid,

  // record writes from the mixture unit
  input  logic         ring_wr_valid,
  input  logic [1:0]   ring_wr_slot,
  input  logic [6:0]   ring_wr_beam,
  input  logic [127:0] ring_wr_record,

  // slot rotation
  input  logic         column_advance,
  input  logic [1:0]   firing_slot,

  // fills from the memory master
  input  logic         fill_valid,
  input  logic [1:0]   fill_slot,
  input  logic [6:0]   fill_beam,
  input  logic [127:0] fill_record,
  output logic         fill_ready,

  // write-back reads, data in the next cycle
  input  logic         wb_read_valid,
  input  logic [1:0]   wb_read_slot,
  input  logic [6:0]   wb_read_beam,
  output logic         wb_read_ready,
  output logic [127:0] wb_read_data,

  // slot status to the memory master
  output logic [3:0]   queue_busy
);

  // write queue
  logic         queue_valid;
  logic [1:0]   queue_slot;
  logic [6:0]   queue_beam;
  logic [127:0] queue_record;
  logic         queue_pop;
  logic         queue_found;

  ring_queue u_queue (
    .clk         (clk),
    .rst         (rst),
    .push        (ring_wr_valid),
    .push_slot   (ring_wr_slot),
    .push_beam   (ring_wr_beam),
    .push_record (ring_wr_record),
    .head_valid  (queue_valid),
    .head_slot   (queue_slot),
    .head_beam   (queue_beam),
    .head_record (queue_record),
    .pop         (queue_pop),
    .slot_busy   (queue_busy),
    .find_slot   (ring_rd_slot),
    .find_beam   (ring_rd_beam),
    .found       (queue_found)
  );

  // port arbitration per slot
  logic [3:0]   read_hit;
  logic [3:0]   queue_hit;
  logic [3:0]   fill_hit;
  logic [3:0]   wb_hit;
  logic [3:0]   slot_ce;
  logic [3:0]   slot_we;
  logic [6:0]   slot_addr [4];
  logic [127:0] slot_wdata [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      read_hit[s] = ring_rd_en && (ring_rd_slot == 2'(s));
      queue_hit[s] = queue_valid && (queue_slot == 2'(s));
      fill_hit[s] = fill_valid && (fill_slot == 2'(s));
      wb_hit[s] = wb_read_valid && (wb_read_slot == 2'(s));
      slot_ce[s] = read_hit[s] || queue_hit[s] || fill_hit[s] || wb_hit[s];
      slot_we[s] = !read_hit[s] && (queue_hit[s] || fill_hit[s]);
      if (read_hit[s]) begin
        slot_addr[s] = ring_rd_beam;
      end else if (queue_hit[s]) begin
        slot_addr[s] = queue_beam;
      end else if (fill_hit[s]) begin
        slot_addr[s] = fill_beam;
      end else begin
        slot_addr[s] = wb_read_beam;
      end
      slot_wdata[s] = queue_hit[s] ? queue_record : fill_record;
    end
  end

  assign queue_pop = queue_valid && !read_hit[queue_slot];
  assign fill_ready = fill_valid && !read_hit[fill_slot] && !queue_hit[fill_slot];
  assign wb_read_ready = wb_read_valid && !read_hit[wb_read_slot] && !queue_hit[wb_read_slot] &&
                         !fill_hit[wb_read_slot];

  // macros
  logic [7:0]        ram_ce;
  logic [7:0]        ram_we;
  logic [7:0][6:0]   ram_addr;
  logic [7:0][63:0]  ram_wdata;
  logic [7:0][63:0]  ram_rdata;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      ram_ce[m] = slot_ce[m / 2];
      ram_we[m] = slot_we[m / 2];
      ram_addr[m] = slot_addr[m / 2];
      ram_wdata[m] = (m % 2 == 1) ? slot_wdata[m / 2][127:64] : slot_wdata[m / 2][63:0];
    end
  end

  sram_sp_128x64 u_ring_ram [7:0] (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // read data by the slot read in the previous cycle
  logic [1:0] read_slot_q;
  logic [1:0] wb_slot_q;

  always_ff @(posedge clk) begin
    if (ring_rd_en) begin
      read_slot_q <= ring_rd_slot;
    end
    if (wb_read_ready) begin
      wb_slot_q <= wb_read_slot;
    end
  end

  assign ring_rdata = {ram_rdata[2 * read_slot_q + 1], ram_rdata[2 * read_slot_q]};
  assign wb_read_data = {ram_rdata[2 * wb_slot_q + 1], ram_rdata[2 * wb_slot_q]};

  // burst valid flags
  logic [3:0][7:0] valid_q;
  logic [1:0]      ended_slot;

  assign ended_slot = firing_slot - 2'd1;

  always_ff @(posedge clk) begin
    if (rst || core_start) begin
      valid_q <= '0;
    end else begin
      if (fill_ready && fill_beam[3:0] == 4'd15) begin
        valid_q[fill_slot][fill_beam[6:4]] <= 1'b1;
      end
      if (column_advance) begin
        valid_q[ended_slot] <= 8'd0;
      end
    end
  end

  // A column is read only once it is loaded to its last burst. Were the
  // pipeline to read a column still being filled, the fill would compete
  // for the firing slot's port, which pipeline reads and record writes take
  // in full at full rate, and the prefetch would never get ahead again.
  // Bursts load in order, so the last flag stands for the whole slot, and the
  // answer does not depend on the beam.
  assign ring_burst_valid = valid_q[query_slot][7];

  // hazards
  // A beam is read at its first point and written after its last, and its
  // slot is not read again before four column advances, by which time the
  // write-back has waited for the queue. So a read never meets a queued write
  // of the same slot and beam, and no forwarding is built; this checks it.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(ring_rd_en && queue_found))
        else $error("u_ring: read of a slot and beam with a queued write");
      assert (!(ring_rd_en && ring_wr_valid && ring_wr_slot == ring_rd_slot && ring_wr_beam == ring_rd_beam))
        else $error("u_ring: read of a slot and beam being written");
      assert (!(ring_rd_en && !valid_q[ring_rd_slot][ring_rd_beam[6:4]]))
        else $error("u_ring: read of a burst not loaded");
      assert (!(fill_valid && valid_q[fill_slot][fill_beam[6:4]]))
        else $error("u_ring: fill of a loaded burst");
      assert (!(ring_wr_valid && wb_read_valid && wb_read_slot == ring_wr_slot))
        else $error("u_ring: record write to a slot under write-back");
      assert (!(queue_valid && wb_read_valid && wb_read_slot == queue_slot))
        else $error("u_ring: queued write to a slot under write-back");
      assert (!(column_advance && valid_q[ended_slot] != 8'hFF))
        else $error("u_ring: a column ended before it was loaded");
      assert (!(valid_q[query_slot][7] && valid_q[query_slot] != 8'hFF))
        else $error("u_ring: bursts of a slot loaded out of order");
    end
  end

endmodule
