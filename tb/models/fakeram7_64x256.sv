// Stride table SRAM model

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [0:63];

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
  // +no_write_hold_check.
  logic         write_edge = 1'b0;
  logic [255:0] write_data_at_edge;

  always @(posedge clk) begin
    write_edge = ce_in && we_in;
    write_data_at_edge = wd_in;
  end

  always @(negedge clk) begin
    if (write_edge && wd_in !== write_data_at_edge && !$test$plusargs("no_write_hold_check")) begin
      $fatal(1, "%m: wd_in changed at the clock edge of a write");
    end
    write_edge = 1'b0;
  end

endmodule
