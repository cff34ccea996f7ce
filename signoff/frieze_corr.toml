include = "signoff/frieze_corr.limits.toml"
design = "design.json"
patience = 4

# the routed database and its GDS; CI points at the placed database with -D database=...
[vars]
database = "build/frieze_corr/results/base/6_final.odb"
gds = "build/frieze_corr/results/base/6_final.gds"
array_gds = "build/corr_array/results/base/6_final.gds"
array_report = "build/signoff/corr_array/report.json"

[files]
synth = "build/frieze_corr/results/base/1_2_yosys.v"
odb = "$database"
gds = "$gds"

# the kit's extra rules take about nine hours on this die, so they run on their own (make drc-extra)
[decks]
extra_rules = false

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/frieze_corr/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frieze_corr/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/frieze_corr/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "corr_array"
lef = "build/corr_array/views/corr_array.lef"
gds = "$array_gds"
report = "$array_report"
lib = { slow = "build/corr_array/views/corr_array_slow.lib", typical = "build/corr_array/views/corr_array_typ.lib", fast = "build/corr_array/views/corr_array_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_core/u_array/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are replaced and stitched in the flow after synthesis, through the array's own scan ports; the array's scan inputs are read only while its scan enable is high, which the array's own equivalence run holds low"

[[allow]]
what = "latch"
names = ["scan_chain*_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# capture: the scan capture cycle, every register on core_clk at the test period
[[timing.clock]]
name = ["core_clk"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# the test protocol changes the inputs 20% to 25% of the period after the falling edge of core_clk,
# so that they hold across both capture edges; outputs are strobed as in shift
[[timing.port]]
name = ["*"]
modes = ["capture"]
input_pct = [20.0, 25.0]
output_pct = [0.0, 40.0]

# the receiver's port registers sit on a short tree of their own beside the pads, well ahead of the
# main rx_clk tree, so that the pad paths meet the 1.0 ns input hold with one delay cell on each I bit and none on Q
[[timing.offset]]
name = ["u_core/u_input/u_ddr_capture/in_phase[*", "u_core/u_input/u_ddr_capture/quadrature[*",
  "u_core/u_input/u_run_control/fe_ctrl[*"]
reason = "the rx_clk port registers are clocked apart, on a short capture tree from the rx_clk pad, for pin timing at the receiver pads"

# output pads: the board's 10 pF lies above the pads' own capacitance limit (2.1 pF on the 16 mA pad),
# inside their delay tables, which reach 15 pF
[[timing.macro_pin]]
name = ["u_pad_fe_ctrl_*/pad", "u_pad_scan_out_*/pad", "u_pad_dl_*/pad"]
reason = "the specification's 10 pF board load on every output lies inside the pad's delay tables (up to 15 pF) but above its own Liberty limit"

# clock-domain crossings of the functional mode
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_input.u_sample_fifo.write_gray", "u_core.u_input.u_sample_fifo.write_count[3]",
  "u_core.u_link.u_fifo.write_gray", "u_core.u_link.u_fifo.write_pointer[3]",
  "u_core.u_link.u_fifo.read_gray", "u_core.u_link.u_fifo.read_pointer[3]"]
reason = "Gray pointers of the sample FIFO (rx_clk to core_clk) and the uplink FIFO (both ways); synthesis merges each Gray MSB with the binary MSB, so those registers are named too"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link.u_config.load_request", "u_core.u_input.u_run_control.load_ack"]
reason = "configuration load request into rx_clk and its acknowledge back to core_clk, both held until seen"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset pad, released by a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.restart_busy"]
reason = "a commanded restart resets the rx_clk side through its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_input.u_sample_fifo.entry", "u_core.u_link.u_fifo.entries"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link.u_config.cfg_run", "u_core.u_link.u_config.cfg_int_length", "u_core.u_link.u_config.cfg_guard",
  "u_core.u_link.u_config.cfg_cal_period", "u_core.u_link.u_config.cfg_cal_state", "u_core.u_link.u_config.cfg_obs_state"]
reason = "shadow configuration, held still while a load is requested and taken by rx_clk only on the synchronized request"
