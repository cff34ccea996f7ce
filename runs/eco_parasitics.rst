ECO on sign-off's parasitics, runs 21 and 22
============================================

Run 20 left two classes open at sign-off: functional setup of -0.355 ns on
``select_index[0]`` to ``chosen[102]``, and 24 G-matrix SRAM data inputs
over their 0.595 ns slew limit, up to 2.78 ns, with two repair buffers at
330 fF against 300 fF. Both come from the ECO stage, not from the route
that it starts from.

Cause
-----

Each ECO session read one SPEF from the flow's own extraction and used it
for both corners. Sign-off extracts with its own via resistances and scales
capacitance by corner (419 pF of wire at slow against 374 pF at typical), so
the ECO saw the imaging path at +0.31 ns where sign-off saw -0.355 ns.

The electrical session's ``repair_design`` ran on that SPEF, which holds no
parasitics for the nets that the session had just changed, and fell back to
wire-load models::

  [WARNING EST-0027] no estimated parasitics. Using wire load models.
  [INFO RSZ-0038] Inserted 20 buffers in 24 nets.

With bare pin loads it put ``wire8914``, a ``sg13g2_buf_1``, in the channel of
the G-matrix pair 6 and 7 to drive about 950 um of wire across the SRAM
column, through the channel of pair 4 and 5 to pair 2 and 3. That net is
bit 48 of the write data, and its slew at the pins of SRAM 4 and 5 was
2.78 ns.

Fix
---

The Makefile now runs ``signoff run --only parasitics`` on the database
before each session (104 s), and ``flow/frieze_corr/eco.tcl`` reads its
SPEF for each corner with ``read_spef -corner``. On the run-20 route the
ECO's first report then read -0.368 ns of setup, as sign-off does. In the
electrical session each SRAM input over three quarters of its limit gets a
``sg13g2_buf_8`` beside the pins of each SRAM pair on its net, a smaller
buffer that drives such a net is sized to ``sg13g2_buf_8``, and
``repair_design`` then works on placement estimates instead of wire-load
models::

  [INFO FLW-0944] eco electrical: 29 SRAM input nets, 52 buffers beside their pins, 2 drivers sized up
  [INFO RSZ-0038] Inserted 35 buffers in 42 nets.
  [INFO FLW-0940] eco before, func slow: setup -1.019, hold 0.187
  [INFO RSZ-0051] Resized 11 instances: 11 up, 0 up match, 0 down, 0 VT

The new buffers lengthened some G-matrix address paths to -1.019 ns, which
the functional session repaired by sizing.

Run 21
------

Run 21 is this ECO on run 20's route (commit 078e6bd; the route and the
array are byte-identical to run 20's). Its full sign-off, on its GDS with
seal ring and fill and the array's recorded sign-off:

============================================= ============== ==============
figure (sign-off)                             run 20         run 21
============================================= ============== ==============
functional setup, slow                        -0.355 ns      +0.410 ns
functional hold, fast                         +0.073 ns      +0.073 ns
shift hold, fast                              +0.035 ns      -0.120 ns
SRAM input slew over the limit                24 pins        0
capacitance over the limit                    2 pins         0
clock slew, typical                           134 ps         134 ps
drc, lvs, levels                              drc only       pass
power, typical, workload                      63.4 mW        82.1 mW
============================================= ============== ==============

Run 20's power left out the array, whose sign-off was not found then; run
21's adds the array's 18.6 mW from its own recorded run. The verdict was
FAIL only on pending rows that now pass (electrical, lvs, levels, record),
the open mutant score, the ``routing`` tool row, and one shift hold miss::

  fail hold/shift/fast_1p32V_m40C: -0.12018 ns (at least 0), scan_in[1] to
  u_core/u_input/u_run_control/loaded_cal_period[5]$_DFF_PN0_/SCD

The shift session had put five delay cells on that path. Each new cell
splits the routed net from the pad into nets that have no parasitics in the
session, and the session took the path as fixed at +0.05 ns. A second
repair on sign-off's parasitics of the result fixed it with one more cell,
so the shift session now gives each chain head that is left under 0.25 ns
one more delay cell beside its pin. A margin of 0.25 ns on every shift
endpoint was not used because 5,337 endpoints lie under it at the fast
corner.

Run 22
------

Run 22 is the same ECO with that change (commit 62c5b16)::

  [INFO FLW-0945] eco shift: 2 chain heads given one more delay cell

Its sign-off (the bench of commit 62c5b16) passes every check but the
``routing`` tool row and the mutant score of that bench, which the bench of
commit 38431a8 raises to 26 of 30 (``doc/verification.rst``). The verdict
read FAIL only on the pending rows that it made obsolete::

  figures: ... setup_slack_ns=0.40963 hold_slack_ns=0.051362 timed_endpoints=35559
  PASS  drc          3 of 3 items passed, 2528 s
  FAIL  lvs          26 of 27 items passed, 2006 s
          fail pending/*: nothing fails under the pending row frieze_corr:lvs: remove the row

============================================= ============== ==============
figure (sign-off)                             run 21         run 22
============================================= ============== ==============
functional setup, slow                        +0.410 ns      +0.410 ns
worst hold, any mode and corner               -0.120 ns      +0.051 ns
shift hold, fast (``loaded_cal_period[5]``)   -0.120 ns      passes
electrical, drc, lvs, levels                  pass           pass
flat utilization (``check_floorplan.py``)     50.0%          50.0%
============================================= ============== ==============

The worst hold of run 22 is in capture mode at the fast corner, in the
uplink FIFO. The release 1.0 build (commit c39a10d, in a clean clone whose
top took the flow of commit 62c5b16) gave the same array, routed top and
ECO databases byte for byte (md5 of the
array bbee2d54, of the routed top bbc67204, of the ECO's result c8261033).

Unchecked here: the kit's extra DRC rules, which run on their own
(``make drc-extra``). They later passed on release 1.1's GDS, streamed from
these databases (``release.rst``, "Extra DRC rules, third run").
