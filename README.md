# frieze-corr

frieze-corr is the correlator and imaging chip of a 16-receiver L-band
aperture-synthesis radiometer for small Earth-observation satellites. It
takes one-bit I and Q samples from 16 receivers at 38.4 MS/s, correlates
all 120 baselines in a hardened array of 288 correlators, accumulates and
calibrates the counts into a 256-value visibility vector, multiplies that
by the inverse G-matrix into a 64-pixel brightness-temperature image, and
sends both to the instrument computer. It is built in IHP SG13G2 at
115.2 MHz with 12 SRAM macros in a 68-pad ring.

<img src="runs/frieze_corr_routed.png" width="420" alt="frieze_corr routed: pad ring, corr_array on the west, accumulator and table SRAMs in the middle column, eight G-matrix SRAMs on the east">

**Status: not signed off.** `corr_array` is signed off: its routed block
(run 11) gives SIGNOFF PASS, drc and lvs on its GDS included. The routed top
(run 18) passes the netlist, crossing, bench, gate-level, electrical, power,
IR, drc and lvs checks, the last two on its GDS with seal ring and fill. It
misses functional setup by 0.453 ns on the receiver inputs
and is open on test-mode timing and on clock skew at the receiver's capture
registers, all from one cause, the clock path to those registers
(`runs/top_run18.rst`). Every open item is in `signoff/pending`. The RTL is frozen at
commit a1dc53c (`runs/rtl_freeze.rst`).

## Targets

Slow corner (1.08 V, 125 C, 5% OCV, sign-off's extraction at 1.12 times
the rules' capacitance) unless named otherwise. "Sign-off" is a
`signoff run` on the named run's database.

| target | specification | measured | where | commit |
|---|---|---|---|---|
| core clock, corr_array | 8.68 ns, setup uncertainty 250 ps | +1.922 ns setup, +0.077 ns hold (fast); SIGNOFF PASS | run 11, `runs/signoff.csv` | a1dc53c |
| core clock, chip (functional mode) | 8.68 ns; hold at slow and fast | setup -0.453 ns (`rx_sample` into the sample FIFO's Q entries, 31 endpoints); hold met at slow and fast (flat: +0.052 ns fast). Run 16, timed with the test ports from the registers' clock: setup +0.208, hold +0.025 | run 18, sign-off | a1dc53c |
| flat timing across both levels | slow and fast | slow setup -0.478 ns (`rx_sample` into the FIFO's Q entries), hold +0.240; fast setup +1.233, hold +0.052 | `runs/flat_timing_slow.rpt`, `runs/flat_timing_fast.rpt`, run 18 | a1dc53c |
| test modes (shift, capture) | 40 ns, ports at 40% | shift and capture: recovery -2.14 ns from `rst_n`, setup -1.40 ns into the falling-edge capture registers, hold -2.49 ns at one `scan_in` register | run 18, sign-off | a1dc53c |
| port budgets | rx 1.0/5.5 ns, uplink 1.5/15 ns, downlink 7/1 ns into 10 pF, fe_ctrl 13 ns | met in the functional mode except `rx_sample` into the Q entries (above) | run 18, sign-off | a1dc53c |
| sample latency | at most 5 rx cycles, equal for all elements | 3.31 rx cycles, RTL and routed netlist | bench `test=snapshot`, sign-off gatesim, run 18 | a1dc53c |
| readout latency | at most 8 core cycles | 7, RTL and routed netlist | bench `test=workload`, sign-off gatesim | a1dc53c |
| readout time | at most 300 core cycles | 295 | bench `test=workload` | a1dc53c |
| image time | 8,192 core cycles | 8,192 | bench `test=workload` | a1dc53c |
| utilization | 50%, flat | 50.01% routed (cells 0.652 + 0.507 mm2, SRAM 1.601 mm2, core 5.519 mm2) | `scripts/check_floorplan.py`, run 18 | a1dc53c |
| cells | about 31,000 (limits 34,000 top) | 29,474 top and 19,708 array at synthesis | sign-off `size` | a1dc53c |
| static IR drop | 3% per rail (2% top, 1% array) | array 0.04%; top 0.48% (VDD), 0.41% (VSS), fed from the six supply pad pairs | sign-off `ir` | a1dc53c |
| layers | signals Metal1 to TopMetal1, TopMetal2 power only | no routed signal wire above TopMetal1 (top) or Metal5 (array) | `scripts/signal_layers.py`, run 18 | a1dc53c |
| scan | four chains, full scan, clock gating | four chains of 2,358 to 2,360 cycles through the array, shifted on the routed netlists | `scripts/scan_shift.sh`, run 18 | a1dc53c |
| four-state reset | no control output unknown after reset | fails on the routed run 18: `scan_out[3]` unknown (its chain ends on an imaging register loaded from an SRAM); passed on run 12 | `scripts/four_state.sh` | a1dc53c |
| mutants | sign-off's bars | pass (top and array) | sign-off `mutants` | a1dc53c |
| coverage | 90% lines and branches | pass (top and array) | sign-off `coverage` | a1dc53c |
| GDS | seal ring and fill | streamed at both levels, seal ring and fill at the top; drc (main rules and density) and lvs pass at both levels, the array's extra rules too | sign-off `drc`, `lvs`, run 11 and run 18 | 003b790 |

## Closed and open

Closed: the specification (`doc/interface.rst`) and plan (`doc/plan.rst`),
the design review table (`doc/design_review.rst`), a bit-exact reference
model (`model/`), full-size RTL of both levels (frozen), the chip
testbench, constraints for the func, shift and capture modes, the flow of
both levels to GDS with pad ring, macro placement by query, power grids,
scan chains, clock trees, single-corner hold repair, routing and the top's
seal ring and fill, `corr_array` signed off, the scan shift simulation, flat
timing with clock arrivals and bus latencies, and the routed bus plan
(`doc/bus_plan.rst`).

Open, each in `signoff/pending` with its figure and cause: the receiver
inputs' timing and port skew (the `rx_clk` tree puts the capture registers
3.4 to 3.8 ns behind the pad, against 1.0 ns of input hold), reset recovery
and removal in the test modes, the four-state check on the routed netlists,
flat utilization 0.01 point over 50%, and the `routing`
check's count of the bond pads' TopMetal2 as signal wiring, which is a
fault of the check (`scripts/signal_layers.py` stands in).

## Use

The tools are those of this machine: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator 5, KLayout and Python 3 with pytest, and the IHP
SG13G2 kit at `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make` | builds `corr_array` through routing and its GDS, writes its views, then the top and its GDS |
| `make gds` | streams both levels, the top with its seal ring and fill |
| `make check` | the test command of every landing (it places the top on views of the placed array, so run `make` afterwards): model tests, bench and mutants, the flow through placement, early sign-off of both levels, macros and supplies of the placed levels, floorplan and scan targets |
| `make signoff` | builds both levels, runs `signoff` on each and the own checks of the routed chip (scan shift, four-state reset, floorplan, flat timing, signal layers) |
| `make pictures` | placed and routed layout pictures in `runs/` |

Results go to `build/`, which is best made a link to a cache folder. A
stage is redone when the content of its inputs changes (`flow/common/fingerprint.sh`).
The top's drc runs the kit's main rules; its extra rules run at the release,
as for any die over 10,000 cells (`signoff/frieze_corr.toml`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | chip testbench |
| `model/` | Python reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and hooks by level |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | run table, run records, pictures |
| `scripts/` | the project's own checks |
| `tests/` | model tests, four-state and scan shift testbenches |
