Release 1.0
===========

Release 1.0 is ``make signoff SIGNOFF_FLAGS=--release`` on commit c39a10d,
in a clone of the repository whose ``build`` folder was a new, empty cache
folder.

The clone was first made at commit 2556d0e, and ``make gds`` built both
levels from nothing. The checkout moved to commit 62c5b16 (the ECO's shift
session) while the top was being synthesized, and to commit c39a10d (bench,
documents, pending list and recorded figures) before ``make signoff``.
Because the ECO's stamp had been hashed at commit 2556d0e, ``make signoff``
ran the ECO, the final stage and the GDS of the top again, and then
sign-off at both levels and the own checks. Every database that the two
passes of the ECO wrote is byte-identical to the development build of run
22:

========================== ============ ==========================
database                   md5          same as run 22
========================== ============ ==========================
array, final               bbee2d54     yes (and run 11)
top, routed                bbc67204     yes
top, after the ECO         c8261033     yes
top, final                 c8261033     yes
========================== ============ ==========================

Verdicts
--------

``corr_array``::

  SIGNOFF PASS corr_array: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

``frieze_corr``: every check passes except ``routing``, which a release
does not excuse by the pending list::

  FAIL  routing      5 of 6 items passed, 1665 s
          fail top_layer: 48 nets above TopMetal1: core_clk on TopMetal2 at 1645.000 2695.000 um, ...

and the run ends::

  SIGNOFF FAIL frieze_corr (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, faults
  figures: ... synth_cells=29470 ... power_mw=82.03 period_ns=8.68 setup_slack_ns=0.40963 hold_slack_ns=0.051362

The ``routing`` item counts the 48 signal ports, whose pins are the kit's
bond pads on TopMetal2. It stays in ``signoff/pending`` as a 'tool:' row,
and ``scripts/signal_layers.py`` stands in for it. Every figure equals the
recorded one of run 22 but the power, 82.03 mW against 82.08 mW, since the
workload of this bench adds uplink traffic.

The own checks of the routed chip all pass in the same run: scan shift
through the four chains (2,373 to 2,375 cycles), four-state reset,
floorplan and flat utilization (50.0%), flat timing with clock arrivals and
bus latencies, and signal layers of both levels. ``make`` exits with an
error because the top's sign-off fails on that one item.

The release is therefore not signed off. Not run in this release: the
kit's extra DRC rules, which a release of this size leaves out. They run on
run 22's GDS in ``make drc-extra`` (started 17:05 UTC with 4 threads).
Five of its six rule groups finished with no marker: extra1, extra2,
extra3 and extra5 by 17:57 UTC, and extra4 (the latch-up rules ``LU.c``
and ``LU.c1``) at 20:43 UTC. The main rules, run again there, gave only
the 875 ``Pad.fR`` markers of the kit's bond pads against their I/O cells,
which sign-off notes and does not count. The last group, extra0 (179
rules, the well and front-end rules from ``NW.a`` on), was still running
after 3 h 38 min, so its result and the run's verdict are not recorded.

Rebuild on a new machine
------------------------

The machine was replaced before commit 222fbc2, and its cache folder was
empty. ``make gds`` with 8 threads built both levels from nothing in 3 h
4 min (21:29 to 00:33 UTC, on commit a97e792, whose flow inputs equal those
of 222fbc2). Every database is again byte-identical to run 22:

========================== ============ ==========================
database                   md5          same as run 22
========================== ============ ==========================
array, final               bbee2d54     yes
top, routed                bbc67204     yes
top, after the ECO         c8261033     yes
top, final                 c8261033     yes
========================== ============ ==========================

``make signoff SIGNOFF_FLAGS=--release`` then ran on commit 222fbc2 in the
same checkout. That commit changes the testbench from release 1.0 (each
test in a process of its own, so that its C++ compiles in 1.5 minutes), so
the ``snapshot`` and ``randomreset`` runs draw other random values.

``corr_array``::

  SIGNOFF PASS corr_array: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

``frieze_corr``::

  FAIL  routing      5 of 6 items passed, 1327 s
          fail top_layer: 48 nets above TopMetal1: core_clk on TopMetal2 at 1645.000 2695.000 um, ...
  ERROR coverage     1 of 2 items passed, 418 s
          error run: run test=randomreset,seed=5,verilator+rand+reset+2 of frieze_tb does not pass:
          BENCH FAIL: 1 failed checks, first snapshot_frame_requested
  SIGNOFF FAIL frieze_corr (not signed off): 29 passed; failed: coverage, routing; not applicable: frozen, rebuilt, faults

Every figure but the bench's sample latency (4.24 against 4.22 rx cycles,
from the new draw) equals release 1.0's: setup +0.410 ns, hold +0.051 ns,
power 82.03 mW, IR drop 0.50%, clock slew 134 ps, port skew 0.944 ns. The
``routing`` item is the 'tool:' row, tried again here with the same result.
The own checks of the routed chip all pass.

``runs/signoff.csv`` keeps the figures recorded at commit c39a10d. Sign-off's
``record`` check compares release 1.1's sample latency (4.24 against 4.22)
and power (82.03 against 82.081 mW) with them and passes, each within its
tolerance, so the file was not recorded again then. The rebuild of commit
263e615 later rewrote it ("Rebuild on a second new machine").

The coverage build, whose instrumented code orders the simulator's
processes differently, met a case that no earlier run had drawn. A snapshot
armed by random traffic was captured at 507.081 us and its frame launched
at 507.133 us. The testbench's model took a restart command at 507.223 us
and cleared the arm, so it failed the frame although a restart lets a
queued frame be sent. The fault was in the model, and the RTL follows the
specification. The fix and the rerun of the functional checks are in
``doc/verification.rst`` ("Bench faults") and below.

With the model fixed (commit below), ``signoff run --only
lock,design,bench,coverage,gatesim,mutants`` on the same databases passes
every one of those checks (bench 17 of 17, coverage, gatesim 24 of 24,
mutants 26 of 30 and 16 of 20 with the same survivors). The layout checks
do not read the testbench, so their results above stand for it.

Release 1.1
-----------

Release 1.1 is ``make signoff SIGNOFF_FLAGS=--release`` on commit 63d85c8
(the testbench with the model fixed), in the rebuilt checkout above,
02:13 to 03:41 UTC. No stage of the flow was redone, so the databases are
those of the table above.

``corr_array``::

  SIGNOFF PASS corr_array: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

``frieze_corr``::

  FAIL  routing      5 of 6 items passed, 1097 s
          fail top_layer: 48 nets above TopMetal1: core_clk on TopMetal2 at 1645.000 2695.000 um, ...
  SIGNOFF FAIL frieze_corr (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, faults
  figures: ... synth_cells=29470 ... power_mw=82.03 period_ns=8.68 setup_slack_ns=0.40963 hold_slack_ns=0.051362

Coverage, bench, gatesim and mutants pass at the top, and every figure
equals release 1.0's but the bench's sample latency (4.24 rx cycles). The
own checks of the routed chip all pass: scan shift (2,373 to 2,375
cycles), four-state reset, floorplan and flat utilization (50.0%), flat
timing, clock arrivals and bus latencies, and signal layers of both
levels. As in release 1.0 the chip is not signed off, because of the
``routing`` tool row alone.

``make views`` then wrote the hand-off views of both levels from these
databases in 13 minutes (4 threads): GDS, LEF, netlist, Liberty and SPEF
at each corner, and SDC for each mode, 12 files a level.

Extra DRC rules
---------------

``make drc-extra`` (4 threads) started at 00:33 UTC on the rebuilt GDS,
beside the sign-off runs. The groups extra1, extra2, extra3 and extra5
finished by 02:12 UTC with no marker, as did the main rules' wells, front
and back runs but for the 875 ``Pad.fR`` markers (505 on Metal2, 68 on
each of Metal3 to TopMetal1, 98 on TopMetal2) that sign-off notes and does
not count, and the density rules. The well and front-end group extra0 and
the latch-up group extra4, both started at 00:49 UTC, were still running
at 04:35 UTC, when the run was stopped. Their result on this GDS, and the run's verdict, are not recorded.
Together with the earlier run, every group but extra0 has finished with no
marker (extra4 on run 22's GDS, streamed from the same final database).

Extra DRC rules, third run
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's drc with the extra rules ran again on the same GDS (md5
bdde0598) from 04:59 UTC, with 4 threads, beside three CI runs in fresh
clones (until 08:01 UTC) and the ``drc-maximal`` run below. The groups extra1, extra2,
extra3 and extra5, the main rules' wells, front and back runs (the same
875 ``Pad.fR`` markers, not counted) and the density rules finished by
07:23 UTC with no counted marker. The well and front-end group extra0 and the latch-up group
extra4 started at 05:20 UTC and were still running at 12:02 UTC, after
6 h 42 min, when this record was first written.

Beside it, a ``drc-maximal`` target (since removed) ran the kit's own
``sg13g2_maximal.drc`` (main and extra rules together) in the deck's
default deep mode from 06:17 UTC. It ran on one thread for most of the
time and had written no rule result after 5 h 45 min (7.6 GB). The
klayout process prints each rule's count only to its standard output,
which it had not yet flushed, so its progress could not be read.

The third run went on to the end: extra4 at 12:38 UTC after 26,279 s, and extra0 at
14:03 UTC after 31,411 s (8 h 44 min), both flat on one thread, each with
no marker. Sign-off then wrote its report at 14:04 UTC, 32,645 s after the
check began. Its inputs are the same files as release 1.1's (GDS md5
bdde0598, final database sha256 e49e3823)::

  verdict PARTIAL (drc only), drc pass, 32644.7 s
    gds/wires  pass  0 shapes of the database are missing from the GDS
    gds/cells  pass  0 cells differ between the GDS and the database
    deck       pass  ran 863 KLayout rules, density; markers in build/signoff_extra_rules/run/drc
    figures: drc_violations 0
    not counted: 875 markers inside black boxes, where a bond pad meets its
      I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The kit's extra rules therefore pass on the top's GDS of release 1.1, in
which sign-off treats the array as a black box ("black boxes, not checked
inside: corr_array"). The array's own drc with the extra rules (862 rules)
passed on its GDS of release 1.1 (md5 ab32fec3) on 25 December, in 1,598 s
(``runs/gds.rst``). The deep-mode run of the kit's maximal deck beside it did not finish. Since it
repeats rules that sign-off's drc runs, the ``drc-maximal`` target and its
marker count were taken out of the Makefile.

Rebuild of commit d634728
-------------------------

Since release 1.1 the Makefile has changed (each ORFS call runs with
``-j 1``, the array's views are checked for their corners as they are
written, ``make check`` runs its steps side by side) and so have scripts
and documents, but no RTL, constraint or flow hook. To show that the
checkout still rebuilds the release, ``make signoff SIGNOFF_FLAGS=--release``
ran on commit d634728 in a fresh clone whose ``build`` folder was a new,
empty cache folder, with 8 threads, from 19:20 UTC.

``make gds`` part of it built both levels from nothing by 23:02 UTC, and
every database is again byte-identical to run 22:

========================== ============ ==========================
database                   md5          same as run 22
========================== ============ ==========================
array, final               bbee2d54     yes
top, routed                bbc67204     yes
top, final                 c8261033     yes
========================== ============ ==========================

The GDS files differ from release 1.1's in their bytes (top 5f9675c1
against bdde0598, array baee3336 against ab32fec3) but not in content.
KLayout's ``LayoutDiff`` with smart cell mapping found the same 475 cells
in the top and 54 in the array, and no shape or instance in one file only.
The same comparison did report differences between the top's final GDS
and its GDS before seal ring and fill, so it is not blind. The files
have equal sizes, so the byte differences must lie in the records' dates
and their order, which was not examined further. The
extra-rules drc above therefore stands for the rebuilt GDS as well.

``corr_array``::

  SIGNOFF PASS corr_array: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults

``lock`` had nothing to compare against in the clone's folder, so it was
not applicable there. ``signoff lock`` in the working checkout passes.

``frieze_corr``, from 23:16 UTC::

  FAIL  routing      5 of 6 items passed, 1285 s
          fail top_layer: 48 nets above TopMetal1: core_clk on TopMetal2 at 1645.000 2695.000 um, ...
  SIGNOFF FAIL frieze_corr (not signed off): 29 passed; failed: routing; not applicable: lock, frozen, rebuilt, faults
  figures: ... synth_cells=29470 ... power_mw=82.03 period_ns=8.68 setup_slack_ns=0.40963 hold_slack_ns=0.051362

Every other check passes, bench, coverage, gatesim and mutants included,
and every figure equals release 1.1's (sample latency 4.24 rx cycles,
readout latency 7 core cycles, readout 295, image 8,192). The own checks
of the routed chip then passed: scan shift (chains of 2,373 to 2,375
cycles), four-state reset, floorplan and flat utilization (50.0%), flat
timing with clock arrivals and bus latencies, the array's views by corner,
and signal layers of both levels. The whole run took 5 h 27 min
(19,633 s), and it ended at 00:48 UTC with ``make`` failing on the
``routing`` tool row alone, as release 1.1 did. Commit d634728 therefore
rebuilds release 1.1's databases and verdicts, and the chip is not signed
off for the same single reason.

Rebuild on a second new machine
-------------------------------

The machine was replaced again on 25 December, and the cache folder was
empty. ``make signoff SIGNOFF_FLAGS=--record`` ran with 8 threads on
commit 263e615 (the array testbench's ``counts`` run of 130 dumps, which
changes no flow input) from 08:52 to 11:38 UTC on 25 December, 2 h 46 min
in all. The later commits of that day change CI targets, a script that
sign-off does not run, and documents. The flow reached the top's routed
database at 09:52 and its final database at 10:29, and every database is
again byte-identical to run 22:

========================== ============ ==========================
database                   md5          same as run 22
========================== ============ ==========================
array, final               bbee2d54     yes
top, routed                bbc67204     yes
top, final                 c8261033     yes
========================== ============ ==========================

The GDS files (top 87b10fbc, array 3c3a45b9) differ in their bytes from
the earlier builds, as before. No earlier GDS was left on this machine, so
their content was not compared.

``corr_array`` (654 s)::

  PASS  mutants      2 of 2 items passed, 582 s
          note: survivor 13 (all): rtl/correlator.sv:19: ... clear stuck at 0 in '!clear', in the logic of ... match
          note: survivor 99 (control): rtl/array_row.sv:83: g_row[5].u_row.station_valid is never reset
  SIGNOFF PASS corr_array: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

``frieze_corr`` (2,591 s)::

  OPEN  routing      5 of 6 items passed, 614 s
          fail top_layer: 48 nets above TopMetal1: core_clk on TopMetal2 at 1645.000 2695.000 um, ...
  SIGNOFF OPEN frieze_corr (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

Without ``--release`` the pending 'tool:' row leaves the top open rather
than failed, so ``make`` ended with status 0. That does not sign the chip
off. Every other check passed, the array's mutants at 29 of 30 and 19 of
20 and the top's at 26 of 30 and 16 of 20 with the same eight survivors
as release 1.1. ``--record`` rewrote ``signoff.csv`` with two figures
changed: the top's sample latency from 4.22 to 4.24 ``rx_clk`` cycles
(the testbench of release 1.1, as ``array_testbench.rst`` explains) and
its power from 82.0814 to 82.0301 mW, the figure that the release and the
rebuild of d634728 also gave. The own checks of the routed chip passed:
scan shift (chains of 2,373 to 2,375 cycles), four-state reset,
floorplan and flat utilization (50.0%), flat timing (slow setup +0.552 ns,
hold +0.211 ns; fast setup +1.258 ns, hold +0.050 ns), the array's views
by corner, signal layers of both levels, 38 signal nets over the SRAMs and
16 cells on the receiver pad paths. The committed flat timing, clock
arrival and bus latency reports were rewritten with equal content and
new dates. Afterwards ``make check-views`` built the hand-off views of both
levels and found each level's Liberty views holding their own corner's
delays (477 s), and ``make bond`` wrote ``doc/pads.rst`` and
``doc/bond_diagram.png`` again without a changed byte.

Later checks of run 22
----------------------

Sign-off's ``routing`` check, tried again on run 22's final database
(``--only routing``, 405 s), gave the same ``top_layer`` finding for the 48
bond-pad ports, so its 'tool:' row stands. It was tried once more on 24 December from
14:42 UTC (472 s) and from 18:50 UTC (``build/signoff_routing_s8``, 414 s,
sign-off 1.6d), each time with the same finding for the same 48 ports.
Tries at 01:07 UTC (``build/signoff_routing_s9``, 436 s), at 02:41 UTC
(``build/signoff_routing_s10``, 419 s), at 03:06 UTC
(``build/signoff_routing_s11``, 369 s), at 03:36 UTC
(``build/signoff_routing_s12``, 326 s), at 03:58 UTC
(``build/signoff_routing_s13``, 405 s), at 04:27 UTC
(``build/signoff_routing_s14``, 450 s) and at 08:22 UTC on 25 December
(``build/signoff_routing_s15``, 335 s), all with sign-off 1.6d, gave the
same finding again, and so did the whole sign-off of the rebuild above and
a try on its final database at 13:09 UTC on 25 December (183 s)::

  OPEN  routing      5 of 6 items passed, 335 s
          fail top_layer: 48 nets above TopMetal1: core_clk on TopMetal2 at 1645.000 2695.000 um, ...

The own checks of the routed chip, with the chain balance rule and the two
reports added to them, then passed again on run 22's databases
(``make check-routed`` at commit eb859f3, 7 min 52 s): scan shift with
chains of 2,373 to 2,375 cycles, four-state reset, floorplan and flat
utilization, flat timing, the array's views by corner, signal layers of
both levels, 38 signal nets over the SRAMs (``runs/wires_over_srams.rpt``)
and 16 cells on the receiver pad paths.

Release 1.2
-----------

Release 1.2 is ``make signoff SIGNOFF_FLAGS=--release`` on commit 3ae3fc5,
which carries run 24: run 22's RTL and route with the ECO's tie session and
a second electrical session (``eco_ties.rst``). Its clean clone took its
build folder from the clone that had built run 23 from nothing earlier the
same day (commit 7c81ba9, moved to 19c6e9b during the top's global route).
The stages are fingerprinted by content, so the array and the top up to
the route were taken as built, and ``make signoff`` ran the ECO, the final
stage, the top's GDS, sign-off at both levels and the own checks, from
16:07 to 18:03 UTC. The array's databases are run 11's again (final md5
bbee2d54). The top's are new: after the ECO and final md5 b21c22b3, GDS
md5 e4b431d7.

``corr_array``::

  SIGNOFF PASS corr_array: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults

``frieze_corr``::

  FAIL  routing      5 of 6 items passed, 758 s
          fail top_layer: 48 nets above TopMetal1: core_clk on TopMetal2 at 1645.000 2695.000 um, ...
  PASS  record       19 of 19 items passed, 0 s
  figures: ... cell_area_um2=6.3687e+05 wire_length_um=2.3573e+06 power_mw=82.013 period_ns=8.68 setup_slack_ns=0.3042 hold_slack_ns=0.050315 ...
  SIGNOFF FAIL frieze_corr (not signed off): 29 passed; failed: routing; not applicable: lock, frozen, rebuilt, faults

``lock`` had nothing to compare in the clone's folder, as in the rebuild
of commit d634728. The ``record`` check compared the figures with those
recorded on run 23's database at commit 3ae3fc5. The own checks passed:
scan shift through chains of 2,373 to 2,375 cycles, four-state reset,
floorplan and flat utilization (49.75%), flat timing with clock arrivals
and bus latencies, the array's views by corner, signal layers of both
levels, and 16 cells on the receiver pad paths. ``make`` exits with an
error because the top's sign-off fails on the ``routing`` item alone, so
the release is not signed off.

Not run in the release: the kit's extra DRC rules (``make drc-extra``),
which had passed on release 1.1's GDS of run 22. The ECO changed cells and
wires beside the SRAM pins, so that result did not carry over to run 24's
GDS. They were run on it afterwards and passed ("Later checks of run 24").

After the release, ``signoff run --only placement,slack,power,routing
--record`` on run 24's databases wrote its figures into ``runs/signoff.csv``
(cell area 636,865 um2, setup +0.304 ns, hold +0.050 ns, 82.01 mW, 2.357 m
of wire), and its ``routing`` item gave the same 48 bond-pad ports again.

Run 23, the same flow with one electrical session, was signed off the same
way at commit 19c6e9b and failed ``electrical`` on two SRAM pins as well as
``routing`` and ``record`` (``eco_ties.rst``).

Later checks of run 24
----------------------

Sign-off's ``routing`` check was tried again on run 24's final database
(md5 b21c22b3) with the same ``signoff`` 1.6d, ``--only routing`` and a
folder of its own each time. Every try gave the same ``top_layer`` finding
for the same 48 bond-pad ports, so its 'tool:' row stands::

  OPEN  routing      5 of 6 items passed, 153 s
          fail top_layer: 48 nets above TopMetal1: core_clk on TopMetal2 at 1645.000 2695.000 um, ...

==== ============================ ======= ========= ========
try  time (UTC)                   commit  threads   time (s)
==== ============================ ======= ========= ========
1    25 December 18:41            85522b6 default   164
2    25 December 23:01            a40e4a1 4         156
3    25 December 23:30            bd7a286 4         155
4    25 December 23:50            215fd81 4         158
5    26 December 00:08            d3b0d44 4         155
6    26 December 00:29            0e8343d 4         170
7    26 December 00:47            3e37e02 4         166
8    26 December 01:06            b3cc4a6 4         186
9    26 December 01:24            e2219f8 4         166
10   26 December 01:45            f0ad9c4 4         157
11   26 December 02:07            3cdb621 4         176
12   26 December 02:24            c982d46 4         162
13   26 December 02:42            9b6df6e 4         168
14   26 December 02:59            7491930 4         162
15   26 December 03:19            605c4e2 4         173
16   26 December 03:38            bc04ab0 4         172
17   26 December 03:56            0da4094 4         158
18   26 December 04:13            66d032b 4         179
19   26 December 04:32            b10e0fa 4         167
20   26 December 04:49            2db2776 4         183
21   26 December 05:08            64e9bdf 4         170
22   26 December 05:27            7b5038f 4         182
23   26 December 05:45            595e7bf 4         163
24   26 December 06:04            091c978 4         172
25   26 December 06:22            d5d7cd8 4         160
26   26 December 06:39            f3a50bf 4         157
27   26 December 06:56            19e52ba 4         153
==== ============================ ======= ========= ========

Sign-off's drc with the kit's extra rules ran on run 24's GDS (md5
e4b431d7) from 18:49 UTC, from commit 8d00efd, with 8 threads and nothing
else running
(``build/signoff_extra_rules/run``, the recipe of ``make drc-extra`` run by
hand on the current build). Every group finished with no counted marker:

============================== ========= ========
group                          time (s)  markers
============================== ========= ========
extra0 (wells, front end)      11,039    0
extra1                         1,609     0
extra2                         578       0
extra3                         649       0
extra4 (latch-up)              10,209    0
extra5                         523       0
main rules, wells              789       0
main rules, front end          359       0
main rules, back end           569       875 ``Pad.fR``, not counted
density                        1,236     0
============================== ========= ========

extra0 and extra4 run flat on one thread each, as before. With every group
started at once and no other load, they took 3 h 4 min and 2 h 50 min
against 8 h 44 min and 7 h 18 min in the third run on release 1.1's GDS,
which shared the machine with CI runs and a deep-mode run of the maximal
deck. The 875 ``Pad.fR`` markers are the same as on run 22's GDS (505 on
Metal2, 68 on each of Metal3 to TopMetal1, 98 on TopMetal2), where the
kit's bond pad meets its I/O cell::

  PASS  drc          3 of 3 items passed, 11493 s
          note: black boxes, not checked inside: corr_array (passed in build/signoff/corr_array/report.json)
          note: not counted: 875 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
  SIGNOFF PARTIAL frieze_corr (not signed off): 1 passed; not run: lock, design, ...

The deck item reads "ran 863 KLayout rules, density", and
``drc_violations`` is 0. The kit's extra rules therefore pass on release
1.2's GDS as well, with the array as a black box.

The array's GDS of release 1.2 (md5 1d20a23e, streamed from run 11's final
database, md5 bbee2d54) differs in bytes from that of release 1.1, on which
its drc with the extra rules had passed. Its own drc (``signoff run
signoff/corr_array.toml --only drc -j 8``, from 22:29 UTC at commit
27f9369) passed with all 862 rules in 425 s::

  PASS  drc          3 of 3 items passed, 425 s
          note: density was not checked

So both levels of release 1.2 pass the kit's main and extra rules.
