{
  "top": "tme_slice",
  "files": [
    "rtl/tme_pkg.sv",
    "rtl/tme_slice_pkg.sv",
    "rtl/tme_sram_256x128.sv",
    "rtl/tme_sram_64x256.sv",
    "rtl/tme_clock_gate.sv",
    "rtl/tme_slice_bucket.sv",
    "rtl/tme_slice_slots.sv",
    "rtl/tme_slice_staging.sv",
    "rtl/tme_slice_verify.sv",
    "rtl/tme_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tme_tb",
    "files": [
      "rtl/tme_sram_256x32.sv",
      "rtl/tme_clock_mux.sv",
      "rtl/tme_reset_sync.sv",
      "rtl/tme_sync.sv",
      "rtl/tme_cdc_event.sv",
      "rtl/tme_cdc_handshake.sv",
      "rtl/tme_crc32c.sv",
      "rtl/tme_ingest.sv",
      "rtl/tme_dispatch.sv",
      "rtl/tme_retire.sv",
      "rtl/tme_compress_fifo.sv",
      "rtl/tme_compress_match.sv",
      "rtl/tme_compress_pack.sv",
      "rtl/tme_compress.sv",
      "rtl/tme_page_buffer.sv",
      "rtl/tme_store_port.sv",
      "rtl/tme_free_list.sv",
      "rtl/tme_regs.sv",
      "rtl/tme_bus_join.sv",
      "rtl/tme_top.sv",
      "tb/tme_tb_pkg.sv",
      "tb/tme_tb_coder_pkg.sv",
      "tb/tme_tb_record_pkg.sv",
      "tb/tme_tb_axis_driver.sv",
      "tb/tme_tb_axi_memory.sv",
      "tb/tme_tb_ahb_master.sv",
      "tb/tme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=repeated",
      "+test=random",
      "+test=same_bucket",
      "+test=collision",
      "+test=resets +seed=7",
      "+test=resets +seed=11",
      "+test=free_list",
      "+test=registers",
      "+test=scan_clock"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tme_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tme_slice.mk",
    "sdc": [
      "constraints/tme_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}