// Spine station in front of one bank

module pcl_bank_station (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         key_valid,
  input  logic [119:0] key,
  input  logic         write_valid,
  input  logic [4:0]   write_target,
  input  logic [7:0]   write_row,
  input  logic [255:0] write_data,

  output logic         bank_key_valid,
  output logic [119:0] bank_key,
  output logic         bank_write_valid,
  output logic [4:0]   bank_write_target,
  output logic [7:0]   bank_write_row,
  output logic [255:0] bank_write_data
);

  // Valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_key_valid   <= 1'b0;
      bank_write_valid <= 1'b0;
    end else begin
      bank_key_valid   <= key_valid;
      bank_write_valid <= write_valid;
    end
  end

  // Key and row write
  // The write command is copied on every edge, not loaded on a write. The
  // spine's own copy changes only at a write slot, and the bank loads its
  // write register only on its own write valid, one edge after this one.
  always_ff @(posedge clk) begin
    bank_key          <= key;
    bank_write_target <= write_target;
    bank_write_row    <= write_row;
    bank_write_data   <= write_data;
  end

endmodule
