{
  "top": "oeiras_xsf",
  "files": [
    "rtl/xsf_pkg.sv",
    "rtl/oeiras_xsf.sv",
    "rtl/xsf_aes_engine.sv",
    "rtl/xsf_cipher.sv",
    "rtl/xsf_clock_gate.sv",
    "rtl/xsf_data_stage.sv",
    "rtl/xsf_egress.sv",
    "rtl/xsf_ingress.sv",
    "rtl/xsf_key_expander.sv",
    "rtl/xsf_key_table.sv",
    "rtl/xsf_mbist.sv",
    "rtl/xsf_meta_stage.sv",
    "rtl/xsf_sbox.sv",
    "rtl/xsf_sram_256x64.sv",
    "rtl/xsf_sram_64x256.sv",
    "rtl/xsf_sync.sv",
    "rtl/xsf_tap.sv",
    "rtl/xsf_tweak.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "tck",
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
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oeiras_xsf_tb",
    "files": [
      "build/bench_src/tb/xsf_tb_ref.sv",
      "build/bench_src/tb/oeiras_xsf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=stalls +seed=1",
      "+test=config",
      "+test=errors",
      "+test=resets +seed=3",
      "+test=reset_cdc +stuck_macro=u_egress.u_meta_ram +stuck_bit=17 +stuck_value=1",
      "+test=mbist",
      "+test=mbist +stuck_macro=u_egress.u_meta_ram +stuck_bit=200 +stuck_value=0",
      "+test=tap",
      "+test=review +seed=2",
      "+test=stalls +seed=7 +stuck_macro=u_data_stage.u_bank2_hi +stuck_addr=5 +stuck_bit=45 +stuck_value=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/xsf_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "sector_cycles_at_three_engines",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IEEE Std 1619-2018, Standard for Cryptographic Protection of Data on Block-Oriented Storage Devices"
    ]
  }
}
