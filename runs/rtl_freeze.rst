RTL freeze
==========

The RTL was frozen at commit a1dc53c. The last changes before it were
called for by the routed runs:

============================================ ======= ================================================
change                                       run     report that called for it
============================================ ======= ================================================
imaging coefficient chosen beside each SRAM  10      setup -0.536 ns, ``imaging_pipeline.rst``
sample-path clear registered in the readout  12      sign-off setup -0.101 ns, ``top_signoff_first.rst``
G-matrix write decision registered           14      sign-off setup -0.980 ns, ``top_signoff_first.rst``
============================================ ======= ================================================

The chip testbench passed after each change with the same figures
(``bench_image_cycles=8192``, readout 7 and 295 cycles, sample latency 3.31
rx cycles). After the freeze an RTL change needs a reason from a report, a
review or a failing test.

One change has followed the freeze. Run 18's sign-off report called for
the receiver capture of commit 52b4397, which places the I and Q registers
beside their pads (``receiver_capture.rst``), and ``rtl/`` is unchanged
since that commit. It moved the sample latency to 4.22 to 4.24 rx cycles
(bound 5) in the bench of releases 1.0 and 1.1. The other figures stayed
as they were.

Outline
-------

Flat utilization of routed run 18 (``scripts/check_floorplan.py``)::

  FAIL  utilization/flat: 50.0% (cells 0.652 + 0.507 mm2, SRAM 1.601 mm2, core 5.519 mm2), limit 50%

================================ ============
item                             mm2
================================ ============
top cells (no filler)            0.652
array cells (no filler)          0.507
SRAMs (12)                       1.601
total                            2.760
core, 2,659.68 x 2,075.22 um     5.519
utilization                      50.01%
core for 50%                     5.520 (2,660.0 um wide)
================================ ============

The die (3,380 um by 2,800 um) and core (360 to 3,020 um by 362.88 to
2,438.1 um) stay as they are. Run 14, before the slew margin was raised
from 20% to 40% for the SRAM pins, had 0.632 mm2 in the top and read
49.7%. The 5,656 buffers that repair adds at the wider margin on every net
take the chip 0.01 point over 50%, so the margin is to be applied to the
SRAM pins alone, and until then ``utilization`` stays open in
``signoff/pending``.

The slew margin went back to 20% with commit 52b4397, and the ECO stage
buffers the slow SRAM inputs instead. Runs 19 and 20 read 49.9%, and the
``utilization`` row left ``signoff/pending`` with run 20. Run 22, the final
chip, passes with 50.0% (``scripts/check_floorplan.py`` in
``make check-routed``, ``eco_parasitics.rst``).
