{
  "top": "espinho",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_cell.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/clk_rst.sv",
    "rtl/spi_fifo.sv",
    "rtl/spi_decode.sv",
    "rtl/spi_pack.sv",
    "rtl/buf_write.sv",
    "rtl/pkt_buffer.sv",
    "rtl/desc_queue.sv",
    "rtl/buf_read.sv",
    "rtl/credit.sv",
    "rtl/gfp_encap.sv",
    "rtl/stat_gen.sv",
    "rtl/cfg_regs.sv",
    "rtl/espinho.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.0,
      "target_ns": 6.0
    },
    {
      "port": "clk_spi",
      "period_ns": 6.43,
      "target_ns": 6.43
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_spi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "espinho_tb",
    "files": [
      "tb/espinho_tb_pkg.sv",
      "tb/spi_source.sv",
      "tb/map_checker.sv",
      "tb/reply_monitor.sv",
      "tb/credit_monitor.sv",
      "tb/espinho_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=core_reset",
      "+test=link_reset",
      "+test=errors",
      "+test=config",
      "+test=credit_reset",
      "+test=short_packets",
      "+test=long_packets",
      "+test=region_fill",
      "+test=grant_limit",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/espinho_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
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
