Run 26
======

Run 26 is the chip of the RTL of commit d437317 (as run 25) with two flow
changes: the core ring's two lines are 5 um apart on TopMetal1 and
TopMetal2, for the kit's TM2.bR (commit b7c0865, ``runs/topmetal2.rst``),
and the ECO's electrical session buffers the slow clock pins of a net by
group, each group beside its pins (commit 251d235). It ran as ``make gds``
with 8 threads on a machine whose cache folder was empty, from 06:13 to
08:11 UTC on 27 December (1 h 58 min for both levels), and its ECO, final
stage and GDS again after the ECO change, from 08:51 to 09:40 UTC, in a copy
of the checkout with a copy of the build folder, which then replaced the
build folder.

The array was built again from nothing and gave run 11's databases byte
for byte (final md5 bbee2d54). The top's placed database has run 25's
figures (setup +0.021 ns, hold -0.626 ns, 0.572 mm2): the ring lies outside
the core. Stage figures from the flow's own SDC, which leaves the scan
enable free and times the scan ports at the functional period:

=========== ================= ============== ================================== =============
stage       setup ns          hold ns        other                              cell area
=========== ================= ============== ================================== =============
synthesis   n/a               n/a            as run 25 (same RTL and scripts)   n/a
placed      +0.021            -0.626         not routed                         0.572 mm2
cts         +0.105            +0.120         after the tree's repair            0.630 mm2
grt         -0.450            -0.014 (fast)  overflow 0                         0.654 mm2
routed      n/a               n/a            0 DRC, 0 antenna nets, 52 diodes   n/a
final       -2.61 (flow SDC)  +0.061         after the ECO                      0.642 mm2
=========== ================= ============== ================================== =============

The routed database is md5 6bb07a02, the final one cd45721f and the top's
GDS 12b7bea5.

The ECO, each session on sign-off's own parasitics::

  [INFO FLW-0946] eco ties: 2388 constant SRAM pins, 380 tie cells now shared, 1994 removed
  [INFO FLW-0940] eco before, electrical slow: setup 0.489, hold 0.145
  [INFO FLW-0943] eco electrical: 10 clock pins on 4 nets, 7 buffers beside them
  [INFO FLW-0944] eco electrical: 30 SRAM input nets, 56 buffers beside their pins, 3 drivers sized up
  [INFO FLW-0943] eco electrical: 0 clock pins on 0 nets, 0 buffers beside them
  [INFO FLW-0944] eco electrical: 0 SRAM input nets, 0 buffers beside their pins, 0 drivers sized up
  [INFO FLW-0940] eco before, shift slow: setup 4.083, hold -2.063
  [INFO FLW-0945] eco shift: 0 chain heads given one more delay cell
  [INFO FLW-0941] eco capture: 0 cells new, resized or moved, 0 nets to route
  [INFO FLW-0940] eco before, func slow: setup 0.491, hold 0.008
  [INFO FLW-0941] eco func: 6 cells new, resized or moved, 12 nets to route

Clock pins by group
-------------------

The first layout of run 26, with the ECO as in run 25, failed sign-off's
``clocks`` check (sign-off with ``--record`` from 08:18 UTC, whose figures
the run below replaced)::

  FAIL  clocks       15 of 18 items passed, 439 s
          fail slew/func/typ_1p20V_25C: 156.47 ps (at most 150), scan_chain0_head_lockup_2/GATE_N; 1 of 4788 pins over

Capture leaf 2 drives the Q registers of ``rx_sample`` bits 10 to 15 (at x
= 361 um, y = 1,799 to 2,249 um) and the head lockup latch of chain 0, 635
um east of them. The electrical session gave the net's seven slow clock
pins one buffer at their centre, which still drove the long wire to the
latch; the second session found the same seven pins slow and put a second
buffer at the same place, in series. The session now groups a net's slow
pins by place, at most 8 within 100 um of a group's first pin, with a
buffer for each group: four buffers on that net (three on the Q registers,
one beside the latch), and the second session finds no slow clock pin.
The session's other three nets have one slow pin each, and one buffer
each, as before.

Sign-off
--------

``signoff run signoff/frieze_corr.toml --record`` on run 26 (8 threads,
its last check done at 1,903 s), after the array's sign-off on this machine (SIGNOFF PASS, its
figures recorded again, unchanged), gave::

  PASS  clocks       18 of 18 items passed, 318 s
  OPEN  routing      5 of 6 items passed, 655 s
          fail top_layer: 48 nets above TopMetal1: core_clk on TopMetal2 at 1645.000 2695.000 um, ...
  PASS  lvs          26 of 26 items passed, 1756 s
  PASS  drc          3 of 3 items passed, 1903 s
  SIGNOFF OPEN frieze_corr (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

The one open item is the ``routing`` tool row of ``signoff/pending``, the
same 48 bond-pad ports as on runs 22 to 25. Figures against run 25:

=============================== ============ ============
figure                          run 25       run 26
=============================== ============ ============
setup, functional, slow         +0.396 ns    +0.491 ns
hold, worst mode and corner     +0.060 ns    +0.072 ns
hold, functional, fast          +0.066 ns    +0.072 ns
shift setup, slow               +4.09 ns     +4.08 ns
capture setup, slow             +10.37 ns    +10.38 ns
port skew, worst                0.994 ns     0.983 ns
clock slew, typical             142 ps       113 ps
static IR drop, VDD             0.55%        0.55%
power, typical, workload        82.55 mW     82.44 mW
cell area (top)                 643,139 um2  641,757 um2
wire length                     2.350 m      2.349 m
synth_cells                     29,651       29,651
flat utilization                49.87%       49.84%
scan chain lengths (cycles)     2,389-2,390  2,389-2,390
flat timing, slow setup/hold    +0.715/+0.207 +0.700/+0.235
flat timing, fast setup/hold    +1.257/+0.047 +1.261/+0.054
=============================== ============ ============

The worst functional setup path is now from the link's configuration
register ``cfg_cal_period[0]`` to ``run_control``'s ``guard_count[15]``.
``make -k check-routed drc-topmetal2`` then passed every own check of the
routed chip: scan shift through the four chains, four-state reset,
floorplan and flat utilization, flat timing with clock arrivals and bus
latencies, view corners, signal layers, and TM2.bR on the GDS (no marker).
The sign-off and those checks took 2,111 s together.

``scripts/pad_path_cells.tcl`` counts 22 cells between the 16 ``rx_sample``
pads and their 32 registers, as in run 25: one delay cell on each I bit,
and on bits 10 to 15 one on the Q register too.
