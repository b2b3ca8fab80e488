=====================
ulexite-ctp pin order
=====================

Every pin of ctp_top apart from the supply lies on the south edge of the
spine, where the link hub abuts the block. The hub expects its three buses in
the order below, from west to east: the summary, the fit records and the
sample lanes 0 to 7. Each bus starts with its controls and then runs LSB
first. The clock, reset and scan pins follow at the east end. There are 305
pins.

The position is the x coordinate of the pin centre, in um from the die's west
edge. For a range it is the position of the first pin. The positions, the pin
layer and the pitch are recorded here once the floorplan places the pins.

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
     - pending
   * - 2 to 65
     - sum_data[0] to sum_data[63]
     - summary
     - pending
   * - 66
     - fit_valid
     - fit records
     - pending
   * - 67
     - fit_ready
     - fit records
     - pending
   * - 68 to 131
     - fit_data[0] to fit_data[63]
     - fit records
     - pending
   * - 132
     - smp_valid
     - samples
     - pending
   * - 133
     - smp_sof
     - samples
     - pending
   * - 134 to 135
     - smp_type[0] to smp_type[1]
     - samples
     - pending
   * - 136 to 142
     - smp_cell[0] to smp_cell[6]
     - samples
     - pending
   * - 143 to 158
     - smp_data[0] to smp_data[15]
     - samples, lane 0
     - pending
   * - 159 to 174
     - smp_data[16] to smp_data[31]
     - samples, lane 1
     - pending
   * - 175 to 190
     - smp_data[32] to smp_data[47]
     - samples, lane 2
     - pending
   * - 191 to 206
     - smp_data[48] to smp_data[63]
     - samples, lane 3
     - pending
   * - 207 to 222
     - smp_data[64] to smp_data[79]
     - samples, lane 4
     - pending
   * - 223 to 238
     - smp_data[80] to smp_data[95]
     - samples, lane 5
     - pending
   * - 239 to 254
     - smp_data[96] to smp_data[111]
     - samples, lane 6
     - pending
   * - 255 to 270
     - smp_data[112] to smp_data[127]
     - samples, lane 7
     - pending
   * - 271
     - clk
     - clock
     - pending
   * - 272
     - rst_n
     - reset
     - pending
   * - 273
     - scan_en
     - scan
     - pending
   * - 274 to 289
     - scan_in[0] to scan_in[15]
     - scan
     - pending
   * - 290 to 305
     - scan_out[0] to scan_out[15]
     - scan
     - pending

The pins within a range are placed in ascending bit order toward the east, so
smp_data[0] is the westmost pin of lane 0 and smp_data[127] the eastmost of
lane 7. The ranges follow each other without other pins between them.
