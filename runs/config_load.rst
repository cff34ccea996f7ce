Configuration load and counter width
====================================

Two faults of the RTL were found by chip-level runs and mended together,
before run 25 laid the chip out again.

A second write waited an integration
------------------------------------

With w = 7, ``INT_LENGTH`` 29, ``GUARD`` 0 and ``OBS_STATE`` 1, a running
chip was sent ``GUARD`` = 1 and, in the next packet, ``NOISE_SCHEDULE``
with ``OBS_STATE`` 2, both more than 3,600 ``rx_clk`` cycles before the
end of the integration. ``fe_ctrl`` stayed 101 at that end and changed
one integration later, after an integration that ran in the old state with
the new guard. ``CONTROL`` written 0 and then 1 in one integration stopped
the run at its end and started a new one.

The ``rx_clk`` side acknowledged a load only at an integration boundary
(``load_now = request_synced && !load_ack && (!running || boundary)``), and
the ``core_clk`` side starts the next load only after the acknowledge has
fallen. A write staged behind a pending request was therefore requested
only at the next boundary and taken at the one after it.

``run_control`` now takes the shadow registers and acknowledges as soon as
the request is synchronized, keeps the taken copy in 61 registers of its
own with a valid bit, and applies it at the next boundary, or at once while
idle. A later load replaces a copy that still waits. A load taken at a
boundary edge still applies at that edge, so the first write reaches the
chip no later than before. A whole handshake, both edges of the request
and of the acknowledge through their synchronizers, takes at most 7
``rx_clk`` and 7 ``core_clk`` cycles (243 ns), well inside the 25
``ul_clk`` cycles (833 ns) between packets. The configuration load is the only request and
acknowledge crossing in the chip. The others are Gray-coded FIFO pointers
and reset synchronizers.

The chip testbench's model now applies the last value written at the first
end of an integration that follows the write by 4 ``rx_clk`` plus 4
``core_clk`` cycles (and its allowance for the link), where it used to
apply the first pending write and queue the rest. ``test=config`` gained
two sections at the minimum length: ``GUARD`` and then a new state in
consecutive packets (checked by ``fe_ctrl`` at every edge, by the visibility
values after the discarded samples, and by ``consecutive_writes_state``),
and ``CONTROL`` written 0 and then 1 in one integration
(``control_rewritten``, ``fe_ctrl`` never 0). The reference model in
``model/`` keeps the last write in the same way, and
``tests/test_model.py`` has the same two cases.

Both bench sections fail on the RTL before the mend, each run on its own
(the second in a copy of the run without the first section)::

  CHECK FAIL fe_ctrl_at_edge: edge 11651 (integration 2, sample 0): fe_ctrl 101, expected 110
  CHECK FAIL consecutive_writes_state: fe_ctrl 101 two edges after the end of the integration in which both were written, expected 110
  CHECK FAIL control_rewritten: fe_ctrl fell to 000 after CONTROL was written 0 and then 1

The array did not take COUNT_WIDTH
----------------------------------

``frieze_core`` instantiated ``corr_array`` with no parameter, and the
array's flow built it at its default width. The chip at w = 8 made dumps of
255 samples and counted them in 7-bit correlators, so every count of 128 or
more wrapped.

The first mend passed ``COUNT_WIDTH`` to the array as a parameter, with the
flows of both levels given w from one file. The chip testbench passed at
w = 7 and w = 8, but sign-off of ``corr_array``, which runs the chip
testbench with the array inside it, rejected it::

  FAIL  design       13 of 14 items passed, 4 s
          fail bench/parameters: 1 overrides of the design's parameters: rtl/frieze_core.sv:150 corr_array #
  ERROR mutants      0 of 1 items passed, 184 s
          error run: the bench does not build: %Error-PINNOTFOUND: rtl/frieze_core.sv:151:6: Parameter not found: 'COUNT_WIDTH'

w is now set once, in the package ``frieze_settings_pkg``, which gives the
default of ``COUNT_WIDTH`` to ``frieze_corr``, ``frieze_core`` and
``corr_array``. Both levels' flows read it with the RTL, so the array is
built at the chip's width. ``frieze_core`` stops elaboration with
``$error`` when the ``COUNT_WIDTH`` that it was given is not the
package's, which is the array's. The top's synthesis reads the hardened
array as its Liberty view, which has no parameter, so the flow defines
``CORR_ARRAY_VIEW_WIDTH`` as the width of ``count_value`` in that view
(``scripts/array_view_width.py``), and ``frieze_core`` stops elaboration
when that differs too. A copy of the RTL with ``frieze_corr`` given w = 8
and the package left at 7 fails in Yosys's SystemVerilog front end::

  frieze_core.sv:146:5: error: $error encountered: corr_array counts 7 bits and the top 8

Elaborating the top as its synthesis does, on the array's Liberty view of
run 11, with ``CORR_ARRAY_VIEW_WIDTH`` set to 8 in place of the 7 that the
script reads from that view, fails in the same way::

  rtl/frieze_core.sv:150:5: error: $error encountered: the hardened corr_array counts 8 bits and the top 7

The script itself exits with an error, and the define is then left empty,
on a Liberty file without a ``count_value`` bus.

At w = 7 the array's netlist is unchanged. The array was built from
nothing on this machine with the first mend and again with the package,
and both builds gave run 11's final database (md5 bbee2d54).

``make check-width`` runs the chip testbench on the RTL at w = 8
(``scripts/bench_width.sh``, runs ``workload`` and ``config``), in a copy
of the sources with the settings package and the testbench's reference
package set to 8. On the RTL before the mend, with ``frieze_corr``'s
default set to 8 in the same way, the workload run fails::

  CHECK FAIL visibility_values: integration 0: 124 words differ, first V(0), V(1) = 32767, -32768, expected -32768, 32767

and after it both runs pass.
