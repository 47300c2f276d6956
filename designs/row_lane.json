{
  "top": "row_lane",
  "files": [
    "rtl/pronghorn_pkg.sv",
    "rtl/lane_tables_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_remainder.sv",
    "rtl/lane_syndrome.sv",
    "rtl/lane_tau_store.sv",
    "rtl/lane_parity.sv",
    "rtl/row_lane.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pronghorn_ecc_tb",
    "instance": "dut.lanes[0].u_lane",
    "files": [
      "rtl/rs_tables_pkg.sv",
      "rtl/sync_cell.sv",
      "rtl/reset_control.sv",
      "rtl/sram_bank.sv",
      "rtl/host_ingest.sv",
      "rtl/page_control.sv",
      "rtl/row_dispatch.sv",
      "rtl/row_release.sv",
      "rtl/rs_encoder.sv",
      "rtl/forced_select.sv",
      "rtl/redundancy_packer.sv",
      "rtl/output_reader.sv",
      "rtl/async_fifo.sv",
      "rtl/channel_port.sv",
      "rtl/output_assembler.sv",
      "rtl/pronghorn_ecc.sv",
      "tb/*.sv"
    ],
    "plusargs": [
      "+test=workload",
      "+test=profiles",
      "+test=back_to_back",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_channel",
      "+test=host_errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pronghorn/code.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/row_lane/config.mk",
    "sdc": [
      "flow/constraints/row_lane.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
