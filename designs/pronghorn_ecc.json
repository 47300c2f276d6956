{
  "top": "pronghorn_ecc",
  "files": [
    "rtl/pronghorn_pkg.sv",
    "rtl/lane_tables_pkg.sv",
    "rtl/rs_tables_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_control.sv",
    "rtl/sram_bank.sv",
    "rtl/host_ingest.sv",
    "rtl/page_control.sv",
    "rtl/row_dispatch.sv",
    "rtl/lane_remainder.sv",
    "rtl/lane_syndrome.sv",
    "rtl/lane_tau_store.sv",
    "rtl/lane_parity.sv",
    "rtl/row_lane.sv",
    "rtl/row_release.sv",
    "rtl/rs_encoder.sv",
    "rtl/forced_select.sv",
    "rtl/redundancy_packer.sv",
    "rtl/output_reader.sv",
    "rtl/async_fifo.sv",
    "rtl/channel_port.sv",
    "rtl/output_assembler.sv",
    "rtl/pronghorn_ecc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ch_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ch_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pronghorn_ecc_tb",
    "files": [
      "tb/*.sv"
    ],
    "plusargs": [
      "+test=workload",
      "+test=profiles",
      "+test=back_to_back",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_channel",
      "+test=host_errors",
      "+test=reset_phases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pronghorn/code.py",
  "macros": [
    "fakeram_256x64",
    "row_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pronghorn_ecc/config.mk",
    "sdc": [
      "flow/constraints/pronghorn_ecc.sdc"
    ]
  },
  "goal": {
    "figure": "codeword_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
