TopMetal2 beside wide lines
===========================

The kit's rule TM2.bR asks 5.0 um of space between TopMetal2 lines where at
least one is wider than 5.0 um and their parallel run is more than 50.0 um.
The core ring's two lines on each side are 10 um wide and run the length of
the core, so their spacing must be at least 5.0 um. The ring is now drawn
with 5.0 um between its lines on both layers (``flow/frieze_corr/pdn.tcl``),
and TopMetal1, which has no such rule, takes the same spacing so that the
rings of both layers meet at the corners. The outer lines lie 1 um further
from the core than at 4.0 um; the inner lines, the stripes and the core are
where they were.

The kit's deck and the two lines
--------------------------------

The kit's deck measures TM2.bR as a separation between TopMetal2 and
TopMetal2's wide parts (the layer closed by half the width each way).
KLayout leaves out of a two-layer separation the edges that lie on shapes of
the other layer, so the deck marks a narrow line beside a wide one but not
two wide lines side by side. Run here on 27 December on the case of
``tests/cases/topmetal2/lines.py`` with two 10 um lines 4 um apart over
100 um, the kit's main deck (``ihp-sg13g2.drc`` with ``tables=topmetal2``,
flat mode, recommended rules on, every other table off) ran TM2.a, TM2.b and
TM2.bR and wrote no marker. A KLayout script with the deck's two lines of
TM2.bR gave no marker in flat or in deep mode, and a one-layer space check
with the same projection limit gave one.

Sign-off's drc runs the kit's deck. ``scripts/topmetal2_rules.py`` measures
the rule as the deck states it: the space of TopMetal2 (drawn, inductor
areas taken out) to itself under 5.0 um over a projection of more than
50.0 um, keeping each pair with at least one edge on a wide part. It reads
a GDS, or a list of boxes that ``scripts/supply_topmetal2.tcl`` writes from
a database's TopMetal2 supply wires. It fails on any marker, and fails as
unable to run on a missing input, a missing top cell, no TopMetal2 or a
line that is not a box. ``tests/test_topmetal2_rules.py`` runs it on the
cases: two 10 um lines 4 um apart fail with one marker, a 2 um line 3 um
from a 10 um one fails, and lines 5 um apart, a run of 50 um and two 5 um
lines pass.

Where it runs: ``make check-grid-topmetal2`` on the placed top's supply grid
(in ``make check``, so in CI), and ``make drc-topmetal2`` on the top's
final GDS (in ``make signoff``).

The grid before and after
-------------------------

On the floorplan of the top built on 27 December (after tap cells, before
the grid), ``pdngen`` ran once with the ring spacing of 4.0 um and once with
5.0 um, in a one-off OpenROAD script that was not kept and that listed the
TopMetal2 supply wires as ``scripts/supply_topmetal2.tcl`` does, and each
list was checked::

  old.txt (frieze_corr): TopMetal2, 182 merged shapes, 181 wide parts; 2 spaces under 5 um over a run of more than 50 um
    FAIL TM2.bR at (1689.84, 344.88) space 4.000 um
    FAIL TM2.bR at (1689.84, 2456.10) space 4.000 um
  new.txt (frieze_corr): TopMetal2, 182 merged shapes, 181 wide parts; 0 spaces under 5 um over a run of more than 50 um
  PASS: no marker of TM2.bR

The two markers at 4.0 um are the gaps between the bottom and between the
top ring lines. Run 25's grid was drawn by the same script at 4.0 um, so its
GDS breaks TM2.bR in these two places; run 25 itself was not checked, since
its build folder is gone.

Not covered: the deck's other wide-line rules, M1.e and M1.f on Metal1 and
Mn.e and Mn.f on Metal2 to Metal5, are written the same way, so the deck
would give no marker between two wide lines side by side on those layers
either. No check here measures them beside each other.

Run 26
------

Run 26 is the chip laid out again with the ring at 5.0 um (``make gds`` on
27 December, ``top_run26.rst``). The commands of ``make
check-grid-topmetal2``, run by hand on its placed database (md5 969af086),
read 182 TopMetal2 supply wires and passed, as the target did in the CI
clones of commits 251d235 and 4a88a80 on their own placed top. ``make
drc-topmetal2`` passed on the GDS of its first layout (md5 da691adf) and on
its final GDS after the ECO change (md5 12b7bea5), each with the bond pads,
seal ring and the array's shapes in it::

  6_final.gds (frieze_corr): TopMetal2, 281 merged shapes, 273 wide parts; 0 spaces under 5 um over a run of more than 50 um
  PASS: no marker of TM2.bR
