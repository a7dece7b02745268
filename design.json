{
  "top": "dubhe_sar",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_delay.sv",
    "rtl/sram_512x32.sv",
    "rtl/clock_gen.sv",
    "rtl/crc32_word.sv",
    "rtl/crc32_combine.sv",
    "rtl/utopia_rx.sv",
    "rtl/rx_buffer.sv",
    "rtl/header_lookup.sv",
    "rtl/reassembly.sv",
    "rtl/state_store.sv",
    "rtl/segmentation.sv",
    "rtl/shaper.sv",
    "rtl/tx_cell_fifo.sv",
    "rtl/utopia_tx.sv",
    "rtl/dma_fifo.sv",
    "rtl/dma_burst_split.sv",
    "rtl/dma_ring_reader.sv",
    "rtl/dma_ring_writer.sv",
    "rtl/dma_engine.sv",
    "rtl/config_register.sv",
    "rtl/event_counter.sv",
    "rtl/irq_moderation.sv",
    "rtl/register_file.sv",
    "rtl/dubhe_sar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_mgmt",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dubhe_sar_tb",
    "files": [
      "tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "tb/sar_ref_model.sv",
      "tb/sar_tests.sv",
      "tb/axi_host_model.sv",
      "tb/utopia_phy_model.sv",
      "tb/reg_host.sv",
      "tb/dubhe_sar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=rx_errors",
      "+test=axi_errors",
      "+test=reset_core",
      "+test=reset_mgmt",
      "+test=lookup",
      "+test=tx_control",
      "+test=rings",
      "+test=moderation",
      "+test=tx_share",
      "+test=commands"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/sar_ref_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
