// Behavioural model of the kit's fakeram7_128x64 macro for simulation.
// Read data is unknown after a cycle without a read (ce low or a write), so
// a design that relies on held data fails in simulation as it would in silicon.
module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [128];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

`ifdef ETAMINE_BENCH
  // The geometry RAM's writes are counted for the bench's mailbox rule. Only
  // the top-level bench defines ETAMINE_BENCH; elsewhere (unit tests, scan,
  // reset checks, sign-off's own uses) the model stands alone.
  bit geometry_ram = 1'b0;

  initial begin
    geometry_ram = tb_geometry_pkg::is_geometry_ram($sformatf("%m"));
  end

  always @(posedge clk) begin
    if (geometry_ram && ce_in && we_in) begin
      tb_geometry_pkg::table_write(addr_in, wd_in);
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
