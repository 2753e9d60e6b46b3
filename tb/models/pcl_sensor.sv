// Sensor simulation model

module pcl_sensor (
  input  logic       clk,
  input  logic       enable,
  input  logic       sample,
  input  logic [5:0] trim,
  output logic [9:0] temperature,
  output logic       droop,
  output logic       valid
);

  import pcl_sensor_pkg::*;

  logic [3:0] conversion;
  logic [9:0] reading;
  logic       droop_level;
  logic       ready;

  initial begin
    conversion  = 4'd0;
    reading     = 10'd0;
    droop_level = 1'b0;
    ready       = 1'b0;
  end

  // Convert for four clocks, then present the reading for one
  always @(posedge clk) begin
    conversion  <= {conversion[2:0], sample & enable};
    ready       <= conversion[3];
    droop_level <= pcl_sensor_pkg::droop;
    if (conversion[3]) begin
      reading <= pcl_sensor_pkg::temperature;
    end
  end

  // Count samples and settings changes
  // A settings transfer shows at the pins only as a change of enable or trim,
  // so a repeat of the settings in force is not counted.
  always @(posedge clk) begin
    if (sample) begin
      sample_count = sample_count + 1;
    end
    if ({enable, trim} != setting) begin
      setting = {enable, trim};
      setting_count[{enable, trim}] = setting_count[{enable, trim}] + 1;
    end
  end

  assign temperature = reading;
  assign droop       = droop_level;
  assign valid       = ready;

endmodule
