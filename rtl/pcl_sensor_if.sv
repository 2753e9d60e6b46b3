// Sensor interface

module pcl_sensor_if (
  input  logic       clk_axi,
  input  logic       axi_rst_n,
  input  logic       axi_rst_async_n,
  input  logic       clk_sense,
  input  logic       sense_rst_n,
  input  logic       clk_core,

  input  logic       start,
  input  logic       start_sample,
  input  logic       control_enable,
  input  logic [5:0] control_trim,
  output logic       busy,
  output logic       offline,
  output logic [9:0] temperature,
  output logic       droop_flag,

  output logic       sensor_enable,
  output logic       sensor_sample,
  output logic [5:0] sensor_trim,
  input  logic [9:0] sensor_temperature,
  input  logic       sensor_droop,
  input  logic       sensor_valid
);

  // Crossings
  logic       request;
  logic       request_out;
  logic       request_sync;
  logic       acknowledge;
  logic       acknowledge_sync;
  logic       heartbeat;
  logic       heartbeat_sync;
  logic       sense_running_sync;
  logic       droop_level;
  logic       droop_sync;
  logic [9:0] reading;

  // Withdraw the request as soon as the AXI reset is asserted
  assign request_out = request & axi_rst_async_n;

  pcl_sync u_request_sync (
    .clk (clk_sense),
    .d   (request_out),
    .q   (request_sync)
  );

  // The acknowledge synchronizer has no reset. After an AXI reset it still
  // shows the sensor side's acknowledge, so no new request starts early.
  pcl_sync u_acknowledge_sync (
    .clk (clk_axi),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  pcl_sync u_heartbeat_sync (
    .clk (clk_axi),
    .d   (heartbeat),
    .q   (heartbeat_sync)
  );

  pcl_sync u_sense_reset_sync (
    .clk (clk_axi),
    .d   (sense_rst_n),
    .q   (sense_running_sync)
  );

  pcl_sync u_droop_sync (
    .clk (clk_core),
    .d   (droop_level),
    .q   (droop_sync)
  );

  // AXI side
  logic       pending;
  logic       pending_sample;
  logic       launch;
  logic       heartbeat_last;
  logic [3:0] settle;
  logic       payload_sample;
  logic       payload_enable;
  logic [5:0] payload_trim;

  assign busy    = pending | request | acknowledge_sync;
  assign offline = !sense_running_sync;
  assign launch = pending & !request & !acknowledge_sync & settle[3];

  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      pending        <= 1'b0;
      pending_sample <= 1'b0;
    end else if (start) begin
      pending        <= 1'b1;
      pending_sample <= start_sample;
    end else if (launch) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Payload registers have no reset, so an AXI reset never changes them
  // while the sensor side may still be taking a cancelled request.
  always_ff @(posedge clk_axi) begin
    if (launch) begin
      payload_sample <= pending_sample;
      payload_enable <= control_enable;
      payload_trim   <= control_trim;
    end
  end

  // A request cancelled by an AXI reset can still be in the sensor side's
  // synchronizer. Wait for four sensor clock edges after the reset before
  // the next request, so that its acknowledge, if any, has arrived.
  always_ff @(posedge clk_axi) begin
    heartbeat_last <= heartbeat_sync;
  end

  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      settle <= 4'd0;
    end else if (heartbeat_sync != heartbeat_last) begin
      settle <= {settle[2:0], 1'b1};
    end
  end

  // SENSE_DATA temperature
  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n || !sense_running_sync) begin
      temperature <= 10'd0;
    end else if (request & acknowledge_sync & payload_sample) begin
      temperature <= reading;
    end
  end

  // Sensor side
  logic take;
  logic complete;
  logic waiting;

  assign take     = request_sync & !acknowledge & !waiting;
  assign complete = (take & (!payload_sample | !sensor_enable)) | (waiting & sensor_valid);

  // A sensor reset keeps an acknowledge that the AXI side has not yet
  // answered, so a finished transfer is not repeated after the reset.
  always_ff @(posedge clk_sense) begin
    acknowledge <= request_sync & (acknowledge | (sense_rst_n & complete));
  end

  always_ff @(posedge clk_sense) begin
    if (!sense_rst_n) begin
      waiting <= 1'b0;
    end else if (!request_sync) begin
      waiting <= 1'b0;
    end else if (take & payload_sample & sensor_enable) begin
      waiting <= 1'b1;
    end else if (sensor_valid) begin
      waiting <= 1'b0;
    end
  end

  // Sensor inputs
  always_ff @(posedge clk_sense) begin
    if (!sense_rst_n) begin
      sensor_enable <= 1'b0;
      sensor_trim   <= 6'd0;
      sensor_sample <= 1'b0;
    end else begin
      sensor_sample <= take & payload_sample;
      if (take & !payload_sample) begin
        sensor_enable <= payload_enable;
        sensor_trim   <= payload_trim;
      end
    end
  end

  // Sensor outputs
  always_ff @(posedge clk_sense) begin
    if (!sense_rst_n) begin
      reading     <= 10'd0;
      droop_level <= 1'b0;
      heartbeat   <= 1'b0;
    end else begin
      droop_level <= sensor_droop;
      heartbeat   <= !heartbeat;
      if (waiting & sensor_valid) begin
        reading <= sensor_temperature;
      end
    end
  end

  // Droop flag on the core clock
  always_ff @(posedge clk_core) begin
    droop_flag <= droop_sync;
  end

endmodule
