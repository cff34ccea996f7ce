Top clock tree and routing
==========================

Run 9 built the top's clock tree on the array views of run 5, which come
from the placed array with ideal clocks, so the array's clock latency is not
the routed one. The run judged the flow's constraints and the clock
structure before the routed views exist. Its databases were overwritten
by later runs.

Scan chains
-----------

The same stitching script as the array's sorts the top's 4,502 scan
registers into four strips from west to east. Chain i takes its strip's
northern half from the ``scan_in[i]`` pad to the array's ``scan_in[i]``, and
the southern half from the array's ``scan_out[i]`` to the ``scan_out[i]``
pad. Within each half the registers are grouped by the clock they shift on.
The 16 falling-edge ``rx_clk`` registers of the sample capture start chain 0
and the nine falling-edge downlink registers start chain 3. Where a chain
passes from one clock tree to another, a lockup latch (sg13g2_dllrq_1,
``RESET_B`` tied high) on the launching clock holds the data for half a
cycle. No chain ends on a synchronizer's first stage.

===== ==== ===== ==== ===== =======
chain head array tail total latches
===== ==== ===== ==== ===== =======
0     562  1,196 563  2,321 2
1     562  1,196 563  2,321 2
2     563  1,196 563  2,322 0
3     563  1,195 563  2,321 1
===== ==== ===== ==== ===== =======

Scan ports in the flow
----------------------

The first tree (run 9a) timed ``scan_in``, ``scan_en`` and ``scan_out``
against the ideal clock edge at the functional period, with 3.5 ns outside.
A chain's last register then has to drive a 10 pF pad within the period::

    Startpoint: u_core/u_imaging/pixels[182]$_DFF_PN0_
    Endpoint: scan_out[2] (output port clocked by core_clk)
      3.425    3.425   clock network delay (propagated)
      4.536    8.649 ^ u_pad_scan_out_2/pad (sg13g2_IOPadOut16mA)
                                     -3.719   slack (VIOLATED)

Scan ports switch only while shifting at 40 ns, where the shift mode gives
them 16 ns. The flow SDC now counts them from the registers' mean clock
arrival (``at_mean_arrival``) with 1 ns outside, which keeps their hold
checks. Run 9b, the same placement with that SDC, went from -3.719 to
-0.001 ns of setup at the slow corner.

Divided clock at the fast corner
--------------------------------

Both runs reported hold misses of up to 3.6 ns into the nine downlink
registers, all at the fast corner::

    Endpoint: u_core/u_link/u_framer/dl_valid$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by dl_divided_clk')
    Corner: fast
      4.828   13.508   clock network delay (propagated)
                                     -1.690   slack (VIOLATED)

With both corners in one session the divided clock takes the slow latency up
to its divider at the fast corner too. The same database read with the fast
Liberty alone has no hold miss (worst +0.077 ns, a scan path into the
calibration unit). Repair in global route was spending its time on these
paths, so the flow SDC no longer checks hold from ``core_clk`` into
``dl_divided_clk``. That exception is too wide: it also hides a real hold
miss on the routed top (below).

Downlink outputs
----------------

Read with the slow Liberty alone, the downlink outputs miss their budget
against the forwarded clock::

    Startpoint: u_core/u_link/u_framer/dl_data[6]$_DFF_PN0_
    Endpoint: dl_data[6] (output port clocked by dl_clk)
      0.441   13.358 v u_core/u_clock_reset/u_dl_clock_mux/u_cell/X (sg13g2_mux2_2)
      0.799   14.496 ^ u_core/u_link/u_framer/dl_data[6]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      4.810   19.305 ^ u_pad_dl_data_6/pad (sg13g2_IOPadOut30mA)
      4.253   25.419 ^ u_pad_dl_clk/pad (sg13g2_IOPadOut30mA)
                                     -0.662   slack (VIOLATED)

The registers sit 100 um from their pads already. Their clock passes the
test mux, two tree buffers and an inverter, and a single-drive register
gives its pad a slow edge, which costs 0.56 ns more in the pad than the
divider's own edge does. The forwarded clock reaches its pad straight from
the divider: the kit buffer ``u_dl_clock_buffer`` of the RTL was taken out
by the flow's buffer removal ahead of placement.

=========================================== ===========
change, tried on the run 9b database        dl_data[6]
=========================================== ===========
as built                                    -0.662 ns
output registers sg13g2_sdfrbpq_2           -0.236 ns
and sg13g2_buf_4 before the dl_clk pad      -0.212 ns
and sg13g2_buf_16 before each data pad      -0.238 ns
=========================================== ===========

Run 10a, the top on the routed array's views, kept ``u_dl_clock_buffer`` (``set_dont_touch`` ahead of the buffer
removal) and gave the downlink registers double drive before the tree, which
left -0.158 ns at the slow corner after its tree. The forwarded clock is
then delayed instead, as the data cannot come earlier. A delay cell was
placed ahead of ``u_dl_clock_buffer`` and tried on that database with each
corner's Liberty alone.

=========================================== =========== ===========
forwarded clock, run 10a tree               setup, slow hold, slow
=========================================== =========== ===========
buffer only                                 -0.158 ns   n/r
sg13g2_dlygate4sd1_1 ahead of the buffer    -0.001 ns   +7.61 ns
sg13g2_dlygate4sd3_1 ahead of the buffer    +0.383 ns   +7.19 ns
=========================================== =========== ===========

The tree hook now puts sg13g2_dlygate4sd3_1 there (run 10b), after which
no downlink output is among the worst paths at either corner alone (the
fast corner's is +0.958 ns). The hold budget of the downlink is 7.68 ns.

Clock muxes
-----------

Placement put the ``rx_clk`` mux 740 um east of the core's west edge, pulled
towards the ``core_clk`` pad that reaches it only in test mode, and the
tree builder moved it again. The tree hook ``flow/frieze_corr/clock_tree.tcl``
now places the ``rx_clk`` and ``ul_clk`` muxes beside their pads and holds them
(FIRM) through the tree. The divider and the downlink registers were
already beside the east pads.

SRAM clocks
-----------

At the slow corner the G-matrix SRAMs were clocked at 2.37 ns and the
registers that capture their outputs at about 3.05 ns, so each SRAM's clock
arrives before its capture register's. The read paths had 2.0 to 3.2 ns of
setup slack.

Global route
------------

Run 9b routed globally with no overflow (8.6% of the capacity, Metal2 18%,
2.98 m of wire). It was stopped in the repair that followed, which was
working on the divided clock's false hold misses.

Routed top
----------

Run 10b routed globally with no overflow, after hold repair on the
``rx_sample`` inputs (-1.28 ns at first, from the local ``rx_clk`` tree) and
94 antenna diodes. Detailed routing took 12 minutes on 8 threads with one
round of antenna repair (13 violations, 29 diodes) and ended with 0
violations and 0 antenna violations; filler and the final report followed. Read from
the extracted parasitics with each corner's Liberty alone:

=================================== =========== ===========
figure, flow SDC                    slow        fast
=================================== =========== ===========
worst setup                         -0.536 ns   +0.994 ns
setup TNS                           -0.536 ns   0
worst hold                          +0.268 ns   +0.039 ns
downlink outputs, worst setup       +0.415 ns   +0.994 ns
=================================== =========== ===========

The one setup miss is ``u_core/u_imaging/product_index[0]`` into lane 1's
``operand_coefficient[14]``, the path that already ended at zero slack in
run 7 and at -0.328 ns after placement here.

Read with the functional mode's SDC (``constraints/frieze_corr/func.sdc``)
and the fast Liberty alone, the downlink registers miss hold::

    Startpoint: u_core/u_link/u_framer/dl_byte_valid$_DFFE_PN0N_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_core/u_link/u_framer/dl_valid$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by dl_clk')
      0.226   10.574 v u_core/u_clock_reset/dl_divider$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      0.020   10.866 ^ u_core/u_link/u_framer/u_dl_clock_inverter/u_cell_7113/Y (sg13g2_inv_2)
                                     -0.395   slack (VIOLATED)

The downlink registers are clocked 0.8 ns after the framer's registers,
through the divider, the test mux and the tree. This is the hold that the
flow's exception took out of repair. It needs about 0.45 ns of delay on the
data inputs of the nine registers, repaired in a session with the fast
corner alone, or a flow SDC that keeps hold on these paths without the
two-corner error.

The report of the final stage also lists slew above the SDC's 1.0 ns at the
output pads' own pins (3.75 ns at 10 pF, the case of the pads' Liberty
limits) and 2.85 ns on the net into the ``rx_clk`` mux's select pin and
its antenna diodes, a long net since the mux moved to the west pads, which
repair did not buffer. ``frieze_corr_routed.png`` was first made from this
run. The picture committed now is of run 22.
