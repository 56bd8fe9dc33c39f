===============
Testbench speed
===============

The first complete testbench simulated the block at about 2,000 core cycles a second in Verilator, and the twelve
runs took over 200 s together under ``signoff run --only bench`` (RTL 6b7e3af), against the 40 s that keeps gate
simulation and mutants affordable::

    note: the runs took 203 s in all; over 40 s makes gatesim and mutants slow

Clock gates
===========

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

With the same testbench, the twelve runs took 74 s of processor time with the partition's gates turned into
enables and 155 to 163 s with them (the clean-checkout CI run at 52f01ec, both levels). Halving the simulation
time is worth less to the product than 22% of the partition's cells, which the outline and the 56% utilization
target pay for, so the partition keeps its gates (the receive path's change was reverted) and the spine keeps its
enables. Each step was proved equal to the gated version with Yosys (``equiv_induct``, scan_en at 0).

Register clock and run lengths
==============================

On RTL 37ce0cb the block simulates at 2,600 to 3,200 core cycles a second whatever the traffic: an idle block
after reset ran 20,000 cycles in 6.5 s, about as fast as the full workload. The cost goes with time steps, not
with activity. The bench before this change spent its cycles as follows (``signoff run
signoff/fgmx_top.toml --only bench --out build/bench_top -j 4``)::

    PASS  bench        16 of 16 items passed, 222 s
            note: the runs took 172 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_blocks_per_kcycle=357 bench_cycles=1.9093e+05

The workload's 190,927 cycles were mostly register bring-up: 4,769 accesses of 8 reg_clk cycles each, about 35
core cycles. Three changes followed.

- A run may clock the register port faster with ``+reg_clk_cycles=N``, a reg_clk period of N core_clk cycles
  whose rising edges fall on falling core_clk edges. The stated reg_clk lies off the core_clk grid and adds two
  time steps a period, each costing about two thirds of a core_clk edge. The aligned clock adds none. Eleven
  runs use N = 1. ``test=reset_reg`` runs on the stated 4.0 ns throughout, which is the run that applies the
  stated period for the check, and ``test=reset_core`` and ``test=reset_both`` return to it around their
  resets, so that the reset lengths and answer times are those of the specification. The handshake is asynchronous, so it
  works at any ratio; the ratio only moves the answer by a few cycles.
- An access then takes 21 to 22 core cycles, of which about 18 are the core side: two synchronizer stages each
  way, the configuration bus to the partition's column and back, and the return to idle of the four-phase
  handshake. That is the floor for any reg_clk.
- Waits that checked nothing were cut, the reset runs restart without a second bring-up of their calendars, and
  the transmit side of ``test=reset_core``'s restart is checked without waiting for a second lock.

The workload still writes 3,840 calendar words, 384 regions and 96 marks with every slot enabled, which is
112,377 cycles and about 38 s on its own. Frame lock takes at least two frames (5,460 cycles) after the maps are
written, which sets the floor of every other run.

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
   * - workload
     - 190,927
     - 112,377
   * - peak
     - 30,460
     - 18,489
   * - reset_core
     - 24,850
     - 22,198
   * - reset_reg
     - 14,597
     - 14,438
   * - reset_both
     - 31,825
     - 23,341
   * - config_traffic
     - 25,092
     - 21,076
   * - map_errors
     - 24,691
     - 18,800
   * - relock
     - 27,926
     - 30,247
   * - backpressure
     - 26,672
     - 22,416
   * - multislot
     - 17,563
     - 12,101
   * - long_packets
     - 11,970
     - 17,195
   * - underrun
     - 12,823
     - 13,187

Several runs grew because they now carry the tests that the mutant draws asked for (register map, calendar
patterns, idle deletion, receive queue overflow in more partitions); see the mutant records.

Results
=======

The sign-off bench check with the testbench of 06:13 UTC, run side by side with the mutants at two threads each
(``signoff run signoff/fgmx_top.toml --only bench,mutants --out build/bench_mut_top -j 2`` and the partition's
in ``build/bench_mut_partition``)::

    top        PASS  bench        16 of 16 items passed, 516 s
                       note: the runs took 137 s in all; over 40 s makes gatesim and mutants slow
    partition  PASS  bench        15 of 15 items passed, 459 s
                       note: the runs took 87 s in all; over 40 s makes gatesim and mutants slow

At the partition level the workload carries one partition (``+partitions=1``), which is the design under test
there; it still applies the stated throughput and gives the named copy's activity, and its figure stays 357.
The final testbench, which adds a failed confirmation to ``test=relock`` and three counter clears to
``test=config_traffic``::

    signoff run signoff/fgmx_top.toml --only bench --out build/bench_top -j 1
    PASS  bench        16 of 16 items passed, 417 s
            note: the runs took 116 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_blocks_per_kcycle=357 bench_cycles=1.1238e+05

    signoff run signoff/fgmx_partition.toml --only bench --out build/bench_partition -j 1
    PASS  bench        15 of 15 items passed, 347 s
            note: the runs took 79 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_blocks_per_kcycle=357 bench_cycles=19424

Three last changes came after these runs: the client register test ends with a write of ones and writes the
low halves of the odd calendar words, and ``test=peak`` reads its receive regions back (top mutants 28, 31 and
92). All twelve runs pass with them in our own build of the bench (``test=peak`` 18,489 cycles,
``test=reset_core`` 22,198, ``test=reset_both`` 23,341); they have not been through ``signoff run`` yet.

The processor time that sign-off reports depends on the load of this shared machine: the same twelve top runs
took 92 to 110 s in our own builds of the bench, run two at a time, against 137 s under sign-off next to other
jobs. Neither level reaches the 40 s that the check asks for. At the top the workload alone takes 34 to 38 s, and
every other run needs at least the 5,460 cycles of frame lock plus its calendar writes; we found no way below
that which keeps each run's purpose.

With ``bench,mutants`` at two threads the partition took 31 minutes (459 s of bench with its build, 1,873 s of
mutants). The top is slower, since a surviving mutant costs all twelve runs, about 130 s of processor time.
