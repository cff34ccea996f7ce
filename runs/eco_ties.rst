Shared SRAM tie cells, runs 23 and 24
=====================================

The flat utilization of run 22 read 50.0% in ``scripts/check_floorplan.py``,
but the script left out the router's antenna diodes, which the plan counts
as standard cells like any other (only fill, decap and tap cells are left
out). With the 252 diodes of the top and the 119 of the array (2,020 um2)
the figure is 50.003%, over the 50% target:

====================================== ============ ============
figure, run 22                         without      with diodes
====================================== ============ ============
top cells                              649,274 um2  650,646 um2
array cells                            507,491 um2  508,139 um2
SRAMs                                  1,601,096    1,601,096
flat utilization (5,519,421 um2 core)  49.967%      50.003%
====================================== ============ ============

Sign-off's ``size`` figures in ``signoff.csv`` (650,646 and 508,139 um2)
already held the diodes. The script now counts them, and on run 22's
databases it fails::

  FAIL  utilization/flat: 50.00% (cells 0.651 + 0.508 mm2, SRAM 1.601 mm2, core 5.519 mm2), limit 50%

Cause
-----

The top held 2,403 tie cells (17,440 um2, 2.7% of its cell area), and
2,388 of them each drive one constant pin of an SRAM: the BIST inputs
(1,602 pins), the write masks held at all ones (704), the delay selects
(14), and the write inputs of the accumulators' read ports and the read
enables of their write ports (68). The floorplan's tie repair
(``repair_tie_fanout``) gives every load a tie cell of its own beside it.

Fix
---

A first ECO session, ``ties``, lets neighbouring pins of one SRAM that take
the same value share one tie cell: up to eight pins, the SDC's fanout
limit, within 40 um of the group's first pin. The other cells are removed,
and only the shared nets are routed again. The session times nothing, so
it reads no parasitics. A trial on run 22's route gave::

  [INFO FLW-0946] eco ties: 2388 constant SRAM pins, 380 tie cells now shared, 1994 removed
  [INFO FLW-0941] eco ties: 0 cells new, resized or moved, 380 nets to route

The router's first pass met 3,078 violations near the SRAM pins and ended
with none. Its repairs moved wires of three nets that the session had not
touched, and the antenna check after the one diode pass of the earlier ECO
found them over the limit, for example::

  Net: u_core/u_imaging/memory\[1\].u_gmatrix/net3971
      Layer: Metal3
        Cumulative area ratio:  389.73
        Required ratio:  200.00 (Cumulative area) (VIOLATED)

Every ECO session now places diodes and routes again until none is needed,
at most three times. In the trial the ties session took three passes, which
found 1, 3 and 1 violations, and ended with none.

Run 23
------

Run 23 is run 22's RTL and flow with the tie session, built from nothing
in a clean clone by ``make signoff SIGNOFF_FLAGS=--release``. The clone was
made at commit 7c81ba9 and moved to commit 19c6e9b during the top's global
route, which ran again; no input of the stages before the ECO differs
between the two. The route before the ECO is the same as
run 22's. The tie session gave the same figures as the trial, and the
flat utilization reads 49.75%::

  PASS  utilization/flat: 49.75% (cells 0.637 + 0.508 mm2, SRAM 1.601 mm2, core 5.519 mm2), limit 50%

Its sign-off (``--release``) failed on three items::

  FAIL  electrical   19 of 28 items passed, 457 s
          fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core/u_imaging/memory[4].u_gmatrix/u_macro/A_DIN[27] 1.059 ns (at most 0.5952), ...
  FAIL  routing      5 of 6 items passed, 574 s
  FAIL  record       18 of 19 items passed, 0 s
          fail cell_area_um2: 6.3661e+05, recorded as 6.5065e+05 (within 1.3e+04)
  SIGNOFF FAIL frieze_corr (not signed off): 27 passed; failed: routing, electrical, record; not applicable: lock, frozen, rebuilt, faults

``routing`` is the 'tool:' row of the bond pads, and ``record`` fails
because the cell area fell by 2.2%, as intended. The figures were recorded
again from run 23's database (``--only placement,slack --record``). drc,
lvs, antenna, timing in every mode and the own checks of the routed chip
passed: setup +0.307 ns at slow, hold +0.057 ns at fast, and 82.02 mW.

The slew miss is on bit 27 of the G-matrix write data. The electrical
session's ``repair_design`` puts a ``sg13g2_buf_8`` (``wire8955``) in the
channel above SRAM 5, which drives that bit down the column to SRAMs 5 and
4 and on to another buffer, in both runs at the same places. Run 22 routed
that net to 0.304 pF and 1,169 ohm in sign-off's slow extraction, run 23 to
0.440 pF and 2,012 ohm, past the SRAM pins that the tie nets now share.
The session reads its parasitics before it adds the buffer, so no session
saw the net as routed.

The electrical session now runs twice. The second reads the parasitics of
the first one's routed nets and buffers any SRAM input still over three
quarters of its limit. The sessions are numbered in their logs, reports
and buffer names.

Run 24
------

Run 24 is run 23 with the second electrical session (commit 581931e). It
was built by ``make signoff SIGNOFF_FLAGS=--release`` at commit 3ae3fc5 in
a clean clone whose build folder was a copy of run 23's, so every stage up
to the route was taken as built and the ECO, the final stage and the GDS
ran again. The second electrical session found three SRAM input nets over
three quarters of their limit::

  [INFO FLW-0944] eco electrical: 3 SRAM input nets, 6 buffers beside their pins, 1 drivers sized up
  [INFO FLW-0941] eco electrical: 14 cells new, resized or moved, 21 nets to route

Its sign-off is release 1.2 (``release.rst``): every check passes but the
``routing`` tool row, and the own checks of the routed chip pass.

========================================= =============== =============== ===============
figure (sign-off, slow unless named)      run 22          run 23          run 24
========================================= =============== =============== ===============
top cells (sign-off ``cell_area_um2``)    650,646 um2     636,608 um2     636,865 um2
placed cells of the top                   38,112          36,176          36,191
flat utilization, diodes counted          50.003%         49.75%          49.75%
functional setup                          +0.410 ns       +0.307 ns       +0.304 ns
hold, worst mode, fast                    +0.051 ns       +0.057 ns       +0.050 ns
SRAM input slew over the limit            0               2 pins          0
power, typical                            82.03 mW        82.02 mW        82.01 mW
wire length                               2.385 m         2.361 m         2.357 m
========================================= =============== =============== ===============

The functional setup path of run 24 is ``accumulating_bank`` into the
readout unit's ``write_data[27]``, 0.11 ns below run 22's tightest path,
and the flat timing is within a few picoseconds of run 22's
(``flat_timing.rst``). The later sessions did about the same work as in run 22:
the shift session gave two chain heads one more delay cell in both runs
(18 cells changed against 12), and the functional session changed 8 cells
against 9.
