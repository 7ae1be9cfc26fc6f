{
  "top": "polonaise_agc",
  "files": [
    "rtl/polonaise_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/histogram_ram.sv",
    "rtl/spectrum_ram.sv",
    "rtl/lane_front_end.sv",
    "rtl/lane_aligner.sv",
    "rtl/channel_gain.sv",
    "rtl/tilt_equalizer.sv",
    "rtl/output_combiner.sv",
    "rtl/power_loops.sv",
    "rtl/nco_table.sv",
    "rtl/cw_canceller.sv",
    "rtl/clip_histogram.sv",
    "rtl/hann_table.sv",
    "rtl/monitor_nco_table.sv",
    "rtl/monitor_offset_table.sv",
    "rtl/monitor_dwell.sv",
    "rtl/monitor_partner_table.sv",
    "rtl/monitor_peak_search.sv",
    "rtl/spectrum_monitor.sv",
    "rtl/apb_bridge.sv",
    "rtl/register_file.sv",
    "rtl/polonaise_agc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "lane_clk0",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "lane_clk1",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "lane_clk2",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "lane_clk3",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "polonaise_agc_tb",
    "files": [
      "tb/polonaise_agc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resync",
      "+test=agc_step",
      "+test=canceller",
      "+test=canceller_close +seed=4",
      "+test=canceller_crowded",
      "+test=monitor",
      "+test=histogram",
      "+test=apb",
      "+test=resets",
      "+test=datapath",
      "+test=protocol"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/polonaise_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
