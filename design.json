{
  "top": "gianyar_efc",
  "files": [
    "rtl/efc_pkg.sv",
    "rtl/efc_sync.sv",
    "rtl/efc_reset_sync.sv",
    "rtl/efc_clock_gate.sv",
    "rtl/efc_stream_fifo.sv",
    "rtl/efc_parser.sv",
    "rtl/efc_round_ctrl.sv",
    "rtl/efc_arbiter.sv",
    "rtl/efc_lane_ctrl.sv",
    "rtl/efc_lane.sv",
    "rtl/efc_bank.sv",
    "rtl/efc_probe_ram.sv",
    "rtl/efc_regs.sv",
    "rtl/efc_axil_slave.sv",
    "rtl/gianyar_efc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_axi",
      "period_ns": 26.666,
      "target_ns": 26.666
    },
    {
      "port": "clk_dsp",
      "period_ns": 18.87,
      "target_ns": 18.87
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dsp_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gianyar_efc_tb",
    "files": [
      "tb/efc_tb_if.sv",
      "tb/efc_ref_model.sv",
      "tb/efc_bench.sv",
      "tb/efc_port_checker.sv",
      "tb/gianyar_efc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=drops",
      "+test=deadline",
      "+test=saturate",
      "+test=registers",
      "+test=reset_dsp",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_axi_cut+forwarding"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/efc_ref_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gianyar_efc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_updates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
