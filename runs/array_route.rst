Array scan, clock tree and routing
==================================

Run 8 took ``corr_array`` from the floorplan of run 5 through scan stitching,
the clock tree, global and detailed routing, filler and the timing views.

Scan chains
-----------

``flow/common/scan_chains.tcl`` stitches the chains after global placement,
at both levels. In the array it sorts the 4,783 scan registers into four
bands from south to north and stitches each band in columns from west to
east, so that chain i runs from ``scan_in[i]`` on the west edge to
``scan_out[i]`` on the east edge. All registers are on ``core_clk`` and
rising-edge, so the array needs no lockup latch.

===== ========== ==================
chain registers  last register
===== ========== ==================
0     1,196      a correlator count
1     1,196      a holding register
2     1,196      a sequencer index
3     1,195      a correlator count
===== ========== ==================

Stitching cost setup slack at placement, mostly on the scan enable, whose
4,800 loads now hang from the ``scan_en`` port: the worst slow-corner slack
went from +1.704 ns (run 5) to +0.336 ns.

Clock tree
----------

The tree (``CTS_CLUSTER_SIZE`` 8, ``CTS_BUF_DISTANCE`` 100 um) has 1,092
buffers, all sg13g2_buf_16, which added 50,000 um2 (11%) to the block. The
post-tree hook reads the SDC again, so that port budgets count from the
mean clock arrival, repairs setup and hold (89 hold buffers at a margin of
0.08 ns) and legalises.

The worst path after the tree is the scan enable into a row's clock gate,
which sits early in the tree::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: g_row[11].u_row/u_holding_gate/u_cell
              (rising clock gating-check end-point clocked by core_clk)
      0.793    9.473   clock network delay (propagated)
                                     -0.044   slack (VIOLATED)

The enable is held by case analysis in the functional mode and shifts at
40 ns, so this path exists only in the flow's combined SDC. Global route
repair cleared it.

Routing
-------

Global route had no overflow (23% of the capacity, Metal2 61%, 1.41 m of
wire). The first detailed route (run 8a) had filler placed ahead of it,
reached 0 violations in 13 minutes, and then stopped in antenna repair,
since the diodes found no free site::

    [INFO GRT-0012] Found 9 antenna violations.
    [ERROR DPL-0036] Detailed placement failed.

Filler now follows routing and antenna repair (run 8b).

Run 8b routed in 12 minutes on 8 threads: the first pass reached 0
violations in 7 minutes, and two rounds of antenna repair after it found 9
and then 3 pins, each routed clean again. Global route had already put 76
diodes in. Filler (sg13g2_fill_1 and fill_2, 88,616 cells) followed.

============================== =========== ===========
figure, each corner alone      slow        fast
============================== =========== ===========
worst setup                    +0.518 ns   +3.094 ns
worst hold                     +0.254 ns   +0.071 ns
router violations              0
antenna violations             0
============================== =========== ===========

The cell area is 0.507 mm2, 62% of the block. Slack is from the extracted
parasitics of the final database, read with one corner's Liberty in each
session (``flow/common/corner_timing.tcl``). The worst setup paths are
again the scan enable into the clock gates, the reset's recovery has
+1.90 ns, and the worst hold is a sample input on the block's west edge.
The report lists five paths a group, so the worst functional data path was
not read separately. The LEF and the three Liberty views are
written from this database, one corner a session, with a clock-only SDC.
``corr_array_routed.png`` was first made from this run. The picture
committed now is of the array of run 11.
