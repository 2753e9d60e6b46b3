// Ember-PCL top-level testbench

`timescale 1ns/1ps

module ember_pcl_tb;

  import pcl_tb_pkg::*;

  localparam int IMAGE_DEPTH = 4096;
  localparam int COMMIT_CYCLES = 8;
  localparam int WINDOW_CYCLES = 2000;
  localparam int DIRECT_BANK = BANKS;
  localparam int MODEL_BANKS = BANKS + 1;

  // Clocks and ports
  real period_ns = 0.84;
  real quarter_ns = 0.21;
  realtime core_edge_time = 0.0;

  logic clk_core = 1'b0;
  logic clk_sense = 1'b0;
  logic rst_core_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic sense_rst_n = 1'b0;
  logic clk_axi_out;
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

  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  ember_pcl dut (.*);

  // Bank driven by the bench
  logic bank_clock_on = 1'b0;
  logic bank_clk;
  logic bank_rst_n = 1'b0;
  logic bank_key_valid = 1'b0;
  logic [119:0] bank_key = '0;
  logic bank_wr_valid = 1'b0;
  logic [4:0] bank_wr_target = '0;
  logic [7:0] bank_wr_row = '0;
  logic [255:0] bank_wr_data = '0;
  logic [3:0] bank_scan_out;
  logic bank_out_valid;
  logic bank_out_hit;
  logic [7:0] bank_out_index;
  logic [11:0] bank_out_priority;
  logic [19:0] bank_out_action;

  // Clock the bank only in its own run, to keep the other runs fast
  assign bank_clk = clk_core & bank_clock_on;

  pcl_bank u_bank (
    .clk_core     (bank_clk),
    .rst_n        (bank_rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (bank_scan_out),
    .in_key_valid (bank_key_valid),
    .in_key       (bank_key),
    .in_wr_valid  (bank_wr_valid),
    .in_wr_target (bank_wr_target),
    .in_wr_row    (bank_wr_row),
    .in_wr_data   (bank_wr_data),
    .out_valid    (bank_out_valid),
    .out_hit      (bank_out_hit),
    .out_index    (bank_out_index),
    .out_priority (bank_out_priority),
    .out_action   (bank_out_action)
  );

  // Run control
  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned errors = 0;
  int unsigned max_errors = 8;
  bit checking = 1'b0;
  int unsigned cycle = 0;
  int unsigned watchdog_cycles = 60000;
  bit trace = 1'b0;

  function automatic void error(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("bench: cycle %0d: %s", cycle, message);
  endfunction

  // Values sampled at the falling edge of clk_core, as the next rising edge sees them
  logic s_rst_core_n = 1'b0;
  logic s_axi_rst_n = 1'b0;
  logic s_key_valid = 1'b0;
  logic [103:0] s_key_data = '0;
  logic s_key_ready = 1'b0;
  result_t s_result = '0;
  logic s_res_valid = 1'b0;
  logic s_droop_flag = 1'b0;
  logic s_awvalid = 1'b0;
  logic s_awready = 1'b0;
  logic s_wvalid = 1'b0;
  logic s_wready = 1'b0;
  logic s_bvalid = 1'b0;
  logic s_bready = 1'b0;
  logic [1:0] s_bresp = '0;
  logic s_arvalid = 1'b0;
  logic s_arready = 1'b0;
  logic s_rvalid = 1'b0;
  logic s_rready = 1'b0;
  logic [31:0] s_rdata = '0;
  logic [1:0] s_rresp = '0;

  // Reference model

  // The last bank is the one that the bench drives itself
  logic [255:0] table_row [MODEL_BANKS][TABLES][ROWS];
  bit table_loaded [MODEL_BANKS][TABLES][ROWS];
  logic [31:0] action_word [MODEL_BANKS][RULES];
  bit action_loaded [MODEL_BANKS][RULES];
  logic [255:0] rule_enable [MODEL_BANKS];

  // Lookup configuration versions, in the order they were written
  lookup_config_t versions[$];
  int unsigned version_written[$];
  int unsigned version_due[$];

  // AXI-domain registers
  logic [31:0] stage_data [8];
  logic [31:0] stage_target = '0;
  logic [31:0] sense_ctrl = '0;
  bit commit_error = 1'b0;

  // Row write between its commit and its key slot
  bit commit_pending = 1'b0;
  bit commit_may_drop = 1'b0;
  bit commit_recent = 1'b0;
  int unsigned commit_cycle = 0;
  logic [1:0] commit_bank = '0;
  logic [4:0] commit_target = '0;
  logic [7:0] commit_row = '0;
  logic [255:0] commit_data = '0;
  int unsigned slot_count = 0;
  int unsigned staging_cycle = 0;

  // Sensor transfer state
  bit sense_active = 1'b0;
  bit sense_sampling = 1'b0;
  int unsigned sense_write_cycle = 0;
  int unsigned sense_unknown_until = 0;
  bit temperature_known = 1'b1;
  bit temperature_running = 1'b0;
  logic [9:0] temperature_value = '0;
  int unsigned temperature_unknown_until = 0;
  bit sample_met_reset = 1'b0;

  // Sensor reset window on clk_axi_out edge numbers: a sensor write accepted
  // at an edge from offline_from to offline_until is rejected
  localparam int unsigned NO_EDGE = 32'hFFFF_FFFF;
  int unsigned offline_from = NO_EDGE;
  int unsigned offline_until = NO_EDGE;
  bit sense_fall_waiting = 1'b0;
  int sense_release_edges = -1;

  function automatic bit sensor_offline(int unsigned edge_number);
    return edge_number >= offline_from && edge_number <= offline_until;
  endfunction

  function automatic void model_clear();
    for (int bank = 0; bank < MODEL_BANKS; bank++) begin
      rule_enable[bank] = '0;
      for (int table_number = 0; table_number < TABLES; table_number++) begin
        for (int row = 0; row < ROWS; row++) begin
          table_row[bank][table_number][row] = '0;
          table_loaded[bank][table_number][row] = 1'b0;
        end
      end
      for (int rule = 0; rule < RULES; rule++) begin
        action_word[bank][rule] = '0;
        action_loaded[bank][rule] = 1'b0;
      end
    end
    for (int word = 0; word < 8; word++) stage_data[word] = '0;
    versions.delete();
    version_written.delete();
    version_due.delete();
    versions.push_back('0);
    version_written.push_back(0);
    version_due.push_back(0);
  endfunction

  function automatic lookup_config_t latest_config();
    return versions[versions.size() - 1];
  endfunction

  // Oldest version that a key or read at this edge may still see
  function automatic int mandatory_version(int unsigned edge_cycle);
    for (int index = versions.size() - 1; index > 0; index--) begin
      if (version_due[index] <= edge_cycle) return index;
    end
    return 0;
  endfunction

  function automatic void push_config(lookup_config_t value, int unsigned written, int unsigned due);
    versions.push_back(value);
    version_written.push_back(written);
    version_due.push_back(due);
  endfunction

  function automatic void bank_lookup(int bank, logic [119:0] search_key, output bit hit,
                                      output logic [7:0] index, output logic [31:0] word);
    logic [255:0] vector = rule_enable[bank];
    hit = 1'b0;
    index = '0;
    word = '0;
    for (int table_number = 0; table_number < TABLES && vector != 0; table_number++) begin
      logic [5:0] row = search_key[6*table_number +: 6];
      if (!table_loaded[bank][table_number][row]) begin
        error($sformatf("bench: key %h uses bank %0d table %0d row %0d, which was never written",
                        search_key, bank, table_number, row));
        return;
      end
      vector &= table_row[bank][table_number][row];
    end
    if (vector == 0) return;
    hit = 1'b1;
    index = lowest_bit(vector);
    if (!action_loaded[bank][index]) error($sformatf("bench: action row %0d of bank %0d never written", index, bank));
    word = action_word[bank][index];
  endfunction

  function automatic result_t classify(lookup_config_t config_value, logic [103:0] key);
    logic [119:0] search_key = {range_hits(config_value, key), key};
    result_t best = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bit hit;
      logic [7:0] index;
      logic [31:0] word;
      bank_lookup(bank, search_key, hit, index, word);
      if (hit && (!best.hit || word[31:20] < best.priority_level)) begin
        best.hit = 1'b1;
        best.rule = {2'(bank), index};
        best.priority_level = word[31:20];
        best.action = word[19:0];
      end
    end
    if (!best.hit) best.action = config_value.default_action;
    return best;
  endfunction

  function automatic Expect expect_key(logic [103:0] key, int unsigned accept);
    Expect entry = new(accept, key);
    int first = mandatory_version(accept);
    int last = versions.size() - 1;
    while (last > first && version_written[last] > accept) last--;
    if (last - first + 1 > CANDIDATES) error("bench: too many lookup configurations in flight");
    for (int index = first; index <= last && entry.count < CANDIDATES; index++) begin
      entry.candidate[entry.count] = classify(versions[index], key);
      entry.count++;
    end
    return entry;
  endfunction

  function automatic bit result_matches(Expect entry, result_t observed);
    int first = mandatory_version(entry.accept_cycle);
    for (int number = 0; number < entry.count; number++) begin
      result_t candidate = entry.candidate[number];
      if (candidate.hit) begin
        if (observed == candidate) return 1'b1;
      end else if (!observed.hit && observed.rule == 0 && observed.priority_level == 0) begin
        for (int index = first; index < versions.size(); index++) begin
          if (version_written[index] > entry.accept_cycle + LATENCY - 1) break;
          if (observed.action == versions[index].default_action) return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void apply_row(int bank, logic [4:0] target, logic [7:0] row, logic [255:0] data);
    if (target < TABLES) begin
      // Drop stride rows 64 and above
      if (row < ROWS) begin
        table_row[bank][target][row[5:0]] = data;
        table_loaded[bank][target][row[5:0]] = 1'b1;
      end
    end else if (target == TARGET_ACTION) begin
      action_word[bank][row] = data[31:0];
      action_loaded[bank][row] = 1'b1;
    end else begin
      rule_enable[bank] = data;
    end
  endfunction

  // Image

  logic [287:0] image [IMAGE_DEPTH];
  logic [31:0] image_command[$];
  logic [255:0] image_data[$];
  logic [31:0] pool_src[$];
  logic [31:0] pool_dst[$];
  logic [15:0] pool_sport[$];
  logic [15:0] pool_dport[$];
  logic [7:0] pool_proto[$];

  task automatic read_image(string path);
    int records = 0;
    bit ended = 1'b0;
    for (int index = 0; index < IMAGE_DEPTH; index++) image[index] = '0;
    $readmemh(path, image);
    image_command.delete();
    image_data.delete();
    for (int index = 0; index < IMAGE_DEPTH && !ended; index++) begin
      logic [31:0] command = image[index][287:256];
      logic [255:0] data = image[index][255:0];
      case (command[31:28])
        4'h1: begin
          if (command[4:0] > TARGET_ENABLE || (command[4:0] < TABLES && command[23:16] >= ROWS))
            error($sformatf("image %s record %0d: row write out of range", path, index));
          image_command.push_back(command);
          image_data.push_back(data);
        end
        4'h2: begin
          image_command.push_back(command);
          image_data.push_back(data);
        end
        4'h3: begin
          case (command[2:0])
            3'd0: pool_src.push_back(data[31:0]);
            3'd1: pool_dst.push_back(data[31:0]);
            3'd2: pool_sport.push_back(data[15:0]);
            3'd3: pool_dport.push_back(data[15:0]);
            3'd4: pool_proto.push_back(data[7:0]);
            default: error($sformatf("image %s record %0d: unknown pool", path, index));
          endcase
        end
        4'hF: ended = 1'b1;
        default: error($sformatf("image %s record %0d: unknown kind %h", path, index, command[31:28]));
      endcase
      records++;
    end
    if (!ended) error($sformatf("image %s has no end record", path));
    if (pool_src.size() == 0 || pool_dst.size() == 0 || pool_sport.size() == 0 ||
        pool_dport.size() == 0 || pool_proto.size() == 0)
      error($sformatf("image %s lacks a key pool", path));
    note($sformatf("image %s: %0d records", path, records));
  endtask

  function automatic logic [103:0] pool_key();
    if (pool_src.size() == 0) return {$urandom(), $urandom(), $urandom(), 8'($urandom())};
    return {pool_src[$urandom_range(pool_src.size() - 1)],
            pool_dst[$urandom_range(pool_dst.size() - 1)],
            pool_sport[$urandom_range(pool_sport.size() - 1)],
            pool_dport[$urandom_range(pool_dport.size() - 1)],
            pool_proto[$urandom_range(pool_proto.size() - 1)]};
  endfunction

  // Key source and result checker

  int key_percent = 100;
  int focus_percent = 0;
  bit bound_keys = 1'b0;
  int bound_checker = 0;
  int bound_round = 0;
  int bound_index = 0;
  logic [103:0] focus_key = '0;
  logic [103:0] key_list[$];
  bit key_accepted_now = 1'b0;
  Expect expect_queue[$];

  bit key_ready_up = 1'b0;
  int unsigned core_release_cycle = 0;
  int unsigned keys_accepted = 0;
  int unsigned results_seen = 0;
  int unsigned hits_seen = 0;
  int unsigned latency_min = 0;
  int unsigned latency_max = 0;
  bit measuring = 1'b0;
  int unsigned window_keys = 0;
  int unsigned window_cycles = 0;

  // Step through both bounds of one checker and every bit: the key's port
  // first differs from the bound in that bit, and below it copies the bound's
  // bits or takes their complement. The other port is 0xFFFF.
  function automatic logic [103:0] bound_key();
    lookup_config_t config_value = latest_config();
    logic [103:0] key = pool_key();
    bit high_side = bound_index % 2;
    int position = (bound_index / 2) % 16;
    bit complement = ((bound_index / 2) + bound_round) % 2;
    logic [15:0] bound = high_side ? config_value.bounds[bound_checker][31:16] : config_value.bounds[bound_checker][15:0];
    logic [15:0] below = (16'd1 << position) - 16'd1;
    logic [15:0] port = (bound ^ (16'd1 << position)) & ~below | (complement ? ~bound : bound) & below;
    bound_index++;
    key[39:8] = 32'hFFFF_FFFF;
    if (config_value.control[bound_checker][1]) key[23:8] = port;
    else key[39:24] = port;
    return key;
  endfunction

  function automatic logic [103:0] next_key();
    if (key_list.size() > 0) return key_list.pop_front();
    if (focus_percent > 0 && $urandom_range(99) < focus_percent) return focus_key;
    if (bound_keys) return bound_key();
    return pool_key();
  endfunction

  function automatic void check_results();
    if (s_res_valid) begin
      if (expect_queue.size() == 0) begin
        error($sformatf("res_valid with no key in flight (%s)", show_result(s_result)));
      end else begin
        Expect entry = expect_queue.pop_front();
        int unsigned latency = cycle - entry.accept_cycle;
        results_seen++;
        if (s_result.hit) hits_seen++;
        if (latency_min == 0 || latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (latency != LATENCY)
          error($sformatf("result of the key accepted at cycle %0d came after %0d cycles, not %0d",
                          entry.accept_cycle, latency, LATENCY));
        if (!result_matches(entry, s_result))
          error($sformatf("key %h accepted at cycle %0d: got %s, expected %s", entry.key,
                          entry.accept_cycle, show_result(s_result), show_result(entry.candidate[0])));
      end
    end
    while (expect_queue.size() > 0 && expect_queue[0].accept_cycle + LATENCY <= cycle) begin
      Expect entry = expect_queue.pop_front();
      if (!entry.optional) error($sformatf("no result for the key accepted at cycle %0d", entry.accept_cycle));
    end
  endfunction

  // Key slot of a row write: the one cycle with key_ready low after a commit
  function automatic void check_key_slot();
    if (!s_rst_core_n) return;
    if (!key_ready_up) begin
      if (s_key_ready) key_ready_up = 1'b1;
      else if (cycle >= core_release_cycle + 5) error("key_ready not raised within four cycles of the core reset release");
      return;
    end
    if (!s_key_ready) begin
      if (commit_pending) begin
        apply_row(commit_bank, commit_target, commit_row, commit_data);
        commit_pending = 1'b0;
        slot_count++;
        if (measuring) error("row write slot inside the measured window");
      end else begin
        error("key_ready low with no row write pending");
      end
    end else if (commit_pending && cycle >= commit_cycle + COMMIT_CYCLES) begin
      if (commit_may_drop) commit_pending = 1'b0;
      else error($sformatf("no key slot within %0d cycles of the commit at cycle %0d", COMMIT_CYCLES, commit_cycle));
    end
  endfunction

  function automatic void accept_keys();
    key_accepted_now = 1'b0;
    if (measuring) window_cycles++;
    if (!(s_key_valid && s_key_ready)) return;
    if (!s_rst_core_n) begin
      error("key accepted during core reset");
      return;
    end
    key_accepted_now = 1'b1;
    keys_accepted++;
    if (measuring) window_keys++;
    expect_queue.push_back(expect_key(s_key_data, cycle));
  endfunction

  // AXI4-Lite master and response checker

  function automatic AxiOp idle_op();
    AxiOp op = new(1'b0, '0, '0, '0, 0, 0, "idle");
    op.done = 1'b1;
    return op;
  endfunction

  AxiOp write_queue[$];
  AxiOp read_queue[$];
  AxiOp write_op = idle_op();
  AxiOp read_op = idle_op();
  int write_stall = 0;
  int read_stall = 0;
  logic [31:0] stage_plan [8];

  int unsigned axi_edge_count = 0;
  int unsigned axi_edge_seen = 0;
  int unsigned last_axi_edge_cycle = 0;
  bit axi_clock_stopped = 1'b1;
  bit axi_domain_reset = 1'b1;
  int axi_release_edges = 0;
  int axi_open_edges = 0;

  always @(posedge clk_core) core_edge_time = $realtime;

  always @(posedge clk_axi_out) begin
    axi_edge_count++;
    if (checking && $realtime != core_edge_time) error("clk_axi_out rose away from a clk_core rising edge");
  end

  function automatic AxiOp axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                     int w_lag = 0, int ready_lag = 0, string label = "");
    AxiOp op = new(1'b1, address, data, strobe, w_lag, ready_lag, label);
    write_queue.push_back(op);
    return op;
  endfunction

  function automatic AxiOp axi_read(logic [11:0] address, int ready_lag = 0, string label = "", int delay = 0);
    AxiOp op = new(1'b0, address, '0, 4'h0, delay, ready_lag, label);
    read_queue.push_back(op);
    return op;
  endfunction

  // Write commands are held while a row write or a sensor transfer is
  // pending, but a sensor write in the sensor reset window is not held
  function automatic bit write_held(logic [11:0] address);
    int number;
    register_e kind = decode(address, number);
    if (kind inside {REG_ROW_DATA, REG_ROW_TARGET, REG_ROW_COMMIT})
      return commit_pending || (commit_recent && cycle <= commit_cycle + COMMIT_CYCLES);
    if (kind inside {REG_SENSE_CTRL, REG_SENSE_SAMPLE})
      return !sensor_offline(axi_edge_count) && (sense_active || cycle < sense_unknown_until);
    return 1'b0;
  endfunction

  function automatic void expect_status(AxiOp op, int unsigned edge_cycle);
    logic [31:0] value = '0;
    logic [31:0] care = 32'hFFFF_FFFF;
    if (commit_pending && commit_cycle < edge_cycle && !commit_may_drop) value[0] = 1'b1;
    else if (commit_recent && staging_cycle > commit_cycle && staging_cycle <= edge_cycle) value[0] = 1'b0;
    else if (commit_pending || (commit_recent && edge_cycle < commit_cycle + COMMIT_CYCLES && edge_cycle > commit_cycle))
      care[0] = 1'b0;
    value[1] = commit_error;
    if (sense_active && edge_cycle > sense_write_cycle) begin
      if (edge_cycle <= sense_write_cycle + 8) value[2] = 1'b1;
      else care[2] = 1'b0;
    end else if (edge_cycle < sense_unknown_until) begin
      care[2] = 1'b0;
    end
    op.expect_values.push_back(value);
    op.expect_care = care;
  endfunction

  function automatic void expect_read(AxiOp op, int unsigned edge_cycle);
    int number;
    register_e kind = decode(op.address, number);
    int first = mandatory_version(edge_cycle);
    op.expect_values.delete();
    op.expect_care = 32'hFFFF_FFFF;
    op.expect_response = OKAY;
    case (kind)
      REG_NONE: begin
        op.expect_response = SLVERR;
        op.expect_values.push_back('0);
      end
      REG_ID: op.expect_values.push_back(ID_VALUE);
      REG_CONFIG: op.expect_values.push_back(CONFIG_VALUE);
      REG_STATUS: expect_status(op, edge_cycle);
      REG_DEFAULT, REG_BOUNDS, REG_CTRL: begin
        for (int index = first; index < versions.size() && version_written[index] < edge_cycle; index++) begin
          if (kind == REG_DEFAULT) op.expect_values.push_back({12'd0, versions[index].default_action});
          else if (kind == REG_BOUNDS) op.expect_values.push_back(versions[index].bounds[number]);
          else op.expect_values.push_back({30'd0, versions[index].control[number]});
        end
        if (op.expect_values.size() == 0) op.expect_values.push_back('0);
      end
      REG_ROW_DATA: op.expect_values.push_back(stage_data[number]);
      REG_ROW_TARGET: op.expect_values.push_back(stage_target);
      REG_ROW_COMMIT, REG_SENSE_SAMPLE: op.expect_values.push_back('0);
      REG_SENSE_CTRL: op.expect_values.push_back(sense_ctrl);
      REG_SENSE_DATA: begin
        logic [31:0] value = '0;
        logic [31:0] care = 32'hFFFF_FFFF;
        value[9:0] = temperature_value;
        if (!temperature_known || sense_sampling || edge_cycle < temperature_unknown_until) care[9:0] = '0;
        value[16] = s_droop_flag;
        if (!droop_steady()) care[16] = 1'b0;
        op.expect_values.push_back(value);
        op.expect_care = care;
      end
      default: op.expect_values.push_back('0);
    endcase
  endfunction

  function automatic void sensor_request(bit sample);
    if (sense_active && cycle <= sense_write_cycle + 8)
      error("sensor register write accepted while the previous transfer was still busy");
    sense_active = 1'b1;
    sense_sampling = sample;
    sense_write_cycle = cycle;
    if (sample && !sense_rst_n) sample_met_reset = 1'b1;
  endfunction

  function automatic void commit_request(AxiOp op);
    logic [4:0] target = stage_target[4:0];
    logic [7:0] row = stage_target[23:16];
    if (target > TARGET_ENABLE || (target < TABLES && row >= ROWS)) begin
      op.expect_response = SLVERR;
      commit_error = 1'b1;
      return;
    end
    commit_error = 1'b0;
    commit_pending = 1'b1;
    commit_may_drop = 1'b0;
    commit_recent = 1'b1;
    commit_cycle = cycle;
    commit_bank = stage_target[9:8];
    commit_target = target;
    commit_row = row;
    for (int word = 0; word < 8; word++) commit_data[32*word +: 32] = stage_data[word];
  endfunction

  function automatic void accept_write(AxiOp op);
    int number;
    register_e kind = decode(op.address, number);
    lookup_config_t next_config = latest_config();
    op.expect_response = OKAY;
    if (kind inside {REG_ROW_DATA, REG_ROW_TARGET, REG_ROW_COMMIT} && commit_pending && !commit_may_drop)
      error($sformatf("%s accepted before the committed row took its key slot", op.describe()));
    else if (kind inside {REG_ROW_DATA, REG_ROW_TARGET, REG_ROW_COMMIT} && commit_recent &&
             cycle < commit_cycle + COMMIT_CYCLES)
      error($sformatf("%s accepted %0d cycles after a commit, while COMMIT_BUSY was set", op.describe(),
                      cycle - commit_cycle));
    case (kind)
      REG_NONE: op.expect_response = SLVERR;
      REG_DEFAULT: begin
        next_config.default_action = merge_bytes({12'd0, next_config.default_action}, op.data, op.strobe);
        push_config(next_config, cycle, cycle + 4);
      end
      REG_BOUNDS: begin
        next_config.bounds[number] = merge_bytes(next_config.bounds[number], op.data, op.strobe);
        push_config(next_config, cycle, cycle + 4);
      end
      REG_CTRL: begin
        next_config.control[number] = 2'(merge_bytes({30'd0, next_config.control[number]}, op.data, op.strobe));
        push_config(next_config, cycle, cycle + 4);
      end
      REG_ROW_DATA: stage_data[number] = merge_bytes(stage_data[number], op.data, op.strobe);
      REG_ROW_TARGET: stage_target = merge_bytes(stage_target, op.data, op.strobe) & TARGET_FIELDS;
      REG_ROW_COMMIT: if (op.strobe[0] && op.data[0]) commit_request(op);
      REG_SENSE_CTRL: begin
        if (sensor_offline(axi_edge_count)) begin
          op.expect_response = SLVERR;
        end else begin
          sense_ctrl = merge_bytes(sense_ctrl, op.data, op.strobe) & SENSE_CTRL_FIELDS;
          sensor_request(1'b0);
        end
      end
      REG_SENSE_SAMPLE: begin
        if (sensor_offline(axi_edge_count)) op.expect_response = SLVERR;
        else if (op.strobe[0] && op.data[0]) sensor_request(1'b1);
      end
      default: ;
    endcase
  endfunction

  function automatic void check_read_data(AxiOp op);
    bit matched = 1'b0;
    foreach (op.expect_values[index]) begin
      if (((op.read_data ^ op.expect_values[index]) & op.expect_care) == 0) matched = 1'b1;
    end
    if (op.response != op.expect_response)
      error($sformatf("%s: RRESP %0d, expected %0d", op.describe(), op.response, op.expect_response));
    if (!matched)
      error($sformatf("%s accepted at cycle %0d: RDATA %h, expected %h (care %h)", op.describe(),
                      op.accept_cycle, op.read_data, op.expect_values[0], op.expect_care));
  endfunction

  // Handshakes at a rising edge of clk_axi_out
  function automatic void axi_edge_update();
    if (axi_domain_reset) begin
      if (s_axi_rst_n && s_rst_core_n) axi_release_edges++;
      if (axi_release_edges >= 2) begin
        axi_domain_reset = 1'b0;
        axi_open_edges = 0;
      end
    end else begin
      axi_open_edges++;
    end

    // Read response
    if (read_op.accepted && !read_op.finished()) begin
      read_op.age++;
      if (s_rvalid) begin
        if (read_op.valid_edges == 0) begin
          read_op.response = s_rresp;
          read_op.read_data = s_rdata;
          check_read_data(read_op);
        end else if (s_rdata != read_op.read_data || s_rresp != read_op.response) begin
          error($sformatf("%s: RDATA or RRESP changed while RVALID was high", read_op.describe()));
        end
        read_op.valid_edges++;
        if (s_rready) read_op.done = 1'b1;
      end else if (read_op.valid_edges > 0) begin
        error($sformatf("%s: RVALID dropped before RREADY", read_op.describe()));
      end else begin
        error($sformatf("%s: RVALID not raised in the cycle after the read was accepted", read_op.describe()));
        read_op.done = 1'b1;
      end
    end else if (s_rvalid) begin
      error("RVALID high with no read outstanding");
    end

    // Write response
    if (write_op.accepted && !write_op.finished()) begin
      write_op.age++;
      if (s_bvalid) begin
        if (write_op.valid_edges == 0) begin
          write_op.response = s_bresp;
          if (s_bresp != write_op.expect_response)
            error($sformatf("%s: BRESP %0d, expected %0d", write_op.describe(), s_bresp, write_op.expect_response));
        end else if (s_bresp != write_op.response) begin
          error($sformatf("%s: BRESP changed while BVALID was high", write_op.describe()));
        end
        write_op.valid_edges++;
        if (s_bready) write_op.done = 1'b1;
      end else if (write_op.valid_edges > 0) begin
        error($sformatf("%s: BVALID dropped before BREADY", write_op.describe()));
      end else if (write_op.age > 4) begin
        error($sformatf("%s: BVALID not raised within four cycles of the write", write_op.describe()));
        write_op.done = 1'b1;
      end
    end else if (s_bvalid) begin
      error("BVALID high with no write outstanding");
    end

    // A staging write taken at this edge means that COMMIT_BUSY was clear in the cycle before it
    if (s_awvalid && s_wvalid && s_awready && s_wready && !write_op.finished() && !write_op.accepted) begin
      int number;
      if (decode(write_op.address, number) inside {REG_ROW_DATA, REG_ROW_TARGET, REG_ROW_COMMIT}) staging_cycle = cycle;
    end

    // Read address; its data is the register's value before a write at this edge
    if (s_arvalid && s_arready) begin
      if (read_op.finished() || read_op.accepted) begin
        error("read accepted with no read offered");
      end else begin
        read_op.accepted = 1'b1;
        read_op.accept_cycle = cycle;
        read_op.age = 0;
        expect_read(read_op, cycle);
      end
      read_stall = 0;
    end else if (s_arvalid && !axi_domain_reset) begin
      read_stall++;
      if (read_stall >= 5) error("read offered for five cycles and not accepted");
    end

    // Write address and data
    if (s_awvalid && s_wvalid && s_awready && s_wready) begin
      if (write_op.finished() || write_op.accepted) begin
        error("write accepted with no write offered");
      end else begin
        write_op.accepted = 1'b1;
        write_op.accept_cycle = cycle;
        write_op.age = 0;
        accept_write(write_op);
      end
      write_stall = 0;
    end else if (s_awvalid && s_wvalid && !s_bvalid && !axi_domain_reset && !write_op.finished() &&
               !write_held(write_op.address)) begin
      write_stall++;
      if (write_stall >= 5) error($sformatf("%s offered for five cycles and not accepted", write_op.describe()));
    end else begin
      write_stall = 0;
    end
  endfunction

  // Master outputs, changed only after a rising edge of clk_axi_out
  function automatic void drive_axi();
    if (!axi_rst_n) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      return;
    end

    if (write_op.finished() && write_queue.size() > 0) begin
      write_op = write_queue.pop_front();
      write_op.age = 0;
      write_stall = 0;
    end else if (!write_op.finished() && !write_op.accepted) begin
      write_op.age++;
    end
    if (!write_op.finished() && !write_op.accepted) begin
      axi_awvalid = write_op.age >= (write_op.w_lag < 0 ? -write_op.w_lag : 0);
      axi_wvalid = write_op.age >= (write_op.w_lag > 0 ? write_op.w_lag : 0);
      axi_awaddr = write_op.address;
      axi_wdata = write_op.data;
      axi_wstrb = write_op.strobe;
    end else begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
    end
    axi_bready = !write_op.finished() && write_op.accepted && write_op.ready_lag >= 0 &&
                 write_op.valid_edges >= write_op.ready_lag;

    if (read_op.finished() && read_queue.size() > 0) begin
      read_op = read_queue.pop_front();
      read_op.age = 0;
      read_stall = 0;
    end else if (!read_op.finished() && !read_op.accepted) begin
      read_op.age++;
    end
    if (!read_op.finished() && !read_op.accepted) begin
      axi_arvalid = read_op.age >= read_op.w_lag;
      axi_araddr = read_op.address;
    end else begin
      axi_arvalid = 1'b0;
    end
    axi_rready = !read_op.finished() && read_op.accepted && read_op.ready_lag >= 0 &&
                 read_op.valid_edges >= read_op.ready_lag;
  endfunction

  // Transfers that the slave has taken lose their responses in an AXI reset
  function automatic void axi_reset_effects(bit ring_reset);
    axi_domain_reset = 1'b1;
    axi_release_edges = 0;
    for (int word = 0; word < 8; word++) stage_data[word] = '0;
    stage_target = '0;
    sense_ctrl = '0;
    commit_error = 1'b0;
    commit_recent = 1'b0;
    if (commit_pending) commit_may_drop = 1'b1;
    if (sense_active) begin
      sense_active = 1'b0;
      sense_unknown_until = cycle + 200;
      temperature_known = 1'b0;
    end
    sense_sampling = 1'b0;
    if (write_op.accepted && !write_op.finished()) write_op.aborted = 1'b1;
    if (read_op.accepted && !read_op.finished()) read_op.aborted = 1'b1;
    if (ring_reset) begin
      if (!write_op.finished()) write_op.aborted = 1'b1;
      if (!read_op.finished()) read_op.aborted = 1'b1;
      foreach (write_queue[index]) write_queue[index].aborted = 1'b1;
      foreach (read_queue[index]) read_queue[index].aborted = 1'b1;
      write_queue.delete();
      read_queue.delete();
      for (int word = 0; word < 8; word++) stage_plan[word] = '0;
    end
  endfunction

  // Droop flag

  int unsigned sense_edge_count = 0;
  bit droop_expect = 1'b0;
  bit droop_settled = 1'b1;
  int unsigned droop_from_edge = 0;
  int unsigned droop_edges_needed = 0;
  bit droop_deadline_set = 1'b0;
  int unsigned droop_deadline = 0;
  int unsigned droop_stable_cycles = 0;

  // Count clk_sense edges and place the sensor reset window on clk_axi_out
  // edges. The two clocks never rise at the same time in this bench.
  always @(posedge clk_sense) begin
    sense_edge_count++;
    if (sense_fall_waiting) begin
      sense_fall_waiting = 1'b0;
      offline_from = axi_edge_count + 4;
    end
    if (sense_release_edges >= 0) begin
      sense_release_edges++;
      if (sense_release_edges == 3) begin
        sense_release_edges = -1;
        offline_until = axi_edge_count + 3;
      end
    end
  end

  // Step the temperature between sensor edges so that a reading tells when it was taken
  always @(negedge clk_sense) begin
    if (temperature_running) pcl_sensor_pkg::temperature = 10'(sense_edge_count);
  end

  function automatic bit droop_steady();
    return droop_settled && droop_stable_cycles >= 16;
  endfunction

  // Let droop_flag move to a new level within four cycles after the given clk_sense edge
  function automatic void droop_change(bit level, int unsigned edges);
    droop_expect = level;
    droop_settled = 1'b0;
    droop_from_edge = sense_edge_count;
    droop_edges_needed = edges;
    droop_deadline_set = 1'b0;
  endfunction

  // Leave droop_flag unchecked until the next droop_change
  function automatic void droop_unknown();
    droop_settled = 1'b0;
    droop_deadline_set = 1'b0;
    droop_edges_needed = 32'hFFFF_FFFF - sense_edge_count;
  endfunction

  function automatic void check_droop();
    if (!droop_settled && !droop_deadline_set && sense_edge_count >= droop_from_edge + droop_edges_needed) begin
      droop_deadline_set = 1'b1;
      droop_deadline = cycle + 4;
    end
    if (!droop_settled && droop_deadline_set && cycle >= droop_deadline) droop_settled = 1'b1;
    if (droop_settled && s_droop_flag != droop_expect)
      error($sformatf("droop_flag is %0d, expected %0d", s_droop_flag, droop_expect));
  endfunction

  // Cycle engine

  task automatic sample_ports();
    s_rst_core_n = rst_core_n;
    s_axi_rst_n = axi_rst_n;
    s_key_valid = key_valid;
    s_key_data = key_data;
    s_key_ready = key_ready;
    s_res_valid = res_valid;
    s_result = {res_hit, res_rule, res_priority, res_action};
    if (s_droop_flag != droop_flag) droop_stable_cycles = 0;
    else droop_stable_cycles++;
    s_droop_flag = droop_flag;
    s_awvalid = axi_awvalid;
    s_awready = axi_awready;
    s_wvalid = axi_wvalid;
    s_wready = axi_wready;
    s_bvalid = axi_bvalid;
    s_bready = axi_bready;
    s_bresp = axi_bresp;
    s_arvalid = axi_arvalid;
    s_arready = axi_arready;
    s_rvalid = axi_rvalid;
    s_rready = axi_rready;
    s_rdata = axi_rdata;
    s_rresp = axi_rresp;
  endtask

  function automatic void check_axi_clock(bit edge_now);
    if (!s_rst_core_n) begin
      if (edge_now) error("clk_axi_out rose during core reset");
      axi_clock_stopped = 1'b1;
    end else if (axi_clock_stopped) begin
      if (edge_now) begin
        axi_clock_stopped = 1'b0;
        last_axi_edge_cycle = cycle;
      end else if (cycle >= core_release_cycle + 4) begin
        error("clk_axi_out did not start within four cycles of the core reset release");
        axi_clock_stopped = 1'b0;
        last_axi_edge_cycle = cycle;
      end
    end else if (edge_now) begin
      if (cycle - last_axi_edge_cycle != 2) error($sformatf("clk_axi_out period of %0d core cycles", cycle - last_axi_edge_cycle));
      last_axi_edge_cycle = cycle;
    end else if (cycle - last_axi_edge_cycle > 2) begin
      error("clk_axi_out stopped outside core reset");
      last_axi_edge_cycle = cycle;
    end
  endfunction

  function automatic void drive_keys();
    if (key_percent == 0) begin
      key_valid = 1'b0;
      return;
    end
    if (key_valid && !key_accepted_now) return;
    key_valid = key_percent >= 100 || $urandom_range(99) < key_percent;
    key_data = next_key();
  endfunction

  // One process runs every cycle; tests wait on cycle_done. Verilator copies a
  // task into every call site, so the engine is kept out of the tasks.
  event cycle_done;

  always begin : engine
    bit axi_edge_now;
    @(negedge clk_core);
    sample_ports();
    @(posedge clk_core);
    #(quarter_ns);
    cycle++;
    if (cycle > watchdog_cycles) begin
      error("watchdog: the test did not finish");
      $display("BENCH FAIL: watchdog in %s", test_name);
      $finish;
    end
    axi_edge_now = axi_edge_count != axi_edge_seen;
    if (trace)
      $display("trace %0d: rst %b%b%b key %b%b res %b %s aw %b%b w %b%b b %b%b ar %b%b r %b%b %h axi %b droop %b",
               cycle, s_rst_core_n, s_axi_rst_n, sense_rst_n, s_key_valid, s_key_ready, s_res_valid,
               show_result(s_result), s_awvalid, s_awready, s_wvalid, s_wready, s_bvalid, s_bready,
               s_arvalid, s_arready, s_rvalid, s_rready, s_rdata, axi_edge_now, s_droop_flag);
    if (checking && axi_edge_count - axi_edge_seen > 1) error("clk_axi_out rose twice in one core cycle");
    axi_edge_seen = axi_edge_count;
    if (checking) begin
      check_axi_clock(axi_edge_now);
      check_key_slot();
      if (axi_edge_now) axi_edge_update();
      check_results();
      accept_keys();
      check_droop();
    end
    drive_keys();
    if (axi_edge_now || !axi_rst_n) drive_axi();
    ->cycle_done;
  end

  task automatic step();
    @(cycle_done);
  endtask

  task automatic run(int cycles);
    repeat (cycles) step();
  endtask

  // Protocol rules at every falling edge, where all ports are settled
  default clocking sample_clock @(negedge clk_core);
  endclocking

  result_zero: assert property (disable iff (!checking) !res_valid |-> (res_hit == 1'b0 && res_rule == '0 && res_priority == '0 && res_action == '0))
    else error("result fields not zero while res_valid is low");
  ready_in_reset: assert property (disable iff (!checking) !rst_core_n |-> !key_ready)
    else error("key_ready high during core reset");
  axi_quiet_in_reset: assert property (disable iff (!checking) axi_domain_reset |-> !(axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
    else error("AXI ready or valid high while the AXI domain is in reset");
  write_ready_pair: assert property (disable iff (!checking) axi_awready == axi_wready)
    else error("AWREADY and WREADY differ");
  write_ready_cause: assert property (disable iff (!checking) axi_awready |-> (axi_awvalid && axi_wvalid && !axi_bvalid))
    else error("AWREADY raised without both valids, or with a write response waiting");
  read_ready_rule: assert property (disable iff (!checking || axi_domain_reset) axi_arready |-> !axi_rvalid)
    else error("ARREADY high while read data is waiting");
  read_ready_open: assert property (disable iff (!checking || axi_domain_reset || axi_open_edges < 4) !axi_rvalid |-> axi_arready)
    else error("ARREADY low with no read data waiting");
  response_hold: assert property (disable iff (!checking || axi_domain_reset) (axi_bvalid && !axi_bready) |=> (axi_domain_reset || (axi_bvalid && $stable(axi_bresp))))
    else error("BVALID or BRESP changed before BREADY");
  read_hold: assert property (disable iff (!checking || axi_domain_reset) (axi_rvalid && !axi_rready) |=> (axi_domain_reset || (axi_rvalid && $stable(axi_rdata) && $stable(axi_rresp))))
    else error("RVALID, RDATA or RRESP changed before RREADY");

  // Test helpers

  task automatic wait_op(AxiOp op, int limit = 3000);
    int waited = 0;
    while (!op.finished() && waited < limit) begin
      step();
      waited++;
    end
    if (!op.finished()) error($sformatf("%s did not complete in %0d cycles", op.describe(), limit));
  endtask

  task automatic wait_axi_idle(int limit = 60000);
    int waited = 0;
    while ((write_queue.size() > 0 || read_queue.size() > 0 || !write_op.finished() ||
            !read_op.finished()) && waited < limit) begin
      step();
      waited++;
    end
    if (waited >= limit) error("AXI transfers did not complete");
  endtask

  task automatic wait_commit_done();
    while (commit_pending || (commit_recent && cycle <= commit_cycle + COMMIT_CYCLES)) step();
  endtask

  task automatic wait_rows_written();
    wait_axi_idle();
    wait_commit_done();
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] value, string label);
    AxiOp op = axi_read(address, 0, label);
    wait_op(op);
    if (op.done && op.read_data !== value)
      error($sformatf("%s: read %h from 0x%03h, expected %h", label, op.read_data, address, value));
  endtask

  task automatic wait_accepted(AxiOp op);
    while (!op.accepted) step();
  endtask

  // Wait until the slave raises the transfer's response
  task automatic wait_response(AxiOp op);
    while (op.valid_edges == 0) step();
  endtask

  function automatic void read_checkers(string when);
    for (int number = 0; number < CHECKERS; number++) begin
      void'(axi_read(ADDR_CHECK + 12'(8 * number), 0, {"CHECK_BOUNDS", when}));
      void'(axi_read(ADDR_CHECK + 12'(8 * number + 4), 0, {"CHECK_CTRL", when}));
    end
  endfunction

  // AW before W, together or after, by up to two cycles
  function automatic int random_lag();
    return $urandom_range(4) - 2;
  endfunction

  function automatic void queue_row(int bank, int target, int row, logic [255:0] data, int w_lag = 0);
    int words = target == TARGET_ACTION ? 1 : 8;
    if (write_queue.size() == 0 && write_op.finished())
      for (int word = 0; word < 8; word++) stage_plan[word] = stage_data[word];
    for (int word = 0; word < words; word++) begin
      if (stage_plan[word] != data[32*word +: 32]) begin
        void'(axi_write(ADDR_ROW_DATA + 12'(4 * word), data[32*word +: 32], 4'hF, w_lag, 0, "row data"));
        stage_plan[word] = data[32*word +: 32];
      end
    end
    void'(axi_write(ADDR_ROW_TARGET, {8'd0, 8'(row), 6'd0, 2'(bank), 3'd0, 5'(target)}, 4'hF, w_lag, 0, "row target"));
    void'(axi_write(ADDR_ROW_COMMIT, 32'd1, 4'hF, w_lag, 0, "row commit"));
  endfunction

  // Count the staging words that a row write would change
  function automatic int staging_changes(logic [255:0] data);
    int changes = 0;
    for (int word = 0; word < 8; word++) changes += int'(stage_plan[word] != data[32*word +: 32]);
    return changes;
  endfunction

  // Rewrite one row of every table whose rows differ, in place and with keys
  // between the writes, so that each table's write enable is seen in lookups
  task automatic rewrite_every_table();
    for (int word = 0; word < 8; word++) stage_plan[word] = stage_data[word];
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int table_number = 0; table_number < TABLES && rule_enable[bank] != 0; table_number++) begin
        int first = -1;
        int chosen = -1;
        bit differ = 1'b0;
        for (int row = 0; row < ROWS; row++) begin
          if (!table_loaded[bank][table_number][row]) continue;
          if (first < 0) first = row;
          if (((table_row[bank][table_number][row] ^ table_row[bank][table_number][first]) & rule_enable[bank]) != 0)
            differ = 1'b1;
          if (chosen < 0 || staging_changes(table_row[bank][table_number][row]) <
                            staging_changes(table_row[bank][table_number][chosen]))
            chosen = row;
        end
        if (differ) queue_row(bank, table_number, chosen, table_row[bank][table_number][chosen], random_lag());
      end
    end
    wait_axi_idle();
  endtask

  // End each bank's writes on a stride table whose rows differ, so that a
  // table write left enabled would corrupt the lookups that follow
  task automatic rewrite_last_rows();
    for (int bank = 0; bank < BANKS; bank++) begin
      bit done = rule_enable[bank] == 0;
      for (int table_number = 0; table_number < TABLES && !done; table_number++) begin
        int first = -1;
        for (int row = 0; row < ROWS && !done; row++) begin
          if (!table_loaded[bank][table_number][row]) continue;
          if (first < 0) begin
            first = row;
          end else if (((table_row[bank][table_number][row] ^ table_row[bank][table_number][first]) &
                        rule_enable[bank]) != 0) begin
            queue_row(bank, table_number, row, table_row[bank][table_number][row]);
            done = 1'b1;
          end
        end
      end
    end
    wait_rows_written();
  endtask

  task automatic load_image();
    for (int index = 0; index < image_command.size(); index++) begin
      logic [31:0] command = image_command[index];
      if (command[31:28] == 4'h2) void'(axi_write(command[11:0], image_data[index][31:0], 4'hF, 0, 0, "image register"));
      else queue_row(command[9:8], command[4:0], command[23:16], image_data[index]);
    end
    wait_rows_written();
    note($sformatf("image loaded, %0d row writes", slot_count));
  endtask

  // Reset pins, changed between rising edges
  function automatic void core_reset(bit asserted);
    if (asserted) begin
      rst_core_n = 1'b0;
      key_ready_up = 1'b0;
      foreach (expect_queue[index]) begin
        if (expect_queue[index].accept_cycle + LATENCY == cycle + 1) expect_queue[index].optional = 1'b1;
      end
      while (expect_queue.size() > 0 && !expect_queue[expect_queue.size() - 1].optional) void'(expect_queue.pop_back());
      commit_pending = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) rule_enable[bank] = '0;
      push_config('0, cycle, cycle);
      axi_reset_effects(1'b0);
      droop_unknown();
    end else begin
      rst_core_n = 1'b1;
      core_release_cycle = cycle;
      droop_change(pcl_sensor_pkg::droop, 3);
    end
  endfunction

  function automatic void axi_reset(bit asserted);
    axi_rst_n = !asserted;
    if (asserted) axi_reset_effects(1'b1);
    else drive_axi();
  endfunction

  function automatic void sense_reset(bit asserted);
    sense_rst_n = !asserted;
    if (asserted) begin
      droop_change(1'b0, 2);
      temperature_value = '0;
      temperature_known = 1'b0;
      temperature_unknown_until = cycle + 40;
      if (sense_active && sense_sampling) sample_met_reset = 1'b1;
      sense_fall_waiting = 1'b1;
      sense_release_edges = -1;
      offline_from = NO_EDGE;
      offline_until = NO_EDGE;
    end else begin
      droop_change(pcl_sensor_pkg::droop, 5);
      temperature_known = 1'b1;
      sense_release_edges = 0;
    end
  endfunction

  task automatic pulse_core_reset(int cycles);
    core_reset(1'b1);
    run(cycles);
    core_reset(1'b0);
  endtask

  task automatic pulse_axi_reset(int cycles);
    axi_reset(1'b1);
    run(cycles);
    axi_reset(1'b0);
  endtask

  function automatic void set_droop(bit level);
    pcl_sensor_pkg::droop = level;
    if (sense_rst_n && level != droop_expect) droop_change(level, 2);
  endfunction

  // Hold every reset, then release all three at one edge
  task automatic start_up();
    core_reset(1'b1);
    axi_reset(1'b1);
    sense_reset(1'b1);
    run(8);
    checking = 1'b1;
    run(32);
    core_reset(1'b0);
    axi_reset(1'b0);
    sense_reset(1'b0);
    while (!key_ready_up) step();
    temperature_unknown_until = cycle;
    read_expect(ADDR_ID, ID_VALUE, "ID");
    read_expect(ADDR_CONFIG, CONFIG_VALUE, "CONFIG");
    read_expect(ADDR_STATUS, 32'd0, "STATUS after reset");
  endtask

  task automatic start_with_image(string path);
    start_up();
    read_image(path);
    key_percent = 100;
    load_image();
  endtask

  task automatic poll_sensor_idle(int limit = 400);
    int reads = 0;
    bit busy = 1'b1;
    while (busy && reads < limit) begin
      AxiOp op = axi_read(ADDR_STATUS, 0, "poll SENSE_BUSY");
      wait_op(op);
      reads++;
      busy = op.read_data[2];
    end
    if (busy) error("SENSE_BUSY did not clear");
    sense_active = 1'b0;
    if (sense_sampling && sample_met_reset) begin
      temperature_known = 1'b1;
      temperature_value = '0;
    end else if (sense_sampling && sense_ctrl[0]) begin
      temperature_known = !temperature_running;
      temperature_value = pcl_sensor_pkg::temperature;
    end
    sense_sampling = 1'b0;
    sample_met_reset = 1'b0;
  endtask

  // Write a sensor register and wait for its transfer to finish
  task automatic sensor_transfer(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, string label);
    void'(axi_write(address, data, strobe, 0, 0, label));
    wait_axi_idle();
    poll_sensor_idle();
  endtask

  // Times that the sensor's pins took the settings of a SENSE_CTRL value
  function automatic int unsigned sensor_loads(logic [31:0] control);
    return pcl_sensor_pkg::setting_count[{control[0], control[13:8]}];
  endfunction

  function automatic void check_samples(int unsigned start, int unsigned expected, string what);
    int unsigned reached = pcl_sensor_pkg::sample_count - start;
    if (reached != expected) error($sformatf("%s: %0d samples reached the sensor, expected %0d", what, reached, expected));
  endfunction

  task automatic expect_sense_busy();
    AxiOp status = axi_read(ADDR_STATUS, 0, "SENSE_BUSY in sensor reset");
    wait_op(status);
    if (!status.read_data[2]) error("SENSE_BUSY clear while a transfer waits for the sensor reset");
  endtask

  // Wait until a sensor write offered now is accepted inside the sensor reset window
  task automatic wait_sensor_offline();
    while (!sensor_offline(axi_edge_count + 3)) step();
  endtask

  // Wait until a sensor write offered now is accepted after the sensor reset window
  task automatic wait_sensor_online();
    while (!sense_rst_n || sense_release_edges >= 0 || (offline_until != NO_EDGE && axi_edge_count + 3 <= offline_until))
      step();
  endtask

  // A pool key that no enabled rule matches
  task automatic find_miss_key(output logic [103:0] key);
    for (int attempt = 0; attempt < 400; attempt++) begin
      key = pool_key();
      if (!classify(latest_config(), key).hit) return;
    end
    error("bench: every pool key hits an enabled rule");
  endtask

  // With BREADY held high the slave takes one write every three clk_axi_out
  // cycles: readies after the edge that sees both valids, acceptance at the
  // next edge, and the response taken at the one after. Three writes queued
  // together therefore complete at the 9th edge after the first is offered.
  localparam int THREE_WRITES_EDGES = 9;

  // Write SENSE_CTRL, SENSE_SAMPLE and DEFAULT_ACTION inside the sensor reset
  // window. Neither sensor write is held or has any effect, so the
  // DEFAULT_ACTION write behind them must complete within the bound.
  task automatic writes_in_sensor_reset(logic [31:0] control_kept, logic [19:0] action, logic [103:0] miss_key,
                                        string when);
    AxiOp control;
    AxiOp sample;
    AxiOp fallback;
    int unsigned offered;

    wait_axi_idle();
    wait_sensor_offline();
    offered = axi_edge_count + 1;
    control = axi_write(ADDR_SENSE_CTRL, 32'd1, 4'hF, 0, 0, {"SENSE_CTRL ", when});
    sample = axi_write(ADDR_SENSE_SAMPLE, 32'd1, 4'hF, 0, 0, {"SENSE_SAMPLE ", when});
    fallback = axi_write(ADDR_DEFAULT, {12'd0, action}, 4'hF, 0, 0, {"DEFAULT_ACTION ", when});
    while (!fallback.done && axi_edge_count < offered + THREE_WRITES_EDGES) step();
    if (!fallback.done)
      error($sformatf("DEFAULT_ACTION write %s not complete %0d clk_axi_out cycles after the first sensor write was offered",
                      when, THREE_WRITES_EDGES));
    else
      note($sformatf("DEFAULT_ACTION write %s complete %0d clk_axi_out cycles after the first sensor write was offered",
                     when, axi_edge_count - offered));
    if (sense_rst_n) error("bench: the sensor reset ended before the writes completed");

    // Check that the sensor writes changed nothing and DEFAULT_ACTION took effect
    read_expect(ADDR_SENSE_CTRL, control_kept, {"SENSE_CTRL kept ", when});
    read_expect(ADDR_STATUS, 32'd0, {"STATUS ", when});
    read_expect(ADDR_DEFAULT, {12'd0, action}, {"DEFAULT_ACTION ", when});
    repeat (4) key_list.push_back(miss_key);
    drain_key_list();
  endtask

  // A pool key that some enabled rule matches, with its bank and rule index
  task automatic find_hit_key(output logic [103:0] key, output int bank, output int index);
    for (int attempt = 0; attempt < 400; attempt++) begin
      result_t result;
      key = pool_key();
      result = classify(latest_config(), key);
      if (result.hit) begin
        bank = result.rule[9:8];
        index = result.rule[7:0];
        return;
      end
    end
    error("bench: no pool key hits an enabled rule");
  endtask

  task automatic finish_bench();
    key_percent = 0;
    run(LATENCY + 4);
    if (expect_queue.size() != 0) error($sformatf("%0d results never came", expect_queue.size()));
    note($sformatf("%0d keys, %0d results, %0d hits, %0d row writes, latency %0d to %0d",
                   keys_accepted, results_seen, hits_seen, slot_count, latency_min, latency_max));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  endtask

  // Slots and result checks of the bench's bank

  localparam int BANK_LATENCY = 6;
  localparam int WRITE_GAP = 8;

  typedef struct packed {
    logic [31:0] due;
    logic [119:0] key;
    logic hit;
    logic [7:0] index;
    logic [31:0] word;
  } bank_expect_t;

  bank_expect_t bank_expects[$];
  logic [119:0] bank_probes[$];
  int bank_probe_next = 0;
  bit bank_checking = 1'b0;
  int unsigned bank_results = 0;
  int unsigned bank_hits = 0;

  function automatic string show_bank_result(logic hit, logic [7:0] index, logic [31:0] word);
    return $sformatf("hit %0d rule %0d priority %0d action 0x%05h", hit, index, word[31:20], word[19:0]);
  endfunction

  function automatic void check_bank_result();
    if (bank_out_valid) begin
      if (bank_expects.size() == 0 || bank_expects[0].due != cycle) begin
        error("bank: out_valid with no key due");
      end else begin
        bank_expect_t entry = bank_expects.pop_front();
        bank_results++;
        if (bank_out_hit) bank_hits++;
        if (bank_out_hit != entry.hit ||
            (entry.hit && (bank_out_index != entry.index || {bank_out_priority, bank_out_action} != entry.word)))
          error($sformatf("bank: key %h: got %s, expected %s", entry.key,
                          show_bank_result(bank_out_hit, bank_out_index, {bank_out_priority, bank_out_action}),
                          show_bank_result(entry.hit, entry.index, entry.word)));
      end
    end else if (bank_out_hit) begin
      error("bank: out_hit high while out_valid is low");
    end
    while (bank_expects.size() > 0 && bank_expects[0].due <= cycle) begin
      bank_expect_t entry = bank_expects.pop_front();
      error($sformatf("bank: no result for key %h by cycle %0d", entry.key, entry.due));
    end
  endfunction

  // Read the result register at every falling edge
  always @(negedge clk_core) begin
    if (bank_checking) check_bank_result();
  end

  // The bank takes the key at the next edge (E2), and its result register
  // (E8) is read at the falling edge six cycles later.
  function automatic void bank_offer_key(logic [119:0] key);
    bank_expect_t entry;
    bit hit;
    logic [7:0] index;
    logic [31:0] word;
    bank_lookup(DIRECT_BANK, key, hit, index, word);
    entry.due = cycle + 1 + BANK_LATENCY;
    entry.key = key;
    entry.hit = hit;
    entry.index = index;
    entry.word = word;
    bank_expects.push_back(entry);
    bank_key_valid = 1'b1;
    bank_key = key;
  endfunction

  task automatic bank_lookups(int slots);
    repeat (slots) begin
      bank_key_valid = 1'b0;
      if (bank_probes.size() > 0) begin
        bank_offer_key(bank_probes[bank_probe_next]);
        bank_probe_next = (bank_probe_next + 1) % bank_probes.size();
      end
      step();
    end
    bank_key_valid = 1'b0;
  endtask

  // Write one row, then send probe keys in the seven slots before the next
  // write may come. With scramble set, the write inputs carry another target,
  // row and data in those slots, which the write register must not take.
  task automatic bank_write(int target, int row, logic [255:0] data, bit scramble = 1'b0);
    bank_key_valid = 1'b0;
    bank_wr_valid = 1'b1;
    bank_wr_target = 5'(target);
    bank_wr_row = 8'(row);
    bank_wr_data = data;
    apply_row(DIRECT_BANK, 5'(target), 8'(row), data);
    step();
    bank_wr_valid = 1'b0;
    if (scramble) begin
      bank_wr_target = target == TARGET_ENABLE ? 5'(TARGET_ACTION) : 5'(TARGET_ENABLE);
      bank_wr_row = ~8'(row);
      bank_wr_data = ~data;
    end
    bank_lookups(WRITE_GAP - 1);
  endtask

  task automatic bank_drain();
    bank_key_valid = 1'b0;
    run(BANK_LATENCY + 2);
    if (bank_expects.size() != 0) error($sformatf("bank: %0d results never came", bank_expects.size()));
  endtask

  // Tests

  task automatic test_workload();
    watchdog_cycles = 40000;
    start_with_image("tests/cases/workload.hex");
    rewrite_every_table();
    rewrite_last_rows();

    // Measure with no row write pending
    run(LATENCY + 2);
    note("measuring");
    measuring = 1'b1;
    run(WINDOW_CYCLES);
    measuring = 1'b0;
    if (window_keys != window_cycles)
      error($sformatf("%0d keys accepted in %0d cycles of the window", window_keys, window_cycles));
    $display("FIGURE keys_per_cycle %0.2f", real'(window_keys) / real'(window_cycles));
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic test_row_write();
    logic [103:0] key;
    logic [119:0] search_key;
    logic [255:0] enable_before;
    logic [255:0] original;
    logic [255:0] changed;
    logic [5:0] row;
    int bank;
    int index;
    int table_number;
    int word;

    watchdog_cycles = 30000;
    start_with_image("tests/cases/basic.hex");

    // Offer a key that hits a live rule in most cycles
    find_hit_key(key, bank, index);
    focus_key = key;
    focus_percent = 60;
    search_key = {range_hits(latest_config(), key), key};
    table_number = $urandom_range(TABLES - 1);
    row = search_key[6*table_number +: 6];
    original = table_row[bank][table_number][row];
    changed = original & ~(256'd1 << index);
    word = index / 32;
    enable_before = rule_enable[bank];
    note($sformatf("rewriting rule %0d of bank %0d through table %0d row %0d", index, bank, table_number, row));
    run(20);

    // Disable the rule, rewrite its row and action, enable it again
    queue_row(bank, TARGET_ENABLE, 0, enable_before & ~(256'd1 << index), random_lag());
    queue_row(bank, table_number, row, changed, random_lag());
    queue_row(bank, TARGET_ACTION, index, {12'd1, 20'hA5C3E}, random_lag());
    queue_row(bank, TARGET_ENABLE, 0, enable_before, random_lag());
    wait_axi_idle();
    run(20);

    // Restore the row while the rule is live
    queue_row(bank, table_number, row, original);
    wait_axi_idle();
    run(20);

    // Commits back to back on one row
    for (int repeat_number = 0; repeat_number < 4; repeat_number++)
      queue_row(bank, table_number, row, repeat_number[0] ? original : changed, random_lag());
    wait_axi_idle();
    run(20);

    // A commit with the row address out of range writes nothing, not even a row that its low bits name
    void'(axi_write(ADDR_ROW_DATA + 12'(4 * word), changed[32*word +: 32], 4'hF, 0, 0, "row data"));
    void'(axi_write(ADDR_ROW_TARGET, {8'd0, 2'b01, row, 6'd0, 2'(bank), 3'd0, 5'(table_number)}, 4'hF, 0, 0, "row past 63"));
    void'(axi_write(ADDR_ROW_COMMIT, 32'd1, 4'hF, 0, 0, "rejected commit"));
    stage_plan[word] = changed[32*word +: 32];
    wait_axi_idle();
    run(20);

    // Row data staged right behind a commit must not reach the committed row
    queue_row(bank, table_number, row, changed);
    void'(axi_write(ADDR_ROW_DATA + 12'(4 * word), original[32*word +: 32], 4'hF, 0, 0, "next row data"));
    for (int count = 0; count < 8; count++) void'(axi_read(ADDR_STATUS, 0, "COMMIT_BUSY"));
    stage_plan[word] = original[32*word +: 32];
    wait_axi_idle();
    run(20);
    queue_row(bank, table_number, row, original);
    wait_axi_idle();

    // Rows of every bank rewritten under traffic
    focus_percent = 30;
    for (int count = 0; count < 12; count++) begin
      int other_bank = $urandom_range(BANKS - 1);
      int other_table = $urandom_range(TABLES - 1);
      int other_row = $urandom_range(ROWS - 1);
      while (!table_loaded[other_bank][other_table][other_row]) begin
        other_bank = $urandom_range(BANKS - 1);
        other_table = $urandom_range(TABLES - 1);
        other_row = $urandom_range(ROWS - 1);
      end
      begin
        logic [255:0] data = table_row[other_bank][other_table][other_row];
        logic [255:0] enabled = rule_enable[other_bank];
        queue_row(other_bank, other_table, other_row, data ^ (enabled & {8{$urandom()}}), random_lag());
        queue_row(other_bank, other_table, other_row, data, random_lag());
      end
    end
    wait_axi_idle();

    rewrite_every_table();
    wait_axi_idle();
    rewrite_last_rows();
    run(30);
  endtask

  // Wait for a result due at the next edge with clk_axi_out at the given level
  task automatic wait_result_due(bit axi_clock_level, bit hit);
    for (int waited = 0; waited < 400; waited++) begin
      if (expect_queue.size() > 0 && expect_queue[0].accept_cycle + LATENCY == cycle + 1 &&
          expect_queue[0].candidate[0].hit == hit && clk_axi_out == axi_clock_level)
        return;
      step();
    end
    error("bench: no result of the kind wanted came up for the core reset");
  endtask

  task automatic test_core_reset();
    logic [255:0] enables [BANKS];
    AxiOp held_read;
    AxiOp held_write;
    int hits_before;

    watchdog_cycles = 30000;
    start_with_image("tests/cases/basic.hex");
    for (int bank = 0; bank < BANKS; bank++) enables[bank] = rule_enable[bank];

    for (int round = 0; round < 2; round++) begin
      run(20 + $urandom_range(10));

      // Retire the rules and fill every lookup register with nonzero bytes, so
      // that a register the reset misses shows
      if (round == 1) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (enables[bank] != 0) queue_row(bank, TARGET_ENABLE, 0, '0);
        end
        void'(axi_write(ADDR_DEFAULT, $urandom() | 32'h0001_0101, 4'hF, 0, 0, "default"));
        for (int number = 0; number < CHECKERS; number++) begin
          void'(axi_write(ADDR_CHECK + 12'(8 * number), $urandom() | 32'h0101_0101, 4'hF, 0, 0, "bounds"));
          void'(axi_write(ADDR_CHECK + 12'(8 * number + 4), 32'h3, 4'hF, 0, 0, "control"));
        end
        wait_axi_idle();
      end

      // Core reset with AXI responses waiting and a write offered
      held_read = axi_read(ADDR_DEFAULT, -1, "read data held");
      held_write = axi_write(ADDR_ROW_DATA + 12'h8, 32'h8765_4321, 4'hF, 0, -1, "response held");
      void'(axi_write(ADDR_ROW_DATA + 12'h4, 32'h1234_5678, 4'hF, 0, 0, "write in flight"));
      wait_response(held_read);
      wait_response(held_write);

      wait_result_due(round[0], round == 0);
      note($sformatf("core reset with clk_axi_out %0d", clk_axi_out));
      core_reset(1'b1);
      run(3);
      void'(axi_read(ADDR_DEFAULT, 0, "first read after core reset"));
      void'(axi_write(ADDR_ROW_DATA, 32'hA5A5_0001, 4'hF, 0, 0, "first write after core reset"));
      run(10);
      core_reset(1'b0);
      wait_axi_idle();
      read_expect(ADDR_ROW_TARGET, 32'd0, "ROW_TARGET after core reset");
      void'(axi_read(ADDR_ROW_DATA + 12'h4, 0, "ROW_DATA1 after core reset"));
      void'(axi_read(ADDR_ROW_DATA + 12'h8, 0, "ROW_DATA2 after core reset"));
      read_expect(ADDR_DEFAULT, 32'd0, "DEFAULT_ACTION after core reset");
      read_checkers(" after core reset");
      read_expect(ADDR_STATUS, 32'd0, "STATUS after core reset");
      run(30);

      // The tables were kept: enable the rules and restore the lookup registers
      hits_before = hits_seen;
      for (int index = 0; index < image_command.size(); index++) begin
        if (image_command[index][31:28] == 4'h2)
          void'(axi_write(image_command[index][11:0], image_data[index][31:0], 4'hF, 0, 0, "lookup register"));
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (enables[bank] != 0) queue_row(bank, TARGET_ENABLE, 0, enables[bank]);
      end
      wait_axi_idle();
      run(60);
      if (hits_seen == hits_before) error("no rule hit after the rules were enabled again");
    end
  endtask

  task automatic test_axi_reset();
    logic [103:0] key;
    logic [119:0] search_key;
    logic [255:0] original;
    logic [5:0] row;
    int bank;
    int index;
    int table_number;
    AxiOp commit;

    watchdog_cycles = 30000;
    start_with_image("tests/cases/basic.hex");
    find_hit_key(key, bank, index);
    focus_key = key;
    focus_percent = 50;

    // Leave values in the registers that the reset clears
    for (int word = 0; word < 8; word++) void'(axi_write(ADDR_ROW_DATA + 12'(4 * word), $urandom(), 4'hF, 0, 0, "staging"));
    void'(axi_write(ADDR_ROW_TARGET, 32'h0013_0217, 4'hF, 0, 0, "rejected target"));
    void'(axi_write(ADDR_ROW_COMMIT, 32'd1, 4'hF, 0, 0, "rejected commit"));
    sensor_transfer(ADDR_SENSE_CTRL, 32'h0000_2A01, 4'hF, "sensor enable");
    read_expect(ADDR_STATUS, 32'h2, "STATUS with COMMIT_ERROR");

    // An AXI reset right after a commit, with a read response waiting
    search_key = {range_hits(latest_config(), key), key};
    table_number = $urandom_range(TABLES - 1);
    row = search_key[6*table_number +: 6];
    original = table_row[bank][table_number][row];
    void'(axi_read(ADDR_ROW_DATA + 12'h8, 6, "read held over the reset"));
    queue_row(bank, table_number, row, original & ~(256'd1 << index));
    commit = write_queue[write_queue.size() - 1];
    wait_accepted(commit);
    run($urandom_range(2));
    note("AXI reset");
    axi_reset(1'b1);
    run(6);
    void'(axi_read(ADDR_ROW_TARGET, 0, "first read after AXI reset"));
    void'(axi_write(ADDR_DEFAULT, 32'h0007_7777, 4'hF, 0, 0, "first write after AXI reset"));
    axi_reset(1'b0);
    wait_axi_idle();

    // Cleared and kept registers
    for (int word = 0; word < 8; word++) read_expect(ADDR_ROW_DATA + 12'(4 * word), 32'd0, "ROW_DATA after AXI reset");
    read_expect(ADDR_SENSE_CTRL, 32'd0, "SENSE_CTRL after AXI reset");
    read_expect(ADDR_STATUS, 32'd0, "STATUS after AXI reset");
    read_expect(ADDR_DEFAULT, 32'h0007_7777, "DEFAULT_ACTION after AXI reset");
    read_checkers(" kept");
    wait_axi_idle();
    run(20);

    // Row writes work again
    queue_row(bank, table_number, row, original & ~(256'd1 << index));
    queue_row(bank, table_number, row, original);
    wait_axi_idle();
    run(30);
  endtask

  // Sensor transfers after a sensor reset, counted in clk_sense periods from
  // the accepting edge. A control transfer takes about six periods, and the
  // first one after an AXI reset waits for four more clk_sense edges, which
  // the sensor interface counts only once it is out of reset. A sample adds
  // its one-period pulse and the sensor model's five-period conversion. Each
  // bound allows two more periods for the STATUS polling.
  localparam int CONTROL_PERIODS = 12;
  localparam int SAMPLE_PERIODS = 14;

  // Write a sensor register, and fail unless SENSE_BUSY clears within the
  // bound. A nonzero edge is the clk_axi_out edge that must accept the write.
  task automatic timed_sensor_transfer(logic [11:0] address, logic [31:0] data, int periods, string label,
                                       int unsigned edge_number = 0);
    AxiOp write = axi_write(address, data, 4'hF, 0, 0, label);
    int unsigned stamp;
    wait_accepted(write);
    stamp = sense_edge_count;
    if (edge_number != 0 && axi_edge_count != edge_number)
      error($sformatf("%s accepted at clk_axi_out edge %0d, not %0d", label, axi_edge_count, edge_number));
    wait_op(write);
    poll_sensor_idle();
    if (sense_edge_count - stamp > periods)
      error($sformatf("%s: SENSE_BUSY cleared %0d clk_sense periods after the write, over %0d", label,
                      sense_edge_count - stamp, periods));
    else
      note($sformatf("%s: SENSE_BUSY cleared within %0d clk_sense periods", label, sense_edge_count - stamp));
  endtask

  task automatic test_sense_reset();
    AxiOp write;
    logic [103:0] miss_key;
    int unsigned samples;
    int unsigned rejected_loads;

    watchdog_cycles = 30000;
    start_with_image("tests/cases/basic.hex");

    // Sensor running with the droop flag up
    pcl_sensor_pkg::temperature = 10'h155;
    set_droop(1'b1);
    sensor_transfer(ADDR_SENSE_CTRL, 32'h0000_1101, 4'hF, "sensor enable");
    sensor_transfer(ADDR_SENSE_SAMPLE, 32'd1, 4'hF, "sample");
    run(20);
    read_expect(ADDR_SENSE_DATA, 32'h0001_0155, "SENSE_DATA before the sensor reset");

    // Sensor reset in the middle of a control transfer clears the reading
    void'(axi_write(ADDR_SENSE_CTRL, 32'h0000_3301, 4'hF, 0, 0, "control cut by reset"));
    wait_axi_idle();
    run(4);
    note("sensor reset during a control transfer");
    sense_reset(1'b1);
    run(30);
    expect_sense_busy();
    sense_reset(1'b0);
    poll_sensor_idle();
    run(80);
    read_expect(ADDR_SENSE_DATA, 32'h0001_0000, "SENSE_DATA after a sensor reset, before a sample");
    read_expect(ADDR_SENSE_CTRL, 32'h0000_3301, "SENSE_CTRL");

    // A sample with the sensor disabled completes without a reading
    sensor_transfer(ADDR_SENSE_CTRL, 32'h0000_3300, 4'hF, "sensor disable");
    sensor_transfer(ADDR_SENSE_SAMPLE, 32'd1, 4'hF, "sample while disabled");
    read_expect(ADDR_SENSE_DATA, 32'h0001_0000, "SENSE_DATA after a sample with the sensor disabled");
    sensor_transfer(ADDR_SENSE_CTRL, 32'h0000_3301, 4'hF, "sensor enable");

    // Sensor writes in a sensor reset with the sensor idle and keys flowing.
    // The settings of the rejected SENSE_CTRL writes must never reach the sensor.
    find_miss_key(miss_key);
    samples = pcl_sensor_pkg::sample_count;
    rejected_loads = sensor_loads(32'd1);
    note("sensor reset held with the sensor idle");
    sense_reset(1'b1);
    run(20);
    writes_in_sensor_reset(32'h0000_3301, 20'h0D1F0, miss_key, "in the sensor reset");

    // The same after an AXI reset inside the sensor reset
    note("AXI reset inside the sensor reset");
    pulse_axi_reset(6);
    read_expect(ADDR_SENSE_CTRL, 32'd0, "SENSE_CTRL after the AXI reset");
    writes_in_sensor_reset(32'd0, 20'h0D1F1, miss_key, "after the AXI reset");

    // A sensor write at the release is still rejected. The first write
    // accepted after the window, at the 4th clk_axi_out edge after the sensor
    // interface leaves reset, is carried out.
    note("sensor reset released");
    sense_reset(1'b0);
    write = axi_write(ADDR_SENSE_SAMPLE, 32'd1, 4'hF, 0, 0, "SENSE_SAMPLE at the release");
    wait_op(write);
    while (offline_until == NO_EDGE || axi_edge_count + 2 < offline_until) step();
    timed_sensor_transfer(ADDR_SENSE_CTRL, 32'h0000_1101, CONTROL_PERIODS, "first SENSE_CTRL after the sensor reset",
                          offline_until + 1);
    read_expect(ADDR_SENSE_DATA, 32'h0001_0000, "SENSE_DATA after the sensor reset, before a sample");
    pcl_sensor_pkg::temperature = 10'h0BB;
    timed_sensor_transfer(ADDR_SENSE_SAMPLE, 32'd1, SAMPLE_PERIODS, "first SENSE_SAMPLE after the sensor reset");
    read_expect(ADDR_SENSE_DATA, 32'h0001_00BB, "SENSE_DATA after the sensor reset");
    read_expect(ADDR_SENSE_CTRL, 32'h0000_1101, "SENSE_CTRL after the sensor reset");
    check_samples(samples, 1, "sensor writes in the sensor reset");
    if (sensor_loads(32'd1) != rejected_loads) error("the settings of a rejected SENSE_CTRL write reached the sensor");

    // Sensor reset in the middle of a sample. A sensor write made while the
    // sample waits for the release is rejected although SENSE_BUSY is set.
    pcl_sensor_pkg::temperature = 10'h0AA;
    void'(axi_write(ADDR_SENSE_SAMPLE, 32'd1, 4'hF, 0, 0, "sample cut by reset"));
    wait_axi_idle();
    run(6);
    note("sensor reset during a sample");
    sense_reset(1'b1);
    run(50);
    read_expect(ADDR_SENSE_DATA, 32'd0, "SENSE_DATA in sensor reset");
    expect_sense_busy();
    void'(axi_write(ADDR_SENSE_CTRL, 32'h0000_2201, 4'hF, 0, 0, "sensor write in reset"));
    wait_axi_idle();
    expect_sense_busy();
    read_expect(ADDR_SENSE_CTRL, 32'h0000_1101, "SENSE_CTRL kept over a rejected write");

    // The cut sample is taken again with the sensor disabled and stores 0
    sense_reset(1'b0);
    poll_sensor_idle();
    read_expect(ADDR_SENSE_DATA, 32'h0001_0000, "SENSE_DATA after a sample that met a sensor reset");
    wait_sensor_online();
    sensor_transfer(ADDR_SENSE_CTRL, 32'h0000_2201, 4'hF, "sensor enable after the sensor reset");
    sensor_transfer(ADDR_SENSE_SAMPLE, 32'd1, 4'hF, "first sample after sensor reset");
    run(30);
    read_expect(ADDR_SENSE_DATA, 32'h0001_00AA, "SENSE_DATA after the sensor reset");
    read_expect(ADDR_SENSE_CTRL, 32'h0000_2201, "SENSE_CTRL after the sensor reset");
  endtask

  task automatic test_reset_all();
    AxiOp held;
    watchdog_cycles = 20000;
    start_up();
    key_percent = 100;
    read_expect(ADDR_ROW_TARGET, 32'd0, "ROW_TARGET after power-on");
    read_expect(ADDR_ROW_DATA, 32'd0, "ROW_DATA0 after power-on");
    read_expect(ADDR_SENSE_CTRL, 32'd0, "SENSE_CTRL after power-on");
    read_expect(ADDR_DEFAULT, 32'd0, "DEFAULT_ACTION after power-on");
    read_expect(ADDR_CHECK + 12'h7C, 32'd0, "CHECK_CTRL15 after power-on");

    // AXI reset inside a core reset, with a write response and a commit waiting
    void'(axi_write(ADDR_DEFAULT, 32'h0001_2345, 4'hF, 0, 0, "default"));
    void'(axi_write(ADDR_ROW_DATA, 32'hCAFE_0001, 4'hF, 0, 0, "staging"));
    void'(axi_write(ADDR_ROW_TARGET, 32'h0001_0002, 4'hF, 0, 0, "target"));
    void'(axi_write(ADDR_ROW_COMMIT, 32'd1, 4'hF, 0, 0, "commit"));
    held = axi_write(ADDR_ROW_DATA + 12'h4, 32'hCAFE_0002, 4'hF, 0, -1, "response held");
    wait_response(held);
    note("AXI reset inside a core reset");
    core_reset(1'b1);
    run(3);
    pulse_axi_reset(5);
    run(6);
    void'(axi_read(ADDR_STATUS, 0, "first read after both resets"));
    void'(axi_write(ADDR_ROW_DATA + 12'h8, 32'hCAFE_0003, 4'hF, 0, 0, "first write after both resets"));
    core_reset(1'b0);
    wait_axi_idle();
    read_expect(ADDR_ROW_DATA, 32'd0, "ROW_DATA0 after both resets");
    read_expect(ADDR_ROW_DATA + 12'h4, 32'd0, "ROW_DATA1 after both resets");
    read_expect(ADDR_DEFAULT, 32'd0, "DEFAULT_ACTION after both resets");
    run(20);

    // Core reset inside an AXI reset
    held = axi_write(ADDR_ROW_DATA + 12'hC, 32'hCAFE_0004, 4'hF, 0, -1, "response held");
    wait_response(held);
    note("core reset inside an AXI reset");
    axi_reset(1'b1);
    run(2);
    pulse_core_reset(6);
    run(8);
    void'(axi_read(ADDR_ROW_DATA + 12'h8, 0, "first read after both resets"));
    axi_reset(1'b0);
    wait_axi_idle();
    run(20);

    // All three asserted and released together in mid-traffic
    void'(axi_write(ADDR_DEFAULT, 32'h0000_0BAD, 4'hF, 0, 0, "default"));
    void'(axi_write(ADDR_ROW_COMMIT, 32'd1, 4'hF, 0, 0, "commit"));
    wait_axi_idle();
    run($urandom_range(3));
    note("all resets together");
    core_reset(1'b1);
    axi_reset(1'b1);
    sense_reset(1'b1);
    run(30);
    void'(axi_read(ADDR_DEFAULT, 0, "first read after all resets"));
    core_reset(1'b0);
    axi_reset(1'b0);
    sense_reset(1'b0);
    wait_axi_idle();
    read_expect(ADDR_STATUS, 32'd0, "STATUS after all resets");
    run(30);
  endtask

  task automatic test_axi_reset_lookup();
    logic [1:0] control [CHECKERS];
    logic [31:0] bound_pairs [8] = '{32'hC000_0000, 32'hD555_1555, 32'h6AAA_2AAA, 32'hFFFF_3FFF,
                                     32'hAAAA_5555, 32'hEAAA_9555, 32'h1555_0AAA, 32'hFAAA_F555};
    watchdog_cycles = 30000;
    start_with_image("tests/cases/ranges.hex");
    run(30);

    // AXI resets of several lengths under full traffic
    for (int count = 0; count < 3; count++) begin
      for (int number = 0; number < 4; number++) void'(axi_read(ADDR_CHECK + 12'(8 * number), 0, "CHECK_BOUNDS"));
      void'(axi_read(ADDR_DEFAULT, 3, "DEFAULT_ACTION"));
      run(3 + $urandom_range(12));
      note("AXI reset");
      pulse_axi_reset(2 + $urandom_range(40));
      run(40);
    end
    wait_axi_idle();
    read_expect(ADDR_DEFAULT, 32'h0000_A11E, "DEFAULT_ACTION kept");
    read_checkers(" kept");
    wait_axi_idle();

    // Ports next to the bounds, one checker enabled at a time. Across the
    // rounds every pair of neighbouring bits of LOW and of HIGH takes all four
    // values. The image holds every row of the port and hit tables.
    for (int number = 0; number < CHECKERS; number++) begin
      control[number] = latest_config().control[number];
      void'(axi_write(ADDR_CHECK + 12'(8 * number + 4), {30'd0, control[number][1], 1'b0}, 4'hF, 0, 0, "disable"));
    end
    for (int number = 0; number < CHECKERS; number++) begin
      void'(axi_write(ADDR_CHECK + 12'(8 * number + 4), {30'd0, control[number]}, 4'hF, 0, 0, "enable"));
      for (int round = 0; round < 8; round++) begin
        void'(axi_write(ADDR_CHECK + 12'(8 * number), bound_pairs[round], 4'hF, 0, 0, "bounds"));
        wait_axi_idle();
        run(4);
        bound_checker = number;
        bound_round = round;
        bound_index = 0;
        bound_keys = 1'b1;
        run(32);
        bound_keys = 1'b0;
      end
      void'(axi_write(ADDR_CHECK + 12'(8 * number + 4), {30'd0, control[number][1], 1'b0}, 4'hF, 0, 0, "disable"));
    end
    bound_keys = 1'b0;
    wait_axi_idle();
    run(20);
  endtask

  task automatic test_axi_reset_response();
    AxiOp write;
    AxiOp read;
    watchdog_cycles = 20000;
    start_up();
    key_percent = 100;

    // AXI reset with BVALID and RVALID waiting
    write = axi_write(ADDR_DEFAULT, 32'h0000_0321, 4'hF, 0, -1, "response held");
    read = axi_read(ADDR_ID, -1, "read data held");
    wait_response(write);
    wait_response(read);
    run(4);
    note("AXI reset with responses waiting");
    pulse_axi_reset(12);
    run(10);
    read_expect(ADDR_DEFAULT, 32'h0000_0321, "DEFAULT_ACTION written before the reset");

    // Core reset with BVALID waiting
    write = axi_write(ADDR_ROW_DATA, 32'hDEAD_0001, 4'hF, 0, -1, "response held");
    wait_response(write);
    note("core reset with a response waiting");
    pulse_core_reset(12);
    run(12);
    read_expect(ADDR_ROW_DATA, 32'd0, "ROW_DATA0 after core reset");

    // AXI reset with responses waiting while the core reset is active
    write = axi_write(ADDR_ROW_DATA + 12'h4, 32'hDEAD_0002, 4'hF, 0, -1, "response held");
    read = axi_read(ADDR_CONFIG, -1, "read data held");
    wait_response(write);
    wait_response(read);
    note("AXI reset during a core reset");
    core_reset(1'b1);
    run(3);
    axi_reset(1'b1);
    run(5);
    core_reset(1'b0);
    run(10);
    axi_reset(1'b0);
    run(10);
    read_expect(ADDR_ROW_DATA + 12'h4, 32'd0, "ROW_DATA1 after both resets");
  endtask

  task automatic test_axi_protocol();
    logic [11:0] unmapped [10] = '{12'h010, 12'h03C, 12'h068, 12'h0FC, 12'h180, 12'h1F8, 12'h20C, 12'h300, 12'h7FC, 12'hFFC};
    logic [11:0] same_edge [3] = '{ADDR_ROW_DATA + 12'h14, ADDR_DEFAULT, ADDR_CHECK + 12'h10};
    AxiOp write;
    AxiOp read;
    int together;

    watchdog_cycles = 30000;
    start_up();
    key_percent = 100;

    // Unmapped addresses
    foreach (unmapped[index]) begin
      void'(axi_write(unmapped[index], 32'hFFFF_FFFF, 4'hF, 0, 0, "unmapped"));
      void'(axi_read(unmapped[index], 0, "unmapped"));
    end
    wait_axi_idle();

    // Every writable register written and read back
    void'(axi_write(ADDR_DEFAULT, 32'hFFFF_FFFF, 4'hF, 0, 0, "DEFAULT_ACTION"));
    for (int number = 0; number < CHECKERS; number++) begin
      logic [31:0] bounds = $urandom();
      void'(axi_write(ADDR_CHECK + 12'(8 * number), bounds, 4'hF, 0, 0, "CHECK_BOUNDS"));
      void'(axi_write(ADDR_CHECK + 12'(8 * number + 4), {30'($urandom()), ~bounds[1:0]}, 4'hF, 0, 0, "CHECK_CTRL"));
    end
    for (int word = 0; word < 8; word++) void'(axi_write(ADDR_ROW_DATA + 12'(4 * word), $urandom(), 4'hF, random_lag(), 0, "ROW_DATA"));
    void'(axi_write(ADDR_ROW_TARGET, 32'hFFFF_FFFF, 4'hF, 0, 0, "ROW_TARGET"));
    wait_axi_idle();
    void'(axi_read(ADDR_DEFAULT, 0, "DEFAULT_ACTION"));
    read_checkers("");
    for (int word = 0; word < 8; word++) void'(axi_read(ADDR_ROW_DATA + 12'(4 * word), 0, "ROW_DATA"));
    void'(axi_read(ADDR_ROW_TARGET, 0, "ROW_TARGET"));
    wait_axi_idle();

    // Read-only and write-only registers
    void'(axi_write(ADDR_ID, 32'h0, 4'hF, 0, 0, "ID"));
    void'(axi_write(ADDR_CONFIG, 32'h0, 4'hF, 0, 0, "CONFIG"));
    void'(axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, 0, 0, "STATUS"));
    void'(axi_write(ADDR_SENSE_DATA, 32'hFFFF_FFFF, 4'hF, 0, 0, "SENSE_DATA"));
    void'(axi_write(ADDR_ROW_COMMIT, 32'h0, 4'hF, 0, 0, "ROW_COMMIT zero"));
    wait_axi_idle();
    read_expect(ADDR_ID, ID_VALUE, "ID after a write");
    read_expect(ADDR_CONFIG, CONFIG_VALUE, "CONFIG after a write");
    read_expect(ADDR_STATUS, 32'd0, "STATUS after a write");
    read_expect(ADDR_ROW_COMMIT, 32'd0, "ROW_COMMIT");
    read_expect(ADDR_SENSE_SAMPLE, 32'd0, "SENSE_SAMPLE");

    // Byte strobes, and address bits 1:0 ignored
    void'(axi_write(ADDR_DEFAULT, 32'h0, 4'hF, 0, 0, "DEFAULT_ACTION"));
    for (int lane = 0; lane < 4; lane++) void'(axi_write(ADDR_DEFAULT + 12'(lane), 32'h5A5A_5A5A, 4'(1 << lane), 0, 0, "byte"));
    void'(axi_write(ADDR_CHECK + 12'h28, 32'h1234_5678, 4'h5, 0, 0, "bytes 0 and 2"));
    void'(axi_write(ADDR_CHECK + 12'h28, 32'h9ABC_DEF0, 4'hA, 0, 0, "bytes 1 and 3"));
    void'(axi_write(ADDR_ROW_DATA + 12'hC, 32'hFFFF_FFFF, 4'h9, 0, 0, "bytes 0 and 3"));
    void'(axi_write(ADDR_ROW_TARGET, 32'h0, 4'h2, 0, 0, "byte 1"));
    void'(axi_write(ADDR_ROW_TARGET, 32'hFFFF_FFFF, 4'h5, 0, 0, "bytes 0 and 2"));
    wait_axi_idle();
    void'(axi_read(ADDR_DEFAULT + 12'h1, 0, "DEFAULT_ACTION"));
    void'(axi_read(ADDR_CHECK + 12'h2B, 0, "CHECK_BOUNDS5"));
    void'(axi_read(ADDR_ROW_DATA + 12'hE, 0, "ROW_DATA3"));
    void'(axi_read(ADDR_ROW_TARGET, 0, "ROW_TARGET"));
    wait_axi_idle();

    // AW and W apart, responses held back
    for (int lag = -3; lag <= 3; lag++) void'(axi_write(ADDR_ROW_DATA + 12'h10, $urandom(), 4'hF, lag, 0, "AW and W apart"));
    void'(axi_write(ADDR_ROW_DATA + 12'h10, 32'h0BAD_F00D, 4'hF, 0, 7, "BREADY late"));
    void'(axi_read(ADDR_ROW_DATA + 12'h10, 6, "RREADY late"));
    void'(axi_read(ADDR_ID, 1, "RREADY late"));
    wait_axi_idle();

    // A read and a write of one register at one edge
    foreach (same_edge[index]) begin
      together = 0;
      for (int delay = 0; delay < 4; delay++) begin
        write = axi_write(same_edge[index], $urandom(), 4'hF, 0, 0, "same-edge write");
        read = axi_read(same_edge[index], 0, "same-edge read", delay);
        wait_op(write);
        wait_op(read);
        if (write.accept_cycle == read.accept_cycle) together++;
      end
      if (together == 0) error($sformatf("no read met a write of 0x%03h at one edge", same_edge[index]));
    end

    // Rejected commits
    void'(axi_write(ADDR_ROW_DATA, 32'h0, 4'hF, 0, 0, "row data"));
    for (int word = 1; word < 8; word++) void'(axi_write(ADDR_ROW_DATA + 12'(4 * word), 32'h0, 4'hF, 0, 0, "row data"));
    for (int count = 0; count < 4; count++) begin
      logic [31:0] target = count == 0 ? 32'h0000_0016 : count == 1 ? 32'h0000_031F :
                            count == 2 ? 32'h0040_0107 : 32'h00FF_0213;
      void'(axi_write(ADDR_ROW_TARGET, target, 4'hF, 0, 0, "bad target"));
      void'(axi_write(ADDR_ROW_COMMIT, 32'd1, 4'hF, 0, 0, "rejected commit"));
      void'(axi_read(ADDR_STATUS, 0, "COMMIT_ERROR", 2));
      wait_axi_idle();
    end

    // An accepted commit clears COMMIT_ERROR; the enable row address is ignored
    void'(axi_write(ADDR_ROW_TARGET, 32'h00C8_0015, 4'hF, 0, 0, "enable target"));
    void'(axi_write(ADDR_ROW_COMMIT, 32'hFFFF_FFFF, 4'hF, 0, 0, "commit"));
    void'(axi_read(ADDR_STATUS, 0, "COMMIT_BUSY", 1));
    wait_axi_idle();
    run(10);
    read_expect(ADDR_STATUS, 32'd0, "STATUS after a commit");

    // Writes right behind a commit: other registers go on, staging waits for the slot
    for (int delay = 0; delay < 3; delay++) begin
      AxiOp commit;
      void'(axi_write(ADDR_ROW_DATA, 32'h0123_4567, 4'hF, 0, 0, "action data"));
      void'(axi_write(ADDR_ROW_TARGET, 32'h00FF_0314, 4'hF, 0, 0, "action target"));
      commit = axi_write(ADDR_ROW_COMMIT, 32'd1, 4'hF, 0, 0, "commit");
      if (delay == 1) void'(axi_write(ADDR_DEFAULT, 32'h0004_4444, 4'hF, 0, 0, "not held"));
      void'(axi_write(ADDR_ROW_DATA, 32'h7654_3210, 4'hF, 0, 0, "held"));
      void'(axi_write(ADDR_ROW_TARGET, 32'h0000_0000, 4'hF, 0, 0, "held"));
      wait_accepted(commit);
      void'(axi_read(ADDR_STATUS, 0, "COMMIT_BUSY", delay));
      for (int count = 0; count < 8; count++) void'(axi_read(ADDR_STATUS, 0, "COMMIT_BUSY"));
      wait_axi_idle();
    end
    void'(axi_write(ADDR_ROW_COMMIT, 32'd1, 4'hF, 0, 0, "commit"));
    void'(axi_write(ADDR_ROW_COMMIT, 32'd1, 4'hF, 0, 0, "commit again"));
    for (int count = 0; count < 6; count++) void'(axi_read(ADDR_STATUS, 0, "COMMIT_BUSY"));
    wait_axi_idle();
    run(20);
  endtask

  // Search key of one rule, read back from the one row of each table that holds it
  function automatic logic [119:0] rule_pattern(int bank, int rule);
    logic [119:0] pattern = '0;
    for (int table_number = 0; table_number < TABLES; table_number++) begin
      int rows = 0;
      for (int row = 0; row < ROWS; row++) begin
        if (table_row[bank][table_number][row][rule]) begin
          pattern[6*table_number +: 6] = 6'(row);
          rows++;
        end
      end
      if (rows != 1)
        error($sformatf("bench: rule %0d of bank %0d is in %0d rows of table %0d, not one", rule, bank, rows, table_number));
    end
    return pattern;
  endfunction

  task automatic drain_key_list();
    while (key_list.size() > 0) step();
    run(LATENCY + 2);
  endtask

  // Own key of every rule, keys one slice away in tables 0 to 17, then the
  // own keys with one checker of each of tables 17 to 19 turned over
  task automatic sweep_bank(int bank);
    int flipped [3] = '{1, 6, 13};
    logic [103:0] own_key [RULES];
    int hits_before = hits_seen;

    note($sformatf("sweeping the %0d rules of bank %0d", RULES, bank));
    if (rule_enable[bank] != '1) error($sformatf("bench: bank %0d does not enable every rule", bank));
    for (int rule = 0; rule < RULES; rule++) begin
      logic [119:0] pattern = rule_pattern(bank, rule);
      result_t result;
      own_key[rule] = pattern[103:0];
      result = classify(latest_config(), own_key[rule]);
      if (!result.hit || result.rule != {2'(bank), 8'(rule)})
        error($sformatf("bench: own key of rule %0d gives %s", rule, show_result(result)));
      key_list.push_back(own_key[rule]);
      for (int table_number = 0; table_number <= 17; table_number++) begin
        logic [103:0] near = own_key[rule];
        near[6*table_number + rule % (table_number == 17 ? 2 : 6)] ^= 1'b1;
        if (classify(latest_config(), near).hit)
          error($sformatf("bench: key one slice from rule %0d in table %0d hits", rule, table_number));
        key_list.push_back(near);
      end
      while (key_list.size() > 64) step();
    end
    drain_key_list();
    if (hits_seen - hits_before < RULES)
      error($sformatf("%0d hits in the sweep of bank %0d, expected at least %0d", hits_seen - hits_before, bank, RULES));

    foreach (flipped[index]) begin
      int number = flipped[index];
      logic [1:0] control = latest_config().control[number];
      void'(axi_write(ADDR_CHECK + 12'(8 * number + 4), {30'd0, control[1], !control[0]}, 4'hF, 0, 0, "turn over"));
      wait_axi_idle();
      run(6);
      for (int rule = 0; rule < RULES; rule++) begin
        if (classify(latest_config(), own_key[rule]).hit)
          error($sformatf("bench: rule %0d hits with checker %0d turned over", rule, number));
        key_list.push_back(own_key[rule]);
      end
      drain_key_list();
      void'(axi_write(ADDR_CHECK + 12'(8 * number + 4), {30'd0, control}, 4'hF, 0, 0, "restore"));
      wait_axi_idle();
      run(6);
    end
  endtask

  task automatic test_sweep();
    int bank = -1;

    watchdog_cycles = 160000;
    start_up();
    read_image("tests/cases/sweep.hex");
    key_percent = 0;
    load_image();
    for (int number = BANKS - 1; number >= 0; number--) if (rule_enable[number] != 0) bank = number;
    if (bank < 0) error("bench: the sweep image enables no bank");
    key_percent = 100;
    sweep_bank(bank);

    // Move the image to each other bank in turn, retiring the bank before it
    for (int step_number = 1; step_number < BANKS; step_number++) begin
      int next_bank = (bank + 1) % BANKS;
      key_percent = 0;
      queue_row(bank, TARGET_ENABLE, 0, '0);
      for (int index = 0; index < image_command.size(); index++) begin
        logic [31:0] command = image_command[index];
        if (command[31:28] == 4'h1) queue_row(next_bank, command[4:0], command[23:16], image_data[index]);
      end
      wait_rows_written();
      key_percent = 100;
      bank = next_bank;
      sweep_bank(bank);
    end
  endtask

  task automatic test_sensor();
    AxiOp write;
    AxiOp read;
    int unsigned stamp;
    int unsigned samples;
    int unsigned reached = 0;
    logic [9:0] first_reading;

    watchdog_cycles = 30000;
    start_up();
    key_percent = 100;
    wait_sensor_online();

    // Enable and trim
    void'(axi_write(ADDR_SENSE_CTRL, 32'hFFFF_EA01, 4'hF, 0, 0, "sensor enable"));
    void'(axi_read(ADDR_STATUS, 0, "SENSE_BUSY", 2));
    wait_axi_idle();
    poll_sensor_idle();
    read_expect(ADDR_SENSE_CTRL, 32'h0000_2A01, "SENSE_CTRL");

    // Byte strobes on SENSE_CTRL; each write is a transfer
    sensor_transfer(ADDR_SENSE_CTRL, 32'h0000_1500, 4'h2, "trim byte");
    sensor_transfer(ADDR_SENSE_CTRL, 32'h0000_3F00, 4'h1, "enable byte");
    sensor_transfer(ADDR_SENSE_CTRL, 32'h0000_3F01, 4'h1, "enable byte");
    read_expect(ADDR_SENSE_CTRL, 32'h0000_1501, "SENSE_CTRL after byte writes");

    // Samples, one and then two back to back
    pcl_sensor_pkg::temperature = 10'h1A5;
    samples = pcl_sensor_pkg::sample_count;
    sensor_transfer(ADDR_SENSE_SAMPLE, 32'd1, 4'hF, "sample");
    read_expect(ADDR_SENSE_DATA, 32'h0000_01A5, "SENSE_DATA");
    check_samples(samples, 1, "one sample");
    pcl_sensor_pkg::temperature = 10'h2C3;
    samples = pcl_sensor_pkg::sample_count;
    void'(axi_write(ADDR_SENSE_SAMPLE, 32'd1, 4'hF, 0, 0, "sample"));
    void'(axi_write(ADDR_SENSE_SAMPLE, 32'd1, 4'hF, 0, 0, "sample held"));
    wait_axi_idle();
    poll_sensor_idle();
    read_expect(ADDR_SENSE_DATA, 32'h0000_02C3, "SENSE_DATA");
    check_samples(samples, 2, "two samples back to back");

    // Droop flag follows the sensor
    set_droop(1'b1);
    run(60);
    read_expect(ADDR_SENSE_DATA, 32'h0001_02C3, "SENSE_DATA with droop");
    set_droop(1'b0);
    run(30);
    set_droop(1'b1);
    run(5);
    set_droop(1'b0);
    run(60);
    read_expect(ADDR_SENSE_DATA, 32'h0000_02C3, "SENSE_DATA without droop");

    // AXI resets at points across a sensor handshake, each followed at once
    // by a new write. The cancelled settings may reach the sensor once, the
    // new ones exactly once and last. Every write has its own trim, so that
    // each shows at the sensor's pins.
    for (int delay = 2; delay < 38; delay += 3) begin
      logic [31:0] cancelled = {18'd0, 6'(delay), 8'h01};
      logic [31:0] renewed = {18'd0, 6'(delay + 1), 8'h01};
      int unsigned cancelled_loads = sensor_loads(cancelled);
      int unsigned renewed_loads = sensor_loads(renewed);
      write = axi_write(ADDR_SENSE_CTRL, cancelled, 4'hF, 0, 0, "sensor write cut by reset");
      wait_accepted(write);
      run(delay);
      note($sformatf("AXI reset %0d cycles into a sensor transfer", delay));
      axi_reset(1'b1);
      run(4);
      void'(axi_write(ADDR_SENSE_CTRL, renewed, 4'hF, 0, 0, "first sensor write after AXI reset"));
      axi_reset(1'b0);
      wait_axi_idle();
      poll_sensor_idle();
      read_expect(ADDR_SENSE_CTRL, renewed, "SENSE_CTRL");
      cancelled_loads = sensor_loads(cancelled) - cancelled_loads;
      renewed_loads = sensor_loads(renewed) - renewed_loads;
      reached += cancelled_loads;
      if (cancelled_loads > 1) error($sformatf("the cancelled sensor write reached the sensor %0d times", cancelled_loads));
      if (renewed_loads != 1)
        error($sformatf("the sensor write after the AXI reset reached the sensor %0d times, not once", renewed_loads));
      if (pcl_sensor_pkg::setting != {renewed[0], renewed[13:8]})
        error($sformatf("the sensor holds enable %0d trim 0x%02h after the writes", pcl_sensor_pkg::setting[6],
                        pcl_sensor_pkg::setting[5:0]));
    end
    note($sformatf("%0d of 12 cancelled sensor writes reached the sensor", reached));

    // One sample gives one reading, with the temperature changing every clk_sense cycle
    temperature_running = 1'b1;
    samples = pcl_sensor_pkg::sample_count;
    write = axi_write(ADDR_SENSE_SAMPLE, 32'd1, 4'hF, 0, 0, "stamped sample");
    wait_accepted(write);
    stamp = sense_edge_count;
    wait_axi_idle();
    poll_sensor_idle();
    check_samples(samples, 1, "stamped sample");
    read = axi_read(ADDR_SENSE_DATA, 0, "stamped SENSE_DATA");
    wait_op(read);
    first_reading = read.read_data[9:0];
    if (10'(first_reading - 10'(stamp)) == 0 || 10'(first_reading - 10'(stamp)) > 10'd40)
      error($sformatf("sample taken at clk_sense edge %0d reads %0d", stamp, first_reading));
    run(300);
    read = axi_read(ADDR_SENSE_DATA, 0, "SENSE_DATA later");
    wait_op(read);
    if (read.read_data[9:0] != first_reading) error("SENSE_DATA changed with no sample requested");
    check_samples(samples, 1, "no sample requested");
    temperature_running = 1'b0;
  endtask

  // One bank on its own, with what the spine never sends: stride rows 64 and
  // above, and write inputs that change while in_wr_valid is low
  task automatic test_bank_direct();
    int rule_number [5] = '{2, 11, 77, 140, 255};
    int rule_key [5] = '{0, 0, 1, 2, 1};
    logic [119:0] keys [3];
    logic [255:0] enabled = '0;
    logic [255:0] original;
    logic [5:0] row;

    watchdog_cycles = 8000;
    key_percent = 0;
    start_up();

    // Reset the bank, which disables every rule
    note("bank driven by the bench");
    bank_rst_n = 1'b0;
    run(4);
    bank_rst_n = 1'b1;
    bank_checking = 1'b1;

    // Keys of the rules and probes. Rule 255 shares the key of rule 77, and
    // rule 2, which stays disabled, shares the key of rule 11.
    for (int number = 0; number < 3; number++) keys[number] = {$urandom(), $urandom(), $urandom(), $urandom()};
    for (int number = 1; number < 5; number++) enabled[rule_number[number]] = 1'b1;
    for (int number = 0; number < 3; number++) begin
      logic [119:0] mixed = keys[number];
      int table_number = 4 + 7 * number;
      mixed[6*table_number +: 6] = keys[(number + 1) % 3][6*table_number +: 6];
      bank_probes.push_back(keys[number]);
      bank_probes.push_back(mixed);
    end
    bank_lookups(12);

    // Load the probes' rows, with noise on disabled rules, then the actions and the enables
    for (int table_number = 0; table_number < TABLES; table_number++) begin
      for (int number = 0; number < 3; number++) begin
        logic [255:0] data;
        bit seen = 1'b0;
        for (int word = 0; word < 8; word++) data[32*word +: 32] = $urandom();
        data &= ~enabled;
        row = keys[number][6*table_number +: 6];
        for (int earlier = 0; earlier < number; earlier++) seen |= keys[earlier][6*table_number +: 6] == row;
        if (seen) continue;
        for (int rule = 0; rule < 5; rule++) data[rule_number[rule]] = keys[rule_key[rule]][6*table_number +: 6] == row;
        bank_write(table_number, row, data);
      end
    end
    for (int rule = 0; rule < 5; rule++) bank_write(TARGET_ACTION, rule_number[rule], {224'd0, $urandom()});
    bank_write(TARGET_ENABLE, 0, enabled);
    bank_lookups(24);

    // Stride rows 64 and above are dropped. Each write names, in its low six
    // bits, a row that a probe uses, and carries that row inverted.
    note("bank: stride writes to rows 64 and above");
    for (int table_number = 0; table_number < TABLES; table_number++) begin
      int source = table_number % 3;
      row = keys[source][6*table_number +: 6];
      bank_write(table_number, {2'(source + 1), row}, ~table_row[DIRECT_BANK][table_number][row]);
    end
    bank_lookups(24);

    // Each write must store its own cycle's inputs
    note("bank: write inputs changed between writes");
    row = keys[2][6*5 +: 6];
    original = table_row[DIRECT_BANK][5][row];
    bank_write(TARGET_ENABLE, 0, enabled & ~(256'd1 << 77), 1'b1);
    bank_write(TARGET_ACTION, 255, {224'd0, $urandom()}, 1'b1);
    bank_write(5, row, original & ~(256'd1 << 140), 1'b1);
    bank_write(5, row, original, 1'b1);
    bank_write(TARGET_ENABLE, 0, enabled, 1'b1);
    bank_lookups(24);
    bank_drain();
    note($sformatf("bank: %0d lookups, %0d hits", bank_results, bank_hits));
    if (bank_hits == 0) error("bank: no probe hit a rule");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    quarter_ns = period_ns / 4.0;
    model_clear();
    for (int word = 0; word < 8; word++) stage_plan[word] = '0;
    pcl_sensor_pkg::droop = 1'b0;
    pcl_sensor_pkg::temperature = 10'd300;
    bank_clock_on = test_name == "bank_direct";
    $display("bench: test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);

    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #1.337;
        forever #5.0 clk_sense = ~clk_sense;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "rowwrite": test_row_write();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "sense_reset": test_sense_reset();
      "reset_all": test_reset_all();
      "axi_reset_lookup": test_axi_reset_lookup();
      "axi_reset_response": test_axi_reset_response();
      "axi_protocol": test_axi_protocol();
      "sensor": test_sensor();
      "sweep": test_sweep();
      "bank_direct": test_bank_direct();
      default: error($sformatf("unknown test '%s'", test_name));
    endcase
    finish_bench();
  end

endmodule
