Antennas in the top's GDS
=========================

Sign-off's ``antenna`` check reads the database by the technology LEF's
rules, and sees the array and the SRAMs only through their abstracts. The
array's abstract states no antenna values, so the flow puts an
``sg13g2_antennanp`` beside each array input and each gate that the array
drives (``flow/frieze_corr/array_antennas.tcl``). The kit's own antenna
deck counts a net as protected once any diode is joined to it, even by a
higher metal than the one being etched, so it passes most faults of that
kind.

``make antenna-strict`` runs a copy of the kit's ``antenna.drc``, changed
at run time, on the top's GDS (release 1.1's, md5 bdde0598). Each layer's
metal then counts only while no diode is joined at that layer, and every
gate is held to the kit's ratio of 200 without a diode. Sign-off's notes
on the kit allow a ratio of up to 220 in this count. ``scripts/antenna_ratios.py``
takes each gate's worst cumulative ratio from the report, lists those at
or over 200, and fails a gate above 220 or any other antenna marker.

Deep mode
---------

The deck's default deep mode ran on 4 threads from 14:53 to 16:42 UTC
(1 h 49 min, 4.5 GB), one thread for most of it. It marked 10 gates, each
on every layer from the one where its ratio reached 200::

  antenna.lyrdb: 31 rules, 10 gates at or over the kit's ratio of 200
    allowed   204.4 Ant.b_Metal3 gate (2729.835,1070.15;2729.835,1071.135;...)
    allowed   204.4 Ant.b_Metal3 gate (2729.835,1072.175;2729.835,1072.735;...)
    allowed   201.7 Ant.b_Metal5 gate (2311.035,680.635;2311.035,681.195;...)
    allowed   201.7 Ant.b_Metal5 gate (2311.035,682.235;2311.035,683.22;...)
    allowed   201.7 Ant.b_Metal5 gate (2311.035,548.37;2311.035,548.93;...)
    allowed   201.7 Ant.b_Metal5 gate (2311.035,546.345;2311.035,547.33;...)
    allowed   200.4 Ant.b_Metal4 gate (69.07,1149.71;69.07,1150.45;...)
    allowed   200.4 Ant.b_Metal4 gate (68.81,1151.18;68.81,1152.18;...)
    allowed   200.3 Ant.b_Metal4 gate (68.11,892.67;68.11,893.41;...)
    allowed   200.3 Ant.b_Metal4 gate (67.85,894.14;67.85,895.14;...)
  PASS: no gate over a metal ratio of 220

================================ ======= ===================================================
gates                            ratio   net
================================ ======= ===================================================
G-matrix SRAM 2, x 2,729.9 um    204.4   ``A_DIN[47]`` of G-matrix SRAMs 0 to 3
                                         (``u_core/u_imaging/net5828``), Metal3 184.6
G-matrix SRAMs 0 and 1,          201.7   ``A_DIN[16]`` of G-matrix SRAMs 0 to 3
x 2,311.1 um                             (``u_core/u_imaging/net5930``), Metal3 124.7
array, ``sample_bits[20]`` of     200.4   ``D`` of both registers (array net ``net482``),
rows 12 and 13                           Metal4 197.7
================================ ======= ===================================================

The first two are gates of the SRAMs' input registers. The write data
goes to all eight G-matrix SRAMs, and after buffering each of these two
nets joins the pin of SRAMs 0 to 3 from one ``sg13g2_buf_8``. They run on
Metal3 between the SRAMs with no diode below the layer that reaches their
driver. The kit's SRAM LEF gives each of these pins a gate area of
0.20085 um2, the area of the two gates marked, yet the flow's
``check_antennas`` and sign-off's ``antenna`` check (``check_antennas`` on
the routed wires) passed both nets.

``scripts/antenna_nets.tcl`` prints ``check_antennas -verbose`` for named
nets (``ANTENNA_ODB=DATABASE ANTENNA_NETS="NET ..." openroad -no_init -exit
scripts/antenna_nets.tcl``). On run 22's final database it shows that the checker does count
the driver's diffusion only from the layer that joins it, as the strict
deck does: the required cumulative ratio is 200 up to Metal3 on
``net5828`` and up to Metal5 on ``net5930``, and 56,544 above. The
difference is in the metal counted. At the layers that the deck marked,
the checker reads::

  net5828  SRAM 2 A_DIN[47]  Metal3  cumulative 194.25  (deck 204.4)
  net5930  SRAM 0 A_DIN[16]  Metal5  cumulative 191.54  (deck 201.7)

Both fall short of the deck by the same 10.15 to 10.16 ratio points, about
2.04 um2 of metal on a gate area of 0.20085 um2, on two nets whose routed
wiring differs. A constant of that kind points to metal inside the SRAM,
which the checker cannot see in the routed wires: the LEF declares
1.794 um2 of it on Metal2 for each of these pins
(``ANTENNAPARTIALMETALAREA``), 8.93 ratio points, and the rest (about
0.25 um2) is not declared. That the checker leaves the declared area out
is read from these figures, not from its source. Counted with the
declared area, both nets would exceed 200 in the checker as well.

The deep mode reported the last four gates at x 68 to 69 um, beside the
bond pads of two receiver inputs, where the streamed GDS holds no Activ or
GatPoly. They lie inside the array, and the deep mode wrote them in the
array cell's own coordinates. A clip of the chip (x 0 to 700 um, y 600 to
1,500 um), run in both modes, showed the shift: a gate that the flat mode
places at (525.8, 1,002.4) um the deep mode places at (35.7, 299.3) um,
short by exactly the array's origin in the die (490.08, 703.08) um. At the array's
coordinates the four gates are the ``D`` inputs of ``sample_bits[20]`` in
rows 12 and 13 (``sg13g2_sdfrbpq_1``), one net from the sample trunk to
both rows, whose ratio comes from Metal4 alone (197.7). The array's own sign-off passed its
``antenna`` check. Ratios in a clip are not the chip's, because the clip
cuts nets, and a flat run of the whole GDS, started at 16:47 UTC, was
still in its first rule (``Ant.a``) after 30 minutes on one thread at 9 GB
against 1.6 minutes in deep mode, so it gives no result here. A second
flat run, with a limit of 5 h 30 min, took 39 minutes to read the layers,
2 h 38 min for ``Ant.a`` and 35 s for ``Ant.c``, and was still on the
cumulative ratio of Metal1, the first of its metal steps, at 15 GB when
the limit ended it (klayout ignored the limit's TERM and was killed). It
wrote no report, so the flat mode gives no whole-chip result.

All ten gates are within the allowance, so ``make antenna-strict`` passes
on this GDS and the routed database was not changed. The two SRAM nets
are the ones to give a diode beside their SRAM pins if the top is routed
again, and the array's trunk net the same beside its row registers if the
array is.

Rebuilt GDS
-----------

On the GDS of the rebuild of commit 263e615 (md5 87b10fbc, run 22's
databases byte for byte), ``make antenna-strict`` ran in deep mode on 8
threads from 12:15 to 13:01 UTC on 25 December (2,772 s) and marked the
same ten gates at the same coordinates and ratios, 200.3 to 204.4, so it
passes there too.

Run 24
------

On run 24's GDS (release 1.2, md5 e4b431d7), the same deck in deep mode,
made and run by the commands of ``make antenna-strict`` outside ``make``
on a copy of the GDS with 6 threads, from 17:23 to 18:07 UTC on 25 December (2,617 s), marked the
same ten gates at the same ratios and two more::

  antenna.lyrdb: 31 rules, 12 gates at or over the kit's ratio of 200
    ...
    allowed   200.2 Ant.b_Metal3 gate (2260.86,1089.4;2260.86,1089.95;2260.99,1089.95;2260.99,1089.4)
    allowed   200.2 Ant.b_Metal3 gate (2260.86,1090.98;2260.86,1091.82;2260.99,1091.82;2260.99,1090.98)
  PASS: no gate over a metal ratio of 220

The two new gates are the input of ``load_slew8961``, a ``sg13g2_buf_1``
that the ECO's electrical session put beside G-matrix SRAM 2 (net
``net8959``), at 200.2 on Metal3. Every gate stays within the allowance of
220, so the check passes.

Run 25
------

On run 25's GDS (md5 a14eb0c6), ``make antenna-strict`` in deep mode on 4
threads, beside the top's sign-off, from 18:02 to 19:15 UTC on 26 December,
marked 14 gates::

  build/antenna_strict/antenna.lyrdb: 31 rules, 14 gates at or over the kit's ratio of 200
    allowed   218.4 Ant.b_Metal2 gate (1581.19,1514.635;1581.19,1515.62;1581.32,1515.62;1581.32,1514.635)
    allowed   218.4 Ant.b_Metal2 gate (1581.19,1516.66;1581.19,1517.22;1581.32,1517.22;1581.32,1516.66)
    allowed   203.6 Ant.b_Metal3 gate (2842.235,2252.05;2842.235,2252.61;2842.365,2252.61;2842.365,2252.05)
    allowed   203.6 Ant.b_Metal3 gate (2842.235,2253.65;2842.235,2254.635;2842.365,2254.635;2842.365,2253.65)
    allowed   202.2 Ant.b_Metal3 gate (2819.755,2252.05;2819.755,2252.61;2819.885,2252.61;2819.885,2252.05)
    allowed   202.2 Ant.b_Metal3 gate (2819.755,2253.65;2819.755,2254.635;2819.885,2254.635;2819.885,2253.65)
    allowed   200.5 Ant.b_Metal5 gate (2311.035,680.635;...) and three more at 200.5
    allowed   200.4 Ant.b_Metal4 gate (69.07,1149.71;...) and three more at 200.3 and 200.4
  PASS: no gate over a metal ratio of 220

The four array gates are run 24's, in the array's own coordinates. The
others lie inside SRAM outlines, so they are SRAM input pins: the pair at
218.4 on Metal2 in accumulator SRAM bank 0 (``u_core/u_readout/u_bank0``),
two pairs at 202.2 and 203.6 on Metal3 in G-matrix SRAM 7, and four gates
at 200.5 on Metal5 in G-matrix SRAM 1. The nets were not traced to their
pins in this run. Every gate stays within the allowance of 220, so the
check passes, but the bank 0 pair has 1.6 points to spare, and run 24's
pairs on G-matrix SRAMs 0 to 2 moved with the new route.

Run 26
------

On run 26's GDS (md5 12b7bea5), ``make antenna-strict`` in deep mode on 4
threads, beside the top's sign-off and a CI clone, from 09:43 to 10:26 UTC
on 27 December (2,578 s), marked 14 gates::

  build/antenna_strict/antenna.lyrdb: 31 rules, 14 gates at or over the kit's ratio of 200
    allowed   218.4 Ant.b_Metal2 gate (1581.19,1514.635;...) and its pair at 218.4
    allowed   204.4 Ant.b_Metal3 gate (2842.235,2252.05;...) and its pair at 204.4
    allowed   203.5 Ant.b_Metal4 gate (2517.885,1063.775;...) and its pair at 203.5
    allowed   200.5 Ant.b_Metal5 gate (2311.035,682.235;...) and three more at 200.5
    allowed   200.4 Ant.b_Metal4 gate (69.07,1149.71;...) and three more at 200.3 and 200.4
  PASS: no gate over a metal ratio of 220

The four array gates are those of runs 24 and 25. The others lie inside
SRAM outlines (found by the outline that holds each point, on run 26's
final database): the pair at 218.4 on Metal2 in accumulator SRAM bank 0,
as in run 25, the pair at 204.4 on Metal3 in G-matrix SRAM 7, the pair at
203.5 on Metal4 in G-matrix SRAM 2, and four gates at 200.5 on Metal5, two
in G-matrix SRAM 1 and two in G-matrix SRAM 0. The nets were not traced to
their pins. Every gate stays within the allowance of 220, and the bank 0
pair still has 1.6 points to spare.
