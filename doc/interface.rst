=======================================
Meadowland-FGMX interface specification
=======================================

FGMX multiplexes client packet streams into the fine-grain sub-slots of 5 Gb/s slots and demultiplexes them
on the way back. One block carries 40 slots. It holds eight partitions, and each partition serves five slots
(local slots 0 to 4, block slots 5p to 5p+4 for partition p) and up to 24 clients. A client owns sub-slots of
about 10 Mb/s in any of its partition's slots. The line side is a 264-bit bus of four 66-bit lanes shared by
all 40 slots. Each partition has its own client bus in each direction and its own registers, reached through
one request/acknowledge register port.

This document states what is seen at the ports and registers. The implementation is specified in the design
plan. Cycles are ``core_clk`` cycles unless a rule names ``reg_clk``. Bit 0 is the least significant bit.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - clock
     - period
     - use
   * - ``core_clk``
     - 0.909 ns
     - line bus, client buses, datapath and configuration (1.1 GHz)
   * - ``reg_clk``
     - 4.0 ns
     - register port only (250 MHz), asynchronous to ``core_clk``
   * - both, shift mode
     - 10 ns
     - scan shift from the tester with ``scan_en`` = 1

Both clocks must run whenever either reset is asserted, because every register resets synchronously and each
reset is passed to the other clock domain.

Block ports
===========

``<N>`` is the partition number, 0 to 7. Client buses of partitions 0 to 3 are on the north edge and those of
partitions 4 to 7 on the south edge, each beside its partition.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 12 50

   * - port
     - dir
     - width
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     - west
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - west
     - core reset, asynchronous, active low
   * - ``line_rx_data``
     - in
     - 264
     - west
     - four lanes, lane l in bits 66l+65 to 66l
   * - ``line_rx_valid``
     - in
     - 4
     - west
     - bit l is high when lane l carries a block
   * - ``line_rx_start``
     - in
     - 1
     - west
     - high in the cycle whose lanes carry receive positions 0 to 3
   * - ``line_tx_data``
     - out
     - 264
     - west
     - four lanes, as on receive
   * - ``line_tx_valid``
     - out
     - 4
     - west
     - bit l is high when lane l carries a block
   * - ``line_tx_start``
     - out
     - 1
     - west
     - high in the cycle whose lanes carry transmit positions 0 to 3
   * - ``client<N>_tx_valid``
     - in
     - 1
     - N/S
     - a word is offered
   * - ``client<N>_tx_ready``
     - out
     - 1
     - N/S
     - the partition takes a word in this cycle if one is offered
   * - ``client<N>_tx_data``
     - in
     - 64
     - N/S
     - eight lanes, lane i in bits 8i+7 to 8i
   * - ``client<N>_tx_control``
     - in
     - 8
     - N/S
     - bit i is high when lane i is a control character
   * - ``client<N>_tx_id``
     - in
     - 5
     - N/S
     - client number, 0 to 23
   * - ``client<N>_tx_room``
     - out
     - 24
     - N/S
     - bit c is high when client c's transmit FIFO can take words
   * - ``client<N>_rx_valid``
     - out
     - 1
     - N/S
     - a word is offered
   * - ``client<N>_rx_ready``
     - in
     - 1
     - N/S
     - the client takes the word in this cycle if one is offered
   * - ``client<N>_rx_data``
     - out
     - 64
     - N/S
     - eight lanes
   * - ``client<N>_rx_control``
     - out
     - 8
     - N/S
     - control flags
   * - ``client<N>_rx_id``
     - out
     - 5
     - N/S
     - client number
   * - ``reg_clk``
     - in
     - 1
     - east
     - register port clock
   * - ``reg_rst_n``
     - in
     - 1
     - east
     - register port reset, asynchronous, active low
   * - ``reg_req``
     - in
     - 1
     - east
     - request
   * - ``reg_write``
     - in
     - 1
     - east
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - east
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - east
     - write data
   * - ``reg_ack``
     - out
     - 1
     - east
     - one-cycle answer
   * - ``reg_rdata``
     - out
     - 32
     - east
     - read data, meaningful with ``reg_ack``
   * - ``reg_error``
     - out
     - 1
     - east
     - error flag, meaningful with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     - east
     - scan shift enable
   * - ``scan_in``
     - in
     - 35
     - east
     - chain inputs
   * - ``scan_out``
     - out
     - 35
     - east
     - chain outputs

Scan chain numbering is the same at both scan ports. Bits 4p+3 to 4p are the four chains of partition p, bits
32 and 33 are the top's ``core_clk`` chains and bit 34 is the top's ``reg_clk`` chain. Every chain holds
registers of one clock only. ``scan_out`` is driven low in the RTL and connected by scan insertion.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - ports
     - clock
     - input and output delay
     - mode
   * - ``line_*``
     - ``core_clk``
     - 410 ps
     - functional
   * - ``client*``
     - ``core_clk``
     - 365 ps
     - functional
   * - ``reg_*``
     - ``reg_clk``
     - 2.0 ns
     - functional
   * - every port
     - its clock
     - 4.0 ns
     - shift

Client buses
============

A transfer takes place in a cycle in which valid and ready are both high. ``client<N>_tx_ready`` and
``client<N>_tx_room`` come from registers. On receive, valid, data, control and id come from registers and hold
their values while valid is high and ready is low. Data, control and id are meaningful only while valid is high.

On transmit, one word is taken at most in each cycle, for any client. ``client<N>_tx_ready`` is shared by the 24
clients of the partition. It falls when the partition's write holding queue is nearly full, which happens only
when several words meet reads on one memory bank, and it never falls because one client's FIFO is full. It is
never low for more than 14 cycles in a row.

Room bits
---------

Each client has its own room bit, ``client<N>_tx_room[c]``. It is high when the client's fill, counting words
accepted but not yet written, plus 8 is at most the region size of that client. A word taken at the port in
cycle t counts in the room bit from cycle t + 4. The source sends words for client c only while room bit c is
high, and it may send at most 4 words for c after the bit falls. A source that
follows this rule never loses a word to a full FIFO. A word for a full FIFO is dropped and counted as an
overflow. It never overwrites a stored block. A client whose region size is below 8 never has room.

Words and characters
--------------------

A word has eight lanes. A control lane carries one of these characters.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - character
     - value
     - use
   * - ``/I/`` idle
     - 0x07
     - between packets
   * - ``/S/`` start
     - 0xFB
     - lane 0 of the first word of a packet
   * - ``/T/`` terminate
     - 0xFD
     - the lane after the last data octet of a packet
   * - ``/E/`` error
     - 0xFE
     - a damaged or lost part of a stream

Line bus and line calendar
==========================

The line calendar is 14 cycles of 4 lanes, 56 positions in all. Position 4j+l is lane l in cycle j of the
period. Each direction has its own calendar. ``line_tx_start`` and ``line_rx_start`` mark cycle 0.

* On transmit, the calendar counter runs freely from the end of the core reset. ``line_tx_start`` is high every
  14 cycles, the first time within 32 cycles after ``core_rst_n`` rises. ``line_tx_valid`` and
  ``line_tx_start`` are 0 before that cycle.
* On receive, a cycle with ``line_rx_start`` high is cycle 0, whatever the counter held. Between starts the
  counter runs freely. After the core reset it starts at cycle 0.
* A lane whose ``line_tx_valid`` bit is 0 carries all zeros on ``line_tx_data``.
* A served receive position gives its slot one block in every period. When the lane's ``line_rx_valid`` bit is
  0, that block is all zeros, with the sync header 00. Frame lock counts it as a failed match and the decoder
  as a bad block, so a silent lane loses lock and its lost payload shows as errors.
* A lane at a position that the receive map leaves unused is ignored.

Slot maps
---------

The transmit map ``TX_MAP`` and the receive map ``RX_MAP`` give each position a slot or mark it unused. An entry
holds a valid bit and a slot number 0 to 39, whose partition is slot / 5 and whose local slot is slot mod 5. A
valid entry with a slot number above 39 is treated as unused and sets no error bit. It reads back as written.
After the core reset every entry is unused. A slot that owns a position in a direction moves one block of its
stream there in every period, so it carries one block every 14 cycles, 5.03 Gb/s of payload.

The hardware checks the maps in every period, position by position in rising order from position 0, with each
entry as it stands when its position is served.

1. A partition owns at most one position in a cycle in each direction. Of the lanes of one cycle that map to
   slots of one partition, the lowest is served and each further one is an extra lane.
2. On transmit, the served positions of a partition must carry strictly rising slot numbers within the period.
   A served position whose slot is not above the slot of its partition's last valid position in this period is
   a violation. A valid position is a served position that is not a violation. This also catches a slot mapped
   twice.
3. On receive, a served position whose slot is mapped at an earlier position of the period, served or not, is a
   violation. The receive map may order a partition's slots in any way.

An extra lane or a violation carries no block. On transmit it gets no request and its ``line_tx_valid`` bit is 0,
and on receive its block is dropped. Either sets the sticky bit ``tx_map_error`` or ``rx_map_error`` of
``TOP_EVENTS``, on receive whether or not the lane's ``line_rx_valid`` bit is set. The other positions of the
period are not affected. A transmit slot that loses a position to a rule misses that period's block, so its far end
sees a gap in the slot's stream.

A transmit slot with a served position and its ``SLOT_ENABLE`` transmit bit at 0 gives ``line_tx_valid`` = 0 on
that position, and its FIFOs and calendar are not read. A slot with no transmit position gets no requests.

With all 40 slots mapped and enabled in both directions and every sub-slot assigned, every partition moves
exactly 5 blocks in each 14 cycles in each direction, 357.14 blocks in 1,000 cycles.

Frames and sub-slots
====================

In every transmit period, all 40 slots send the block with the same multiframe index n, 0 to 3,899, and n rises
by one each period. The period that begins with the first ``line_tx_start`` after the core reset carries n = 0.

A slot's stream is a sequence of frames of 195 blocks, and 20 frames form a multiframe of 3,900 blocks (54,600
cycles). The block with index n is block b = n mod 195 of frame f = n / 195.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - block b
     - content
   * - 0
     - frame start block
   * - 1
     - overhead block 1
   * - 2
     - overhead block 2
   * - 3 to 194
     - payload, group g = (b - 3) / 8, 24 groups of 8 blocks

Sub-slot numbering
------------------

Each slot has 480 sub-slots. Sub-slot s is payload group s / 20 of frame s mod 20, so group g of frame f is
sub-slot s = 20g + f. A sub-slot carries 8 consecutive blocks of its slot once in each multiframe, about
10.3 Mb/s. Consecutive sub-slot numbers fall in consecutive frames.

The time position of sub-slot s within the multiframe is q = 24 (s mod 20) + s / 20, 0 to 479. All slots of a
partition share the time positions.

Software spreads each client's sub-slots over the multiframe. For a client with m sub-slots in a partition, and
for every q from 1 to 480, the number of its sub-slots in all five slots whose time position is below q must
differ from q m / 480 by at most one. A calendar that meets this rule exists for any set of client sizes. One is
built by taking the 2,400 sub-slots in time order, slot 0 to 4 within each time position, and giving each to the
client that is furthest below its share among those that would not go a whole sub-slot above it, with the
unassigned sub-slots counted as one more client. The FIFO sizes and start thresholds of the design plan assume
the rule.

Calendars
---------

Each partition has a transmit and a receive calendar of 2,400 entries (5 slots of 480 sub-slots). An entry is 6
bits. Bit 5 is valid and bits 4 to 0 are the client. The entry of local slot k and sub-slot s is field j = s mod
10 of word 48k + s / 10, in bits 6j+5 to 6j. Words 0 to 239 are in use and bits 63 to 60 of every word read 0.
A valid entry whose client is 24 or above is treated as not valid. On transmit it sends an idle block without
an underrun, and on receive its blocks are discarded without an event.

A payload block of sub-slot s belongs to the client of its entry. A sub-slot whose entry is not valid is
unassigned. The receive calendar at the far end must match the transmit calendar of the near end for each slot.
The calendars are not cleared by a reset, so software writes a slot's 48 words before it enables the slot.

Block formats
=============

A block is 66 bits. Bits 65 and 64 are the sync header, 01 (bit 64 set) for a data block and 10 (bit 65 set) for a control block. Bits 63
to 0 are the payload, with octet i in bits 8i+7 to 8i. Octet 0 of a control block is its type. The 7-bit codes
of a control block are 0x00 for idle and 0x1E for error.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - block
     - sync
     - payload
   * - data (D)
     - 01
     - the eight data lanes as they are
   * - control (C)
     - 10
     - type 0x1E, and the 7-bit code of lane i in bits 8+7i+6 to 8+7i
   * - idle
     - 10
     - C with every code 0x00, payload 0x0000_0000_0000_001E
   * - error (E)
     - 10
     - C with every code 0x1E, payload 0x3C78_F1E3_C78F_1E1E
   * - start (S0)
     - 10
     - type 0x78, octets 1 to 7 are lanes 1 to 7
   * - terminate T\ :sub:`k`
     - 10
     - type 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1 or 0xFF for k = 0 to 7, octets 1 to k are lanes 0 to k-1,
       other bits 0
   * - frame start
     - 10
     - octets 0x4B, 0x5A, 0xA5, f, the complement of f, 0, 0, 0 for frame f
   * - overhead 1
     - 10
     - octets 0x4B, 0x5A, 0x3C, f, 0, 0, 0, 0
   * - overhead 2
     - 10
     - octets 0x4B, 0x5A, 0xC3, f, 0, 0, 0, 0

There is no scrambler.

Encoder
-------

The encoder sorts each client word into a class and keeps one state bit for each client, ``in_packet``, which
the core reset clears.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - class
     - control and lanes
     - block
   * - D
     - control 0x00
     - D
   * - S0
     - lane 0 is ``/S/``, lanes 1 to 7 are data (control 0x01)
     - S0
   * - T\ :sub:`k`
     - lanes 0 to k-1 data, lane k ``/T/``, lanes k+1 to 7 ``/I/``
     - T\ :sub:`k`
   * - C
     - every lane is ``/I/`` or ``/E/`` (control 0xFF)
     - C, each ``/I/`` as 0x00 and each ``/E/`` as 0x1E

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - state
     - word class
     - block written
     - next state
   * - out of packet
     - C
     - C
     - out of packet
   * - out of packet
     - S0
     - S0
     - in packet
   * - out of packet
     - any other
     - E
     - out of packet
   * - in packet
     - D
     - D
     - in packet
   * - in packet
     - T\ :sub:`k`
     - T\ :sub:`k`
     - out of packet
   * - in packet
     - any other
     - E
     - out of packet

A C word made only of ``/I/`` gives an idle block.

Decoder
-------

The decoder keeps no state that changes its output.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - block
     - lanes
     - control
   * - D
     - the eight payload octets
     - 0x00
   * - S0
     - lane 0 ``/S/``, lanes 1 to 7 from octets 1 to 7
     - 0x01
   * - T\ :sub:`k`
     - lanes 0 to k-1 from octets 1 to k, lane k ``/T/``, lanes k+1 to 7 ``/I/``
     - 0xFF << k, in 8 bits
   * - C with every code 0x00 or 0x1E
     - code 0x00 gives ``/I/`` and code 0x1E gives ``/E/``
     - 0xFF
   * - any other block
     - every lane ``/E/``
     - 0xFF

"Any other block" covers a bad sync header, another type, and a C block with another code. The decoder does not
look at the bits after octet k of a terminate block. Frame start and overhead blocks never reach it.

Transmit
========

FIFO regions
------------

The transmit buffer of a partition holds 512 blocks. Client c owns the region from its base to base + size - 1
and keeps a FIFO there. Software sets base and size with ``TX_REGION[c]``, and the regions must not overlap and
must end at or below 512. A region that breaks this rule wraps at 512, and the blocks of the clients involved
are then not defined. Other clients are not affected.

The fill of a client counts the blocks that have reached the memory and not yet been read. ``FILL[c]`` reads it.
A write that waits for a read on its memory bank does not count until it lands, so a block is never read before
it is written.

Write side
----------

Each accepted word is encoded into one block, and the block is then handled in this order.

1. An idle block of a client that is out of packet at the encoder is deleted when the client's fill, counting
   accepted blocks that have not reached the memory, is above its high mark. A deleted block is not counted.
   An idle block for a full FIFO is therefore deleted whenever the high mark is below the size.
2. A block for a client whose FIFO is full, counting accepted blocks, is dropped. It raises an overflow, which
   counts in ``TX_OVERFLOW_COUNT`` and sets the client's bit in ``TX_OVERFLOW_CLIENTS``. A word whose client
   number is 24 or above is dropped in the same way and counted, and no client bit records it.
3. Any other block is written at the tail of the client's FIFO.

Each stored block carries a flag that tells whether its client is out of a packet after it. The flag follows the
blocks that are stored, not the encoder. When a start block is dropped, the rest of its packet is stored as
blocks between packets. When a terminate block is dropped, the next packet is stored as part of the open one.

Read side
---------

A read decision is made for every payload block of an enabled transmit slot. The calendar entry of the block's
sub-slot names the client. Each client has a read-side packet state, which the core reset clears.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - state
     - FIFO
     - block sent
   * - any
     - entry not valid
     - idle block
   * - out of packet
     - empty
     - idle block (an idle is inserted)
   * - out of packet
     - head is not S0
     - the head block, which is read
   * - out of packet
     - head is S0
     - the S0 block, which is read, if the fill is at least the start threshold or a complete packet is stored.
       The client then enters the packet. Otherwise an idle block.
   * - in packet
     - empty
     - an error block, which raises an underrun, and the client stays in the packet
   * - in packet
     - not empty
     - the head block, which is read. A terminate or error block ends the packet.

A complete packet is stored when the FIFO holds a block behind the head whose flag ends the packet, which is its
terminate or error block. Short last packets therefore start even when the threshold is above their length. For a
region of 8 blocks or more, the start threshold must be at most the region size less 8. Idle blocks are inserted only
between packets. An underrun counts in ``TX_UNDERRUN_COUNT`` and sets the client's bit in
``TX_UNDERRUN_CLIENTS``. A client that owns sub-slots in several slots has its blocks read in order of block index
and then of slot number, because its partition's transmit positions follow rising slot number.

Blocks 0, 1 and 2 of every frame are the frame start and overhead blocks of the frame's number. They read no
calendar entry and no FIFO.

Receive
=======

Frame lock
----------

Each local slot has a frame lock with three states, HUNT, CONFIRM and LOCKED. It counts the blocks of the slot,
one for each period in which the slot's receive position is served. A start match is a block equal to the frame
start block of some frame f from 0 to 19, in all 66 bits.

* HUNT: a start match with frame f moves to CONFIRM and expects frame (f + 1) mod 20 at the 195th block after it.
* CONFIRM: a start match of the expected frame at the expected block moves to LOCKED. Any other block there
  moves to HUNT, and the search starts again with the next block.
* LOCKED: a new frame start is expected every 195 blocks, with the frame number rising by one modulo 20. Three
  failed expectations in a row move to HUNT, and the search starts again with the next block. A match clears the
  count of failures.

Lock is thus gained after two good frame starts and lost after three bad ones in a row. ``RX_STATUS`` shows the
slots in LOCKED. Frame lock runs for every slot, enabled or not. In LOCKED, each block carries the multiframe
index n = 195f + b, where f is the expected frame number and b the block's place after the expected frame start.
Blocks of a slot that is not locked are discarded.

Deskew
------

Slots that are both enabled for receive and locked take part in the deskew. Each holds up to 5 blocks, so the slots
may be up to 4 blocks (56 cycles) apart. The deskew releases blocks when every slot that takes part holds at least
one. It then releases, in order of slot number, the oldest block of each slot whose index is the earliest among
those oldest blocks. Index x is earlier than index y when (y - x) mod 3,900 lies between 1 and 1,949.

* A block that would be a slot's sixth raises ``deskew_error`` and the slot's oldest block is dropped. A block
  whose release has started no longer counts among the five. When the oldest block is already being released,
  the new block and every block that the slot holds, that block included, are dropped instead, and the slot
  starts again empty.
* A block whose index is not later than the last released index, as happens when a slot joins, is discarded
  without an event. While no other slot takes part, a slot that holds no block takes its next block whatever its
  index.
* A slot that stops taking part discards the blocks it holds.
* A slot that starts or stops taking part within 6 cycles after the block that completes an index may or may not
  take part in its release.

Each block index therefore reaches the demultiplexer in slot order, whatever the order of the receive map.

Demultiplexer
-------------

Frame start and overhead blocks are consumed and never stored. For a payload block of local slot k, frame f and group g,
the demultiplexer reads the receive calendar entry of sub-slot 20g + f.

* An entry that is not valid discards the block.
* An idle block is discarded and never stored.
* Any other block is written to the queue of the entry's client.

Each client has a receive queue in a region of the receive buffer, which holds 512 blocks. ``RX_REGION[c]`` sets
base and size with the same rules as on transmit. A write from the demultiplexer always takes its bank, and a
read by the decoder that meets it waits a cycle.

Queue full
----------

A non-idle block for a client whose queue is full is dropped. Each dropped block counts in ``RX_DROP_COUNT`` and
sets the client's bit in ``RX_DROP_CLIENTS``. The first drop puts the client into the dropping state.

* As soon as the queue has room, an error block is written for the client. It is not counted. It takes a cycle
  in which the partition receives no block, or the place of the client's next block, which counts as a drop.
* The client's blocks are then discarded, and each non-idle one counts as a drop, until its next S0 block.
* That S0 block is written as usual and ends the dropping state. An S0 block that arrives while the error block
  still waits, or while the queue is still full, is dropped and counted, and the state stays.

The client thus receives its packet up to the lost block, one word of eight ``/E/``, and then its next packet
from the start. A damaged packet is never delivered as a good one.

Decoder and client bus
----------------------

The decoder drains the queues round robin over the clients whose queue holds a block, one word a cycle at most,
with ``client<N>_rx_id`` set to the client. The words of one client leave in the order of its blocks. The order
between clients is not specified.

Registers
=========

``reg_addr`` is a word address. Bits 15 to 12 select the top (0), partition p (p + 1, for p = 0 to 7), or
nothing (9 to 15). Within a partition the register address is bits 11 to 0.

* An address that names no register answers ``reg_error`` = 1 with read data 0, and a write to it does nothing.
  This covers selector values 9 to 15 and every gap in the tables below.
* A write to a read-only register is ignored and answers ``reg_error`` = 0.
* Bits that a table does not name read 0, and writes to them are ignored.
* A write answers with ``reg_rdata`` = 0.
* Sticky bits are cleared by writing 1. Counters saturate at 0xFFFF and any write clears them.
* Every register resets to 0 with the core reset, apart from ``ID``.

Top registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 10 50

   * - address
     - name
     - access
     - bits
   * - 0x0000
     - ``ID``
     - RO
     - 0x46474D58
   * - 0x0001
     - ``TOP_EVENTS``
     - W1C
     - [0] ``tx_map_error``, [1] ``rx_map_error``, sticky
   * - 0x0100 + p
     - ``TX_MAP[p]``, p = 0 to 55
     - RW
     - [6] valid, [5:0] slot
   * - 0x0200 + p
     - ``RX_MAP[p]``, p = 0 to 55
     - RW
     - [6] valid, [5:0] slot

Partition registers
-------------------

Addresses are within the partition, so the full address is 0x1000 (p + 1) plus the one given.

.. list-table::
   :header-rows: 1
   :widths: 18 26 10 46

   * - address
     - name
     - access
     - bits
   * - 0x000
     - ``SLOT_ENABLE``
     - RW
     - [4:0] transmit slots, [12:8] receive slots
   * - 0x001
     - ``RX_STATUS``
     - RO
     - [4:0] slot in LOCKED
   * - 0x002
     - ``EVENTS``
     - W1C
     - [0] ``deskew_error``, sticky
   * - 0x004
     - ``TX_UNDERRUN_COUNT``
     - RC
     - [15:0] underruns
   * - 0x005
     - ``TX_OVERFLOW_COUNT``
     - RC
     - [15:0] overflows
   * - 0x006
     - ``RX_DROP_COUNT``
     - RC
     - [15:0] dropped receive blocks
   * - 0x008
     - ``TX_UNDERRUN_CLIENTS``
     - W1C
     - [23:0] sticky, one bit for each client
   * - 0x009
     - ``TX_OVERFLOW_CLIENTS``
     - W1C
     - [23:0] sticky
   * - 0x00A
     - ``RX_DROP_CLIENTS``
     - W1C
     - [23:0] sticky
   * - 0x100 + 4c
     - ``TX_REGION[c]``
     - RW
     - [8:0] base, [25:16] size. A write empties the client's transmit FIFO.
   * - 0x101 + 4c
     - ``TX_MARKS[c]``
     - RW
     - [9:0] start threshold, [25:16] high mark
   * - 0x102 + 4c
     - ``RX_REGION[c]``
     - RW
     - [8:0] base, [25:16] size. A write empties the client's receive queue.
   * - 0x103 + 4c
     - ``FILL[c]``
     - RO
     - [9:0] transmit fill, [25:16] receive fill
   * - 0x400 + 2w
     - ``TX_CAL[w]`` low, w = 0 to 239
     - RW
     - bits 31 to 0 of calendar word w
   * - 0x401 + 2w
     - ``TX_CAL[w]`` high
     - RW
     - bits 63 to 32 of calendar word w
   * - 0x600 + 2w
     - ``RX_CAL[w]`` low
     - RW
     - as ``TX_CAL``
   * - 0x601 + 2w
     - ``RX_CAL[w]`` high
     - RW
     - as ``TX_CAL``

Client c runs from 0 to 23. Addresses 0x160 to 0x17F, which would belong to clients 24 to 31, are unmapped. RC
marks a read-only counter that any write clears.

Calendar access
---------------

Each calendar has its own staging register of 32 bits. No reset clears it, so software writes the low half of a
word before its high half. A write of the low half stores the data there and is answered at once. A write of the
high half writes the calendar word, with the high half from the write data and the low half from the staging
register, which keeps its value. Bits 63 to 60 are stored as 0. A read of either half reads the word from the
memory and returns that half.

A register access to a calendar waits for a cycle in which the datapath does not read that memory. The
datapath never waits for it.

Register port
=============

The port works on ``reg_clk`` and carries one request at a time. Cycles below are ``reg_clk`` cycles, and every
signal is sampled at the rising edge that ends its cycle.

1. A request starts in cycle 0, the first cycle with ``reg_req`` = 1 while the port is idle.
2. The host holds ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` unchanged up to and including the
   cycle of ``reg_ack``.
3. ``reg_ack`` is high in exactly one cycle A, with 1 <= A <= 64. ``reg_rdata`` and ``reg_error`` are valid in
   that cycle only.
4. The port is idle again from cycle A + 1. If ``reg_req`` is high in cycle A + 1, a new request starts there,
   with the values then on the port.

A request withdrawn or changed before its acknowledge breaks the protocol, and its outcome is not defined. An
access has taken full effect in the core before its acknowledge, so a read that follows a write to the same
address returns the new value, apart from read-only, sticky and counter bits.

While the core is in reset, the register side answers every request itself within 8 cycles, with ``reg_error``
= 1 and read data 0, and forwards nothing. This holds for top and partition addresses alike.

Resets
======

``core_rst_n`` and ``reg_rst_n`` are asynchronous and active low. Each is synchronized in its own clock domain
and in the other, and every register resets synchronously behind the synchronizers. Clock gates open while
their domain is in reset, so gated registers reset too.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * -
     - ``core_rst_n`` alone
     - ``reg_rst_n`` alone
   * - cleared
     - datapath state (FIFO and queue pointers, packet states, frame lock, deskew, multiframe and calendar
       counters), every register of the register map, both sides of the register handshake
     - the register side of the port and both sides of the handshake
   * - kept
     - memory contents (calendars and buffers), calendar staging registers, the handshake's held address and
       data registers
     - every register of the register map and all datapath state, so traffic continues
   * - ports during
     - ``client*_tx_ready``, ``client*_tx_room``, ``client*_rx_valid``, ``line_tx_valid`` and ``line_tx_start``
       are 0. ``line_rx_*`` is ignored. Register requests are answered with ``reg_error`` = 1.
     - ``reg_ack`` is 0 from the fourth ``reg_clk`` cycle of the reset and requests are ignored. Line and
       client ports are not affected.
   * - ports after
     - Maps are unused, slots disabled and regions empty, so no block moves and no room bit rises until
       software configures them. ``client*_tx_ready`` rises within 16 cycles after ``core_rst_n`` rises, and
       ``line_tx_start`` resumes.
     - requests answered as usual

Behaviour at the edges of a reset:

* The ports reach their reset values within 12 cycles after ``core_rst_n`` falls and keep them at least until
  the first cycle after it rises. A client word accepted in those 12 cycles is discarded.
* A request in progress when ``core_rst_n`` falls gets exactly one ``reg_ack`` within 8 ``reg_clk`` cycles. It
  carries the normal answer if that was already on its way, and ``reg_error`` = 1 otherwise. A write has then
  either taken effect before the reset reached the core or not at all. Since the reset clears every register,
  only a calendar write can be seen to have landed.
* The register side sees ``reg_rst_n`` through its synchronizer, so ``reg_ack`` can still pulse in the first 3
  ``reg_clk`` cycles after ``reg_rst_n`` falls, for a request that was about to be answered or one that starts
  in those cycles. From the fourth cycle ``reg_ack`` is 0 until the synchronizer releases the port.
* Any other request in progress when ``reg_rst_n`` falls gets no ``reg_ack``. It has taken effect or not by the
  time the reset ends, and it is never carried out later. No answer from before a reset is ever given to a later
  request.
* A request may start in the first ``reg_clk`` cycle after ``reg_rst_n`` rises. It stays on the port until the
  register side leaves reset and is then answered as usual, within 64 cycles of its start.
* A request that starts in one of the first 8 ``reg_clk`` cycles after ``core_rst_n`` rises is answered either
  with ``reg_error`` = 1, and not carried out, or as usual. Later requests are answered as usual.

Both resets together clear everything that either clears. They may be asserted and released in any order and
may overlap in any way. While ``reg_rst_n`` is low the port gives no answer after the first 3 cycles, and while
only ``core_rst_n`` is low it answers with ``reg_error`` = 1.

Each reset must be held low for at least 64 ``reg_clk`` cycles (256 ns, 282 ``core_clk`` cycles), with both
clocks running, alone or together. The design plan derives this length.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - calendar register access and datapath read of the same calendar in one cycle
     - The datapath read goes ahead. The access waits for a cycle without a datapath read of that memory. Reads
       before the write lands use the old word and later reads the new one, so a group in progress may send its
       first blocks for the old client and the rest for the new one. Software that moves a sub-slot in use
       accepts this.
   * - transmit buffer write and read on one bank in one cycle
     - The read goes ahead and the write waits in the holding queue. The block is read only after it lands. No
       block is lost, and ``client<N>_tx_ready`` falls while the queue is nearly full.
   * - receive queue write and read on one bank in one cycle
     - The demultiplexer's write goes ahead and the decoder's read waits a cycle. No line block is lost.
   * - two register accesses
     - They never overlap. Each is carried out and acknowledged before the next starts.
   * - counter increment and register clear in one cycle
     - The clear acts first and the increment counts after it, so the counter reads 1.
   * - sticky bit set and write of 1 in one cycle
     - The bit stays set.
   * - a slot map that breaks a rule
     - As stated under slot maps. Only the offending positions lose their blocks, and the sticky bit is set.
   * - map write during traffic
     - Positions not written are not disturbed. In the period in which the write lands, the written position
       uses the old or the new entry. Every period that starts after ``reg_ack`` uses the new one. A change made
       by several writes may break a rule between writes and set the sticky bit, which software then clears.
   * - ``TX_REGION[c]`` write during traffic
     - In one cycle the client's FIFO becomes empty at the new base, its stored-packet count and both packet
       states are cleared. Blocks of the client accepted before that cycle and not yet in the memory are
       discarded and not counted, and so are words taken at the client port up to and including that cycle.
       A read decided before that cycle may still send a block of the old FIFO.
       Later words of the client are encoded from the out-of-packet state. Other clients are not affected.
   * - ``RX_REGION[c]`` write during traffic
     - In one cycle the client's queue becomes empty at the new base and its dropping state is cleared. Blocks
       of the client not yet in the memory are discarded. Words already read from the memory, at most 5,
       are still delivered. Other clients are not affected.
   * - ``TX_MARKS[c]`` write during traffic
     - The new marks apply from the next decision that uses them.
   * - ``SLOT_ENABLE`` write during traffic
     - A transmit slot changes from its next request, and blocks already requested still leave. A receive slot
       that is disabled leaves the deskew and its blocks are discarded. One that is enabled joins the deskew
       once it is locked.
   * - word for a full transmit FIFO
     - Dropped and counted as an overflow. It never overwrites a stored block.
   * - receive block for a full queue
     - Dropped and counted, with the dropping state as stated.
   * - reset during a register access
     - As stated under resets.

Partition boundary
==================

Each partition is a hardened block. Its ports carry the same names as those of the block, and these rules hold
at its boundary.

.. list-table::
   :header-rows: 1
   :widths: 40 8 52

   * - port
     - dir
     - function
   * - ``core_clk``
     - in
     - core clock
   * - ``core_rst_n``
     - in
     - core reset, synchronous to ``core_clk``, from the spine
   * - ``client_tx_valid``, ``client_tx_data[63:0]``, ``client_tx_control[7:0]``, ``client_tx_id[4:0]``
     - in
     - transmit client bus
   * - ``client_tx_ready``, ``client_tx_room[23:0]``
     - out
     - transmit flow control
   * - ``client_rx_valid``, ``client_rx_data[63:0]``, ``client_rx_control[7:0]``, ``client_rx_id[4:0]``
     - out
     - receive client bus
   * - ``client_rx_ready``
     - in
     - receive flow control
   * - ``line_request_valid``, ``line_request_slot[2:0]``
     - in
     - a request for the next block of local slot 0 to 4
   * - ``timing_block[7:0]``, ``timing_frame[4:0]``
     - in
     - block 0 to 194 and frame 0 to 19 of the request, sampled with ``line_request_valid``
   * - ``line_tx_valid``, ``line_tx_data[65:0]``
     - out
     - the requested block, exactly 8 cycles after the request
   * - ``line_rx_valid``, ``line_rx_slot[2:0]``, ``line_rx_data[65:0]``
     - in
     - a received block of a local slot, at most one a cycle
   * - ``config_valid``, ``config_write``, ``config_addr[11:0]``, ``config_wdata[31:0]``
     - in
     - one-cycle register request, to the addressed partition only
   * - ``config_ack``, ``config_rdata[31:0]``, ``config_error``
     - out
     - one-cycle answer, exactly one for each request, within 64 cycles
   * - ``scan_en``, ``scan_in[3:0]``
     - in
     - scan
   * - ``scan_out[3:0]``
     - out
     - scan, driven low in the RTL

A request in cycle t gives ``line_tx_valid`` and ``line_tx_data`` in cycle t + 8. The block is not valid when
the request's transmit slot is disabled or its local slot is above 4, and its data is then zero. The spine
registers the block at its column one cycle later, steers it into its lane and merges the columns into the next
register, and registers it on ``line_tx_data`` at the west edge 11 cycles after the request, within the 12 that
the requirements allow.
