Scan shift simulation
=====================

Each of the four scan chains runs from its ``scan_in`` pad through top
registers (the head), through the chain of the same index in ``corr_array``
and through more top registers (the tail) to its ``scan_out`` pad.
``scripts/scan_shift.sh`` checks on the routed netlists of both levels that a
pattern shifted in at ``scan_in`` comes out at ``scan_out`` after exactly the
chain's length, on all four chains at once.

The length comes from the netlists. Each chain is traced in OpenSTA from the
``scan_out`` pad back through the SCD pins to the ``scan_in`` pad, passing
buffers, inverters and lockup latches, and every scan register must lie on
one chain. With ``test_mode`` and ``scan_en`` at 1, each register is
classed as rising or falling on ``core_clk``. ``scan_in`` is set a quarter
cycle after a rising edge, so the falling-edge registers at the start of a
chain take the first bit half a cycle later and the next rising register half
a cycle after that. Such a chain is one cycle shorter than its register count.
Lockup latches add no cycle.

The chains of routed run 10, the last routed top when the script was
written, with the routed array (``6_final.v`` of ``frieze_corr`` and
``corr_array``), as the script printed them:

===== ========= ==== ===== ==== ======= ============== ======
Chain Registers Head Array Tail Falling Lockup latches Length
===== ========= ==== ===== ==== ======= ============== ======
0     2321      562  1196  563  16      2              2320
1     2321      562  1196  563  0       2              2321
2     2322      563  1196  563  0       0              2322
3     2321      563  1195  563  9       1              2320
===== ========= ==== ===== ==== ======= ============== ======

No chain has an inverter on its shift path, and all 9285 scan registers are
on a chain.

The simulation runs in Verilator on cell models that Yosys writes from the
kit's typical liberty files. The clock gate is modelled in the testbench and
the SRAM macros are empty. ``core_clk`` runs at 40 ns with ``rst_n`` held
high, and each chain shifts a 4644-bit pseudo-random pattern (twice the
longest chain) for 6966 cycles::

  PASS scan shift: 4644-bit pattern through chains of 2320, 2321, 2322 and 2320 cycles

The run took 44 s, nearly all of it spent building the simulator.

The later tops have more registers on each chain. The check passed on run
18 with chains of 2,358 to 2,360 cycles (``top_run18.rst``) and on run 22,
the final chip, with chains of 2,373 to 2,375 cycles in
``make check-routed`` (``release.rst``).

Failures
--------

``--break sce`` ties the scan enable of the first array register low in a
copy of the array netlist. The trace still passes, and the simulation exits 1::

  broken chain: SCE of \control_clear$_DFF_PN0_ tied low
  FAIL chain 1: 2273 of 4644 bits differ after 2321 cycles (first at pattern bit 0), no delay reproduces the pattern
  FAIL scan shift: shift simulation in build/scan_shift/broken_sce/sim.log

``--break scd`` connects the SCD pin of the same register to its D net. The
trace then ends on another chain's pad, and the script exits 1::

  broken chain: SCD of \control_clear$_DFF_PN0_ moved to net505
  FAIL chain 1 starts at pad u_pad_scan_in_2 on scan_in[2] instead of scan_in[1]
  FAIL scan shift: chain trace did not complete

When a netlist is missing, the script exits 1 with
``FAIL scan shift: netlist build/scan_shift/missing.v missing or empty``.

Chains of the placed levels
---------------------------

The chains are stitched in the placement stage, and CI stops after
placement, so until now CI counted scan registers (``check_floorplan.py``)
but did not hold the chains themselves to the plan. ``make check`` now runs
``scripts/scan_chains.sh`` on the placed databases of both levels. It writes
their netlists with OpenROAD and runs the same trace, which now also holds
the chains to their balance: the stitcher splits each level's registers
evenly, so the top's parts (head and tail) and the array's parts may differ
by one register at most. On the placed databases of run 22 (25 December)::

  balanced: top parts 1178, 1179, 1179, 1179, array parts 1196, 1196, 1196, 1195
  PASS scan chains: +lengths=2373,2375,2375,2373 +inverted=0,0,0,0

The check takes about 6 s. ``--break balance`` moves the register behind
chain 0's first lockup latch in the top netlist to chain 1, behind chain
1's first lockup latch, and the check exits 1::

  broken balance: \u_core/u_input/u_ddr_capture/quadrature_aligned[12]$_DFF_NN0_ moved from chain 0 to chain 1
  FAIL chains unbalanced: top parts of 1177, 1180, 1179, 1179 registers
  FAIL scan chains: chain trace

With the balance rule in the trace, ``scripts/scan_shift.sh`` passed again
on run 22's routed netlists (122 s) with the same four lengths.
