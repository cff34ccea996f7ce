Design review
=============

The plan was reviewed twice before design work by reviewers who had only
the requirements and the plan. Each row is a failing case that they showed,
its severity, the fix taken into the specification, and the testbench run
or flow run that covers it. Runs of the chip testbench are named by their
plusargs (``test=NAME``).

First review
------------

==== ======================================================== ======== ==================================================== ================================
id   failing case                                             severity fix                                                  covered by
==== ======================================================== ======== ==================================================== ================================
R1   I and Q capture edges swapped. I launched after the      high     I is captured on the falling edge and Q on the       ``test=workload`` (I and Q
     rising edge is stable 5.5 to 14.02 ns later, so a                 next rising edge, where the pair is formed.          driven from their own edges,
     rising-edge register takes Q, and QI and IQ counts                                                                     every QI and IQ count checked
     pair samples 13 ns apart. Static timing passes either                                                                  through the visibilities),
     wiring.                                                                                                                ``test=snapshot`` (captured
                                                                                                                            word checked bit for bit)
R2   Restart leaves the readout counting dumps and resets     high     Ordered restart: hold the reader, reset the          ``test=restart``,
     the FIFO writer first. A restart after dump 40 of 100             ``rx_clk`` side, release the core side on its own    ``test=rxstop``,
     adds 100 new dumps to 40 stale ones, and a reader at              count, release the ``rx_clk`` side last. The first   ``test=reset``
     pointer 5 reads 11 stale words when the writer drops              dump of an integration is flagged in the FIFO word
     to 0.                                                             and the readout takes boundaries from the stream.
R3   No minimum integration length. At 4 dumps, calibration   medium   Minimum and maximum length per counter width         ``test=workload`` (back to back
     of integration k + 2 rewrites the visibility half that            (interface, "Accumulation and integration            at the minimum length, every
     image k still reads, and imaging falls further behind.            length"). Other lengths are rejected and counted.    image checked),
                                                                                                                            ``test=uplink``
R4   A streamed snapshot needs 1.3 Gb/s against 461 Mb/s on   high     One triggered capture of the first dump word at the  ``test=snapshot`` on the RTL and
     the downlink, so no fixed latency exists and the                  last row, sent a fixed, reported number of cycles    on the netlists
     sample latency cannot be measured.                                later with other traffic held.
R5   Downlink registers on ``core_clk`` see hold against the  high     ``dl_data`` and ``dl_valid`` launched by the         ``signoff run --only timing`` at
     same forwarded edge: about -1.2 to -1.5 ns on all nine            falling edge of the divided clock, next to the east  the top, output setup and hold
     outputs.                                                          pads with the divider.                               at both corners
R6   Floorplan boxes narrower than their SRAMs, no halo, and  medium   Columns sized from the LEFs (950 and 800 um), MAC    floorplan check in CI, first
     no room for the MAC lanes.                                        lanes in the channels between facing pairs.          placed run's picture
R7   Utilization undefined across levels: ``signoff`` counts  medium   50% is a flat figure of cells of both levels and     utilization script on every
     the array at its outline, giving 58% against 50%.                 SRAMs over the core, measured by the project.        placed top
R8   Configuration changed while running can end an           medium   Shadow registers taken by request and acknowledge,   ``test=config``
     integration early and leave calibration dividing by               applied at the ``rx_clk`` integration boundary.
     the wrong count.
R9   Noise switching not tied to boundaries, so about 3% of   medium   The ``rx_clk`` side switches ``fe_ctrl`` at the      ``test=schedule``
     the first dump of a tagged integration has the wrong              boundary by sample number and carries the state in
     front-end state.                                                  the FIFO word.
==== ======================================================== ======== ==================================================== ================================

Second review
-------------

==== ======================================================== ======== ==================================================== ================================
id   failing case                                             severity fix                                                  covered by
==== ======================================================== ======== ==================================================== ================================
S1   A configuration write that waits for a pending load      high     A staging copy accepts every write at once. When     ``test=config`` (writes,
     blocks the uplink, which has no flow control. With a              the load is acknowledged, the shadow registers take  gain writes and a restart while
     1 s integration the uplink FIFO overflows, and with               the staging copy and a new load is requested if it   a load is pending)
     ``rx_clk`` stopped the restart packet never gets past             changed. The decoder never stalls.
     the waiting write.
S2   Calibration normalizes by the configured length. A       high     The readout unit counts the dumps of each            ``test=config`` (length
     length written during an integration is already loaded            integration and hands the count to calibration with  changed under a running
     when calibration runs, so an uncorrelated baseline                the completed bank.                                  integration)
     comes out at -0.707 instead of 0.
S3   Scan capture is never timed. In capture every register   medium   A ``capture`` mode (``test_mode`` 1, ``scan_en`` 0,  ``signoff run --only timing``,
     runs on ``core_clk``, and a Gray pointer feeding a                40 ns) with no asynchronous exception between the    mode ``capture``, at both
     synchronizer can fail hold when the ``rx_clk`` tree               functional domains, closed at every corner.          corners
     arrives 1 ns before the ``core_clk`` tree.
S4   A restart clears the configuration loaded in the         medium   The configuration survives a restart and is loaded   ``test=restart`` (no writes
     ``rx_clk`` side and nothing loads it again, so the                again before the first sample.                       after the restart, the next
     sample path runs with reset values while the host                                                                      integration uses the old
     assumes its own.                                                                                                       settings)
S5   The first samples of a tagged integration were taken in  medium   After each front-end change 1 + ``GUARD`` samples    ``test=schedule``
     the previous front-end state, because the front end               are discarded, and the new integration starts after
     takes a new control one sample period later.                      them.
==== ======================================================== ======== ==================================================== ================================

Review of the routed chip
-------------------------

Read from the reports, RTL and layout picture of run 18. No flow was run
for it. L1 changed the plan's input capture, so the change got the review
below.

==== ======================================================== ======== ==================================================== ================================
id   failing case                                             severity fix                                                  covered by
==== ======================================================== ======== ==================================================== ================================
L1   The Q bit of every ``rx_sample`` pad went straight into  high     I and Q each in one register beside its pad, on a    sign-off of the routed chip in
     all eight sample FIFO entries, so each pad fanned out             short capture tree with the inversion at its root.   every mode;
     across the input strip. ``rx_clk`` reached 472 sinks 2.6          The pair moves to the main tree half a period later  ``scripts/pad_path_cells.tcl``;
     to 3.9 ns after the pad, the 1.0 ns input hold needed             and is written into the FIFO one ``rx_clk`` cycle    ``test=snapshot`` on the RTL and
     363 buffers and delay cells on the pad paths, and                 later.                                               the routed netlist
     functional setup missed by 0.453 ns.
L2   ``SLEW_MARGIN`` of 40% on every net added 5,656 buffers  medium   20% margin in the flow, and the few SRAM pins over   ``scripts/check_floorplan.py``
     for the SRAM pins' 0.595 ns limit, and flat utilization           their limit after routing repaired in the ECO stage. on the routed chip; sign-off
     read 50.01%.                                                                                                           ``electrical``
L3   Run 18 counted 29,474 and 19,708 synthesized cells       medium   The planned size is corrected in :doc:`plan` with    sign-off ``size`` at both levels
     against 31,000 planned, and the plan did not say why.             the reason. Nothing is padded or cut.
L4   Chain 3 ended on an imaging register that loads SRAM     medium   A chain ends on a register whose fan-in holds no     ``scripts/four_state.sh`` on the
     data every cycle, so ``scan_out[3]`` was unknown after            SRAM output and no unreset register within two       routed netlists
     reset.                                                            stages. The four-state test is unchanged.
==== ======================================================== ======== ==================================================== ================================

Review of the receiver change
-----------------------------

One reviewer who had no part in the change read it against the
requirements and worked it through on the tree database of run 19
(placement parasitics) and on the RTL bench. Pairing, latency (4.00 to
4.33 rx cycles, 4.22 measured on the bench of that time and 4.24 in
release 1.1), flags, the ``fe_ctrl`` copy, resets, the
transfers between the two trees and the clock electricals showed no
fault.

==== ======================================================== ======== ==================================================== ================================
id   failing case                                             severity fix                                                  covered by
==== ======================================================== ======== ==================================================== ================================
V1   Sign-off's port skew compares each port register with    high     The 35 capture registers are listed in the sign-off  sign-off ``clocks`` on the
     the mean arrival of every sink of its clock. The capture          configuration as registers clocked apart for pin     routed chip
     registers arrive 1.1 to 1.8 ns after the ``rx_clk`` pad           timing.
     against a mean of 2.7 ns at the slow corner, 1.6 ns off
     against 0.781 ns.
V2   The falling edge of ``rx_clk`` leaves its pad on the     medium   One delay cell on each I bit, 16 in all. The plan's  ``scripts/pad_path_cells.tcl``;
     fall arc (0.68 to 0.86 ns at the slow corner) while a             hold derivation is corrected.                        sign-off ``slack``
     rising data bit takes 0.13 ns, so the I registers miss
     hold by up to 0.36 ns at the slow corner without a delay
     cell.
V3   In the capture cycle the falling-edge I registers take   medium   The tester changes the functional inputs 70% to 75%  sign-off ``slack`` and ``sdc``,
     their functional input half a period after the capture            of the period after a rising edge, so they hold      mode ``capture``
     edge, after the tester has already changed the inputs in          across both capture edges, and capture mode is timed
     the first protocol draft.                                         with that window.
V4   The chain lengths, the sample latency and the bus plan   low      Updated from the routed run.                         this document set
     in the documents described the old capture.
==== ======================================================== ======== ==================================================== ================================

Results
-------

The rows were checked on routed run 22 and again on run 24 (release 1.2),
each by its full sign-off (drc and lvs included) and the project's own
checks of the routed chip.

==== ==========================================================================================
id   result on run 24
==== ==========================================================================================
L1   passes at the pads, with 16 delay cells on the pad paths against 363, and every mode's
     setup and hold met there
L2   49.75% flat utilization with the antenna diodes counted (run 22: 50.003%), with every
     SRAM pin within its slew limit (``runs/eco_parasitics.rst``, ``runs/eco_ties.rst``)
L3   answered in :doc:`plan`, "Counter width"
L4   passes (``scripts/four_state.sh``)
V1   passes (sign-off ``clocks``)
V2   16 delay cells, and hold met at every corner
V3   passes in capture mode (setup +10.41 ns at slow and +10.16 ns at fast, hold +0.050 ns at
     fast)
V4   done in this document set
R, S covered by the bench runs and flow runs named. The bench runs pass on the RTL
     (:doc:`verification`) and, through sign-off's gate-level run, on the routed netlist.
     S3 passes
==== ==========================================================================================

