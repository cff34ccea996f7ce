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

**Status: not signed off.** The chip of the current RTL (commit d437317)
and flow (commit 251d235) is run 26. Its core ring's lines lie 5 um apart,
as the kit's TM2.bR asks of TopMetal2 lines over 5 um wide
(`runs/topmetal2.rst`), and its ECO buffers slow clock pins by group
(`runs/top_run26.rst`). `corr_array` is signed off: run 26 rebuilt it
byte for byte as run 11, and its sign-off gives SIGNOFF PASS, drc and lvs
on its GDS included. The routed top of run 26 passes every sign-off check
but one, and every own check of the routed chip, among them the kit's
TM2.bR on its GDS (`frieze_corr:drc:rule/TM2.bR`, no marker;
`runs/top_run26.rst`).
The open item is sign-off's `routing` check, which counts the 48 signal
ports as signal wiring above TopMetal1, because their pins are the kit's
bond pads on TopMetal2. That is a fault of the check, listed as a 'tool:'
row in `signoff/pending`. `scripts/signal_layers.py` stands in for it and
finds no routed signal wire above TopMetal1. Only SIGNOFF PASS is signed
off, so the chip is not signed off while that row stands.

The ECO stage (`flow/frieze_corr/eco.tcl`) is part of `make` and ran on
run 26 as committed, so no script or patch of an earlier ECO is set aside.

Releases (`runs/release.rst`):

| release | commit | result |
|---|---|---|
| 1.0 | c39a10d | `make signoff SIGNOFF_FLAGS=--release` in a clean clone: SIGNOFF PASS for `corr_array`; for the top every check but `routing`, every own check passing |
| 1.1 | 63d85c8 | the same verdicts on the same databases, with a fault of the testbench's model fixed (a snapshot sent across a restart), which the coverage check found in a release sign-off of commit 222fbc2, after `make gds` had rebuilt both levels byte for byte on a new machine |
| after 1.1 | 63d85c8 | sign-off's drc with the kit's extra rules, which a release of this die leaves out, passes on release 1.1's GDS (`make drc-extra`, 9 h), where the array is a black box, and on the array's own GDS of release 1.1 (862 rules, 27 min) |
| rebuild | d634728 | `make signoff SIGNOFF_FLAGS=--release` from an empty build folder: databases byte-identical to run 22, GDS equal in content, the same timing, power, size and bench figures as 1.1, and the same verdicts except `lock`, which had nothing to compare in the clone's folder (5 h 27 min) |
| rebuild | 263e615 | `make signoff SIGNOFF_FLAGS=--record` on a second new machine from an empty cache folder: databases byte-identical to run 22, `corr_array` SIGNOFF PASS, the top open on `routing` alone, every own check passing, `runs/signoff.csv` rewritten (2 h 46 min) |
| (run 23) | 19c6e9b | the ECO's new tie session, built from nothing in a clean clone with `--release`: sign-off failed `electrical` on two SRAM pins besides `routing` and `record` (`runs/eco_ties.rst`) |
| 1.2 | 3ae3fc5 | run 24 (a second electrical session): `corr_array` SIGNOFF PASS; for the top every check but `routing`, every own check passing, flat utilization 49.75% with the antenna diodes counted; the ECO, final stage, top GDS and sign-offs ran in a clean clone on run 23's build folder (1 h 56 min) |
| after 1.2 | 8d00efd, 27f9369, 19e52ba | sign-off's drc with the kit's extra rules passes on release 1.2's GDS of run 24 (`make drc-extra`, 3 h 12 min with 8 threads on an idle machine), where the array is a black box, and on the array's own GDS of 1.2 (862 rules, 425 s); the `routing` check, tried twenty-seven times on run 24's database from 18:41 UTC on 25 December to 06:56 UTC on 26 December (the last from 19e52ba; each try's commit is in `runs/release.rst`), counts the same 48 bond-pad ports |
| (run 25) | d437317 | the RTL with the configuration load and counter width mended, built from nothing on a new machine by `make gds` (2 h 33 min; the array byte for byte as run 11), then sign-off with `--record`: `corr_array` SIGNOFF PASS, the top SIGNOFF OPEN on `routing` alone (the same 48 bond-pad ports), every own check passing (`runs/top_run25.rst`) |
| (run 26) | b7c0865, 251d235 | the core ring's lines 5 um apart (TM2.bR) and the ECO's clock pins buffered by group, built from nothing on a new machine by `make gds` (1 h 58 min, then 49 min for the ECO change), then sign-off with `--record`: `corr_array` SIGNOFF PASS, the top SIGNOFF OPEN on `routing` alone, every own check passing, TM2.bR met on the GDS (`runs/top_run26.rst`) |

CI runs `make check` (`.ci/run`). It runs sign-off's lock, design, bench,
coverage and mutants of both levels (the array's coverage and mutants run
the array testbench as well) beside the flow through placement, early
sign-off of both levels, the floorplan check, a trace of the scan chains
as stitched in the placed levels (`scripts/scan_chains.sh`), the placed
supply grid against the kit's TM2.bR (`make check-grid-topmetal2`), the
four-state check and the chip testbench at w = 8 (`make check-width`). A
fresh clone of commit b4a115b with an empty HOME passed in 368 s with
nothing else running, one of commit d437317 in 601 s beside a layout
run on 8 threads, one of commit 251d235 in 487 s beside the antenna
deck on 4 threads, and one of commit 4a88a80 in 397 s with nothing else
running. Earlier fresh clones and the
landings' own reports, from 374 to 1,061 s since the flow's metrics
reports were left out of CI and up to 1,455 s before, are in
`runs/ci_time.rst`.

## Targets

Slow corner (1.08 V, 125 C, 5% OCV, sign-off's extraction at 1.12 times
the rules' capacitance) unless named otherwise. "Sign-off" is a
`signoff run` on the named run's database. Run 26 is the RTL of commit
d437317 and the flow of commit 251d235, and its sign-off ran on that
commit's tree with `--record` (`runs/top_run26.rst`). The bench figures are from the chip
bench of the same commit, run by sign-off on the RTL and on run 26's
netlists. The array is run 11 (commit ce27e0e), rebuilt byte for byte.

| target | specification | measured | where | commit |
|---|---|---|---|---|
| core clock, corr_array | 8.68 ns, setup uncertainty 250 ps | +1.922 ns setup, +0.077 ns hold (fast); SIGNOFF PASS | run 11, sign-off of run 26 | ce27e0e, 251d235 |
| core clock, chip (functional mode) | 8.68 ns; hold at slow and fast | setup +0.491 ns (the link's `cfg_cal_period[0]` to `run_control`'s `guard_count[15]`); hold +0.072 ns (fast) | run 26, sign-off | 251d235 |
| flat timing across both levels | slow and fast | slow setup +0.700 ns, hold +0.235; fast setup +1.261, hold +0.054 (the flow's nominal extraction) | `runs/flat_timing_slow.rpt`, `runs/flat_timing_fast.rpt`, run 26 | 251d235 |
| test modes (shift, capture) | 40 ns; shift ports at 40%, capture ports by the test protocol | shift setup +4.08 ns, capture +10.38 ns (+10.14 at fast); hold +0.072 ns (fast, both modes) | run 26, sign-off | 251d235 |
| port budgets and skew | rx 1.0/5.5 ns, uplink 1.5/15 ns, downlink 7/1 ns into 10 pF, fe_ctrl 13 ns | met in every mode; port skew at most 0.983 ns; the 35 receiver port registers are listed as clocked apart for pin timing | run 26, sign-off `sdc`, `clocks` | 251d235 |
| receiver pad paths | one hold delay cell on each I bit, none on Q (plan, "Receiver capture clocking") | not as planned: 22 cells, one on each I bit and one on each Q bit of 10 to 15, which the ECO's functional hold repair added (run 24: 16) | `scripts/pad_path_cells.tcl`, run 26 | 251d235 |
| clock slew | 150 ps at typical | 113 ps | run 26, sign-off `clocks` | 251d235 |
| electrical | Liberty's and the SDC's limits | pass at every corner and mode | run 26, sign-off `electrical` | 251d235 |
| sample latency | at most 5 rx cycles, equal for all elements | 4.24 rx cycles (snapshot run); 4.00 to 4.33 over all 78 snapshots as read on run 24 (`doc/bus_plan.rst`); every bench run passes on the RTL and on run 26's routed netlist | bench `test=snapshot`, sign-off `gatesim`, run 26 | 251d235 |
| readout latency | at most 8 core cycles | 7, RTL and routed netlist | bench `test=workload`, sign-off gatesim, run 26 | 251d235 |
| readout time | at most 300 core cycles | 295 | bench `test=workload` | d437317 |
| image time | 8,192 core cycles | 8,192 | bench `test=workload` | d437317 |
| utilization | 50%, flat, every standard cell but fill and decap | 49.84% (cells 0.642 + 0.508 mm2 with the antenna diodes, SRAM 1.601 mm2, core 5.519 mm2); sign-off, which counts the array at its outline, 55.9% | `scripts/check_floorplan.py`, sign-off `placement`, run 26 | 251d235 |
| outline | die 3,380 by 2,800 um | 9.464 mm2 | sign-off, run 26 | 251d235 |
| cells | about 31,000 (sign-off's planned sizes 34,000 top and 28,000 array, at most 1.5 times each) | 29,651 top and 19,708 array at synthesis; 27,621 logic cells at the top | sign-off `size`, run 26 | 251d235 |
| static IR drop | 3% per rail (2% top, 1% array) | array 0.04%; top 0.55%, fed from the six supply pad pairs | sign-off `ir`, run 26 | 251d235 |
| power | typical corner, workload activity | 82.4 mW, of which the array 18.6 mW by its own run (its Liberty view, an estimate) | sign-off `power`, run 26 | 251d235 |
| layers | signals Metal1 to TopMetal1, TopMetal2 power only | no routed signal wire above TopMetal1 (top) or Metal5 (array); sign-off's `routing` counts the bond pads (tool row) | `scripts/signal_layers.py`, run 26 | 251d235 |
| scan | four chains, full scan, clock gating | four chains of 2,389 to 2,390 cycles through the array, shifted on the routed netlists; membership and balance also traced on the placed levels in CI | `scripts/scan_shift.sh`, run 26; `scripts/scan_chains.sh` | 251d235 |
| four-state reset | no control output unknown after reset | pass on the routed netlists | `scripts/four_state.sh`, run 26 | 251d235 |
| bench | every reset alone, in traffic, at its minimum length | 12 runs pass on the RTL (`doc/verification.rst`), and on the synthesized and routed netlists from three random starts and from all ones; `workload` and `config` also pass at w = 8 | sign-off `bench`, `gatesim`, run 26; `make check-width` | 251d235 |
| mutants | sign-off's bars (85% of 30, 70% of 20 in control) | top 26 of 30 (86.7%) and 16 of 20; array 28 of 30 and 18 of 20 by the chip testbench, 29 and 19 with the array testbench (`runs/array_testbench.rst`) | sign-off `mutants`, run 26 | 251d235 |
| coverage | sign-off's bars | pass (top and array) | sign-off `coverage`, run 26 | 251d235 |
| GDS | seal ring and fill, no DRC or LVS error | drc (main rules) and lvs pass at both levels, and the density rules over the whole chip at the top; TM2.bR, which the kit's deck does not measure between two wide lines, passes on the top's GDS by the project's check; the kit's extra rules were last run on run 24's GDS, with the array as a black box (863 rules, no counted marker), and on the array's own GDS (862 rules), and not on run 26's | sign-off `drc`, `lvs`, run 26; `make drc-topmetal2`, run 26 (`runs/topmetal2.rst`); `make drc-extra` on release 1.2 (`runs/release.rst`, "Later checks of run 24") | 251d235 |
| antennas | the kit's rules | sign-off `antenna` passes; the stricter deck finds 14 gates at cumulative ratios of 200.3 to 218.4, within its allowance of 220 (run 24: 12 gates, 200.2 to 204.4) | sign-off `antenna`, run 26; `make antenna-strict` on run 26's GDS (`runs/antenna_strict.rst`) | 251d235 |

## Closed and open

Closed: the specification (`doc/interface.rst`) and plan (`doc/plan.rst`),
the design review table (`doc/design_review.rst`), the verification map
(`doc/verification.rst`, with the surviving mutants and why no run sees
them), the test protocol and integration notes (`doc/integration.rst`),
the pad list and bond diagram (`doc/pads.rst`, whose pin numbering must be
checked against the previous correlator's pinout), a bit-exact reference
model (`model/`), RTL of both levels, the chip testbench with the reset
tests, an array testbench (clears in every cycle of a readout), constraints for the func, shift and capture modes, the flow of both
levels to GDS with pad ring, macro and pad register placement by query,
power grids, scan chains, the receiver capture tree built by script, a
scripted ECO stage on the routed top that shares the SRAMs' tie cells and
repairs on sign-off's own parasitics, seal
ring and fill, `corr_array` signed off, every figure of the top's sign-off,
the hand-off views (`make views`) and the bus plan (`doc/bus_plan.rst`).
Runs 25 and 26 lay out the two RTL mends: a configuration load now
completes its handshake at once, so every write reaches the first
integration boundary that the interface allows, and the counter width is
set once for both levels, with synthesis failing when the array's views
differ (`runs/config_load.rst`). Run 26 meets the kit's TM2.bR: the core
ring's 10 um lines on TopMetal2 lay 4 um apart along the whole core, and
now lie 5 um apart. The kit's deck gives no marker between two wide lines
side by side, so `scripts/topmetal2_rules.py` measures the rule, on the
placed supply grid in CI and on the final GDS in `make signoff`; on run
26's GDS it finds no marker (`runs/topmetal2.rst`).

Open, in `signoff/pending`: the `routing` check's count of the bond pads,
a 'tool:' row for which `scripts/signal_layers.py` stands in. Nothing else
is pending in sign-off. The package pin numbering of `doc/pads.rst` is
still to be checked against the previous correlator's pinout, and the
other points that integration must know are listed in
`doc/integration.rst` ("Open items").

Not as planned in runs 25 and 26: the Q registers of `rx_sample` bits 10
to 15 each have a hold delay cell, which the ECO's functional session
added at the slow corner, where the plan derives none on a Q bit. On run
25 the capture tree reached the Q register of bit 14 0.23 ns later than
that of bit 3, and without its cell bit 14 would have missed hold by about
0.01 ns (`runs/top_run25.rst`). In run 26 the same six registers also take
their clock through three buffers that the ECO's electrical session put
beside them, and that trace was not repeated. Every port budget and hold
passes (`runs/top_run26.rst`). The kit's extra DRC rules were not run on
the GDS of run 25 or 26.

Listed weaknesses, within their limits: the stricter antenna deck
(`make antenna-strict`) finds 14 gates on run 26's GDS at cumulative
ratios of 200.3 to 218.4 against the kit's 200, within the allowance of
220. The worst pair, at 218.4 on Metal2, is an input pin of accumulator
SRAM bank 0, as in run 25, and has 1.6 points to spare. The other SRAM
gates are pairs in G-matrix SRAMs 7 (204.4) and 2 (203.5) and four gates
at 200.5 in G-matrix SRAMs 0 and 1, and four gates are inside the array on
its trunk net (200.3 and 200.4), as in runs 24 and 25. No diode was added
beside the SRAM pins, and the nets of these SRAM gates were not traced to
their pins (`runs/antenna_strict.rst`). Sign-off's `antenna` passes.

Listed weakness of the kit's deck: its wide-line spacing rules on Metal1
to Metal5 (M1.e, M1.f, Mn.e, Mn.f) are written as TM2.bR is, so two wide
lines side by side on those layers give no marker there either, and no
check here measures them (`runs/topmetal2.rst`).

Closed in release 1.2: the flat utilization, which counts the router's
antenna diodes as the plan defines it, reads 49.75% after the ECO's new
tie session freed 1,994 tie cells. Run 22 read 50.003% with the diodes,
and the script had left them out (`runs/eco_ties.rst`).

Closed after release 1.2: sign-off's drc with the kit's extra rules, which
a release of a die this size leaves out, passes on release 1.2's GDS of
run 24 with 863 rules and no counted marker (`make drc-extra`, 3 h 12 min
with 8 threads and nothing else running). It treats the array as a black
box, and the array's own drc with the extra rules (862 rules) passed on its
GDS of release 1.2 in 425 s. The 875 `Pad.fR`
markers of the kit's bond pad against its I/O cell are noted by sign-off
and not counted (`runs/release.rst`, "Later checks of run 24").

## Use

The tools are those of this machine: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator 5, KLayout and Python 3 with pytest and KLayout's module, and the IHP
SG13G2 kit at `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make` | builds `corr_array` through routing and its GDS, writes its views, then the top and its GDS |
| `make gds` | streams both levels, the top with its seal ring and fill |
| `make check` | the test command of every landing (it places the top on views of the placed array, so run `make` afterwards): model tests, bench, coverage and mutants of both levels, the chip testbench at w = 8 (`make check-width`), the flow through placement (without the flow's metrics reports), early sign-off of both levels, macros and supplies of the placed levels, floorplan targets, scan chains of the placed levels, the supply grid's TopMetal2 against TM2.bR, four-state reset on the synthesized netlists |
| `make check-width` | the chip testbench's `workload` and `config` runs on the RTL at w = 8, in a copy of the sources with the settings package set to 8 (`scripts/bench_width.sh`) |
| `make signoff` | builds both levels, runs `signoff` on each and the own checks of the routed chip (scan shift, four-state reset, floorplan, flat timing, signal layers, TM2.bR on the GDS); `SIGNOFF_FLAGS=--release` for a release |
| `make drc-extra` | sign-off's drc with the kit's extra rules on the top's GDS |
| `make drc-topmetal2` | the kit's TM2.bR (5 um of TopMetal2 space beside a line wider than 5 um over a run of more than 50 um) on the top's GDS, by `scripts/topmetal2_rules.py`, which measures two wide lines side by side, as the kit's deck does not (`runs/topmetal2.rst`); `make check-grid-topmetal2` checks the placed top's supply grid the same way |
| `make antenna-strict` | the kit's antenna deck, changed at run time to count a layer's metal only until a diode is joined, on the top's GDS (nets across the array's edge, which sign-off's `antenna` reads from an abstract without antenna values), judged by `scripts/antenna_ratios.py` |
| `make pictures` | placed and routed layout pictures in `runs/` |
| `make views` | hand-off views of both levels in `build/views/`: GDS, LEF, Liberty at each corner, netlist, SPEF, SDC by mode (`doc/integration.rst`, "Views") |
| `make check-views` | the views, then a check that each level's Liberty views hold their own corner's delays |
| `make bond` | pad table and bond diagram in `doc/` from the routed top |

Results go to `build/`, which is best made a link to a cache folder. A
stage is redone when the content of its inputs changes (`flow/common/fingerprint.sh`).
The top's drc runs the kit's main rules. Its extra rules run on their own
(`make drc-extra`). Two of their groups run flat on one thread and take
about three hours on an idle machine, and up to nine beside other work.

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
| `tests/` | model tests, the array testbench, four-state and scan shift testbenches |
