====
Runs
====

Each row is one run of the project's flow that decided something. Slack is at SS (0.63 V, 100 C) with 5% OCV
and the specification's uncertainty, before the clock tree (ideal clocks), so hold is not yet measured. Area is
standard-cell area without macros. Utilization follows the design plan's definition.

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 22 9 7 7 8 9 10 10

   * - run
     - level, RTL
     - outline (um)
     - stage reached
     - WNS (ps)
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - P1
     - partition, CLIENTS = 32, working tree before f81e9dc
     - 115 x 100
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 45,315
     - 6,116
   * - P2
     - partition, CLIENTS = 32, working tree before f81e9dc
     - 115 x 148.5
     - detailed placement
     - +0.9
     - 0
     - not run
     - not run
     - not run
     - 47,338
     - 6,808
   * - P3
     - partition, CLIENTS = 24, RTL 6b7e3af
     - 115 x 100
     - global placement failed (GPL-0301)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 36,272 at synthesis
     - 4,894 at synthesis
   * - P4
     - partition, CLIENTS = 24, RTL 6b7e3af
     - 135 x 114.48
     - detailed placement
     - +2.4
     - 0
     - not run
     - not run
     - not run
     - 38,801
     - 5,694

   * - P5
     - partition, clock gates of TX, registers and RX queue as enables (not kept)
     - 135 x 114.48
     - global route, stopped (overflow)
     - -261.1
     - -24,908
     - -59.8 at FF
     - 134 edges
     - not run
     - 51,934
     - 7,053

   * - P6
     - partition, CLIENTS = 24, RTL 4b07faf
     - 135 x 114.48
     - clock tree, repaired
     - -42.5
     - -77.8
     - +5.3 at FF
     - not run
     - not run
     - 45,384
     - 6,623

Records: ``partition_size.rst`` (P1 to P4), ``partition_route.rst`` (P5, P6), ``bench_speed.rst`` (testbench
runtime and the clock-gate trial), ``mutants_top.rst`` (the top's first mutant draw: 19 of 30 and 12 of 20
caught, against bars of 85% and 70%, and the partition's, 21 of 30).
