{
  "top": "pinnacle_ctx",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_128x64.sv",
    "rtl/response_buffer.sv",
    "rtl/context_bank.sv",
    "rtl/left_context_store.sv",
    "rtl/ctx_port.sv",
    "rtl/write_gather.sv",
    "rtl/sample_position.sv",
    "rtl/row_write_path.sv",
    "rtl/pixel_buffer.sv",
    "rtl/read_path.sv",
    "rtl/seam_port.sv",
    "rtl/tile_column.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_stage.sv",
    "rtl/control_stage.sv",
    "rtl/handshake_source.sv",
    "rtl/handshake_dest.sv",
    "rtl/apb_regfile.sv",
    "rtl/core_config.sv",
    "rtl/row_sequencer.sv",
    "rtl/seam_buffer.sv",
    "rtl/pinnacle_ctx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pinnacle_ctx_tb",
    "files": [
      "tb/pinnacle_ctx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/cases.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke +verilator+rand+reset+2 +verilator+seed+6",
      "+test=ctx +seed=2 +verilator+rand+reset+2 +verilator+seed+13",
      "+test=order +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=pixel +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=seam,seam_deadlock,seam_random +seed=5 +verilator+rand+reset+2 +verilator+seed+32",
      "+test=seq +seed=6 +verilator+rand+reset+2 +verilator+seed+37",
      "+test=errors +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_core +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_apb +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_both +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=cases +verilator+rand+reset+2 +verilator+seed+11",
      "+test=workload +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "tile_column"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pinnacle_ctx/config.mk",
    "sdc": [
      "constraints/pinnacle_ctx_func.sdc"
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
