GDS of both levels
==================

Both levels are streamed from their final databases by the flow's own merge
(ORFS ``do-gds``: KLayout's ``def2stream.py`` with the platform's ``.lyt``).
The merge must run with ``RESULTS_DIR`` at the folder that holds
``6_final.def``, because the generated ``.lyt`` names its LEF files relative
to that folder. A DEF streamed from anywhere else loses its vias with no
more than a warning.

The array is streamed as it is, with no seal ring and no fill. The top's
merge adds the kit's SRAM GDS (by path), the I/O and bond pad GDS and the
array's own GDS. ``flow/frieze_corr/seal_fill.sh`` then adds a seal ring
and fill in the top cell ``frieze_corr``:

1. The kit's ``sealring.py`` draws the ring over the whole die
   (3,380 x 2,800 um). Its metal runs 32.2 to 36.4 um in from the edge and
   its corners reach 53.2 um, clear of the bond pads at 70 um.
2. ``flow/frieze_corr/fill.py`` fills Activ with a GatPoly bar across each
   square (4.6 x 4.8 um and 5.0 x 3.0 um on a 5.8 x 5.3 um pitch) outside
   the cell outlines only. It then fills Metal1 to Metal5 over the whole
   die in tiles of 100 um: squares of 3.6 um (4.6 um on Metal2) on a 5.2 um
   pitch, then squares of 1 um on a 1.42 um pitch in what is left.
3. The kit's ``filler.py`` fills TopMetal1 and TopMetal2.

The kit's ``filler.py`` is not used below TopMetal1. Its Activ and GatPoly
step does not finish on this die in reasonable time, and its metal squares
leave the 800 um windows over the array at 12 to 24% on Metal1 to Metal5.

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

===================================== =========
step                                  time
===================================== =========
array merge                           4 s
top merge                             14 s
seal ring, fill (``seal_fill.sh``)    2 min 45 s
array drc and lvs                     12 min
kit density check of the top          14.5 min
top drc and lvs                       see the run table
===================================== =========

Results
-------

The array's drc (862 KLayout rules, main and extra) and lvs passed with no
marker. The pending rows ``corr_array:drc`` and ``corr_array:lvs`` still
stand in the project's list of open items, and a run under that list marks
both checks as failed for that reason alone. The run whose report the top
reads was therefore made under a copy of the list without those two rows.

The top's results are in the run records (``top_run18.rst``) and in ``signoff/pending``.

The kit's density deck (``run_drc.py --density_only``) found no violation
on the filled top. Global densities over the die (9.464 mm2):

========== ======= ======= =======
layer      density minimum maximum
========== ======= ======= =======
Activ      39.28%  35%     55%
GatPoly    17.88%  15%
Metal1     48.13%  35%     60%
Metal2     52.49%  35%     60%
Metal3     49.30%  35%     60%
Metal4     53.64%  35%     60%
Metal5     53.78%  35%     60%
TopMetal1  42.79%  25%     70%
TopMetal2  40.49%  25%     70%
========== ======= ======= =======

The 800 um windows (25% to 65% for Activ, 25% to 75% for each metal) all
pass. The lowest Activ window is 25.3% (x 800 to 1,600 um, y 400 to
1,200 um), over rows of filler cells, where the layout leaves no room for
Activ fill. The lowest Metal2 window is 28.4% and the lowest Metal3 window
27.7%, both over the array. These window figures come from a tiled area sum
of the filled GDS, not from the kit's deck, which reports only failing
windows.
