{
  "top": "taikodrum",
  "files": [
    "rtl/taikodrum_tables_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_fwd.sv",
    "rtl/carry_save.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/vid_rx.sv",
    "rtl/cfg_regs.sv",
    "rtl/raster_gen.sv",
    "rtl/line_store.sv",
    "rtl/csc.sv",
    "rtl/interp.sv",
    "rtl/nco.sv",
    "rtl/modulator.sv",
    "rtl/preemph.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist.sv",
    "rtl/jtag_tap.sv",
    "rtl/taikodrum_core.sv",
    "rtl/taikodrum.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "raster_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "vid_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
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
    "top": "taikodrum_tb",
    "files": [
      "tb/taikodrum_tb_pkg.sv",
      "tb/taikodrum_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/virus.hex",
      "tests/cases/r720p25.hex",
      "tests/cases/r720p30.hex",
      "tests/cases/r720p50.hex",
      "tests/cases/r720p60.hex",
      "tests/cases/config.hex",
      "tests/cases/resets.hex",
      "tests/cases/saturation.hex",
      "tests/cases/config_frame.hex"
    ],
    "plusargs": {
      "test=workload": "+test=workload +verilator+error+limit+100",
      "test=virus": "+test=virus +verilator+error+limit+100",
      "test=rasters": "+test=rasters +verilator+error+limit+100",
      "test=config": "+test=config +verilator+error+limit+100",
      "test=servo": "+test=servo +verilator+error+limit+100",
      "test=resets": "+test=resets +verilator+error+limit+100",
      "test=jtag": "+test=jtag +verilator+error+limit+100",
      "test=mbist": "+test=mbist +verilator+error+limit+100",
      "test=test_mode": "+test=test_mode +verilator+error+limit+100",
      "test=servo_alias": "+test=servo_alias +verilator+error+limit+100",
      "test=servo_distance7": "+test=servo_distance7 +verilator+error+limit+100",
      "test=config_frame": "+test=config_frame +verilator+error+limit+100"
    }
  },
  "spec": "doc/interface.rst",
  "model": "model/taikodrum_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
