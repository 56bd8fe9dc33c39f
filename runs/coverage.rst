========
Coverage
========

Line and branch coverage of the RTL by the twelve runs, at both levels. A module's copies count once, so the
partition's eight copies at the top count as one module. The bar is 90% of lines and of branches at each level.
No ``[[coverage.exclude]]`` is used.

First measurement
=================

With the testbench of the working tree on RTL 37ce0cb as it stood at 06:13 UTC (the one of the third partition
mutant draw):

.. list-table::
   :header-rows: 1

   * - level
     - command
     - lines
     - branches
   * - partition
     - ``signoff run signoff/fgmx_partition.toml --only coverage --out build/bench_cov_partition -j 2``
     - 99.29% (979 of 986)
     - 97.95% (334 of 341)
   * - top
     - ``signoff run signoff/fgmx_top.toml --only coverage --out build/bench_cov_top -j 2``
     - 99.47% (1,321 of 1,328)
     - 98.91% (452 of 457)

What the runs did not reach, from ``coverage/uncovered.txt``::

    rtl/partition/partition_registers.sv:289  elsif      end else if (clear_overflow_count) begin
    rtl/partition/partition_registers.sv:299  elsif      end else if (clear_drop_count) begin
    rtl/partition/rx_frame_lock.sv:110        cond_then  next_frame = (current_frame == LAST_FRAME) ? ...   (partition only)
    rtl/partition/rx_frame_lock.sv:132        cond_else  new_state = hit ? LOCKED : HUNT;
    rtl/partition/rx_queue.sv:167             else       if (write_candidate && !write_full) begin
    rtl/partition/rx_queue.sv:173             elsif      if (write_block && write_start && write_full) begin
    rtl/partition/tx_interleaver.sv:112       cond_then  assign wait_field = (wait_frame[3] >= 5'd10) ? ...  (partition only)

- The clears of ``TX_OVERFLOW_COUNT`` and ``RX_DROP_COUNT`` and a failed confirmation in frame lock (CONFIRM back
  to HUNT) are reachable and were not tested. ``test=config_traffic`` now clears all three counters, and
  ``test=relock`` lets slot 3 fail once to confirm before it locks again.
- Frames 10 to 19 and the wrap of the frame number from 19 to 0 come only after 10 and 20 frames (27,300 and
  54,600 cycles). At the partition level the workload carries one partition and ends after 19,424 cycles. The
  top's workload (112,377 cycles) reaches both.

Final measurement
=================

With the two tests above added (before the last changes for top mutants 28, 31 and 92, which only add register
accesses), one thread each:

.. list-table::
   :header-rows: 1

   * - level
     - command
     - lines
     - branches
   * - partition
     - ``signoff run signoff/fgmx_partition.toml --only coverage --out build/bench_cov_partition -j 1``
     - 99.70% (983 of 986)
     - 99.12% (338 of 341)
   * - top
     - ``signoff run signoff/fgmx_top.toml --only coverage --out build/bench_cov_top -j 1``
     - 99.77% (1,325 of 1,328)
     - 99.56% (455 of 457)

Both pass, in 405 s and 483 s. The longer ``test=relock`` now passes frame 10, so only the wrap of the frame
number stays out of reach at the partition level. Left::

    rtl/partition/rx_frame_lock.sv:110  cond_then  next_frame = (current_frame == LAST_FRAME) ? ...   (partition only)
    rtl/partition/rx_queue.sv:167       else       if (write_candidate && !write_full) begin
    rtl/partition/rx_queue.sv:173       elsif      if (write_block && write_start && write_full) begin

The two receive queue branches are a client in ``ERROR_WAIT`` looked up in a cycle with no write candidate, and
a start block that meets a full queue in ``DISCARD``. Both need a particular order of decoder reads and line
writes within a few cycles, which no run forces. Every line left is reachable by some input, so none is
excluded.
