{
  "top": "ceq_part",
  "files": [
    "rtl/ceq_pkg.sv",
    "rtl/lib/ceq_clock_gate.sv",
    "rtl/lib/ceq_rf_128x64.sv",
    "rtl/lib/ceq_rf_64x64.sv",
    "rtl/lib/ceq_sram_256x32.sv",
    "rtl/lib/ceq_sram_256x64.sv",
    "rtl/lib/ceq_sync.sv",
    "rtl/part/ceq_burst_fit.sv",
    "rtl/part/ceq_config.sv",
    "rtl/part/ceq_equalizer.sv",
    "rtl/part/ceq_ingest.sv",
    "rtl/part/ceq_interp.sv",
    "rtl/part/ceq_level_log.sv",
    "rtl/part/ceq_map.sv",
    "rtl/part/ceq_mbist.sv",
    "rtl/part/ceq_mult.sv",
    "rtl/part/ceq_output.sv",
    "rtl/part/ceq_part.sv",
    "rtl/part/ceq_phase_loop.sv",
    "rtl/part/ceq_pilot.sv",
    "rtl/part/ceq_recip.sv",
    "rtl/part/ceq_report.sv",
    "rtl/part/ceq_rotator_rom.sv",
    "rtl/part/ceq_saturate.sv",
    "rtl/part/ceq_slicer.sv",
    "rtl/part/ceq_square_sum.sv",
    "rtl/part/ceq_state.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ceq_part_tb",
    "files": [
      "tb/macros/ICGx1_ASAP7_75t_R.sv",
      "tb/macros/fakeram7_256x32.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/ceq_tb_pkg.sv",
      "tb/ceq_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/cases"
    ],
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=core_reset",
      "+test=maps",
      "+test=grant_edges",
      "+test=align",
      "+test=bist",
      "+test=reports",
      "+test=corners",
      "+test=saturation",
      "+test=bist_fault +macro_fault=fakeregfile_64x64:17:1,fakeram7_256x32:3:1",
      "+test=bist_fault_banks +macro_fault=fakeram_256x64:50:0,fakeregfile_128x64:40:0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ceq_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ceq_part/setup.tcl",
    "sdc": [
      "constraints/ceq_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
