{
  "top": "myna_gbf",
  "files": [
    "rtl/myna_avg_ram.v",
    "rtl/myna_axi_regs.v",
    "rtl/myna_clk_gate.v",
    "rtl/myna_clk_gen.v",
    "rtl/myna_clk_mux.v",
    "rtl/myna_coef_bank.v",
    "rtl/myna_coef_ram.v",
    "rtl/myna_fir_out.v",
    "rtl/myna_fir_seq.v",
    "rtl/myna_hist_ram.v",
    "rtl/myna_leak_avg.v",
    "rtl/myna_mac_slice.v",
    "rtl/myna_regen.v",
    "rtl/myna_rst_sync.v",
    "rtl/myna_shape_ram.v",
    "rtl/myna_smp_in.v",
    "rtl/myna_sync_cell.v",
    "rtl/myna_gbf.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_div2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_div4_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "myna_gbf_tb",
    "files": [
      "tb/myna_axi_master.sv",
      "tb/myna_gbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=case +case=workload",
      "+test=case +case=all_downlink,boundary",
      "+test=case +case=direct_write,regen_weights",
      "+test=case +case=averager,uplink_first",
      "+test=regs,status_div2,config_copy",
      "+test=regen,slot_direct",
      "+test=reset_core,reset_together",
      "+test=reset_div2",
      "+test=reset_div4",
      "+test=shape_race"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/myna_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x21",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/myna_gbf_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
