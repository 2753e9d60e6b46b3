`timescale 1ns/1ps
// Write data hold: a bad input
// Two row writes on back-to-back cycles break the spine's rule that writes
// are at least eight cycles apart. The second write loads the bank's write
// data register at the edge where table 0 writes the first row, so the SRAM
// model's write hold check must stop the run. Used by the write-hold-bad
// target, which fails unless this run fails with the model's message.

module write_hold_bad_tb;

  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_key_valid = 1'b0;
  logic [119:0] in_key = '0;
  logic         in_wr_valid = 1'b0;
  logic [4:0]   in_wr_target = '0;
  logic [7:0]   in_wr_row = '0;
  logic [255:0] in_wr_data = '0;
  logic [3:0]   scan_out;
  logic         out_valid;
  logic         out_hit;
  logic [7:0]   out_index;
  logic [11:0]  out_priority;
  logic [19:0]  out_action;

  pcl_bank dut (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out),
    .in_key_valid (in_key_valid),
    .in_key       (in_key),
    .in_wr_valid  (in_wr_valid),
    .in_wr_target (in_wr_target),
    .in_wr_row    (in_wr_row),
    .in_wr_data   (in_wr_data),
    .out_valid    (out_valid),
    .out_hit      (out_hit),
    .out_index    (out_index),
    .out_priority (out_priority),
    .out_action   (out_action)
  );

  always #0.42 clk_core = !clk_core;

  initial begin
    repeat (4) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (8) @(negedge clk_core);
    // first write: table 0, row 1
    in_wr_valid = 1'b1;
    in_wr_row = 8'd1;
    in_wr_data = {8{32'hA5A5_0001}};
    @(negedge clk_core);
    // second write on the next cycle, against the rule
    in_wr_row = 8'd2;
    in_wr_data = {8{32'h5A5A_0002}};
    @(negedge clk_core);
    in_wr_valid = 1'b0;
    repeat (4) @(negedge clk_core);
    $display("write_hold_bad_tb: the run ended without a write hold failure");
    $finish;
  end

endmodule
