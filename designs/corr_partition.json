{
  "top": "corr_partition",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/coherent_bank.sv",
    "rtl/lib/noncoherent_bank.sv",
    "rtl/lib/slot_state_bank.sv",
    "rtl/partition/corr_pkg.sv",
    "rtl/partition/burst_sequencer.sv",
    "rtl/partition/carrier_nco.sv",
    "rtl/partition/code_generator.sv",
    "rtl/partition/coherent_store.sv",
    "rtl/partition/corr_partition.sv",
    "rtl/partition/noncoherent_store.sv",
    "rtl/partition/profile_link.sv",
    "rtl/partition/sample_buffer.sv",
    "rtl/partition/saturating_add.sv",
    "rtl/partition/slot_state.sv",
    "rtl/partition/tap_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ndola_tb",
    "files": [
      "rtl/lib/reset_sync.sv",
      "rtl/lib/sync_cell.sv",
      "rtl/top/ndola_pkg.sv",
      "rtl/top/code_correction.sv",
      "rtl/top/el_discriminator.sv",
      "rtl/top/first_path_detector.sv",
      "rtl/top/ndola_corr.sv",
      "rtl/top/profile_collector.sv",
      "rtl/top/register_slice.sv",
      "rtl/top/reset_control.sv",
      "rtl/top/ring_node.sv",
      "rtl/top/sample_broadcast.sv",
      "rtl/top/sequential_divider.sv",
      "rtl/top/tracking_interface.sv",
      "rtl/top/update_dispatch.sv",
      "model/ndola_model.sv",
      "tb/ndola_bench_pkg.sv",
      "tb/ring_agent.sv",
      "tb/sample_driver.sv",
      "tb/rate_driver.sv",
      "tb/meas_monitor.sv",
      "tb/ndola_tb.sv"
    ],
    "inc": [],
    "seconds": 90,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=reset +seed=2 +pulse",
      "+test=fold,readout_fold",
      "+test=correction",
      "+test=prefetch",
      "+test=backpressure",
      "+test=samples,slots",
      "+test=clip",
      "+test=buffer",
      "+test=generation,restart_offset",
      "+test=ring_hold,rate_twice"
    ],
    "instance": "dut.partitions[0].partition",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ndola_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/corr_partition/config.mk",
    "sdc": [
      "constraints/corr_partition/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_correlations_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Synchronization and Multipath Delay Estimation Algorithms for Digital Receivers"
    ]
  }
}