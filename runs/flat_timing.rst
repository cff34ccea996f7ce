Flat timing of the routed chip
==============================

The routed chip of run 22 was timed as one design in OpenSTA 3.1.0, from
the top's final database after the ECO (md5 c8261033) and the array's
(md5 bbee2d54), the block of run 11 on which the top was built. Run 22's
reports were written by ``make signoff`` in release 1.1 (``release.rst``),
whose databases are byte-identical to run 22's. Their headers gave the
inputs::

  top: build/frieze_corr/results/base/6_final.odb and .v of 2026-12-24 00:16 UTC (odb md5 c8261033), copied to build/flat_timing/top
  array (u_core/u_array): build/corr_array/results/base/6_final.odb and .v of 2026-12-23 22:06 UTC (odb md5 bbee2d54), copied to build/flat_timing/block

The committed reports are now run 24's, written by ``make signoff`` in
release 1.2 from the top's database of md5 b21c22b3 and the same array.
The sections below describe run 22, and the last one compares run 24.

The top's final netlist and the array's final netlist are linked together,
so the array is timed from its own netlist and not from its Liberty view.
The array instance is found by its master. Each level has its own
parasitics, extracted by OpenRCX from its final database with the
platform's ``rcx_patterns.rules``, and the array's are read onto
``u_core/u_array``. The functional mode's SDC
(``constraints/frieze_corr/func.sdc``) is read with the clocks propagated
and its 5% derate. Each corner is loaded in a session of its own, because
with both corners loaded the latency of the generated clock ``dl_clk`` would
mix them. A corner reads the cells' and pads' Liberty and that of the three
SRAM types. The kit has one fast SRAM view, at -55 C, which is read beside
the cells' -40 C view.

The platform's extraction rules hold a single model, so one extraction of
each level serves both corners. The final netlists leave out the antenna
diodes, and OpenSTA would then break each RC tree at a diode pin and leave
its driver partly annotated. The driver turns each diode pin into an
internal node of its net and adds the diode's pin capacitance from the
corner's Liberty (1.12 fF slow, 1.05 fF fast). After that every driver with
a load must be annotated. A driver may lack parasitics only where its net
has no load or is the bond connection of a port to its pad.

The whole sequence is one command, which ``make check-routed`` runs with
its defaults as one of the own checks of ``make signoff``::

    scripts/flat_timing.sh [TOP_RESULTS [ARRAY_RESULTS [OUT]]]

The defaults are ``build/frieze_corr/results/base``,
``build/corr_array/results/base`` and ``build/flat_timing``. The driver
first copies each level's ``6_final.odb`` and ``6_final.v`` to ``OUT/top``
and ``OUT/block``, since the flow overwrites its results, and writes the
file date and md5 that the report headers repeat. Given the copies
themselves, it reuses them. Flat timing and clock arrivals run at each
corner and bus latencies at the slow corner, five OpenSTA sessions of 4
threads, and ``bus_layers.tcl`` then reads the routed wires of both
databases in OpenROAD.

================================= ====================================================== ==========================
script                            measures                                               report
================================= ====================================================== ==========================
``flat_timing.tcl``               worst slack, TNS, path groups, worst paths, crossings  ``flat_timing_slow.rpt``
                                                                                         and ``_fast.rpt``
``clock_arrivals.tcl``            insertion and skew at every register and SRAM clock    ``clock_arrivals.rpt``
                                  pin, boundary registers, SRAM against capture
``bus_latency.tcl`` (OpenSTA)     register-to-register delay and slack of each bus       ``bus_latency.rpt``
                                  segment
``bus_layers.tcl`` (OpenROAD)     routed length of each segment's nets by layer          ``bus_latency.rpt``
================================= ====================================================== ==========================

The three timing scripts share the design loading of ``flat_design.tcl``,
and ``flat_parasitics.tcl`` extracts one level.

Each script stops with a message and a non-zero exit when an input is
missing, a report section or an expected path group is empty, a driver
with loads has no parasitics, or a limit is broken: negative setup or hold
slack, or an SRAM clocked after a register that captures its output.

Timing
------

Run 22 meets setup and hold at both corners, with no failing endpoint.

=================================== =============== ===============
run 22                              slow            fast
=================================== =============== ===============
worst setup                         +0.552 ns       +1.258 ns
setup TNS                           0               0
worst hold                          +0.211 ns       +0.050 ns
hold TNS                            0               0
failing endpoints, setup and hold   0 and 0         0 and 0
top to array, setup                 +5.344 ns       +7.030 ns
top to array, hold                  +0.650 ns       +0.193 ns
array to top, setup                 +5.342 ns       +7.050 ns
array to top, hold                  +0.599 ns       +0.289 ns
reset into the array, recovery      +1.898 ns       +5.858 ns
reset into the array, removal       +3.155 ns       +1.113 ns
=================================== =============== ===============

The worst slack of each path group in run 22, in ns:

============== ========== ========== ========== ==========
group          setup slow setup fast hold slow  hold fast
============== ========== ========== ========== ==========
``core_clk``   +0.552     +3.785     +0.237     +0.050
``rx_clk``     +6.158     +6.916     +0.211     +0.115
``ul_clk``     +16.362    +16.386    +0.432     +0.144
``dl_clk``     +1.041     +1.258     +0.557     +0.198
asynchronous   +1.898     +5.858     +0.720     +0.202
path delay     +1.049     +5.518     n/a        n/a
============== ========== ========== ========== ==========

In run 22 the tightest setup path at the slow corner is a G-matrix read
address, ``u_core/u_imaging/read_select[2]`` into ``A_ADDR[6]`` of G-matrix
SRAM 6 (+0.552 ns). It passes seven hold delay cells, and the SRAM's clock
arrives 1.763 ns after the edge against 3.338 ns at the launching register.
At the fast corner the downlink outputs are the tightest setup paths
(``dl_data[7]``, +1.258 ns).

Sign-off times the top alone, on the array's Liberty view, and reads the
same path at +0.410 ns. The two extractions differ. Sign-off extracts with
its own via resistances and scales the rules' single model by corner
(wire capacitance times 1.12 at slow and 0.88 at fast), while this run
reads the platform's nominal extraction at both corners, so its slow-corner
slack is the larger (``eco_parasitics.rst``, "Cause").

The tightest hold path of run 22 at the slow corner is a pad input into its
I capture register (``rx_sample[15]`` to ``in_phase[15]``, +0.211 ns). At
the fast corner two paths share the worst hold slack (+0.050 ns), the
imaging ``capture[325]`` into ``chosen[85]`` and, in row 2 of the array, a
sample bit into the scan input of a correlator's ``held_count``. No path
across the array's boundary is near a limit. The tightest is the sample
word into the array's entry register at the fast corner
(``sample_word[35]`` to ``entry_word[35]``, +0.193 ns hold).

Clock arrivals
--------------

Insertion is the late arrival of the active edge with the derate, less the
clock's own edge. Skew is the spread of those arrivals. All 9,512 clock pins
of run 22 are clocked.

===================================== ======================== ========================
run 22, ``core_clk``, ns              slow                     fast
===================================== ======================== ========================
top registers (4,111), mean and range 3.290, 3.049 to 3.891    1.601, 1.462 to 2.042
array registers (4,783)               3.583, 3.387 to 3.666    1.834, 1.741 to 1.877
SRAM clock pins (14)                  1.952, 1.864 to 2.030    0.991, 0.934 to 1.097
skew, registers of both levels        0.842                    0.580
global skew, SRAM clock pins included 2.026                    1.108
top to array, capture less launch     -0.157, -0.239 to +0.255 -0.110, -0.177 to +0.222
array to top, capture less launch     -0.243, -0.263 to -0.202 -0.217, -0.233 to -0.201
least SRAM margin, late against late  1.123 (visibility SRAM)  0.441 (G-matrix SRAM 5)
least SRAM margin, early capture      0.772 (visibility SRAM)  0.276 (G-matrix SRAM 5)
===================================== ======================== ========================

The ranges are over the sinks, and for the boundary over the paths that
cross it (42 into the array, 37 out of it).

The array's registers are clocked later than the top's on average at both
corners (3.583 against 3.290 ns slow), and its boundary registers lie
within 22 ps of each other at the slow corner. The top registers that
launch into the array are late ones of the top's tree (mean 3.693 ns slow,
against 3.536 ns at the array's capture registers), so the array captures
0.157 ns ahead of its launch on average. The SRAM clock pins arrive well
ahead of the registers that capture their outputs, by at least 1.123 ns at
the slow corner and 0.441 ns at the fast corner. The capture register's
early arrival against the SRAM's late one still leaves at least 0.276 ns
(fast). The two write ports of the accumulator banks (``B_CLK``) have no
capture register.

The other clocks reach only the top, ``rx_clk`` with 531 registers (1.225
to 3.781 ns slow), ``ul_clk`` with 64 (1.424 to 1.449 ns) and ``dl_clk``
with 9 (4.528 to 4.532 ns).

Bus latencies
-------------

The delay runs from the launching clock pin, or from the input delay at a
pad, to the capturing pin, so it holds the clock-to-output delay and the
wires and not the clock insertion. The figures are run 22's at the slow
corner, and ends counts the segment's endpoints. Lengths are those of the
whole routed nets on the worst path to each endpoint, at both levels.

======= ================================= ==== ======== ======== ====== ====== ====== ====== =========
bus     segment                           ends delay ns slack ns Metal2 Metal3 Metal4 Metal5 TopMetal1
                                                                 mm     mm     mm     mm     mm
======= ================================= ==== ======== ======== ====== ====== ====== ====== =========
sample  pads to I capture                 16   1.725    +6.812   0.26   0.67   0      0      0
sample  pads to Q capture                 16   1.725    +6.314   0.20   0.67   0      0      0
sample  I capture to main tree            16   0.670    +12.700  2.13   0.44   1.56   0      0
sample  Q capture to main tree            16   0.682    +13.868  2.01   0.30   1.83   0      0
sample  main tree to FIFO entry           256  2.659    +10.479  3.50   2.73   2.77   0.01   0
sample  FIFO entry to read register       39   1.771    +6.567   2.55   2.25   4.96   0.04   0.01
sample  write pointer to synchronizer     3    0.430    +7.879   0.05   0.05   0.04   0      0
sample  synchronizer stages               4    0.356    +7.698   0.01   0.01   0      0      0
sample  synchronizer to read register     44   4.188    +3.942   0.82   0.84   0.35   0      0
sample  read register to output register  40   1.701    +6.269   1.05   0.82   0.27   0.06   0.01
sample  output register to array entry    40   1.437    +6.127   2.92   3.54   3.44   0.81   0.12
sample  array entry to trunk              41   0.618    +7.292   0.26   0.96   0.01   1.73   0
sample  trunk to row registers            311  2.091    +5.768   3.29   21.00  35.62  13.61  0
sample  trunk to control station          41   2.092    +5.767   2.28   15.24  25.73  8.83   0
readout select to row mux                 126  3.729    +4.147   8.39   16.42  26.03  3.25   0
readout row mux to column stage           21   1.913    +5.925   0.51   2.02   8.34   2.25   0
readout column stage to array output      7    0.796    +7.233   0.18   0.49   0.31   0      0
readout array output to readout input     25   0.648    +6.902   0.83   1.75   0.64   0.27   0
readout readout input to SRAM read port   22   5.631    +1.138   1.17   2.10   1.60   1.34   0.28
readout readout input to aligned count    17   0.586    +7.392   0.20   0.47   0.05   0      0
readout SRAM read to read data capture    64   7.007    +2.041   1.61   0.41   0.75   0      0
readout read data capture to sum register 32   5.479    +2.432   0.54   1.58   0.05   0.02   0
readout sum register to SRAM write port   86   1.147    +5.406   2.03   2.70   3.13   2.40   0
======= ================================= ==== ======== ======== ====== ====== ====== ====== =========

Every segment of run 22 meets setup at the slow corner. The tightest is the
read enable of the accumulator SRAMs (``clear_in`` to ``A_MEN`` of bank 1,
+1.138 ns), and the longest delay is the SRAM read into the read data
capture (``A_DOUT[15]`` to ``bank_read_data[47]``, 7.007 ns). The pad
inputs reach their capture registers in 1.725 ns.

In run 22 both buses use Metal2 to Metal5 and some TopMetal1. The sample
bus stays on Metal2 to Metal4 up to the FIFO entries, apart from 5.3 um of
Metal5 on the entry nets, and its pad inputs use only Metal2 and Metal3.
On the data path from the FIFO entries to the array's entry registers it
adds Metal5 and TopMetal1 (14.9 um of TopMetal1 into the read registers,
14.3 um into the output registers and 122.6 um into the array), while the
pointer synchronizer stays on Metal2 to Metal4. Inside the array the
sample bus has no TopMetal1, and Metal5 takes 1.73 mm on the
entry-to-trunk nets and 13.61 mm on the trunk-to-row nets. The readout bus
has Metal5 on six of its nine segments and TopMetal1 only on the segment
into the SRAM read ports (275.9 um).

Failure on a bad input
----------------------

Each of these bad inputs stopped the run with exit status 1 before it wrote
a report. The wrong instance path was given to the driver as
``FLAT_ARRAY_PATH=u_core/u_arry`` and stopped all five timing sessions.

======================================= ==================================================================
bad input                               message
======================================= ==================================================================
wrong array instance path               ``Error 276: flat_design.tcl line 62, path instance 'u_core/u_arry'
                                        not found.``
no array SPEF for the slow corner       ``missing input /tmp/missing_spef/block_slow.spef``
raw extractions, diode pins left in     ``23 drivers partially annotated from .../top_slow.spef and
                                        .../block_slow.spef``
no array results folder (driver)        ``Error: missing input build/corr_array/results/missing/6_final.odb``
unknown bus pin, ``bus_layers.tcl``     ``no instance entry_wrd[3]$_DFF_PN0_ in corr_array``
======================================= ==================================================================

The committed reports were unchanged by these runs.

Open points
-----------

The array and the top must come from matching runs, and the driver pairs
whatever the two results folders hold. It checks only that a database is
not newer than its netlist. The SRAM limit is judged on late arrivals at
both ends, and the early-against-late margin is reported beside it. That
limit and a negative bus slack have not been seen to fail, as no input
breaks them. The layer lengths count whole nets, branches to other
endpoints included.

Run 10
------

Run 10, the top's database of 22 December at 23:36 UTC on the array of
run 8, failed at both corners. Setup missed by 0.535 ns at the slow corner
on the imaging ``product_index[0]`` path into lane 1's
``operand_coefficient[14]``. Hold missed by 0.708 ns at the slow corner and
0.395 ns at the fast corner on the nine downlink registers (``dl_valid``
and ``dl_data``), which ``dl_clk`` clocked through the divider 1.78 ns
(slow) after the framer registers that feed them.

Later runs fixed both. The imaging path was split by the coefficient stage
(``imaging_pipeline.rst``), and the hold of the downlink registers is
described in ``top_clock_tree.rst``. The final result is run 22
(``eco_parasitics.rst``), whose figures are given above.

Run 24
------

Run 24 keeps run 22's route and adds the ECO's tie session and a second
electrical session (``eco_ties.rst``). Its flat timing, from the committed
reports:

=============================== =============== ===============
worst slack, ns                 run 22          run 24
=============================== =============== ===============
setup, slow                     +0.552          +0.553
hold, slow                      +0.211          +0.211
``core_clk`` group, slow        +0.552 / +0.237 +0.553 / +0.237
``dl_clk`` group, slow          +1.041 / +0.557 +1.037 / +0.557
asynchronous group, slow        +1.898 / +0.720 +1.907 / +0.589
setup, fast                     +1.258          +1.247
hold, fast                      +0.050          +0.048
=============================== =============== ===============

The group rows give setup and then hold.

The tightest setup path at the slow corner is the same G-matrix read
address, and ``make signoff`` found every check of flat timing, clock
arrivals and bus latencies within its limits.
