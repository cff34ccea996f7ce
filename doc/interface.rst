frieze-corr interface
=====================

This is the behaviour of frieze-corr as seen at its pads. Samples from 16
receivers enter on the west edge. Configuration packets enter on the
uplink, and visibility, image, snapshot and status frames leave on the
downlink. Every number that a testbench needs is given here once. The
counter width w (``COUNT_WIDTH``, 7 to 10, 7 in this build) is a build parameter,
and D = 2^w - 1 is the length of a dump in samples.

Ports
-----

================= ===== ========= ===================================================================
port              width direction function
================= ===== ========= ===================================================================
``core_clk``      1     in        core clock, 115.2 MHz; 25 MHz in scan shift
``rst_n``         1     in        chip reset, active low, asynchronous
``rx_clk``        1     in        sample clock from the receivers, 38.4 MHz
``rx_sample``     16    in        one bit per receiver: I after the rising edge of ``rx_clk``,
                                  Q after the falling edge
``fe_ctrl``       3     out       front-end controls, on ``rx_clk``
``ul_clk``        1     in        uplink clock, 30 MHz
``ul_valid``      1     in        uplink nibble valid
``ul_data``       4     in        uplink nibble, bit 3 first in significance
``dl_clk``        1     out       downlink clock, ``core_clk`` divided by 2 (57.6 MHz)
``dl_valid``      1     out       downlink byte valid
``dl_data``       8     out       downlink byte
``scan_en``       1     in        scan shift enable, 0 in operation
``test_mode``     1     in        test clocking and reset bypass, 0 in operation
``scan_in``       4     in        scan chain inputs
``scan_out``      4     out       scan chain outputs, no function while ``test_mode`` is 0
================= ===== ========= ===================================================================

``core_clk``, ``rx_clk`` and ``ul_clk`` are mutually asynchronous. Outputs
drive 10 pF.

Port timing
-----------

========================== ============================================================================
interface                  timing at the pads
========================== ============================================================================
``rx_sample``              valid from 5.5 ns to 1.0 ns past each edge of ``rx_clk`` that follows the
                           launching edge (input delay 1.0 ns minimum, 5.5 ns maximum, both edges)
``ul_data``, ``ul_valid``  input delay 1.5 ns minimum, 15 ns maximum, to the rising edge of ``ul_clk``
``dl_data``, ``dl_valid``  launched by the falling edge of ``dl_clk``; output delay 7 ns for setup and
                           1 ns for hold, to the rising edge of ``dl_clk`` at the pad, which is where
                           the receiver samples them
``fe_ctrl``                changes after a rising edge of ``rx_clk``; output delay 13 ns
========================== ============================================================================

Resets
------

The chip has two resets, the ``rst_n`` pad and the sample-path restart.
Each clock domain leaves reset through its own two-flop synchronizer.

==================== ============================================ ================================ ==========================================
reset                clears                                       length                           release
==================== ============================================ ================================ ==========================================
``rst_n``            every register of every domain               at least 200 ns                  each domain at the second or third rising
                                                                                                   edge of its own clock after ``rst_n`` rises
restart, core side   FIFO reader, stations, array and readout     16 ``core_clk`` cycles, fixed    without waiting for ``rx_clk``
                     state
restart, ``rx_clk``  input capture, FIFO writer, sample           from the restart's first cycle   second or third rising edge of ``rx_clk``
side                 numbering and run control                    to 64 ``core_clk`` cycles later  after those 64 cycles
==================== ============================================ ================================ ==========================================

``rst_n`` is asserted at once in every domain. Every register is reset
asynchronously, so no clock needs to run while ``rst_n`` is low and a
stopped clock does not prevent the assertion. ``core_clk`` must run when
``rst_n`` rises. Its domain then leaves reset within three ``core_clk``
periods (26 ns), long before the uplink can take its first nibble, so the
``core_clk`` domain is never in reset alone. ``rx_clk`` and ``ul_clk`` may
be stopped when ``rst_n`` rises. Their domain then stays in reset alone
until its clock has given two or three rising edges, and the rest of the
chip runs meanwhile:

============ ======================================== ===========================================================
domain       its ports while it is in reset           rest of the chip
============ ======================================== ===========================================================
``rx_clk``   ``fe_ctrl`` 0, ``rx_sample`` ignored     uplink and downlink work, and registers written meanwhile
                                                      are kept and loaded when the domain leaves reset
``ul_clk``   ``ul_valid`` and ``ul_data`` ignored     downlink works and the sample path stays idle
============ ======================================== ===========================================================

No port accepts a transfer while the logic behind it is in reset.
``rx_sample`` is ignored while the ``rx_clk`` side is in reset or idle, the
uplink takes nothing until it is ready (below), and ``dl_valid`` stays 0
while the ``core_clk`` domain is in reset.

The sample-path restart is commanded over the uplink (command 1). It
resets the sample path alone and leaves the link unit, calibration and
imaging running. Its length is fixed by the chip. If a run is under way,
``fe_ctrl`` falls to 0 in the restart's first ``core_clk`` cycle, which
marks that cycle at the pads. The reset of the ``rx_clk`` side acts without
``rx_clk``, and that side stays in reset while ``rx_clk`` is stopped. The
core side is released without it. The lengths cover what each side must
clear. Within 16 ``core_clk`` cycles the FIFO reader has taken the write
pointer, reset to 0, through its synchronizer, and the four stations have
emptied. The ``rx_clk`` side is released at least 48 ``core_clk`` cycles
after the core side, so the reader has settled before a new word is
written. The configuration load is held off during the restart and started
again after it.

A configuration load that is pending when the ``rx_clk`` side leaves reset
is taken at the third or fourth rising edge of ``rx_clk`` after that, and
with ``run`` set this edge is E0. A restarted run therefore has its E0 at
the fifth to seventh rising edge of ``rx_clk`` after the restart's 64
``core_clk`` cycles. If only ``CONTROL`` was written while a stopped
``rx_clk`` held that side in reset, the run has its E0 at the fifth to
seventh rising edge of ``rx_clk`` after ``rst_n`` rose. A write that comes
after the pending load was requested follows in a second load.

=========================== ================================= ======================================
item                        ``rst_n``                         restart
=========================== ================================= ======================================
``fe_ctrl``                 0 during reset                    0 while the ``rx_clk`` side is in reset
``rx_sample``               ignored until a run starts        ignored until the new run starts
samples in flight           discarded                         discarded, with the integration in
                                                              progress; no frame is sent for it
integration number          0                                 0
schedule phase              0                                 0
configuration registers     reset values                      kept, and loaded again into the
                                                              sample path before its first sample
error counters              0                                 kept
frames already queued       dropped; ``dl_valid`` 0 at once   sent
calibration and imaging     stopped and cleared               not affected
gain and G-matrix writes    a write whose packet ended less   not affected
                            than 1 us before ``rst_n`` fell
                            may be lost, and its entry is
                            then unknown
uplink                      ignored until ready (below)       not affected
``dl_clk``                  held low, first rises at the      not affected
                            third or fourth ``core_clk`` edge
                            after ``rst_n`` rises
``dl_valid``, ``dl_data``   0                                 not affected
armed snapshot              cleared                           cleared
=========================== ================================= ======================================

A status frame that starts during a restart may show the integration count
from before it.

The uplink receiver ignores ``ul_valid`` and ``ul_data`` until its reset has
ended and it has then seen ``ul_valid`` low at a rising edge of ``ul_clk``.
A packet is therefore received if ``ul_valid`` is low at the fourth rising
edge of ``ul_clk`` after ``rst_n`` rises and the packet's first nibble is at
a later edge. The edges are counted from the rise of ``rst_n``, however long
``ul_clk`` is stopped. A burst that is already under way when the reset ends
is ignored whole, and so is one whose first nibble comes while ``rst_n`` is
low.

The SRAM contents are not reset. The gain table and the G-matrix hold what
was last written, or unknown values after power-up.

Sample path
-----------

Pairing
~~~~~~~

Receiver e (0 to 15) drives ``rx_sample[e]``. Its I bit is launched after a
rising edge of ``rx_clk`` and its Q bit after the following falling edge.
The chip captures I on that falling edge and Q on the next rising edge. That
rising edge pairs the two into one sample of element e. So every rising
edge of ``rx_clk`` pairs one sample of all 16 elements, and the I bit of a
pair was launched one ``rx_clk`` period earlier.

Runs, integrations and dumps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sample path is idle after reset and while the loaded ``run`` bit is 0.
When it is idle and loads a configuration with ``run`` set, it starts a run
at a rising edge E0 of ``rx_clk``. In a run, consecutive paired samples form
integrations of ``INT_LENGTH`` dumps of D samples each. Integration k of the
run (k = 0, 1, ...) takes the front-end state given by the schedule.

``fe_ctrl`` changes only at a rising edge of ``rx_clk``:

================ ===============================================================================
bit              meaning
================ ===============================================================================
``fe_ctrl[0]``   noise source on
``fe_ctrl[1]``   input switch to the matched load
``fe_ctrl[2]``   sampling active: 1 throughout a run, including its guard times
================ ===============================================================================

At E0, ``fe_ctrl`` takes ``{1, state of integration 0}``. The front end sees
a new control one ``rx_clk`` period later, so the sample paired at the next
edge was launched in the old state. For that reason, after each change of
the front-end state the chip discards 1 + ``GUARD`` paired samples. After
E0 the samples paired at E1 to E(1 + ``GUARD``) are discarded, and the first
sample of integration 0 is paired at E(2 + ``GUARD``).

Let Eb be the edge that pairs the last sample of an integration. If the
next integration has another front-end state, ``fe_ctrl`` changes at Eb,
the samples paired at E(b + 1) to E(b + 1 + ``GUARD``) are discarded, and
the next integration starts with the sample paired at E(b + 2 + ``GUARD``).
If the state is the same, ``fe_ctrl`` does not change and the next
integration starts with the sample paired at E(b + 1). If the loaded ``run``
bit is 0 at Eb, the run ends: ``fe_ctrl`` goes to 0 at Eb and the sample
path is idle.

Dump d of an integration (0 to ``INT_LENGTH`` - 1) holds its samples d x D
to (d + 1) x D - 1. Every integration of a run is complete, because a
configuration change or a stop takes effect only at Eb.

Schedule
~~~~~~~~

A phase counter p is 0 at the start of every run and after reset and
restart. Integration k is a calibration integration when ``CAL_PERIOD`` is
not 0 and p equals ``CAL_PERIOD`` - 1. A calibration integration has the
front-end state ``CAL_STATE``, any other ``OBS_STATE``. After each
integration, p becomes 0 if p is ``CAL_PERIOD`` - 1 or more, and p + 1
otherwise. With ``CAL_PERIOD`` at 0, p stays 0. At an edge Eb, this update
uses the ``CAL_PERIOD`` of the integration that ends, and a configuration
loaded at Eb then sets the length, state and guard of the next one.

Configuration load
~~~~~~~~~~~~~~~~~~

Registers written over the uplink take effect in the sample path through a
load. The chip starts a load whenever the written registers differ from
those last loaded and no load is under way. An idle sample path takes a load
within 4 ``rx_clk`` cycles of the write, plus 4 ``core_clk`` cycles. A
running one takes it at an edge Eb, never at one less than 2 ``rx_clk``
cycles after the write, and at the latest at the first Eb that follows the
write by 4 ``rx_clk`` cycles plus 4 ``core_clk`` cycles. The loaded values
apply to the integration that starts after Eb. An idle sample path that loads
``run`` set starts its run at the edge of the load, which is then E0. A write that comes while a load is under way is held and
loaded next, so the last value written always arrives. Writes never wait,
and the uplink never stalls. A load in flight when ``rx_clk`` stops
completes when it resumes. After a restart the sample path loads the
configuration before it can start a run, so the configuration is kept.

Correlators and counts
----------------------

For each dump, the chip counts 288 values, numbered in readout order:

=========== ================================= ====================================================
index n     count                             value
=========== ================================= ====================================================
0 to 119    II of baseline b = n              samples with I_i = I_j
120 to 239  QI of baseline b = n - 120        samples with Q_i = I_j
240 to 255  IQ of element e = n - 240         samples with I_e = Q_e
256 to 271  ones of I_e, e = n - 256          samples with I_e = 1
272 to 287  ones of Q_e, e = n - 272          samples with Q_e = 1
=========== ================================= ====================================================

Baseline b joins elements i < j, numbered in order (0,1), (0,2) to (0,15),
(1,2) and so on to (14,15), so b = 15i - i(i - 1)/2 + j - i - 1. Each count
is between 0 and D.

Accumulation and integration length
-----------------------------------

The counts of all dumps of an integration are added into 288 unsigned
32-bit accumulators, A(n). The number of dumps, M, is the ``INT_LENGTH``
that was loaded for that integration.

``INT_LENGTH`` must lie between the minimum and maximum below, else the
write is rejected: the register keeps its value and the
``config_rejects`` counter counts the write. The minimum makes an
integration last at least 8,192 imaging cycles, a calibration (at most 2,304
cycles) and 512 cycles of margin, at three ``core_clk`` cycles a sample. The
maximum keeps every accumulator within 32 bits.

=== ======= ========================== ==========================
w   D       minimum M, ceil(11,008/3D) maximum M
=== ======= ========================== ==========================
7   127     29                         16,777,215
8   255     15                         16,777,215
9   511     8                          8,405,024
10  1023    4                          4,198,404
=== ======= ========================== ==========================

The maximum is the smaller of 2^24 - 1 and floor((2^32 - 1) / D).

Calibration
-----------

At the end of each integration the chip turns its accumulators into a
visibility vector of 256 signed 16-bit values. Values are fractions with 15
bits after the point (Q1.15) unless named otherwise. ``>>>`` is an
arithmetic shift right (rounding toward minus infinity), and sat16 clamps to
-32,768 to 32,767.

Normalization. With N = M x D, let s = max(0, bitlength(N) - 16),
N' = N >> s and R = floor(2^32 / N'). For an accumulator A,
A' = A >> s, x = (A' x R) >> 16 and
norm(A) = min(x - 32,768, 32,767).

R needs at most 21 bits, because the minimum integration length keeps N
above 2,048 at every counter width.

Offsets. For each element e, mI(e) = norm(A(256 + e)) and
mQ(e) = norm(A(272 + e)).

Offset removal. For baseline b of elements i < j and element e:

* rII(b) = sat16(norm(A(b)) - ((mI(i) x mI(j)) >>> 15))
* rQI(b) = sat16(norm(A(120 + b)) - ((mQ(i) x mI(j)) >>> 15))
* rIQ(e) = sat16(norm(A(240 + e)) - ((mI(e) x mQ(e)) >>> 15))

Arcsine correction. rho(r) = sin(pi r / 2), computed as

* t = (r x r) >>> 15
* p1 = ((1,177 x t) >>> 15) - 10,520
* p2 = ((p1 x t) >>> 15) + 25,728
* rho = sat16((p2 x r) >>> 14)

Complex gain. The gain table holds two tables of 128 complex gains. Entry
128c + k is used for word k of a calibration integration when c = 1 and of
any other when c = 0. Its bits 15:0 are g_re and bits 31:16 g_im, signed
with 14 bits after the point (Q2.14). Word k (0 to 127) pairs two corrected
values:

* for k < 120: re = rho(rII(k)), im = rho(rQI(k))
* for k = 120 + q (q = 0 to 7): re = rho(rIQ(2q)), im = rho(rIQ(2q + 1))

and gives

* V(2k) = sat16((g_re x re - g_im x im) >>> 14)
* V(2k + 1) = sat16((g_re x im + g_im x re) >>> 14)

Calibration ends at most 2,304 ``core_clk`` cycles after the last dump of
its integration has been accumulated.

Imaging
-------

The G-matrix has 64 rows of 256 signed Q1.15 coefficients, G(p, v). Pixel
p (0 to 63) of the image is

  P(p) = sat16((sum over v = 0 to 255 of G(p, v) x V(v)) >>> 15)

with the sum exact. Imaging starts when a visibility vector is complete, the
previous image is finished and its frame has started, on the newest
complete vector. An image
takes 8,192 cycles from its first multiply to its last, inclusive.

Uplink
------

A packet is a burst of exactly 24 nibbles, with ``ul_valid`` high at 24
consecutive rising edges of ``ul_clk`` and low at the edges before and
after. Two nibbles make a byte, high nibble first. The 12 bytes are:

======= ============ ================================================================
byte    field        meaning
======= ============ ================================================================
0       type         1 register write, 2 gain write, 3 G-matrix write, 4 command
1 to 2  address      most significant byte first
3 to 10 data         64 bits, most significant byte first
11      CRC          CRC-8 of bytes 0 to 10: polynomial x^8 + x^2 + x + 1 (0x07),
                     initial value 0, no reflection, no final inversion
======= ============ ================================================================

========= ========================== ===========================================================
type      address                    data
========= ========================== ===========================================================
1         register (table below)     bits 31:0 hold the value; higher bits are ignored
2         gain entry, 0 to 255       bits 15:0 g_re, bits 31:16 g_im; higher bits are ignored
3         row x 64 + word, 0 to 4095 four coefficients: G(row, 4 word + c) in bits 16c + 15
                                     to 16c
4         command (table below)      ignored
========= ========================== ===========================================================

A burst of any other length, a CRC that does not match, an unknown type,
register or command, or an address out of range makes the packet void: it
changes nothing and the ``uplink_errors`` counter counts it. The uplink has
no flow control. The chip takes one packet every 24 nibbles without limit.
A packet takes effect, as its register write, its command or its count of an
error, at most 2 ``ul_clk`` cycles plus 6 ``core_clk`` cycles after the
rising edge of ``ul_clk`` that takes its last nibble. That instant is the
write of "Configuration load".

Registers:

======= ================== ====== ================================================ =============
address name               bits   function                                         reset value
======= ================== ====== ================================================ =============
0       ``CONTROL``        0      ``run``                                          0
1       ``INT_LENGTH``     23:0   dumps per integration, M                         minimum M
2       ``NOISE_SCHEDULE`` 15:0   ``CAL_PERIOD``                                   0
                           17:16  ``OBS_STATE``, ``fe_ctrl[1:0]`` of observation
                           21:20  ``CAL_STATE``, ``fe_ctrl[1:0]`` of calibration
3       ``GUARD``          15:0   samples discarded after a state change, beyond    0
                                  the one always discarded
======= ================== ====== ================================================ =============

Bits not listed are ignored and read back as 0.

Commands:

======= =============================================================================
command function
======= =============================================================================
1       restart the sample path
2       arm a snapshot
3       clear ``uplink_errors`` and ``config_rejects``
4       send a status frame
======= =============================================================================

Counters ``uplink_errors`` and ``config_rejects`` are 16 bits wide and stop
at 65,535.

Downlink
--------

``dl_data`` and ``dl_valid`` change at falling edges of ``dl_clk``, one byte
per ``dl_clk`` cycle. A frame is a run of bytes with ``dl_valid`` high.
Between frames ``dl_valid`` is low for at least one cycle and ``dl_data`` is
0. Every frame ends with a CRC-8 of its other bytes, computed as for the
uplink. Multi-byte fields are sent most significant byte first, and signed
values are two's complement.

The flags byte of visibility and image frames holds the calibration tag in
bit 0, the integration's ``fe_ctrl`` value in bits 3:1 (so bit 3 is always
1), and w in bits 7:4. Integration numbers and counts are 16 bits wide and
wrap. The error counters in a frame are those at the start of the frame.

Visibility frame, 527 bytes, sent when a visibility vector is complete:

========== ========================= ===============================================================
byte       field                     meaning
========== ========================= ===============================================================
0          type                      0xA1
1          flags
2 to 3     integration               integration number, counted from 0 after reset or restart
4 to 6     dumps                     M of the integration
7          readout_latency_cycles    the largest over the integration's dumps, in ``core_clk``
                                     cycles, from selecting a holding register to writing its
                                     accumulator
8 to 9     readout_cycles            the largest over the integration's dumps, in ``core_clk``
                                     cycles, from loading the holding registers to writing the
                                     last accumulator
10 to 11   uplink_errors
12 to 13   config_rejects
14 to 525  V(0) to V(255)            two bytes each
526        CRC
========== ========================= ===============================================================

Image frame, 135 bytes, sent when an image is complete:

========== ========================= ===============================================================
byte       field                     meaning
========== ========================= ===============================================================
0          type                      0xA2
1          flags                     of the integration whose vector was imaged
2 to 3     integration               of that integration
4 to 5     image_cycles              cycles from the first multiply to the last, inclusive
6 to 133   P(0) to P(63)             two bytes each
134        CRC
========== ========================= ===============================================================

Snapshot frame, 8 bytes:

========== ========================= ===============================================================
byte       field                     meaning
========== ========================= ===============================================================
0          type                      0xA3
1          word flags                bit 0 last sample of a dump (always 1), bit 1 first dump,
                                     bit 2 last dump, bit 3 calibration tag, bits 6:4 ``fe_ctrl``
2 to 5     samples                   bit 2e is I and bit 2e + 1 is Q of element e
6          snapshot_delay            ``core_clk`` cycles from the capture to the launch of byte 0
7          CRC
========== ========================= ===============================================================

Status frame, 18 bytes, sent on command 4:

========== ========================= ===============================================================
byte       field                     meaning
========== ========================= ===============================================================
0          type                      0xA4
1          width                     w in bits 7:4, 0 in bits 3:0
2 to 3     uplink_errors
4 to 5     config_rejects
6          ``CONTROL``
7 to 9     ``INT_LENGTH``
10 to 11   ``CAL_PERIOD``
12         states                    ``CAL_STATE`` in bits 5:4, ``OBS_STATE`` in bits 1:0
13 to 14   ``GUARD``
15 to 16   integrations              integrations whose last dump has been accumulated since reset
                                     or restart
17         CRC
========== ========================= ===============================================================

The register fields are the values last written, whether loaded yet or
not.

When more than one frame is ready, the next is chosen in this order:
snapshot, status, visibility, image. At most one frame of each kind waits.
A status request that comes while one waits is merged with it.

Snapshot
--------

Command 2 arms a snapshot. The chip lets the frame being sent finish,
starts no other frame, and then captures the first sample word with a dump
end that enters the counters of the last array row. The snapshot frame
starts at the first falling edge of ``dl_clk`` that comes at least five
``core_clk`` cycles after the capture, so five or six cycles after it, and
``snapshot_delay`` gives the number.
Other frames then resume. The captured word is the sample that ended the
dump, with its flags.

The time of the capture is the launch of byte 0 less ``snapshot_delay``
``core_clk`` periods. The pad-to-counter latency of the sample is the time
from the rising edge of ``rx_clk`` that launched its I bit to the capture,
in ``rx_clk`` periods. It is the same for every element, and is at most 5.

A snapshot stays armed while the sample path is idle, and holds back the
other frames until it is taken. A second arm while one is armed has no
effect. An arm that comes after the capture arms a new snapshot once the
captured one has been sent. Reset and restart clear it. Once captured, the
snapshot is a queued frame, so a restart decoded after the capture lets it
be sent, while a reset drops it.

Shared resources
----------------

========================== ================================================ =========================================
resource                   requests that can meet                           outcome
========================== ================================================ =========================================
gain entry                 uplink write during the calibration that reads   that calibration uses the old or the new
                           it                                               value; the order is free
G-matrix word              uplink write during the image that reads it      that image uses the old or the new
                                                                            value; the order is free
visibility vector          calibration of the next integration, imaging     never meet: calibration writes one half
                           and the visibility frame of this one             and the others read the other, and the
                                                                            minimum length keeps them apart
configuration register     a write while a load is under way                held, loaded next; the last write wins
configuration register     a write during a restart                         kept and loaded after the restart
accumulator bank           readout of integration k + 1, calibration of k   different banks
downlink                   frames ready together                            order above
========================== ================================================ =========================================

Performance
-----------

================================= ================
figure                            bound
================================= ================
pad-to-counter sample latency     5 ``rx_clk`` cycles, equal for all elements
readout_latency_cycles            8
readout_cycles                    300
image_cycles                      8,192
calibration                       2,304 cycles
================================= ================

Test
----

With ``test_mode`` high, every register is clocked from ``core_clk`` and
every reset comes straight from ``rst_n``. With ``scan_en`` also high, the
four scan chains shift one bit per ``core_clk`` cycle from ``scan_in`` to
``scan_out``. In operation both are held at 0.

The chains are 2,373 to 2,375 cycles long, as ``scripts/scan_shift.sh``
traces them in the routed netlists of runs 22 and 24. The downlink outputs (``dl_data``,
``dl_valid``) are launched on the falling edge of ``core_clk`` in the test
modes and carry no scan data, so a test program strobes them only in
functional tests. Every other output must be valid for the tester's strobe
40% of the 40 ns test period before the next ``core_clk`` edge.
