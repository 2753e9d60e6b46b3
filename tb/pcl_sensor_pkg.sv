// Sensor model settings

package pcl_sensor_pkg;
  logic [9:0] temperature = 10'd300;
  logic droop = 1'b0;

  // Transfers that reached the sensor's pins
  int unsigned sample_count = 0;
  int unsigned setting_count [128];
  logic [6:0] setting = '0;
endpackage
