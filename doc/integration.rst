=================================
Meadowland-FGMX integration notes
=================================

FGMX is a hard block on ASAP7 at 1.1 GHz: eight copies of the partition ``fgmx_partition`` in two rows of four,
with the spine logic of ``fgmx_top`` between the rows. The switch carries four such blocks. These notes give what
chip integration needs to place the block and hook it up. What is seen at the ports is specified in the
interface specification, and the reasons for the floorplan and clocking are in the design plan.

Figures below name the run that measured them: P17 for the partition, and T19 or T20 for the top, the levels of
the release run of 7d05752 on the frozen outline and the current RTL, with some figures still from earlier builds
where these have not been measured. T20 is T19's routed database through the top's ECO rounds of c684943, which
add hold buffers behind the inputs (36,072 cells against 35,979); its outline, pins, clock tree and insertion
delays are T19's. P17 passes the partition's whole sign-off run S16, and T20 passes S19 (T19 passed S18) on the
timing views of P17's final database, so its figures at the partition pins rest on those views. The sign-off state of the block is given in the README.

Outline
=======

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * -
     - frozen outline
     - current build
   * - block
     - 600.858 x 288.63 um
     - 600.858 x 288.63 um (T19)
   * - partition
     - 137.7 x 116.64 um
     - 137.7 x 116.64 um (P17)
   * - plain channels between partitions
     - six of 9.996 um
     - six of 9.996 um with no cells in them (T19)
   * - routing layers
     - block M1 to M7, partition M1 to M6
     - the same
   * - supply layers
     - block pins on M9, partition pins on M6
     - the same

Partitions 0 to 3 form the north row in R0 and partitions 4 to 7 the south row in MX, so every partition has its
spine edge toward the spine. In T19 the rows start 10.032 um from the west edge, the north row's lower edge is at
y 166.912 um and the south row's upper edge at y 121.824 um, so the spine is 45.088 um tall. The outline and the
partition origins are fixed at RTL freeze.

Pins
====

Pins lie on the block edge, wholly inside the outline. No two signal pins of one edge are nearer than two
routing tracks, 0.096 um on M4 and on M5, except at ``core_clk`` and ``core_rst_n``. In T19 each of these two pins
has a line data pin one M4 track away, 0.048 um from centre to centre, above and below it (``line_tx_data[127]``
and ``line_rx_data[213]`` at ``core_clk``, ``line_rx_data[43]`` and ``line_rx_data[34]`` at ``core_rst_n``).

.. list-table::
   :header-rows: 1
   :widths: 24 9 8 10 49

   * - ports
     - edge
     - layer
     - pins
     - position (T19, pin centres from the block origin)
   * - ``line_rx_*``
     - west
     - M4
     - 269
     - within the middle 100 um of the edge, y 117.900 to 169.452 um
   * - ``line_tx_*``
     - west
     - M4
     - 269
     - interleaved with ``line_rx_*``, y 117.996 to 169.356 um
   * - ``core_clk``
     - west
     - M4
     - 1
     - on the spine's centre line, y 144.348 um
   * - ``core_rst_n``
     - west
     - M4
     - 1
     - 40 tracks above ``core_clk``, y 146.268 um
   * - ``client<N>_tx_*``, ``client<N>_rx_*``, N = 0 to 3
     - north
     - M5
     - 103 and 79 each
     - straight across from the pin of partition N that the net reaches. For N = 0 the transmit pins lie at x
       18.540 to 68.748 um and the receive pins at x 124.716 to 146.604 um, and each next N is 147.696 um further
       east.
   * - ``client<N>_tx_*``, ``client<N>_rx_*``, N = 4 to 7
     - south
     - M5
     - 103 and 79 each
     - as on the north edge, partition N below partition N - 4
   * - ``reg_*``
     - east
     - M4
     - 86
     - beside the spine, y 129.036 to 147.660 um, with ``reg_clk`` at y 129.324 um
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - east
     - M4
     - 71
     - beside the spine, y 121.836 to 166.860 um

The client pins are 0.024 x 0.144 um, the clock and reset pins 0.144 x 0.024 um and the other M4 pins 0.084 x
0.024 um. Each client bus has 103 transmit pins (``valid``, ``ready``, ``data[63:0]``, ``control[7:0]``,
``id[4:0]`` and ``room[23:0]``) and 79 receive pins.

The partition's pins are all on M5. Its client buses are on the north edge, transmit over the west half and
receive over the east half. Its spine edge carries ``core_clk`` at its centre, the transmit requests, timing and
blocks from 17% to 39% of its width, configuration, reset and scan from 39% to 61%, and the received blocks from
61% to 83%. Chip integration does not reach these pins, since the spine connects them.

Routing reserved for the chip
=============================

The block keeps these tracks free of its own wires, with a wire's spacing on each side. The chip may route on them.

.. list-table::
   :header-rows: 1
   :widths: 14 14 38 34

   * - layer
     - over
     - tracks
     - count
   * - M7 (vertical)
     - the block
     - every fourth track, x = 0.016 + 0.256 k um from the block origin
     - 2,347 over the block (T19)
   * - M6 (horizontal)
     - each partition
     - every sixth track, y = 0.016 + 0.384 k um from the partition's origin in its own frame, so mirrored with
       the south row
     - 304 a partition (P17)

The partition abstract obstructs M1 to M5 over the whole partition and M6 everywhere but on the reserved tracks.
The rule audit checks both rules on the routed databases of both levels. They pass in P17 and in T19's final
database, where the audit fails on the clock layers only (below). M8 and M9 over the block carry only the block's
power grid.

Power
=====

The supplies are ``VDD`` and ``VSS``. The block's supply pins are its M9 straps, 2.0 um wide with each rail on
a 6 um pitch, so a 16 um bump pad always covers at least two straps of its rail. M8 has the same mesh. The top's
M7 straps join the partitions' M6 straps, which are the partitions' own supply pins.

The block is fed from a bump array over it. Each rail has a bump every 50 um in both directions, centred on the
block, and the VSS array sits half a pitch off the VDD array in both directions. A pad must lie wholly on the
block. The rule gives 72 VDD and 55 VSS bumps on the frozen outline. The first VDD bump is at (25.429, 19.315) um
and the first VSS bump at (50.429, 44.315) um. Each bump feeds every M9 strap of its rail under its pad at four
points 4 um apart, and these points are the sources of the static IR analysis. On T11's grid every pad covers three
straps of its rail, so the sign-off configuration holds 864 VDD and 660 VSS points, twelve for each bump.

The specification's 3% of static drop per rail is shared between the levels, whose drops add. Drop ahead of the
bumps is not in these figures.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - level
     - share
     - measured
   * - partition
     - 1.0%
     - VDD 0.880%, VSS 0.679% (P17's sign-off run S16, estimate)
   * - top, bumps to the partition pins and spine cells
     - 2.0%
     - VDD 1.541%, VSS 1.525% (T20's sign-off run S19, with the partitions' power from S16; the same in S18 on T19)
   * - block
     - 3.0%
     - not measured

The design plan estimates 235 mW for the block at TT, 136 mW of it in the SRAMs. In its workload at TT, P17's
sign-off run S16 gives 25.2 mW for one partition, 17.0 mW of it in the ten SRAMs, and T20's sign-off run S19
gives 220.6 mW for the block (as the record run of T19 did), 201.8 mW of it in the eight partitions at S16's figure (estimates). Sign-off counts the SRAMs
at the specification's 1.5 mW for each 256x34 and 2.5 mW for each 256x64 only. The kit's SRAM views carry
placeholder power of their own, so the partition's sign-off configuration reads copies of them without it.

Clocks
======

``core_clk`` is 1.1 GHz and ``reg_clk`` 250 MHz, asynchronous to each other. In shift mode the tester drives both
clock ports at 100 MHz with ``scan_en`` high. Both clocks must run whenever either reset is asserted. Every
``core_clk`` register of the spine is balanced to a partition clock pin's arrival plus the partition's mean
register latency, so the block has one target latency. The port budgets count from the mean clock arrival at the
block's registers. A chip register that talks to the block therefore gets the budget below only when its own clock
arrives together with the block's registers, that is one insertion delay after the clock reaches the block's pin.

The partition clock pins hang on a symmetric tree of their own along the spine channel, and the spine registers
on the tree builder's tree behind ``core_clk_regs`` (design plan, Clocking). The figures below are those of the
release run of 7d05752 (T19 on P17, ``runs/closure.rst``, eighth round), from the project's clock report on the
final databases with the parasitics of their sign-off runs (S16 for the partition; for the top, the record run of
T19, whose extraction is the sign-off run's).

Insertion delays from the clock pin, in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - path
     - SS
     - FF
   * - ``core_clk`` pin to the spine registers, mean (range)
     - 584.3 (561.2 to 598.5) (T19)
     - 367.5 (351.6 to 379.3) (T19)
   * - ``core_clk`` pin to the line port registers, mean (range)
     - 591.7 (583.6 to 597.0) (T19)
     - 372.2 (366.2 to 376.0) (T19)
   * - ``core_clk`` pin to the partition clock pins
     - 328.2 to 332.6 (T19)
     - 204.2 to 214.1 (T19)
   * - partition clock pin to its registers, mean (range)
     - 269.7 (240.9 to 303.5) (P17)
     - 160.9 (142.0 to 179.8) (P17)
   * - ``reg_clk`` pin to its 92 registers
     - 79.3 to 85.3 (T19)
     - 45.9 to 51.9 (T19)

All figures are late arrivals of the rising edge in functional mode. The symmetric tree leaves the partition pins
within about a picosecond at the clock tree stage; routing spread them over 32 ps on T19 (279.1 to 311.0 ps
midway at SS, in the ECO's own timing), and the top's ECO put a BUFx4 ahead of partitions 2, 3, 6 and 7, which
left them 4.4 ps apart at SS in the report above.

Port budgets
============

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF. Budgets count from the mean clock
arrival at the block's registers. The minimum delay is 0 throughout.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 30

   * - ports
     - clock
     - input and output delay
     - mode
   * - ``line_rx_*``, ``line_tx_*``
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
   * - ``scan_out[33:0]``
     - ``core_clk``
     - 100 ps
     - functional
   * - ``scan_out[34]``
     - ``reg_clk``
     - 100 ps
     - functional
   * - ``scan_in``, ``scan_en``
     - none
     - held at 0
     - functional
   * - ``core_rst_n``, ``reg_rst_n``
     - own clock
     - 0, at most 909 ps of wire
     - both
   * - line, client, register and scan data ports, with chains 0 to 33 on ``core_clk`` and 34 on ``reg_clk``
     - its clock
     - 4.0 ns
     - shift

In functional mode the chip must hold ``scan_en`` and every ``scan_in`` low. The scan outputs carry no data then,
and their 100 ps is a nominal budget, so that no output is left unconstrained.

Flat timing takes the budgets' reference register among all registers of the block, most of them in the
partitions, and the top's own timing among the spine's; at FF the flat reference arrived 5.2 ps earlier on T19,
where flat timing read a hold miss of 1.3 ps at four ``line_rx_data`` inputs. The top's ECO rounds repair hold at
the spine registers behind the inputs with 8 ps more margin since c684943, and flat timing of T20 with P17 in its
eight copies passes at SS and FF in both modes (worst hold +2.6 ps at FF, inside the partitions). The budgets
above hold at T20's inputs as they stand.

Timing exceptions
=================

There is no multicycle path and no false path for setup.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - exception
     - mode
     - reason
   * - ``scan_en`` and ``scan_in`` at 0 (case analysis)
     - functional
     - The chip holds the scan inputs low in functional mode, so flops capture through D and clock gates follow
       their enables.
   * - ``scan_en`` at 1 (case analysis), both levels
     - shift
     - Every flop takes its chain input and every clock gate is open for the whole shift.
   * - ``set_max_delay 909 -ignore_clock_latency`` from both resets
     - both
     - The resets are asynchronous and reach only the first stage of a two-stage synchronizer in each domain. One
       core cycle bounds the wire from the pin to either end of the spine.
   * - no hold check from both resets
     - both
     - The asserted reset is held for many cycles of both clocks, so it has no edge to hold against.
   * - ``set_max_delay 909 -ignore_clock_latency`` between ``core_clk`` and ``reg_clk``, both ways
     - both
     - Every crossing is a two-stage synchronizer or a register held still until the other side has synchronized
       its strobe, at least one destination cycle. One core cycle of wire keeps the held data ahead of its strobe.
   * - no hold check between ``core_clk`` and ``reg_clk``
     - both
     - The clocks share no edge, and the synchronizer or the held register covers the crossing.
   * - SRAM cell delays derated by 0.90 early and 1.10 late, partition
     - both
     - The SRAM models have a typical view only, so their own delays carry 10% at every corner.

The sign-off configuration declares every crossing with its scheme, and the equivalence check takes the scan ports
as inserted in layout:

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - declaration
     - mode
     - reason
   * - ``core_rst_n`` and ``reg_rst_n``, reset crossings
     - functional
     - Each reset pin reaches only the first stage of a two-stage synchronizer in each clock domain. Shift mode
       only moves the scan chains and has no crossing to judge.
   * - request and acknowledge levels and core ready of the register port, synchronized
     - both
     - Request and acknowledge are handshake levels and core ready is a status level, and each passes a two-stage
       synchronizer.
   * - held request (write, address, data) and answer (data, error) of the register port, qualified
     - both
     - The held request is loaded as the request level rises and is read on ``core_clk`` only while the
       synchronized request is high. The answer is loaded as the acknowledge level rises and is read on
       ``reg_clk`` only when the synchronized acknowledge ends a waiting access.
   * - ``scan_in*`` and ``scan_out*`` added at layout and not compared, with ``scan_en`` held at 0, both levels
     - functional, equivalence only
     - The scan chains are stitched after placement, and the RTL ties ``scan_out`` low.

Resets
======

``core_rst_n`` and ``reg_rst_n`` are asynchronous and active low, and each is synchronized in both clock domains
inside the block. Each must be held low for at least 64 ``reg_clk`` cycles (256 ns, 282 ``core_clk`` cycles) with
both clocks running, alone or together, and they may be asserted and released in any order. ``reg_rst_n`` alone
keeps the configuration and the traffic. ``core_rst_n`` clears the datapath and every register and keeps the SRAM
contents. While it is asserted, ``client*_tx_ready``, ``client*_tx_room``, ``client*_rx_valid``, ``line_tx_valid``
and ``line_tx_start`` are 0 and register requests are answered with ``reg_error``. After it, every slot stays
disabled until software configures the block again. The interface specification gives the port behaviour at each
edge of a reset (section Resets).

The core reset leaves the block in steps along the spine. After its synchronizer at the west end, the registered
copy passes one register at the west end and one at each column, so column c leaves reset c + 1 cycles after the
west end. Each partition takes its copy one stage ahead of its column and registers it once more at its pin, so it
leaves reset in the same cycle as its column. The core side of the register handshake sits at the east end and
leaves reset one cycle after column 3, so no configuration request reaches a partition that is still in reset.
``line_tx_start`` first rises 12 cycles after the west end leaves reset. A register reset alone does not wait for
a configuration access already in a partition. The core side holds off the next request until that access has
answered, at most 28 core cycles after it was issued, and drops its answer.

Scan
====

The block has 35 chains with one ``scan_en``, shifted at 100 MHz. Each chain holds flops of one clock only, and
every register is a scan register. Each scan flop has only an inverting output, so a chain inverts its data when
its length is odd.

.. list-table::
   :header-rows: 1
   :widths: 20 14 36 30

   * - chains
     - clock
     - contents
     - length in flops
   * - 4p to 4p+3
     - ``core_clk``
     - chains 0 to 3 of partition p, p = 0 to 7, through port buffers only
     - 2,024, 2,025, 2,024 and 2,025 (P17)
   * - 32, 33
     - ``core_clk``
     - the spine's flops north and south of its median height
     - 2,676 and 2,674 (T19)
   * - 34
     - ``reg_clk``
     - the register port
     - 92 (T19)

A load of the longest chain takes 2,676 cycles, 26.76 us at 100 MHz. Chains 4p + 1 and 4p + 3 have an odd length
and invert their data; chains 32, 33 and 34 have an even length and do not.

Estimates
=========

The fakeram SRAM models have a typical view only, which serves every corner under a 10% derate, and no layout.
These figures therefore rest on them and are estimates:

* every setup and hold figure on a path through an SRAM, in the layouts and in the partition's timing views;
* the hold needed at the SRAM inputs, which the typical model sets;
* power and IR drop, which take the specification's 1.5 mW for each 256x34 macro and 2.5 mW for each 256x64 and
  no power of the SRAM views;
* DRC and LVS inside the macro outlines, which are empty cells in both GDS files.

The top's figures at the partition pins (clock arrival at the partition clock pins, and slack on paths into and
out of the partitions) rest on the partition's timing views and are estimates as well. Each input's setup and
hold check in a view is a table over the input's own transition, measured with the SDC's derates and the top's
clock pin slew (49.24 ps SS, 33.76 ps TT, 25.88 ps FF, from T12). Each output has one clock-to-output arc, taken
from the partition's late arrivals, which the top derates by 0.95 for hold: on T13, flat timing found the path
from ``u_partition_4/line_tx_data[5]`` 31 ps shorter at SS than the view (304.4 against 335.3 ps). Hold on such paths is therefore
judged by flat timing of the whole block (``make flat-timing``), and the top's ECO rounds time these arcs at 0.86
for early paths when they repair hold. Sign-off with the views does not see this difference.

Hand-off views
==============

``make handoff`` packs the final databases of both levels into ``build/handoff``. It builds no stage of the flow.
Other databases are named with ``HANDOFF_PARTITION_DIR`` and ``HANDOFF_TOP_DIR``, and the folder with
``HANDOFF_DIR``. It fails when a view is missing or empty, and lists every file with its sha256, which
``SHA256SUMS`` keeps.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - contents
   * - ``fgmx_partition.lef``
     - partition abstract with the reserved M6 tracks open
   * - ``fgmx_partition_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - partition timing views, each written with only its own corner loaded and from the functional SDC without
       its driving cell, with input checks as derated tables over input slew
   * - ``fgmx_partition.gds``, ``fgmx_top.gds``
     - the partition, and the block with the partition in its eight copies
   * - ``fgmx_partition.v``, ``fgmx_top.v``
     - final netlists with scan and clock tree
   * - ``fgmx_partition_synth.v``, ``fgmx_top_synth.v``
     - synthesized netlists
   * - ``*_SS.spef``, ``*_TT.spef``, ``*_FF.spef``
     - parasitics of each level. The kit has one set of extraction rules, so the three files of a level hold the
       same extraction.
   * - ``*_func.sdc``, ``*_shift.sdc``
     - constraints of each level and mode as signed off
   * - ``*_rule_audit.rpt``
     - the yield rule audit of each routed database
   * - ``README``
     - the sources of the views, these notes in short, and the audit verdicts

The SDC files take their port budgets from the sign-off command's ``at_mean_arrival``, which they source from
``/opt/signoff/sdc.tcl``. It gives each budget a reference pin at the register nearest the mean clock arrival,
and needs the final netlist with its SPEF read before the SDC and ``clock_tree_built`` set. There is no abstract
or timing view of the whole block.

The rule audit fails at both levels on the clock layers. Clock nets above the last buffer level leave their two
layers for short jogs on the layers below: 22 markers and 5.3 um of wire in P17 (31 and 6.1 um in P13, 43 and
10.1 um in P11, 71 and 67.1 um in P9, before the trunk rule at global route), 46 markers and 30.0 um in T19's final
database (90 and 44.2 um in T17's, 35 and 22.7 um in T15's, 123 and 39.0 um in T11). Padding and reserved tracks
pass. The hand-off carries the reports as they stand, and its README repeats the verdicts.
