==================================
First clock tree and routing trial
==================================

A first pass through scan, clock tree and global routing of the partition (P5) ran on a working copy of the RTL
in which the transmit buffer, the partition registers and the receive queue used write enables in place of clock
gates (47,234 placed cells, 6,439 um2, 60.5% on the 135 x 114.48 um outline). That RTL was not kept (see
``bench_speed.rst``), so the figures describe the flow more than the design.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS, WNS / TNS (ps)
     - hold at FF, WNS / TNS (ps)
     - cells
     - utilization
   * - scan
     - -6.1 / -92.5
     - -14.8 / -1,254
     - 47,242
     - 60.5%
   * - clock tree, repaired
     - -88.2 / -142.3
     - +6.9 / 0
     - 51,934 (55 SLVT)
     - 66.3%
   * - global route
     - -261.1 / -24,908
     - -59.8 / -794
     - 134 overflowed edges
     -

Scan stitched four chains of 2,024 or 2,025 flops, and the scan shift simulation passed all four on the stitched
netlist and failed on ``tests/cases/scan_swap.tcl`` (2,049 errors). The clock tree gave 202 to 289 ps of insertion
and 87 ps of skew at SS; the SRAM clock pins came out 15 ps later than the flops on average instead of earlier,
so their branch needs moving. Hold repair added 1,397 delay cells.

Global routing left its overflow in the 7.56 um channels between the face-to-face receive-queue macros and along
the client pin edge, with the layers at 34% use overall. Routing the clock on M2 to M6 instead of M5 and M6 still
left 98 overflowed edges, so the cause is the 66% utilization and the narrow channels, not the clock layer rule.
The routing stage now stops on overflow. Next: the gated RTL at about 54% after placement, wider receive-queue
channels, and the SRAM clock branch. Not run: detailed routing, GDS, any sign-off check of the layout.

Clock tree on the kept RTL (P6)
===============================

The same stages on the partition as kept (RTL 4b07faf, which equals 6b7e3af for the partition; flow c92d6ba),
placed at 53.5%:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS, WNS / TNS (ps)
     - hold at FF, WNS / TNS (ps)
     - cells
     - utilization
   * - clock tree, before repair
     - -136.2 / -30,268
     - -43.5 / -20,224
     -
     -
   * - clock tree, repaired
     - -42.5 / -77.8
     - +5.3 / 0
     - 45,384 (250 SLVT)
     - 62.3%

Insertion at SS runs from 189 ps (transmit calendar) to 307 ps, 118 ps of skew; at FF 109 to 183 ps. The worst
setup paths run from the write holding queue to the transmit buffer's write data pins::

    path u_tx.u_buffer.queue_head[0]_reg/QN -> u_tx.u_buffer.u_bank1_high.u_macro/wd_in[8] slack -42.5 depth 12

Hold repair found 4,116 endpoints and inserted 4,141 delay cells, nearly all on scan inputs (SI), where each flop's
QN feeds the next flop of its chain directly across up to 118 ps of skew. Chains ordered along the clock tree's
leaves, so that neighbours in a chain share a leaf buffer, should remove most of them; that is the next change to
the scan stage.
