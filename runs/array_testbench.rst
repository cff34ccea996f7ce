Array testbench
===============

The array's mutant draw had four survivors under the chip testbench, two
over all modules and two in control logic. ``'!station_clear'`` stuck at 1
in the logic of ``readout_start`` and ``snapshot_hit`` never reset change
the array's ports, but the chip hides both. The readout unit ignores
``readout_start`` during its own copy of the clear, and the link unit's
registers are in reset together with the array. The answer is a testbench
of the array alone, ``tests/corr_array_tb.sv`` (``doc/verification.rst``,
"Array testbench"), which sign-off runs as an ``[[extra_bench]]`` of
``corr_array``. No RTL, constraint or flow file changed, so the databases of
run 11 stand.

Its first version sweeps a clear over every cycle around a dump and found
that the RTL can raise ``readout_start`` with no count after it when the
clear is taken two cycles after the select of count 0. The readout unit
discards that start, and the plan's section "Correlator array" now says
so. The bench allows it up to two cycles after the clear. The mutant gives
the same pulse one cycle later and is caught. Resets put on a cycle of
``dump_loaded``, ``readout_start`` and ``snapshot_hit``, checked before the
next rising edge, were added for the second survivor.

Sign-off of ``corr_array`` on run 11's databases, 25 December, with
``--only design,bench,coverage,mutants`` (``build/signoff_array_func_s14``),
then ``--only mutants`` after the resets on pulses were added
(``build/signoff_array_mut_s14``), then the whole run with ``--record``
(``build/signoff/corr_array``, 15 min 52 s at ``-j 8``)::

  PASS  mutants      2 of 2 items passed, 803 s
          note: all: 93.3% by the design's own bench alone, which is what binds at a release
          note: survivor 13 (all): rtl/correlator.sv:19: ... clear stuck at 0 in '!clear', in the logic of ... match
          note: control: 90.0% by the design's own bench alone, which is what binds at a release
          note: survivor 99 (control): rtl/array_row.sv:83: g_row[5].u_row.station_valid is never reset
  SIGNOFF PASS corr_array: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

============================== ============== ===================== ==============
draw                           chip bench     first array bench     final bench
============================== ============== ===================== ==============
all modules (bar 85%)          28 of 30       29 of 30              29 of 30
control logic (bar 70%)        18 of 20       18 of 20              19 of 20
============================== ============== ===================== ==============

The figures of the whole run equal those of ``signoff.csv`` except two.
The sample latency is now 4.24 ``rx_clk`` cycles, as the chip testbench of
release 1.1 measures it. The row was recorded at 4.22 on 23 December by an
earlier version of the testbench, and the top's row held that figure,
within the record check's 2%, until the rebuild of 263e615 recorded 4.24
(``release.rst``, "Rebuild on a second new machine"). Power is 18.6197 mW against 18.6203 mW. ``gatesim`` ran
the chip testbench's nine runs on both netlists (18 of 18 items) and does
not run the extra bench. Both survivors left are traced in
``doc/verification.rst``.

Counts run of 130 dumps, and the bench in CI
--------------------------------------------

The ``counts`` run checked 40 dumps, on which ``last`` was set once. It now
waits for 130 dumps (commit 263e615): ``first`` is set on 5 of them,
``last`` on 4 and ``cal`` on 30, and the run takes 2.0 s on the RTL. The
other runs did not change. ``make check`` ran only the array's ``lock`` and
``design`` checks. Giving it the array's ``bench`` check as well ran the
chip testbench a second time, since sign-off runs an ``[[extra_bench]]``
only inside ``coverage`` and ``mutants`` (fresh clone of 263e615, 512 s at
low priority beside a rebuild of the array). ``scripts/array_tb.sh`` then
ran the four runs of ``signoff/corr_array.toml`` on the RTL in CI (commit
01444b1), with the kit's clock gate modelled from its Liberty statetable.
On a copy of the RTL in which ``snapshot_hit`` is never reset it failed
the ``snapshot`` run at ``outputs_during_reset``, as the fault table of
``doc/verification.rst`` has it. A fresh clone of 01444b1 passed CI in
579 s at low priority beside the same rebuild, the array testbench taking
85 s of it on three threads.

With ``--netlist``, added after 01444b1, the script runs the same bench on
a netlist of the array at zero delay, with the other cells modelled from
the kit's typical Liberty. All four runs passed on the synthesized netlist
of the rebuild of 25 December, and on the routed netlist of run 11, which
that rebuild gave again byte for byte (``6_final.odb`` md5 bbee2d54). The
routed netlist gave the latencies ``dump_loaded`` 3, ``readout_start`` 6
and ``snapshot_hit`` 3 cycles and the flag counts of the RTL runs, in
0.6, 2.8, 0.2 and 0.1 s.

CI is meant to run sign-off's coverage as well as its bench and mutants,
and it ran neither level's coverage nor the array's mutants. Measured on
this machine beside the rebuild, coverage took 62 s for the top at ``-j 4``
and 92 s for the array at ``-j 3``, and the array's mutants 152 s at
``-j 4`` (29 of 30 and 19 of 20, the same survivors 13 and 99). The
array's coverage runs the array testbench, so ``make check`` now runs
``--only lock,design,bench,coverage,mutants`` at both levels, and
``scripts/array_tb.sh`` is kept for single runs on the RTL or a netlist.
