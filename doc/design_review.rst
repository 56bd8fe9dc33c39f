=============
Design review
=============

The design plan was reviewed against the requirements before design work began, independently of its writing,
by working concrete cases through it. Each finding below gives the failing case, its severity, the fix now
in the plan and the interface specification, and the bench run, assertion, sign-off run or script that must
cover it. No requirement was eased.

A second review of the plan's transmit and receive rules found four more cases, DR-12 to DR-15. Each was upheld
and fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - DR-1
     - With fixed 16-block regions and frame s / 24, a client with sub-slots 0 to 2 of slot 0 is read 24 blocks in
       336 cycles, and 8 blocks have no room. A client with all 2,400 sub-slots still peaks at 18 blocks.
     - high
     - Sub-slot s is group s / 20 of frame s mod 20, software spreads each client's sub-slots, and base and size
       of every region are registers.
     - ``test=workload`` (24 clients, every sub-slot), ``test=multislot`` (one client on every sub-slot), no loss
   * - DR-2
     - One client on all 480 sub-slots of a slot sends 1,500-byte packets at 4.9 against 4.95 Gb/s. Reads find the
       FIFO empty 41 times in 3,840 and put idles inside packets.
     - high
     - Idles are inserted only between packets, a packet starts at a per-client threshold, and a FIFO that runs
       dry inside a packet sends an error block and counts it.
     - ``test=long_packets`` (no packet split), ``test=underrun`` (error block and counter)
   * - DR-3
     - Client 7 owns sub-slot 0 of slots 0 and 1. If the two ends order those slots differently, every pair of
       its blocks is swapped.
     - high
     - Blocks go by index, then slot. Transmit positions must follow rising slot number or raise a sticky error,
       and the deskew releases each index in slot order.
     - ``test=multislot`` (receive map order differs), ``test=map_errors`` (transmit map breaks the rule)
   * - DR-4
     - With the core reset held, a register write gets no answer and is carried out after the reset. A register
       reset during a slow partition read shifts every later answer by one access.
     - high
     - Each reset is synchronized into both domains and clears both sides of the handshake. The register side
       answers with an error while the core is in reset. The reset length is derived.
     - ``test=reset_core``, ``test=reset_reg``, ``test=reset_both`` (mid-traffic, each cycle of a transfer, at
       the minimum length, access in the first cycle after)
   * - DR-5
     - A core reset in mid-traffic leaves FIFO pointers behind clock gates at their old values, so stale blocks
       leave after reset and a gated setting keeps a slot enabled.
     - high
     - The clock gate wrapper opens while its domain is in reset.
     - ``test=reset_core`` (no stale block or setting), the four-state simulation after reset
   * - DR-6
     - With ``client_rx_ready`` low for 300 cycles, 107 blocks queue in one bank. Draining them with read priority
       holds off about 38 line writes, more than a short queue holds.
     - high
     - In the receive queue the demultiplexer's write always takes its bank and the decoder's read waits.
     - ``test=backpressure`` (full-rate line, long backpressure, no uncounted loss)
   * - DR-7
     - A block written into an empty FIFO meets a read and is held. If the write pointer already counts it, a
       request one cycle later reads the stale word at its address.
     - medium
     - Fill levels and empty tests count only writes that have reached the macro.
     - ``test=peak`` (five slots in consecutive cycles, write into an empty FIFO)
   * - DR-8
     - With one source point for each bump and bumps 50 um apart, a recorded case at 1.6 W/mm2 read 2.7%
       against the top's 2.0% share. The block runs at about 1.8 W/mm2.
     - medium
     - Each bump feeds the M9 straps under its 16 um pad, given as sources, which read 1.3% in that case.
     - the top's sign-off run (ir), the partition's sign-off run (ir) at 1.0%
   * - DR-9
     - Only spine registers facing a partition were balanced to its 350 ps insertion at SS. The line port
       registers sat about 250 ps from the mean arrival, against 30 ps allowed.
     - medium
     - Every ``core_clk`` register of the spine is balanced to one target latency.
     - the top's sign-off run (clocks), ``scripts/clock_report.tcl``
   * - DR-10
     - The first outline of 120 x 105 um gives 4,000 / (12,600 - 4,405) = 48.8%, under 56%, and left out hold
       buffers and padding.
     - medium
     - Utilization is defined with halos in the denominator, the outline is about 115 x 100 um, hold buffers and
       padding are in the density budget, and ``CLIENTS`` is set against placed cells.
     - ``scripts/utilization.tcl`` on the routed partition, the cell count at first placement
   * - DR-11
     - With the map at the west end, 460 um from column 3, the request took 12 cycles from the map and left no
       spare cycle.
     - medium
     - Each column keeps its own calendar counter and map entries and issues requests where it stands, which
       gives 11 cycles.
     - the placed timing of the return path
   * - DR-12
     - A client with one sub-slot fills its FIFO while the source keeps sending. The FIFO then overwrites data,
       or a shared holding queue stalls every client of the partition.
     - high
     - A registered room bit per client on the client port (``client<N>_tx_room``), computed from accepted words
       with a margin of 8 for its latency. The source sends only for clients with room. A word for a full FIFO is
       dropped and counted and never overwrites unread data.
     - ``test=underrun`` (overflow part), ``test=workload``
   * - DR-13
     - A short last packet stays in the FIFO for good when the threshold is above its length and no more traffic
       comes.
     - high
     - A packet also starts when a complete packet is stored, from a per-client count of stored blocks that end a
       packet.
     - ``test=long_packets``
   * - DR-14
     - The same client in consecutive requests needs the type of a block whose data the macro has not yet
       returned to make its idle and threshold decision.
     - high
     - A flag for every stored block, set when its client is out of a packet after it, is kept in registers and
       read with the FIFO pointer.
     - ``test=peak``
   * - DR-15
     - A receive queue overflow drops blocks from the middle of a packet and delivers the rest as a good packet.
     - high
     - After a dropped non-idle block, an error block is written for that client once there is room, and its
       blocks are discarded until its next start block.
     - ``test=backpressure``

Checked and found sound in the first review: the line calendar rates, frame and multiframe counts, calendar
packing, single-port use of at most 10 of 14 bank cycles, the peak rate of one block a cycle through every
memory, the partition stages of the return path with a 240 ps SRAM read, spine capacity of 760 wires against
about 1,640 M4 and M6 tracks, pin pitches on the west and client edges, macro pin access with face-to-face pairs,
and scan shift with one clock for each chain.
