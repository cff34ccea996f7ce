Runs
====

Each row is one stage of a run of the flow at one level or both. Slack is at
the slow corner (``slow_1p08V_125C``, 5% derate, 250 ps setup uncertainty),
from the flow's own SDC (``constraints/LEVEL/flow.sdc``): with ideal clocks
and placement wire estimates up to placement, propagated clocks from the
tree on, global-route estimates at global route and extracted parasitics
once routed. Hold is the worst at either corner and is not repaired before
the clock tree. Overflow is from global route, a trial one for a placed
database. DRC is the router's count. Area is the cell area of the level (for
the top, without the array) and the flat utilization of the chip.

=== =========== ========= ========= ======= ========== ======== ===== ============================== ======================
run level       RTL       stage     WNS ns  TNS ns     hold ns  DRC   overflow                       area
=== =========== ========= ========= ======= ========== ======== ===== ============================== ======================
1   corr_array  a899f52   placed    +1.804  0          n/r      n/a   not run                        0.506 mm2, 62% of block
2   frieze_corr a899f52   placed    +0.181  0          n/r      n/a   not run                        59% (array at outline)
3   corr_array  working   placed    +1.949  0          n/r      n/a   not run                        0.447 mm2, 55% of block
4   frieze_corr working   placed    +0.136  0          -0.675   n/a   0 (GRT, 8.2% of capacity used) 0.539 mm2, flat 50.9%
5   corr_array  working   placed    +1.704  0          +0.087   n/a   0 (GRT, 16.8% used)            0.447 mm2, 55% of block
6   frieze_corr working   placed    +0.136  0          -0.675   n/a   0 (GRT, 8.2% used)             0.539 mm2, flat 50.9%
7   frieze_corr 81f7e0c   placed    0.000   0          -0.682   n/a   not run                        0.540 mm2, flat 46.9%
8   corr_array  671a10e   placed    +0.336  0          +0.047   n/a   not run                        0.454 mm2, 56% of block
8   corr_array  671a10e   cts       -0.044  -0.000     +0.080   n/a   not run                        0.505 mm2, 62% of block
8   corr_array  671a10e   grt       +0.094  0          +0.083   n/a   0 (23.1% used, Metal2 60.9%)   0.507 mm2, 62% of block
8   corr_array  671a10e   final     +0.518  0          +0.071   0     0                              0.507 mm2, 62% of block
9   frieze_corr 671a10e   placed    -0.585  n/r        -0.642   n/a   not run                        0.547 mm2, 54% (array at outline)
9   frieze_corr 671a10e   cts       -0.001  -0.000     +0.077   n/a   0 (8.6% used)                  0.600 mm2, 55% (array at outline)
10  frieze_corr 671a10e   placed    -0.328  n/r        -0.627   n/a   not run                        0.546 mm2, flat 48.1%
10  frieze_corr 671a10e   cts       -0.094  -0.094     +0.053   n/a   not run                        0.602 mm2, flat 49.1%
10  frieze_corr 671a10e   grt       -0.143  n/r        +0.065   n/a   0 (8.6% used, Metal2 18.3%)    0.620 mm2, flat 49.4%
10  frieze_corr 671a10e   final     -0.536  -0.536     +0.039   0     0                              0.620 mm2, flat 49.4%
11  corr_array  ce27e0e   placed    +0.267  0          +0.047   n/a   not run                        0.454 mm2, 56% of block
11  corr_array  ce27e0e   cts       +0.001  0          +0.080   n/a   not run                        0.506 mm2, 62% of block
11  corr_array  ce27e0e   grt       +0.004  0          +0.084   n/a   0 (23.0% used, Metal2 60.6%)   0.508 mm2, 62% of block
11  corr_array  ce27e0e   final     +1.922  0          +0.077   0     0                              0.508 mm2, 62% of block
12  frieze_corr ce27e0e   placed    +0.592  0          -0.620   n/a   not run                        0.547 mm2, flat 48.5%
12  frieze_corr ce27e0e   cts       +0.006  0          +0.080   n/a   not run                        0.611 mm2, flat 49.3%
12  frieze_corr ce27e0e   grt       -0.144  -0.000     +0.041   n/a   0 (8.9% used, Metal2 18.6%)    0.631 mm2, flat 49.6%
12  frieze_corr ce27e0e   final     -0.101  -0.101     +0.002   0     0                              0.632 mm2, flat 49.6%
13  frieze_corr ce27e0e   grt       n/a     n/a        n/a      n/a   stopped in repair (GRT-0232)   n/a
14  frieze_corr working   placed    +0.828  0          -0.610   n/a   not run                        0.548 mm2
14  frieze_corr working   cts       +0.152  0          +0.080   n/a   not run                        0.613 mm2
14  frieze_corr working   grt       -0.056  -0.000     +0.026   n/a   0 (8.9% used)                  0.632 mm2, flat 49.7%
14  frieze_corr working   final     -0.980  -1.923     -0.016   0     0                              0.632 mm2, flat 49.7%
16  frieze_corr a1dc53c   placed    +0.873  0          -0.624   n/a   not run                        0.548 mm2
16  frieze_corr a1dc53c   cts       +0.125  0          +0.119   n/a   not run                        0.615 mm2
16  frieze_corr a1dc53c   grt       -0.079  -0.000     +0.009   n/a   0 (9.0% used)                  0.650 mm2
16  frieze_corr a1dc53c   final     +0.208  0          +0.025   0     0                              0.651 mm2, flat 50.0%
18  frieze_corr a1dc53c   placed    +0.867  0          -0.617   n/a   not run                        0.548 mm2
18  frieze_corr a1dc53c   cts       +0.115  0          +0.112   n/a   not run                        0.615 mm2
18  frieze_corr a1dc53c   grt       +0.040  0          -0.076   n/a   0 (9.1% used)                  0.650 mm2
18  frieze_corr a1dc53c   final     -0.453  -5.832     +0.052   0     0                              0.652 mm2, flat 50.01%
19  frieze_corr 52b4397   placed    +0.092  0          -0.593   n/a   not run                        0.546 mm2
19  frieze_corr 52b4397   cts       +0.158  0          +0.120   n/a   not run                        0.608 mm2
19  frieze_corr 52b4397   grt       -0.094  -0.000     +0.037   n/a   0 (GRT, 9.1% used)             0.640 mm2
19  frieze_corr 52b4397   final     -0.294  -0.376     +0.039   0     0                              0.648 mm2, flat 49.9%
20  frieze_corr 52b4397   grt       -0.094  -0.000     +0.037   n/a   0 (GRT, 9.1% used)             0.640 mm2
20  frieze_corr 52b4397   final     -0.355  -0.459     +0.035   0     0                              0.649 mm2, flat 49.9%
21  frieze_corr 52b4397   final     +0.410  0          -0.120   0     0                              0.651 mm2, flat 50.0%
22  frieze_corr 52b4397   final     +0.410  0          +0.051   0     0                              0.651 mm2, flat 50.0%
23  frieze_corr 52b4397   final     +0.307  0          +0.057   0     0                              0.637 mm2, flat 49.75%
24  frieze_corr 52b4397   final     +0.304  0          +0.050   0     0                              0.637 mm2, flat 49.75%
25  corr_array  d437317   final     +1.922  0          +0.077   0     0                              0.508 mm2, 62% of block
25  frieze_corr d437317   placed    +0.021  0          -0.626   n/a   not run                        0.572 mm2
25  frieze_corr d437317   cts       +0.108  0          +0.120   n/a   not run                        0.630 mm2
25  frieze_corr d437317   grt       -0.409  n/r        +0.119   n/a   0 (GRT, 9.09% used)            0.655 mm2
25  frieze_corr d437317   final     +0.396  0          +0.060   0     0                              0.643 mm2, flat 49.87%
26  corr_array  d437317   final     +1.922  0          +0.077   0     0                              0.508 mm2, 62% of block
26  frieze_corr d437317   placed    +0.021  0          -0.626   n/a   not run                        0.572 mm2
26  frieze_corr d437317   cts       +0.105  0          +0.120   n/a   not run                        0.630 mm2
26  frieze_corr d437317   grt       -0.450  n/r        -0.014   n/a   0 (GRT)                        0.654 mm2
26  frieze_corr d437317   final     +0.491  0          +0.072   0     0                              0.642 mm2, flat 49.84%
=== =========== ========= ========= ======= ========== ======== ===== ============================== ======================

"working" is the RTL of the working tree after 9bb01f0, with the array and
unit edits that followed it. Run 5 differs from run 3 only in the array's
placement density. Hold in runs 4 and 6 is the Metal2 data inputs of the
G-matrix SRAMs (about 0.7 ns of SRAM hold time against ideal clocks), left to
hold repair after the clock tree. The summary of runs 1 to 3 read hold from
the first path group only, so it is not recorded (n/r); run 6 repeated run 4
on the same inputs with the corrected summary and gave the same database.

Run 7 has the core widened to 2,660 um (``floorplan_check.rst``). Its worst
setup path (imaging ``product_index`` to a lane's coefficient operand) ends
at exactly 0.000 ns because placement repair stops at zero slack.

Run 8 is the array with its scan chains stitched, through the clock tree,
routing and filler. Its final row is read at each corner alone from the
extracted parasitics (``flow/common/corner_timing.tcl``): slow setup +0.518 ns
and hold +0.254 ns, fast setup +3.094 ns and hold +0.071 ns, 0 antenna
violations. The worst setup path at both corners is the scan enable into a
clock gate, which the functional mode holds still. The array's views are
written from this database.

Run 9 is the top on the array views of run 5 (placed, ideal clock), to judge
the tree and the flow's constraints before the routed views exist. Its
placed row times the scan ports at the functional period. Its tree row has
the scan port budgets counted from the mean clock arrival, and its hold is
read with the fast Liberty alone, since the flow's two-corner session reports
up to -1.69 ns into the downlink registers that one corner does not
(``top_clock_tree.rst``). Global route was stopped in its repair.

Run 10 is the top on the views of the routed array (run 8), with the tree
hook that places the ``rx_clk`` and ``ul_clk`` muxes beside their pads and
delays the forwarded clock. Its tree row is read one corner at a time; the
worst setup path is ``sample_path_clear`` into the readout unit's read
counter, and the downlink outputs meet their budget. Its global-route row is
the flow's two-corner summary on global-route estimates, after hold repair
on the ``rx_sample`` inputs (-1.28 ns before it) and 94 antenna diodes. Its
final row is read one corner at a time from the extracted parasitics: the
one setup miss is the imaging ``product_index`` path, and with the
functional mode's SDC the downlink registers miss hold by 0.395 ns at the
fast corner, which the flow SDC's exception hid (``top_clock_tree.rst``).

Run 11 is the array with a buffer on each scan output and the one
over-wide tree buffer split. Its final row is the sign-off run's (slow
setup, fast hold, extracted at 1.12 and 0.88 times the rules'
capacitance); the flow's own final estimate was +0.21 ns lower. Run 12 is
the top with the imaging coefficient stage (``imaging_pipeline.rst``), and
its final row is sign-off's functional mode: one path, the sample-path
clear into an accumulator SRAM's enable, misses by 0.101 ns, since sign-off
reads 12% more capacitance than the flow repairs against
(``top_signoff_first.rst``). Run 13 added the slow corner's downlink hold
pass and stopped in global route. Run 14 has the clear registered in the
readout unit, a setup margin of 0.15 ns, larger slew and capacitance
margins, levels balanced in the tree and congestion allowed in the
incremental route. Its final row is sign-off's: the G-matrix write decision
into every SRAM's enable misses by 0.98 ns behind a hold delay cell, which
the next run removes by registering the decision (``top_signoff_first.rst``).

Runs 15 and 17 were stopped at their clock trees to take later fixes, and
the array's rebuild that run 17 started was stopped too, so the array stays
run 11's signed-off block. Run 16 is the first top whose functional mode
meets setup and hold at sign-off (+0.208 ns setup at slow, +0.025 ns hold at
fast), with the G-matrix write decision registered and hold repaired in the
test modes, at the test ports' timing from the registers' mean clock
arrival. Sign-off's port budgets count from the pad edge, so run 18 went
back to pad timing; its capture-mode hold pass then filled the ``rx_sample``
inputs with delay cells against a capture clock 5 ns behind the pad, and
functional setup into the FIFO's Q entries missed by 0.453 ns
(``top_run18.rst``). Run 18 is the last routed top of this RTL, streamed to
GDS with seal ring and fill.

Run 19 is the first top with the receiver capture beside the pads (RTL
52b4397): 16 cells on the pad paths against 363, every hold and both test
modes met, flat utilization 49.9%, and functional setup missed by 0.294 ns
on two imaging paths. Its sign-off found SRAM input slews and six register
clock pins over their limits. Run 20 redid the tree with the capture
protocol timed from the falling edge and added the ECO's electrical session:
the clock pins and port skew now pass, but setup on the same imaging paths
reads -0.355 ns, and 24 SRAM data inputs still exceed their slew limit
(``receiver_capture.rst``). The final rows of runs 19 and 20 are sign-off's
(its ``timing`` group only, on the routed databases; drc and lvs were not
run on them).

Runs 20, 21 and 22 take the RTL of run 19 (52b4397). Their flow and ECO
stage are those of commits db278fe (run 20), 078e6bd (run 21) and 62c5b16
(run 22).

Runs 21 and 22 keep run 20's route and change only the ECO stage, whose
sessions now read sign-off's own parasitics, one SPEF a corner
(``eco_parasitics.rst``). Run 21 met functional setup (+0.410 ns) and
every electrical limit, and missed one shift hold path at the fast corner
by 0.120 ns. Run 22 closed it with one more delay cell at that chain head.
Its full sign-off passes every check but the ``routing`` tool row, and its
rows are sign-off's, drc and lvs included. The hold column of the final rows
of runs 19 to 22 is sign-off's worst over all modes and corners. For runs
21 and 22 that is the shift mode at the fast corner, and their functional
hold is +0.073 ns and +0.074 ns. The final rows of runs 12 to 18 give the
functional mode, and the test-mode hold misses of runs 14 (-0.532 ns) and
18 (-2.49 ns) are in their records.

Runs 23 and 24 keep run 22's route and add an ECO session ahead of the
others, in which neighbouring constant SRAM pins share their tie cells
(``eco_ties.rst``). The flat utilization now counts the router's antenna
diodes as the plan does. With them run 22 reads 50.003%, and the figures
of the earlier rows leave them out. Run 23 freed 1,994 tie cells and reads
49.75%, but a repair buffer's net that its electrical session routed took
bit 27 of the G-matrix write data to 1.059 ns of slew at SRAMs 4 and 5,
against 0.595 ns. Run 24 runs the electrical session twice, and its
sign-off (release 1.2) passes every check but the ``routing`` tool row.

Run 25 is the RTL of commit d437317, in which a configuration load
completes at once and the counter width is set in one package
(``config_load.rst``), laid out from nothing on a new machine with the flow
of run 24. The array came out byte for byte as run 11 (its row repeats run
11's sign-off). The top's placed, tree and global-route rows are from the
flow's SDC, whose worst paths there are scan paths that sign-off's modes
time at 40 ns or not at all, and its final row is sign-off's. Sign-off
passes every check but the ``routing`` tool row (``top_run25.rst``).

Run 26 is run 25's RTL laid out again with the core ring's lines 5 um
apart for the kit's TM2.bR (``topmetal2.rst``) and the ECO's slow clock
pins buffered by group. The array again came out byte for byte as run 11,
and the top's placed row is run 25's. Sign-off passes every check but the
``routing`` tool row (``top_run26.rst``).

Release 1.0 (``release.rst``) rebuilt both levels from a clean clone to
the same databases byte for byte and ran ``make signoff`` with
``--release`` on commit c39a10d: the array passes, and the top fails only
that ``routing`` item. On a new machine, ``make gds`` rebuilt both levels
from nothing to run 22's databases again, byte for byte
(``release.rst``, "Rebuild on a new machine"). Release 1.1, on commit
63d85c8 and the same databases, gave the same verdicts. Sign-off's drc with
the kit's extra rules, which a release of this die leaves out, then passed
on its GDS in ``make drc-extra``, and later on run 24's GDS of release
1.2. On a second new machine,
``make signoff`` rebuilt both levels from an empty cache folder to run
22's databases once more and gave the same verdicts (``release.rst``,
"Rebuild on a second new machine").

Records: ``top_run26.rst`` and ``topmetal2.rst`` (run 26),
``top_run25.rst`` and ``config_load.rst`` (run 25),
``release.rst`` (releases 1.0 to 1.2, extra DRC rules),
``eco_ties.rst`` (runs 23 and 24),
``eco_parasitics.rst`` (runs 21 and 22), ``receiver_capture.rst`` (runs 19
and 20), ``placement_first.rst`` (runs 1 to 4), ``placement_density.rst``
(run 5), ``floorplan_check.rst`` (run 7), ``array_route.rst`` (run 8),
``top_clock_tree.rst`` (runs 9 and 10), ``imaging_pipeline.rst`` (runs 10
and 12), ``top_signoff_first.rst`` (runs 12 and 14), ``top_run18.rst``
(runs 16 and 18), ``rtl_freeze.rst``, ``scan_shift.rst``,
``flat_timing.rst``, ``gds.rst``, ``antenna_strict.rst``,
``array_testbench.rst`` (the array's own testbench, sign-off of run 11
again), ``ci_time.rst`` (times of the CI checks in fresh clones and of some
landings).

The placed pictures are of runs 5 and 7 (``corr_array_placed.png``,
``frieze_corr_placed.png``). ``frieze_corr_routed.png`` shows run 26, and
``corr_array_routed.png`` shows the array of run 11.
