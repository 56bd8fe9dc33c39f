===================================
Partition size, CLIENTS and outline
===================================

The first synthesis of the full partition (P1: ``make synth-partition``, flow/synth.tcl, CLIENTS = 32) gave
45,315 cells and 10,521 um2 with the ten macros, against the requirements' estimate of about 26,000 cells and
4,000 um2 of cells after scan and clock tree::

    45315 1.05E+04 cells
     9702 2.83E+03   DFFHQNx1_ASAP7_75t_L
      906  237.771   ICGx1_ASAP7_75t_L
     6335  277.093   INVx1_ASAP7_75t_L

Nearly a quarter of the cells are registers, and most of the inverters sit on their QN outputs, since the ASAP7
scan flop has no Q. The per-client state (region, marks, pointers, counts and the read selects over them) and the
receive deskew registers are the largest parts. Two changes followed:

- The transmit buffer keeps one flag per stored block (out of a packet after it) in place of two, in rows of 16
  behind one clock gate each, in place of a gate per entry. That took the transmit path from 22,333 to 20,807
  cells at 32 clients, synthesized alone.
- CLIENTS went to 24, the lowest value the requirements allow, since every value in the range stays above
  26,000.

At CLIENTS = 24 the partition synthesizes to 36,272 cells (4,894 um2 of cells, 8,097 registers, 339 clock gates;
RTL 6b7e3af). P3 tried the planned 115 x 100 um outline: the padded cells needed 99.4% of the row area and global
placement stopped::

    padded utilization of the rows 0.994, placement density 1.05
    [ERROR GPL-0301] Utilization 100.623 % exceeds 100%.

P4 placed it at a trial outline of 135 x 114.48 um (flow 8c11c39), wider rather than taller so that the block
stays near 2:1 with the partitions in two rows of four:

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - cells
     - cell area (um2)
     - utilization
     - WNS (ps)
   * - P2 (CLIENTS = 32)
     - 115 x 148.5
     - 47,338
     - 6,808
     - 55.5%
     - +0.9
   * - P4 (CLIENTS = 24)
     - 135 x 114.48
     - 38,801
     - 5,694
     - 53.5%
     - +2.4

The worst paths of P4 all start at the receive decoder's client pick and end at the fill-level registers read by
the partition registers, 24 cells deep; the transmit side's worst path ends at a clock gate enable of the buffer's
stored-block rows (+5.2 ps, 14 cells)::

    path u_rx.read_client[2]_reg/QN -> rx_fill[59]_reg/D slack 2.4 depth 24
    path u_tx.u_buffer.queue_head[0]_reg/QN -> u_tx.u_buffer.g_client[10].u_stored_gate.u_cell/ENA slack 5.2 depth 14

Placed cells stay about 50% above the estimate of 26,000 at the lowest CLIENTS the requirements allow, so the
outline grows instead: 135 x 114.48 um leaves about 2.5 points for the clock tree and hold buffers below the 56%
target. The routed partition fixes the outline at RTL freeze. Not run yet: the clock tree, routing, hold at FF.
