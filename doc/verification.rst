frieze-corr verification
========================

The chip testbench drives and reads only the pads of ``frieze_corr``. Its
reference model was written from :doc:`interface`, not from the RTL: it
predicts ``fe_ctrl`` at every rising edge of ``rx_clk``, every frame on
the downlink (visibility values, pixels, snapshot words, status fields,
CRCs) and the state that a reset or restart leaves, and it fails a run on
the first difference. A run passes when its last line is ``BENCH PASS``.
Sign-off's bench check builds the testbench with Verilator and runs each
entry of ``bench.plusargs`` in ``design.json`` with ``+period_ns=8.68``.
Runs that draw random values take ``+seed=``, which the testbench prints
on its first line. Each test runs in an initial block of its own, which
waits until the plusargs have been read. Verilator then builds one routine
for each test, and its C++ compiles in about 1.5 minutes, against 10 when
all tests were inlined into one process.

Bench runs
----------

Simulated times are each run's ``core_clk`` cycle count, at 8.68 ns, in the bench of the release 1.1 sign-off (commit 63d85c8), and for ``test=config`` in the bench of commit d437317.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - run
     - content
     - simulated
   * - ``test=workload``, ``test=workload +seed=2``
     - five minimum-length integrations back to back, calibration every fourth, table writes racing calibration and imaging, void packets and rejected writes during the run
     - 684 us, 685 us
   * - ``test=snapshot``
     - snapshots at many points, held frames, pad-to-counter latency
     - 504 us
   * - ``test=reset``
     - ``rst_n`` in a run, a packet and a visibility frame, and the first packets after the release
     - 523 us
   * - ``test=restart``
     - restarts in every sixth of an ``rx_clk`` period, then restart and ``rst_n`` together
     - 949 us
   * - ``test=rxstop``
     - ``rx_clk`` stopped in a run, in a restart and in a reset
     - 1.05 ms
   * - ``test=uplink``
     - void packets, limits, counters, then a run in test mode with ``rx_clk`` and ``ul_clk`` held
     - 77 us
   * - ``test=config``
     - configuration loads: ``GUARD`` and a new state in consecutive packets (``consecutive_writes_state``), ``CONTROL`` written 0 and then 1 in one integration (``control_rewritten``), three writes in one integration, a restart with a load pending, a long integration
     - 2.85 ms
   * - ``test=schedule``
     - calibration schedule and its changes
     - 1.46 ms
   * - ``test=resetcycles +seed=3``
     - ``rst_n`` at its minimum length in each cycle of the sample FIFO, uplink FIFO and configuration load transfers, each followed by the first access allowed, and the first integration after each reset among running samples
     - 2.53 ms
   * - ``test=domains +seed=4``
     - each clock domain alone in reset, a packet begun in reset, ``rst_n`` in each phase of a restart, a restart during a frame
     - 620 us
   * - ``test=randomreset +seed=5 +verilator+rand+reset+2``
     - random register values at power-up, random settings and traffic, eight resets of six kinds at random times
     - 869 us

Reset requirements
------------------

Every row was run by sign-off's ``design`` and ``bench`` checks in the
release 1.1 sign-off (commit 63d85c8), with the result ``design`` pass (14
of 14 items) and ``bench`` pass (17 of 17 items, all 12 runs
``BENCH PASS``). Sign-off notes that the 12 runs took 54 s together. The
counts are the ``checked`` lines of the run logs.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - requirement
     - runs
     - checks and result
   * - each reset alone
     - ``reset``, ``restart``, ``domains``, ``rxstop``
     - ``rst_n`` alone is judged by the outputs during reset and the state
       after it (``status_*``, 3 frames in ``reset``). A restart alone must
       start its run at the fifth to seventh ``rx_clk`` edge after its 64
       cycles (``restart_run_start_edge``, 25 in ``restart``) and give
       exact visibility values afterwards. With ``rx_clk`` stopped across
       the release, ``fe_ctrl`` stays 0, a status frame is served and the
       run starts at the fifth to seventh edge after ``rst_n``
       (``rx_release_run_start_edge``). With ``ul_clk`` stopped across the
       release, ``fe_ctrl`` and ``dl_valid`` stay 0 at 20 points
       (``idle_with_ul_clk_stopped``). All pass.
   * - each reset in mid-traffic
     - ``reset``, ``resetcycles``, ``restart``, ``domains``, ``randomreset``
     - Every ``rst_n`` of ``resetcycles`` falls in a run, a status frame
       and an uplink packet together. A restart during a visibility frame
       lets that frame and its image out (``frames_through_restart``).
       Restarts fall among gain writes. After each of the 16 resets among
       running samples in ``resetcycles``, the first integration of the
       next run is checked value by value (``visibility_values``, 17 in
       ``resetcycles``), so a sample held over the reset would show. All
       pass.
   * - an access in the first cycle after each reset ends
     - ``reset``, ``resetcycles``, ``domains``, ``randomreset``
     - On the uplink, a packet with its first nibble at the fifth
       ``ul_clk`` edge after ``rst_n`` rises (the first the specification
       allows) starts a run, and after a burst under way so does the packet
       after the next gap (``status_control``, ``status_counters``, 34 in
       ``resetcycles``, 27 in ``domains``). On the sample path, the E0
       edge checks above and a snapshot of the run's first dump
       (``snapshot_samples``, ``snapshot_flags``, ``sample_latency_bound``,
       34 and 27). In the ``core_clk`` domain, ``dl_clk`` first rises at
       the third or fourth ``core_clk`` edge (``dl_clk_start_after_reset``,
       54 and 28). All pass.
   * - minimum length, alone and together
     - ``resetcycles``, ``domains``, ``reset``, ``restart``, ``rxstop``
     - ``rst_n`` pulses of 200.00 to 205.80 ns (``resetcycles``) and 200.00
       to 203.60 ns (``domains``). A pulse placed at an exact time is
       lengthened by up to 5.8 ns so that its rise stays 1 ns off
       ``core_clk`` and 1.5 ns off ``ul_clk`` edges. The restart's length is
       fixed by the chip and checked by the E0 edge. Together: ``rst_n`` of
       200 ns at 24 points of a restart from its first cycle to its 84th
       (``domains``), and ``rst_n`` with ``rx_clk`` or ``ul_clk`` stopped.
       All pass.
   * - from a random start state
     - ``randomreset``
     - Random register values at power-up (``+verilator+rand+reset+2``),
       random configuration, traffic (status, snapshots, table writes) and
       times, eight resets covering all six kinds. Every frame checked
       against the model, 2 integrations with exact visibility values. Pass.
   * - in each cycle of a transfer between clocks
     - ``resetcycles``, ``domains``, ``restart``
     - ``rst_n`` in 16 steps across an ``rx_clk`` period of running
       samples (FIFO write, Gray pointer synchronizer, read), 16 steps across
       a ``ul_clk`` period of a burst (uplink FIFO) and 20 steps of 25 ns
       across the load that starts a run (request, acknowledge and return),
       then a full integration (``integration_after_resets``). ``rst_n`` in
       24 phases of a restart. The restart command in every sixth of an
       ``rx_clk`` period (``restart_phase_sweep``). All pass.
   * - no transfer accepted during reset
     - every run, and ``reset``, ``resetcycles``, ``domains``
     - ``fe_ctrl`` 0, ``dl_valid`` 0, ``dl_data`` 0 and ``dl_clk`` low every
       2.9 ns while ``rst_n`` is low (``outputs_during_reset``, 3,821 in
       ``resetcycles``). A burst under way at the release, one from the
       third edge and one begun while ``rst_n`` is low are ignored whole,
       which the next status frame shows (``status_counters``,
       ``status_guard``). No sample of a restart or reset enters a later
       integration (``visibility_values``). All pass.
   * - sustained workload, throughput and activity
     - ``workload``, ``workload +seed=2``
     - Five integrations of the minimum length give five visibility and
       five image frames (``frame_rate``). Figures of both runs:
       ``readout_latency_cycles`` 7, ``readout_cycles`` 295,
       ``image_cycles`` 8,192. Pass. Sign-off's power check takes its
       activity from this run.

Frame headers
-------------

Every header field of every frame is compared with the model when the
frame's last byte arrives, after its length and CRC. The specification
gives no delay from a packet to the counters that it changes, so a
counter field must equal a value that the model held at some time in the
1 us before byte 0 was launched. The runs and
counts are those of the sign-off run above.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - frame
     - field
     - check
   * - visibility
     - flags, integration, dumps
     - equal to the model (``visibility_flags``,
       ``visibility_integration_number``, ``visibility_dumps``)
   * - visibility
     - ``readout_latency_cycles``, ``readout_cycles``
     - 1 to 8 and 288 to 300, because the specification gives only the
       bounds (``readout_latency_bound``, ``readout_cycles_bound``)
   * - visibility
     - ``uplink_errors``, ``config_rejects``
     - both equal to the model's counters at one time
       (``visibility_counters``)
   * - image
     - flags, integration, ``image_cycles``
     - equal to the model, ``image_cycles`` exactly 8,192
   * - status
     - width, ``CONTROL``, ``INT_LENGTH``, ``CAL_PERIOD``, states,
       ``GUARD``
     - equal to the values last written (``status_width``,
       ``status_control`` and the other ``status_*`` checks)
   * - status
     - ``uplink_errors``, ``config_rejects``
     - as for the visibility frame (``status_counters``)
   * - status
     - integrations
     - at least the integrations whose vector must be complete (6
       ``rx_clk`` edges after the last sample, then 2,644 ``core_clk``
       cycles) and at most those whose last sample was paired before the
       frame (``status_integrations``)

In ``workload`` two void packets and two rejected ``INT_LENGTH`` writes
are sent early in the run, so every visibility frame carries both counters
above 0 and they change between frames (``visibility_counters_nonzero``,
1 in each workload run, with 5 ``visibility_counters``). The ``uplink``
run checks the exact counts of 16 void packets and 3 rejected writes in
status frames, and their clearing by command 3. Both pass.

Test mode
---------

At the end of the ``uplink`` run, ``test_mode`` is raised during an
``rst_n`` pulse with ``scan_en`` at 0, and ``rx_clk`` and ``ul_clk`` are
held. Three register packets are then driven on ``core_clk`` edges, which
clock the uplink in this mode, to set ``OBS_STATE``, ``GUARD`` and
``run``. Because every register is clocked from ``core_clk`` and every
reset comes from ``rst_n`` alone, the checks are:

* ``dl_clk`` first rises at the first ``core_clk`` edge after ``rst_n``
  rises (``test_mode_dl_clk_start``).
* ``fe_ctrl`` takes ``{1, OBS_STATE}`` within 1 us of the last packet,
  although ``rx_clk`` never toggles (``test_mode_run_start``).
* A stop written early in the first integration ends the run after
  exactly 1 + ``GUARD`` + M x D ``core_clk`` edges, counted from E0
  (``test_mode_run_length``).

A second pulse lowers ``test_mode`` again, and the status frame that
follows shows the reset state. All pass.

Checks seen to fail
-------------------

The bench of this revision was built on copies of the RTL that each carry
one change, and run as below. Each change makes the named check fail.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - change
     - runs that fail
     - first failed check
   * - the uplink receiver's gap detector resets as if ``ul_valid`` had been low
     - ``reset``, ``resetcycles``, ``domains``, ``randomreset``
     - ``status_counters``
   * - ``rx_clk`` side released after 48 core cycles of a restart instead of 64
     - ``restart``, ``domains``, ``randomreset``
     - ``restart_run_start_edge``
   * - ``rx_clk`` side reset taken without its synchronizer
     - ``restart``, ``domains``
     - ``restart_run_start_edge``, ``rx_release_run_start_edge``
   * - sample FIFO's Gray write pointer not reset
     - ``resetcycles``, ``reset`` (``domains`` passes with it)
     - ``visibility_values``
   * - ``dl_clk`` divider reset to 1
     - ``resetcycles``
     - ``dl_clk_during_reset``
   * - ``rx_clk`` test multiplexer given a constant 1 in place of ``core_clk``
     - ``uplink``
     - ``test_mode_run_start``, ``test_mode_run_length``
   * - ``core_clk`` domain reset taken through its synchronizer in test mode
     - ``uplink``
     - ``test_mode_dl_clk_start``
   * - bit 0 of ``config_rejects`` held at 0 in the visibility frame
     - ``workload``, ``workload +seed=2``, ``restart``
     - ``visibility_counters``
   * - valid bit of the sample path's output station kept through ``rst_n``
     - ``resetcycles`` (5 of the 16 resets among samples), ``restart``
     - ``visibility_values``
   * - integrations counted in steps of 2
     - ``snapshot``, ``restart``, ``config``, ``schedule``, both ``workload`` runs, ``randomreset``
     - ``status_integrations`` (``snapshot``), ``visibility_integration_number`` (the others)
   * - configuration load acknowledged by the ``rx_clk`` side only at an integration boundary
     - ``config``
     - ``fe_ctrl_at_edge`` and ``consecutive_writes_state``, and ``control_rewritten`` in a copy of the run without the ``GUARD`` and state writes
   * - ``corr_array`` left at its default width in a chip built at w = 8
     - ``workload`` at w = 8 (``make check-width``)
     - ``visibility_values`` (124 of 128 words differ)

Bench faults
------------

In the full sign-off of commit 222fbc2, the coverage build of
``randomreset +seed=5`` armed a snapshot from random traffic, and the chip
captured it at 507.081 us and launched the frame at 507.133 us. The model
took a restart command at 507.223 us, cleared the arm and failed the frame
(``snapshot_frame_requested``), although a restart lets a queued frame be
sent. The model now accepts a snapshot captured before the restart that
cleared its arm, or up to 1 us after it (the link latency), and checks its
content as any other. The same build then passes that run, with that frame
checked. The plain build of the run draws other values and never met the
case.

The same sign-off ran every bench run on the synthesized and routed
netlists from three random starts and from all ones (``gatesim``, 24 of 24
items), and its power check took the activity of the workload run
(82.03 mW at the typical corner).

Array testbench
---------------

``tests/corr_array_tb.sv`` drives the ports of ``corr_array`` alone and
checks them against the array's interface in :doc:`plan` (sections
"Correlator array" and "Internal interfaces") and the counts in
:doc:`interface`. Its reference model counts the 288 values of every dump
from the words that enter the array. Words come every 2 to 4 cycles with an
occasional 1, 127 to a dump, with dump ends at least 340 cycles apart.
Clears last 16 cycles as the restart drives them. ``rst_n`` falls at any
point of a cycle and rises just after a rising edge, as a synchronizer
releases it. Sign-off runs it as an ``[[extra_bench]]`` of ``corr_array``,
where it counts for the coverage and mutant checks but not at a release.
The chip testbench remains the array's own bench.

.. list-table::
   :header-rows: 1
   :widths: 25 60 15

   * - run
     - content
     - wall time
   * - ``test=counts +seed=1``
     - 130 dumps with random and correlated sample bits, all four flags
       (``first`` set on 5 of them, ``last`` on 4, ``cal`` on 30)
     - 2.0 s
   * - ``test=clear +seed=2``
     - a clear in each cycle from 10 cycles before a dump end to 10 cycles
       after its last count (316 offsets), then clears among the words of a dump
     - 10.1 s
   * - ``test=reset +seed=3``
     - ``rst_n`` at random points of a dump and its readout, alone and during a
       clear, and in a cycle of ``dump_loaded`` and of ``readout_start``
     - 0.9 s
   * - ``test=snapshot +seed=4``
     - 12 arms at random points, some held past a second dump end, then ``rst_n``
       in the cycle of ``snapshot_hit`` three times
     - 0.8 s

Sign-off's ``bench`` check of the array runs the chip testbench, and this
one runs only inside the array's ``coverage`` and ``mutants``, which CI
runs. ``scripts/array_tb.sh`` runs the same four runs, which it reads from
``signoff/corr_array.toml``, on the RTL or on a netlist. It models the
kit's clock gate cell from its Liberty statetable
(``tests/cases/clock_gate_cell.sv``). It failed as it should on a copy of
the RTL in which ``snapshot_hit`` is never reset (``snapshot`` run,
``outputs_during_reset``). Wall times are from that script with
Verilator's default optimization on this machine, on 25 December, beside a
flow run. Every run prints the latency from the edge that takes in a
dump's last word: ``dump_loaded`` 3, ``readout_start`` 6 and
``snapshot_hit`` 3 cycles, the same in every run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - ``count_value``, ``count_order``
     - every count of a complete readout equals the model, index 0 to 287 on consecutive cycles
   * - ``readout_start_ahead``, ``count_without_start``
     - ``readout_start`` is one cycle ahead of count 0, and no count comes without it
   * - ``dump_loaded_once``, ``readout_start_per_dump``, and both latencies
     - one ``dump_loaded`` and one readout per dump, at the same latency for every dump
   * - ``readout_length``
     - the last count comes at most 300 cycles after ``dump_loaded``
   * - ``dump_flags``
     - ``{fe, cal, last, first}`` of the dump, from ``readout_start`` to the last count
   * - ``count_value_after_clear``, ``count_value_after_reset``
     - the first complete dump after a clear or reset counts only words that came after it
   * - ``outputs_during_reset``
     - every output is 0 from 1 ns after ``rst_n`` falls until it rises
   * - ``snapshot_capture``, ``snapshot_hit_once``, ``snapshot_word``, ``snapshot_word_held``
     - one capture per arm, of the next dump-end word, held until the next arm

After a clear, the values of counts that leave the array after the clear's
first cycle are not checked, only their order. A ``readout_start`` up to two
cycles after a clear was taken may have no count after it, as
:doc:`plan` allows. An arm within five cycles of a dump end may take that
word or the next. The flags ``last`` and ``cal`` are set on few dumps that
are checked in full: ``last`` on four dumps of the counts run and one of
the snapshot run, ``cal`` on 49 over the four runs, 30 of them in the
counts run. ``scan_out`` is not
checked: the RTL ties it to 0, and the chains are inserted by the flow and
shifted on the routed netlists by ``scripts/scan_shift.sh``. The routed
array netlist of run 11, rebuilt byte for byte on 25 December, passes all
four runs with ``scripts/array_tb.sh --netlist`` at zero delay from random
register values, with the same latencies and flag counts. That run is not
part of CI or of ``make signoff``. Sign-off's gate check runs the chip
testbench only.

The bench was built on copies of the array RTL that each carry one change.
Each change makes at least one run fail. The table was made with the
earlier counts run of 40 dumps. The counts run of 130 dumps draws the same
words up to its 40th dump, so a change that failed it before still fails
it at the same check; the other three runs did not change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - change
     - runs that fail
     - first failed check
   * - ``readout_start`` one cycle early
     - all four
     - ``readout_start_ahead``
   * - counter loads 1 instead of 0 at a dump end
     - ``counts``, ``reset``, ``snapshot`` (``clear`` passes)
     - ``count_value``
   * - flags ``first`` and ``last`` swapped
     - all four
     - ``dump_flags``
   * - ``count_index`` not reset
     - all four
     - ``outputs_during_reset``
   * - counter not reset
     - ``reset``
     - ``count_value_after_reset``
   * - clear does not clear the counters
     - ``clear``
     - ``count_value_after_clear``
   * - clear does not stop the sequencer
     - ``clear``
     - ``readout_start_per_dump``
   * - readout ends at index 286
     - all four
     - ``count_order``
   * - ``dump_loaded`` pulses twice
     - all four
     - ``dump_loaded_once``
   * - snapshot ignores an earlier capture of the same arm
     - ``snapshot``
     - ``snapshot_hit_once``
   * - ``snapshot_word`` loads at every word
     - all four
     - ``snapshot_word_held``
   * - ``snapshot_hit`` not reset
     - ``snapshot``
     - ``outputs_during_reset``

Reference model
---------------

``model/frieze_model.py`` is an executable form of the arithmetic and
formats of :doc:`interface`: counts, calibration, imaging, frames, packets,
limits, schedule and guard. ``tests/test_model.py`` checks it against
worked cases. It steps once per rising edge of ``rx_clk`` and does not
model ``core_clk`` cycles, so it does not predict when a load or a restart
lands inside the windows that the specification gives. An idle sample
path takes the last value written at its next edge, a running one at the
first boundary at least five edges after that write, and a restart takes no
time.
The header's cycle counts (readout latency 7, readout 295, image 8,192,
snapshot delay 5) are entered as the chip counts them, not derived. The
chip testbench has its own model and does not use this one.

Not covered
-----------

* ``core_clk`` stopped when ``rst_n`` rises. The specification requires
  ``core_clk`` to run then, so the ``core_clk`` domain is never in reset
  alone. A trial run with ``core_clk`` held for 2 us across the release
  showed that a packet sent meanwhile is partly taken into the uplink
  FIFO and voids the next packet (``uplink_errors`` 1, the next write
  lost).
* ``rst_n`` shorter than 200 ns, which the specification does not allow.
* The upper bits of ``uplink_errors`` and ``config_rejects``. No run takes
  either counter above 16, because 8,192 void packets would take about
  7 ms of uplink time. Saturation at 65,535 is not reached either.
* Test mode beyond the run above. The downlink, samples and integrations
  in test mode, and scan shift, are not checked. Scan chains are inserted
  after synthesis and are not in the RTL.
* Metastability. The RTL's synchronizers never resolve late, so only the
  earliest edge of each window in the specification is seen (E0 at the
  fifth ``rx_clk`` edge, ``dl_clk`` at the third ``core_clk`` edge). The
  checks accept the later edges as well.

Surviving mutants
-----------------

Sign-off's draw of the top's RTL of this revision catches 26 of 30 mutants
over all modules and 16 of 20 in control logic, four survivors in each
draw. The eight survivors below were traced through the RTL, and no port was
found at which they show. They stay listed as survivors, not as proved
equivalent.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - why no run sees it
   * - ``frame_config_rejects[13]`` inverted (``downlink_framer``)
     - The register loads at a frame start and is read on cycles of the
       same downlink phase. The inverted bit is fed back on hold, so it
       flips every cycle and reads the true value an even number of
       cycles after the load.
   * - clock of row 4's holding gate inverted (``clock_gate``)
     - The holding registers load the same value half a cycle early.
       Readout ends within 300 cycles and dumps are at least 381 cycles
       apart, so no read meets the next load.
   * - ``sample_valid`` never reset (``input_unit``)
     - Its input, the FIFO's read valid, is 0 in reset, and the reset
       synchronizer's edges clear it before the core leaves reset.
   * - ``quadrature`` never reset (``ddr_capture``)
     - It samples ``rx_sample`` on every edge and is read first at least
       two edges after E0.
   * - ``boundary`` stuck at 1 in ``stop_run`` (``run_control``)
     - A running path always has the run bit loaded as 1 and applies a
       load only at a boundary, so the term is redundant.
   * - divider ``state`` never reset (``reciprocal_divider``)
     - Without its reset the state still steps while ``rst_n`` is low.
       The divider's other registers and its ``start`` input are held at
       0 then, so the state reaches idle within two ``core_clk`` edges,
       and ``rst_n`` is low for at least 200 ns (23 edges).
   * - ``start`` stuck at 1 for ``image_half`` (``imaging_unit``)
     - It shows only when a vector completes during an image. An image
       takes 8,192 cycles and vectors are at least 11,049 cycles apart.
   * - ``station_dump_end`` never reset (``array_row``)
     - Its only readers are clock gates enabled with ``station_valid``,
       which is reset and stays 0 until the flag is loaded again.

The array's draw has 30 mutants over all modules and 20 in control logic.
The chip testbench alone catches 28 and 18 of them, which is the figure
that binds at a release. Two more are caught by the array testbench:
``'!station_clear'`` stuck at 1 in ``readout_start`` (a ``readout_start``
three cycles after a clear, with no count, in the ``clear`` run) and
``snapshot_hit`` never reset (seen during ``rst_n`` in the ``snapshot``
run). The chip cannot show either, because the readout unit ignores
``readout_start`` during its own copy of the clear and the link unit's
registers are in reset with the array. Two survive both benches:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - why no run sees it
   * - ``clear`` stuck at 0 in ``match`` of one correlator (``correlator``)
     - The counter is held at 0 during a clear either way. Only the holding
       register differs, and it is loaded again at the next dump before the
       sequencer, which the clear stops, can select it. A readout cut by
       the clear can carry the value on ``count_value``, but only in a
       cycle without ``count_valid``.
   * - ``station_valid`` of row 5 never reset (``array_row``)
     - Its input is reset, and a synchronized ``rst_n`` is low for at least
       one rising edge, which clears it while the counters are still held
       in reset.
