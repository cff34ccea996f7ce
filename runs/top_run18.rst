Routed top, runs 16 and 18
==========================

Both runs take the frozen RTL (commit a1dc53c) on the views of the signed-off
array (run 11). They repair hold at each corner alone: in the functional
mode for the downlink registers, and in the shift and capture modes for the
paths between the clock trees that ``test_mode`` joins. They differ only in
how the test ports are timed.

================================================== ===================== =====================
sign-off item                                      run 16                run 18
================================================== ===================== =====================
test ports timed from                              registers' mean clock pad edge
                                                   arrival
setup, func, slow                                  +0.208 ns             -0.453 ns
hold, func, fast                                   +0.025 ns             +0.052 ns (flat)
sdc (port budgets)                                 4 fail                pass
recovery, shift, slow                              -4.92 ns              -2.14 ns
setup, capture, slow                               -4.92 ns              -1.40 ns
hold, shift and capture                            -0.069 ns             -2.49 ns (one register)
electrical, grid, rtl, crossings, structure, equiv pass                  pass
bench, gatesim, mutants, coverage, power, ir       pass                  pass
================================================== ===================== =====================

Run 16 met the functional mode but broke sign-off's port budgets, which
hold the test ports to the pad edge (``sdc``: "[3.225, 19.23] ns against the
pin edge ... min at most 0"). Run 18 times them from the pad edge again::

  setup/func/slow_1p08V_125C: -0.45267 ns, rx_sample[13] to
    u_core/u_input/u_sample_fifo/entry[261]$_DFFE_PN0P_/D; 31 of 10165 endpoints miss
  recovery/shift/slow_1p08V_125C: -2.136 ns, rst_n to u_core/u_link/u_framer/dl_data[6]$_DFF_PN0_/RESET_B
  hold/shift/slow_1p08V_125C: -2.4924 ns, scan_in[1] to u_core/u_input/u_run_control/phase[12]$_DFFE_PN0P_/SCD

The functional miss comes from the capture-mode hold pass. In the test
modes the ``rx_sample`` inputs are held to 0 ns after the pad edge, while
the falling-edge capture registers are clocked about 5 ns later, so the pass
strings delay cells (0.63 to 0.74 ns each) behind the pads. Those cells
also sit on the functional path of the Q bit into the FIFO, whose setup
window is half an ``rx_clk`` period less the 5.5 ns input delay. The same
long ``rx_clk`` and test-mode clock paths to the capture registers give the
port skew misses (0.888 ns against 0.781 ns, and 2.15 ns against 1.2 ns in
the test modes) and the recovery misses into the falling-edge downlink
registers.

The cause is the clock path to the receiver's capture registers, not the
budgets. The next run is to build the ``rx_clk`` tree of the capture
registers from the pad with the fewest levels (the registers sit beside the
pads), drive the falling-edge registers from an inverter at the root of
that tree rather than at its leaves, and keep the capture-mode hold pass off
the ``rx_sample`` inputs, which carry no scan data. Run 19 built such a
capture tree, with the RTL of commit 52b4397 (``receiver_capture.rst``).

Own checks on run 18: scan shift passes on all four chains (2,358 to 2,360
cycles), the signal layers pass, flat timing fails on the same input path
(-0.478 ns), and the four-state reset check fails on ``scan_out[3]``, whose
chain now ends on an imaging register that loads SRAM data every cycle.
