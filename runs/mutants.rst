=======
Mutants
=======

Each draw below is one ``signoff run ... --only mutants`` (or ``--only bench,mutants``). A draw is fixed by the
text of each expression, so later draws on the same RTL meet mostly the same mutants, and a survivor can be
answered by a test and tried again. The bars are 26 of 30 mutants over all modules and 14 of 20 in control logic.

Top, first draw
===============

``signoff run signoff/fgmx_top.toml --only mutants -j 8`` on RTL and testbench 4b07faf, run outside CI since it
took 2,998 s. The benches caught 19 of 30 mutants over all modules (63%, bar 85%) and 12 of 20 in control logic
(60%, bar 70%); one mutant was proved to change no output and one was set aside::

    FAIL  mutants      0 of 2 items passed, 2998 s
            fail all: 63.333 % (at least 85), 19 of 30 caught (1 others proved equivalent, 1 set aside)
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)

The survivors, from mutants.csv:

- 1 (all): ``rtl/partition/tx_buffer.sv:91``: ``bit 5 of 'lookahead_high_mark |= high_mark[c] & {10{lookahead_select[c]}}' stuck at 1 in 'lookahead_high_mark |= high_mark[c] & {10{lookahead_select[c]}}'``
- 2 (all): ``rtl/partition/tx_interleaver.sv:137``: ``'(wait_source[4] == SOURCE_PAYLOAD) && !entry[5]' stuck at 0 as the condition of '((wait_source[4] == SOURCE_PAYLOAD) && !entry[5]) ? SOURCE_IDLE : wait_source[4]'``
- 5 (all): ``rtl/partition/rx_queue.sv:386``: ``u_partition_3.u_rx.u_queue.g_client[14].state_written[1] stuck at 0 in 'state_q <= ERROR_WAIT;'``
- 7 (all): ``rtl/partition/rx_deskew.sv:212``: ``bit 0 of 'arrive & (~nonempty | full)' stuck at 0 in 'active_mask | start_mask | stale | (arrive & (~nonempty | full))'``
- 14 (all): ``rtl/top/line_tx_column.sv:125``: ``bit 1 of the value after 'row <= write_row;' stuck at 1 in 'row <= '0;'``
- 17 (all): ``rtl/partition/tx_calendar.sv:93``: ``u_partition_1.u_tx.u_calendar.word[7] stuck at 0 (Yosys's $dff, pin Q, bit 7 of 60)``
- 23 (all): ``rtl/partition/tx_buffer.sv:136``: ``u_partition_6.u_tx.u_encoder.block_idle stuck at 0 in 'block_idle && !accept_delete_space[10]'``
- 24 (all): ``rtl/partition/tx_buffer.sv:368``: ``u_partition_4.u_tx.u_buffer.read_in_packet[7] stuck at 0 in 'read_in_packet[c] & lookup_select[c]'``
- 28 (all): ``rtl/partition/partition_registers.sv:215``: ``u_partition_1.u_rx.u_deskew.g_row[0].g_entry[0].u_gate.rst_n stuck at 1 as the condition of 'if (!rst_n) begin'``
- 30 (all): ``rtl/partition/tx_buffer.sv:98``: ``u_partition_7.u_tx.u_buffer.lookahead_high_mark[2] stuck at 1 in '{1'b0, lookahead_size} - {1'b0, lookahead_high_mark}'``
- 31 (all): ``rtl/partition/partition_registers.sv:152``: ``'write_strobe & select_client' stuck at 1``
- 92 (control): ``rtl/partition/partition_registers.sv:152``: ``u_partition_7.u_registers.select_client stuck at 1 in 'write_strobe & select_client'``
- 93 (control): ``rtl/common/fgmx_clock_gate.sv:13``: ``u_partition_6.u_tx.u_buffer.g_flag_group[10].u_gate.enable stuck at 0 in 'enable | ~rst_n'``
- 95 (control): ``rtl/partition/tx_buffer.sv:282``: ``'head_address[3:0] == 4'(i)' stuck at 0 as the condition of 'group_flags[i] <= land_out;'``
- 98 (control): ``rtl/partition/rx_decoder.sv:131``: ``u_partition_3.u_rx.u_decoder.hold_read[0] stuck at 1 (Yosys's $dff, pin Q, bit 0 of 2)``
- 103 (control): ``rtl/top/top_registers.sv:48``: ``u_top_registers.request_valid stuck at 1 in 'request_valid & request_write'``
- 105 (control): ``rtl/partition/rx_queue.sv:167``: ``'!write_full' inverted``
- 106 (control): ``rtl/partition/partition_registers.sv:146``: ``'write_strobe & select_rx_calendar' inverted``
- 108 (control): ``rtl/partition/rx_deskew.sv:167``: ``u_partition_6.u_rx.u_deskew.step_active stuck at 0``

Most survivors sit in one partition copy's registers, the transmit buffer's idle deletion and packet state, the
receive queue's error path and the deskew's head update. What they share is that the bench never reads back
what they damage: a register write that also lands in a neighbouring register, an idle deleted or kept above the
high mark, a second slot of one client arriving while the first is released.

Partition, first draw
=====================

``signoff run signoff/fgmx_partition.toml --only mutants -j 4`` on RTL and testbench 2ad9e45, 1,576 s: 21 of 30
caught over all modules (70%, bar 85%, one proved equivalent), and the control draw passed its 70% bar::

    FAIL  mutants      1 of 2 items passed, 1576 s
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)

The survivors:

- 3 (all): ``rtl/partition/rx_queue.sv:94``: ``u_rx.u_queue.write_error stuck at 0 in 'write_block || write_error'``
- 4 (all): ``rtl/partition/partition_registers.sv:235``: ``bit 1 of a constant inverted in 'if (!rst_n) begin'``
- 8 (all): ``rtl/common/fgmx_clock_gate.sv:15``: ``u_registers.client_row[12].u_rx_region_gate.open stuck at 0 at pin ENA of u_registers.client_row[12].u_rx_region_gate.u_cell``
- 9 (all): ``rtl/partition/rx_demux.sv:112``: ``u_rx.u_demux.error_ready[16] stuck at 0 as the condition of 'candidate_client <= 5'(c);'``
- 13 (all): ``rtl/common/fgmx_sram_256x64.sv:11``: ``u_rx.u_calendar.write_data[10] stuck at 1 at pin wd_in of u_rx.u_calendar.u_sram.u_macro``
- 14 (all): ``rtl/partition/tx_buffer.sv:316``: ``u_tx.u_buffer.request_select[12] stuck at 0 in 'region_base[c] & {9{request_select[c]}}'``
- 21 (all): ``rtl/partition/partition_registers.sv:322``: ``'drop_client == 5'(c)' stuck at 0``
- 27 (all): ``rtl/partition/partition_registers.sv:320``: ``bit 1 of a constant inverted in 'underrun_client == 5'(c)'``
- 30 (all): ``rtl/partition/rx_deskew.sv:212``: ``bit 3 of '~nonempty' stuck at 0``
- 94 (control): ``rtl/partition/tx_buffer.sv:281``: ``'head_address[3:0] == 4'(i)' stuck at 1``
- 100 (control): ``rtl/partition/tx_buffer.sv:439``: ``u_tx.u_buffer.g_client[15].pop_hit stuck at 1 in 'pop_hit && head_out'``
- 105 (control): ``rtl/partition/rx_deskew.sv:185``: ``u_rx.u_deskew.protect[2] inverted in '!protect[k]'``

Tests added for the survivors
=============================

At the top every mutant sits in one copy of a module, so a partition's internal mutant is caught only by a run
that works that very partition. At the partition level the mutant sits in the module, in all eight copies.
The tests below were written from the interface specification and placed in the runs that use the partitions
named by the top's survivors.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - survivors
     - test
   * - top 1, 23, 30 (high mark and idle deletion in partitions 6 and 7)
     - ``test=backpressure`` (partition 6, client 23) and ``test=underrun`` (partition 7, client 5): a client with
       a region and no sub-slot takes 10 control words, then idle words above a high mark of 8 and below one of
       16, and ``FILL`` must read 10, 10 and 14.
   * - top 31, 92; partition 4, 8 (client register decode, reset values)
     - every client register of a partition gets a value of its own, with writes to ``EVENTS``,
       ``RX_DROP_CLIENTS`` and a ``FILL`` register between, and all are read back (``test=underrun`` in
       partition 7, ``test=reset_core`` in partition 0, ``test=reset_both`` in an unused partition). The two
       reset runs read every client register as 0 after the reset. ``test=peak`` reads ``EVENTS`` of partition
       2 in mid-traffic, which leaves an address on the configuration bus whose low bits name ``RX_REGION[0]``.
   * - top 28 (a lost reset of ``TX_REGION[7]`` in partition 1)
     - ``test=reset_both`` writes every client register of partition 1 before both resets and reads them as 0
       after.
   * - top 17, 106; partition 13 (calendar word register, staging, calendar write data)
     - two words of an idle slot in each calendar take complementary patterns through both staging registers,
       with another write between the halves, and are read back (``test=reset_core``); ``test=map_errors``
       reads back two planned words of partition 1.
   * - top 103 (a top map entry written by a partition write)
     - ``test=config_traffic`` writes ``FILL[7]`` of two partitions, whose low address bits are those of
       ``TX_MAP[31]``, and reads the map entry.
   * - top 24; partition 17, 23 (read-side packet state of clients 7, 15 and 16)
     - ``test=config_traffic``: clients 7, 15 and 16 send 40-word packets at 60% of their share with a start
       threshold of 8, so each packet starts before it is complete and its head is often a data block below the
       threshold.
   * - top 5, 105; partition 3, 9, 21 (receive queue error path)
     - ``test=long_packets`` (partition 3, client 14) and ``test=underrun`` (partition 7, client 2) end with a
       stop of the sink that overflows the client's receive queue. ``test=backpressure`` overflows all 23 clients'
       queues, then gives each a 16-word packet into a queue of 4 blocks with the sink stopped, a pause, and a
       short packet that must arrive whole behind exactly one error word.
   * - top 93, 95; partition 14, 94, 100 (out flags, complete-packet count, region base at wrap)
     - in ``test=workload`` odd clients send short packets at 70% of their share and wait for a complete packet,
       so FIFOs run dry after terminate blocks in every partition; regions are 21 blocks, so bases take every bit
       pattern and FIFOs wrap.
   * - top 98 (decoder holding register in partition 3)
     - ``test=long_packets`` and others take 70 to 85% of the sink's cycles.
   * - top 108; partition 30 (deskew)
     - ``test=peak`` and ``test=backpressure`` skew their five slots by up to 55 cycles, with a different slot
       last in each.
   * - top 2 (an unassigned calendar entry's client field)
     - unassigned entries now carry a client number with the valid bit clear; the mutant sends an idle block
       either way and is probably equivalent.

Partition, second draw
======================

``signoff run signoff/fgmx_partition.toml --only bench,mutants --out build/bench_mut_partition -j 2`` on RTL
37ce0cb with the testbench of the working tree at 05:16 UTC (the tests above without the recovery packets of
``test=backpressure`` and without clients 15 and 16 of ``test=config_traffic``), 2,018 s for the mutants. The
control draw passed; the draw over all modules rose from 21 to 24 of 30::

    PASS  bench        15 of 15 items passed, 499 s
    FAIL  mutants      1 of 2 items passed, 2018 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The survivors:

- 3 (all): ``rtl/partition/rx_queue.sv:94``: ``u_rx.u_queue.write_error stuck at 0 in 'write_block || write_error'``
- 9 (all): ``rtl/partition/rx_demux.sv:112``: ``u_rx.u_demux.error_ready[16] stuck at 0 as the condition of 'candidate_client <= 5'(c);'``
- 17 (all): ``rtl/partition/tx_buffer.sv:449``: ``u_tx.u_buffer.g_client[15].read_in_packet_row stuck at 0``
- 23 (all): ``rtl/partition/tx_buffer.sv:455``: ``u_tx.u_buffer.head_out stuck at 1 in '!head_out'`` (client 16's row)
- 27 (all): ``rtl/partition/partition_registers.sv:320``: ``bit 1 of a constant inverted in 'underrun_client == 5'(c)'``
- 30 (all): ``rtl/partition/rx_deskew.sv:212``: ``bit 3 of '~nonempty' stuck at 0`` (``head_change``)
- 100 (control): ``rtl/partition/tx_buffer.sv:439``: ``u_tx.u_buffer.g_client[15].pop_hit stuck at 1 in 'pop_hit && head_out'``
- 105 (control): ``rtl/partition/rx_deskew.sv:185``: ``u_rx.u_deskew.protect[2] inverted in '!protect[k]'``

Mutants 3 and 9 change only when the error block of a full queue is written: 9 delays it from a cycle without a
block to the client's next block, and 3 loses the state of a client whose error block and next block come in
consecutive cycles. The overflow runs let either pass, because after a drop the bench accepted any number of
error words and any later packet. The answer is the recovery part of ``test=backpressure``: after a pause the
next packet must arrive whole behind exactly one error word. Mutants 17 and 23 fix the read-side packet state of
clients 15 and 16 at "out of packet", which shows only when a packet has started before it is complete; clients
15 and 16 now do so in ``test=config_traffic``. Mutant 27 needs an underrun of one particular client, and 30
discards only the first block that reaches an empty slot after a jump of its index (a slot that joins the
deskew), which the bench does not model to the cycle; both stay open.

Top, second draw
================

``signoff run signoff/fgmx_top.toml --only bench,mutants --out build/bench_mut_top -j 2`` with the same testbench
was stopped after 25 of its mutants (55 minutes at two threads), to free the threads for the draws below. Of
those 25, mutants 2, 7, 14 and 20 passed every run; the others were caught.

Partition, third draw
=====================

``signoff run signoff/fgmx_partition.toml --only bench,mutants --out build/bench_mut_partition -j 2`` on RTL
37ce0cb with the testbench as it stands, including the recovery packets and clients 15 and 16. Both draws pass,
27 of 30 and 18 of 20; the check took 31 minutes at two threads, 459 s for the bench and 1,873 s for the mutants::

    PASS  bench        15 of 15 items passed, 459 s
            note: the runs took 87 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 1873 s
    all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Mutants 9, 17 and 23 are now caught. The survivors are 3, 27 and 30 over all modules and 100 and 105 in control
logic. Mutant 3 needs an error block and the same client's next block in consecutive cycles, which the recovery
test does not force: its pause is what lets the bench demand exactly one error word, and without the pause a start
block may meet the waiting error block and be dropped as the specification allows. Mutants 100 (client 15's
complete-packet count falls on every pop) and 105 (the deskew keeps the oldest block of local slot 2 where it
should drop it) stay open as well.

Top, third draw
===============

``signoff run signoff/fgmx_top.toml --only bench,mutants --out build/bench_mut_top -j 2`` with the same
testbench as the partition's third draw. The control draw passes, and the draw over all modules misses its bar by
one mutant; the check took 105 minutes at two threads (516 s of bench with its build, 6,268 s of mutants)::

    PASS  bench        16 of 16 items passed, 516 s
            note: the runs took 137 s in all; over 40 s makes gatesim and mutants slow
    FAIL  mutants      1 of 2 items passed, 6268 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    control: 17 of 20 caught

Caught since the first draw: 1, 5, 17, 23, 24 and 30 over all modules, and 93, 98, 103, 105 and 106 in control
logic. The survivors:

- 2 (all): ``rtl/partition/tx_interleaver.sv:137``, partition 7: an invalid calendar entry stays a payload
  request. The buffer is not read for it, so the block is idle either way; we take it to be equivalent, but the
  proof did not finish.
- 7 (all): ``rtl/partition/rx_deskew.sv:212``, partition 0, slot 0: a block that reaches an empty slot does not
  clear the slot's comparison flags. The slot's head already holds the index that follows the last one
  released, so the flags are only stale when the index jumps, which happens when a slot joins the deskew. The
  bench cannot say to the cycle which block a joining slot starts with.
- 14 (all): ``rtl/top/line_tx_column.sv:125``, column 2, map entry 46: the reset value of an unmapped row gets
  a slot bit. Every use of a row is gated by its mapped bit, so we take it to be equivalent as well.
- 28 (all): ``rtl/partition/partition_registers.sv:215``, partition 1, ``TX_REGION[7]`` base without its reset.
  Its clock gate opens during the reset, so the row loads the partition's request data, and that was 0 since the
  last access to partition 1 was a read. The client register test now ends with a write of ones.
- 31 (all) and 92 (control): ``rtl/partition/partition_registers.sv:152``, partitions 2 and 7: the write strobe
  of ``RX_REGION[c]`` for one client c fires for any access (31) or any write (92) whose address has the low bits
  of that register. The runs left only ``EVENTS`` and ``RX_DROP_CLIENTS`` (clients 0 and 2) on the bus. Now
  ``test=peak`` reads every receive region of partition 2 in mid-traffic and again after it, and the client
  register test writes the low halves of calendar words 1, 3, ..., 47, whose addresses carry the low bits of
  ``RX_REGION[0]`` to ``RX_REGION[23]``, before it reads the client registers back.
- 95 (control): ``rtl/partition/tx_buffer.sv:282``, partition 0: one out flag of the group at addresses 192 to 207
  is never written. It shows only when a terminate block lands on that address and the FIFO is then empty.
- 108 (control): ``rtl/partition/rx_deskew.sv:167``, partition 6: a release step may start while another is
  active, which needs a backlog of complete indices that no run builds.

The tests for 28, 31 and 92 came after this draw. We checked them against those three mutants in our own build of
the draw's mutated design with the final testbench; the result is in the next section. A new top draw takes
about 105 minutes at two threads and has not been run.

Top survivors 28, 31 and 92 against the final testbench
=======================================================

We rebuilt the third top draw's mutated design (``build/bench_mut_top/mutants/mutated.v``) with the final
testbench in ``build/bench_dev/mut_top`` and ran the three mutants in the runs written for them, with the same
seed as sign-off. All three are now caught, and the same build with no mutant passes ``test=reset_both``::

    mutant 31, test=peak:       partition 2 RX_REGION[16] after the traffic (3142) read 00000000, expected 00100100
    mutant 92, test=underrun:   partition 7 client 3 register 2 (810e) read 015500aa, expected 03da0116
    mutant 28, test=reset_both: partition 1 client 7 register 0 after the core reset (211c) read 000001ff, expected 00000000

With these, the draw over all modules would stand at 27 of 30 and the control draw at 18 of 20, but that is
not a sign-off figure until the top's mutants are run again.

Both levels in CI
=================

``make ci`` from a clean checkout of 7531b1c, with ``signoff run --only lock,design,bench,mutants -j 12`` on each
level, on a machine shared with a layout run and a sign-off run. Both pass::

    partition: PASS  mutants      2 of 2 items passed, 599 s
               all 27 of 30 caught; control 18 of 20 caught
    top:       PASS  mutants      2 of 2 items passed, 1900 s
               all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
               control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The partition's survivors are 3, 27, 30, 100 and 105, as in its third draw. The top's include 2, 7 and 14, as in
its second draw; mutants 28, 31 and 92 are now caught by the register map and read-only write tests.

Survivors of the sign-off draws
===============================

The newest draws are those of the partition's sign-off run S5 (``build/signoff_partition/mutants``) and the
top's S6 (``build/signoff_top/mutants``). Their survivors, from mutants.csv:

- partition 3 (all): ``rtl/partition/rx_queue.sv:94``: ``u_rx.u_queue.write_error stuck at 0 in 'write_block || write_error'``
- partition 28 (all): ``rtl/partition/partition_registers.sv:320``: ``bit 1 of a constant inverted in 'underrun_client == 5'(c)'``,
  the comparison of client 23, which then compares with 21. The third draw numbered it 27.
- partition 100 (control): ``rtl/partition/tx_buffer.sv:439``: ``u_tx.u_buffer.g_client[15].pop_hit stuck at 1 in 'pop_hit && head_out'``
- partition 105 (control): ``rtl/partition/rx_deskew.sv:185``: ``u_rx.u_deskew.protect[2] inverted in '!protect[k]'``
- top 2 (all): ``rtl/partition/tx_interleaver.sv:137``: ``'(wait_source[4] == SOURCE_PAYLOAD) && !entry[5]' stuck at 0``,
  partition 7
- top 7 (all): ``rtl/partition/rx_deskew.sv:212``: ``bit 0 of 'arrive & (~nonempty | full)' stuck at 0``, partition 0
- top 14 (all): ``rtl/top/line_tx_column.sv:125``: ``bit 1 of the value after 'row <= write_row;' stuck at 1 in 'row <= '0;'``,
  column 2, map entry 46
- top 95 (control): ``rtl/partition/tx_buffer.sv:282``: ``'head_address[3:0] == 4'(i)' stuck at 0``, partition 0,
  flag group 12, i = 2 (buffer address 194)
- top 108 (control): ``rtl/partition/rx_deskew.sv:167``: ``u_partition_6.u_rx.u_deskew.step_active stuck at 0``

The third partition draw's mutant 30 (``bit 3 of '~nonempty' stuck at 0`` in ``head_change``) is not in S5's
draw. It is the same change as top 7 in local slot 3, so we answered it as well.

Two earlier readings were wrong. Top 14 does not change a reset value: in the netlist the forced bit is on the
register's input whenever the column is out of reset, so map entry 46 of column 2 always has bit 1 of its local
slot set. A slot of partition 2 or 6 mapped at transmit position 46 is then requested as another local slot,
and local slot 4 becomes 6, which carries no block. Top 7 and partition 30 need no unknown join time either.
When a slot leads another by a little more than five blocks (70 to about 80 cycles), its oldest block equals
the release index whenever it overflows, so all its blocks are dropped and it restarts empty. The mutant keeps
the old comparison for the next block, which reaches the empty slot with a later index, and releases it under
the release index.

New and changed tests
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - survivors
     - test
   * - partition 28 (27)
     - ``test=config_traffic``: client 23 takes three of the groups of slot 22 that client 5 had and sends
       40-word packets at 60% of its share, as clients 7, 15 and 16 do, so it underruns and
       ``TX_UNDERRUN_CLIENTS`` must show bit 23.
   * - partition 100, top 95
     - ``test=workload``: the odd clients' packets start only when complete (start threshold 12, packets of at
       most 12 words), and after the drain each must have sent no error block.
   * - top 95
     - ``test=workload``, out flag: client 9 of partition 0 gets a FIFO of 16 blocks at buffer address 194. A
       control block is stored there and sent, then the FIFO is emptied again and a start block stored there
       and sent. Each time the FIFO then runs dry, and the client's next two line blocks must be idle blocks
       after the control block and error blocks after the start block. A terminate block ends the packet.
   * - top 14
     - ``test=backpressure``: slot 34 (local slot 4 of partition 6) transmits at position 46 instead of 38.
   * - top 7
     - ``test=reset_core``: slot 2 is locked with its receive side off, sends idle payload and arrives 74 cycles
       (five periods and four cycles) behind slot 0. It joins the deskew in traffic for 60 periods, in which no
       word of slot 0 may reach partition 0's clients, and then leaves. Slot 0's blocks around the two writes may
       be missing.
   * - top 108
     - ``test=reset_core``: slot 30 carries slot 31's calendar 13 cycles behind it, locked with its receive side
       off. It joins twice, with the enable writes started in receive cycles 0 and 7 of the period, and leaves
       between. Slot 30's blocks may be missing up to its first delivered one and are required from then on, so
       a block of slot 30 whose index was already released, and that still comes out, reaches its client after
       slot 31's block of that index and fails the order.
   * - partition 30
     - ``test=relock``: the leading idle slot 38 of partition 7 is in the case above. Its frame start and
       overhead blocks are its only blocks that are not idle, and released under an index 6 earlier they fall in
       group 23 of a frame. Receive calendar words 190 and 191 of partition 7 name client 0 there, which has no
       queue, so such a block counts as a drop and ``RX_DROP_COUNT`` must stay 0.

The receive scoreboard now carries each expected block's slot and whether it may be missing, for a slot that
leaves the deskew or one that joins it. Blocks that must arrive are checked as before.

Mutants against the new testbench
---------------------------------

We rebuilt each draw's mutated design with the new testbench in ``build/h9_mutants`` (``build.sh part`` and
``build.sh top``, Verilator with the sign-off command's options) and ran the new or changed runs with
``+verilator+seed+1 +verilator+rand+reset+1``, as the mutants check does. Partition 30 has no mutated design in
S5, so it ran on the RTL with a copy of ``rx_deskew.sv`` that applies the same change under a plusarg
(``build.sh rtl30``). Every mutant below is caught, and the same designs with no mutant (``+signoff_mutant=150``)
pass all twelve runs::

    partition 28,  test=config_traffic: partition 4 TX_UNDERRUN_CLIENTS (5008) read 00018080, expected 00818080
    partition 100, test=workload:       partition 0 client 15 underran 3 times with packets that start complete
    partition 30,  test=relock:         partition 7 RX_DROP_COUNT (8006) read 00000003, expected 00000000
    top 7,   test=reset_core:   partition 0 client 3 receive: word 0002000195e0ed67/00 with none expected
    top 14,  test=backpressure: no block at transmit position 46 of slot 34
    top 95,  test=workload:     partition 0 client 9 underran 4 times with packets that start complete
                                slot 1 sub-slot 320, partition 0 client 9: idle block inside a packet
    top 108, test=reset_core:   partition 6 client 4 receive: word c4140001e2961139/00 where c400000236a44bfb/01 was expected

Because four runs changed, we also ran every mutant that S5 or S6 recorded as caught by ``backpressure``,
``config_traffic``, ``reset_core`` or ``workload`` against its run: all 30 are still caught. Partition 3 and 105
pass all twelve runs, as expected from the analysis below.

The bench check on the RTL passes at both levels with the new testbench (``--out build/h9_mutants/so_part_bench``
and ``so_top_bench``, two threads)::

    PASS  bench        15 of 15 items passed, 180 s     (partition; the runs took 69 s in all)
    PASS  bench        16 of 16 items passed, 196 s     (top; the runs took 89 s in all)

.. list-table:: Processor time of the changed runs at the top (RTL)
   :header-rows: 1

   * - run
     - S6
     - new
   * - workload
     - 29.1 s
     - 29.7 s
   * - reset_core
     - 5.7 s
     - 6.3 s
   * - config_traffic
     - 5.3 s
     - 5.8 s
   * - backpressure
     - 5.9 s
     - 5.8 s
   * - relock
     - 7.9 s
     - 7.8 s

Top 2 is equivalent
-------------------

An entry that is not valid asks the buffer for no read, so the buffer gives neither a pop nor an error for that
request and the payload source yields an idle block either way. We proved this in two parts with SBY and smtbmc
on z3 (files in ``build/h9_mutants/proofs``):

- ``buffer_answer.sby``: ``tx_buffer`` answers a pop or an error only in the third cycle after a read request
  with the reset high. Proved by k-induction in 15 s. With the second cycle instead, the base case fails at
  step 8.
- ``interleaver.sby``: the original and the mutated ``tx_interleaver`` on the same inputs, with the buffer's
  answer limited as above and a reset of ten cycles, give equal outputs. Proved by k-induction (depth 16) in
  58 s. With the answer allowed in the second cycle, BMC finds a different ``line_tx_data`` at step 18.

The macros read zero and the clock gates pass the clock in the buffer proof. Its property follows the ungated
request registers only, so neither can change the outcome.

Still open
----------

- Partition 3 drops the forwarding of an error block written in a cycle without a block. It shows only when
  the same client's start block reaches the queue in the next cycle: the original stores it, and the mutant
  writes the error block again and drops the start block. Which cycle the error block takes depends on when the
  decoder's read makes room, which the specification does not fix to the cycle, so the bench cannot tell
  which start block must survive. No test was written.
- Partition 105 inverts the protection of local slot 2 against dropping only its oldest block on an overflow.
  Under a lasting skew beyond the deskew the leading slot delivers nothing either way: the original drops all
  its blocks when its head is being released and the oldest otherwise, the mutant the other way round. The two
  differ only in how many blocks the slot holds when the skew ends, and that depends on where in the six-period
  cycle of drops a receive enable write lands. No test was written.
- Neither draw has been run again with the new testbench.

Partition survivors 3 and 105
=============================

The two partition survivors left open above now have tests in ``test=long_packets``, whose own traffic is in
partition 3. Partition 0 gets client 1 on every sub-slot of slot 1, with a receive region of size 0, so its
blocks are dropped and counted and never reach the decoder, client 2 on every sub-slot of slot 2, and slot 4
with idle payload, locked but not enabled for receive. The far end delays slots 1, 2 and 4 by 1, 3 and 11
periods.

Mutant 105 keeps the oldest block of local slot 2 where the deskew should drop it. While client 2 sends
back-to-back packets, slot 4 joins the deskew twice, for 16 and then 19 periods, 8 blocks behind slot 2. By the
interface specification (Receive, Deskew) each sixth block of slot 2 then drops the slot's oldest block, which is
never the one being released, so slot 2 holds its 5 newest blocks, and they are released when slot 4 leaves.
Each enable write starts in the cycle after a block of slot 2 is on the receive line and is acknowledged 19
cycles later, so at most one more block of slot 2 arrives before the write lands. The run requires the 4 newest
blocks of slot 2 on the line before the leave write and every later one, and it fails with a bench message if
more than one block arrives during the write. The mutant empties the slot at each sixth block instead, so it
holds between 0 and 5 blocks when slot 4 leaves, and the two lengths end the overflow at points three blocks
apart.

Mutant 3 loses the state of a client whose error block and next block come in consecutive cycles. The
specification does not fix the cycle of the error block, so the test compares two cases with the same sink
restart instead of predicting that cycle. With the sink of partition 0 stopped, client 2 sends a packet of 13
words into a receive queue of 4 blocks, which overflows, and then a packet of 3 words. The sink restarts a set
number of cycles after the second packet's start block is on the receive line. Every such episode must give
exactly one error word, and the second packet arrives whole or not at all.

* Client 2's blocks reach the demultiplexer right after slot 1's block of the same index. With client 1 quiet,
  slot 1 carries idle blocks and the cycle ahead of the start block has no block.
* A bisection over restarts from -16 to 36 cycles finds the last restart that keeps the second packet. There the
  error block takes exactly the free cycle ahead of the start block (Receive, Queue full: the error block takes
  a cycle in which the partition receives no block).
* With client 1 sending, that cycle carries client 1's block. At the same restart the error block cannot come
  ahead of the start block, so it takes the start block's place and the second packet must be lost.

The mutant writes the error block in the free cycle, then reads the client's state from before it, writes the
error block again in the start block's cycle and drops the start block. Its last restart that keeps the packet is
one cycle earlier, and at that restart it also keeps the packet behind client 1's block, which fails.

We built the bench three times in ``build/h10_mut`` (``build.sh rtl``, ``m3`` and ``m105``, Verilator with the
sign-off command's options and the project's cell and macro models). The ``m3`` and ``m105`` builds use a copy
of ``rx_queue.sv`` or ``rx_deskew.sv`` that applies the mutant in partition 0 only, where the partition's draw
places it. They are RTL copies, not the draw's mutated netlist. ``runall.sh`` ran all twelve runs of each with
``+verilator+seed+1 +verilator+rand+reset+1``, as the mutants check does:

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - design
     - ``test=long_packets``
     - other eleven runs
   * - RTL
     - pass; the last restart that keeps the packet is 9 cycles
     - pass
   * - mutant 3
     - fail: ``packet kept behind a block of client 1, sink restarted at 8`` (its last restart is 8 cycles)
     - pass
   * - mutant 105
     - fail: ``word 021a00001c97d2b4/00 where 021500007932c6ad/00 was expected``, after the first leave
     - pass

Each of the two leaves alone also catches mutant 105, which we checked in a diagnostic copy of the bench that
runs only one of them and is otherwise equal but for the bench message below. With the stated ``reg_clk``
instead of ``+reg_clk_cycles=1``, ``test=long_packets`` on the RTL fails with ``more than one block of slot 2
reached the line during the receive enable write``, so the run needs the fast register clock that both designs'
benches give it. The top's ``test=workload`` over all eight partitions passes with the new bench as well.

``signoff run signoff/fgmx_partition.toml --only bench -j 3``, before the change (``--out
build/h10_mut/bench_before``) and after it (``--out build/h10_mut/bench``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before
     - after
   * - bench check
     - PASS, 15 of 15, 141 s
     - PASS, 15 of 15, 159 s
   * - runs in all (``rtl_simulation_s``)
     - 61.9 s
     - 64.4 s
   * - ``test=long_packets`` cycles
     - 17,195
     - 24,155

The check's own time includes the bench build on a shared machine. Neither the partition's nor the top's mutants
check has been run again, and the top's bench check was not run.

While writing the test for mutant 3 we read in ``rx_queue.sv`` that an error block which fills the queue, followed
at once by a start block, starts a new drop and writes a second error word. The specification (Receive, Queue
full) says that the state stays and speaks of one error word. ``test=long_packets`` now drives that case on
partition 0, client 2: the sink frees exactly the room for the error block, the next packet's start block meets
the full queue (the fill register reads 4 of 4), and a third packet follows. On the frozen RTL the partition's
bench failed there (14 of 15, BENCH FAIL cycle 23298: a second error word after a drop; cycle 23496: 2 error
words for a start block that met a full queue). With a deliberately wrong expectation of two error words the
check failed on a copy of the RTL that keeps the state, so it fails both ways. The RTL change that followed is
listed under RTL freeze in ``runs.rst``. The check sees the full queue only through the fill register; that the
error block took the cycle just before the start block was seen with a monitor in a copy of the bench, not in
the committed one.

The mutants checks of CI ran on a clean clone of a7dae14, which holds these tests (``make ci``, empty HOME,
1,530 s beside other runs): the partition's draw caught 30 of 30 over all modules and 20 of 20 in control logic,
so 3 and 105 are caught, and the top's 29 of 30 and 20 of 20, its survivor being 2 as before.

Partition survivor 90
=====================

The partition's draw on the RTL with the deskew repairs left one survivor in control logic::

    PASS  mutants      2 of 2 items passed, 804 s
            note: survivor 90 (control): rtl/partition/rx_deskew.sv:180: 'arrive[k] && sixth[k]' stuck at 0 in
            'arrive[k] && sixth[k] && !in_step[k]', in the logic of u_rx.u_deskew.drop_oldest

In the draw's mutated design the term is forced in the copy of local slot 1 only. A block that would be slot 1's
sixth, while its oldest block is not being released, then drops every block that the slot holds instead of the
oldest one. No run had slot 1 overflow with data at stake. A copy of ``rx_deskew.sv`` that forces the term in
every slot is caught by ``test=long_packets`` as well, through its slot 2, so the new run uses slot 1.

The answer is ``test=deskew_drop_oldest``, written from the interface specification (Receive, Deskew), in the
entry of ``test=map_errors`` in both designs. Slots 1 and 2 of partition 0 (A and C) take part, C four blocks
behind A, and slot 0 (B), five blocks behind A with idle payload, joins and leaves six times. B's blocks are
behind the last released index, so B holds back each release and A's next block arrives as a sixth while A's
oldest is not being released. For a chosen index m, the enable writes start at six phases in windows that keep
the join after C's block m - 3 and before C's block m, and the leave after A's block m + 5 and 6 cycles before A's block m + 8, taking
each write to land anywhere between its request and its acknowledge. A sends idle blocks at m - 2, m - 1, m + 1
and m + 2, whose loss depends on where the writes land. Each episode must set ``deskew_error``, and client 6 must
miss exactly A's block m and receive every other block of A in order.

We checked the run in our own Verilator build of the bench with the sign-off command's options and
``+verilator+seed+1 +verilator+rand+reset+1``, on the RTL and on a copy of ``rx_deskew.sv`` with the term at 0
for local slot 1. A monitor in a copy of the bench showed two to four oldest blocks of slot 1 dropped per episode
on the RTL, and never a whole slot. The mutant fails only the new entry; the other eleven pass on both designs:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - design
     - ``test=map_errors,deskew_drop_oldest``
   * - RTL
     - pass: 134 data blocks of slot 1 delivered, 6 dropped as required, 0 lost
   * - mutant 90
     - fail: ``partition 0 client 6 never received slot 1's block of index 1395 (line cycle 24642)``, with 11
       blocks of slot 1 lost beyond the 6 dropped

Sign-off on the committed testbench, four threads on a shared machine (``--out build/bench28_p``,
``build/bench28_t`` and ``build/mutants28_p``)::

    partition: PASS  bench        15 of 15 items passed, 366 s    (the runs took 110 s in all)
               PASS  coverage     lines 99.623 %, branches 99.18 %
    top:       PASS  bench        16 of 16 items passed, 370 s    (the runs took 147 s in all)
               PASS  coverage     lines 99.723 %, branches 99.601 %
    partition: PASS  mutants      2 of 2 items passed, 602 s
               all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
               control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Mutant 90 is caught by ``test=map_errors,deskew_drop_oldest`` with the line above. The new run takes about 2 s
on its own. Coverage is as before the change, and the reject path of the deskew (``rx_deskew.sv:260`` to ``263``)
is still reached by no run. The top's mutants, gatesim and the
partition's other checks were not run.

Top survivors 4, 96 and 107 on 917c8a9
======================================

The top's draw in CI of 917c8a9 left three survivors in the deskew's behind test, besides 2::

    survivor 4 (all): rtl/partition/rx_deskew.sv:59: 'frame_distance == 5'd0' stuck at 1, in the logic of
        u_partition_3.u_rx.u_deskew.g_slot[4].behind_kept
    survivor 96 (control): ... 'frame_distance == 5'd0' inverted ..., in the logic of
        u_partition_2.u_rx.u_deskew.g_slot[2].behind_after_pop
    survivor 107 (control): ... 'frame_distance == 5'd0' stuck at 0, in the logic of
        u_partition_6.u_rx.u_deskew.g_slot[3].behind_after_pop

``test=deskew_every_slot`` (in the entry of ``test=relock``) has every receive slot of every partition join
behind the release index within a frame and ahead of it across a frame boundary. In CI of e11ef8c (``make ci``,
clean clone, empty HOME, 3,207 s) the top's draw caught 4 and left 95 and 106, the same terms in
``behind_after_pop`` renumbered (all: 29 of 30 caught, 1 proved equivalent, 96.7% against at least 85%; control: 18 of 20, 90% against at least 70%); the
partition's draw left none.

``behind_after_pop`` flags the head that follows a pop. While a slot is locked its blocks carry consecutive
indices, and a slot that is not taking part holds nothing, so that head is the popped index plus one. The inverted
term marks it behind only when it is block 0 of the next frame and the index has not yet advanced, which discards
a frame's start block; start blocks never reach a client. The stuck term at 0 would need a held block behind the
index, which a locked slot does not hold. A joining slot's behind block is flagged on arrival and discarded in
the next cycle, 14 cycles before its next block, so it never holds two. The only route found to such a head is a
slot that receives blocks in two cycles in a row, after a receive map rewrite lands within a period, where the
interface specification leaves frame lock's count open. Private builds of the bench with either mutation, in its
instance and in every instance, pass ``test=deskew_every_slot``. This is reasoning only: no test and no proof
stands for 95 and 106.

Top survivors 95 and 106 on e11ef8c
===================================

In the mutated design of the top's draw in CI of e11ef8c (``mutated.v``) each change sits in one of the two
comparisons that ``behind_after_pop`` makes. Survivor 95 inverts the term in the comparison with the advanced
index, which counts only when the release index advances in the cycle of the pop. Survivor 106 fixes the term at 0
in the comparison with the current index, which counts when it does not.

Survivor 106 leaves a head in the same frame as the index and below it unmarked. A slot holds a block behind the
index for one cycle only, the cycle after it arrives, in which it is discarded. The head after that pop is behind
only if the slot's next block arrives in that very cycle, so the slot must get two blocks in consecutive cycles
while it is still behind, which the route found above gives. A move from the last cycle of the period to the first
serves the slot exactly once in every period, whichever period the write lands in, so frame lock's count stays
defined. For one cycle the mutant's slot then neither waits nor holds a stale block, and a release of the current
index starts without it. Its own block of that index arrives later, behind, and is discarded.

Survivor 95 marks a head as behind when it lies in a later frame with a lower block number than the advanced
index. The reasoning above took every pop in an advance cycle to be a release. A sixth block that drops a slot's
oldest can come in such a cycle too, and the head after that pop may already lie in the next frame while the index
is still in the last blocks of a frame. The mutant then discards that head as well, without an event. While the
overflow goes on the two designs agree again at the slot's next block, which drops the same block in the
original, so the loss shows only when the overflow ends before that block.

New runs
--------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - survivor
     - test
   * - 106
     - ``test=deskew_lock_behind``, in the entry of ``test=config_traffic``. In every partition local slot 3 (J)
       is enabled, but its far end sends no frame start before frame F - 1, so J locks on its frame start of frame
       F in receive line cycle 13, while local slot 0 (A) runs 3 blocks ahead in cycle 4 or 6. J's blocks 0 to 3
       of frame F are then not later than the last released index. In the next period J's receive position moves
       to cycle 0, where its far end sends the same stream, so J gets blocks in cycles 13 and 0 while it is
       still behind. The old position breaks rule 3 until it is cleared, and ``rx_map_error`` is cleared at the
       end. Every data block of A must arrive, J's block 3 must not, and J's blocks from block 4 on must. The map
       write must be answered by the second period after the lock, else the run fails as a bench fault.
       Partitions 0 to 3 run first and 4 to 7 one frame later on the same positions.
   * - 95
     - ``test=deskew_lead_leave``, in the entry of ``test=backpressure``. In every partition local slot 2 (S)
       carries data and local slot 0 (Y) idle payload 10 blocks behind S, two cycles before it in the period. Y
       joins and S drops its oldest block at each new one. Y's leave starts 1 to 6 cycles before S's block 8 of
       frame 3 is on the line, depending on the column, and must be answered no later than S's block 9 is, else
       the run fails as a bench fault. S's oldest block at the leave and every later one must then arrive. In the
       RTL the index moves from block 193 to block 194 of frame 2 as block 8 arrives, so the mutant also
       discards S's block 4 of frame 3. S's block 3 is idle, since the write's landing decides whether it is
       released or dropped.

Both are written from the interface specification (Receive, Deskew and Frame lock; Line bus and line calendar,
Slot maps; Requests that meet, map write and ``SLOT_ENABLE`` write during traffic).

Kills
-----

A copy of ``rx_deskew.sv`` applies either change under a plusarg, in the drawn instance, in every partition at
the drawn slot, or in every slot of every partition (``build/sim/fin``, the testbench of 68c7023, Verilator with
the sign-off command's options at -O0, ``+verilator+seed+1 +verilator+rand+reset+1``). The RTL passes both runs,
and every mutated copy fails::

    106, partition 6 slot 3: partition 6 never received slot 33's block of index 784 (line cycle 11103)
    106, every partition:    the same for all eight partitions, index 589 in partitions 0 to 3, 784 in 4 to 7
    95,  partition 2 slot 2: partition 2 never received slot 12's block of index 589 (line cycle 7410)
    95,  every partition:    the same for all eight partitions, index 589

The bench was also built on the draw's own mutated design, ``mutated.v`` with ``rtl27.sv`` and ``nets.v`` of the
CI run of e11ef8c, whose RTL is the same as now, with the testbench of 68c7023 (``build/cimut``). With
``+signoff_mutant=150`` both entries pass; with the survivors::

    95,  test=backpressure,deskew_lead_leave:
         partition 2 never received slot 12's block of index 589 (line cycle 29810)
    106, test=config_traffic,deskew_lock_behind:
         partition 6 never received slot 33's block of index 784 (line cycle 32915)

Sign-off on the committed testbench, two threads each on a shared machine. The bench ran on 006beea and coverage
on 68c7023, which differ only in the wording of two bench messages::

    top:       PASS  bench        16 of 16 items passed, 266 s     (--out build/bench_t3, the runs took 141 s)
               PASS  coverage     lines 99.723 %, branches 99.601 % (--out build/cov_t2)
    partition: PASS  bench        15 of 15 items passed, 251 s     (--out build/bench_p3, the runs took 109 s)
               PASS  coverage     lines 99.623 %, branches 99.18 %  (--out build/cov_p)

.. list-table:: Wall time of the changed entries (RTL, -O1)
   :header-rows: 1

   * - entry
     - top
     - partition
   * - ``config_traffic,deskew_lock_behind``
     - 10.4 s
     - 11.9 s
   * - ``backpressure,deskew_lead_leave``
     - 10.3 s
     - 9.6 s

Alone, on the top's bench with a coverage build beside it, ``test=deskew_lock_behind`` takes 4.0 s and
``test=deskew_lead_leave`` 3.9 s, against 6.3 s for ``test=config_traffic`` and 7.8 s for ``test=backpressure``.

The top's draw on 5f8995e, which has the same RTL (``signoff run signoff/fgmx_top.toml --only mutants -j 4 --out
build/mutants_t``, 2,279 s), met the same two changes as 96 and 107 and caught both with the new entries::

    PASS  mutants      2 of 2 items passed, 2279 s
            all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
            control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
            note: survivor 2 (all): rtl/partition/tx_interleaver.sv:137: ... (proved equivalent above)
    96,control,caught,"test=backpressure,deskew_lead_leave,reg_clk_cycles=1", ... g_slot[2].behind_after_pop
    107,control,caught,"test=config_traffic,deskew_lock_behind,reg_clk_cycles=1", ... g_slot[3].behind_after_pop

Still open
----------

- Nothing for the draws. The partition's draw on 665196d (``--only mutants -j 4 --out build/mutants_p``, 684 s)
  caught 30 of 30 over all modules (1 proved equivalent) and 20 of 20 in control logic.
- ``test=deskew_lead_leave`` reaches survivor 95 only while the leave write lands within a few cycles of S's block
  8 of frame 3, which the start cycles per column were chosen for. A slower register path fails the run as a bench
  fault; a faster one would still check the stated behaviour but could miss the mutant.
- Both runs work local slots 3 and 2 only. The same changes in the copy of another slot, which a later draw may
  pick, would need the runs repeated on that slot.
- Coverage is unchanged, and the deskew's reject path (``rx_deskew.sv:260`` to ``263``) is still reached by no run.
