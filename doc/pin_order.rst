=====================
ulexite-ctp pin order
=====================

Every pin of ctp_top apart from the supply lies on the south edge of the
spine, where the link hub abuts the block. The hub expects its three buses in
the order below, from west to east: the summary, the fit records and the
sample lanes 0 to 7. Each bus starts with its controls and then runs LSB
first. The clock, reset and scan pins follow at the east end. There are 305
pins.

The die's south edge is the line y = 0 (outline in *ulexite-ctp specification*,
section Die). Every signal pin is a Metal2 rectangle 0.20 um wide and 1.00 um
deep, which touches the south edge and is centred at y = 0.50 um. The pins are
placed on a pitch of 2.88 um. Between the summary and the fit records, between
the fit records and the samples and between the samples and the clock there are
8 empty pitches, so the first pin of the next group lies 25.92 um east of the
last pin of the group before it. All pins lie between x = 1166.40 um and
x = 2111.04 um, inside the spine's south edge (*ulexite-ctp specification*,
section Die). From release 5.0 they lie 4.80 um east of release 4.0's
positions, because the wider tile moves the spine and the pins are centred
on it (*ulexite-ctp specification*, section Release 5.0: memory BIST). The
order, pitch and gaps are unchanged, so the hub's edge moves with the block.

The position is the x coordinate of the pin centre, in um from the die's west
edge, as the top's floorplan placed it and the routed layout keeps it. For a
range it gives the first and the last pin.

.. list-table::
   :header-rows: 1
   :widths: 14 40 26 20

   * - Order
     - Pins
     - Bus
     - Position (um)
   * - 1
     - sum_valid
     - summary
     - 1166.40
   * - 2 to 65
     - sum_data[0] to sum_data[63]
     - summary
     - 1169.28 to 1350.72
   * - 66
     - fit_valid
     - fit records
     - 1376.64
   * - 67
     - fit_ready
     - fit records
     - 1379.52
   * - 68 to 131
     - fit_data[0] to fit_data[63]
     - fit records
     - 1382.40 to 1563.84
   * - 132
     - smp_valid
     - samples
     - 1589.76
   * - 133
     - smp_sof
     - samples
     - 1592.64
   * - 134 to 135
     - smp_type[0] to smp_type[1]
     - samples
     - 1595.52 to 1598.40
   * - 136 to 142
     - smp_cell[0] to smp_cell[6]
     - samples
     - 1601.28 to 1618.56
   * - 143 to 158
     - smp_data[0] to smp_data[15]
     - samples, lane 0
     - 1621.44 to 1664.64
   * - 159 to 174
     - smp_data[16] to smp_data[31]
     - samples, lane 1
     - 1667.52 to 1710.72
   * - 175 to 190
     - smp_data[32] to smp_data[47]
     - samples, lane 2
     - 1713.60 to 1756.80
   * - 191 to 206
     - smp_data[48] to smp_data[63]
     - samples, lane 3
     - 1759.68 to 1802.88
   * - 207 to 222
     - smp_data[64] to smp_data[79]
     - samples, lane 4
     - 1805.76 to 1848.96
   * - 223 to 238
     - smp_data[80] to smp_data[95]
     - samples, lane 5
     - 1851.84 to 1895.04
   * - 239 to 254
     - smp_data[96] to smp_data[111]
     - samples, lane 6
     - 1897.92 to 1941.12
   * - 255 to 270
     - smp_data[112] to smp_data[127]
     - samples, lane 7
     - 1944.00 to 1987.20
   * - 271
     - clk
     - clock
     - 2013.12
   * - 272
     - rst_n
     - reset
     - 2016.00
   * - 273
     - scan_en
     - scan
     - 2018.88
   * - 274 to 289
     - scan_in[0] to scan_in[15]
     - scan
     - 2021.76 to 2064.96
   * - 290 to 305
     - scan_out[0] to scan_out[15]
     - scan
     - 2067.84 to 2111.04

The pins within a range are placed in ascending bit order toward the east, so
smp_data[0] is the westmost pin of lane 0 and smp_data[127] the eastmost of
lane 7. The ranges follow each other on the pitch without other pins or gaps
between them, apart from the three gaps given above.

The supply pins are not on the south edge. They are the block's vertical
TopMetal1 straps, described in *ulexite-ctp integration notes*, section Power.

Two-engine derivative
=====================

ctp_e2_top has the same 305 pins in the same order, shape, layer and pitch,
with the same three gaps, so that one hub edge serves both products. Its die
is narrower (*ulexite-ctp specification*, section Release 4.0: two-engine
derivative), and its pins are centred on its spine: every pin lies 280.32 um
west of the position in the table above, from sum_valid at x = 886.08 um to
scan_out[15] at x = 1830.72 um. These positions are release 4.0's, since the
derivative keeps its outline.
