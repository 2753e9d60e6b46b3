// Ember-PCL rule bank

module pcl_bank #(
  parameter int RULES = 256
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         in_key_valid,
  input  logic [119:0] in_key,
  input  logic         in_wr_valid,
  input  logic [4:0]   in_wr_target,
  input  logic [7:0]   in_wr_row,
  input  logic [255:0] in_wr_data,
  output logic         out_valid,
  output logic         out_hit,
  output logic [7:0]   out_index,
  output logic [11:0]  out_priority,
  output logic [19:0]  out_action
);

  localparam int         TABLES         = 20;
  localparam int         CHANNELS       = 4;
  localparam int         CHANNEL_TABLES = 6;
  localparam logic [4:0] ACTION_TARGET  = 5'd20;
  localparam logic [4:0] ENABLE_TARGET  = 5'd21;

  // tie off the scan chains, stitched after placement
  assign scan_out = 4'd0;

  // register the slot at E2
  logic         key_valid_q;
  logic [119:0] key_q;
  logic         wr_valid_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      key_valid_q <= 1'b0;
      wr_valid_q  <= 1'b0;
    end else begin
      key_valid_q <= in_key_valid;
      wr_valid_q  <= in_wr_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    key_q <= in_key;
  end

  // hold the write command from one write to the next
  // The target and row are held here with the data rather than piped, because
  // writes are at least eight cycles apart and the enable write at E5 and the
  // action write at E7 still find their own command in these flops.
  logic         write_clk;
  logic [4:0]   wr_target_q;
  logic [7:0]   wr_row_q;
  logic [255:0] wr_data_q;

  pcl_clk_gate u_write_gate (
    .clk         (clk_core),
    .enable      (in_wr_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_target_q <= in_wr_target;
    wr_row_q    <= in_wr_row;
    wr_data_q   <= in_wr_data;
  end

  // look up or write the stride tables at E3
  logic                  stride_row;
  logic [TABLES-1:0]     table_write;
  logic [TABLES*256-1:0] table_rows;

  // drop stride writes to rows 64 and above
  assign stride_row = wr_row_q[7:6] == 2'd0;

  always_comb begin
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      table_write[table_index] = wr_valid_q && stride_row && wr_target_q == 5'(table_index);
    end
  end

  pcl_stride_table u_table [TABLES-1:0] (
    .clk        (clk_core),
    .lookup     (key_valid_q),
    .key_slice  (key_q),
    .write      (table_write),
    .write_row  (wr_row_q[5:0]),
    .write_data (wr_data_q),
    .read_data  (table_rows)
  );

  // AND the tables of each channel at E4
  logic [CHANNELS-1:0][RULES-1:0] partial;
  logic [CHANNELS-1:0][RULES-1:0] partial_q;
  logic                           key_valid_e3;
  logic                           key_valid_e4;
  logic                           wr_valid_e3;
  logic                           wr_valid_e4;

  always_comb begin
    partial = '1;
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      partial[table_index / CHANNEL_TABLES] &= table_rows[256*table_index +: RULES];
    end
  end

  always_ff @(posedge clk_core) begin
    partial_q <= partial;
  end

  // cascade the channel partials with the rule enables at E5
  logic [RULES-1:0] enable_q;
  logic [RULES-1:0] match_q;
  logic             key_valid_e5;
  logic             wr_valid_e5;

  // register the reset for the rule enables
  // The spine's reset arrives late in the cycle and the enables are 256 flops
  // across the bank, so they take it one cycle after the valids. No port can
  // tell: the valids are cleared in that cycle, and after the release the
  // first write reaches E4 three cycles later.
  logic enable_reset_n;

  always_ff @(posedge clk_core) begin
    enable_reset_n <= rst_n;
  end

  // load the rule enables from a target 21 write
  always_ff @(posedge clk_core) begin
    if (!enable_reset_n) begin
      enable_q <= '0;
    end else if (wr_valid_e4 && wr_target_q == ENABLE_TARGET) begin
      enable_q <= wr_data_q[RULES-1:0];
    end
  end

  // chain the partials from the far channel towards the spine edge
  // Each stage is its own module, kept through synthesis, so that logic
  // optimization cannot merge the stages into one wide AND and every channel
  // adds its partial to a single passing vector.
  logic [RULES-1:0] cascade_1;
  logic [RULES-1:0] cascade_2;

  pcl_cascade_and #(.WIDTH(RULES)) u_cascade_1 (
    .far   (partial_q[0]),
    .near  (partial_q[1]),
    .match (cascade_1)
  );

  pcl_cascade_and #(.WIDTH(RULES)) u_cascade_2 (
    .far   (cascade_1),
    .near  (partial_q[2]),
    .match (cascade_2)
  );

  always_ff @(posedge clk_core) begin
    match_q <= cascade_2 & partial_q[3] & enable_q;
  end

  // find the lowest matching rule at E6 and E7
  logic [255:0] match_wide;
  logic         pick_hit;
  logic [7:0]   pick_index;
  logic         hit_e7;
  logic [7:0]   index_e7;
  logic         key_valid_e6;
  logic         key_valid_e7;
  logic         wr_valid_e6;

  always_comb begin
    match_wide            = 256'd0;
    match_wide[RULES-1:0] = match_q;
  end

  pcl_prio_enc u_prio (
    .clk        (clk_core),
    .match      (match_wide),
    .pick_hit   (pick_hit),
    .pick_index (pick_index),
    .hit        (hit_e7),
    .index      (index_e7)
  );

  // read or write the action table at E7
  logic        action_write;
  logic [31:0] action_word;

  assign action_write = wr_valid_e6 && wr_target_q == ACTION_TARGET;

  pcl_action_table u_action (
    .clk        (clk_core),
    .lookup     (key_valid_e6 & pick_hit),
    .rule_index (pick_index),
    .write      (action_write),
    .write_row  (wr_row_q),
    .write_data (wr_data_q[31:0]),
    .read_data  (action_word)
  );

  // carry the slot valids down the pipeline
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      key_valid_e3 <= 1'b0;
      key_valid_e4 <= 1'b0;
      key_valid_e5 <= 1'b0;
      key_valid_e6 <= 1'b0;
      key_valid_e7 <= 1'b0;
      wr_valid_e3  <= 1'b0;
      wr_valid_e4  <= 1'b0;
      wr_valid_e5  <= 1'b0;
      wr_valid_e6  <= 1'b0;
    end else begin
      key_valid_e3 <= key_valid_q;
      key_valid_e4 <= key_valid_e3;
      key_valid_e5 <= key_valid_e4;
      key_valid_e6 <= key_valid_e5;
      key_valid_e7 <= key_valid_e6;
      wr_valid_e3  <= wr_valid_q;
      wr_valid_e4  <= wr_valid_e3;
      wr_valid_e5  <= wr_valid_e4;
      wr_valid_e6  <= wr_valid_e5;
    end
  end

  // register the bank result at E8
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_hit   <= 1'b0;
    end else begin
      out_valid <= key_valid_e7;
      out_hit   <= key_valid_e7 & hit_e7;
    end
  end

  always_ff @(posedge clk_core) begin
    out_index                  <= index_e7;
    {out_priority, out_action} <= action_word;
  end

endmodule
