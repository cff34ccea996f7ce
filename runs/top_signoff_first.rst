First sign-off runs of the routed top
=====================================

Runs 12 and 14 are the first routed tops read by ``signoff run`` in full
(run 12) and in its timing, clock, electrical and netlist checks (run 14),
each on a copy of its final database. The array is run 11's routed block,
which passes every check at its own level but drc, lvs and record, since
the flow did not stream a GDS yet.

What run 12 showed, and what followed
-------------------------------------

Functional setup missed by 0.101 ns on one path, where the flow had
reported +0.21 ns::

  setup/func/slow_1p08V_125C: -0.10143 ns, u_core/u_clock_reset/sample_path_clear$_DFFE_PN0P_/Q
    to u_core/u_readout/u_bank1/u_macro/A_MEN
  note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

The clear crossed the core from the clock and reset unit into the read
enable of an accumulator SRAM. The readout unit now registers it with its
other inputs, and the top's repair keeps a setup margin of 0.15 ns for the
extra capacitance that sign-off reads.

The test modes missed by several nanoseconds on hold from ``scan_in``,
removal from ``rst_n`` and output setup on the downlink pads. The test ports
had been timed from the clock pad, about 3.4 ns ahead of the registers'
clock, and the downlink registers launch on the falling edge of ``core_clk``
in the test modes. The test ports now count from the registers' mean clock
arrival, as the functional ports do, and the downlink outputs keep only
their hold check in the test modes (``constraints/frieze_corr/test_ports.sdc``).

The rest were configuration and hook faults: the five lockup latches were
not allowed, the array's scan inputs (rewired by stitching) were compared
in functional mode, the top's crossings were not listed, and the forwarded
clock's delay cell, kept from repair, was left off the supplies. Each is
fixed in ``signoff/frieze_corr.toml`` or ``flow/common/placed.tcl``, and
run 14 passes equiv, structure and grid.

``routing`` fails on ``top_layer`` for the 48 signal ports, whose pins lie
on the kit's bond pads in TopMetal2. No routed signal wire is above
TopMetal1 (``scripts/signal_layers.py``), so this item stays open as a fault
of the check.

What run 14 showed
------------------

============================ ============== ===================================================
item                         run 14         cause
============================ ============== ===================================================
setup, func, slow            -0.980 ns      G-matrix write decision into all eight SRAM enables,
                                            behind a 0.74 ns hold delay cell
hold, func, fast             -0.016 ns      five scan-data pins in the sample FIFO
setup, capture, slow         -1.097 ns      ``rx_sample`` into the falling-edge capture
                                            registers, through seven hold delay cells
hold, shift and capture      -0.532 ns      paths between the core and ``rx_clk`` trees, which
                                            ``test_mode`` joins and the flow never times
port skew, ``rx_clk``        0.868 ns       falling-edge capture registers 0.87 ns after the
                             (limit 0.781)  mean of the port registers
clock slew, typical          505 ps         six registers of the sample FIFO read side
SRAM pin slew, slow          1.236 ns       write data nets shared by eight SRAMs
                             (limit 0.595)
============================ ============== ===================================================

Run 16 registers the G-matrix write decision one cycle ahead, repairs hold
in the shift and capture modes at each corner alone, raises the hold margin
to 0.12 ns and the slew and capacitance margins to 40% and 30%, and ends
each scan chain on a ``core_clk`` register. The input delays of the
``rx_sample`` pads are the cause of the seven delay cells: the capture
registers' clock arrives about 3.4 ns after the ``rx_clk`` pad, against
1.0 ns of input hold, and the falling-edge registers' branch is 0.87 ns
later again. A shorter ``rx_clk`` tree at the west pads is the fix that
these figures call for. It was made later, in run 19, with the capture
registers beside their pads on a tree of their own
(``receiver_capture.rst``).
