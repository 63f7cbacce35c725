{
  "top": "apiary_sf",
  "files": [
    "rtl/sf_reset_sync.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_sram_256x64.sv",
    "rtl/sf_sram_256x34.sv",
    "rtl/sf_clear.sv",
    "rtl/sf_range_table.sv",
    "rtl/sf_ingress.sv",
    "rtl/sf_snoop_pipe.sv",
    "rtl/sf_event_queue.sv",
    "rtl/sf_presence.sv",
    "rtl/sf_exclusion.sv",
    "rtl/sf_forward_queue.sv",
    "rtl/sf_tracker.sv",
    "rtl/sf_response.sv",
    "rtl/apiary_sf.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0667, "target_ns": 1.0667}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "apiary_sf_tb", "files": ["tb/sf_ref_model.sv", "tb/apiary_sf_tb.sv"], "inc": [], "data": [],
            "seconds": 40,
            "plusargs": ["+test=workload", "+test=latency", "+test=fill_race", "+test=exclusion_dup",
                         "+test=event_starve", "+test=two_slice_starve", "+test=tracker_full", "+test=responses", "+test=config",
                         "+test=reset", "+test=random +seed=1", "+test=random +seed=2"]},
  "spec": "doc/plan.rst",
  "model": "tb/sf_ref_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_screen_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
