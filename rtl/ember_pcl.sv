// Ember-PCL classifier top level

module ember_pcl #(
  parameter int RULES = 256
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_sense,
  input  logic         sense_rst_n,
  input  logic         axi_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out,

  input  logic         key_valid,
  input  logic [103:0] key_data,
  output logic         key_ready,

  output logic         res_valid,
  output logic         res_hit,
  output logic [9:0]   res_rule,
  output logic [11:0]  res_priority,
  output logic [19:0]  res_action,

  output logic         droop_flag,

  output logic         clk_axi_out,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  // Core reset
  logic core_reset_async_n;
  logic core_reset_n;

  pcl_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .enable      (1'b1),
    .rst_n       (core_reset_async_n)
  );

  always_ff @(posedge clk_core) begin
    core_reset_n <= core_reset_async_n;
  end

  // Port gates of the core reset
  // The key port and the result port lie at opposite ends of the spine, so
  // each has its own copy of the synchronizer, placed beside its ports. A
  // copy may release one edge apart from u_core_reset_sync. Neither port can
  // show it, because the registered core reset holds key_ready and the
  // results low for longer.
  logic key_reset_async_n;
  logic result_reset_async_n;

  pcl_reset_sync u_key_reset_sync (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .enable      (1'b1),
    .rst_n       (key_reset_async_n)
  );

  pcl_reset_sync u_result_reset_sync (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .enable      (1'b1),
    .rst_n       (result_reset_async_n)
  );

  // AXI clock
  logic axi_tick;
  logic axi_divided_clk;
  logic clk_axi;

  pcl_clk_div2 u_axi_divider (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .rst_async_n (core_reset_async_n),
    .tick        (axi_tick),
    .clk_out     (axi_divided_clk)
  );

  pcl_clk_mux u_axi_clock_mux (
    .select         (test_mode),
    .clk_functional (axi_divided_clk),
    .clk_test       (clk_core),
    .clk_out        (clk_axi)
  );

  assign clk_axi_out = clk_axi;

  // AXI reset
  // The release is counted on clk_core in AXI clock ticks, because clk_axi is
  // stopped for as long as the core reset holds the divider.
  logic axi_reset_source_n;
  logic axi_reset_early_n;
  logic axi_reset_stretch_n;
  logic axi_reset_async_n;
  logic axi_reset_n;
  logic axi_reset_core_n;

  assign axi_reset_source_n = axi_rst_n & core_reset_async_n;

  pcl_reset_sync u_axi_reset_sync (
    .clk         (clk_core),
    .async_rst_n (axi_reset_source_n),
    .enable      (1'b1),
    .rst_n       (axi_reset_early_n)
  );

  pcl_reset_sync u_axi_reset_stretch (
    .clk         (clk_core),
    .async_rst_n (axi_reset_early_n),
    .enable      (axi_tick),
    .rst_n       (axi_reset_stretch_n)
  );

  // Retime the AXI port gate to clk_axi. A clk_core register at the AXI
  // outputs would be timed from every core edge, half an AXI cycle short.
  // This stage clears with the stretch and releases at the first clk_axi edge
  // that sees the stretch released, the same edge as axi_reset_n.
  pcl_reset_sync #(
    .STAGES (1)
  ) u_axi_reset_port (
    .clk         (clk_axi),
    .async_rst_n (axi_reset_early_n),
    .enable      (axi_reset_stretch_n),
    .rst_n       (axi_reset_async_n)
  );

  always_ff @(posedge clk_axi) begin
    axi_reset_n <= axi_reset_stretch_n;
  end

  always_ff @(posedge clk_core) begin
    axi_reset_core_n <= axi_reset_stretch_n;
  end

  // Sensor clock and reset
  logic sense_clk;
  logic sense_reset_async_n;
  logic sense_reset_n;

  pcl_clk_mux u_sense_clock_mux (
    .select         (test_mode),
    .clk_functional (clk_sense),
    .clk_test       (clk_core),
    .clk_out        (sense_clk)
  );

  pcl_reset_sync u_sense_reset_sync (
    .clk         (sense_clk),
    .async_rst_n (sense_rst_n),
    .enable      (1'b1),
    .rst_n       (sense_reset_async_n)
  );

  always_ff @(posedge sense_clk) begin
    sense_reset_n <= sense_reset_async_n;
  end

  // AXI slave and register file
  logic              axi_commit_request;
  logic              commit_request;
  logic              commit_ack;
  logic [4:0]        stage_target;
  logic [1:0]        stage_bank;
  logic [7:0]        stage_row;
  logic [255:0]      stage_data;
  logic              axi_default_write;
  logic              axi_check_write;
  logic              default_write;
  logic              check_write;
  logic [3:0]        config_index;
  logic              config_control;
  logic [31:0]       config_data;
  logic [3:0]        config_strobe;
  logic [19:0]       default_action;
  logic [4:0]        check_address;
  logic [31:0]       check_word;
  logic              sense_start;
  logic              sense_sample;
  logic              sense_enable;
  logic [5:0]        sense_trim;
  logic              sense_busy;
  logic              sense_offline;
  logic [9:0]        sense_temperature;

  pcl_axi_regs #(
    .RULES (RULES)
  ) u_axi (
    .clk                  (clk_axi),
    .rst_n                (axi_reset_n),
    .rst_async_n          (axi_reset_async_n),
    .scan_en              (scan_en),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_awaddr           (axi_awaddr),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_bresp            (axi_bresp),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_araddr           (axi_araddr),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .commit_request       (axi_commit_request),
    .commit_ack           (commit_ack),
    .stage_target         (stage_target),
    .stage_bank           (stage_bank),
    .stage_row            (stage_row),
    .stage_data           (stage_data),
    .config_default_write (axi_default_write),
    .config_check_write   (axi_check_write),
    .config_index         (config_index),
    .config_control       (config_control),
    .config_data          (config_data),
    .config_strobe        (config_strobe),
    .default_action       (default_action),
    .check_address        (check_address),
    .check_word           (check_word),
    .sense_start          (sense_start),
    .sense_sample         (sense_sample),
    .sense_enable         (sense_enable),
    .sense_trim           (sense_trim),
    .sense_busy           (sense_busy),
    .sense_offline        (sense_offline),
    .sense_temperature    (sense_temperature),
    .droop_flag           (droop_flag)
  );

  // Take AXI requests into the core domain only while the AXI domain is out
  // of reset. Its registers keep stale values while the core reset stops
  // clk_axi, and the core side is released first.
  assign commit_request = axi_commit_request & axi_reset_core_n;
  assign default_write  = axi_default_write & axi_reset_core_n;
  assign check_write    = axi_check_write & axi_reset_core_n;

  // Key ingress and range checkers
  logic [31:0]  input_ports;
  logic         search_valid;
  logic [103:0] search_key;
  logic [15:0]  search_hit;
  logic [3:0]   write_valid;
  logic [4:0]   write_target;
  logic [7:0]   write_row;
  logic [255:0] write_data;

  pcl_key_ingress u_ingress (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .rst_async_n    (key_reset_async_n),
    .scan_en        (scan_en),
    .key_valid      (key_valid),
    .key_data       (key_data),
    .key_ready      (key_ready),
    .commit_request (commit_request),
    .commit_ack     (commit_ack),
    .stage_target   (stage_target),
    .stage_bank     (stage_bank),
    .stage_row      (stage_row),
    .stage_data     (stage_data),
    .input_ports    (input_ports),
    .search_valid   (search_valid),
    .search_key     (search_key),
    .write_valid    (write_valid),
    .write_target   (write_target),
    .write_row      (write_row),
    .write_data     (write_data)
  );

  pcl_range_check u_range (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .source_port      (input_ports[31:16]),
    .destination_port (input_ports[15:0]),
    .hit              (search_hit),
    .write_valid      (check_write),
    .write_index      (config_index),
    .write_control    (config_control),
    .write_data       (config_data),
    .write_strobe     (config_strobe),
    .read_word        (check_address),
    .read_data        (check_word)
  );

  // Banks
  logic [119:0]      bank_key;
  logic [3:0]        bank_valid;
  logic [3:0]        bank_hit;
  logic [3:0][7:0]   bank_index;
  logic [3:0][11:0]  bank_priority;
  logic [3:0][19:0]  bank_action;

  assign bank_key = {search_hit, search_key};

  // Bank stations
  // The key and the row writes are registered once more beside each bank's
  // pin edge, in the spare cycle of the pipeline. From the centre of the
  // spine to the far banks' pins the broadcast took more than the banks'
  // 520 ps input budget (flat timing at the slow corner).
  logic [3:0]          station_key_valid;
  logic [3:0][119:0]   station_key;
  logic [3:0]          station_write_valid;
  logic [3:0][4:0]     station_write_target;
  logic [3:0][7:0]     station_write_row;
  logic [3:0][255:0]   station_write_data;

  pcl_bank_station u_station_sw (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .key_valid         (search_valid),
    .key               (bank_key),
    .write_valid       (write_valid[0]),
    .write_target      (write_target),
    .write_row         (write_row),
    .write_data        (write_data),
    .bank_key_valid    (station_key_valid[0]),
    .bank_key          (station_key[0]),
    .bank_write_valid  (station_write_valid[0]),
    .bank_write_target (station_write_target[0]),
    .bank_write_row    (station_write_row[0]),
    .bank_write_data   (station_write_data[0])
  );

  pcl_bank_station u_station_nw (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .key_valid         (search_valid),
    .key               (bank_key),
    .write_valid       (write_valid[1]),
    .write_target      (write_target),
    .write_row         (write_row),
    .write_data        (write_data),
    .bank_key_valid    (station_key_valid[1]),
    .bank_key          (station_key[1]),
    .bank_write_valid  (station_write_valid[1]),
    .bank_write_target (station_write_target[1]),
    .bank_write_row    (station_write_row[1]),
    .bank_write_data   (station_write_data[1])
  );

  pcl_bank_station u_station_se (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .key_valid         (search_valid),
    .key               (bank_key),
    .write_valid       (write_valid[2]),
    .write_target      (write_target),
    .write_row         (write_row),
    .write_data        (write_data),
    .bank_key_valid    (station_key_valid[2]),
    .bank_key          (station_key[2]),
    .bank_write_valid  (station_write_valid[2]),
    .bank_write_target (station_write_target[2]),
    .bank_write_row    (station_write_row[2]),
    .bank_write_data   (station_write_data[2])
  );

  pcl_bank_station u_station_ne (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .key_valid         (search_valid),
    .key               (bank_key),
    .write_valid       (write_valid[3]),
    .write_target      (write_target),
    .write_row         (write_row),
    .write_data        (write_data),
    .bank_key_valid    (station_key_valid[3]),
    .bank_key          (station_key[3]),
    .bank_write_valid  (station_write_valid[3]),
    .bank_write_target (station_write_target[3]),
    .bank_write_row    (station_write_row[3]),
    .bank_write_data   (station_write_data[3])
  );

  pcl_bank u_bank_sw (
    .clk_core     (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .in_key_valid (station_key_valid[0]),
    .in_key       (station_key[0]),
    .in_wr_valid  (station_write_valid[0]),
    .in_wr_target (station_write_target[0]),
    .in_wr_row    (station_write_row[0]),
    .in_wr_data   (station_write_data[0]),
    .out_valid    (bank_valid[0]),
    .out_hit      (bank_hit[0]),
    .out_index    (bank_index[0]),
    .out_priority (bank_priority[0]),
    .out_action   (bank_action[0])
  );

  pcl_bank u_bank_nw (
    .clk_core     (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .in_key_valid (station_key_valid[1]),
    .in_key       (station_key[1]),
    .in_wr_valid  (station_write_valid[1]),
    .in_wr_target (station_write_target[1]),
    .in_wr_row    (station_write_row[1]),
    .in_wr_data   (station_write_data[1]),
    .out_valid    (bank_valid[1]),
    .out_hit      (bank_hit[1]),
    .out_index    (bank_index[1]),
    .out_priority (bank_priority[1]),
    .out_action   (bank_action[1])
  );

  pcl_bank u_bank_se (
    .clk_core     (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .in_key_valid (station_key_valid[2]),
    .in_key       (station_key[2]),
    .in_wr_valid  (station_write_valid[2]),
    .in_wr_target (station_write_target[2]),
    .in_wr_row    (station_write_row[2]),
    .in_wr_data   (station_write_data[2]),
    .out_valid    (bank_valid[2]),
    .out_hit      (bank_hit[2]),
    .out_index    (bank_index[2]),
    .out_priority (bank_priority[2]),
    .out_action   (bank_action[2])
  );

  pcl_bank u_bank_ne (
    .clk_core     (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .in_key_valid (station_key_valid[3]),
    .in_key       (station_key[3]),
    .in_wr_valid  (station_write_valid[3]),
    .in_wr_target (station_write_target[3]),
    .in_wr_row    (station_write_row[3]),
    .in_wr_data   (station_write_data[3]),
    .out_valid    (bank_valid[3]),
    .out_hit      (bank_hit[3]),
    .out_index    (bank_index[3]),
    .out_priority (bank_priority[3]),
    .out_action   (bank_action[3])
  );

  // Spine scan chains are stitched after placement
  assign scan_out[19:16] = 4'd0;

  // Drop bank hits at or above RULES
  // Every bank is built with 256 rules, whatever RULES is, and its winner is
  // its lowest matching rule. A winner at or above RULES therefore means
  // that none of the bank's RULES rules matched, so it counts as a miss.
  logic [3:0] bank_match;

  for (genvar bank = 0; bank < 4; bank++) begin : g_rule_limit
    assign bank_match[bank] = bank_hit[bank] & ({1'b0, bank_index[bank]} < 9'(RULES));
  end

  // Best of four and result port
  pcl_select4 u_select (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .rst_async_n    (result_reset_async_n),
    .bank_valid     (bank_valid),
    .bank_hit       (bank_match),
    .bank_index     (bank_index),
    .bank_priority  (bank_priority),
    .bank_action    (bank_action),
    .default_write  (default_write),
    .write_data     (config_data[19:0]),
    .write_strobe   (config_strobe[2:0]),
    .default_action (default_action),
    .res_valid      (res_valid),
    .res_hit        (res_hit),
    .res_rule       (res_rule),
    .res_priority   (res_priority),
    .res_action     (res_action)
  );

  // Sensor
  logic       sensor_enable;
  logic       sensor_sample;
  logic [5:0] sensor_trim;
  logic [9:0] sensor_temperature;
  logic       sensor_droop;
  logic       sensor_valid;

  pcl_sensor_if u_sense_if (
    .clk_axi            (clk_axi),
    .axi_rst_n          (axi_reset_n),
    .axi_rst_async_n    (axi_reset_async_n),
    .clk_sense          (sense_clk),
    .sense_rst_n        (sense_reset_n),
    .clk_core           (clk_core),
    .start              (sense_start),
    .start_sample       (sense_sample),
    .control_enable     (sense_enable),
    .control_trim       (sense_trim),
    .busy               (sense_busy),
    .offline            (sense_offline),
    .temperature        (sense_temperature),
    .droop_flag         (droop_flag),
    .sensor_enable      (sensor_enable),
    .sensor_sample      (sensor_sample),
    .sensor_trim        (sensor_trim),
    .sensor_temperature (sensor_temperature),
    .sensor_droop       (sensor_droop),
    .sensor_valid       (sensor_valid)
  );

  pcl_sensor u_sensor (
    .clk         (sense_clk),
    .enable      (sensor_enable),
    .sample      (sensor_sample),
    .trim        (sensor_trim),
    .temperature (sensor_temperature),
    .droop       (sensor_droop),
    .valid       (sensor_valid)
  );

endmodule
