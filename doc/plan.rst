frieze-corr plan
================

frieze-corr is the correlator and imaging chip of a 16-receiver L-band
aperture-synthesis radiometer. Each receiver delivers one-bit I and Q samples
at 38.4 MS/s. The chip correlates every pair of elements, accumulates the
counts over an integration, calibrates them into a visibility vector, turns
that vector into a 64-pixel brightness-temperature image and sends both to
the instrument computer. It is built in IHP SG13G2 with the kit's SRAM
macros and I/O cells and closes at 115.2 MHz (8.68 ns) at the slow corner
with 5% OCV.

What is seen at the pads, and everything a testbench needs, is in
:doc:`interface`.

Levels
------

=============== =============== =================================================== ================
level           module          contents                                            cells, estimate
=============== =============== =================================================== ================
``frieze_corr`` ``frieze_corr`` pad ring, ``frieze_core`` with every unit but the   17,000
                                array, 12 SRAMs, one ``corr_array`` instance
``corr_array``  ``corr_array``  288 correlators, sample stations, readout mux       14,000
                                stations and readout sequencer
=============== =============== =================================================== ================

``corr_array`` is hardened once and placed as a macro in the top. It is
tested where it stands by the chip testbench, and alone by its own
testbench (``tests/corr_array_tb.sv``).

Data flow and units
-------------------

Samples enter on the west edge, are correlated in the array, accumulated
beside it, calibrated, imaged and leave on the east edge. Every unit runs on
``core_clk`` except the capture halves of the input and link units.

==================== ============================ =====================================================
unit                 module                       function
==================== ============================ =====================================================
input                ``input_unit``               DDR capture, sample numbering, dump and integration
                                                  flags, front-end controls, guard time, configuration
                                                  load, 8-word sample FIFO into ``core_clk``
correlator array     ``corr_array``               240 cross, 16 same-element and 32 ones correlators,
                                                  each an XNOR, a ``COUNT_WIDTH``-bit counter and a
                                                  holding register; stations and readout sequencer
readout              ``readout_unit``             one count per cycle into 32-bit accumulators,
                                                  read-modify-write on two ping-pong accumulator SRAMs,
                                                  dump count and readout figures per integration
calibration          ``calibration_unit``         normalization, offset removal, arcsine correction,
                                                  complex gain, visibility vector into the visibility SRAM
imaging              ``imaging_unit``,            64-pixel image from the visibility vector and the
                     2 x ``mac_lane``             inverse G-matrix
link                 ``link_unit``                uplink receiver and packet decoder, configuration
                                                  registers, downlink framer, snapshot
clock and reset      ``clock_reset``              test clock muxes, ``dl_clk`` divider, reset
                                                  synchronizers, sample-path restart sequence
==================== ============================ =====================================================

Wrappers hold every kit cell that the RTL names: ``sram_2p_512x32``,
``sram_1p_256x32``, ``sram_1p_512x64``, ``clock_gate`` (sg13g2_slgcp_1),
``clock_mux`` (sg13g2_mux2_2), ``clock_inverter`` (sg13g2_inv_2),
``clock_buffer`` (sg13g2_buf_4) and ``sync_cell`` (two flip-flops). The kit
cell inside each wrapper is the instance ``u_cell`` (``u_stage0`` and
``u_stage1`` in ``sync_cell``), so constraints can name its pins.

Counter width
-------------

``COUNT_WIDTH`` (w) sets the size of the array and is 7 by default, with 7
to 10 allowed. A dump is D = 2^w - 1 samples, the largest count that fits
the counter. The downlink headers carry w.

w is set once, in ``frieze_settings_pkg``, which gives the default of
``COUNT_WIDTH`` to ``frieze_corr``, ``frieze_core`` and ``corr_array``, so
both levels are built at the same width. ``frieze_core`` passes
``COUNT_WIDTH`` to every unit but the array, which sign-off tests inside the
chip with no override of its parameters, and its elaboration fails when its
own width is not the package's. The top's synthesis also reads the width of
``count_value`` from the array's Liberty view and fails when it is not the
top's w. The chip testbench also runs at w = 8 (``make check-width``).

w is set to 7 from the first synthesis, which counted 33,457 cells for the
chip at w = 7 and 35,116 at w = 8 (standard cells of both levels, SRAMs and
pads aside, no buffers), against the planned 31,000. w = 7 is the nearest.
It halves the dump to 127 samples, so a dump comes every 381 core cycles,
still above the 295 cycles of a readout, and the shortest integration is 29
dumps. The count is in ``runs/counter_width.rst``.

The flow counts more. Sign-off's ``size`` check gives, at w = 7:

=========== ============ =============
level       synth_cells  logic_cells
=========== ============ =============
frieze_corr 29,470       27,449
corr_array  19,708       19,318
chip        49,178       46,767
=========== ============ =============

``synth_cells`` is the flow's synthesized netlist and ``logic_cells`` the
routed one without buffers, clock tree and filler (top: runs 20 and 22, array: run
11). ``scripts/count_cells.sh`` maps the whole chip flat with Yosys's
default ABC script, while the flow synthesizes each level with
``ABC_AREA = 1``, whose script maps for delay and gives more and smaller
cells on this kit, and keeps the hierarchy, so no logic is shared across
module boundaries. The difference has not been broken down by unit.
``COUNT_WIDTH`` is at its minimum of 7, so the size is what the function
needs at this clock: nothing is padded or cut to approach 31,000.

Sample path
-----------

I is launched after the rising edge of ``rx_clk`` and Q after the falling
edge. Each pad has exactly two registers, placed beside it: I is captured
on the falling edge (``in_phase``) and Q on the following rising edge
(``quadrature``). Both move onto the main ``rx_clk`` tree half a period
later, I on the next rising edge (``in_phase_aligned``) and Q on the next
falling edge (``quadrature_aligned``), and the pair is written into the FIFO
at the rising edge after that, one ``rx_clk`` cycle after Q was captured.
No FIFO entry or other register takes a pad's data directly. The flags of
the word are computed from the sample counters and delayed by the same
cycle, so each word carries the flags of its own samples. The three
``fe_ctrl`` pads are driven by a copy of the front-end state that is
clocked with the capture registers.

Receiver capture clocking
~~~~~~~~~~~~~~~~~~~~~~~~~

The 35 ``rx_clk`` port registers (I and Q of 16 pads, three ``fe_ctrl``)
have a short tree of their own. The test mux sits beside the ``rx_clk``
pad. Its output drives the root buffer of the main tree, a root buffer for
the rising-edge port registers and, for the falling edge, an inverter at
the root. The flow sizes the two capture roots up to sg13g2_buf_16 and
sg13g2_inv_16. Each root drives one sg13g2_buf_8 leaf for every group of up
to eight registers along the pad column. The tree builder does not see this tree,
so it is neither cloned nor padded to the depth of the main tree.

Every sample input is timed against both edges with 5.5 ns maximum and
1.0 ns minimum input delay. With the capture clock path c (pad, mux, root
and leaf) and the data path d (pad and a few microns of wire), a capture
register needs

* hold: 1.0 + d - c - 0.05 (uncertainty) - t_hold > 0, so c - d must stay
  under about 0.9 ns, less the 5% derate on each side;
* setup: 13.02 - 5.5 - d + c - 0.25 - t_setup > 0, which leaves about 7 ns.

The two pads are the same cell, but the falling edge of ``rx_clk`` leaves
its pad on the fall arc, 0.68 to 0.86 ns at the slow corner against 0.13 ns
for a rising data bit. For the Q registers, on the rising edge, c - d is
the mux, the root and the leaf, about 0.6 ns at the slow corner, and no
delay cell is needed. For the I registers c - d is about 1.56 ns at the
slow corner, so each I bit takes one delay cell of about 0.5 ns, 16 in all.
Run 18, whose Q bits went into the FIFO entries behind a deep tree (2.6 to
3.9 ns), had 363 buffers and delay cells between the 16 pads and their 144
registers, and run 19 has these 16 (``scripts/pad_path_cells.tcl``). The
main tree arrives up to about 2.5 ns after the capture tree, and each
transfer between the two trees takes half a period (13.02 ns), so that
difference costs neither setup nor hold. The port registers are therefore
well ahead of the mean arrival of the whole ``rx_clk`` tree, and the
sign-off configuration lists them as registers clocked apart for pin
timing.

FIFO word (39 bits):

======= ================ ===================================================
bits    name             meaning
======= ================ ===================================================
31:0    ``samples``      bit 2e is I of element e, bit 2e+1 is Q of element e
32      ``dump_end``     last sample of a dump
33      ``first``        the sample belongs to the first dump of its integration
34      ``last``         the sample belongs to the last dump of its integration
35      ``cal``          the integration is a calibration integration
38:36   ``fe``           ``fe_ctrl`` state of the integration
======= ================ ===================================================

The FIFO has eight entries. Its write pointer is Gray-coded and passes
through a two-flop synchronizer into ``core_clk``. No read pointer goes
back, because at most two entries are ever in use. During a restart the
read pointer takes the synchronized write pointer, so the FIFO empties even
while the ``rx_clk`` side is not reset. The read side issues one
word a cycle when the FIFO is not empty, which is on average every third
``core_clk`` cycle, with a sample strobe. Samples arrive at 38.4 MS/s and
leave at up to 115.2 M words/s, so the FIFO never fills.

The word then passes four ``core_clk`` stations: the input unit's output
register, the array entry register, the trunk register and the row register.
Every row has the same number of stations, so every counter sees a sample
in the same cycle, and the flags travel in the same word.

Latency, pad to counter, in sample cycles (bound: 5, identical for all
elements):

=================================================== ===============
stage                                               sample cycles
=================================================== ===============
I launched to Q captured                            1.0
pair moved to the main tree and written into FIFO   1.0
Gray pointer synchronizer (2) and read register (1) 0.67 to 1.0
four stations                                       1.33
total                                               4.0 to 4.33
=================================================== ===============

A first synchronizer stage that resolves late adds one core cycle, 4.67 at
most. The read register loads only when a word is read, and the stations
load every cycle. A row registers only the sample bits that its own
correlators use. A control station at the same depth as the rows carries
the whole word to the readout sequencer and the snapshot capture.

Configuration reaches the ``rx_clk`` side by a request and acknowledge
crossing. The link unit keeps a staging copy that accepts every register
write at once. When no load is under way and the staging copy has changed,
it is copied into the shadow registers, which then hold still, and a load is
requested. The ``rx_clk`` side takes the shadow registers and acknowledges
as soon as the request is synchronized, running or not, so each load ends
within a few cycles and the next can follow. It applies the copy it took at
the next integration boundary, or at once while it is idle. A later load
replaces a copy that is still waiting, so the last value written is the one
applied. A write never waits, so the packet decoder never stalls.

Correlator array
----------------

The array is 18 rows of 16 correlators. Correlator n (row n / 16, column
n mod 16) produces count n of the readout order in :doc:`interface`. The
sample trunk enters at mid-height on the west edge and splits north and
south with the same number of stations to every row. Counters use a clock
gate enabled by the sample strobe, and holding registers one enabled by the
dump flag.

A sequencer in the array starts one cycle after a ``dump_end`` word has
loaded the holding registers and selects one holding register per cycle,
index 0 to 287. Readout stages (bound: 8 core cycles from select to
accumulator write):

====== ==========================================================================
cycle  stage
====== ==========================================================================
0      select register in the row
1      row mux (16:1) register
2      column mux stage register (18 rows in three groups of six)
3      array output register; ``readout_start`` reached the readout unit's input
       register a cycle earlier, so the accumulator read address is issued now
4      count registered at the readout unit's input
5      accumulator read data captured next to the SRAM
6      sum registered
7      accumulator written on port B
====== ==========================================================================

Every signal that crosses the array boundary is registered on both sides,
which costs one cycle against a single output register. The first holding
register is selected one cycle after the holding registers are loaded and
the last one 288 cycles after it. Its accumulator is written seven cycles
later, 295 cycles after the load, against the 300-cycle bound. A dump comes every 765 core cycles at w = 8 and 381 at w = 7, so each
holding register is read long before it is overwritten.

A clear stops a readout under way. The array and the readout unit register
the clear at the same edge, and the readout unit starts no readout while its
copy is high, for the restart's 16 cycles. ``readout_start``,
``dump_loaded`` and counts already selected can still leave the array up to
two cycles after the clear was taken, and the readout unit discards them
while its copy of the clear is high.

Memories
--------

============ ================================= ===== ======================================================
memory       macro                             count use
============ ================================= ===== ======================================================
accumulators RM_IHPSG13_2P_512x32_c2_bm_bist   2     ping-pong: the accumulating bank reads on port A and
                                                     writes on port B; calibration reads the other on port A
gain table   RM_IHPSG13_1P_256x32_c2_bm_bist   1     two tables of 128 complex gains
visibilities RM_IHPSG13_1P_256x32_c2_bm_bist   1     two vectors of 256 values, two values a word
G-matrix     RM_IHPSG13_1P_512x64_c2_bm_bist   8     64 rows of 256 coefficients, four a word, eight rows
                                                     a macro
============ ================================= ===== ======================================================

The SRAM clock-to-output is 6.4 to 6.7 ns at the slow corner. Every SRAM
output is therefore captured by a register next to its pins with no logic
in between, and each SRAM's clock arrives no later than that register's.
About 1.1 ns remains for wire, derate and skew. A_DLY and B_DLY are tied to
1 and the BIST ports are tied off inside the wrappers.

Access slots:

* Visibility SRAM: imaging owns the even cycles while it runs. Calibration
  writes and link reads take the odd cycles, calibration first, and link
  reads also take even cycles that imaging leaves free. Calibration writes
  one half while imaging and the link read the other.
* Gain SRAM: calibration reads first. An uplink gain write waits in a
  one-entry buffer for the next free cycle.
* G-matrix SRAMs: lane reads first, one 64-bit word every four cycles a
  lane. An uplink G-matrix write waits in a one-entry buffer for a free
  cycle of its SRAM.

Imaging: lane 0 computes pixels 0 to 31 from SRAMs 0 to 3, lane 1 pixels
32 to 63 from SRAMs 4 to 7. Both lanes step through the 256 visibilities of
one pixel together, one product a cycle each, so a visibility value is
read every cycle (one word every second cycle) and each lane reads one
G-matrix word every four cycles. 16,384 products in 8,192 cycles leave no
room for a bubble at a pixel or SRAM boundary, so reads are prefetched.
Reads run five cycles ahead of the lanes' operand registers. The word is
captured next to its SRAM, one coefficient of it is chosen into a register
beside the same SRAM, and only that 16-bit register crosses the imaging
column to its lane. The first routed chip missed setup by 0.54 ns when the
choice of one coefficient among four SRAMs and four positions was made in
one cycle across the column (``runs/imaging_pipeline.rst``).

Clocks and modes
----------------

============= ======================================= ========================= ==============
clock         source                                  period                    modes
============= ======================================= ========================= ==============
``core_clk``  pad ``core_clk``                        8.68 ns; 40 ns in test    func, shift,
                                                                                capture
``rx_clk``    pad ``rx_clk``                          26.04 ns                  func
``ul_clk``    pad ``ul_clk``                          33.33 ns                  func
``dl_clk``    ``core_clk`` divided by 2, forwarded    17.36 ns                  func
              on pad ``dl_clk``
============= ======================================= ========================= ==============

``core_clk``, ``rx_clk`` and ``ul_clk`` are mutually asynchronous.
Crossings: the sample FIFO (rx to core) with its Gray write pointer, the
uplink FIFO (ul to core) with its Gray pointers both ways, the
configuration load request into ``rx_clk`` and its acknowledge back, and
the restart reset into ``rx_clk``. Each is bounded by ``set_max_delay`` of
at most 8.68 ns.

The divider and the downlink output registers sit next to the east pads.
``dl_data`` and ``dl_valid`` are launched by the falling edge of the divided
clock, so timing sees the true half period: 8.68 ns less 7 ns for setup and
8.68 ns less 1 ns for hold, with the same pad type and load on data and
clock.

Clock structure in ``clock_reset``:

========================= ================================================================
instance                  function
========================= ================================================================
``u_rx_clock_mux``        ``rx_clk`` pad, or ``core_clk`` while ``test_mode`` is high
``u_ul_clock_mux``        ``ul_clk`` pad, or ``core_clk`` while ``test_mode`` is high
``dl_divider``            toggle register on ``core_clk``
``u_dl_clock_mux``        divided clock, or ``core_clk`` while ``test_mode`` is high, for the
                          downlink registers
``u_dl_clock_buffer``     divided clock to the ``dl_clk`` output pad
========================= ================================================================

Modes:

========== ============ ============= ======================= =====================================
mode       ``scan_en``  ``test_mode`` ``core_clk``            purpose
========== ============ ============= ======================= =====================================
func       0            0             8.68 ns                 operation
shift      1            1             40 ns (25 MHz)          scan load and unload
capture    0            1             40 ns                   scan capture, every register on
                                                              ``core_clk``
========== ============ ============= ======================= =====================================

With ``test_mode`` high every register is clocked from ``core_clk`` and
every reset comes straight from ``rst_n``. In capture mode the paths
between the functional clock domains are ordinary synchronous paths, so
they are closed for setup and hold like any other, with no asynchronous
exception.

Scan is full, with four chains of balanced length that pass through
``corr_array``, which has its own ``scan_in[3:0]`` and ``scan_out[3:0]``
ports in its RTL. Clock gates take ``scan_en`` as their test enable.
Falling-edge registers sit at the head of their chain. No chain ends on the
first stage of a synchronizer.

Resets
------

``rst_n`` (pad, active low) asserts every domain at once and is released by
a two-flop synchronizer in each domain.

A sample-path restart is commanded over the uplink and runs in this order.
The core side holds the FIFO reader and clears the stations, the array and
the readout state, dropping the integration in progress. The ``rx_clk`` side
is reset through its own reset synchronizer. The core side is released after
16 of its own cycles, without waiting for ``rx_clk``, which may be absent.
The request to reset the ``rx_clk`` side is dropped after 64 core cycles, so
the ``rx_clk`` side is released last. The link unit then marks the
configuration as changed, so the ``rx_clk`` side loads it before it numbers
its first sample. Its next dump is the first of a new integration.

Lengths and port behaviour are in :doc:`interface`.

Internal interfaces
-------------------

All are on ``core_clk`` unless named otherwise, and every signal that
crosses the ``corr_array`` boundary is registered on both sides.

``input_unit`` to ``corr_array``:

====================== ===== =========================================================
signal                 width meaning
====================== ===== =========================================================
``sample_valid``       1     a word is present (the sample strobe), in any cycle,
                             back to back, and from the first cycle after ``clear``
                             falls or ``rst_n`` rises
``sample_word``        39    FIFO word, as above
====================== ===== =========================================================

``corr_array`` to ``readout_unit``:

====================== ===== =========================================================
signal                 width meaning
====================== ===== =========================================================
``dump_loaded``        1     the holding registers were loaded this cycle (pulse)
``readout_start``      1     one cycle ahead of the first count of a readout
``count_valid``        1     ``count_index`` and ``count_value`` hold a count
``count_index``        9     0 to 287, in readout order
``count_value``        w     the held count
``dump_flags``         6     ``{fe, cal, last, first}`` of the dump being read,
                             valid from ``readout_start`` to the last count
====================== ===== =========================================================

``corr_array`` to ``link_unit`` (snapshot):

====================== ===== =========================================================
signal                 width meaning
====================== ===== =========================================================
``snapshot_arm``       1     level from the link unit: capture the next ``dump_end``
                             word that enters the counters of row 17
``snapshot_hit``       1     pulse in the cycle that word is at the counters' inputs,
                             as seen at the array's output register
``snapshot_word``      39    the captured word, held until the next arm
====================== ===== =========================================================

``readout_unit`` to ``calibration_unit``: ``bank_done`` (pulse), ``bank``,
``dumps`` (24 bits), ``integration`` (16 bits), ``dump_flags`` of the last
dump, ``readout_latency`` (8 bits) and ``readout_cycles`` (16 bits), the
maxima over the integration's dumps. Calibration reads the completed bank
on its port A through the readout unit's address mux.

``calibration_unit`` to ``imaging_unit`` and ``link_unit``: ``vector_done``
(pulse), ``vector_half``, and the integration's header fields.

``link_unit`` to ``input_unit``: the shadow configuration (``run``,
``int_length``, ``cal_period``, ``obs_state``, ``cal_state``, ``guard``), ``load_request`` (level,
into ``rx_clk``) and ``load_ack`` back (level, into ``core_clk``).

``clock_reset`` to the units: ``core_rst_n``, ``rx_rst_n`` and ``ul_rst_n``
(synchronized), ``sample_path_clear`` (core side held in restart),
``restart_busy`` and the clocks. The downlink output registers use
``core_rst_n``, since the divided clock is derived from ``core_clk``.

Pads
----

68 pads at a 90 um pitch, listed from south to north on the vertical edges
and from west to east on the horizontal ones:

===== ============================================================================= ====== ======
edge  pads                                                                          signal supply
===== ============================================================================= ====== ======
west  fe_ctrl[0:2], IOVSS, VSS, rx_sample[0:7], rx_clk, rx_sample[8:15], VDD, IOVDD 20     4
east  VSS, IOVSS, ul_data[0:1], ul_clk, ul_valid, ul_data[2:3], dl_data[0:3],       16     4
      dl_clk, dl_valid, dl_data[4:7], IOVDD, VDD
north VDD, VSS, scan_in[0:1], IOVDD, core_clk, rst_n, IOVSS, scan_in[2:3], VSS, VDD 6      6
south VDD, VSS, scan_out[0:1], IOVDD, scan_en, test_mode, IOVSS, scan_out[2:3],     6      6
      VSS, VDD
===== ============================================================================= ====== ======

Inputs are sg13g2_IOPadIn. Outputs are sg13g2_IOPadOut30mA on the downlink
and sg13g2_IOPadOut16mA elsewhere. Every output drives 10 pF.

Floorplan
---------

24 west pads at 90 um set the die height to 2,800 um. The seal ring, bond
pads and I/O cells take 320 um from each die edge and the core ring 40 um
more, so the core is 2,080 um high (2,075.2 um of rows). Its width follows
from 50% utilization, counting every standard cell at both levels and every
SRAM. The first placement of the full RTL measured 0.986 mm2 of cells (0.539
in the top, 0.447 in the array) beside 1.601 mm2 of SRAM. With 17.5% more
cell area for the clock tree, scan stitching and repair, the middle of the
15 to 20% seen on this kit, the core needs 5.52 mm2, so it is 2,660 um wide
and the die is 3,380 um by 2,800 um.

At RTL freeze the routed chip of the frozen RTL (run 18) measured 0.652
mm2 of cells in the top and 0.507 mm2 in the array (scan, clock trees and
repair included, no filler or antenna diode) beside 1.601 mm2 of SRAM: 2.760 mm2, or 50.01%
of the 5.519 mm2 core (2,659.68 um by 2,075.22 um of rows, in a 3,380 um by
2,800 um die). 50% needs 5.520 mm2, a core 2,660.0 um wide. The outline
stands, and the 0.01 point over was taken back in the flow. The 40% slew
margin that only the SRAM pins need had buffered every net (5,656 buffers,
``runs/rtl_freeze.rst``). With a 20% margin, and the few SRAM pins still
over their limit repaired in the ECO stage, run 22 read 49.97%
(``runs/eco_parasitics.rst``). The router's antenna diodes are standard
cells too, and with them run 22 read 50.003%. The ECO's first session
then let neighbouring constant SRAM pins share their tie cells, which
freed 1,994 of them, and the final routed chip (run 24) reads 49.75%
(``runs/eco_ties.rst``).

Core coordinates, x east and y north:

============== ============== ============================ ==============================================
region         x (um)         y (um)                       contents
============== ============== ============================ ==============================================
input strip    0 to 100       centred on ``rx_clk``        ``input_unit``
array          130 to 730     340 to 1,740                 ``corr_array``, samples in on its west edge,
                                                           readout out on its east edge
readout        770 to 1,720   780 to 1,320                 accumulator SRAM B (MX, pins up),
                                                           ``readout_unit`` channel, SRAM A (R0, pins down)
calibration    770 to 1,720   1,360 to 2,080 and below 780 ``calibration_unit``, gain and visibility SRAMs
                                                           with pins toward the logic
imaging        1,760 to 2,560 full height                  eight G-matrix SRAMs in four facing pairs, lane
                                                           registers and MAC lanes in the channels
link           2,560 to 2,660 full height                  ``link_unit``, downlink divider and output
                                                           registers, uplink capture, next to the east pads
============== ============== ============================ ==============================================

The readout and calibration column is 950 um wide for 685.5 um SRAMs, which
leaves room beside them for the calibration logic, and the imaging column
is 800 um for 784.5 um SRAMs. The eight G-matrix SRAMs (1,530.7 um stacked)
leave about 550 um of height: four channels of about 100 um between facing
pairs, where each lane's registers and multiplier sit, and narrow gaps
between back-to-back pairs. The array's width gives way first if the core
comes out narrower than planned.

Utilization is held to 50% as a flat figure: standard cells of both levels
(no fill, decap or tap) plus SRAMs, over the top's core area. ``signoff`` at
the top counts ``corr_array`` at its outline and reports 55.8% on run 24,
6 points more (antenna diodes counted in both). The README gives both figures.

No two stations of a long bus face each other across an SRAM, so neither
bus needs to cross the memories. As routed in run 24, both buses use Metal5
inside the array and at the top, and some TopMetal1 at the top. 46 signal nets of the top, twelve of them over accumulator SRAM 0,
cross an SRAM on TopMetal1 or Metal5, which the requirements allow (:doc:`bus_plan`). Signals use
Metal1 to TopMetal1 and TopMetal2 carries power only. ``corr_array`` routes
its signals on Metal1 to Metal5 and ends its grid on TopMetal1, so the top's
TopMetal2 straps cross and join it. The SRAMs' Metal4 supply pins are
crossed by Metal5 straps. Power comes from the six VDD/VSS pad pairs, which
are the only sources given to ``signoff``. The core ring is a VDD and a VSS
line, each 10 um wide on TopMetal1 and on TopMetal2, 6 um off the core and
5 um apart, since the kit's TM2.bR asks 5 um beside a TopMetal2 line wider
than 5 um over a parallel run of more than 50 um (``make drc-topmetal2``). Static IR drop is shared as 2% at
the top and 1% inside ``corr_array``, 3% in all.

``corr_array`` ports:

======================== ============ =============================================
port                     direction    function
======================== ============ =============================================
``core_clk``             in           core clock
``rst_n``                in           core reset, synchronized, active low
``clear``                in           sample-path restart, active high, registered
``scan_en``              in           scan shift enable, also the clock gates' test enable
``scan_in[3:0]``         in           scan chain inputs
``scan_out[3:0]``        out          scan chain outputs
``sample_valid``         in           sample strobe
``sample_word[38:0]``    in           FIFO word
``dump_loaded``          out          holding registers loaded
``readout_start``        out          readout begins next cycle
``count_valid``          out          count present
``count_index[8:0]``     out          count number
``count_value[w-1:0]``   out          count
``dump_flags[5:0]``      out          flags of the dump being read
``snapshot_arm``         in           capture the next dump word at row 17
``snapshot_hit``         out          capture happened
``snapshot_word[38:0]``  out          captured word
======================== ============ =============================================
