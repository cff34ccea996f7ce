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
on its first line.

Bench runs
----------

Simulated times are from the sign-off run below.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - run
     - content
     - simulated
   * - ``test=workload``, ``test=workload +seed=2``
     - five minimum-length integrations back to back, calibration every fourth, table writes racing calibration and imaging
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
     - 1.0 ms
   * - ``test=uplink``
     - void packets, limits, counters
     - 42 us
   * - ``test=config``
     - configuration loads, a restart with a load pending, a long integration
     - 3.0 ms
   * - ``test=schedule``
     - calibration schedule and its changes
     - 1.0 ms
   * - ``test=resetcycles +seed=3``
     - ``rst_n`` at its minimum length in each cycle of the sample FIFO, uplink FIFO and configuration load transfers, each followed by the first access allowed
     - 624 us
   * - ``test=domains +seed=4``
     - each clock domain alone in reset, a packet begun in reset, ``rst_n`` in each phase of a restart, a restart during a frame
     - 620 us
   * - ``test=randomreset +seed=5 +verilator+rand+reset+2``
     - random register values at power-up, random settings and traffic, eight resets of six kinds at random times
     - 807 us

Reset requirements
------------------

Every row was run by
``signoff run signoff/frieze_corr.toml --only design,bench -j 4 --out build/h3_signoff``
on the RTL of this revision, with the result ``design PASS`` (14 of 14
items) and ``bench PASS`` (17 of 17 items, all 12 runs ``BENCH PASS``).
The counts are the ``checked`` lines of the run logs.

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
       Restarts fall among gain writes. All pass.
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
     - ``rst_n`` pulses of 200.00 to 204.60 ns (``resetcycles``) and 200.00
       to 203.60 ns (``domains``). A pulse placed at an exact time is
       lengthened by up to 4.6 ns so that its rise stays 1 ns off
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
       2.9 ns while ``rst_n`` is low (``outputs_during_reset``, 3,817 in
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
       activity from a run named workload, and was not run here.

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

Not covered
-----------

* ``core_clk`` stopped when ``rst_n`` rises. The specification requires
  ``core_clk`` to run then, so the ``core_clk`` domain is never in reset
  alone. A trial run with ``core_clk`` held for 2 us across the release
  showed that a packet sent meanwhile is partly taken into the uplink
  FIFO and voids the next packet (``uplink_errors`` 1, the next write
  lost).
* ``rst_n`` shorter than 200 ns, which the specification does not allow.
* Metastability. The RTL's synchronizers never resolve late, so only the
  earliest edge of each window in the specification is seen (E0 at the
  fifth ``rx_clk`` edge, ``dl_clk`` at the third ``core_clk`` edge). The
  checks accept the later edges as well.
* Random power-up values at the gate level. Sign-off's ``gatesim`` runs
  every bench run from random starts on the netlists, and was not run
  here.
* Power activity. The workload run gives it to sign-off's power check,
  which was not run here.
