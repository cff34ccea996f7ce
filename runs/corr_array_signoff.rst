First sign-off run of the routed array
======================================

``signoff run signoff/corr_array.toml`` ran on the routed array of run 8
(commit 9707df4) before any GDS was streamed. These checks passed::

  PASS  structure, crossings, equiv, placement, antenna, routing, grid,
        parasitics, corners, slack, clocks, sdc, constrained, exceptions
  figures: setup_slack_ns=1.6141 hold_slack_ns=0.075234 cell_area_um2=5.0727e+05
           wire_length_um=9.4872e+05 timed_endpoints=28904

These failed, with the fix that followed.

* bench, coverage, mutants, gatesim, power and ir could not build the
  bench::

    %Error-MODMISSING: rtl/sram_2p_512x32.sv:12:3: Cannot find file containing module:
    'RM_IHPSG13_2P_512x32_c2_bm_bist' (a macro needs its [[macro]] entry, a pad its corners' extra_lib)

  The array's configuration now names the SRAMs and the pads' Liberty,
  which the chip bench that tests the array needs. ``--only bench`` then
  passed (12 of 12 items). The other five were not run again.

* rtl::

    fail sync/rst_n: the design's JSON says "sync": true, but rst_n resets registers only asynchronously

  The array's JSON now says ``"sync": false``, and ``--only rtl`` passed.

* electrical, open::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_g_row[16].u_row/holding_clock/X 16 (at most 8)
    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]

  The tree builder left a fanout of 16 under one holding-register clock
  gate, and the scan outputs need port buffers.

* drc and lvs, open: the flow does not stream the block's GDS yet.

* record, open until a run passes.

Run 11 added a buffer on each scan output and split the wide tree buffer
(``runs.rst``). Once the flow streamed the block's GDS, the whole sign-off
of run 11 passed every check, drc, lvs, electrical and record included,
with SIGNOFF PASS and its figures in ``signoff.csv`` (``gds.rst``).
