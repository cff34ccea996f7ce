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
(run 11, rebuilt byte for byte in run 12) gives SIGNOFF PASS, drc and lvs on
its GDS included. The routed top (run 20) now captures each receiver bit in
one register beside its pad on a short clock tree of its own, meets hold in
every mode and corner, both test modes, clock slew and port skew, flat
timing at both corners and every own check. It misses functional setup by
0.355 ns on two imaging paths and the slew limit of 24 SRAM data inputs
(`runs/receiver_capture.rst`). A full sign-off run of run 20 passes drc on
its GDS with seal ring and fill; lvs and levels wait for the array's record:
the array's own sign-off on its newly streamed GDS passes every check, drc
and lvs included, except ``record``, because the bench's sample latency
moved from 3.31 to 4.22 rx cycles, and its ``--record`` run is not done
yet. Every open item is in `signoff/pending`. CI
(`.ci/run` in a fresh clone) passed in 890 s on commit 491ee90.

## Targets

Slow corner (1.08 V, 125 C, 5% OCV, sign-off's extraction at 1.12 times
the rules' capacitance) unless named otherwise. "Sign-off" is a
`signoff run` on the named run's database. Run 20 is the RTL of commit
52b4397 with the flow of commit db278fe.

| target | specification | measured | where | commit |
|---|---|---|---|---|
| core clock, corr_array | 8.68 ns, setup uncertainty 250 ps | +1.922 ns setup, +0.077 ns hold (fast); SIGNOFF PASS | run 11, `runs/signoff.csv` | a1dc53c |
| core clock, chip (functional mode) | 8.68 ns; hold at slow and fast | setup -0.355 ns (`select_index[0]` to `chosen[102]`, 2 endpoints); hold +0.073 ns (fast) | run 20, sign-off | db278fe |
| flat timing across both levels | slow and fast | slow setup +0.248 ns, hold +0.212; fast setup +1.259, hold +0.049 (the flow's nominal extraction) | `runs/flat_timing_slow.rpt`, `runs/flat_timing_fast.rpt`, run 20 | db278fe |
| test modes (shift, capture) | 40 ns; shift ports at 40%, capture ports by the test protocol | shift setup +2.99 ns, capture +10.41 ns; hold +0.035 ns (fast) | run 20, sign-off | db278fe |
| port budgets and skew | rx 1.0/5.5 ns, uplink 1.5/15 ns, downlink 7/1 ns into 10 pF, fe_ctrl 13 ns | met in every mode; the 35 receiver port registers are listed as clocked apart for pin timing | run 20, sign-off `sdc`, `clocks` | db278fe |
| receiver pad paths | no hold delay cell (plan) | 16 delay cells, one on each I bit for the pad's slow fall arc (run 18: 363) | `scripts/pad_path_cells.tcl`, run 20 | db278fe |
| clock slew | 150 ps at typical | 134 ps | run 20, sign-off `clocks` | db278fe |
| electrical | Liberty's and the SDC's limits | 24 SRAM data inputs over 0.595 ns (up to 2.78 ns), two buffers at 330 fF against 300 fF | run 20, sign-off `electrical` | db278fe |
| sample latency | at most 5 rx cycles, equal for all elements | 4.22 rx cycles, RTL and routed netlist | bench `test=snapshot`, sign-off gatesim, run 20 | db278fe |
| readout latency | at most 8 core cycles | 7, RTL and routed netlist | bench `test=workload`, sign-off gatesim, run 20 | db278fe |
| readout time | at most 300 core cycles | 295 | bench `test=workload` | e789203 |
| image time | 8,192 core cycles | 8,192 | bench `test=workload` | e789203 |
| utilization | 50%, flat | 49.9% (cells 0.648 + 0.507 mm2, SRAM 1.601 mm2, core 5.519 mm2) | `scripts/check_floorplan.py`, run 20 | db278fe |
| outline | die 3,380 by 2,800 um | 9.464 mm2 | sign-off, run 20 | db278fe |
| cells | about 31,000 (limits 34,000 top) | 29,470 top and 19,708 array at synthesis | sign-off `size` | db278fe |
| static IR drop | 3% per rail (2% top, 1% array) | array 0.04%; top 0.38%, fed from the six supply pad pairs | sign-off `ir`, run 20 | db278fe |
| power | typical corner, workload activity | 63.4 mW (array by its Liberty view, an estimate) | sign-off `power`, run 20 | db278fe |
| layers | signals Metal1 to TopMetal1, TopMetal2 power only | no routed signal wire above TopMetal1 (top) or Metal5 (array) | `scripts/signal_layers.py`, run 20 | db278fe |
| scan | four chains, full scan, clock gating | four chains of 2,373 to 2,375 cycles through the array, shifted on the routed netlists | `scripts/scan_shift.sh`, run 20 | db278fe |
| four-state reset | no control output unknown after reset | pass on the routed netlists | `scripts/four_state.sh`, run 20 | db278fe |
| bench | every reset alone, in traffic, at its minimum length | 12 runs pass on the RTL, including three reset runs (`doc/verification.rst`) | sign-off `bench` | e789203 |
| mutants | sign-off's bars (85%) | top 83.3% (25 of 30) on the current RTL; array pass | sign-off `mutants`, CI | db278fe |
| coverage | sign-off's bars | pass (top and array) on run 18's RTL; not rerun since | sign-off `coverage` | a1dc53c |
| GDS | seal ring and fill | run 20's GDS with seal ring and fill: drc passes (main rules and density); lvs of the top passes except the array's own item, which needs the array's GDS signed off again | sign-off `drc`, `lvs`, run 20 | 427d9b5 |

## Closed and open

Closed: the specification (`doc/interface.rst`) and plan (`doc/plan.rst`),
the design review table (`doc/design_review.rst`, with the review of run 18
and of the receiver change), the verification map
(`doc/verification.rst`), the test protocol and integration notes
(`doc/integration.rst`), the pad list and bond diagram (`doc/pads.rst`,
whose pin numbering must be checked against the previous correlator's
pinout), a bit-exact reference model (`model/`), RTL of both levels, the
chip testbench with the reset tests, constraints for the func, shift and
capture modes, the flow of both levels to GDS with pad ring, macro and pad
register placement by query, power grids, scan chains, the hand-built
receiver capture tree, hold repair at each corner alone, a scripted ECO
stage on the routed top, seal ring and fill, `corr_array` signed off, the
hand-off views (`make views`) and the bus plan (`doc/bus_plan.rst`).

Open, each in `signoff/pending` with its figure and cause:

- functional setup, -0.355 ns on two imaging paths at sign-off, where the
  ECO's nominal extraction saw +0.31 ns;
- electrical, 24 SRAM data inputs of the G-matrix pair 4 and 5 over their
  slew limit, whose long nets the ECO's buffers beside the pins did not
  shorten;
- `routing`, a 'tool:' row: the check counts the 48 signal ports on the bond
  pads' TopMetal2 as signal wiring, and `scripts/signal_layers.py` stands
  in;
- mutants: the draw on the RTL with the new receiver capture catches 25 of
  30 (83.3% against 85%); the survivors, among them resets of registers
  that live data always overwrite, need better tests;
- the top's figures are not recorded, since it is not signed off.

Not done: the array's sign-off on its newly streamed GDS (for the top's
lvs and levels), the kit's extra DRC rules on the top, and release 1.0 from a clean checkout
(`make signoff` with `signoff run --release`). The views give only a
typical SPEF, since the kit's extraction rules hold one model.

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
| `make views` | hand-off views of both levels in `build/views/`: GDS, LEF, Liberty at each corner, netlist, SPEF, SDC by mode (`doc/integration.rst`, "Views") |
| `make bond` | pad table and bond diagram in `doc/` from the routed top |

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
