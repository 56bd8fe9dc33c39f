==============================================
Closure at the frozen outline: P8, E3 and T10
==============================================

These runs move both levels to the outline fixed at RTL freeze (partition 137.7 x 116.64 um, block 600.858 x
288.63 um with six plain channels of 9.996 um) and take up the sign-off misses of P7, S2, T9 and S3 class by class.
Every run is at eight threads. Slack is at SS with 5% OCV and the specification's uncertainty; hold at SS and FF.

Partition P8
============

P8 is the partition from synthesis on the flow of 1748975 (RTL 75b437f for the partition). Against P7 it carries
the outline, the reset register at the pin, the decoder's holding-entry gates off ``client_rx_ready``, leaf
clusters of at most 25 um, slew and capacitance margins in the repair at global route, and the pin move onto its
track. Its first detailed route stopped 22 minutes in::

    [ERROR DRT-0255] Maze Route cannot find path of net core_clk in worker of routeBox ( 67830 0 ) ( 71820 3990 ).

At 137.7 um the centre of the spine edge is 6 nm off the M5 track grid (at 135 um it lay on a track), and a wire on
the nearest track sticks out of the 24 nm pin. ``flow/pin_tracks.tcl`` moves any block pin that is off its
tracks onto the nearest one before detailed routing. It moved ``core_clk`` by 6 nm and nothing else, and the
second route ended with no violation.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold SS / FF (ps)
     - cells, area (um2)
     - utilization
   * - clock tree, repaired
     - -1.8 / -1.8
     - +22.6 / +3.9
     - 42,409, 6,251.8
     - 55.6%
   * - global route, repaired
     - +5.1 / 0
     - +25.4 / +9.1
     - 42,857, 6,288.4
     - 56.0%
   * - routed, extracted (finishing stage)
     - -13.0 / -105.7
     - +20.5 / +4.0
     - 42,857, 6,288.4
     - 56.0%

Stage times: synthesis 91 s, global placement 720 s, clock tree 1,165 s, global route 1,099 s, detailed route
3,765 s (second attempt), finishing 191 s. The routed setup misses lie inside the transmit buffer, on clock-gate
enables of the per-client write and space gates and on ``accept_delete_space``; the reset paths of S2 are gone. No
slew or capacitance violation is reported after routing.

Own checks on P8's final database (``make utilization-partition slvt-share-partition clock-report-partition
rule-audit-partition``):

.. list-table::
   :header-rows: 1

   * - check
     - P7
     - P8
   * - utilization (target 56%)
     - 59.30% on 135 x 114.48 um
     - 55.97%, FAIL by 0.03 points (the script takes 56.0% as a floor)
   * - SLVT share
     - 1.90%
     - 1.58%, PASS
   * - clock report, every corner and mode
     - PASS
     - PASS; TT mean register insertion 228.4 ps, port registers 33.1 ps apart
   * - rule audit, clock layers
     - 85 markers, 59.2 um
     - 41 markers, 44.2 um, FAIL
   * - rule audit, padding and reserved tracks
     - 0
     - 0

Each check's bad input failed as required in the same make targets.

S4: whole sign-off run of P8
============================

``signoff run signoff/fgmx_partition.toml --record -j 6 --out build/partition_signoff_S4`` on P8's final database,
2,503 s of checks: 25 pass (among them routing, drc, lvs, equiv, crossings, gatesim 24 of 24, power, ir, bench,
coverage, mutants), slack stands open under its pending row, and clocks and electrical fail::

    fail setup/func/SS: -0.012996 ns (at least 0), u_tx.u_buffer.accept_select[4]_reg/QN to
      u_tx.u_buffer.g_client[20].u_write_gate.u_cell/ENA; 18 of 25454 endpoints miss, by 0.1057 ns in all
    fail port_skew/func/SS/core_clk: 0.080007 ns (at most 0.04545), u_rx.u_decoder.g_hold[0].entry[6]_reg/CLK
      at 0.332, mean 0.252; 154 of 8098 port registers over
    fail pending/slew/*: nothing fails under the pending row fgmx_partition:electrical:slew/*: remove the row
    fail pending/slew/*: nothing fails under the pending row fgmx_partition:clocks:slew/*: remove the row

The data slew and clock slew misses of S2 are closed (the rows are removed since), and IR drop passes (1.0% limit).
The port skew is new: S2 read 43.8 ps on the same holding entries. Their gated branches now arrive about 80 ps
after the mean at SS; the 25 um leaf clusters of P8 are the likely cause and were not traced further.

Partition ECO E3
================

E3 ran the rebuilt ECO stage (``flow/eco.tcl`` with ``flow/eco_route.tcl``, 1748975) on P8's routed database. The
routed database was extracted in a session of its own, and the repair read setup -13.0 ps and repaired it to
+4.8 ps, hold +20.5 / +6.1 ps, changing 18 cells and 41 nets. The incremental detailed route then stayed at 276
violations from its 12th to its 30th pass::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      5      0      4      0
    Metal Spacing        8      0      6      0      0      0      0
    Short               55      4     37      0     29      1      2

Extracted after that route, setup read -3.3 ps (TNS -6.5). The cause was not traced; resized cells whose new pins
meet the kept wires of unchanged neighbours are the first suspect. The partition's final database stays P8's routed
one (``PARTITION_FINAL_SOURCE=route``).

Clock trunk layers
==================

Two attempts, both short of zero:

- Leaf clusters of 25 um (P8) left 41 markers and 44.2 um of trunk wire off M5 and M6, against 85 and 59.2 um on
  P7.
- Rewriting the guides of the violating trunk nets on P7 (guides below M5 moved up to M5 and M6, pins keeping their
  own gcell) and routing them again cut the violating nets from 10 to 6 and left 15 routing violations, in 83
  minutes at four threads. The router leaves its guides in its repair passes, and global routing itself gave two of
  the ten nets M3 and M4 guides away from any pin (for example ``delaynet_20_core_clk``, and 51 of the 65 guides of
  ``clknet_4_5__leaf_core_clk_regs``), so ``set_routing_layers -clock`` does not hold every trunk net. Each
  incremental route also stopped on DRT-1231 at a scan-enable pin of a net it was not asked to route. The script was
  not committed.

Not tried: moving each clock buffer so that its pins lie under a free M5 track, and correcting the global routing of
the trunk nets.

Top T10
=======

T10 is the top from synthesis on the flow of 1748975, with the partition entering as the views of P8's global-route
database (``make abstract-top PARTITION_ABSTRACT_DB=...``, with ``core_clk`` moved onto its track as in the route
stage), so that it could start while P8 was routed. The views give 240.4 ps of mean register latency at SS, against
229.1 ps in the views of P8's final database. Those final views replaced them before the top's ECO stage, so the ECO
and every sign-off figure below read P8's final views.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold SS / FF (ps)
     - cells, area (um2)
   * - clock tree, repaired
     - -11.4 / -47.6
     - +13.3 / -4.3
     - 36,310, 4,553.1
   * - global route, repaired
     - +15.7 / 0
     - +18.6 / -3.9
     -
   * - ECO stage, routed and extracted
     - -14.5 / -42.5
     - +16.0 / -5.7
     - 36,648, 4,588.3

T10's detailed route took 4,295 s and ended with no violation. Its ECO stage (3,197 s) read setup -12.8 ps, func
hold -5.1 ps at FF and shift hold -47.4 ps at SS on the extracted routed database, added 32 buffers at partition
outputs, changed 98 cells and 208 nets, and routed them to no violation. Setup came out 17.6 ps worse than its
estimate after repair (+3.1 ps), on the same ``u_rx_distributor.predicted_local`` endpoints as T9.

Partial sign-off run on T10's final database (``signoff run signoff/fgmx_top.toml --only
slack,electrical,clocks,routing,lvs,power,ir,gatesim,crossings -j 12 --out build/top_signoff_T10``)::

    fail setup/func/SS: -0.014527 ns (at least 0), u_rx_distributor.expected_cycle[0]$_SDFF_PN0_/QN to
      u_rx_distributor.predicted_local[11]$_DFF_P_/D; 5 of 12557 endpoints miss, by 0.04246 ns in all
    fail hold/func/FF: -0.005498 ns (at least 0), client3_rx_ready to u_partition_3/client_rx_ready; 3 of 12550
      endpoints miss, by 0.009349 ns in all
    fail slew/func/SS: 3 pins over; worst place9800/A 0.3606 ns (at most 0.32), scan_in_buffer_26/Y 0.3377 ns
    OPEN  gatesim      12 of 24 items passed
      %Error: tx_interleaver.sv:217: Assertion failed in fgmx_tb.dut.u_u_partition_6.u_tx.u_interleaver

Crossings (7 of 7), lvs (7 of 7), power (4 of 4) and clocks (16 of 16) pass. IR drop reads 4.268% on VDD (29.9 mV
at ``u_partition_4``) and 4.456% on VSS (31.2 mV at ``u_partition_7``) against 2.0%, fed at 648 and 500 points.
The routing check had not reported when this was written. Shift hold on the spine's own chain passes (T9: -50.7
ps). The scan input buffer's capacitance miss is closed. Gatesim fails from two of its four starts: the partition's
checks arm at the first low cycle of their reset, which start values in the registers ahead of them can give; the
stronger arming waits for the next partition build (``runs.rst``, RTL freeze).

The project's checks on T10's final database: rule audit 61 clock-layer markers and 35.9 um off M6 and M7
(padding and reserved tracks 0), channels pass (six of 9.996 um), SLVT 1.02%, clock report passes at every corner
and mode. The partition clock pins read 535.2 to 611.0 ps at SS, 75.8 ps apart, against 10 ps on T8; T10's tree was
balanced to the global-route views' 240.4 ps, and the spread was not traced further. Flat timing and drc were not
run on T10.

Top ECO trial on T9
===================

Before T10, the top's ECO stage (``flow/top/eco.tcl``) was tried on a copy of T9's routed database at four
threads (4,843 s). Figures are the stage's own, from one session a mode with the real SDC and the extracted SPEF,
not a sign-off run.

.. list-table::
   :header-rows: 1

   * - figure
     - T9 sign-off
     - after the ECO, extracted
   * - setup, func, SS
     - -22.0 ps
     - +0.1 ps
   * - hold, func, FF
     - -10.0 ps
     - -3.5 ps (``u_partition_3/client_rx_ready``)
   * - hold, shift, SS
     - -50.7 ps
     - +24.3 ps
   * - slew / capacitance violators
     - 50 / 1
     - 2 / 0
   * - routing violations
     - 0
     - 0

Extracting a routed database in the session that then routes rewrote its wires: the router's first pass reached
280,234 violations at a tenth of the die. The stage therefore extracts in a session of its own. The miss at the
partition input led to a 12 ps margin for the hold cells ahead of partition inputs.

The global-route estimate of T9's ``u_rx_distributor.predicted_local`` path read 26.3 ps better than its
extraction: 20.7 ps in the data path, 5.0 ps in the clock, 0.5 ps in setup time. The detailed routes of its 26 nets
are shorter (269.6 um against 321.5 um) but lie at minimum spacing in the distributor, with 53.6 fF of wire
capacitance (32.0 fF of it coupling) against 48.4 fF estimated. Over all 32,087 nets the layer values fit the
extraction within 2%, so the cure is a wider setup margin at global route (now 20 ps) and the ECO stage, not new
layer values.

Register port reset
===================

A new bench case in ``test=reset_reg`` cuts a ``TX_REGION`` write to partition 0 with ``reg_rst_n`` at 0.7 ns and
3.3 ns into each ``reg_clk`` cycle of its transfer, 22 transfers in all, while client 5 sends a word every core
cycle. An answered write has emptied the FIFO before its ``reg_ack``, so every word taken after that must be in
``FILL``. On the frozen RTL it failed::

    BENCH FAIL cycle 16510: region write cut 3.3 ns into cycle 6, answered 1: FILL 36, words 72, after reg_ack 33
    BENCH FAIL cycle 16914: region write cut 0.7 ns into cycle 7, answered 1: FILL 35, words 72, after reg_ack 34

The handshake reset put the core side back to idle while the synchronized request of the abandoned access was
still high, so the held request was taken and issued again. Since 823188f the reset leaves the core side waiting for
the request to fall, as after an answer. The top bench then passed 16 of 16 items (10 of the 22 cut writes were
answered after ``reg_rst_n`` fell), the partition bench 15 of 15, and the top's mutants 27 of 30 and 18 of 20.
The case decides only answered writes: a repeat of an unanswered write cannot be told from one late execution at
the ports, and no assertion covers it.

Top power, IR drop and the V7 markers
=====================================

With the workload at reg_clk's 4.0 ns, ``signoff run signoff/fgmx_top.toml --only power,ir`` on T9 passes power
(473.4 mW, 454.3 mW of it in the eight partitions) and reads IR drop 4.49% on VDD and 4.89% on VSS against 2.0%,
with the plan's bump sources (72 VDD and 55 VSS bumps 50 um apart, four feed points on each M9 strap under a pad).
Every worst node is a partition's centre: the command puts a partition's whole 56.8 mW on one node of its M6 strap,
and about 20 mV of the 31 mV lies within 1.5 um of it. The top's own cells see 0.84% and 1.47%. The SRAM power
also counts twice: each macro's Liberty gives about 3.1 mW, and the specification's 1.5 or 2.5 mW comes on top.
The partition alone passes at 0.655% and 0.729% against 1.0%. An estimate of our own with wider M8 and M9 straps
(2.0 um at a 6.0 um pitch) read 3.43% and 3.89%; it is not in the grid script.

S3's 23 V7.M7.EN.1 markers at the north edge came from V7 columns that fill the 1.6 um M8 straps, leaving 4 nm of
M7 past the end cuts where an M7 strap ends on an M8 strap, against the rule's 11 nm. The grid script now holds
20 cuts a column. On grids rebuilt from T9's floorplan at T9's and at the frozen outline, no array is short of
11 nm and the kit's deck finds no marker in the north-edge window; the whole-die drc check of T10 is below.

CI
==

``make ci`` now runs its steps side by side. Measured at four jobs on a loaded machine: partition mutants 763 s
(28 of 30, 18 of 20), top coverage 99.78% of lines and 99.58% of branches, partition coverage 99.71% and 99.16%.
The bench was profiled on ``test=multislot``: 57% of its run time is the partitions' RTL and 25% the
simulator's scheduler, the testbench's own per-cycle code about 3%, so it was not changed.

Second closure round: P9 and T11
================================

P9 is the partition from synthesis on the RTL of 352acdb, and T11 the top from synthesis on the RTL of 5c48ed0;
both runs and their flow commits are in ``runs.rst``. P9 runs at eight threads and T11 at seven, side by side.

Changes and their causes
------------------------

- The partition's checks arm after eight low reset cycles in a row (352acdb). T10's gate-level runs from seeds 2
  and 3 failed on ``tx_interleaver.sv:217`` at time 0, since the registers between the reset pin and a unit can
  start low.
- The distributor's map lookup selects its entries by a one-hot register one cycle ahead of the cycle count, with
  an assertion that it always names the next cycle (5c48ed0). T10's setup miss ran through the count's increment
  and wrap into the lookup mux. T11's clock tree stage reads +21.5 ps after the tree and before repair, against
  -11.4 ps on T10.
- The register port asserts that each level of the synchronized request is taken at most once after a take or a
  handshake reset (5c48ed0). A copy whose core side leaves CORE_DONE without waiting for the request to fall fails
  it in every bench run (``register_port.sv:333``). A copy with the frozen design's reset to CORE_IDLE fails the
  ``reset_reg`` case (BENCH FAIL cycle 16510) but not this assertion, so the assertion does not decide that case.
- Partition global route: the setup repair keeps 20 ps. On P8 the stage read +5.1 ps and the extraction -13.0 ps
  on the same transmit-buffer path; read on both databases, its launch and capture clocks came 15 to 20 ps earlier
  once routed (launch 301.0 to 276.0 ps, capture 176.2 to 161.5 ps) and its data 22 ps slower (707 to 729 ps).
- Clock gates whose registers run late move onto earlier nets of the tree at global route
  (``flow/gated_branches.tcl``). On P8's global route the decoder's holding entries arrived 65 to 72 ps after the
  mean, while the tree stage, which estimates every clock wire at M5's resistance, had seen them within 20 ps: their
  leaf wires, about 31 um a sink, route on the signal layers.
- The ECO route rips up and routes again every net named in the router's remaining markers, up to three times. E3's
  report names 162 nets in its 276 markers.
- Top: a delay cell ahead of a partition input is an HB1 where setup has 40 ps and a BUFx2 where it has 20 to 40 ps.
  On T10's final database the ``client_rx_ready`` pins had 29 to 40 ps of setup at SS and -5.8 to 9.9 ps of hold
  at FF, so no HB1 went in. T11's global route put a cell ahead of all eight. The ECO stage also resizes drivers
  whose extracted load slew stays over 288 ps.
- Top grid: M8 and M9 straps are 2.0 um wide on a 6 um pitch (1.6 um on 8 um before).
- Sign-off counts SRAM power once. The command adds macro_mw, the specification's 1.5 and 2.5 mW, to the power of
  each macro's view, and the kit's fakeram views carry placeholder power of their own: S4 put 47.9 of the
  partition's 56.2 mW in its ten SRAMs. The partition's configuration now reads copies of the views without power
  groups. ``signoff run signoff/fgmx_partition.toml --only power,ir`` on P8 with the copies reads 25.2 mW, 17.0 mW
  of it in the SRAMs, and IR drop passes as before.

Failed attempts of P9
---------------------

The gate moves took four attempts of the global route stage:

- The first two stopped when the repair opened its incremental route in the session that had moved the gates, after
  an incremental and then after a full route of the moves::

      [ERROR EST-0104] inconsistent parasitics state

  The moves now run in a session of their own (``GR_STEP=gates``), which saves the database that the stage's second
  session routes and repairs.
- The third reached detailed routing and stopped there::

      [ERROR DRT-0222] Pin delaybuf_2_core_clk/Y is not visited by any guide

  The tree had put four transmit write gates behind two delay buffers, and moving the gates left those buffers
  without a load. Such buffers and their nets are now removed before the database is saved.
- The fourth moved two transmit gates whose enables had no setup slack to spare later by that negative slack,
  which left their registers 80 and 85 ps late. It was stopped; a late gate now moves only earlier.

In the fifth, the four holding-entry gates came to 2.7 to 10.8 ps after the mean and four transmit write gates to
16.1 to 20.9 ps, and the delay buffers behind which two of them had sat were removed. One transmit gate,
``g_client[18].u_out_gate``, stayed 26.5 ps late with -45.3 ps of enable slack before repair.

Partition P9 and S5
-------------------

P9's fifth global route repaired to +19.1 ps (hold +24.0 ps at SS, +10.0 ps at FF), and its detailed route ended
with no violation in 2,902 s; the finishing stage read setup +17.5 ps, hold +20.0 / +4.8 ps on the extraction. The
final database has 42,599 cells and 6,275.2 um2 of cells.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold SS / FF (ps)
     - cells, area (um2)
     - utilization
   * - clock tree, repaired
     - +9.0
     - +15.6 / +2.6
     - 42,224, 6,241.4
     - 55.6%
   * - global route, repaired
     - +19.1
     - +24.0 / +10.0
     - 42,599, 6,275.2
     - 55.9%
   * - routed, extracted (finishing stage)
     - +17.5
     - +20.0 / +4.8
     - 42,599, 6,275.2
     - 55.9%

S5 is the whole sign-off run on P9's final database (``signoff run signoff/fgmx_partition.toml --record -j 8 --out
build/signoff_partition``, 23,809 s of checks in about 40 minutes)::

    SIGNOFF PASS fgmx_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first start of the same run was stopped after its slack and clocks checks failed only on the pending rows of
setup and port skew, which nothing failed under any more; the rows were removed and the run started again.

.. list-table::
   :header-rows: 1

   * - figure
     - S4 on P8
     - S5 on P9
   * - setup, func, SS
     - -13.0 ps (18 endpoints)
     - +17.5 ps (``queue_head[1]`` to ``tx_fill[99]``)
   * - hold, SS / FF, both modes
     - +20.5 / +4.0 ps
     - +20.0 / +4.8 ps
   * - port skew, SS / TT / FF, against 45.45 ps
     - 80.0 / 59.2 / 48.7 ps
     - 27.8 / 20.6 / 16.3 ps
   * - clock slew at TT, against 60 ps
     - 41.7 ps
     - 34.1 ps
   * - data slew at SS, against 320 ps
     - 311.5 ps
     - 275.5 ps
   * - power (workload, TT)
     - 56.2 mW (SRAMs counted twice)
     - 25.1 mW
   * - IR drop VDD / VSS, against 1.0%
     - 0.675% / 0.692%
     - 0.734% / 0.574%
   * - gatesim
     - 24 of 24
     - 24 of 24
   * - mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - coverage, lines / branches
     - 99.71% / 99.16%
     - 99.72% / 99.18%

The project's checks on P9's final database (``build/checks_P9``): SLVT share 2.16%, clock report passes at every
corner and mode (port registers 34.4 ps apart at SS), utilization 55.85% against the 56% target (the script fails
it), and the rule audit 71 clock-layer markers and 67.1 um of trunk wire off M5 and M6 (P8: 41 and 44.2 um), with
padding and reserved tracks at zero.

Where P9's clock trunk leaves its layers
----------------------------------------

The audit was rerun on P9's final database and each marker classified (``build/h8_audit``). All 71 lie on M3 and
M4, on 9 of the 50 trunk nets: 43 on nets driven by root and branch buffers and 28 on delay nets. None lies on a
net into a clock gate or on a gated branch, and the two trunk nets that took moved gates have no wire off M5 and M6
beyond the pin reach, so the moved gates are not the cause. Nineteen markers (11.5 um) lie within 2 um of a pin;
52 (55.6 um) are detours.

Global route gave four trunk nets M4 runs away from any pin, and those carry 60 markers (62.3 um). P9's global route
database has 33 such guides on five trunk nets, for example M4 from x 106.02 to 112.29 um at y 9.12 um on
``clknet_3_5_0_core_clk_regs``. FastRoute's layer assignment takes the nearest lower layer where no layer of a
net's range has a free track on an edge, and orders nets by length per pin unless they carry a non-default rule,
so the long trunk nets come after short signal nets that have already filled M6. ``set_routing_layers -clock`` is
therefore a soft range.

A trial at global route only put the trunk nets on a rule of default width and spacing, which moves them to the
front of layer assignment without changing their cost. From P9's clock tree database at three threads (941 s) it
left no stray trunk guide, with no overflow and setup +19.5 ps, hold +23.6 ps SS and +9.9 ps FF (P9's own stage:
+19.1, +24.0 and +10.0 ps); from T12's clock tree database it cleared the top's five stray guides on ``net10801``.
The rule leaves P9's GDS unchanged (XOR of a DEF written with the rule: 0 polygons). It has not been through a
detailed route, so this third attempt is not yet judged. It does not reach the 11 remaining partition markers
(4.8 um), which the detailed router makes: three M4 landings of 1.2 to 1.6 um at buffer inputs, two of them under
an M5 supply strap pair (29 of P9's 263 trunk pins lie under or next to an M5 strap), and two M4 jogs between M5
tracks. At the top, 113 of T11's 123 markers come from the detailed router too: 51 landings near pins (28.5 um) and
62 short M5 jogs beside M6 wires (6.7 um).

Flat timing on P8 and T10
-------------------------

``make flat-timing`` with T10's final netlist and SPEF and S4's partition netlist and SPEF, at two threads
(``build/checks_T10``), about 480 s a corner and mode::

    SS func:  worst setup slack -14.9 ps, worst hold slack -25.9 ps
    SS shift: worst setup slack 385.8 ps, worst hold slack -25.9 ps
    FF func:  worst setup slack 244.1 ps, worst hold slack -25.5 ps

The setup miss is the partition's own transmit-buffer path of S4. The hold misses are paths from partition outputs
into spine registers, for example ``u_partition_0/line_tx_data[6]_reg`` into
``u_tx_scheduler.column[0].half_return_data[6]``, which the top's own analysis with the partition's views reads at
+40.6 ps at SS and +22.6 ps at FF. A study on the same databases (sessions of their own, nothing rebuilt) split the
66 ps at SS as follows:

- The views give one clock-to-output arc a pin, from the partition's latest path. Its earliest path is 17.8 to
  18.3 ps earlier at SS after the top's derate, 8.6 to 8.9 ps at FF. write_timing_model sets the session's derates
  aside, so the arcs are not derated twice.
- Flat timing is pessimistic at every net that crosses a partition pin: it annotates each copy from the partition's
  SPEF and the top from its own, and drops the far side of such nets. The partition's clock pin then sees 3.4 fF
  in place of 11.8 fF (its clock 9.8 to 10.1 ps early at SS), and each partition output buffer drives 0.5 fF with
  no wire where the top has 0.8 to 17 fF. Timed alone with the top's clock slew and load at its pins, the partition
  gives +23.9 ps at SS and +14.9 ps at FF on the worst path.
- About 12 ps at SS and 6 ps at FF of the current views' arcs were not explained.

An early view for the top's minimum analysis (each output's arc shifted by its earliest-to-latest gap, read with
``read_liberty -min``) read the ten worst such paths at -2.2 to +40.5 ps at SS and -1.2 to +27.3 ps at FF, setup
and input hold unchanged. It is not in the flow yet. The flat check must join the two halves of each net that
crosses a partition pin before its hold figure can decide anything at the partition boundaries; that is not done
either. Input hold at partition pins also reads better in the views than flat (31.8 against -14.0 ps at SS), and
its causes were not separated.

Flat timing with joined boundary nets
-------------------------------------

OpenSTA keys a driver's parasitics by the highest net that reaches it, which for a net crossing a partition pin is
the top's net. Read level by level, the top's half of such a net had no driver and was dropped, and the
partition's half stood alone. ``scripts/flat_spef.py`` now writes one SPEF of the block for each corner: the top's
nets, the partition's nets under each copy's prefix, and every crossing net whole under its top name, joined at the
partition pin, with the partition's subnodes renumbered into it. Coupling capacitors of the joined nets are
grounded, as the timer does when it reads without ``-keep_coupling_caps``. The check fails on a net still cut at a
partition pin; ``tests/cases/flat_join_cut.tcl``, which removes the top's half of the net into copy 3's clock pin,
fails it as required.

On P8 and T10 (``build/h8_flat``, the inputs of ``build/checks_T10``, four threads) the generator joined 3,192 top
nets at 3,416 partition pins and left none cut. The partition clock pin's net now reads 10.6 to 11.8 fF, and
``u_partition_0/output414`` drives 10.0 fF.

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup, level by level / joined (ps)
     - hold, level by level / joined (ps)
     - hold TNS, level by level / joined (ps)
   * - SS func
     - -14.9 / -14.5
     - -25.9 / -4.5
     - -2,194.4 / -21.6
   * - SS shift
     - 385.8 / 385.8
     - -25.9 / -4.5
     - -2,169.2 / -21.6
   * - FF func
     - 244.1 / 224.3
     - -25.5 / -8.7
     - -2,174.4 / -54.3
   * - FF shift
     - 609.5 / 609.5
     - -25.5 / -8.0
     - -2,102.9 / -51.0

The worst hold at SS is now ``u_partition_4/line_tx_data[35]_reg`` into
``u_tx_scheduler.column[0].half_return_data[101]`` (-4.5 ps), and at FF ``client3_rx_ready`` into
``u_partition_3/client_rx_valid_reg`` (-8.7 ps). The old worst path reads +17.2 ps. The joined loads also cost a
partition input its setup: ``client6_rx_ready`` into ``u_partition_6/client_rx_data[48]_reg`` reads -8.3 ps, since
``input475`` now drives 7.05 fF in place of 0.5 fF. These are P8's and T10's figures; P9 with a top built on its
views is timed flat further below.

Top T11
-------

T11 ran the top from synthesis on the views of P8's final database (mean register latency 229.1 ps at SS), at
seven threads beside P9, since P9 was not routed yet. Its stages read P8's views through the ECO and finishing
stages.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold SS / FF (ps)
     - cells, area (um2)
   * - clock tree, before repair
     - +21.5 / 0 (T10: -11.4 after repair)
     - not read / -55.3
     - 35,519, 4,508.3 after repair
   * - global route, repaired
     - -9.1 / -33.4
     - +26.1 / +6.9
     - not read
   * - detailed route, extracted (ECO stage's first report)
     - +4.8 / 0
     - +13.4 / -1.3; shift -46.1 at SS
     - 36,110, 4,553.2
   * - ECO stage, routed and extracted
     - +4.6 / 0
     - +21.8 / -1.4
     - 36,264, 4,569.4

The clock tree's balance put the partition pins at 401.5 to 424.9 ps against 428.0 ps for the spine registers less
the view's latency. Global route put a delay cell ahead of 475 partition inputs, all eight ``client_rx_ready`` pins
among them (two BUFx2 where setup had 35.4 and 36.0 ps). The detailed route took 3,771 s and ended with no
violation. The ECO stage (2,816 s) resized 62 drivers for slew, added 25 buffers at partition outputs and 79 delay
cells ahead of partition inputs, changed 185 cells and 370 nets, and its incremental route ended with no marker, so
the marker passes did not run. Thirteen loads of one long net stayed over the slew limit (up to 339.1 ps): its
driver, the long-wire buffer ``wire11125``, is already a BUFx24.

Sign-off on P9's views
~~~~~~~~~~~~~~~~~~~~~~

After P9 was routed, its final views replaced P8's (mean latency 225.6 ps at SS) and T11's final database went to
sign-off with them, drc in a run of its own (``--out build/top_signoff_T11`` and ``build/top_signoff_T11_drc``).
The partition's pins had moved meanwhile: the partition places its pins after global placement, and 418 of its 429
pins lie elsewhere on the edge in P9 than in P8. T11's wires end at P8's pins, so the run finds::

    fail lef/fgmx_partition: 422 differences from the LEF that the layout was made with
    fail opens: 1185 of 32525 nets open: config_ack[4] (u_partition_4/config_ack with no placed shape does not
      reach _40937_/A), ...

T11 with P9 is therefore not a valid block; the top must be built again on P9's views. The run's other results,
which rest on the views rather than on the pins' places:

- setup passes (T10: -14.5 ps at ``predicted_local``);
- hold fails at FF, -21.2 ps from ``client7_tx_data[31]`` into partition 7 (232 endpoints), and at TT, -5.8 ps: P9's
  views ask more hold at the client inputs than P8's, against which T11 was repaired;
- 13 pins over the slew limit at FF, one at SS (``place9453/A``, 334.5 ps);
- gatesim 24 of 24, crossings, mutants (27 of 30, 18 of 20), coverage (99.79% of lines, 99.60% of branches),
  clocks, routing and levels (the partition's run S5 says PASS) pass; power 219.8 mW at TT on the workload; IR drop 1.54% on VDD and 1.52% on VSS against 2.0% (T10: 4.27% and 4.46%), with the partitions' power from S5 and the 2.0 um mesh.

The drc run (``--only drc -j 4``) had checked 141 of its 354 windows after 90 minutes when it was stopped, and gave no
verdict.

The project's checks on T11's final database (``build/checks_T11``): channels pass, SLVT 0.01%, clock report
passes at every corner and mode, rule audit 123 clock-layer markers and 39.0 um off M6 and M7.

A trial ECO of T11 on P9's views was started and stopped once the pins were found to differ. T12, the top from
synthesis on P9's views, was started in ``build/t12_top`` at seven threads (so that the views' stamp stays that of
P9's views at seven threads).

Top T12
-------

T12 is the top from synthesis on the views of P9's final database (mean register latency 225.6 ps at SS), with the
flow of 2ed7323 through detailed route at seven threads. The detailed route was stopped once by the end of a work
period and run again from the saved global route database. Its ECO rounds ran the flow of b079980 (first round),
0d07361 (second) and eb5aea5 (third), started by hand with the stage's environment, and its final database and
GDS were written as the make rules do, with P9's GDS merged in.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold SS / FF (ps)
     - cells, area (um2)
   * - clock tree, repaired
     - +12.8 / 0
     - +11.0 / -13.6
     - 35,928, 4,586.4
   * - global route, repaired
     - -3.3 / -3.3
     - +18.7 / +5.7
     - not read
   * - detailed route, extracted (first round's first report)
     - +15.7 / 0
     - +8.8 / -8.0; with shift paths -49.9 / -35.2
     - 36,349, 4,620.6
   * - first ECO round, routed and extracted
     - +8.9 / 0
     - +20.1 / -2.5
     - 36,508, 4,640.1
   * - second ECO round, routed and extracted
     - -0.5 / -0.5
     - +20.1 / +5.1
     - 36,634, 4,652.8
   * - third ECO round, routed and extracted
     - +1.0 / 0
     - +20.1 / +5.1
     - 36,640, 4,654.0

Global route put 318 delay cells ahead of partition inputs. The detailed route took 4,183 s and ended with no
violation. The first ECO round (2,828 s) found 39 slew and capacitance misses on the extracted database, added 59
buffers at partition outputs, resized 50 drivers, put four repeaters behind BUFx24 long-wire buffers (the T11 case)
and 50 delay cells ahead of partition inputs, and its incremental route ended clean. Three loads stayed over the
slew limit once routed and extracted, all on 136 um nets from the spine's half-return registers' data, driven by a
BUFx6f that the round had put at a partition pin (``place10184/A`` 362.6 ps at SS) or by a partition output, and
FF hold read -2.5 ps at ``u_partition_4/client_rx_ready``. The round had estimated those nets under the threshold,
and a buffer at the pin leaves the whole wire behind it. The second round moved far loads behind repeaters
halfway to them (nine, at 134 to 534 um, five of them on scan input nets) and ended with no slew miss and FF hold
+5.1 ps, but setup -0.5 ps at ``u_partition_7/client_rx_ready``, where the delay cells for hold at the partition
input meet the 365 ps input budget. The third round
(2,037 s) made the last delay cell ahead of that input a BUFx2 (setup +3.2 ps, hold 19.8 ps before routing). Its
``repair_timing -setup`` then stopped in its first move with GRT-0703 (no segment of the routing at a pin), which
the round now reports and passes over, and its incremental route ended with no violation. The round's own report,
which reads the SPEF before and after the SDC as sign-off does, gives setup +1.0 ps (``u_partition_3`` and
``u_partition_7/client_rx_ready`` nearest), hold +20.1 ps at SS and +5.1 ps at FF, and no slew or capacitance
miss. The finishing stage reads the SDC before its SPEF and reads the same database at -3.6 ps on
``u_partition_3/client_rx_ready``: the port budgets' reference register is chosen when the SDC is read, so the
stage's own report is not sign-off's figure.

The first whole sign-off run on the third round's database was stopped after its structure check failed::

    fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": eco_partition_input_hold_2112867.A

The round's partition-input hold step had put a BUFx2 ahead of ``u_partition_3/client_rx_ready`` (hold 8.0 ps,
setup 20.1 ps) after the stopped ``repair_timing``, and ``insert_buffer`` left the cell with none of its pins
connected while the input kept its net. The ECO route now removes such cells before legalization
(``remove_unconnected_cells`` in ``flow/eco_route.tcl``). On T12 that procedure ran on the third round's database in
a session of its own (one cell removed, fill placed again, written as ``eco3_clean.odb``), and the finishing stage
and GDS were made from it. A sign-off run on the second round's database was also started and stopped once the
third round had ended.

A sign-off run on the first round's database (``--only macros,lvs,slack,electrical,routing,levels -j 4``,
``build/top_signoff_T12a``) confirmed that the pins now agree: macros and lvs pass (T11 on P9: 422 LEF differences
and 1,185 open nets), routing passes, and it found the same three slew pins and -2.1 ps of FF hold (one endpoint)
as the round's own report.

S6: whole sign-off run of T12
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/fgmx_top.toml --record -j 14 --out build/signoff_top`` on T12's final database and GDS (from
``eco3_clean.odb``), with P9's views and S5's report for the partition, took about 61 minutes, drc the longest
check (3,540 s for 354 windows)::

    SIGNOFF PASS fgmx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - S6 on T12
     - T11's run on P9's views
   * - setup at SS, functional
     - +0.9 ps, ``client3_rx_ready`` into partition 3
     - passes
   * - hold at SS / FF, both modes
     - +20.1 / +5.4 ps, ``client4_rx_ready`` into partition 4 at FF
     - -21.2 ps at FF, 232 endpoints
   * - slew
     - 0 pins over, worst 287.2 ps at SS
     - 14 pins over
   * - macros, lvs
     - pass
     - 422 LEF differences, 1,185 open nets
   * - drc
     - 0 violations in 354 windows
     - no verdict
   * - clock slew at TT, port skew at SS
     - 38.5 ps, 20.5 ps
     - 59.6 ps, 18.4 ps
   * - IR drop VDD / VSS
     - 1.536% / 1.520%
     - 1.54% / 1.52%
   * - power at TT, workload
     - 220.0 mW (201.1 mW in the partitions)
     - 219.8 mW
   * - gatesim, mutants, coverage
     - 24 of 24; 27 of 30 and 18 of 20; 99.79% and 99.60%
     - the same

Every other check passes as well: lock, design, bench, size, equiv, rtl, structure, crossings, placement, grid,
routing, parasitics, corners, clocks, electrical, sdc, constrained, exceptions, levels (S5 says PASS) and goals.
The pending list holds no sign-off row for the top. The project's own checks on the same database
(``build/checks_T12``, ``build/checks_T12s``): channels pass, SLVT share 0.03% (10 of 30,626 cells), clock report
passes at every corner and mode, rule audit 35 clock-layer markers and 22.6 um off M6 and M7 (fails). Flat timing on the
final database with S6's and S5's SPEF (``build/checks_T12f``, three threads): functional mode at SS setup
-54.2 ps (TNS -2,161.3 ps), worst ``client1_rx_ready`` into ``u_partition_1/client_rx_data[63]_reg``, hold +20.1 ps;
at FF setup +182.7 ps and hold +5.5 ps, which passes. Shift mode passes at SS (setup +413.5 ps, hold +20.1 ps) and
at FF (+622.0 ps, +5.5 ps). The first round's database gave the figures below. The hand-off views were built from P9's and T12's final
databases (``make handoff HANDOFF_PARTITION_DIR=build/p9_final``, ``build/handoff``), every view present.

Flat timing of P9 and T12
~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` on T12 after its first ECO round, with P9's netlist and S5's SPEF, at four threads
(``build/checks_T12a``): every crossing net joined, none cut.

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup (ps)
     - hold (ps)
   * - SS func
     - -55.1 (TNS -1,730.2)
     - +20.1
   * - SS shift
     - +413.7
     - +20.1
   * - FF func
     - +181.9
     - +1.3
   * - FF shift
     - +621.9
     - +1.3

Hold passes everywhere, but setup at SS misses on every ``client<N>_rx_ready`` input into its partition, worst
``client1_rx_ready`` into ``u_partition_1/client_rx_data[63]_reg`` at -55.1 ps, which the top with the views reads
at +9.0 ps. A study on the same databases (``build/h8_gap``, sessions of their own) split the 64.1 ps:

.. list-table::
   :header-rows: 1

   * - term
     - views (ps)
     - flat (ps)
     - cost in flat (ps)
   * - launch reference clock, late
     - 679.0
     - 706.9
     - +27.9
   * - top path to the partition pin (input buffer, three delay cells)
     - 105.1
     - 104.4
     - -0.7
   * - partition data path to the register
     - 336.6
     - 368.1
     - +31.6 (derate +17.5, 66 ps input slew +14.0)
   * - top capture clock to the partition pin, early
     - 414.5
     - 410.1
     - +4.4
   * - partition clock to the capturing register
     - 220.6
     - 219.6
     - +1.0 (derate +11.6, pin slew -10.6)

- The reference register of the port budgets differs. ``at_mean_arrival`` averages all registers it can see: with
  the views only the spine's 5,350 (mean 636.0 ps midway at SS), flat also the partitions' 64,864 (mean 662.8 ps),
  since the partitions' registers sit 29.1 ps later than the spine's. The view's mean latency (225.6 ps) was
  measured with an ideal clock at the partition pin (234.4 ps with the top's 49 ps pin slew), and
  ``flow/top/clock_balance.tcl`` balances late arrivals against that midway figure, so the partition pins end about
  17 ps late on average.
- The views' input checks are scalar values, written without derates and at 0 ps input slew. The top derates the
  views' clock-to-output arcs but not their setup and hold checks. Recomputed with the SDC's derates and the slews
  the top gives, ``client_rx_ready`` asks 171.9 ps of setup at SS in place of 139.4 ps, and 106.5 ps of hold at FF
  in place of 98.1 ps.
- The views are therefore optimistic for input setup and, by 8.3 ps, for input hold too. The top's hold shortfall
  at these inputs comes from its reference register, 20 ps early at FF, and the ECO's delay cells followed it:
  swapping the last HB1 for a BUFx2 in a flat session moved setup from -55.1 to -30.9 ps and hold at FF from
  +31.8 to +23.0 ps.

The fix, not yet made: write each input's setup and hold checks again with the derates and the pin slews the top
gives, measure the views' latency with the top's clock slew, balance the top's tree on midway arrivals against it,
and let the ECO's partition-input hold step read those views. By the study's arithmetic the top's own timing would
then read this input within about 4 ps of flat timing, and the delay cells that now cost it setup would not be put
in. The path from port to partition pin takes 104 ps against about 35 ps that the partition's input budget leaves
it, so the delay cells are the part to remove.
