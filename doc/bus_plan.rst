Bus plan
========

Two buses cross the core and carry the latency bounds of the chip: the
sample bus from the west pads into every row of the array, and the readout
bus from the array's rows to the accumulator SRAMs. Both are registered at
every station below, and no two stations of a bus face each other across an
SRAM, so neither bus needs to cross the memories. As routed, both buses use
Metal5 inside the array and at the top, and the top's segments into the
array's entry register and into the SRAM read ports also use some TopMetal1,
as do two segments inside the input unit, by about 15 um each (tables
below). Twelve nets of the top's logic cross accumulator SRAM 0 on
TopMetal1, 0.21 mm each, and one of them is a bit of the imaging unit's
read address. They are among 46 signal nets of the top that cross an SRAM,
with 13.0 mm of TopMetal1 and 2.1 mm of Metal5 in all
(``scripts/wires_over_srams.py`` on run 24, ``runs/wires_over_srams.rpt``).
The latencies in cycles are those that the chip testbench measures, on the
RTL and on the routed netlist (sign-off's gate-level run). The delays and
layers below are those of routed run 24 at the slow corner, from
``scripts/bus_latency.tcl`` and ``scripts/bus_layers.tcl``
(``runs/bus_latency.rpt``).

Sample bus
----------

32 sample bits and 7 flag bits, one word about every third core cycle.

===================================== ======================== =============== ===========================
station                               place (core, um)         clock           latency
===================================== ======================== =============== ===========================
I capture, falling edge               beside each pad          ``rx_clk``      0.5 rx cycle after launch
Q capture, rising edge                beside each pad          ``rx_clk``      1.0 rx cycle
pair on the main tree                 input strip              ``rx_clk``      1.5 rx cycles
pair written into the FIFO            input strip              ``rx_clk``      2.0 rx cycles
Gray pointer synchronizer             input strip              ``core_clk``    2 core cycles
read register                         input strip              ``core_clk``    1 core cycle
input unit output register            input strip              ``core_clk``    1 core cycle
array entry register                  array west edge, y 1,040 ``core_clk``    1 core cycle
trunk register                        array, mid-height        ``core_clk``    1 core cycle
row register (18) and control station each row                 ``core_clk``    1 core cycle
===================================== ======================== =============== ===========================

Measured pad to counter: 4.24 rx cycles at most in the snapshot run, and
4.00 to 4.33 over the 78 snapshots of all bench runs, on the RTL and on the
routed netlists of runs 22 and 24 (bench of commit 63d85c8; bound 5, equal for all
elements by construction).

================================ ============ ============ ========================================
segment, run 24                  delay (ns)   slack (ns)   routed wire (mm), Metal2/3/4/5/TopMetal1
================================ ============ ============ ========================================
pads to I capture                1.73         +6.81        0.3 / 0.7 / 0.0 / 0.0 / 0.0
pads to Q capture                1.73         +6.31        0.2 / 0.7 / 0.0 / 0.0 / 0.0
I capture to main tree           0.67         +12.70       2.1 / 0.4 / 1.6 / 0.0 / 0.0
Q capture to main tree           0.68         +13.87       2.0 / 0.3 / 1.8 / 0.0 / 0.0
main tree to FIFO entry          2.66         +10.48       3.5 / 2.7 / 2.8 / 0.0 / 0.0
FIFO entry to read register      1.82         +6.52        2.5 / 2.3 / 5.0 / 0.0 / 0.0
write pointer to synchronizer    0.42         +7.90        0.0 / 0.0 / 0.0 / 0.0 / 0.0
synchronizer stages              0.36         +7.70        0.0 / 0.0 / 0.0 / 0.0 / 0.0
synchronizer to read register    4.19         +3.94        0.8 / 0.8 / 0.3 / 0.0 / 0.0
read register to output register 1.70         +6.28        1.1 / 0.8 / 0.3 / 0.1 / 0.0
output register to array entry   1.44         +6.13        2.9 / 3.5 / 3.4 / 0.8 / 0.1
array entry to trunk             0.62         +7.29        0.3 / 1.0 / 0.0 / 1.7 / 0.0
trunk to row registers           2.09         +5.77        3.3 / 21.0 / 35.6 / 13.6 / 0.0
trunk to control station         2.09         +5.77        2.3 / 15.2 / 25.7 / 8.8 / 0.0
================================ ============ ============ ========================================

Each pad now drives one I and one Q register beside it, and only the I
bits carry a hold delay cell, for the slow fall arc of the ``rx_clk`` pad.
The routed wire is the length of the nets on the worst path to each
endpoint, both levels together. No signal net is routed above TopMetal1
(``scripts/signal_layers.py``, run 24).

Readout bus
-----------

One count of w bits with its 9-bit index per core cycle, 288 counts per
dump.

============================ ======================== ===========================
station                      place (core, um)         cycle from select
============================ ======================== ===========================
select register              each row                 0
row mux register (16:1)      each row                 1
column stage register        three groups of six rows 2
array output register        array east edge          3
readout input register       readout channel, x 770+  4
accumulator read data        next to the SRAM pins    5
sum register                 readout channel          6
accumulator write            SRAM port B              7
============================ ======================== ===========================

Measured: 7 core cycles from select to write (bound 8) and 295 cycles from
loading the holding registers to the last write (bound 300).

================================= ============ ============ ========================================
segment, run 24                   delay (ns)   slack (ns)   routed wire (mm), Metal2/3/4/5/TopMetal1
================================= ============ ============ ========================================
select to row mux                 3.73         +4.15        8.4 / 16.4 / 26.0 / 3.2 / 0.0
row mux to column stage           1.91         +5.92        0.5 / 2.0 / 8.3 / 2.2 / 0.0
column stage to array output      0.80         +7.23        0.2 / 0.5 / 0.3 / 0.0 / 0.0
array output to readout input     0.65         +6.90        0.8 / 1.8 / 0.6 / 0.3 / 0.0
readout input to SRAM read port   5.66         +1.09        1.2 / 2.1 / 1.6 / 1.3 / 0.3
readout input to aligned count    0.59         +7.39        0.2 / 0.5 / 0.1 / 0.0 / 0.0
SRAM read to read-data capture    7.01         +2.07        1.6 / 0.4 / 0.7 / 0.0 / 0.0
read-data capture to sum register 5.44         +2.47        0.5 / 1.6 / 0.1 / 0.0 / 0.0
sum register to SRAM write port   1.14         +5.44        2.0 / 2.7 / 3.1 / 2.4 / 0.0
================================= ============ ============ ========================================

The readout bus meets setup at every station with at least 1.09 ns.

Other long paths
----------------

===================================== ====================================== ==============================================
path                                  stations                               note
===================================== ====================================== ==============================================
snapshot word, array to link          array output register, link pending    held still until the next arm, across 1.9 mm
                                      register
visibility reads, link to calibration request, accept, SRAM capture          a read takes up to 16 core cycles; the link
                                      register, link data register           fetches two words ahead and sends one word
                                                                             every 8 core cycles
gain and G-matrix writes              packet register, one-entry buffer      one packet per 24 nibbles at most
===================================== ====================================== ==============================================
