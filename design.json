{
 "top": "frieze_corr",
 "files": [
  "rtl/frieze_settings_pkg.sv",
  "rtl/array_row.sv",
  "rtl/calibration_unit.sv",
  "rtl/clock_buffer.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_inverter.sv",
  "rtl/clock_mux.sv",
  "rtl/clock_reset.sv",
  "rtl/config_registers.sv",
  "rtl/corr_array.sv",
  "rtl/correction_datapath.sv",
  "rtl/correlator.sv",
  "rtl/crc8.sv",
  "rtl/ddr_capture.sv",
  "rtl/downlink_framer.sv",
  "rtl/frieze_core.sv",
  "rtl/frieze_corr.sv",
  "rtl/imaging_unit.sv",
  "rtl/input_unit.sv",
  "rtl/link_unit.sv",
  "rtl/mac_lane.sv",
  "rtl/normalizer.sv",
  "rtl/packet_decoder.sv",
  "rtl/readout_sequencer.sv",
  "rtl/readout_unit.sv",
  "rtl/reciprocal_divider.sv",
  "rtl/run_control.sv",
  "rtl/sample_fifo.sv",
  "rtl/snapshot_capture.sv",
  "rtl/sram_1p_256x32.sv",
  "rtl/sram_1p_512x64.sv",
  "rtl/sram_2p_512x32.sv",
  "rtl/sync_cell.sv",
  "rtl/uplink_fifo.sv",
  "rtl/uplink_receiver.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 8.68,
   "target_ns": 8.68
  },
  {
   "port": "rx_clk",
   "period_ns": 26.04,
   "target_ns": 26.04
  },
  {
   "port": "ul_clk",
   "period_ns": 33.33,
   "target_ns": 33.33
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "frieze_tb",
  "files": [
   "tb/frieze_ref_pkg.sv",
   "tb/frieze_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=snapshot",
   "+test=reset",
   "+test=restart",
   "+test=rxstop",
   "+test=uplink",
   "+test=config",
   "+test=schedule",
   "+test=workload +seed=2",
   "+test=resetcycles +seed=3",
   "+test=domains +seed=4",
   "+test=randomreset +seed=5 +verilator+rand+reset+2"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/frieze_model.py",
 "macros": [
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "corr_array"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/frieze_corr/config.mk",
  "sdc": [
   "constraints/frieze_corr/func.sdc"
  ]
 },
 "goal": {
  "figure": "setup_slack_ns",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
