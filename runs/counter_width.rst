Counter width
=============

The counter width was set at the first synthesis of the full RTL, to bring
the chip total nearest the planned 31,000 cells. Each level was synthesized
flat with Yosys, mapped to the slow standard-cell library with ABC at
8.68 ns and no buffering (``scripts/count_cells.sh``). The figures count
standard cells and, at the chip, the 68 pad cells. SRAMs and scan are left
out.

===== ========== ============================ ================
width corr_array chip, frieze_corr with array flip-flops, chip
===== ========== ============================ ================
w = 7 12,823     33,457                       9,261
w = 8 14,331     35,116                       9,863
===== ========== ============================ ================

Both chip figures were taken on commit a899f52 with the width passed down
to the array. Today both levels take the width from one settings package,
and the top's synthesis fails when the array's views were built at another
width. The script sets the width in a copy of that package.

w = 7 is the nearest to 31,000 and is the build's width. The array came
out below its 14,000 estimate, and the rest of the chip above its 17,000,
mostly in imaging (a 64 x 16 pixel buffer and the 512 capture registers
that the SRAM read rule asks for) and calibration.
