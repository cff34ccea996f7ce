include = "signoff/corr_array.limits.toml"
design = "designs/corr_array.json"

# the routed database and its GDS; CI points at the placed database with -D database=...
[vars]
database = "build/corr_array/results/base/6_final.odb"
gds = "build/corr_array/results/base/6_final.gds"

[files]
synth = "build/corr_array/results/base/1_2_yosys.v"
odb = "$database"
gds = "$gds"

[[mode]]
name = "func"
sdc = ["constraints/corr_array/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_array/shift.sdc"]

# port budgets: registered on both sides of the boundary, 40% of the period outside
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 2.17]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.472]
output_ns = [0.0, 3.472]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are replaced and stitched in the flow after synthesis"

# the array alone, with clears swept over every cycle of a readout and resets in mid-traffic
[[extra_bench]]
top = "corr_array_tb"
files = ["tests/corr_array_tb.sv"]
plusargs = [
  "+test=counts +seed=1 +verilator+rand+reset+2",
  "+test=clear +seed=2 +verilator+rand+reset+2",
  "+test=reset +seed=3 +verilator+rand+reset+2",
  "+test=snapshot +seed=4 +verilator+rand+reset+2",
]

# the chip testbench that tests the array where it stands instantiates these
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# and the pad cells of the chip around it
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
