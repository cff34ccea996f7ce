Run 25
======

Run 25 is the chip of commit d437317: the configuration load that completes
at once, with its 62 new registers on the ``rx_clk`` side, and the counter
width set in the settings package (``runs/config_load.rst``). The flow is
that of run 24, unchanged. It ran as ``make gds`` with 8 threads on a new
machine whose cache folder was empty, from 15:29 to 18:02 UTC on 26
December (2 h 33 min for both levels).

The array was built again from nothing and gave run 11's databases byte
for byte (final md5 bbee2d54), so its views, its GDS and its sign-off are
those of run 11. The top was laid out from synthesis, with the ECO's six
sessions on the routed database as in run 24. Stage figures are from the
flow's own SDC, which leaves the scan enable free and times the scan ports
at the functional period, so its worst paths are scan paths that sign-off's
modes time at 40 ns or not at all:

=========== ================= ============== ================================== =============
stage       setup ns          hold ns        other                              cell area
=========== ================= ============== ================================== =============
synthesis   n/a               n/a            29,684 cells (run 24: 29,470)      n/a
placed      +0.021            -0.626         not routed                         0.572 mm2
cts         +0.108            +0.120         after the tree's repair            0.630 mm2
grt         -0.409            +0.119         overflow 0, 9.09% of capacity used 0.655 mm2
routed      n/a               n/a            0 DRC, 0 antenna nets, 65 diodes   n/a
final       -3.29 (flow SDC)  +0.043         after the ECO                      0.643 mm2
=========== ================= ============== ================================== =============

The final row's setup path is ``scan_in[1]`` through the hold delay cells
of a chain head in ``run_control``, timed at 8.68 ns with a 1 ns input
delay. Shift mode times it at 40 ns. The grt row's worst endpoints are the
scan-enable pins of ``rx_clk`` registers in the input unit, which the flow
SDC times from ``scan_en`` as a crossing into ``rx_clk``. Sign-off's
functional mode holds ``scan_en`` at 0.

The ECO, each session on sign-off's own parasitics::

  [INFO FLW-0946] eco ties: 2388 constant SRAM pins, 380 tie cells now shared, 1994 removed
  [INFO FLW-0940] eco before, electrical fast: setup 1.261, hold -0.037
  [INFO FLW-0944] eco electrical: 24 SRAM input nets, 45 buffers beside their pins, 3 drivers sized up
  [INFO FLW-0944] eco electrical: 1 SRAM input nets, 2 buffers beside their pins, 0 drivers sized up
  [INFO FLW-0940] eco before, shift slow: setup 4.087, hold -2.569
  [INFO FLW-0945] eco shift: 1 chain heads given one more delay cell
  [INFO FLW-0941] eco capture: 0 cells new, resized or moved, 0 nets to route
  [INFO FLW-0940] eco before, func slow: setup 0.396, hold -0.017
  [INFO FLW-0941] eco func: 6 cells new, resized or moved, 12 nets to route

The routed database is md5 21477ad2 and the final one, after the ECO,
1ff3bd1a.

Sign-off
--------

``signoff run`` with ``--record`` on run 25, the array first (888 s) and
then the top (2,934 s, 8 threads), gave::

  SIGNOFF PASS corr_array: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
  OPEN  routing      5 of 6 items passed, 916 s
          fail top_layer: 48 nets above TopMetal1: core_clk on TopMetal2 at 1645.000 2695.000 um, ...
  SIGNOFF OPEN frieze_corr (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

The one open item is the ``routing`` tool row of ``signoff/pending``, the
same 48 bond-pad ports as on run 24. Figures against run 24:

=============================== ============ ============
figure                          run 24       run 25
=============================== ============ ============
setup, functional, slow         +0.304 ns    +0.396 ns
hold, worst mode and corner     +0.050 ns    +0.060 ns
hold, functional, fast          +0.080 ns    +0.066 ns
shift setup, slow               +3.01 ns     +4.09 ns
capture setup, slow             +10.41 ns    +10.37 ns
port skew (shift, against 1.2)  0.946 ns     0.994 ns
clock slew, typical             134 ps       142 ps
static IR drop, VDD             0.49%        0.55%
power, typical, workload        82.01 mW     82.55 mW
cell area (top)                 636,865 um2  643,139 um2
wire length                     2.357 m      2.350 m
synth_cells                     29,470       29,651
flat utilization                49.75%       49.87%
scan chain lengths (cycles)     2,373-2,375  2,389-2,390
=============================== ============ ============

The worst functional setup path is now in the downlink framer
(``byte_index[0]`` to ``byte_next[3]``). ``make -k check-routed`` passed
every own check of the routed chip in 316 s: scan shift through the four
chains, four-state reset, floorplan and flat utilization, flat timing with
clock arrivals and bus latencies, view corners and signal layers.

Receiver pad paths
------------------

``scripts/pad_path_cells.tcl`` counts 22 cells between the 16
``rx_sample`` pads and their 32 registers, against 16 in run 24. Each I
bit has its one delay cell, as the plan derives, and on bits 0 to 9 the Q
register shares it. On bits 10 to 15 the Q register has a delay cell of its
own, which the ECO's functional session added::

  [INFO FLW-0940] eco before, func slow: setup 0.396, hold -0.017
  [INFO RSZ-0046] Found 6 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 6 hold buffers.

An OpenSTA run on the final database with sign-off's slow SPEF and the
functional SDC, clocks propagated, shows the cause. The capture tree's
leaf 2 reaches ``quadrature[14]`` at 1.50 ns, against 1.27 ns from leaf 0
at ``quadrature[3]``, while both pads deliver their rising bit at 1.32 ns.
The new cell (0.54 ns) leaves ``quadrature[14]`` 0.53 ns of hold slack, so
without it that register would miss hold by about 0.01 ns, as the
session's summary read. Every port budget and hold passes in every mode
with the cells. The plan's "none on Q" is not met in this run. Moving
those registers nearer leaf 2, or giving leaf 2 less wire, would need a
new layout run, which was not made.

The stricter antenna deck (``make antenna-strict``) passes on run 25's
GDS, with 14 gates from 200.3 to 218.4 against its allowance of 220
(``antenna_strict.rst``, "Run 25"). The kit's extra DRC rules were not run
on it.
