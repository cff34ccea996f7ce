Four-state reset simulation
===========================

``scripts/four_state.sh`` simulates the chip in Icarus from the
synthesized netlists of both levels with the kit's cell and SRAM models.
Every register starts unknown, ``rst_n`` is held low for the specification's
minimum of 200 ns with all clocks running, and the control outputs
(``fe_ctrl``, ``dl_clk``, ``dl_valid``, ``dl_data``, ``scan_out``) are then
sampled for 40 core cycles. On the synthesized netlists of commit 931a378::

  PASS control outputs known for 40 cycles after reset: fe_ctrl 000 dl_clk 0 dl_valid 0 dl_data 00000000 scan_out 0000

With the reset pin of the ``dl_valid`` register tied high in a copy of the
top netlist, the same script exits 1::

  FAIL control output unknown at 208000: fe_ctrl 000 dl_clk 0 dl_valid x dl_data 00000000 scan_out 0000

The RTL itself does not compile in Icarus 13 (``array_row`` drives an
unpacked variable from a generate loop), so the check runs on netlists.
The routed netlists were not built yet when this check was written.

``make check-routed`` runs the same script on the routed netlists of both
levels. It failed on run 18 at ``scan_out[3]``, whose chain ended on an
imaging register that loads SRAM data every cycle (``top_run18.rst``). It
passed on runs 19 and 20 (``receiver_capture.rst``) and passes on run 22,
the final chip (``release.rst``).
