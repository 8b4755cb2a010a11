{
  "top": "dollarbird_vct",
  "files": [
    "rtl/vct_pkg.sv",
    "rtl/dollarbird_vct.sv",
    "rtl/vct_cfg.sv",
    "rtl/vct_clk_rst.sv",
    "rtl/vct_clock_buffer.sv",
    "rtl/vct_clock_mux.sv",
    "rtl/vct_db_port.sv",
    "rtl/vct_ddr_out.sv",
    "rtl/vct_link_rx.sv",
    "rtl/vct_link_tx.sv",
    "rtl/vct_plru.sv",
    "rtl/vct_pmt.sv",
    "rtl/vct_req_queue.sv",
    "rtl/vct_reset_sync.sv",
    "rtl/vct_resp.sv",
    "rtl/vct_rf_plru.sv",
    "rtl/vct_rf_pmt.sv",
    "rtl/vct_rx_align.sv",
    "rtl/vct_sram_tag.sv",
    "rtl/vct_sram_vb.sv",
    "rtl/vct_sync.sv",
    "rtl/vct_tag_pipe.sv",
    "rtl/vct_victim_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "rx_fclk0",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rx_fclk1",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rx_fclk2",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rx_fclk3",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vct_tb",
    "files": [
      "tb/vct_tb_pkg.sv",
      "tb/vct_tb_test_pkg.sv",
      "tb/vct_rx_group.sv",
      "tb/vct_tx_group.sv",
      "tb/vct_die_model.sv",
      "tb/vct_bank_model.sv",
      "tb/vct_axi_master.sv",
      "tb/vct_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=same_set",
      "+test=pmt_full",
      "+test=insert_gap",
      "+test=reset_rx",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_all",
      "+test=axi",
      "+test=latency",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vct_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
