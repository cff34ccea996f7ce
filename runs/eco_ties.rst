Shared SRAM tie cells, run 23
=============================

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
at most three times. In the trial the ties session took three passes (1, 3
and 1 diodes) and ended with no antenna violation.
