{
  "top": "ldpc_dec",
  "files": [
    "rtl/ldpc_pkg.sv",
    "rtl/sram_1p.sv",
    "rtl/sram_2p.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_buffer.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/latch_word.sv",
    "rtl/cn_slice_lane.sv",
    "rtl/cn_slice_qbuf.sv",
    "rtl/cn_slice_record.sv",
    "rtl/cn_slice_sign.sv",
    "rtl/cn_slice_bist.sv",
    "rtl/cn_slice.sv",
    "rtl/ldpc_sched_pkg.sv",
    "rtl/ldpc_sched_rom.sv",
    "rtl/ldpc_write_queue.sv",
    "rtl/ldpc_sched.sv",
    "rtl/ldpc_rotator.sv",
    "rtl/ldpc_banks.sv",
    "rtl/ldpc_ingest_ring.sv",
    "rtl/ldpc_ingest.sv",
    "rtl/ldpc_release_bursts.sv",
    "rtl/ldpc_release_output.sv",
    "rtl/ldpc_release.sv",
    "rtl/ldpc_regs_host.sv",
    "rtl/ldpc_regs_core.sv",
    "rtl/ldpc_regs.sv",
    "rtl/ldpc_tap.sv",
    "rtl/ldpc_bist.sv",
    "rtl/ldpc_capture_control.sv",
    "rtl/ldpc_stagger.sv",
    "rtl/ldpc_clock_test.sv",
    "rtl/ldpc_dec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "hclk",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldpc_dec_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/tap_driver.sv",
      "tb/ldpc_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=shift_workload +seed=2",
      "+test=codes +seed=3",
      "+test=bursts +seed=4",
      "+test=backpressure +seed=5",
      "+test=limit +seed=6",
      "+test=early_stop +seed=7",
      "+test=resets +seed=8 +verilator+rand+reset+2",
      "+test=registers +seed=9",
      "+test=capture +seed=10",
      "+test=clean +seed=11",
      "+test=bist_traffic +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "cn_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ldpc_dec/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_long_codeword_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "DOCSIS 3.1 Physical Layer Specification, section 7.4.3.2"
    ]
  }
}
