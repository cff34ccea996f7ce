Integration notes
=================

frieze-corr sits between the 16 receivers and the instrument computer in a
68-pin ceramic pin grid array whose pinout is that of the previous
correlator. This note gives what a board and a host need beyond
:doc:`interface`.

Supplies and package
--------------------

The core runs at 1.2 V nominal (1.08 V at the slow corner) and the I/O at
3.3 V. Six VDD/VSS pairs and four IOVDD/IOVSS pairs are bonded, one core and
one I/O pair on the west and east edges and the rest on the north and south
edges. Every supply pad must be connected. The static drop budget is 3% per
rail, of which 2% is spent in the top level and 1% inside the correlator
array. :doc:`pads` lists every pad with its package pin and gives the bond
diagram. Its pin numbering must be checked against the previous
correlator's pinout, which the project does not hold.

Clocks
------

``core_clk`` (115.2 MHz) must be three times the nominal sample rate. The
receivers' ``rx_clk`` and the host's ``ul_clk`` need no phase relation to
it. The downlink is source-synchronous: the host samples ``dl_data`` and
``dl_valid`` on the rising edge of ``dl_clk`` as it arrives with them,
with 1.68 ns of setup and 7.68 ns of hold left at the chip's pads. Board
traces of the nine downlink signals should match.

Bring-up sequence
-----------------

1. Hold ``rst_n`` low for at least 200 ns with all clocks running.
2. Release ``rst_n`` and wait four ``ul_clk`` cycles with ``ul_valid`` low.
3. Write the gain table (both halves when a noise schedule is used) and the
   G-matrix. Unwritten entries hold unknown values after power-up.
4. Write ``INT_LENGTH``, ``NOISE_SCHEDULE`` and ``GUARD``, then set ``run``.
5. Expect one visibility frame per integration and one image frame about
   8,200 core cycles after it.

A status frame (command 4) confirms the registers and the error counters at
any time while no snapshot is armed. An armed snapshot holds it back until
the capture, and a restart clears the arm. ``uplink_errors`` counts packets
that the chip discarded, so the host should read it after every table load.

Changing settings
-----------------

Settings change at the next integration boundary, never inside an
integration. The ``dumps`` field of every visibility frame tells which
length an integration had. Gains and G-matrix rows may be rewritten at any
time, but a calibration or an image that runs while they are written may
use either value. To avoid a mixed result, write them while the sample path
is stopped, or write the gain half that the coming integrations do not use.

A sample-path restart (command 1) drops the integration in progress and
starts again from integration 0 with the same settings. It needs no
``rx_clk``, so it also recovers the sample path after the receivers'
clock has stopped.

Test
----

Hold ``scan_en`` and ``test_mode`` low in operation. In a scan test every
register is clocked from ``core_clk`` at a 40 ns period (25 MHz), every
reset comes straight from ``rst_n``, and each pattern is a load of the four
chains, one capture cycle and an unload, which overlaps the next load. The
capture cycle has a rising edge, which the rising-edge registers take, and
a falling edge half a period later, which the falling-edge registers take.
The tester's timing follows from the table below, in fractions of the
period after an edge of ``core_clk``. The capture-mode figures are
the project's own. The shift-mode figures are the specification's.

============== ====================== ========================================= ==============================
signal         shift cycles           capture cycle                             between patterns
============== ====================== ========================================= ==============================
``test_mode``  1                      1                                         1 for the whole test
``scan_en``    1                      0                                         changes only while
                                                                                ``core_clk`` is low
``rst_n``      1                      1                                         pulsed low only with
                                                                                ``core_clk`` stopped, high
                                                                                again one period before the
                                                                                next edge
``scan_in``    changes 0% to 40%      don't care                                don't care
               after each edge
other inputs   don't care             changed 20% to 25% after the falling edge held
                                      that follows the last shift edge, then
                                      held for the period
``scan_out``   strobed 40% before the not strobed                               not strobed
               next edge
other outputs  not strobed            strobed 40% before the capture edge,      not strobed
                                      ``dl_data`` and ``dl_valid`` excepted
============== ====================== ========================================= ==============================

Sign-off times the shift and capture modes with exactly these windows:
``rst_n`` and the two test controls are constants in each mode, and the
downlink outputs, which carry no scan data and launch on the falling edge
of ``core_clk``, are not strobed in either mode.

Views
-----

``make views`` writes the hand-off views of both levels into
``build/views/corr_array`` and ``build/views/frieze_corr`` from the final
databases. They are built, never committed.

================================== ==============================================================
view                               contents
================================== ==============================================================
``LEVEL.gds``                      the flow's GDS; the top's has the seal ring and fill
``LEVEL.lef``                      abstract from the final database; the top's pins are its bond
                                   pads on TopMetal2
``LEVEL_{slow,typ,fast}.lib``      ``write_timing_model``, one corner a session, from a
                                   clock-only SDC; the top's view models the functional mode only
``LEVEL.v``                        the routed netlist without filler, pad spacers and bond pads,
                                   antenna diodes included so that it matches the SPEF
``LEVEL_{slow,typ,fast}.spef``     sign-off's extraction of the final database, one file a corner
``LEVEL_{func,shift,capture}.sdc`` each mode's SDC, read on the final database and written as one
                                   file with no ``source`` line
================================== ==============================================================

The kit's extraction rules hold one model, which sign-off scales by corner
(wire capacitance 1.12 times typical at slow, 0.88 times at fast), and each
corner's Liberty view is timed with that corner's SPEF. With several corners
loaded in one session, ``write_timing_model`` would give the fast view the
slow corner's delays and hide hold misses at the level above, so each view
is written alone, and ``make check-views`` holds the three views of each
level to it (``scripts/check_view_corners.py``: each view's nominal voltage
and temperature are its corner's, and every delay and transition value is
strictly ordered fast < typ < slow). The array's views that the top's flow
reads are checked the same way when they are written, and again by
``make signoff``. The top's SPEF
holds the top alone, with the array as a macro. The top's
Liberty view has no arcs for ``dl_clk``, ``dl_data`` and ``dl_valid``,
whose registers run on the clock generated at the divider. Time the
downlink from the netlist, the SPEF and the func SDC instead.

Open items
----------

Integration must know the following about the delivered block.

* The chip is not signed off. Sign-off's ``routing`` check counts the 48
  signal ports, whose pins are the kit's bond pads on TopMetal2, as signal
  wiring above TopMetal1. No routed signal wire is above TopMetal1
  (``scripts/signal_layers.py``), and every other check of the top's
  sign-off passes.
* The package pin numbering in :doc:`pads` is the project's own and must be
  checked against the previous correlator's pinout before the package
  drawing is made.
* The array's power in the chip's figure comes from its own sign-off run
  with its Liberty view, so it is an estimate.
* The top's Liberty view leaves out the downlink, as noted above.
* The kit's extra DRC rules, which a release of this size leaves out, are
  not part of the sign-off run. Run on their own (``make drc-extra``) on
  the top's GDS of release 1.2 (run 24), they passed with no counted
  marker in 3 h 12 min with 8 threads on an idle machine, with the array
  as a black box. Two groups run flat on one thread and set that time, and
  beside other work they took up to nine hours. On the array's own GDS of
  release 1.2 they passed in the array's drc alone (862 rules).
* The kit's DRC deck measures its wide-line spacing rules as a separation
  against the layer's wide parts, which gives no marker between two wide
  lines side by side (``runs/topmetal2.rst``). TM2.bR, which the core ring's
  10 um lines meet at 5 um, is measured by the project's own check
  (``make drc-topmetal2``). The same rules on Metal1 to Metal5 (M1.e, M1.f,
  Mn.e, Mn.f) are not measured between two wide lines by any check here.
* The kit's antenna deck, made stricter so that a diode counts only from
  the layer that joins it (``make antenna-strict``), finds twelve gates on the
  top's GDS of release 1.2 at cumulative ratios of 200.2 to 204.4 against 200, within the
  allowance of 220 that sign-off's notes on the kit give. Six are on the write
  data inputs ``A_DIN[47]`` and ``A_DIN[16]`` of G-matrix SRAMs 0 to 2, and
  four on one sample net inside the array, and two on the input of an ECO
  repair buffer beside G-matrix SRAM 2 (``runs/antenna_strict.rst``).
  ``check_antennas``, which sign-off's ``antenna`` runs, reads the SRAM
  nets about 10 points lower, since it counts no metal inside the SRAM's
  pin. A chip-level antenna check should read the SRAM's GDS, or add the
  ``ANTENNAPARTIALMETALAREA`` of its LEF.
