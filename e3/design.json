{
  "top": "oeiras_xsf",
  "files": [
    "build/e3/rtl/xsf_pkg.sv",
    "build/e3/rtl/oeiras_xsf.sv",
    "build/e3/rtl/xsf_aes_engine.sv",
    "build/e3/rtl/xsf_cipher.sv",
    "build/e3/rtl/xsf_clock_gate.sv",
    "build/e3/rtl/xsf_data_stage.sv",
    "build/e3/rtl/xsf_egress.sv",
    "build/e3/rtl/xsf_ingress.sv",
    "build/e3/rtl/xsf_key_expander.sv",
    "build/e3/rtl/xsf_key_table.sv",
    "build/e3/rtl/xsf_mbist.sv",
    "build/e3/rtl/xsf_meta_stage.sv",
    "build/e3/rtl/xsf_sbox.sv",
    "build/e3/rtl/xsf_sram_256x64.sv",
    "build/e3/rtl/xsf_sram_64x256.sv",
    "build/e3/rtl/xsf_sync.sv",
    "build/e3/rtl/xsf_tap.sv",
    "build/e3/rtl/xsf_tweak.sv"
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
      "build/e3/tb/xsf_tb_ref.sv",
      "build/e3/tb/oeiras_xsf_tb.sv"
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
    "config": "e3/e3.mk",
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
