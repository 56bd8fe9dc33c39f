===============================
Testbench speed and clock gates
===============================

The first complete testbench simulated the block at about 2,000 core cycles a second in Verilator, and the twelve
runs took over 200 s together under ``signoff run --only bench`` (RTL 6b7e3af), against the 40 s that keeps gate
simulation and mutants affordable::

    note: the runs took 203 s in all; over 40 s makes gatesim and mutants slow

The design had about 3,000 clock gates, one per client row, register row and map entry, and each is a clock
trigger of its own in the simulator. We replaced the gates with write enables in three steps and measured each:

.. list-table::
   :header-rows: 1

   * - change
     - gates removed
     - cost
     - simulation
   * - spine (map entries, column copies, register port)
     - 340
     - about 225 um2 at the top
     - with the receive path, workload at about 5,400 cycles a second
   * - receive path (queue rows, frame lock rows)
     - 77 a partition
     - about 710 cells a partition
     - as above
   * - transmit buffer and partition registers
     - 232 a partition
     - 8,343 cells a partition (37,612 to 45,955, +22%)
     - workload at about 6,600 cycles a second

With the same final testbench, the twelve runs took 74 s of processor time with the partition's gates turned into
enables and 155 to 163 s with them (the clean-checkout CI run at 52f01ec, both levels). Halving the simulation
time is worth less to the product than 22% of the partition's cells, which the outline and the 56% utilization
target pay for, so the partition keeps its gates (the receive path's change was reverted) and the spine keeps its
enables. Each step was proved equal to the gated version with Yosys
(``equiv_induct``, scan_en at 0). The bench's own idle cycles were cut as well. The workload's 190,927 cycles are mostly
register bring-up (about 4,800 accesses at about 9 reg_clk cycles each). The clean-checkout CI run at 52f01ec::

    PASS  bench        16 of 16 items passed, 182 s
            note: the runs took 155 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_blocks_per_kcycle=357 bench_cycles=1.9093e+05

Still over 40 s: coverage and gate simulation have not been run.
