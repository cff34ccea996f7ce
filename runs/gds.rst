GDS of both levels
==================

Both levels are streamed from their final databases by the flow's own merge
(ORFS ``do-gds``: KLayout's ``def2stream.py`` with the platform's ``.lyt``).
The generated ``.lyt`` names its LEF files relative to the folder of the
DEF, so the merge runs with ``RESULTS_DIR`` at the folder that holds
``6_final.def``.

The array is streamed as it is, with no seal ring and no fill. The top's
merge adds the kit's SRAM GDS (by path), the I/O and bond pad GDS and the
array's own GDS. ``flow/frieze_corr/seal_fill.sh`` then adds a seal ring
and fill in the top cell ``frieze_corr``:

1. The kit's ``sealring.py`` draws the ring over the whole die
   (3,380 x 2,800 um). Its metal runs 32.2 to 36.4 um in from the edge and
   its corners reach 53.2 um, clear of the bond pads at 70 um.
2. ``flow/frieze_corr/fill.py`` drops the net and instance names that the
   DEF reader attaches to shapes, then fills Activ with a GatPoly bar
   across each square (4.6 x 4.8 um and 5.0 x 3.0 um on a 5.8 x 5.3 um
   pitch) outside the cell outlines only. It fills Metal1 to Metal5 over
   the whole die in tiles of 100 um: squares of 3.6 um (4.6 um on Metal2)
   on a 5.2 um pitch, then squares of 1 um on a 1.42 um pitch in what is
   left. Each size is placed in four passes on grids shifted by half a
   pitch, so that every square stays on the 5 nm grid.
3. The kit's ``filler.py`` fills TopMetal1 and TopMetal2.

The kit's ``filler.py`` is not used below TopMetal1. Its Activ and GatPoly
step was not run, since on this die it had not ended after 27 minutes in an
earlier attempt. Its metal step ran (6 minutes), but left 30 windows of
800 um on Metal1 to Metal5 at 12.5 to 24.6%, against a minimum of 25%, most
of them over the array.

Commands
--------

The run below was made in a folder of its own, on copies of the final
databases of both levels, with the ORFS variables that the Makefile's
``orfs`` macro sets pointed into it (``NUM_CORES=4``)::

  make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/corr_array/config.mk ... do-gds
  make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/frieze_corr/config.mk ... \
    ADDITIONAL_GDS="<three SRAMs> sg13g2_io.gds bondpad_70x70.gds <array GDS>" do-gds
  flow/frieze_corr/seal_fill.sh 6_final.def 6_1_merged.gds 6_final.gds
  signoff run signoff/corr_array.toml --only drc,lvs -j 4 -D database=... -D gds=...
  signoff run signoff/frieze_corr.toml --only drc,lvs -j 4 -D database=... -D gds=... \
    -D array_gds=... -D array_report=...
  python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=6_final.gds \
    --topcell=frieze_corr --density_only --density_thr=4
  python3 flow/common/fill_windows.py 6_final.gds

In the flow, ``make gds`` runs the same merge and ``seal_fill.sh`` on the
results of both levels. ``fill.py`` stops with exit code 1 on a GDS with no
seal ring (tried on the top's merged GDS).

===================================== =========
step                                  time
===================================== =========
array merge                           4 s
top merge                             14 s
seal ring, fill (``seal_fill.sh``)    5 min
array drc and lvs                     12 min
kit density check of the top          15 min
top drc and lvs                       37 min
===================================== =========

Results
-------

The array's drc (862 KLayout rules, main and extra) and lvs passed with no
marker on the GDS of run 11, first on a copy in a folder of its own and then
in the array's whole sign-off run of that time, which was not a release and
so ran the extra rules (SIGNOFF PASS, recorded in ``runs/signoff.csv``). The
top's ``levels`` check reads that report. A release sign-off of the array
runs its main rules only (590 rules). The extra rules ran again on release
1.1's array GDS (md5 ab32fec3) on 25 December
(``signoff run signoff/corr_array.toml --only drc``, 1,598 s on 4 threads)::

  PASS  drc          3 of 3 items passed, 1598 s
          note: density was not checked
    deck pass ran 862 KLayout rules; markers in build/signoff_array_drc_s9/drc

The array's own drc leaves the density rules out. The top's density run
reads the chip with the array's shapes in it (the array cell of sign-off's
``density.gds`` holds its 199,863 shapes and 306,580 instances), so the
density rules cover the array's area there.

On the refilled GDS of run 18, the top's drc ran the kit's main deck (591
rules) and its density rules. The top's configuration leaves the extra rules
out of its sign-off, also at a release, because of the die's size, and they
run on their own in ``make drc-extra``. Both drc and lvs passed with no
counted marker, and lvs compared 649,011 instances, 37,492 nets and 52
ports. Sign-off noted and did not count 875 Pad.fR markers (Metal2 to
TopMetal2) where the kit's bond pads meet their I/O cells. The sign-off run
on routed run 18, refilled, gave the same: drc, lvs and levels pass (2,244 s
for drc on 8 cores). On run 22's GDS (release 1.1) lvs compared 641,802
instances, 38,716 nets and 52 ports, and drc and lvs passed again. In every
drc of the top the array is a black box, checked inside by its own run.

An earlier run of the top, with the extra rules, found two faults of the
fill, both since removed:

============================== ======= ===================================================
rule                           markers cause
============================== ======= ===================================================
metal1, 3, 4, 5 filler Offgrid 69,204  ``fill_region`` with a free origin set squares off
                                       the 5 nm grid (first seen at x 3,286.451 um)
M2.d, M3.d, M4.d               214     via pads inside the array (Metal2 from x 502 um,
                                       y 1,333 um), left alone when sign-off rebuilds the
                                       array's metal as a black box, since its wires carry
                                       the DEF's net names and do not merge with the pads
============================== ======= ===================================================

The array's own run finds no M2.d marker at those places. The extra rules
were not run on the refilled GDS of run 18. That earlier run was stopped
after 106 minutes, with the latch-up rules still running after 91 minutes.
Sign-off's drc with the extra rules later passed on the top's GDS of
release 1.1, streamed from the same databases as run 22, with 863 rules
and no counted marker in 9 h 4 min (``release.rst``, "Extra DRC rules,
third run"), and on the GDS of both levels of release 1.2 (run 24), the
top's in 3 h 12 min and the array's in 425 s (``release.rst``, "Later
checks of run 24").

The kit's density deck (``run_drc.py --density_only``) found no violation
on the filled top of run 18. The global densities over the die (9.464 mm2) are the
deck's, and the windows of 800 um are from ``flow/common/fill_windows.py``
on the same GDS, since the deck reports only failing windows:

========== ======= ======= ======= ============== ===============
layer      density minimum maximum lowest window  highest window
========== ======= ======= ======= ============== ===============
Activ      39.22%  35%     55%     25.2%          50.3%
GatPoly    17.84%  15%
Metal1     43.47%  35%     60%     32.7%          51.2%
Metal2     50.84%  35%     60%     27.0%          63.3%
Metal3     48.11%  35%     60%     26.8%          55.6%
Metal4     52.40%  35%     60%     30.6%          59.9%
Metal5     52.52%  35%     60%     39.1%          58.3%
TopMetal1  42.79%  25%     70%
TopMetal2  40.49%  25%     70%
========== ======= ======= ======= ============== ===============

A window is held to 25% to 65% of Activ and to 25% to 75% of each metal.
The lowest Activ window (x 800 to 1,600 um, y 400 to 1,200 um) lies over
rows of filler cells, where no Activ fill can go. The lowest Metal2 and
Metal3 windows lie over the array. On a GDS that lacks one of its layers,
``fill_windows.py`` stops with exit code 1 (tried on a GDS holding only a
die outline).
