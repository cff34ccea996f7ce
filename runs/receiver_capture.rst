Receiver capture and the ECO stage, runs 19 and 20
==================================================

Run 18 missed functional setup by 0.453 ns on ``rx_sample`` into the
sample FIFO's Q entries, and the test modes by up to 2.49 ns, all from the
clock path to the receiver's capture registers (``top_run18.rst``). Runs 19
and 20 take the RTL change that followed (commit 52b4397): I and Q each in
one register beside its pad, on a capture tree of their own from the
``rx_clk`` pad, the pair written into the FIFO one ``rx_clk`` cycle later.
Both use the routed array of run 11, whose rebuild of 23 December at
07:35 UTC gave a byte-identical database (md5 bbee2d54).

Capture tree
------------

The pad registers are fixed beside their pads before global placement
(``flow/frieze_corr/pad_registers.tcl``), and the capture tree is built by
the project's script before the tree builder runs, with its roots parked off the mux
output (``flow/frieze_corr/clock_tree.tcl``)::

  [INFO FLW-0934] pad registers: 35 fixed beside their pads
  [INFO FLW-0935] u_core/u_clock_reset/rx_capture_leaf_0: 7 capture registers
  [INFO FLW-0935] u_core/u_clock_reset/rx_capture_n_leaf_0: 5 capture registers
  [INFO FLW-0936] capture tree joined to u_core/u_clock_reset/rx_clock_root

============================================= ============ ==============
figure                                        run 18       run 19
============================================= ============ ==============
buffers and delay cells on the pad paths      363          16
registers behind the 16 ``rx_sample`` pads    144          32
functional setup, slow (sign-off)             -0.453 ns    -0.294 ns
worst hold, any mode and corner (sign-off)    -2.49 ns     +0.039 ns
flat utilization                              50.01%       49.9%
``scan_out`` known after reset                fails        passes
============================================= ============ ==============

The 16 remaining cells are one hold delay cell on each I bit. The falling
edge of ``rx_clk`` leaves its pad on the fall arc, 0.68 to 0.86 ns at the
slow corner against 0.13 ns for a rising data bit, so the I registers need
about 0.4 ns more than the capture tree gives (``doc/plan.rst``, "Receiver
capture clocking"). Run 19's functional setup miss is no longer on the
receiver: it is two imaging paths, ``select_index`` to ``chosen[102]``,
which the flow's repair left 0.29 ns short under sign-off's 12% larger
capacitance.

Sign-off's ``clocks`` check holds each port register to the mean arrival
of its whole clock, so the capture registers, 1.1 to 1.8 ns after the pad
against a mean of 2.7 ns, are listed as registers clocked apart for pin
timing (``signoff/frieze_corr.toml``).

Test modes
----------

The written test protocol (``doc/integration.rst``, "Test") holds ``rst_n``
high in shift and capture, which removes run 18's recovery misses into the
falling-edge downlink registers. In capture the tester changes the inputs
20% to 25% of the period after the falling edge, so they hold across both
capture edges. A first draft timed them from the rising edge, and the
falling-edge I registers then read -10.8 ns against the wrong edge.

Run 18's hold miss at ``scan_in[1]`` came back after routing in run 19
(-2.46 ns at the slow corner): the functional repair at global route sees
the shift-mode hold cells on ``scan_in`` as idle buffers. The ECO stage now
repairs hold in each test mode on the routed chip.

ECO stage
---------

``flow/frieze_corr/eco.tcl`` runs on the routed database in one session a
step: electrical limits, hold in shift, hold in capture, then setup and
hold in the functional mode. Each session reads a SPEF extracted in a
session of its own, since the detailed router could not read back wires
that extraction had rewritten in the same session::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1156.24, 2319.45) end=(1156.32, 2318.82), layer Metal2 ...

Run 19's ECO (shift, capture and functional sessions only)::

  [INFO FLW-0940] eco before, shift slow: setup 3.125, hold -2.460
  [INFO FLW-0941] eco shift: 13 cells new, resized or moved, 23 nets to route
  [INFO FLW-0941] eco capture: 0 cells new, resized or moved, 0 nets to route
  [INFO FLW-0941] eco func: 28 cells new, resized or moved, 51 nets to route

Sign-off on run 19 then showed two classes that the flow had not repaired:

* ``electrical``: 41 SRAM inputs over their 0.595 ns limit at the slow
  corner, most of them ``A_DIN`` of the G-matrix pair 4 and 5 at up to
  1.68 ns, once the slew margin went back from 40% to 20%;
* ``clocks``: six register clock pins at 405 ps at the typical corner,
  hung by the tree builder on an upper level of the ``core_clk`` tree
  across the array (``u_sample_fifo/read_count[2]`` is 690 um from its
  tree buffer).

Run 20 adds the electrical session for both, a buffer beside each slow
SRAM input and each slow register clock pin, and repairs functional setup
with a 0.3 ns margin for sign-off's larger capacitance.

Run 20
------

Run 20 rebuilt the tree with the capture protocol timed from the falling
edge and ran the four ECO sessions::

  [INFO FLW-0943] eco electrical: 7 clock pins buffered beside them
  [INFO FLW-0944] eco electrical: 22 SRAM input nets buffered beside their pins
  [INFO FLW-0941] eco electrical: 48 cells new, resized or moved, 92 nets to route
  [INFO FLW-0941] eco shift: 10 cells new, resized or moved, 17 nets to route
  [INFO FLW-0941] eco capture: 0 cells new, resized or moved, 0 nets to route
  [INFO FLW-0941] eco func: 2 cells new, resized or moved, 4 nets to route

The functional session's setup repair crashed in buffer removal on the new
SRAM buffers. It was rerun alone with buffer removal left out, on the
database that the capture session had written, and the other sessions were
not rerun for that change, which touches only the functional session.

Sign-off of run 20 (``--only`` the timing, layout and netlist checks, not
drc, lvs or the bench on the RTL):

================================== ============== ==============
item                               run 19         run 20
================================== ============== ==============
setup, func, slow                  -0.294 ns      -0.355 ns
hold, worst mode and corner        +0.039 ns      +0.035 ns
setup, shift / capture, slow       +3.11 / +10.41 +2.99 / +10.41
clock slew, typical                405 ps         134 ps
port skew (listed registers apart) passes         passes
SRAM inputs over slew limit        41             24
IR drop                            not run        0.38%
gate-level bench                   not run        pass
================================== ============== ==============

The setup miss is the same imaging path as run 19,
``select_index[0]`` to ``chosen[102]``. The ECO's extraction, the flow's
nominal one, gave it +0.31 ns, flat timing with the same extraction gives
+0.248 ns, and sign-off, with 12% more capacitance at the slow corner and
its own via resistances, -0.355 ns. The ECO's 0.3 ns margin does not cover a
difference of 0.6 ns on this path, which runs along the G-matrix SRAM
column.

The SRAM buffers did not cure the data inputs of G-matrix SRAMs 4 and 5:
``A_DIN[48]`` now reads 2.78 ns, since the buffer beside the pins still
drives the long net from the other pair's side, and the repair of the same
session left two buffers at 330 fF against 300 fF. The next step was to
split each such net at its driver, with one buffer for each SRAM pair, in
the electrical session, and to judge setup in the ECO against sign-off's
own parasitics (``signoff run --only parasitics``) rather than the flow's.
Runs 21 and 22 made both changes. The electrical session puts a buffer
beside each SRAM pair on such a net, and every ECO session reads
sign-off's parasitics, one SPEF a corner. Their sign-off read +0.410 ns of
functional setup and no SRAM input over its limit (``eco_parasitics.rst``).

Own checks on run 20: floorplan and flat utilization (49.9%), receiver
registers beside their pads, scan shift (chains of 2,373 to 2,375 cycles),
four-state reset, signal layers and flat timing at both corners (slow
setup +0.248 ns, fast hold +0.049 ns) pass.
