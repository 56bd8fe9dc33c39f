===========================
Meadowland-FGMX design plan
===========================

FGMX is the fine-grain sub-slot multiplexer of the metro transport switch. One block carries 40 slots of
5.03 Gb/s, each cut into 480 sub-slots of about 10 Mb/s, for up to 192 clients. It holds eight copies of the
hardened partition ``fgmx_partition`` and the top logic of ``fgmx_top`` on a spine between them. Both levels
close on ASAP7 at 1.1 GHz under the product's yield rules. The block has about 224,000 placed cells and 80 SRAM
macros.

This plan specifies the implementation. What is seen at the ports and registers, with every rule that a
testbench checks, is in the interface specification. Figures marked as estimates rest on hand arithmetic, on the
typical-only SRAM views, or on a short model of the FIFO rules, and are replaced by measured figures as the runs
come in.

Levels, clocks and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - name
     - what it is
   * - ``fgmx_partition``
     - hardened partition, placed eight times as ``u_partition_0`` to ``u_partition_7``
   * - ``fgmx_top``
     - the block, with the eight partitions, the spine logic and the pins
   * - ``core_clk``
     - 1.1 GHz (0.909 ns), every partition and the spine
   * - ``reg_clk``
     - 250 MHz (4.0 ns), register port only, asynchronous to ``core_clk``
   * - ``func``
     - functional mode
   * - ``shift``
     - scan shift, both clock ports at 100 MHz (10 ns) from the tester, ``scan_en`` = 1

There are no clock muxes and no divided clocks. In shift mode the tester drives the functional clock ports.
Each scan chain holds registers of one clock, so no lockup latch is needed. Clock gates are the ASAP7 ICG behind
the wrapper ``fgmx_clock_gate``, with the test enable on ``scan_en``. They sit in the partitions, on per-client
rows, register rows and wide entries. The spine's registers, map entries included, use write enables instead,
since their rows are small and each gate was a clock of its own in simulation. SRAMs sit behind ``fgmx_sram_256x34`` and
``fgmx_sram_256x64``, and every crossing of a clock domain goes through the two-stage ``fgmx_sync``.

The sizing parameter is ``CLIENTS``, set at 24 (``fgmx_pkg::CLIENTS``). It sets the per-client state, the region
registers and the register count. The section on sizes gives the reason.

Data flow
=========

The line side runs a 14-cycle calendar of 4 lanes, 56 positions. Each of the 40 slots owns one position in each
direction, so a partition moves five blocks every 14 cycles each way, one every 2.8 cycles on average and one a
cycle at peak. A client spread over several slots keeps its block order because transmit positions follow
rising slot number and the receive deskew releases each block index in slot order.

Transmit units
--------------

* ``tx_encoder`` is a time-shared 64b/66b encoder. It takes one client word a cycle at most and keeps one
  ``in_packet`` bit for each client. It deletes idle blocks above the client's high mark and drops blocks for a
  full FIFO.
* ``tx_buffer`` holds 512 blocks in four ``fakeram7_256x34``, as two banks of two macros side by side (a 68-bit
  word holds the 66-bit block and two spare bits). The bank is the low address bit, so every client's FIFO
  alternates between the banks. The macro address is bits 8 to 1, the low macro of a bank holds block bits 33
  to 0 and the high macro bits 65 to 34 with the two spare bits at 0. Reads have priority. A write that meets a
  read on its bank waits in a holding queue of 4 entries, and ``client_tx_ready`` falls once 2 are held, which
  covers the 3 words that can be on their way from the port. A word takes 3 cycles from the port to its accept
  decision. Fill levels and empty tests count only writes that have reached the macro, and a write that lands in
  cycle L counts for read decisions from cycle L + 1. A register array of 512 flags records for every stored block
  whether its client is out of a packet after it, and each client keeps a count of stored blocks with the flag
  set. Each client also keeps the flag of its last accepted block, from which the next block's flag follows.
* The room bit of a client is registered and comes from a count of free space, the region size less the blocks
  accepted, with ``room[c]`` = free >= 8.
* ``tx_calendar`` holds 2,400 entries in one ``fakeram_256x64``, ten 6-bit entries a word, 48 words for each
  slot and 240 words in use.
* ``tx_interleaver`` answers each slot request from the spine. It builds the frame start and overhead blocks,
  reads the calendar entry of the payload group, and decides from the head flag whether to read the client's
  FIFO, send an idle, or send an error block. The buffer is read for every valid payload entry of an enabled
  slot, even when the decision then finds the FIFO empty.

Receive units
-------------

* ``rx_frame_lock`` finds the frame start blocks of each slot with lock and loss hysteresis and recovers the
  frame number. From here on a block is carried in 65 bits, a control bit and the payload. A block with a bad
  sync header becomes a control block of type 0, which decodes to every lane ``/E/`` as the original would.
* ``rx_deskew`` aligns the five slots to one multiframe phase. It holds five blocks for each slot in six register
  entries. A released entry stays occupied until the demultiplexer has read its data, and the sixth entry takes
  a slot's next block while its oldest is in the release step. Start, overhead and idle blocks leave at release.
* ``rx_calendar`` is the receive calendar, of the same shape as the transmit one, in one ``fakeram_256x64``.
* ``rx_demux`` looks up the owner of each payload block and writes it to that client's queue. It runs the
  dropping state of each client and writes the error block after a drop.
* ``rx_queue`` holds 512 blocks in four ``fakeram7_256x34``, with banks and regions as on transmit, and keeps its
  pointers as offsets within the region. The line cannot wait, so a demultiplexer write always takes its bank and
  the decoder's read waits a cycle.
* ``rx_decoder`` is a time-shared 66b to 64b decoder. It drains the queues to the client bus, round robin over
  the clients with data.
* ``partition_registers`` holds configuration and status on the config bus and the event counters. A calendar
  access waits for a cycle with no datapath read of that macro, and the calendar answers 3 cycles after the
  request when nothing waits.

Spine units
-----------

* ``line_rx_distributor`` has the input registers at the west edge, the receive slot map, the rule checks and a
  4-lane bus east along the spine. Each column taps the lanes that its two partitions own. A block reaches the
  partition port register 3 cycles after the input register for columns 0 and 1 and 4 cycles for columns 2 and 3.
* ``line_tx_scheduler`` keeps in each column its own copy of the transmit calendar counter and of its
  partitions' map entries, and issues their slot requests where it stands. Each column steers its partitions'
  blocks into their lanes, the columns are merged by OR on the way west, and the output registers sit at the
  west edge. A lane that carries no block is zero, which the OR merge needs. Each column snoops map writes on the
  config bus and holds them back by its own column number, so every copy of the map changes in the same cycle.
* ``multiframe_timer`` counts blocks and frames for transmit, so all 40 transmit slots stay in one phase.
* ``register_port`` is the request/acknowledge port on ``reg_clk``. It crosses into the core domain with a
  four-phase handshake through ``fgmx_sync``, with address and data held stable, and drives a pipelined config
  bus to the eight partitions. Its core side answers selector values 9 to 15 itself. A busy flag, which only the
  core reset clears, holds off the next request until the answer of the access on the bus has returned, so a late
  answer to an access abandoned by a register reset is dropped. The round trip on the config bus is 5 cycles for
  column 3 and 11 for column 0 and the top registers, plus up to 17 for a calendar access.
* The reset synchronizers, and a pipelined copy of the core reset to each partition.

Memory use
----------

Every memory is single port. The datapath reads a calendar at most once a cycle and at most 5 times in 14 cycles,
so a register access to a calendar waits 5 cycles at most. A buffer bank sees at most 5 reads in 14 cycles, which
leaves 9 cycles for writes. Every valid payload entry of an enabled slot reads its bank even when the FIFO then
turns out empty, so the reads of a bank follow the calendar and not the fill. A single client writes at most one
block a cycle and alternates banks, so the holding queue fills only when reads and writes of several clients meet
on one bank.

Transmit return path
--------------------

The requirements allow 12 cycles from a slot request at the top to that slot's block on ``line_tx_data``. The
request starts at its column, where the map and counter are kept, so it does not first travel the spine. The
plan uses 11 cycles and keeps one for a repeater stage in the spine if placement asks for one.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - edge
     - where
     - register
   * - 0
     - spine, at the partition's column
     - slot request issued
   * - 1
     - partition, spine edge
     - request captured
   * - 2
     - partition
     - calendar address
   * - 3
     - calendar macro
     - address sampled, word out 240 ps later (estimate)
   * - 4
     - partition
     - calendar word, entry selected
   * - 5
     - partition
     - read pointer looked up, previous pop of the client forwarded, buffer address
   * - 6
     - buffer macro and partition
     - address sampled, pop, idle or error decision registered
   * - 7
     - partition
     - buffer data
   * - 8
     - partition, spine edge
     - frame block assembled
   * - 9
     - spine, column
     - block and its lane
   * - 10
     - spine, west end
     - blocks steered into their lanes and columns merged by OR
   * - 11
     - west edge
     - ``line_tx_data`` register

The lookup at edge 5 for a client may follow a pop of the same client one cycle earlier, before that block's data
has come out of the macro. It therefore reads the head's flag from registers and forwards the previous pop to the
pointer and packet state. The decision is registered at edge 6 with the macro's address, and the macro is read
for every valid payload entry, so a read that finds the FIFO empty still holds back a write to that bank for a
cycle. The calendar word changes once per group of eight blocks, so it could be read ahead of the request. We
keep it in the path as drawn until timing asks for more.

Floorplan
=========

The block is 600.858 x 288.63 um, a rectangle of about 2:1, on the outline fixed at RTL freeze. Two rows of four
partitions sit on either side of a spine 45.09 um tall. The bottom row is mirrored about the x axis, so every
partition has its spine edge toward the spine. The six plain channels between partitions are 9.996 um and hold
no logic.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - region
     - x (um)
     - y (um)
   * - partitions 4 to 7 (bottom row, MX)
     - 10.032, 157.728, 305.424, 453.12, each 137.7 wide
     - 5.184 to 121.824
   * - spine
     - 0 to 600.858
     - 121.824 to 166.912
   * - partitions 0 to 3 (top row, R0)
     - 10.032, 157.728, 305.424, 453.12, each 137.7 wide
     - 166.912 to 283.552

The partition outline was 115 x 100 um in the first plan and 135 x 114.48 um in the trial runs. At RTL freeze it
was fixed at 137.7 x 116.64 um from the routed cell area of run P7 (6,308 um2), so that the routed partition
reaches 56% (P8 reads 55.97%). The column pitch is the partition width plus the channel, rounded down to the
0.048 um M5 pitch, each row's origin sits on the M6 track pitch, and the block follows from the partition by the
top floorplan stage's formulas. The positions above are those of run T10.

Inside a partition
------------------

Drawn in R0, north is the client edge and south the spine edge.

* The eight buffer and queue macros form a band 42 um tall along the north edge, transmit in the west half and
  receive in the east half. They are paired face to face (MY beside R0), so each bank's pins open into a shared
  channel of about 6 um for its interface registers. Client pins cross the band on M5 over the macros, which
  block M1 to M4 only.
* The transmit calendar sits in the south-west corner (MY) and the receive calendar in the south-east corner
  (R0), so both have their pins toward the centre.
* The encoder and decoder sit in the north centre below the band, and the interleaver, frame lock, deskew and
  demultiplexer in the south centre near the spine pins.
* The clock pin is at the centre of the spine edge. Supply pins are on M6.
* Every macro has a 1 um halo (estimate, about 800 um2 in all after shared edges).

Pin edges
---------

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - ports
     - edge
     - placement
   * - ``line_rx_*``, ``line_tx_*``
     - west
     - 538 pins over the middle 100 um, on M4 and M6, about 0.37 um apart on each layer
   * - ``core_clk``, ``core_rst_n``
     - west
     - at the spine, beside the clock trunk
   * - ``client<N>_*``
     - north (N = 0 to 3) and south (N = 4 to 7)
     - 182 pins within the width of partition N, on M5 and M7, about 0.6 um apart
   * - ``reg_*``, ``scan_*``
     - east
     - 157 pins at the spine, on M4 and M6
   * - partition client bus
     - partition north
     - 182 pins on M5 over the macro band
   * - partition spine ports
     - partition south
     - about 245 pins on M5 at the centre of the edge, clock pin in the middle

Clocking
========

``core_clk`` enters at the west end of the spine. The eight partition clock pins face each other across the spine
channel, one column above the other, and a symmetric tree of BUFx12f on M6 and M7 reaches them: repeaters at most
80 um apart from the port to the root in the middle of the channel, one repeater on each side of the root, one
buffer midway between each pair of columns, and one midway between each column's two pins. The tree builder clocks
the spine's registers on a tree of its own. Every ``core_clk`` register of the spine, the line port registers
included, is balanced to a partition pin's arrival plus the partition's insertion delay, which its timing view
gives, so the block has one target latency. This keeps the line and client port registers within the port skew
rule of 5% of the period or 30 ps.

Flat timing pays the 5% derate on both the reference register's late arrival and the capturing register's early
one at every port into a partition, so the top keeps its share of the latency short. With the tree builder alone
the partition pins lay 155 ps apart and were all delayed to the latest, about 430 ps at SS; the symmetric tree
brings them within a picosecond of each other at about 320 ps (trial on the scan database of 228e6d4).

Inside a partition the trunk is on M5 and M6. The target is about 250 ps of insertion at TT (about 350 ps at SS)
and 60 ps of clock slew at TT. SRAM clock pins are taken off the tree before clock tree synthesis and hung after it
on a branch two buffer levels above the register leaves, so that the macros are clocked about 40 ps early at the
fast corner (estimate). The section on the SRAM hold budget gives the reason.

The tree stage estimates every clock wire at M5's resistance, but the leaf wires behind a clock gate route on the
signal layers. Where a gate's registers lie far apart, as the receive decoder's holding entries do (82 registers
a gate over about 30 um), they then arrive late: 65 to 72 ps after the mean on P8's global route and 80 ps at
sign-off, against the port skew rule. The global route stage therefore moves each gate whose registers arrive more
than 25 ps late onto an earlier net of the tree, as far as its enable's setup slack allows
(``flow/gated_branches.tcl``).

``reg_clk`` has a small tree at the east end of the spine. Shift mode uses the same trees at 100 MHz.

Resets
------

Every register resets synchronously. ``core_rst_n`` and ``reg_rst_n`` each pass a two-stage synchronizer in their
own domain and another in the other domain. The partitions get a registered copy of the core reset from the
spine, so their ``core_rst_n`` is synchronous to ``core_clk``. After the synchronizer at the west end, the copy has
one register at the west end and one at each column, so column c leaves reset c + 1 cycles after the west end.
Each partition registers the copy once more at its pin and takes it one stage ahead of its column (from the west
end in column 0), so it leaves reset in the same cycle as its column and its reset tree has a whole cycle. The line calendar counter of each column starts from that offset.
The core side of the register handshake sits at the east end and leaves reset one cycle after column 3, so no
config request reaches a partition that is still in reset. ``line_tx_start`` first rises 12 cycles after the west
end leaves reset. The clock gate wrapper opens while its domain's reset is asserted, so gated registers reset
too. The handshake's address and data registers have no reset, because they must hold still while the other side
samples them. Both clocks must run during either reset.

Power plan
==========

* M1 and M2 rails, M5 and M6 straps in each partition, and partition supply pins on M6. The M6 straps avoid the
  reserved tracks.
* The top adds M7, M8 and M9 and joins the partitions' M6 pins from M7. M8 and M9 are a mesh of 2.0 um straps,
  each rail on a 6 um pitch.
* The block is fed from a bump array over it, with each rail's bumps 50 um apart. Each bump feeds the M9 straps
  under its 16 um pad, and the sign-off configuration gives points along those straps as sources.
* We estimate about 235 mW at TT for the block. The SRAMs take 136 mW of it at 1.5 mW for each 256x34 and 2.5 mW
  for each 256x64, so each partition draws about 17 mW of SRAM and 11.5 mW of logic (estimates). Sign-off takes
  the SRAMs at these figures alone: the kit's views carry placeholder power of their own, which the sign-off
  configuration leaves out by reading copies of the views without it.
* Static IR drop is 3% per rail, shared as 1.0% for the partition and 2.0% for the top. The derivation is below.

Yield rules
===========

The rules are applied by script at every legalization and route.

* Padding is one placement site on each side of every register, clock gate and cell with five or more signal
  pins, and that site holds only filler.
* Clock nets above the last buffer level are routed on M5 and M6 in a partition and on M6 and M7 at the top.
* Every sixth M6 track over a partition and every fourth M7 track over the block stay empty. The partition
  abstract leaves those M6 tracks open.
* The project's audit reads the routed database and must show zero violations of each rule.

Vt is LVT throughout. SLVT is used only by timing repair and is counted by a project script against 25% of
cells.

Sizes and margins
=================

Cells and partition outline
---------------------------

We plan about 26,000 placed cells for each partition and 16,000 for the top, 224,000 in all, with 80 macros.
Synthesis counts them first, and the first placement gives the growth from scan, tree, repair and hold buffers.

``CLIENTS`` is 24. The first synthesis of the partition (flow/synth.tcl, ``CLIENTS`` = 32) gave 45,300 cells
against the planned 26,000, so we took 24, the lowest value that the requirements allow (24 to 32). Each client
costs about 150 registers of region settings, pointers, counts and status, so 24 clients hold about 3,600 of them
and 32 held about 4,800 (estimate from the RTL). The register map keeps 4 registers for each client, 96 in all.
The cell and area figures below are the planned ones; the section As built gives what was built.

Utilization is the area of all standard cells except fill and decap, taps included and padding not counted, over
the core area less the macro area. Halos, channels and blockages stay in the denominator. The project's
utilization script measures it on the routed partition. The command's ``utilisation_pct`` counts the macros and
reads higher.

* Macros: 8 x (8.93 x 42.0) + 2 x (16.72 x 42.0) = 3,000.5 + 1,404.5 = 4,405 um2.
* Cells: about 4,000 um2 after scan, tree and hold buffers (estimate, with about 8,700 registers as scan flops of
  0.36 um2 each, which give 3,170 um2).
* Core at 56%: 4,000 / 0.56 + 4,405 = 11,548 um2, so the first outline is 115 x 100 = 11,500 um2, which gives
  4,000 / (11,500 - 4,405) = 56.4%.
* Each 100 um2 of cell area moves the core by 100 / 0.56 = 179 um2, about 1.8 um of height.
* Padding: one site of 0.054 x 0.27 um on each side, 0.029 um2 for each padded cell. About 10,300 padded cells
  give 300 um2 (estimate).
* Placement density: (4,000 + 300) / 7,095 = 61% before halos and (4,000 + 300) / (7,095 - 800) = 68% with them.
  That is the first risk, and it is why the outline is set only once trial synthesis gives the cell area.

Block outline
-------------

* Width: 10.032 + 3 x 147.696 + 137.7 + 10 = 600.82 um, rounded up to the site grid: 600.858 um. The 10 um at the
  west end holds the line port registers and the clock entry, and the 10 um at the east end the register port.
* Height: 5.13 + 116.64 + 45.09 + 116.64 + 5.13 = 288.63 um.
* Area: 600.858 x 288.63 = 173,426 um2, 0.173 mm2. The first plan's 510 x 255 um rested on the 115 x 100 um
  partition.

Spine height
------------

The spine carries about 290 wires each way for the line lanes (264 data, 4 valid and slot tags), about 80 for the
config bus and about 100 for requests and timing, 290 x 2 + 80 + 100 = 760 horizontal wires. They run on M4
(pitch 48 nm) and M6 (pitch 64 nm), with every fourth M7 track reserved overhead. We allow half of the tracks for
these wires and leave the rest for the spine's own logic, vias and straps.

* Tracks needed: 2 x 760 = 1,520.
* Tracks per um of height: 1 / 0.048 + 1 / 0.064 = 36.5.
* Height: 1,520 / 36.5 = 41.7 um, rounded up to 45 um, which gives 938 + 703 = 1,641 tracks, 46% used.

Transmit FIFO depth and start thresholds
----------------------------------------

A sub-slot carries a group of 8 blocks in 8 consecutive periods (112 cycles) once in each multiframe of 54,600
cycles, so a client is read in bursts. The spreading rule of the interface specification keeps the count of a
client's sub-slots within one group of its share at every time position. A client then never has two bursts
close together, and its reads run ahead of an even line by at most one burst plus the gaps of the frame start
and overhead blocks. We call the spread between the most and the least that reads run ahead the swing S of that
client.

Inside a packet nothing is inserted, so the FIFO must hold at the start what reads can take beyond writes until
the terminate.

* Start threshold: T >= S + 2 + dL, where d is the shortfall of the client's rate below its sub-slots and L the
  longest packet in blocks. The 2 covers the whole-block steps of reads and writes.
* Highest fill while the client follows its rate: at most T + S + 2 + dL, because the fill at the start exceeds
  T by at most what was written since the last failed check.
* High mark: equal to the start threshold. Between packets the level may fall to empty without harm.

We computed S for calendars built to the spreading rule and ran a short model of the FIFO rules of the interface
specification over many multiframes and four phases. The model uses 1,500-byte packets (190 blocks) at 1% below
the sub-slot rate, as in finding DR-2 of the design review, and 9,600-byte packets (1,200 blocks) at 100 ppm
either way. Each figure is the worst of those cases, and all are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - client
     - S
     - T bound
     - T model
     - peak bound
     - peak model
   * - 1 sub-slot
     - 8.0
     - 12
     - 10
     - 24
     - 17
   * - 75 sub-slots
     - 8.2
     - 13
     - 10
     - 26
     - 17
   * - 240 sub-slots (in a mix)
     - 9.6
     - 14
     - 11
     - 28
     - 20
   * - 480 sub-slots, one in every time position
     - 4.0
     - 8
     - 6
     - 16
     - 9
   * - 2,400 sub-slots (the whole partition)
     - 16.0
     - 20
     - 9
     - 40
     - 25

24 equal clients hold 100 sub-slots each, which lies between the rows for 75 and 240 sub-slots. The model was
not run for that case.

The region must also hold the room margin of 8 and about 2 accepted words in flight. Two kinds of source give two
sizes.

* A source paced by the room bits, such as the switch core's packet queues, keeps the FIFO near size - 8. It
  needs only the margin, the client's reads during its refill latency and one block. With a refill latency of
  about 24 cycles (estimate), a client in one slot reads at most 2 blocks in that time, and a client with all
  five slots at one time position at most 10. A region of 16 blocks serves every client but the largest. With
  24 clients the 512 blocks give each client 21 blocks (504 in all), 5 more than it needs. The start threshold is
  then size - 8, the most that the room bit lets the source store, and short packets start as complete packets.
* A source at its own rate, which relies on idle insertion and deletion, needs the peak plus 10. That is 27 to 38
  blocks for a client of 1 to 240 sub-slots (model to bound), so 512 blocks hold between 13 and 19 such clients.

All 24 clients at once are therefore served when the sources follow the room bits, so the workload run must drive
its sources by them. Software may mix the two kinds as long as the regions add up to at most 512.

The receive queues need less. The decoder drains one word a cycle against a partition's 5 blocks in 14 cycles, so
a queue holds at most one burst while ``client_rx_ready`` is high. A region of 21 blocks lets a client of 100
sub-slots (800 blocks in 54,600 cycles, 0.0147 blocks a cycle) ride out about (21 - 8) / 0.0147 = 880 cycles of
``client_rx_ready`` low before it drops (estimate).

Deskew range
------------

The deskew holds five blocks for each slot, so the slots of a partition may be 4 blocks (56 cycles, 51 ns) apart.

* The receive positions of a partition's slots can lie anywhere in the 14-cycle period, so the same index of two
  slots arrives up to 13 cycles apart, within 1 block.
* The far end's transmit positions lie anywhere in its period too, which adds up to 1 block.
* The remaining 2 blocks (28 cycles, 25 ns) are left for differential delay between slots in the switch core.

The storage is 5 slots x 6 entries x 67 bits (payload, control bit, idle and start flags) = 2,010 registers, and
the sixth entry only covers the release latency, which is why the range stays at 4.

Reset minimum lengths
---------------------

The specification fixes each reset at 64 ``reg_clk`` cycles at least, 256 ns or 282 ``core_clk`` cycles. The
length must cover both synchronizers, the clock gates, the longest register access and the deepest pipeline of
the domains that the reset clears.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - step
     - ``core_rst_n``
     - ``reg_rst_n``
   * - synchronizer in its own domain, with one cycle for the asynchronous edge
     - 3 core
     - 3 reg
   * - synchronizer in the other domain
     - 3 reg
     - 3 core
   * - registered copy along the spine (west end, four columns, east end)
     - 6 core
     -
   * - clock gates open, one cycle for the gate's latch
     - 1 core
     - 1 core
   * - deepest pipeline to drain with its valid bits cleared (the return path and the encoder)
     - 16 core
     -
   * - register side answers an abandoned request
     - 8 reg
     -
   * - total, taken in series
     - 26 core + 11 reg = 68 ns
     - 3 reg + 4 core = 16 ns

The longest chain is the core reset, at 68 ns. 64 ``reg_clk`` cycles give 256 ns, almost four times that. A
register reset alone does not wait for a config access already in a partition, which that reset does not clear.
The core side's busy flag holds off the next request until that access has answered, at most 28 core cycles
after it was issued, and its answer is then dropped. No answer from before a reset can therefore be taken for the
answer to a later request, which was the failure of DR-4. The 64 cycles also equal the longest register access
that the port allows.

A reset shorter than the chain of its row could leave the other domain unaware of it. The register side would
then wait for an answer that the cleared core side never gives.

SRAM hold budget
----------------

Every input of a fakeram macro needs 50 ps of hold at every corner, and the uncertainty adds 8 ps, so a path into
a macro needs at least 58 ps. At the fast corner a flop's clock to output is about 26 to 34 ps, so a direct path
brings about 30 ps.

* With the macro clocked like the flops, each input lacks about 28 ps, two to three ``HB1xp67`` buffers of 10 to
  14 ps. A partition has 8 x 44 + 2 x 74 = 500 macro inputs, so buffers alone cost about 2,000 cells with the
  spread of placement, 150 um2 at 0.073 um2 each.
* With the macro clocked about 40 ps early at the fast corner (estimate), a direct path has 30 + 40 = 70 ps
  against 58. Buffers are then added only where placement puts a launching flop's clock late.
* The early clock costs the inputs 40 ps of setup, which leaves 909 - 40 - 50 - 27 = 792 ps for a flop-to-macro
  path of one short wire. The read data gains the same 40 ps. The macro's output changes about 200 ps after its
  clock, so its capturing flops keep their hold up to 180 ps of early clock.

The area budget keeps 150 um2 for hold buffers, which is the buffers-alone case, so the early clock is the main
fix and the budget is the margin. These figures rest on the typical-only SRAM view and are estimates.

Power and IR split
------------------

* SRAM power: 8 x (8 x 1.5 + 2 x 2.5) = 8 x 17 = 136 mW.
* Logic power: about 99 mW at TT, 8 x 11.5 mW for the partitions and 7 mW for the top (estimate).
* Power density: 235 mW / 0.130 mm2 = 1.8 W/mm2.
* Limit: 3% of the 0.7 V typical supply is 21 mV per rail. The drops of the two levels add, so the limit is
  shared.
* Top, 2.0% (14 mV): the top carries the whole block's current from the bumps through thin M9. With one source
  point for each bump, a recorded case at 1.6 W/mm2 read 2.7%. With points on the straps under each 16 um pad it
  read 1.3%, which scales to 1.3 x 1.8 / 1.6 = 1.5% here (estimate).
* Partition, 1.0% (7 mV): a partition draws about 29 mW (41 mA) from M6 pins spread over its area, and a
  partition's own drop read about 0.2% in a recorded case, so 1.0% leaves margin for the SRAM band, where the
  current is densest.

As built
========

The release run of 7d05752 built the partition P17 and the top T19 on this plan's outline (figures from their
sign-off runs S16 and S18, T19's record run and the project's scripts on the same databases; the run record
lists each run). T20, the top that now passes sign-off (S19) and flat timing, is T19 through the ECO rounds
of c684943, which add hold buffers behind the block's inputs: 36,072 cells and 4,552.3 um2 at its finishing stage
against T19's 35,979 and 4,543, with the same outline, pins, clock tree, IR drop and power.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - partition (P17)
     - top (T19)
   * - outline
     - 137.7 x 116.64 um
     - 600.858 x 288.63 um, eight partitions
   * - synthesized cells (``CLIENTS`` = 24)
     - 36,348
     - 24,693
   * - placed cells, cell area (sign-off's count)
     - 39,926, 6,212.9 um2
     - 29,966, 4,367.7 um2
   * - utilization (this plan's definition)
     - 56.02%
     - not a target at this level
   * - wire
     - 278,026 um on M2 to M6
     - 514,476 um on M2 to M7
   * - clock tree
     - trunk on M5 and M6, mean register arrival 248.2 ps at SS, clock slew 30.6 ps at TT, port skew 31.8 ps
     - symmetric tree of BUFx12f to the partition pins, tree builder's tree to the spine registers; the ECO puts
       a BUFx4 ahead of partition pins that routing left early (four on T19)
   * - power at TT (workload)
     - 25.2 mW, 17.0 mW of it in the SRAMs
     - 220.6 mW for the block, 201.8 mW of it in the eight partitions
   * - static IR drop (VDD)
     - 0.880%
     - 1.541%, bumps to the partition pins and spine cells
   * - SLVT share
     - 2.89%
     - 0.10%

The power grid is the one of the power plan above: M5 and M6 straps in the partition, M7 to M9 at the top with the
2.0 um M8 and M9 mesh. The partition clock pins leave the clock tree stage within about a picosecond; after
routing they spread over 32 ps (279.1 to 311.0 ps midway at SS on T19), and the top's ECO delays the early ones,
which brought them to 308.8 to 313.1 ps.

Risks
=====

* The line bus must reach all eight partitions through the spine and 10 um channels.
* The transmit return path crosses the spine twice and carries both the calendar read and the buffer read in 11
  of the 12 cycles.
* A partition is crowded by padded flops at 56%, ten macros and thinned M6, while the SLVT cap bites on the
  encoder and on the return path.
* Clients at their own rate need larger regions than 24 clients can share, as derived above.
