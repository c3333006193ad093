{
  "top": "carrier_router",
  "files": [
    "rtl/carrier_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/booth_multiplier.sv",
    "rtl/accumulator_adder.sv",
    "rtl/mac_lane.sv",
    "rtl/mac_array.sv",
    "rtl/radix4_butterfly.sv",
    "rtl/transform_register.sv",
    "rtl/transform_unit.sv",
    "rtl/analysis_bank.sv",
    "rtl/synthesis_bank.sv",
    "rtl/routing_stage.sv",
    "rtl/frame_sequencer.sv",
    "rtl/stream_in.sv",
    "rtl/stream_out.sv",
    "rtl/apb_slave.sv",
    "rtl/register_file.sv",
    "rtl/carrier_router.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "carrier_router_tb",
    "files": [
      "tb/apb_master.sv",
      "tb/stream_source.sv",
      "tb/stream_sink.sv",
      "tb/carrier_router_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mapchange",
      "+test=stalls",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=reset_in_write",
      "+test=reset_in_coef",
      "+test=underrun_overrun",
      "+test=registers",
      "+test=fullscale",
      "+test=commit_applied"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/carrier_router_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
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
    "documents": [
      "Computer Arithmetic",
      "Datapath: Adders and the ALU"
    ]
  }
}
