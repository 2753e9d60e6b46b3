// AXI4-Lite slave and register file

module pcl_axi_regs #(
  parameter int RULES = 256
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_async_n,
  input  logic              scan_en,

  input  logic              axi_awvalid,
  output logic              axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]       axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              axi_wvalid,
  output logic              axi_wready,
  input  logic [31:0]       axi_wdata,
  input  logic [3:0]        axi_wstrb,
  output logic              axi_bvalid,
  input  logic              axi_bready,
  output logic [1:0]        axi_bresp,
  input  logic              axi_arvalid,
  output logic              axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]       axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              axi_rvalid,
  input  logic              axi_rready,
  output logic [31:0]       axi_rdata,
  output logic [1:0]        axi_rresp,

  output logic              commit_request,
  input  logic              commit_ack,
  output logic [4:0]        stage_target,
  output logic [1:0]        stage_bank,
  output logic [7:0]        stage_row,
  output logic [255:0]      stage_data,

  output logic              config_default_write,
  output logic              config_check_write,
  output logic [3:0]        config_index,
  output logic              config_control,
  output logic [31:0]       config_data,
  output logic [3:0]        config_strobe,
  input  logic [19:0]       default_action,
  output logic [4:0]        check_address,
  input  logic [31:0]       check_word,

  output logic              sense_start,
  output logic              sense_sample,
  output logic              sense_enable,
  output logic [5:0]        sense_trim,
  input  logic              sense_busy,
  input  logic              sense_offline,
  input  logic [9:0]        sense_temperature,
  input  logic              droop_flag
);

  localparam logic [31:0] ID_VALUE     = 32'h50434C01;
  localparam logic [31:0] CONFIG_VALUE = {8'd20, 8'd4, 16'(RULES)};
  localparam logic [1:0]  OKAY         = 2'd0;
  localparam logic [1:0]  SLVERR       = 2'd2;

  // Address decode
  typedef struct packed {
    logic id;
    logic config_word;
    logic status;
    logic default_action;
    logic row_data;
    logic row_target;
    logic row_commit;
    logic check;
    logic sense_control;
    logic sense_sample;
    logic sense_data;
  } decode_t;

  function automatic decode_t decode(logic [9:0] word);
    decode_t select;
    select.id             = word == 10'h000;
    select.config_word    = word == 10'h001;
    select.status         = word == 10'h002;
    select.default_action = word == 10'h003;
    select.row_data       = word[9:3] == 7'h02;
    select.row_target     = word == 10'h018;
    select.row_commit     = word == 10'h019;
    select.check          = word[9:5] == 5'h02;
    select.sense_control  = word == 10'h080;
    select.sense_sample   = word == 10'h081;
    select.sense_data     = word == 10'h082;
    return select;
  endfunction

  decode_t write_select;
  decode_t read_select;

  assign write_select = decode(axi_awaddr[11:2]);
  assign read_select  = decode(axi_araddr[11:2]);

  // Handshake state
  logic write_ready_q;
  logic response_q;
  logic read_valid_q;
  logic port_enable;
  logic commit_busy;
  logic write_hold;
  logic sense_write;
  logic sense_reject_q;
  logic write_fire;
  logic read_fire;

  // The port is held idle from the moment the AXI reset is asserted. The
  // port gate is released at the same clk_axi edge as rst_n.
  assign port_enable = rst_async_n;

  assign axi_awready = write_ready_q & port_enable;
  assign axi_wready  = write_ready_q & port_enable;
  assign axi_bvalid  = response_q & port_enable;
  assign axi_arready = !read_valid_q & port_enable;
  assign axi_rvalid  = read_valid_q & port_enable;

  assign write_fire = axi_awready & axi_awvalid & axi_wvalid;
  assign read_fire  = axi_arready & axi_arvalid;

  // A sensor write is held while a transfer is busy, unless the sensor
  // domain is in reset. Then it is not held but rejected, so that it cannot
  // keep the write slot for as long as the sensor reset lasts.
  assign sense_write = write_select.sense_control | write_select.sense_sample;
  assign write_hold  = ((write_select.row_data | write_select.row_target | write_select.row_commit) & commit_busy)
                     | (sense_write & sense_busy & !sense_offline);

  // Raise both write readies for one cycle after both valids are seen. The
  // ready is a register because the port budgets leave no time for a path
  // from the valids straight to the readies.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready_q <= 1'b0;
    end else begin
      write_ready_q <= axi_awvalid & axi_wvalid & !write_ready_q & !response_q & !write_hold;
    end
  end

  // The rejection is decided at the edge that raises the readies, with the
  // hold, and the address is stable until the accepting edge. A sensor reset
  // that ends in between therefore cannot turn a write that was not held
  // into a transfer while another is busy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sense_reject_q <= 1'b0;
    end else if (!write_ready_q) begin
      sense_reject_q <= sense_write & sense_offline;
    end
  end

  // Write response
  logic write_mapped;
  logic commit_written;
  logic target_legal;
  logic commit_accept;
  logic commit_reject;

  assign write_mapped = |write_select;
  assign commit_written = write_select.row_commit & axi_wstrb[0] & axi_wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_q <= 1'b0;
      axi_bresp  <= OKAY;
    end else if (write_fire) begin
      response_q <= 1'b1;
      axi_bresp  <= (!write_mapped | commit_reject | sense_reject_q) ? SLVERR : OKAY;
    end else if (axi_bready) begin
      response_q <= 1'b0;
    end
  end

  // Row staging data, one clock gate per byte
  logic [31:0] write_bus;

  assign write_bus = axi_wdata & {32{rst_n}};

  for (genvar k = 0; k < 8; k++) begin : g_row_word
    for (genvar b = 0; b < 4; b++) begin : g_byte
      logic enable;
      logic byte_clk;
      logic [7:0] value;

      assign enable = !rst_n
                    | (write_fire & write_select.row_data & (axi_awaddr[4:2] == 3'(k)) & axi_wstrb[b]);

      pcl_clk_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        value <= write_bus[8*b +: 8];
      end

      assign stage_data[32*k + 8*b +: 8] = value;
    end
  end

  // ROW_TARGET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_target <= 5'd0;
      stage_bank   <= 2'd0;
      stage_row    <= 8'd0;
    end else if (write_fire & write_select.row_target) begin
      if (axi_wstrb[0]) begin
        stage_target <= axi_wdata[4:0];
      end
      if (axi_wstrb[1]) begin
        stage_bank <= axi_wdata[9:8];
      end
      if (axi_wstrb[2]) begin
        stage_row <= axi_wdata[23:16];
      end
    end
  end

  // ROW_COMMIT
  logic commit_error;

  assign target_legal = ((stage_target < 5'd20) & (stage_row < 8'd64))
                      | ((stage_target == 5'd20) & ({1'b0, stage_row} < 9'(RULES)))
                      | (stage_target == 5'd21);
  assign commit_accept = write_fire & commit_written & target_legal;
  assign commit_reject = commit_written & !target_legal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_request <= 1'b0;
      commit_error   <= 1'b0;
    end else begin
      if (commit_accept) begin
        commit_request <= 1'b1;
      end else if (commit_ack) begin
        commit_request <= 1'b0;
      end
      if (commit_accept) begin
        commit_error <= 1'b0;
      end else if (write_fire & commit_reject) begin
        commit_error <= 1'b1;
      end
    end
  end

  assign commit_busy = commit_request | commit_ack;

  // Core-domain writes, registered here and loaded by the core registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_default_write <= 1'b0;
      config_check_write   <= 1'b0;
    end else begin
      config_default_write <= write_fire & write_select.default_action;
      config_check_write   <= write_fire & write_select.check;
    end
  end

  always_ff @(posedge clk) begin
    if (write_fire) begin
      config_index   <= axi_awaddr[6:3];
      config_control <= axi_awaddr[2];
      config_data    <= axi_wdata;
      config_strobe  <= axi_wstrb;
    end
  end

  // SENSE_CTRL and SENSE_SAMPLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sense_enable <= 1'b0;
      sense_trim   <= 6'd0;
    end else if (write_fire & write_select.sense_control & !sense_reject_q) begin
      if (axi_wstrb[0]) begin
        sense_enable <= axi_wdata[0];
      end
      if (axi_wstrb[1]) begin
        sense_trim <= axi_wdata[13:8];
      end
    end
  end

  assign sense_sample = write_select.sense_sample;
  assign sense_start  = write_fire & !sense_reject_q
                      & (write_select.sense_control | (write_select.sense_sample & axi_wstrb[0] & axi_wdata[0]));

  // Read data
  logic [31:0] read_value;

  assign check_address = axi_araddr[6:2];

  assign read_value = ({32{read_select.id}} & ID_VALUE)
                    | ({32{read_select.config_word}} & CONFIG_VALUE)
                    | ({32{read_select.status}} & {29'd0, sense_busy, commit_error, commit_busy})
                    | ({32{read_select.default_action}} & {12'd0, default_action})
                    | ({32{read_select.row_data}} & stage_data[32*axi_araddr[4:2] +: 32])
                    | ({32{read_select.row_target}} & {8'd0, stage_row, 6'd0, stage_bank, 3'd0, stage_target})
                    | ({32{read_select.check}} & check_word)
                    | ({32{read_select.sense_control}} & {18'd0, sense_trim, 7'd0, sense_enable})
                    | ({32{read_select.sense_data}} & {15'd0, droop_flag, 6'd0, sense_temperature});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      axi_rdata    <= 32'd0;
      axi_rresp    <= OKAY;
    end else if (read_fire) begin
      read_valid_q <= 1'b1;
      axi_rdata    <= read_value;
      axi_rresp    <= (|read_select) ? OKAY : SLVERR;
    end else if (axi_rready) begin
      read_valid_q <= 1'b0;
    end
  end

endmodule
