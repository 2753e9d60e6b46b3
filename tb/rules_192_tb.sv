// Ember-PCL testbench at 192 rules per bank

`timescale 1ns/1ps

module rules_192_tb;

  localparam int BUILT_RULES = 192;
  localparam logic [31:0] CONFIG_AT_192 = 32'h1404_00C0;
  localparam int TABLES = 20;
  localparam int TARGET_ACTION = 20;
  localparam int TARGET_ENABLE = 21;
  localparam int LATENCY = 12;
  localparam int EDGE_LIMIT = 64;
  localparam logic [19:0] MISS_ACTION = 20'h5A5A5;
  localparam logic [31:0] RULE_191_WORD = {12'h123, 20'hABCDE};

  // Register map
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_DEFAULT = 12'h00C;
  localparam logic [11:0] ADDR_ROW_DATA = 12'h040;
  localparam logic [11:0] ADDR_ROW_TARGET = 12'h060;
  localparam logic [11:0] ADDR_ROW_COMMIT = 12'h064;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // Row contents: rules 192 to 255, rule 191, both, all
  localparam logic [255:0] ROWS_ABOVE = {64'hFFFF_FFFF_FFFF_FFFF, 192'd0};
  localparam logic [255:0] ROW_191 = 256'd1 << 191;
  localparam logic [255:0] ROWS_BOTH = ROWS_ABOVE | ROW_191;
  localparam logic [255:0] ROWS_ALL = '1;

  // Ports
  logic clk_core = 1'b0;
  logic clk_sense = 1'b0;
  logic rst_core_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic sense_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic key_valid = 1'b0;
  logic [103:0] key_data = '0;
  logic key_ready;
  logic res_valid;
  logic res_hit;
  logic [9:0] res_rule;
  logic [11:0] res_priority;
  logic [19:0] res_action;
  logic droop_flag;
  logic clk_axi_out;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = 4'hF;
  logic axi_bvalid;
  logic axi_bready = 1'b1;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  // The sign-off bench keeps the design at its default parameters, because
  // it also runs on the netlists, so this build has a bench of its own.
  ember_pcl #(
    .RULES (BUILT_RULES)
  ) dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_sense    (clk_sense),
    .sense_rst_n  (sense_rst_n),
    .axi_rst_n    (axi_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .key_valid    (key_valid),
    .key_data     (key_data),
    .key_ready    (key_ready),
    .res_valid    (res_valid),
    .res_hit      (res_hit),
    .res_rule     (res_rule),
    .res_priority (res_priority),
    .res_action   (res_action),
    .droop_flag   (droop_flag),
    .clk_axi_out  (clk_axi_out),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp)
  );

  // Clocks
  always #0.42 clk_core = !clk_core;
  always #5.0 clk_sense = !clk_sense;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  task automatic error(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Outputs as the next rising edge sees them, sampled at the falling edge
  // of clk_core, where every port is settled. Inputs change there too.
  logic s_awready;
  logic s_bvalid;
  logic [1:0] s_bresp;
  logic s_arready;
  logic s_rvalid;
  logic [31:0] s_rdata;

  always @(negedge clk_core) begin
    s_awready = axi_awready && axi_wready;
    s_bvalid = axi_bvalid;
    s_bresp = axi_bresp;
    s_arready = axi_arready;
    s_rvalid = axi_rvalid;
    s_rdata = axi_rdata;
  end

  // AXI4-Lite master, with BREADY and RREADY held high
  logic [255:0] staged = '0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
                           input string label);
    int edges = 0;
    @(negedge clk_core);
    axi_awaddr = address;
    axi_wdata = data;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    do begin
      @(posedge clk_axi_out);
      edges++;
    end while (!s_awready && edges < EDGE_LIMIT);
    @(negedge clk_core);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (edges >= EDGE_LIMIT) begin
      error($sformatf("%s: write to 0x%03h not accepted in %0d clk_axi_out cycles", label, address, EDGE_LIMIT));
      return;
    end
    @(posedge clk_axi_out);
    if (!s_bvalid) error($sformatf("%s: no write response in the cycle after the write", label));
    else if (s_bresp != expected) error($sformatf("%s: BRESP %0d, expected %0d", label, s_bresp, expected));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int edges = 0;
    @(negedge clk_core);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do begin
      @(posedge clk_axi_out);
      edges++;
    end while (!s_arready && edges < EDGE_LIMIT);
    @(negedge clk_core);
    axi_arvalid = 1'b0;
    @(posedge clk_axi_out);
    data = s_rdata;
    if (!s_rvalid) error($sformatf("read of 0x%03h: no read data in the cycle after the read", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] value, input string label);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== value) error($sformatf("%s: read %h, expected %h", label, data, value));
  endtask

  // Stage a row, writing only the data words that change, and commit it
  task automatic commit_row(input int bank, input int target, input int row, input logic [255:0] data,
                            input logic [1:0] expected = OKAY);
    for (int word = 0; word < 8; word++) begin
      if (staged[32*word +: 32] !== data[32*word +: 32]) begin
        axi_write(ADDR_ROW_DATA + 12'(4 * word), data[32*word +: 32], OKAY, "row data");
        staged[32*word +: 32] = data[32*word +: 32];
      end
    end
    axi_write(ADDR_ROW_TARGET, {8'd0, 8'(row), 6'd0, 2'(bank), 3'd0, 5'(target)}, OKAY, "row target");
    axi_write(ADDR_ROW_COMMIT, 32'd1, expected, $sformatf("commit of bank %0d target %0d row %0d", bank, target, row));
  endtask

  function automatic string show_result(logic hit, logic [9:0] rule, logic [31:0] word);
    return $sformatf("hit %0d rule %0d.%0d priority 0x%03h action 0x%05h", hit, rule[9:8], rule[7:0], word[31:20],
                     word[19:0]);
  endfunction

  // Offer one key and check the result that the action stage samples
  // twelve cycles after the accepting edge
  task automatic lookup(input logic [103:0] key, input logic hit, input logic [9:0] rule,
                        input logic [31:0] word, input string label);
    int waited = 0;
    @(negedge clk_core);
    key_data = key;
    key_valid = 1'b1;
    while (!key_ready && waited < EDGE_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    @(negedge clk_core);
    key_valid = 1'b0;
    repeat (LATENCY - 1) @(negedge clk_core);
    if (!res_valid) begin
      error($sformatf("%s: no result %0d cycles after the key was accepted", label, LATENCY));
    end else if (res_hit !== hit || res_rule !== rule || {res_priority, res_action} !== word) begin
      error($sformatf("%s: got %s, expected %s", label, show_result(res_hit, res_rule, {res_priority, res_action}),
                      show_result(hit, rule, word)));
    end else begin
      $display("rules_192: %s: hit %0d rule %0d.%0d action 0x%05h", label, res_hit, res_rule[9:8], res_rule[7:0],
               res_action);
    end
  endtask

  // Search key slices, with every range checker disabled
  function automatic logic [5:0] slice(logic [103:0] key, int table_number);
    logic [119:0] search_key = {16'd0, key};
    return search_key[6*table_number +: 6];
  endfunction

  // Keys: the first matches only rules 192 to 255, the second only rule
  // 191. They share row 0 of tables 18 and 19, which hold only range hit bits.
  localparam logic [103:0] KEY_ABOVE = 104'h1B2C3D4E_5F607182_93A4_B5C6_D7;
  localparam logic [103:0] KEY_191 = ~KEY_ABOVE;

  initial begin
    // Release every reset together
    $display("rules_192: ember_pcl built with RULES = %0d", BUILT_RULES);
    repeat (40) @(posedge clk_core);
    rst_core_n <= 1'b1;
    axi_rst_n <= 1'b1;
    sense_rst_n <= 1'b1;
    repeat (40) @(posedge clk_core);
    read_expect(ADDR_CONFIG, CONFIG_AT_192, "CONFIG");
    axi_write(ADDR_DEFAULT, {12'd0, MISS_ACTION}, OKAY, "DEFAULT_ACTION");

    // An action row at RULES is out of range
    commit_row(0, TARGET_ACTION, BUILT_RULES, ROWS_ALL, SLVERR);
    read_expect(ADDR_STATUS, 32'h2, "STATUS after a commit to action row 192");
    $display("rules_192: CONFIG read, commit to action row %0d rejected", BUILT_RULES);

    // Bank 0: rows of both keys, the action of rule 191, every rule enabled
    $display("rules_192: bank 0 rows above rule 191 and rule 191");
    for (int table_number = 0; table_number < TABLES; table_number++)
      commit_row(0, table_number, slice(KEY_ABOVE, table_number), table_number < 18 ? ROWS_ABOVE : ROWS_BOTH);
    for (int table_number = 0; table_number < 18; table_number++)
      commit_row(0, table_number, slice(KEY_191, table_number), ROW_191);
    commit_row(0, TARGET_ACTION, 191, {224'd0, RULE_191_WORD});
    commit_row(0, TARGET_ENABLE, 0, ROWS_ALL);
    repeat (20) @(posedge clk_core);
    read_expect(ADDR_STATUS, 32'h0, "STATUS after the commits");
    lookup(KEY_ABOVE, 1'b0, 10'd0, {12'd0, MISS_ACTION}, "bank 0, key of rules 192 to 255");
    lookup(KEY_191, 1'b1, {2'd0, 8'd191}, RULE_191_WORD, "bank 0, key of rule 191");
    commit_row(0, TARGET_ENABLE, 0, '0);

    // Banks 1 to 3 in turn, each alone enabled
    for (int bank = 1; bank < 4; bank++) begin
      $display("rules_192: bank %0d rows above rule 191", bank);
      for (int table_number = 0; table_number < TABLES; table_number++)
        commit_row(bank, table_number, slice(KEY_ABOVE, table_number), ROWS_ABOVE);
      commit_row(bank, TARGET_ENABLE, 0, ROWS_ALL);
      repeat (20) @(posedge clk_core);
      lookup(KEY_ABOVE, 1'b0, 10'd0, {12'd0, MISS_ACTION}, $sformatf("bank %0d, key of rules 192 to 255", bank));
      commit_row(bank, TARGET_ENABLE, 0, '0);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL: %0d errors at %0d rules per bank", errors, BUILT_RULES);
    end
  end

  // Watchdog
  initial begin
    #20000;
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
