{
  "top": "pollucite_hbb",
  "files": [
    "rtl/phb_pkg.sv",
    "rtl/phb_async_fifo.sv",
    "rtl/phb_clock_gate.sv",
    "rtl/phb_clock_nand2.sv",
    "rtl/phb_clock_nand3.sv",
    "rtl/phb_clocks.sv",
    "rtl/phb_config_shadow.sv",
    "rtl/phb_core_clock_mux.sv",
    "rtl/phb_dfi_datapath.sv",
    "rtl/phb_dispatch.sv",
    "rtl/phb_dram_control.sv",
    "rtl/phb_hb_registers.sv",
    "rtl/phb_hb_write_pack.sv",
    "rtl/phb_hyperbus_fe.sv",
    "rtl/phb_pb_data.sv",
    "rtl/phb_pb_fill.sv",
    "rtl/phb_pb_stream.sv",
    "rtl/phb_pb_tags.sv",
    "rtl/phb_prefetch_buffer.sv",
    "rtl/phb_register_ring.sv",
    "rtl/phb_reset_sync.sv",
    "rtl/phb_reset_sync_fall.sv",
    "rtl/phb_scheduler.sv",
    "rtl/phb_sram_256x32.sv",
    "rtl/phb_sram_512x32.sv",
    "rtl/phb_sync2.sv",
    "rtl/phb_test_clock_mux.sv",
    "rtl/phb_wcb_data.sv",
    "rtl/phb_wcb_pick.sv",
    "rtl/phb_wcb_tags.sv",
    "rtl/phb_write_buffer.sv",
    "rtl/pollucite_hbb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "hb_ck",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "dfi_fast",
      "period_ns": 12,
      "target_ns": 12
    },
    {
      "port": "dfi_slow",
      "period_ns": 24,
      "target_ns": 24
    },
    {
      "port": "ring_ck",
      "period_ns": 50,
      "target_ns": 50
    },
    {
      "port": "scan_ck",
      "period_ns": null,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "dfi_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pollucite_hbb_tb",
    "files": [
      "tb/phb_ref_model.sv",
      "tb/phb_tb_host.sv",
      "tb/phb_tb_phy.sv",
      "tb/phb_tb_ring.sv",
      "tb/pollucite_hbb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=short_reads",
      "+test=stride_writes",
      "+test=reset_hb",
      "+test=reset_dfi",
      "+test=reset_ring",
      "+test=rate",
      "+test=slow_boot",
      "+test=coherence",
      "+test=random +seed=1",
      "+test=random +seed=2 +transactions=300"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/phb_ref_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fast.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_latency_hb_clocks",
    "claimed": 14
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
