================================================================
Project checks of the yield rules, areas, clocks and flat timing
================================================================

These scripts cover what the sign-off command does not measure: the yield rules of the requirements, partition
utilization as the design plan defines it, the channels between the partition copies, the SLVT share, clock
insertion at every corner and mode, and timing of the whole block with the partitions flat. Each has a make
target in ``flow/checks.mk`` that fails when the check fails or cannot run, and that also runs the check on a bad
input kept in ``tests/cases/`` and fails unless the check reports it. ``make checks`` runs them all on the final
databases, and ``make signoff`` (``flow/signoff.mk``) runs them after both sign-off runs.

No routed database of either level existed when these scripts were written, so every figure below comes from
earlier stages and none of them is a sign-off figure.

Databases
=========

The other back-end runs were rewriting ``build/partition`` and ``build/top`` at the time, so each database was
copied to ``build/checks_inputs/`` first and read only from there. All come from the working tree on HEAD 37ce0cb
with uncommitted flow changes.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - name
     - copied from
     - stage
   * - partition tree
     - ``build/partition/cts.odb``, 04:57 UTC
     - scan, clock tree and repair; 42,270 cells, not routed
   * - partition tree, earlier
     - ``build/partition/cts.odb``, 03:28 UTC
     - the same stage from an earlier run, 45,289 cells; the first trials of utilization and the clock report
   * - top tree
     - ``build/top/cts.odb``, 05:26 UTC
     - placed, scan stitched, clock tree built and repaired, not routed; partitions as the abstract of the partition
       tree of 04:57
   * - top tree, unrepaired
     - ``build/top/cts_tree.odb``, 05:02 UTC
     - an intermediate save of the top's clock tree stage, before repair; partitions as the abstract of the placed
       partition
   * - top scan
     - ``build/top/scan.odb``, 04:20 UTC
     - placed, scan stitched, no clock tree

The abstracts in ``build/top/abstract`` were copied with each top database. The command lines below pass the
copies, for example ``CHECK_PARTITION_ODB=build/checks_inputs/partition/cts_0457.odb``; without them the targets read
``build/partition/final.odb`` and ``build/top/final.odb``.

Yield rule audit
================

``scripts/rule_audit.tcl`` (OpenROAD) reads a placed or routed database and counts violations of the three rules:

- Padding: in every row, a register, latch, clock gate (a cell with a clock pin) or cell with five or more signal
  pins must have at least one free site, or fill, between it and its neighbour on each side. A row end counts as
  free.
- Clock layers: the tree is followed from each clock port through buffers and inverters. A net whose loads are
  all tree cells lies above the last buffer level, and its wires must be on M5 and M6 in a partition, M6 and M7 at
  the top. Wire on another layer is allowed only within 1 um of one of the net's own pins, for the via stack.
- Reserved tracks: no signal wire or via and no supply strap may come within half a wire and one spacing of the
  centre of a reserved track: every sixth M6 track of the partition's grid from the first, every fourth M7 track
  of the top's grid, and at the top every sixth M6 track of each partition copy's own grid, mirrored with the
  bottom row.

The rules are written into the script and not read from the flow's settings. ``AUDIT_STAGE=placed`` judges the
wires that exist and says how many clock trunk nets had none; at the default stage ``routed`` an unrouted trunk
net, or a clock without a tree, is a violation.

Command: ``make rule-audit CHECK_STAGE=placed CHECK_PARTITION_ODB=... CHECK_TOP_ODB=...``

.. list-table::
   :header-rows: 1

   * - database
     - padded cells
     - padding
     - clock layers
     - reserved tracks
     - verdict
   * - partition tree
     - 13,814
     - 0
     - 69 trunk nets, no wires yet
     - 0 (299 M6 tracks)
     - PASS, placement only
   * - top tree
     - 9,806
     - 0
     - 125 trunk nets, no wires yet
     - 0 (2,305 M7 and 2,392 M6 tracks)
     - PASS, placement only
   * - top scan
     - 9,806
     - 0
     - no tree
     - 0
     - PASS, placement only

Bad input: ``tests/cases/rule_breaks.tcl`` moves a cell against a padded register, adds a signal wire on a
reserved track (M6 in the partition, M7 at the top) and an M3 wire on the ``core_clk`` port net. On the partition
tree and the top tree the audit reports one violation of each rule and fails, for example in the partition::

    VIOLATION padding: client_rx_control\[0\]_reg and _51448_ 0.000 um apart at y 93.690
    VIOLATION clock_layers: core_clk segment on M3 at (29.997 29.991) (30.015 50.009)
    VIOLATION reserved_tracks: rule_audit_intruder segment on the M6 track at 3.856 from 19.984 to 40.016
    RULE AUDIT FAIL: 3 violations

On the top scan database the M3 wire is no violation, since without a tree the port net drives registers directly
and is a leaf net. A separate trial put a wire on the M6 track next to a reserved one (not reported) and a V5 via
on a reserved track (reported), which tested the clearance and the via shapes. Appending the M3 wire to a net that
already has wires, as it will on a routed database, was tried on a wire the trial made.

Not yet tested: the audit has only seen wires that the bad input made. The 1 um allowance for pin access on
clock trunk nets is our estimate and needs checking against the first routed partition.

Utilization
===========

``scripts/utilization.tcl`` gives the standard-cell area without fill and decap, taps included and padding not
counted, over the core area less the macro area, as the design plan defines it. Halos, channels and blockages stay
in the denominator. The partition must reach the specification's 56%, which we read as a floor, since die cost
sets the figure. The top has no target and gets the figure only. The script also prints the density over the
rows, whose area leaves out the macros and their halos; that figure is not judged.

Command: ``make utilization CHECK_PARTITION_ODB=... CHECK_TOP_ODB=...``

.. list-table::
   :header-rows: 1

   * - database
     - cells (um2)
     - core less macros (um2)
     - utilization
     - verdict
   * - partition tree
     - 6,276.3
     - 10,636.9
     - 59.01%
     - PASS
   * - partition tree, earlier
     - 6,602.1
     - 10,636.9
     - 62.07%
     - PASS
   * - top tree
     - 4,380.0
     - 42,206.5
     - 10.38%
     - figure only

The partition figure equals the flow's own report of the same database (59.0%). Bad input:
``tests/cases/utilization_sparse.tcl`` removes the 8,097 scan registers, which gives 31.26% on the partition tree
and ``UTILIZATION FAIL: 31.26% is under the target of 56.0%``.

Channels
========

``scripts/channels.tcl`` reads the top, finds the eight partition copies in two rows of four, and checks that each
channel between neighbours is at most 10 um wide and that no standard cell (fill included) lies in a channel or
over a partition.

Command: ``make channels CHECK_TOP_ODB=...``

Result on the top tree, the unrepaired top tree and the top scan databases: six channels of 9.960 um, no cell in them, ``CHANNELS PASS``.

Bad input: ``tests/cases/channel_wide.tcl`` moves partition 2 four microns east and puts a buffer between
partitions 5 and 6::

    FAIL channel u_partition_1 to u_partition_2 is 13.960 um, wider than 10.0 um
    cell channel_intruder (BUFx2_ASAP7_75t_L) in channel u_partition_5 to u_partition_6
    CHANNELS FAIL: 2 findings

SLVT share
==========

``scripts/slvt_share.tcl`` counts SLVT cells over all cells with a function (fill, decap and taps left out) and
fails above 25%. Each level is held to the limit alone. A cell of neither LVT nor SLVT also fails the check.

Command: ``make slvt-share CHECK_PARTITION_ODB=... CHECK_TOP_ODB=...``

.. list-table::
   :header-rows: 1

   * - database
     - cells
     - SLVT
     - share
     - verdict
   * - partition tree
     - 39,595
     - 355
     - 0.90%
     - PASS
   * - top tree
     - 29,109
     - 52
     - 0.18%
     - PASS

Bad input: ``tests/cases/slvt_heavy.tcl`` swaps every third LVT cell for its SLVT twin: 13,435 of 39,595,
``SLVT SHARE FAIL: 33.93% is over the limit of 25.0%``.

Clock insertion and skew
========================

``scripts/clock_report.tcl`` runs one OpenROAD session for each corner (SS, TT, FF, with the Liberty files that the
flow's corner setup reads) and each mode (func, shift, with the level's SDC and propagated clocks). For each clock
it gives the late arrival of the rising edge at the port registers, at all registers and at the macro clock pins
(SRAMs in the partition, partition clock pins at the top): range, mean, spread, the earliest and latest pin as the
worst pair, and the pin farthest from the mean. Port registers are those that capture from or launch to a data
port; clocks, resets and ``scan_en`` are left out, and the scan ports count in shift mode only. The timer's own
``report_clock_skew`` then names the worst launch and capture pair on a timed path, for setup and hold.

The script fails when a clock has no tree (no buffer, or a net that drives more than 64 clock pins), when a
register is reached by no clock, or when a pin has no arrival. It judges no skew limit: port skew is the sign-off
command's check. Two workarounds are written in the script. The timer's fan-in search crashed (signal 11 in
``findFaninPins``), so the launching registers come from up to 50 timed paths an output. In shift mode the case
analysis on ``scan_en`` comes off, because the timer passes no clock edge through an ICG whose SE is held at 1,
which left 6,392 gated registers without a clock in the first trial.

Command: ``make clock-report CHECK_PARTITION_ODB=... CHECK_TOP_ODB=... CHECK_ABSTRACT_DIR=build/checks_inputs/top/abstract_0508``.
Without a SPEF the parasitics are estimated from placement, as here; ``make signoff`` passes the sign-off run's SPEF.

Partition tree, late arrivals in ps. Func and shift give the same tree; shift counts 430 port registers against
425, with the scan ports.

.. list-table::
   :header-rows: 1

   * - corner
     - port registers
     - all 8,097 registers
     - 10 SRAM clock pins
   * - SS
     - 281.9 to 316.5, mean 304.6
     - 260.4 to 354.6, mean 298.7
     - 233.8 to 306.0, mean 263.9
   * - TT
     - 213.6 to 245.9, mean 233.6
     - 195.7 to 278.0, mean 228.5
     - 174.9 to 242.6, mean 204.5
   * - FF
     - 175.8 to 206.8, mean 193.9
     - 159.8 to 237.5, mean 190.0
     - 142.1 to 208.5, mean 171.6

Worst pairs at SS in func mode:

- Port registers: ``rx_cal_wdata[56]_reg`` at 281.9 ps and ``client_rx_data[29]_reg`` at 316.5 ps.
- All registers: ``u_tx.u_buffer.g_client[13].write_pointer_row[1]_reg`` at 260.4 ps and
  ``u_rx.u_decoder.g_hold[1].entry[25]_reg`` at 354.6 ps.
- SRAMs: ``u_tx.u_calendar.u_sram.u_macro`` at 233.8 ps and ``u_rx.u_queue.u_bank1_low.u_macro`` at 306.0 ps.
- Setup skew on a path, 197.0 ps: ``u_rx.u_deskew.take_part[0]_reg`` (312.6 ps) to the clock gate
  ``u_rx.u_deskew.g_row[0].g_entry[1].u_gate.u_cell`` (142.6 ps).
- Hold skew on a path, -133.3 ps: ``u_tx.u_buffer.g_flag_group[31].group_flags[7]_reg`` (236.7 ps) to
  ``u_rx.u_decoder.g_hold[3].entry[54]_reg`` (347.1 ps); -91.5 ps at FF.

The SRAMs' mean is now 35 ps (SS) to 18 ps (FF) ahead of the registers' mean, as the design plan wants. The
earlier partition tree of 03:28 had it 10 to 14 ps behind, with ``u_tx.u_buffer.u_bank0_high`` 33 ps late and
a hold skew of -129.3 ps from ``u_tx.u_buffer.lookup_address[4]_reg`` to that SRAM.

Top tree, core_clk, late arrivals in ps. The reg_clk tree reaches its 92 registers at 96.6 to 101.7 ps at SS.

.. list-table::
   :header-rows: 1

   * - corner
     - 538 port registers
     - all 5,336 registers
     - 8 partition clock pins
   * - SS
     - 520.5 to 547.8, mean 535.4
     - 511.4 to 655.8, mean 531.8
     - 535.6 to 609.2, mean 550.2
   * - TT
     - 428.6 to 456.2, mean 443.2
     - 421.8 to 552.8, mean 440.4
     - 439.0 to 506.9, mean 453.4
   * - FF
     - 375.6 to 403.2, mean 390.1
     - 370.1 to 492.9, mean 387.8
     - 383.5 to 446.4, mean 397.4

Worst pairs at SS in func mode: port registers ``line_tx_data[90]$_DFF_P_`` (520.5 ps) and
``line_tx_data[40]$_DFF_P_`` (547.8 ps); all registers ``u_tx_scheduler.column[2].half_return_data[108]$_DFF_P_``
(511.4 ps) and ``u_register_port.bus_wdata[118]$_DFFE_PP_`` (655.8 ps); partition pins ``u_partition_1`` (535.6 ps)
and ``u_partition_3`` (609.2 ps). The timer's setup skew pair is ``u_tx_scheduler.column[3].u_column.config_write``
to ``...write_delay.delay_valid[2]`` (190.6 ps), the hold skew pair ``timing_frame[15]`` to ``column_wdata[127]``
(-254.6 ps).

The spine registers sit at about the partitions' pin arrival, so the partitions' own insertion (about 300 ps at
SS in the partition tree) comes on top of it, and a partition register is clocked about 300 ps after the spine
register that talks to it. The design plan wants every spine register balanced to the partition's insertion, one
target latency for the block. The flat timing below shows what this costs.

The unrepaired top tree of 05:02 passed the report too, with the spine at 8.8 ns and the partition pins spread
from 1.5 to 11.9 ns at SS. That intermediate database is kept here only because the first flat trial ran on it.

The top scan database fails, as it must: ``CLOCK REPORT FAIL: core_clk has no clock tree (0 buffers, 5344 clock
pins on one net)``.

Bad input: ``tests/cases/clock_unclocked.tcl`` takes three registers' clock pins off the tree; at FF in shift mode
the report names the three (``client_rx_control[0]_reg`` to ``[2]_reg``, "reached by none of core_clk") and fails.

Flat timing
===========

``scripts/flat_timing.tcl`` (``sta``, one session for each of SS and FF and each of func and shift) reads the
partition netlist and the top netlist, links ``fgmx_top`` with all eight copies as netlists, reads the partition
SPEF into each copy with ``read_spef -path`` and the top's own SPEF, then the top SDC of the mode. The SRAMs get the
10% derate of their typical-only view, as in the partition's constraints. It reports worst setup and hold slack,
the worst paths, and the ten worst setup and hold paths whose start and end lie on different levels (the top or a
partition copy), which have crossed a partition port. In shift mode the case analysis on ``scan_en`` comes off, as
in the clock report, so chain and functional paths are both timed at the shift clock. It fails when a
netlist or SPEF is missing, when a copy holds no cells, when a driver of a loaded net has no parasitics, when a load
is missing on the driver's own level, and on negative slack.

A net that crosses a partition port is cut there: each level's SPEF holds its own side, and the timer lists the
driver as partly annotated with the loads beyond the port. The wire inside the partition from its port to the
first cell is then missing from the driver's network on that side. These loads are counted and reported, not
failed.

The make target ``flat-timing`` reads the sign-off runs' ``layout/final.v`` and ``parasitics/CORNER.spef`` of
both levels. ``flat-timing-placed`` first writes a netlist and a SPEF of the placement estimate from each placed
database with ``scripts/placed_views.tcl``, then runs the same target on those.

Command for the trial: ``make flat-timing-placed THREADS=4
CHECK_PARTITION_ODB=build/checks_inputs/partition/cts_0457.odb CHECK_TOP_ODB=build/checks_inputs/top/cts_0526.odb
CHECK_LIB_DIR=build/checks_inputs/partition/lib``, which wrote the views from the partition tree and the top tree and
timed 360,000 instances in about 4 minutes of reading and 8 of timing a session. Every loaded net was annotated;
5,276 drivers stood alone on their nets, and 3,424 loads lay beyond a partition port. The parasitics are the
placement estimate, so these are trial figures and no sign-off result.

.. list-table::
   :header-rows: 1

   * - corner, mode
     - worst setup (ps)
     - worst hold (ps)
     - worst setup across a boundary (ps)
     - worst hold across a boundary (ps)
   * - SS, func
     - -83.3
     - -147.1
     - -24.8
     - -147.1
   * - SS, shift
     - +433.3
     - -147.1
     - +5,436.3
     - -147.1
   * - FF, func
     - +113.3
     - -145.0
     - +113.3
     - -145.0
   * - FF, shift
     - +589.7
     - -145.0
     - +5,592.1
     - -145.0

Every session fails on hold, and on setup at SS in func mode. The hold misses all run from a spine register into a
partition, for example at SS ``column_wdata[123]$_DFF_P_`` to ``u_partition_3/rx_cal_wdata[59]_reg`` (-147.1 ps)
and at FF ``rx_slot[11]$_DFF_P_`` to ``u_partition_3/u_rx.u_frame_lock.in_slot[2]_reg`` (-145.0 ps). They follow
from the clock report: the spine registers are clocked at the partitions' pin arrival, and the partition
registers about 300 ps later. The setup misses at SS are the line input registers of
``u_rx_distributor.input_data`` (-83.3 ps), whose 410 ps budget counts from the mean clock arrival; flat, that mean
takes in the 64,776 partition registers and lies about 300 ps after the spine's own registers. Across the
boundaries, the worst setup paths run from partition registers to the block's ``scan_out`` ports
(``u_partition_0/u_rx.calendar_data[22]_reg`` to ``scan_out[3]``, -24.8 ps at SS) and from ``client3_rx_ready``
to the clock gates of ``u_partition_3/u_rx.u_decoder`` (-14.9 ps). None of these appears in either level's own
timing, which takes each side of the boundary from the other's budget or timing view.

The first trial ran on the unrepaired top tree of 05:02. Its partition pins were clocked 1.5 to 11.9 ns after the
port, and flat timing gave -8,037.9 ps of setup and -8,199.6 ps of hold at SS. It also showed that listing the
paths through all 3,416 partition ports with ``-through`` did not finish in 15 minutes, so the script now takes
the worst path to every endpoint and keeps those whose start and end lie on different levels.

Bad inputs:

- ``tests/cases/flat_copy_unannotated.tcl`` leaves copy 5 without its SPEF:
  ``FLAT TIMING FAIL: 39175 drivers without parasitics and 0 loads missing, in u_partition_5``.
- A missing top SPEF: ``FLAT TIMING FAIL: no file build/checks/missing.spef``.

make signoff
============

``flow/signoff.mk`` builds the partition to ``final.gds`` (``make final-partition``), its abstract from the routed
``final.odb``, and the top to ``build/top/final.gds`` (``final-top``), then runs ``make -k`` over both whole sign-off
runs (``-j 8``, into ``build/signoff_partition`` and ``build/signoff_top``), every check above on the final
databases, and both scan shift simulations (``scan-sim-partition``, ``scan-sim-top``). With ``-k`` a failure does
not stop the rest, and the target still fails.

It was not run. ``make -n signoff`` lists the whole sequence through the top's final GDS, both sign-off runs, the
checks with the sign-off runs' SPEF and netlists, and both scan simulations. ``final-top`` and ``scan-sim-top`` are
the top flow's targets, which exist in the working tree but not yet at HEAD.

Routed partition (P7)
=====================

``make -k rule-audit-partition utilization-partition slvt-share-partition clock-report-partition THREADS=1
CHECK_PARTITION_SPEF='build/partition_signoff/parasitics/%.spef'`` on ``build/partition/final.odb`` of run P7 (RTL
2ad9e45, flow 0633ebf), with the parasitics that sign-off run S1 extracted from it. Each target's bad input failed
as it must.

- Rule audit: FAIL, 85 violations, all of the clock-layer rule. Padding (13,814 padded cells in 416 rows) and the
  299 reserved M6 tracks pass, and every clock trunk net has wires. Of the 69 clock nets above the last buffer
  level, five carry 59.2 um of wire on M3 and M4 away from their pins: ``delaynet_20_core_clk`` and
  ``delaynet_3_core_clk`` (the tree's delay chain near its root) and ``clknet_3_2_0_core_clk``,
  ``clknet_3_6_0_core_clk`` and ``clknet_3_7_0_core_clk``. The detailed router left their guides on M5 and M6
  for these stretches. The fix, routing those nets again held to M5 and M6, has not been written.
- Utilization: PASS, 59.30% (42,618 cells, 6,307.9 um2, over the core of 15,041.9 um2 less 4,405.0 um2 of
  macros); density over the rows 63.72%.
- SLVT share: PASS, 1.90% (758 of 39,943 cells that have Liberty).
- Clock report, extracted, every corner and mode (the modes agree):

  .. list-table::
     :header-rows: 1
     :widths: 10 30 30 30

     * - corner
       - all 8,097 registers: insertion, mean, spread (ps)
       - 425 port registers (func): insertion, mean, spread
       - 10 SRAM clock pins: insertion, mean
     * - SS
       - 235.5 to 323.3, 276.0, 87.8
       - 264.9 to 296.3, 283.1, 31.4
       - 206.3 to 243.8, 228.2
     * - TT
       - 174.2 to 237.5, 204.0, 63.2
       - 195.7 to 223.5, 210.8, 27.8
       - 152.0 to 179.4, 168.2
     * - FF
       - 139.8 to 190.4, 163.9, 50.6
       - 156.5 to 183.2, 170.5, 26.7
       - 121.1 to 143.4, 134.2

  The SRAM clock pins lead the mean register by 48 ps at SS, 36 at TT and 30 at FF. That lead and the data
  paths give each SRAM input the 50 ps of hold that the design plan asks for: hold passes at every corner in S1.

Top T6 at global route
======================

The flat timing of the block on T6's global-route database, with the routed partition's extracted SPEF in every
copy, is in ``top_backend.rst`` (T6): SS func setup -85.2 ps and hold -102.7 ps, FF func hold -97.6 ps, SS shift hold
-96.0 ps, FF shift hold -95.2 ps, the worst paths all from the ``client<N>_rx_ready`` inputs into the partitions. It ran the script directly, not through
``make flat-timing``, so the two bad inputs were not run again with it. The rule audit (placed stage), utilization,
SLVT share, channels and clock report of T6's global-route database are in ``top_backend.rst`` as well; each of
those targets ran with its bad input, which failed as required. The clock report shows the eight partition clock
pins 149 ps apart at SS.

Routed top T8
=============

``make -k rule-audit-top utilization-top slvt-share-top channels clock-report-top THREADS=2
CHECK_TOP_SPEF='build/top_signoff_S3/parasitics/%.spef'`` on T8's ``build/top/final.odb``, with S3's extracted
SPEF of each corner:

- rule audit FAIL: padding and reserved tracks pass, every clock trunk net is wired, and 68 markers put 30.7 um of
  trunk wire off M6 and M7 (short jogs on the layers below, on ``clknet_1_1_1_core_clk`` and three nets of the
  registers' tree among others). The target stopped at that failure, so its bad input was not run again on T8.
- utilization 10.45% (no target at the top); SLVT 0.20% (60 of 29,604 cells), PASS; channels PASS, six of 9.960
  um with no cell, and the bad input failed as required.
- clock report PASS at every corner and mode; func:

  .. code-block:: text

     SS core_clk all 5,336 registers 615.1 to 653.1 ps, mean 638.3 ps; partition clock pins 419.3 to 429.3 ps
     TT core_clk all registers mean 483.0 ps; partition clock pins 319.8 to 335.0 ps (spread 15.1 ps)
     FF core_clk all registers mean 394.0 ps; partition clock pins 261.4 to 279.0 ps (spread 17.6 ps)
     reg_clk 92 registers 77.1 to 80.9 ps at SS

The partition pins, 149 ps apart in T6, are 10 ps apart at SS. At FF the spine's registers lead the partitions'
registers: 394.0 ps against about 270.7 + 142.2 = 412.9 ps, which is why the FF hold misses sit at partition
inputs.

Flat timing of T8, ``scripts/flat_timing.tcl`` run directly in sta (two threads each, 640 s at SS), func only:
the top's netlist and extracted SPEF of each corner from S3 (``layout/final.v``, ``parasitics/CORNER.spef``), the
partition's netlist from S2 and its finishing stage's extracted SPEF (``build/partition/final.spef``, the same
rules serve both corners) in every copy:

.. code-block:: text

   SS func: FLAT TIMING FAIL: setup -17.2 ps, hold 8.5 ps
     worst setup across partition boundaries (18,332 endpoints):
       -17.2 ps  client3_rx_ready -> u_partition_3/u_rx.u_decoder.g_hold[3].u_gate.u_cell/ENA
   FF func: worst setup +218.5 ps, hold -7.5 ps (total -22.8 ps)
       -7.5 ps  client4_rx_ready -> u_partition_4/client_rx_valid_reg/D

Every failing path starts at a ``client<N>_rx_ready`` input. The setup misses end at the decoder's clock gate
enables, whose clock pins run about 100 ps ahead of the partition's registers, which the partition's view
cannot show at its pin. Shift mode, the same way (341 s and 360 s to read the inputs):

.. code-block:: text

   SS shift: FLAT TIMING FAIL: setup 343.5 ps, hold -31.7 ps (total -48.1 ps)
       worst hold: rx_data[471]$_DFF_P_/SI -31.7 ps, rx_data[202]$_DFF_P_/SI -16.4 ps (spine registers)
       worst hold across partition boundaries +22.0 ps
   FF shift: FLAT TIMING FAIL: setup 593.3 ps, hold -16.2 ps (total -22.0 ps)
       worst hold: rx_data[471]$_DFF_P_/SI -16.2 ps; across partition boundaries +1.5 ps

The shift-mode misses are the spine's own chain, as in S3 (``scan_in[33]`` into ``rx_data[471]``); no path
across a partition boundary fails in shift mode.

Open items
==========

- The rule audit fails on the routed partition's clock layers (above). No check has run on a routed top.
- The 56% utilization is judged as a floor. If the specification means the routed figure should be close to 56%,
  the partition's 62.07% after the clock tree says the outline is tighter than planned.
- The flat timing trial rests on placement estimates at both levels. Its hold misses of about 147 ps across every
  spine-to-partition path are real in kind: the top's tree must balance the spine registers to the partitions'
  insertion, as the design plan says, before routing.
- Flat, the mean clock arrival that the port budgets count from includes the partition registers, so the block's
  line input registers see less time than in the top's own timing. Which reading the specification means is open.
- A net cut at a partition port misses the wire from the port to its first cell on the far side. The sign-off
  runs' SPEF will show how much that is.
- At the top, the clock report's group of partition clock pins gives their arrival at the pin only; the
  partitions' own insertion comes from their timing view, and one target latency for the block is judged only by
  the flat timing.
