{
  "top": "evb_chip",
  "files": [
    "rtl/evb_pkg.sv",
    "rtl/evb_chip.sv",
    "rtl/evb_clock_gate.sv",
    "rtl/evb_clock_inv.sv",
    "rtl/evb_clock_mux.sv",
    "rtl/evb_clocks.sv",
    "rtl/evb_config.sv",
    "rtl/evb_core.sv",
    "rtl/evb_edge_balance.sv",
    "rtl/evb_framer.sv",
    "rtl/evb_map.sv",
    "rtl/evb_map_ram.sv",
    "rtl/evb_merger.sv",
    "rtl/evb_queue.sv",
    "rtl/evb_queue_ram.sv",
    "rtl/evb_reset_sync.sv",
    "rtl/evb_revision.sv",
    "rtl/evb_rx.sv",
    "rtl/evb_status.sv",
    "rtl/evb_sync.sv",
    "rtl/evb_window.sv",
    "rtl/evb_window_entry.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "rx_clk0",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "rx_clk1",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "rx_clk2",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "rx_clk3",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "evb_tb",
    "files": [
      "tb/evb_tb_board.sv",
      "tb/evb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=port_reset",
      "+test=window",
      "+test=merge",
      "+test=status_phase",
      "+test=link_stop",
      "+test=config",
      "+test=errors",
      "+test=test_mode",
      "+test=coincidences"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/evb_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_record",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
