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
