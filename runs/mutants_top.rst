==============================
Mutants of the top, first draw
==============================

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
high mark, a second slot of one client arriving while the first is released. The answer is better tests: read
back every register of a client after writing its neighbours, a workload client above its high mark that sends
idles, and a deskew run whose slots arrive in the same cycle. The partition's own mutant draw has not been run.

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
