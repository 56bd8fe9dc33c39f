=================================
Meadowland-FGMX integration notes
=================================

FGMX is a hard block of 510 x 255 um on ASAP7. The switch carries four of them beside its packet core. Each
block connects to the core's 264-bit line bus on its west edge, to eight client buses on its north and south
edges, and to the chip's register network on its east edge. The block is routed on M1 to M7. M8 and M9 carry its
power. These notes list what the block needs from the chip. Port rules and timing are in the interface
specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - port
     - frequency
     - notes
   * - ``core_clk``
     - 1.1 GHz
     - west edge at the spine, and the block's timing view gives its insertion delay
   * - ``reg_clk``
     - 250 MHz
     - east edge, asynchronous to ``core_clk``
   * - both, shift mode
     - 100 MHz
     - driven by the tester on the functional clock ports, with ``scan_en`` = 1

Both clocks must run whenever either reset is asserted.

Resets
======

``core_rst_n`` and ``reg_rst_n`` are asynchronous, active low, and synchronized inside the block. Each must be held
low for at least 64 ``reg_clk`` cycles (256 ns, 282 ``core_clk`` cycles), alone or together, and they may be
released in either order. ``reg_rst_n`` alone keeps the configuration and the traffic. ``core_rst_n`` clears the
datapath and every register, so software configures the block again after it. The calendars are not cleared by
either reset.

Register port
=============

The port is a request/acknowledge port on ``reg_clk`` with a 16-bit word address and 32-bit data. Its budgets are
2.0 ns in and out. One request is in progress at a time, and each gets one ``reg_ack`` within 64 ``reg_clk``
cycles. Address bits 15 to 12 select the top or one of the eight partitions, and the block answers unmapped
addresses with ``reg_error``. The interface specification gives the protocol and the register map.

Routing reserved for the chip
=============================

* Every fourth M7 track over the whole block is left free for the chip's own routing.
* Every sixth M6 track over each partition is left free too, and the partition abstract leaves those tracks open.
* M8 and M9 over the block carry only the block's power grid.

Power
=====

* The block is fed from a bump array over it, with each rail's bumps 50 um apart.
* Each bump lands on the block's M9 straps under its 16 um pad.
* The block draws about 235 mW at TT, 136 mW of it in SRAMs (estimate), about 1.8 W/mm2.
* Static IR drop inside the block is held to 2.0% at the top and 1.0% in each partition. The chip's own drop to
  the bumps comes on top of that.

Scan
====

The block has 35 scan chains on ``scan_in[34:0]`` and ``scan_out[34:0]``, with one ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - bits
     - clock
     - chains
   * - 4p+3 to 4p
     - ``core_clk``
     - the four chains of partition p, p = 0 to 7
   * - 32, 33
     - ``core_clk``
     - the top's chains
   * - 34
     - ``reg_clk``
     - the top's register port chain

Each chain holds registers of one clock only, and every register is a scan register. Shift is at 100 MHz with
4.0 ns budgets on every port. Clock gates pass the clock in shift mode through their test enable on ``scan_en``.

Pins
====

* West edge: ``line_rx_*`` and ``line_tx_*`` over the middle 100 um, and ``core_clk`` and ``core_rst_n`` at the
  spine.
* North edge: ``client0_*`` to ``client3_*``, each beside its partition.
* South edge: ``client4_*`` to ``client7_*``, each beside its partition.
* East edge: ``reg_*`` and ``scan_*`` at the spine.

Every input expects a driver like ``BUFx4_ASAP7_75t_L`` and every output drives up to 5 fF.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - contents
   * - GDS
     - the block, with the partition inside, and the partition alone
   * - LEF
     - the block abstract, with the reserved M6 and M7 tracks open
   * - Liberty
     - the block's timing at the slow, typical and fast corners, each written with only its own corner loaded
   * - netlist
     - the block's final netlist, scan included, and the partition's
   * - SPEF
     - parasitics of the block and of the partition
   * - SDC
     - the block's constraints for functional and shift mode

``make`` builds all of these from the repository.
