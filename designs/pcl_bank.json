{
  "top": "pcl_bank",
  "files": [
    "rtl/pcl_clk_gate.sv",
    "rtl/pcl_stride_table.sv",
    "rtl/pcl_action_table.sv",
    "rtl/pcl_prio_enc.sv",
    "rtl/pcl_cascade_and.sv",
    "rtl/pcl_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.84,
      "target_ns": 0.84
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ember_pcl_tb",
    "files": [
      "tb/pcl_sensor_pkg.sv",
      "rtl/pcl_clk_gate.sv",
      "rtl/pcl_clk_mux.sv",
      "rtl/pcl_clk_div2.sv",
      "rtl/pcl_sync.sv",
      "rtl/pcl_reset_sync.sv",
      "rtl/pcl_key_ingress.sv",
      "rtl/pcl_range_check.sv",
      "rtl/pcl_select4.sv",
      "rtl/pcl_axi_regs.sv",
      "rtl/pcl_sensor_if.sv",
      "tb/models/pcl_sensor.sv",
      "rtl/pcl_bank_station.sv",
      "rtl/ember_pcl.sv",
      "tb/pcl_tb_pkg.sv",
      "tb/ember_pcl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/basic.hex",
      "tests/cases/workload.hex",
      "tests/cases/ranges.hex",
      "tests/cases/sweep.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank_sw",
    "plusargs": [
      "+test=workload",
      "+test=rowwrite",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=sense_reset",
      "+test=reset_all",
      "+test=axi_reset_lookup",
      "+test=axi_reset_response",
      "+test=axi_protocol",
      "+test=sensor",
      "+test=sweep",
      "+test=bank_direct"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pcl_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcl_bank/config.mk",
    "sdc": [
      "constraints/pcl_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_keys_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "StrideBV and XnorBV packet classification paper (bit-vector stride tables)",
      "Fast and Updatable Multi-level Packet Classification suitable for Various Memory Types on FPGA (master's thesis, 2023)"
    ]
  }
}