Flat timing of the routed chip
==============================

The last routed databases, the top's of 22 December at 23:36 UTC (run 10
in Runs) and the array's of 22:53 UTC (run 8, on whose views the top was
built), were timed as one design in OpenSTA 3.1.0. The top's final netlist
and the array's final netlist are linked together, so the array is its own
netlist and not its Liberty view. Each level has its own parasitics,
extracted by OpenRCX from its final database with the platform's rules and
read onto the array instance ``u_core/u_array``, which is found by its
master. The functional mode's SDC is read from the repository root with
the clocks propagated and its 5% derate. Each corner runs in a session of
its own. Both databases were copied to ``build/flat_timing`` before the
runs. The array's results in the flow's folder were overwritten by a later
run at 01:12.

The platform's extraction rules hold a single model, so one extraction of
each level serves both corners. The final netlists leave out the antenna
diodes (240 pins at the top, 105 in the array), and OpenSTA then leaves 23
drivers partly annotated, their RC trees broken at the diode pins. The
driver turns each diode pin into an internal node of its net and adds the
diode's pin capacitance from the corner's Liberty (1.12 fF slow, 1.05 fF
fast). After that every driver with a load is annotated.

The whole sequence is one command, about two minutes on 4 threads::

    scripts/flat_timing.sh [TOP_RESULTS [ARRAY_RESULTS [OUT]]]

The defaults are ``build/frieze_corr/results/base``,
``build/corr_array/results/base`` and ``build/flat_timing``. Given the
copies in ``build/flat_timing/top`` and ``build/flat_timing/block`` it
reuses them. The run recorded here was made on the copies.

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

=================================== =============== ===============
figure                              slow            fast
=================================== =============== ===============
worst setup                         -0.535 ns       +1.220 ns
setup TNS                           -0.535 ns       0
worst hold                          -0.708 ns       -0.395 ns
hold TNS                            -4.985 ns       -2.856 ns
failing endpoints, setup and hold   1 and 9         0 and 9
top to array, setup                 +5.899 ns       +7.294 ns
top to array, hold                  +0.782 ns       +0.306 ns
array to top, setup                 +5.123 ns       +6.981 ns
array to top, hold                  +0.522 ns       +0.244 ns
reset into the array, recovery      +0.782 ns       +5.323 ns
reset into the array, removal       +4.021 ns       +1.539 ns
=================================== =============== ===============

Both corners fail. The setup miss is the imaging ``product_index[0]`` path
into lane 1's ``operand_coefficient[14]``, the same path and figure as the
top timed on the array's views. The hold misses are the nine downlink
registers (``dl_valid`` and ``dl_data``), clocked by ``dl_clk`` through the
divider 1.78 ns (slow) after the framer registers that feed them. The flat
run finds them at the slow corner too, where they are worse (-0.708 ns)
than at the fast corner. No path across the array's boundary is near a
limit. The tightest is the sample word into the array entry register at the
fast corner (+0.306 ns hold).

Clock arrivals
--------------

Insertion is the late arrival of the active edge with the derate, less the
clock's own edge. Skew is the spread of those arrivals.

===================================== ======================== ========================
``core_clk``, ns                      slow                     fast
===================================== ======================== ========================
top registers (3,957), mean and range 3.253, 3.014 to 3.720    1.526, 1.387 to 1.888
array registers (4,783)               3.426, 3.247 to 3.473    1.698, 1.615 to 1.740
SRAM clock pins (14)                  1.833, 1.704 to 1.983    0.903, 0.798 to 1.020
skew, registers of both levels        0.706                    0.502
global skew, SRAM clock pins included 2.016                    1.090
top to array, capture less launch     -0.220, -0.292 to +0.143 -0.121, -0.173 to +0.165
array to top, capture less launch     -0.136, -0.270 to -0.052 -0.162, -0.223 to -0.114
least SRAM margin, late against late  1.067 (visibility SRAM)  0.391 (visibility SRAM)
least SRAM margin, early capture      0.725 (visibility SRAM)  0.238 (visibility SRAM)
===================================== ======================== ========================

The ranges are over the sinks, and for the boundary over the paths that
cross it (42 into the array, 37 out of it).

The array's registers are clocked 0.17 ns later than the top's on average
at both corners, and its boundary registers lie within 36 ps of each
other. The top registers that launch into the array are late ones of the
top's tree (mean 3.615 ns slow), so the array captures 0.22 ns ahead of
its launch on average. Every SRAM clock arrives ahead of each register
that captures its output, with either comparison. The two write ports of
the accumulator banks have no capture register. The other clocks reach
only the top, ``rx_clk`` with 472 registers (2.073 to 3.463 ns slow, the
falling-edge sample capture included), ``ul_clk`` with 64 (1.394 to 1.413
ns) and ``dl_clk`` with 9 (4.679 ns).

Bus latencies
-------------

The delay runs from the launching clock pin, or from the input delay at a
pad, to the capturing pin, at the slow corner, and ends counts the
segment's endpoints. Lengths are those of the whole routed nets on the
worst path to each endpoint, at both levels.

=================================== ===== ======== ========= ====== ====== ====== ======
segment                             ends  delay ns slack ns  Metal2 Metal3 Metal4 Metal5
                                                             mm     mm     mm     mm
=================================== ===== ======== ========= ====== ====== ====== ======
pads to I capture                   16    6.481    +3.322    3.20   1.49   1.91   0.01
pads to FIFO entry (Q)              128   5.806    +3.331    4.07   2.26   1.16   0.01
I capture to FIFO entry             128   1.058    +10.509   1.49   1.31   1.03   0
FIFO entry to read register         39    2.094    +6.233    2.43   2.98   3.79   0.03
write pointer to synchronizer       3     0.388    +7.930    0.06   0.05   0      0
synchronizer stages                 4     0.361    +7.715    0.07   0.05   0      0
synchronizer to read register       44    4.552    +3.564    1.00   0.84   0.73   0.02
read register to output register    40    1.208    +7.042    0.87   0.80   0.16   0
output register to array entry      40    1.729    +5.923    3.03   3.56   2.74   0.62
array entry to trunk                41    0.625    +7.287    0.25   0.99   0.03   1.72
trunk to row registers              311   2.040    +5.774    4.44   21.29  34.53  13.15
trunk to control station            41    2.041    +5.792    3.61   15.80  24.47  8.00
select to row mux                   126   3.788    +4.116    8.37   16.25  26.29  2.92
row mux to column stage             21    1.998    +5.738    0.42   1.85   8.49   2.49
column stage to array output        7     0.845    +7.106    0.14   0.51   0.35   0
array output to readout input       25    0.799    +6.868    1.21   2.33   0.50   0.15
readout input to SRAM read port     22    5.467    +1.166    1.35   2.02   1.78   0.92
readout input to aligned count      17    0.978    +7.066    0.23   0.44   0.34   0
SRAM read to read data capture      64    7.041    +2.032    1.89   0.76   0.38   0
read data capture to sum register   32    4.740    +2.989    0.57   1.39   0.08   0.04
sum register to SRAM write port     86    1.516    +4.910    3.34   4.88   1.99   0.44
=================================== ===== ======== ========= ====== ====== ====== ======

Every segment meets setup at the slow corner. Neither bus stays on Metal2
to Metal4 as planned. The array routes signals up to Metal5 and uses it for
the trunk and the row stations (13.2 mm on the trunk-to-row nets), and the
top puts 0.62 mm of the sample word into the array on Metal5. No bus net
uses TopMetal1. The pad inputs are long because of hold repair. The worst,
``rx_sample[0]`` to its I capture register, passes eight delay cells
(5.45 ns). The tightest segment is the read address into the accumulator
SRAMs (``start_in`` to ``A_MEN``, +1.166 ns).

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
