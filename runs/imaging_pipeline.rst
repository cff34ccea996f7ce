Imaging coefficient stage
=========================

Run 10, the first routed chip, missed setup by 0.536 ns at the slow corner on
one imaging path. The flow's final report::

  Startpoint: u_core/u_imaging/product_index[0]$_DFF_PN0_
  Endpoint: u_core/u_imaging/lanes[1].u_lane/operand_coefficient[14]$_DFF_PN0_/D
    ... 7.03 ^ u_core/u_imaging/_08458_/B (sg13g2_nor2_1)
        8.32 ^ u_core/u_imaging/_08467_/Y (sg13g2_o21ai_1)   slew 1.45 ns, 0.10 pF
       10.28 v u_core/u_imaging/wire2916/X (sg13g2_buf_2)    0.34 pF
       11.53 ^ .../operand_coefficient[14]$_DFF_PN0_/D
                                 -0.54   slack (VIOLATED)

Each lane chose its coefficient in one cycle from the capture registers of
four G-matrix SRAMs (16 positions in all), which stand next to their SRAMs
along 1.5 mm of the imaging column. ``product_index`` reached about 500 mux
inputs through six buffer levels, and the chosen bits then crossed the column
to the lane.

The choice is now split. A register beside each SRAM holds the coefficient
of the next product, chosen from its capture register by a 2-bit index that
runs one cycle ahead of ``product_index``. The lane chooses among four such
16-bit registers. The visibility is registered the same way. Reads run five
cycles ahead of the operand registers instead of four, so the image still
takes 8,192 cycles from its first multiply to its last. The change adds 146
registers. The chip bench passed unchanged (``bench_image_cycles=8192``).

============== ========================= ==========================
stage          run 10 (before), WNS ns   run 12 (after), WNS ns
============== ========================= ==========================
placed         -0.328                    +0.592
clock tree     -0.094                    +0.006
global route   -0.143                    -0.144
final          -0.536                    +0.210
============== ========================= ==========================

The figures are the flow's, at the slow corner with both corners loaded.
The worst final path of run 12 is the sample-path clear into an
accumulator SRAM's enable (+0.21 ns). Run 12 kept the flow exception on
the downlink hold paths (``top_clock_tree.rst``), which run 13 replaced
with hold repair in a session of each corner alone (``runs.rst``).
