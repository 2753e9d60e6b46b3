// Action table SRAM model

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

  // Write data hold
  // The functional constraints take no hold check at wd_in, because the
  // bank's write data register never changes at a clock edge where an SRAM
  // writes. This check fails the simulation if it does: it keeps the data
  // seen at each write edge and compares it half a cycle later. The scan
  // shift run, where every register shifts at every edge, turns it off with
  // +no_write_hold_check. The first eight edges are not checked, because
  // until the bank's reset takes hold its write command registers hold their
  // power-up values, and a gate-level run with random power-up values wrote
  // at the first edge (the first sign-off run of bank-route-5).
  logic        write_edge = 1'b0;
  logic [31:0] write_data_at_edge;

  int unsigned edges = 0;

  always @(posedge clk) begin
    write_edge = ce_in && we_in && edges >= 8;
    write_data_at_edge = wd_in;
    if (edges < 8) begin
      edges = edges + 1;
    end
  end

  always @(negedge clk) begin
    if (write_edge && wd_in !== write_data_at_edge && !$test$plusargs("no_write_hold_check")) begin
      $fatal(1, "%m: wd_in changed at the clock edge of a write");
    end
    write_edge = 1'b0;
  end

endmodule
