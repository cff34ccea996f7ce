CI time
=======

CI took 1,391 s on commit 6f13c85, over its aim of 20 minutes. A fresh
clone of the same commit, run here by ``.ci/run`` with an empty HOME,
took 1,455 s beside a sign-off DRC run of four processes. Its logs and
file times show where the time went.

================================== ===========
step (commit 6f13c85)              minutes
================================== ===========
bench and mutants (6 threads)      9.2, beside the flow
array synthesis to placement       6.9
array views, top synthesis         1.8
top floorplan and placement        12.5
early sign-off, macros and grid    3.6, after the top's placement
four-state check                   0.5, last
================================== ===========

The flow was the long pole, and ran its stages one after another beside
the bench. The step times were read from the file times of the logs, so
they are spans and overlap. The flow's steps alone add up to 25.3 minutes,
more than the whole run. The top's floorplan and placement took 12.5 minutes, of which the
placement 11.8 (table below).
In the top's placement, ``3_4_place_resized`` took 374 s, of which
``repair_design`` took 209 s, the project's repair 51 s and the flow's
metrics reports about 100 s. No check reads those reports.

Fix
---

``make check`` now runs its flow part at ``-j 3``: the array's early
sign-off and its macro and grid checks start once the array is placed,
and the model tests and the four-state check start once the top is
synthesized, all beside the top's placement. Each ORFS call is held to
``-j 1`` in its macro, because ORFS takes its do- targets in the order
given. ``SKIP_REPORT_METRICS=1`` is set for the checks only. The placed
databases of both levels are the same byte for byte with and without the
metrics reports (md5 2aa48e15 for the array, 36e737e4 for the top).

============================ ========== ==========
fresh clone, this machine    6f13c85    ec6ed6e
============================ ========== ==========
array placed after           6.9 min    5.9 min
top placement                11.8 min   7.7 min
``.ci/run``                  1,455 s    1,030 s
============================ ========== ==========

Both runs shared the machine with the same sign-off DRC run. A third
clone, of commit e85cd00 (documents and a ``drc-maximal`` target, since removed),
passed in 927 s beside three single-threaded DRC processes. The first two
tries of the new ``check`` stopped early, on faults of the new Liberty
view check (``scripts/check_view_corners.py``): its call in the array's
view rule named ``$@``, which in a grouped-target rule is one file, and
the views of the placed array have a clock tree path of zero at every
corner, which the check had not allowed. Both were fixed before the
timed run.

Top's checks side by side
-------------------------

After the top is placed, its early sign-off and its macro and grid checks
ran one after the other (97 s from the end of detailed placement to the
end of the run of commit e85cd00). They now run side by side, beside the
floorplan check. A fresh clone of commit 1298d3f passed ``.ci/run`` in
936 s, with 62 s after detailed placement, beside the single-threaded
antenna deck of ``make antenna-strict``. Its flow reached the end of the
top's placement 43 s later than the run of e85cd00 (873 s against 830 s),
since global placement and resizing shared the machine.

A fresh clone of commit 96389d8 (the antenna report check added to the
model tests) passed in 867 s, beside the flat antenna run on one thread,
and one of commit 276fc31 (documents since) in 864 s. A fresh clone of
commit 8dde33e (documents and a report script since) passed in 906 s,
beside the flat antenna run on one thread. The landing check of commit
abcefa5 reported CI passing in 1,042 s on its own host, which was not
timed by step here.

A fresh clone of commit 997def3, which adds the trace of the placed scan
chains (``scripts/scan_chains.sh``), passed in 1,061 s. The array's drc
with the extra rules ran beside it on 4 threads for its first 17 minutes.
The top's placement ended at 1,000 s (against 830 to 873 s in the runs
above), the chain trace 11 s later, and the top's early sign-off and
placed checks 66 s after the placement, so the trace adds nothing to the
run's length.

A fresh clone of commit 8cfbbaa, with nothing else running on the
machine, passed in 770 s. The array was placed after 4.1 minutes, the
bench and mutants ended after 8.6 minutes, the top was placed after
12.2 minutes, and the chain trace took 6 s after it.
The landing checks of commits 0a9f55a, e4ff1a8, 9b9e827, 2c4a209 and
02e0c2b reported CI passing in 873 s, 824 s, 819 s, 799 s and 952 s on
their own host. A fresh clone of 8d67685, the first commit with the
array's testbench in its sign-off configuration, passed in 742 s here with
an empty HOME and nothing else running. A fresh clone of e4ff1a8 passed in
808 s here, beside sign-off's ``routing`` check on 4 threads for its first
six minutes.

The landing check of commit 5768a0a reported CI passing in 691 s on its
own host. On a new machine of the same kind, fresh clones with an empty
HOME, run at ``nice -n 19`` beside the rebuild of both levels by
``make signoff`` on 8 threads, passed in 512 s at commit 263e615 (the
array's ``bench`` check in CI, which ran the chip testbench again) and in
579 s at commit 01444b1 (the array testbench by ``scripts/array_tb.sh``,
85 s, and pytest installed again into a new venv). Commit ac42615 adds
sign-off's coverage at both levels and the array's mutants to CI, and a
fresh clone passed in 734 s, the same way beside the top's flow. Its
sign-off checks took:

============ ============================ ============================
check        ``frieze_corr`` (``-j 6``)   ``corr_array`` (``-j 3``)
============ ============================ ============================
bench        122 s                        350 s
coverage     145 s                        360 s
mutants      506 s                        536 s
============ ============================ ============================

A fresh clone of commit fffbe54, with the same checks and nothing else
running on the machine, passed in 481 s. The top's bench, coverage and
mutants ended after 119, 106 and 355 s of sign-off's own time, and the
array's after 244, 254 and 355 s.

=========================================== ========== ==========
fresh clone, this machine                   e85cd00    1298d3f
=========================================== ========== ==========
start to the top's detailed placement       830 s      873 s
detailed placement to the end               97 s       62 s
``.ci/run``                                 927 s      936 s
=========================================== ========== ==========

A fresh clone of commit 19ba830 (release 1.2's documents), with an empty
HOME and nothing else running, passed in 374 s. The array's bench,
coverage and mutants ended after 158, 157 and 250 s of sign-off's own
time, and the top's after 61, 66 and 277 s.

A fresh clone of commit b4a115b, with an empty HOME and nothing else
running, passed in 368 s. The array's bench, coverage and mutants ended
after 160, 162 and 253 s of sign-off's own time, and the top's after 74,
68 and 283 s.

A fresh clone of commit 082d414 (release records since), with an empty
HOME and nothing else running, passed in 379 s on 25 December.

A fresh clone of commit 32e4db7, with an empty HOME and nothing else
running, passed in 426 s on 26 December.

A fresh clone of commit 59a06a9, with an empty HOME and nothing else
running, passed in 433 s on 26 December.

A fresh clone of commit 988a336, with an empty HOME and nothing else
running, passed in 454 s on 26 December.

A fresh clone of commit 247224a, with an empty HOME and nothing else
running, passed in 440 s on 26 December.

A fresh clone of commit ade488e, with an empty HOME and nothing else
running, passed in 467 s on 26 December.

A fresh clone of commit bd1093c, with an empty HOME and nothing else
running, passed in 416 s on 26 December.

A fresh clone of commit 75bb1f6, with an empty HOME and nothing else
running, passed in 404 s on 26 December.

A fresh clone of commit dbd54b8, with an empty HOME and nothing else
running, passed in 410 s on 26 December.

A fresh clone of commit 434da06, with an empty HOME and nothing else
running, passed in 387 s on 26 December.

A fresh clone of commit 045c1e7, with an empty HOME and nothing else
running, passed in 405 s on 26 December.

A fresh clone of commit d269b40, with an empty HOME and nothing else
running, passed in 459 s on 26 December.

A fresh clone of commit 32fe407, with an empty HOME and nothing else
running, passed in 414 s on 26 December.

A fresh clone of commit c033003, with an empty HOME and nothing else
running, passed in 396 s on 26 December.

A fresh clone of commit cd0eb20, with an empty HOME and nothing else
running, passed in 386 s on 26 December.

A fresh clone of commit 67507cf, with an empty HOME and nothing else
running, passed in 398 s on 26 December.

A fresh clone of commit 67dfadc, with an empty HOME and nothing else
running, passed in 428 s on 26 December.

A fresh clone of commit 1edd5f3, with an empty HOME and nothing else
running, passed in 425 s on 26 December.

A fresh clone of commit 67a2dde, with an empty HOME and nothing else
running, passed in 423 s on 26 December.

A fresh clone of commit 917e708, with an empty HOME and nothing else
running, passed in 418 s on 26 December.

A fresh clone of commit 732220f, with an empty HOME and nothing else
running, passed in 395 s on 26 December.

A fresh clone of commit ebccd52, with an empty HOME and nothing else
running, passed in 405 s on 26 December.

A fresh clone of commit 51ee745, with an empty HOME and nothing else
running, passed in 373 s on 26 December.

A fresh clone of commit 6be9d0a, with an empty HOME and nothing else
running, passed in 373 s on 26 December.

A fresh clone of commit d437317, with an empty HOME, passed in 601 s on
26 December on a new machine, while the top's layout ran beside it on 8
threads. It is the first to run the chip testbench at w = 8
(``make check-width``).

A fresh clone of commit d0e50cd, with an empty HOME, passed in 726 s on
26 December, beside the stricter antenna deck on 4 threads.

A fresh clone of commit 82a8d1d, with an empty HOME and nothing else
running, passed in 726 s on 26 December. On this machine the checks take
longer than the 368 to 410 s of the earlier ones, and ``make check-width``
(a Verilator build and two runs) is new in them.

A fresh clone of commit 251d235, with an empty HOME, passed in 487 s on
27 December, beside the stricter antenna deck on 4 threads. It is the
first to check the placed supply grid against TM2.bR
(``make check-grid-topmetal2``) and to run the TopMetal2 check's tests.

A fresh clone of commit 4a88a80, with an empty HOME and nothing else
running, passed in 397 s on 27 December.
