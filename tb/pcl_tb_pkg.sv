// Ember-PCL testbench types

package pcl_tb_pkg;

  // Sizes
  localparam int BANKS = 4;
  localparam int TABLES = 20;
  localparam int ROWS = 64;
  localparam int RULES = 256;
  localparam int CHECKERS = 16;
  localparam int LATENCY = 12;
  localparam int CANDIDATES = 6;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_DEFAULT = 12'h00C;
  localparam logic [11:0] ADDR_ROW_DATA = 12'h040;
  localparam logic [11:0] ADDR_ROW_TARGET = 12'h060;
  localparam logic [11:0] ADDR_ROW_COMMIT = 12'h064;
  localparam logic [11:0] ADDR_CHECK = 12'h100;
  localparam logic [11:0] ADDR_SENSE_CTRL = 12'h200;
  localparam logic [11:0] ADDR_SENSE_SAMPLE = 12'h204;
  localparam logic [11:0] ADDR_SENSE_DATA = 12'h208;

  // Fixed values and implemented fields
  localparam logic [31:0] ID_VALUE = 32'h50434C01;
  localparam logic [31:0] CONFIG_VALUE = 32'h14040100;
  localparam logic [31:0] TARGET_FIELDS = 32'h00FF031F;
  localparam logic [31:0] SENSE_CTRL_FIELDS = 32'h00003F01;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int TARGET_ACTION = 20;
  localparam int TARGET_ENABLE = 21;

  // Register kinds
  typedef enum int {
    REG_NONE,
    REG_ID,
    REG_CONFIG,
    REG_STATUS,
    REG_DEFAULT,
    REG_ROW_DATA,
    REG_ROW_TARGET,
    REG_ROW_COMMIT,
    REG_BOUNDS,
    REG_CTRL,
    REG_SENSE_CTRL,
    REG_SENSE_SAMPLE,
    REG_SENSE_DATA
  } register_e;

  // Lookup configuration held in the core domain
  typedef struct packed {
    logic [CHECKERS-1:0][31:0] bounds;
    logic [CHECKERS-1:0][1:0] control;
    logic [19:0] default_action;
  } lookup_config_t;

  typedef struct packed {
    logic hit;
    logic [9:0] rule;
    logic [11:0] priority_level;
    logic [19:0] action;
  } result_t;

  // One AXI4-Lite transfer of the bench's master. For a write, w_lag is the
  // number of cycles that W follows AW (negative: W first); for a read, the
  // cycles before AR is offered. A ready_lag of -1 holds BREADY or RREADY low.
  class AxiOp;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int w_lag;
    int ready_lag;
    string label;

    bit accepted;
    bit done;
    bit aborted;
    int age;
    int valid_edges;
    int unsigned accept_cycle;
    logic [1:0] response;
    logic [31:0] read_data;

    logic [1:0] expect_response;
    logic [31:0] expect_values[$];
    logic [31:0] expect_care;

    function new(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                 int w_lag, int ready_lag, string label);
      this.write = write;
      this.address = address;
      this.data = data;
      this.strobe = strobe;
      this.w_lag = w_lag;
      this.ready_lag = ready_lag;
      this.label = label;
      this.accepted = 1'b0;
      this.done = 1'b0;
      this.aborted = 1'b0;
      this.age = 0;
      this.valid_edges = 0;
      this.accept_cycle = 0;
      this.response = 2'd0;
      this.read_data = '0;
      this.expect_response = 2'd0;
      this.expect_care = '1;
    endfunction

    function bit finished();
      return done || aborted;
    endfunction

    function string describe();
      return $sformatf("%s %s 0x%03h", label, write ? "write" : "read", address);
    endfunction
  endclass

  // Result that a key accepted at accept_cycle may produce
  class Expect;
    int unsigned accept_cycle;
    logic [103:0] key;
    bit optional;
    int count;
    result_t candidate[CANDIDATES];

    function new(int unsigned accept_cycle, logic [103:0] key);
      this.accept_cycle = accept_cycle;
      this.key = key;
      this.optional = 1'b0;
      this.count = 0;
    endfunction
  endclass

  function automatic register_e decode(logic [11:0] address, output int number);
    logic [11:0] word = {address[11:2], 2'b00};
    number = 0;
    if (word == ADDR_ID) return REG_ID;
    if (word == ADDR_CONFIG) return REG_CONFIG;
    if (word == ADDR_STATUS) return REG_STATUS;
    if (word == ADDR_DEFAULT) return REG_DEFAULT;
    if (word >= ADDR_ROW_DATA && word < ADDR_ROW_TARGET) begin
      number = int'((word - ADDR_ROW_DATA) >> 2);
      return REG_ROW_DATA;
    end
    if (word == ADDR_ROW_TARGET) return REG_ROW_TARGET;
    if (word == ADDR_ROW_COMMIT) return REG_ROW_COMMIT;
    if (word >= ADDR_CHECK && word < ADDR_CHECK + 12'h080) begin
      number = int'((word - ADDR_CHECK) >> 3);
      return word[2] ? REG_CTRL : REG_BOUNDS;
    end
    if (word == ADDR_SENSE_CTRL) return REG_SENSE_CTRL;
    if (word == ADDR_SENSE_SAMPLE) return REG_SENSE_SAMPLE;
    if (word == ADDR_SENSE_DATA) return REG_SENSE_DATA;
    return REG_NONE;
  endfunction

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value = old_value;
    for (int lane = 0; lane < 4; lane++) begin
      if (strobe[lane]) value[8*lane +: 8] = data[8*lane +: 8];
    end
    return value;
  endfunction

  function automatic logic [15:0] range_hits(lookup_config_t config_value, logic [103:0] key);
    logic [15:0] hits = '0;
    for (int number = 0; number < CHECKERS; number++) begin
      logic [15:0] port = config_value.control[number][1] ? key[23:8] : key[39:24];
      logic [15:0] low = config_value.bounds[number][15:0];
      logic [15:0] high = config_value.bounds[number][31:16];
      hits[number] = config_value.control[number][0] && low <= port && port <= high;
    end
    return hits;
  endfunction

  function automatic logic [7:0] lowest_bit(logic [255:0] vector);
    for (int word = 0; word < 8; word++) begin
      if (vector[32*word +: 32] != 0) begin
        for (int bit_number = 0; bit_number < 32; bit_number++) begin
          if (vector[32*word + bit_number]) return 8'(32*word + bit_number);
        end
      end
    end
    return 8'd0;
  endfunction

  function automatic string show_result(result_t result);
    return $sformatf("hit %0d rule %0d.%0d priority %0d action 0x%05h", result.hit,
                     result.rule[9:8], result.rule[7:0], result.priority_level, result.action);
  endfunction

endpackage
