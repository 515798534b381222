{
  "top": "sova_lane",
  "files": [
    "rtl/common/sova_clock_gate.sv",
    "rtl/lane/sova_lane.sv",
    "rtl/lane/sova_lane_collector.sv",
    "rtl/lane/sova_lane_config.sv",
    "rtl/lane/sova_lane_distributor.sv",
    "rtl/lane/sova_lane_map.sv",
    "rtl/lane/sova_lane_map_unit.sv",
    "rtl/lane/sova_lane_slice.sv",
    "rtl/lane/sova_lane_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk",
      "period_ns": 0.8886,
      "target_ns": 0.8886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sova_tb",
    "files": [
      "rtl/common/sova_ram_bank.sv",
      "rtl/common/sova_ram_delay.sv",
      "rtl/common/sova_reset_sync.sv",
      "rtl/common/sova_sync.sv",
      "rtl/top/sova_ahb_slave.sv",
      "rtl/top/sova_cfg_arbiter.sv",
      "rtl/top/sova_cfg_channel.sv",
      "rtl/top/sova_core.sv",
      "rtl/top/sova_core_regs.sv",
      "rtl/top/sova_delay_line.sv",
      "rtl/top/sova_epoch.sv",
      "rtl/top/sova_fit.sv",
      "rtl/top/sova_hist_bank.sv",
      "rtl/top/sova_host_bridge.sv",
      "rtl/top/sova_lane_if.sv",
      "rtl/top/sova_lock.sv",
      "rtl/top/sova_tap_fifo.sv",
      "rtl/top/sova_top.sv",
      "tb/sova_tb_pkg.sv",
      "tb/sova_tb_ahb.sv",
      "tb/sova_tb_lane.sv",
      "tb/sova_tb_fec.sv",
      "tb/sova_tb_traffic.sv",
      "tb/sova_tb_registers.sv",
      "tb/sova_tb_calibration.sv",
      "tb/sova_tb_resets.sv",
      "tb/sova_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=config",
      "+test=calibration",
      "+test=slip",
      "+test=reset_lane",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_sweep",
      "+test=ahb",
      "+test=counters"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sova_lane_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/sova_lane.sdc"
    ]
  },
  "goal": {
    "figure": "llr_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
