{
  "top": "quenda_corr",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sample_input.sv",
    "rtl/sample_buffer.sv",
    "rtl/replay_sequencer.sv",
    "rtl/code_store.sv",
    "rtl/code_window.sv",
    "rtl/correlator_lane.sv",
    "rtl/lane_array.sv",
    "rtl/accumulate_loop.sv",
    "rtl/accumulator_memories.sv",
    "rtl/profile_drain.sv",
    "rtl/memory_bist.sv",
    "rtl/correlator_core.sv",
    "rtl/ring_node.sv",
    "rtl/ring_registers.sv",
    "rtl/ring_bridge.sv",
    "rtl/quenda_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "quenda_corr_tb",
    "files": ["tb/quenda_corr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=alignment,alignment:2",
      "+test=reconfig,reconfig:2",
      "+test=stalls,stalls:2",
      "+test=ring,ring:2",
      "+test=core_reset,drain_stop,stop_wait,stop_single,swap_hold_core_reset,swap_hold_stop,core_reset:2,drain_stop:2,stop_wait:2,stop_single:2",
      "+test=ring_reset,commit_ring_reset,code_after_ring_reset,swap_reset,ring_reset:2,commit_ring_reset:2,code_after_ring_reset:2,swap_reset:2",
      "+test=bist,swap_hold_bist,bist:2",
      "+test=overrun,swap_overrun,swap_hold_overrun,overrun_last_group,overrun:2,swap_overrun:2",
      "+test=hadamard,hadamard:2",
      "+test=long_range,commit_at_start_kept,commit_at_start_swap,long_range:2,commit_at_start_kept:2,commit_at_start_swap:2",
      "+test=model_case,workload:2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/quenda_corr_model.py",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
