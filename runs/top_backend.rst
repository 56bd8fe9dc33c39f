=======================================
Top back end: scan, clock tree, routing
=======================================

These runs take the top from placement through scan, clock tree and routing. No routed partition existed when
they were made, so the partition entered as the abstract of a copy of one of its databases, kept in
``build/top_snapshot`` so that the partition's own reruns could not change it under a run. The make variable
``PARTITION_ABSTRACT_DB`` names that copy, and it is the only setting that differs from a run on the routed
partition. Slack is at SS with 5% OCV and the specification's uncertainty. Hold is at SS and FF. Area is
standard-cell area without the partitions. Every run is on RTL 2ad9e45 and a working tree over flow 37ce0cb, at
four threads.

.. list-table::
   :header-rows: 1
   :widths: 6 20 16 9 9 12 10 8 14

   * - run
     - partition view
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
     - overflow
     - DRC
     - cells, area (um2)
   * - T2
     - placed partition, ideal clock
     - placement
     - +86.1
     - 0
     - not run
     - not run
     - not run
     - 33,294, 4,121
   * - T3
     - partition after its clock tree, ideal clock
     - placement
     - -53.8
     - -422.6
     - not run
     - not run
     - not run
     - 33,243, 4,126
   * - T3
     -
     - clock tree, repaired
     - -55.5
     - -299.8
     - +19.6 / +6.8
     - not run
     - not run
     - 35,058, 4,380
   * - T3
     -
     - global route, repaired
     - -64.0
     - -334.4
     - +22.6 / +5.9
     - 0
     - not run
     -
   * - T4
     - as T3, pins inside the die
     - clock tree, repaired
     - -52.8
     - -279.9
     - +23.2 / +6.9
     - not run
     - not run
     - 35,036, 4,374
   * - T4
     -
     - global route, repaired
     - -117.1
     - -479.7
     - +26.6 / +7.1
     - 0
     - 16,030 after the first pass, stopped
     -
   * - T5
     - as T4, placed at density 0.40
     - placement
     - -55.6
     - -431.1
     - not run
     - not run
     - not run
     - 33,473, 4,139
   * - T5
     -
     - clock tree, repaired
     - -78.1
     - -479.8
     - +25.0 / +6.9
     - not run
     - not run
     -
   * - T5
     -
     - global route, repaired
     - -94.1
     - -301.2
     - +26.3 / +6.5
     - 0
     - 14,257 after the first pass, stopped
     -

Commands: ``make place-top PARTITION_ABSTRACT_DB=build/top_snapshot/place.odb THREADS=4`` (T2), and
``make cts-top`` and ``make route-top`` with ``PARTITION_ABSTRACT_DB=build/top_snapshot/cts.odb THREADS=4`` (T3,
T4 from the floorplan after the pin fix below, and T5 from global placement).

Global placement
================

The first top placement (T1) spent 912 s in global placement, 2,478 of its 2,586 iterations in the
routability-driven loop, which never reached its target and ended at a weighted congestion of 1.04. The spine's
cells fill about 14% of the free rows, so the top now places timing-driven only and is judged at global routing.
Global placement took 349 s on the T2 view and 394 s on the T3 view. The first global route after it had no
overflow, with M4 at 24% and M6 at 11% of their capacity.

The transmit columns' registers still do not sit at their columns. In T2 the median x of the 486 to 489 registers
of ``u_tx_scheduler.column[c]`` was 230, 239, 266 and 260 um for columns 0 to 3, whose partitions span 10 to 145,
155 to 290, 300 to 435 and 445 to 580 um. None of the failing paths below runs through them, so they were left as
placed.

Scan
====

``flow/top/scan.tcl`` stitches the top's own chains after placement. The 5,336 ``core_clk`` flops are split at
their median height into chain 32 (north) and chain 33 (south), 2,668 flops each, and the 92 ``reg_clk`` flops form
chain 34. Each chain starts and ends at the scan pins on the east edge and walks bands across the spine, west
through its outer half and back east through its inner half. The seven synchronizers' second stages follow their
first stages, so no chain ends on a first stage and a first stage feeds nothing but its second stage. The 32
partition chains run from ``scan_in[4p+k]`` through a port buffer straight to chain k of partition p, and back to
``scan_out[4p+k]`` through buffers alone, which the stage checks. The chains' wire between flops is 11,328 um.

``make scan-sim-top`` runs ``scripts/scan_shift_sim_top.sh`` on the stitched netlist, with a scan-only model of
the partition whose chains are two stages long. It shifts random bits through all 35 chains in Verilator:

.. code-block:: text

   chain 21: length 2, 8002 bits checked, 0 errors
   chain 32: length 2668, 5336 bits checked, 0 errors
   chain 33: length 2668, 5336 bits checked, 0 errors
   chain 34: length 92, 184 bits checked, 0 errors
   SCAN PASS

It fails, as the make target requires, on ``tests/cases/scan_swap_top.tcl`` (two links of chain 33 swapped, 2,655
errors on chain 33) and on ``tests/cases/scan_cross_partition.tcl`` (chains 21 and 22 crossed at partition 5).
The whole target passed on T4, where chain 33 holds 2,669 flops and had 2,656 errors in the swapped copy. The
partition's own chains are simulated by its own target, not here.

Clock tree
==========

The partition's slow timing view gives its insertion delay as its clock tree path. The T2 view, from a placed
partition, had the whole unbuffered clock net on its pin (2.2 pF) and an insertion of 2,083 ps, on which the tree
builder's own balance put 496 delay buffers at the registers' root and left the partitions' pins 9 ns apart. A
view written with an ideal clock counts the partition's registers as clocked at its pin, whatever its tree path
says, and such a view shows it by a clock-to-output arc (92 ps in T3) shorter than its earliest insertion delay
(194 ps). The clock tree stage then takes zero as the target, and one balanced tree serves the registers and the
partition pins. A view of the routed partition counts its tree, and the registers are then balanced to its
insertion delay by the tree builder's delay buffers at their root, trimmed by the timer.

.. code-block:: text

   round 0: spine registers against the partitions' registers at SS +17.2 ps
   round 1: spine registers against the partitions' registers at SS -16.4 ps
   clock core_clk registers: 5336 pins, insertion 377.7 to 451.4 ps, mean 391.2 ps, worst slew 123.3 ps
   clock core_clk partition pins: 8 pins, insertion 399.5 to 430.1 ps, mean 408.0 ps, worst slew 49.3 ps
   clock reg_clk registers: 92 pins, insertion 89.4 to 91.6 ps, mean 90.4 ps, worst slew 18.6 ps

One delay buffer ahead of each partition pin moved the balance from +17.2 to -16.4 ps, so the step there is 34 ps
and the balance stands within it. One register clock pin is above 60 ps of slew at SS. Its slew at TT is not
measured yet. In T5, placed at 0.40, the tree came out tighter, and the first round, at its assumed 16 ps a
buffer, overshot:

.. code-block:: text

   round 0: spine registers against the partitions' registers at SS +27.1 ps
   round 1: spine registers against the partitions' registers at SS -35.8 ps
   clock core_clk registers: 5336 pins, insertion 357.7 to 415.3 ps, mean 395.0 ps, worst slew 56.1 ps
   clock core_clk partition pins: 8 pins, insertion 424.2 to 439.9 ps, mean 431.2 ps, worst slew 48.9 ps

A buffer ahead of a partition pin gives 31 to 35 ps, so the first round's step should start at 32 ps, which would
have left T5 within about 5 ps. That change is not in the T5 run.

Failing paths
=============

All failing setup paths cross a partition's boundary, and every view is that of a partition before routing:

* ``client<N>_rx_ready`` into each partition, -53 ps in T3, a port budget whose path lies inside the partition.
* ``scan_out`` of partitions 0 and 4 to the east edge in functional mode: -55.5 ps in T3 and -78.1 ps in T5 after
  the tree, -94.1 ps at T5's global route. The view gives 196 ps of clock-to-output, then 530 um of wire through
  four buffers meets the 410 ps output budget that the functional SDC keeps on every scan output. The partitions
  were also 36 ps late in T5 (see above). The specification gives scan outputs their budget in shift mode only,
  where 4.0 ns leaves them far from failing. Meeting 410 ps from the west column would need the scan pins nearer
  the west or a written exception, neither of which was made.

Detailed routing
================

T4 went on into detailed routing at four threads. Its first pass took 52 minutes on the shared machine and left
16,030 violations, two thirds of them on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   1067      0    179      0    112      0     59      0      1      0      0
   Metal Spacing       20    456      0    767      0    365      0     84      0      3      0      0
   Recheck              8   2110      0   1371      0    339      0     28      0      7      0      1
   Short                0   1674     63    455      3    314      7     27      2     20      0      3
   eolKeepOut           0   5211      0    582      0    474      0     18      0      6      0      0

At that pace the 20 passes allowed could not end in time, so the run was stopped after the first. The spine's
cells fill about 14% of the free rows, but global placement at a density of 0.70 had packed them into groups at
that density, so T5 placed at 0.40 to test whether the M2 violations came from that crowding. They did not. T5's
first pass took 41 minutes and left 14,257 violations, 11% fewer, with the same M2 end-of-line keep-out count:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   1123      0    130      0     78      0     53      0      5      0      0
   Metal Spacing       23    430      0    684      0    329      0     74      0      6      0      0
   Recheck              4   1509      0    927      0    223      0     61      0     18      0      1
   Short                0   1589     46    311      1    190     10     34      6    106      0      3
   eolKeepOut           0   5265      0    429      0    351      0      3      0     21      0      0

T5 was stopped after that pass, so no later pass shows whether the router works them off. The cause of the M2
markers is not found yet: the violation report was not written, since the run did not end, and the next step is a
detailed route of a small window (one column of the spine) with its markers written out. The density of 0.40 is
kept, because it halved global placement and brought the clock slew down from 135 to 56 ps.

Not run
=======

* Detailed routing to the end, finishing, GDS and SPEF on any top. ``flow/top/finish.tcl`` and the GDS rule were
  run once on a copy of the T4 clock-tree database in ``build/top_trial``: the database, DEF and netlist were
  written and KLayout streamed a GDS, and extraction found no wires there, so the SPEF part is untested.
* The top on the routed partition, which did not exist during these runs. Its view counts its own tree, so the
  registers' delay chain at the root of ``core_clk_regs`` and its trim have not run yet.
* Clock slew at TT, port-register skew against the mean arrival, and the rule audit of a routed top.

The first T3 attempt stopped at ``detailed_route``, which no longer takes ``-bottom_routing_layer``, and its client
pins stood half outside the die, since ``place_pin`` centres a pin on its location. Both are fixed, and T4 was run
from the floorplan with them. The partition's own abstract has the same half-outside pins (``core_clk`` at
y = -0.072 to 0.072 um), which its flow still has to fix.

T6: the top on the routed partition
===================================

``make global-route-top THREADS=8`` and then ``make route-top THREADS=8``, flow 4da30b9 (RTL 2ad9e45), on the
abstract of P7's final database: the LEF and one Liberty view a corner, each written in a session of its own from
the routed database and its extracted SPEF. Both levels now run at eight threads, since the top's stages depend
on the partition's and a stage reruns when its thread count changes. Global placement took 215 s, the clock tree
stage 1,674 s and the global route stage 281 s.

Clock tree balance. The routed partition's view counts its tree: insertion 164.2 to 283.2 ps at SS, fastest
clock-to-output 347.3 ps. The view now also carries the mean register latency that the partition's port budgets
count from (229.6 ps at SS, 173.6 at TT, 142.2 at FF), and the balance loop aims the spine's registers at the
partition pin plus that mean:

.. code-block:: text

   round 0: spine registers against the partitions' registers at SS +39.2 ps
   round 1: spine registers against the partitions' registers at SS +44.2 ps
   round 2: spine registers against the partitions' registers at SS -189.4 ps
   round 3: spine registers against the partitions' registers at SS -6.9 ps
   delay buffers: 10 ahead of each partition pin, 7 at the registers' root

The first buffer ahead of each partition pin moved the balance by +5 ps instead of about -32, so the loop took 5
ps as its step, put nine more buffers there, overshot by 189 ps and came back with seven at the registers' root.
It ends 6.9 ps early, but with seventeen more buffers in the clock paths than needed, each of which adds on-chip
variation between the two sides. Why the first buffer moved the balance the wrong way was not found.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 24 10

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
     - overflow
   * - clock tree, before repair
     - -15.2
     - -26.2
     - n/a / -60.2
     - not run
   * - clock tree, repaired
     - +13.0
     - 0
     - -27.3 / -38.2
     - not run
   * - global route
     - +1.5
     - 0
     - -23.0 / -35.5
     - 0
   * - global route, repaired
     - +0.5
     - 0
     - -52.8 / -62.8
     - 0

Setup is met, against -94.1 ps in T5; the functional scan-out budget of 100 ps took the scan outputs off the list.
After the clock tree 35,898 cells, 4,445.2 um2, 35 of them SLVT; global routing used 12.3% of the resources, with
no overflow. Hold repair at the clock tree added 654 buffers and at global route 91, and both left the
``client_rx_ready`` inputs of partitions 0, 3, 4 and 7 failing (RSZ-0064): the top drives each from its port
through one buffer, and the partition's view asks for 95 ps of hold at the pin at FF. After the repair at global
route the global-route estimate read -62.8 ps at FF with a total of -2,186 ps, while a session on the saved
database with placement estimates (clock wires as M6) read -39.8 ps and only those four pins. Which estimate is
nearer the routed result waits for the extracted top.

Detailed routing started from this database. The partition's own detailed route (P7) had 20,693 violations after
its first pass, 6,363 of them M2 end-of-line keep-out, and ended with none after eleven passes; the top's first
passes in T4 and T5 (16,030 and 14,257) are of the same kind, so stopping them after one pass told nothing about
convergence.

Flat timing on T6 at global route. ``scripts/flat_timing.tcl`` in sta, functional mode, at SS and FF, two threads
each: the top's netlist and placement-estimated SPEF written from T6's global_route.odb by
``scripts/placed_views.tcl`` (into ``build/checks/gr_views``), and the partition's netlist and extracted SPEF of
each corner from S2 for every copy (852 s and 886 s):

.. code-block:: text

   SS func: FLAT TIMING FAIL: setup -85.2 ps, hold -102.7 ps
     worst setup across partition boundaries (18,687 endpoints):
       -85.2 ps  client6_rx_ready -> u_partition_6/u_rx.u_decoder.g_hold[3].u_gate.u_cell/ENA
     worst hold across partition boundaries (4,180 endpoints):
       -102.7 ps  client4_rx_ready -> u_partition_4/client_rx_valid_reg/D
   FF func: FLAT TIMING FAIL: setup 156.2 ps, hold -97.6 ps (total -39,298 ps)
       -97.6 ps  client4_rx_ready -> u_partition_4/client_rx_valid_reg/D

Every one of the ten worst setup and hold paths across a partition boundary, at both corners, starts at a block
input ``client<N>_rx_ready``, whose budget the SDC counts from the mean clock arrival of the flat block. Since the
worst hold of the whole block is -102.7 ps at SS and -97.6 ps at FF, no spine-to-partition path is worse than
that, against -147 ps in the trial on the clock-tree databases; how far the spine-to-partition paths lie from
zero was not listed in this run. Shift mode, the same way (598 s and 668 s):

.. code-block:: text

   SS shift: FLAT TIMING FAIL: setup 368.2 ps, hold -96.0 ps (total -5,802 ps)
   FF shift: FLAT TIMING FAIL: setup 584.2 ps, hold -95.2 ps (total -38,153 ps)
       worst hold at both: client4_rx_ready -> u_partition_4/client_rx_valid_reg/D

Own checks on T6's global-route database. ``make -k rule-audit-top utilization-top slvt-share-top channels
clock-report-top THREADS=2 CHECK_TOP_ODB=build/top/global_route.odb CHECK_STAGE=placed``; every bad input failed as
required:

- rule audit PASS at the placed stage (padding and reserved tracks; the 221 clock trunk nets have no wires yet, so
  their layers were not judged); utilization 10.56% (35,992 cells, 4,455.7 um2; no target at the top); SLVT 0.12%;
  channels PASS, six of 9.960 um with no cells.
- clock report, placement estimates, func (shift the same):

  .. code-block:: text

     SS core_clk all 5,336 registers: insertion 858.1 to 931.6 ps, mean 879.6 ps; 538 port registers spread 27.0 ps
        partition clock pins: 620.1 to 769.5 ps, mean 694.9 ps, spread 149.4 ps
        (u_partition_6 earliest, u_partition_4 latest)
     TT core_clk all registers mean 689.7 ps; partition clock pins 488.9 to 622.5 ps, spread 133.5 ps
     FF core_clk all registers mean 579.4 ps; partition clock pins 411.4 to 534.0 ps, spread 122.6 ps

The eight partition clock pins are 149 ps apart at SS, and that, not the spine's balance, explains the flat
timing above: partition 4 is clocked latest, so its inputs fail hold (client4_rx_ready, -102.7 ps), and partition
6 earliest, so its inputs fail setup (client6_rx_ready, -85.2 ps). The balance loop adds the same number of delay
buffers ahead of every partition pin and compares means only, so it never sees the spread; the tree builder does
not balance the partition pins among themselves. The next step is to balance each partition pin to the latest
one, buffer by buffer, before the spine's registers are balanced to their mean. The insertion of about 880 ps at
SS is also far over the design plan's figure, from the delay chains and the ten buffers ahead of each pin.

Detailed routing of T6 (``make route-top THREADS=8``) converged to no violation in six passes, 68 minutes at
eight threads (7 h 41 min of processor time, 12.1 GB at its peak):

.. code-block:: text

   pass 0: 15,348 violations
   pass 1:  3,247
   pass 2:  2,585
   pass 3:    about 800 at 80% of the pass
   pass 4:     14
   pass 5:      0

The stage then stopped at fill with DPL-0050 (no filler for the SLVT rows: the 35 SLVT cells that repair chose
need SLVT fillers, which the top's list left out) before it wrote its database, so the routed top was lost and T6
has no routed database, GDS or SPEF. ``flow/top/route.tcl`` now lists both Vt's fillers, as the partition's
finishing stage does, and saves ``route_unfilled.odb`` before fill; that change has not been run.

T7: detailed routing of T6 again
================================

``make route-top THREADS=8`` at a2a7435 from T6's saved global route, to save the routed top before fill. It was
stopped by hand 36 minutes into its first pass, once T8's clock tree showed the partition pins balanced, so that
T8 could have its threads; it gave no figure.

T8: each partition pin balanced
===============================

``make route-top THREADS=8`` from T6's scan database (the same placement), with the balance in
``flow/top/clock_balance.tcl`` (dab2912) and the partition input hold cells at global route (d8c9c81). Each round
measures every partition pin and the spine registers' mean at SS with placement estimates, and puts BUFx4 delay
buffers ahead of each pin that is earlier than the target (the latest pin, or the spine registers' mean less the
partition's mean register latency, whichever is later) and at the registers' root when the target is the pins':

.. code-block:: text

   balance round 0 at SS: partition pins 258.9 to 416.4 ps, spine registers less the partition's mean latency 373.4 ps
   balance round 0: 23 delay buffers
   balance round 1 at SS: partition pins 350.8 to 413.5 ps, spine registers less the partition's mean latency 401.7 ps
   balance round 1: 4 delay buffers
   balance round 2 at SS: partition pins 355.9 to 405.4 ps, spine registers less the partition's mean latency 401.7 ps
   balance round 2: 5 delay buffers
   balance round 3 at SS: partition pins 386.6 to 414.8 ps, spine registers less the partition's mean latency 401.7 ps
   balance round 3: 1 delay buffers
   balance round 4 at SS: partition pins 400.1 to 414.8 ps, spine registers less the partition's mean latency 401.7 ps
   delay buffers added by the balance: 33

Straight after the tree builder the pins were 158 ps apart: its H-tree reaches them over leaf wires of different
lengths, and its long-net repair put a BUFx24 on the branch to partition 4 only (seen in a session on T6's global
route). After the stage the pins arrive 399.5 to 413.3 ps at SS and the spine registers 616.9 to 657.0 ps (mean
629.6 ps, against 783.4 ps in T6); the clock tree stage took 407 s against 1,674 s. With global-route estimates
the pins arrive 404.5 to 418.5 ps at SS.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 24 10

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
     - overflow
   * - clock tree, before repair
     - -15.2
     - -26.2
     - n/a / -50.7
     - not run
   * - clock tree, repaired
     - +12.4
     - 0
     - +17.0 / -12.8
     - not run
   * - global route
     - -13.9
     - -23.1
     - +20.5 / -8.6
     - 0
   * - global route, repaired
     - +5.4
     - 0
     - +23.3 / +6.9
     - 0 (12.4%)

After the clock tree 35,491 cells, 4,403.6 um2, two of them SLVT. Two things in the global route stage were
changed during T8, each rerunning only that stage (342 s):

- The incremental route of the nets that repair touched ended in overflow (GRT-0116) after 50 hold buffers, where
  the full route before them had none. The stage now lets the incremental route end in overflow and routes the
  whole top again, which stops it on any overflow: 0 overflow.
- Hold repair left the ``client_rx_ready`` pins of partitions 0, 3, 4 and 7 at -8.6 to -3.5 ps at FF, where the
  partition's view asks for 95 ps of hold at the pin (RSZ-0064). In a session on the saved database, a further
  ``repair_timing -hold`` added ten buffers and left the same four pins unchanged. The spine's registers at FF
  arrive earlier against the partitions' registers than at SS, where the balance is made (mean 344.5 ps against
  the partition pin's 265.0 ps plus the partition's 142.2 ps at FF). The stage now puts an HB1 ahead of each
  partition input under the 8 ps margin whose setup slack is at least 40 ps: six cells in one round, after
  which the worst hold at FF is +6.9 ps.

Detailed routing converged to no violation in eight passes (15,465 / 3,611 / 2,561 / 258 / 28 / 1 / 1 / 0), 3,990
s at eight threads, 12.3 GB at its peak, and the routed database was saved before fill. ``make final-top
THREADS=8`` then filled, extracted and wrote the GDS (185 s and 41 s). With the finishing stage's extracted
parasitics: setup -2.1 ps, hold +8.5 ps at SS and -3.9 ps at FF (TNS -15.1 ps); 35,553 cells, 4,411.0 um2, 60 of
them SLVT (0.2%); partition clock pins 419.3 to 429.3 ps at SS (10 ps apart), spine registers 615.1 to 653.1 ps,
mean 638.3 ps.

S3: the top's first whole sign-off run
======================================

``signoff run signoff/fgmx_top.toml --record -j 8 --out build/top_signoff_S3`` on T8's final database, 7,080 s
to its last check (drc); its figures are in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL fgmx_top (not signed off): 21 passed; failed: gatesim, crossings, power, ir, drc, slack,
   electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  lock, size, design, structure, equiv, bench, placement, coverage, grid, parasitics, corners, macros,
         lvs, exceptions, clocks, constrained, sdc, routing, rtl, mutants, goals
   FAIL  drc         rule/V7.M7.EN.1: 23 markers of V7 enclosure by M7 at the north edge (y 283.86 um, x 480 to
                     489 um), in 343 of the die's 1,711 windows; 153,635 markers in 15 rules that stock blocks
                     break too are not judged
   FAIL  levels      fgmx_partition: the partition's whole run (S2) says FAIL
   ERROR gatesim, power, ir   the final (and synthesised) netlist lacks the RTL's ports line_rx_data,
                              line_rx_valid, line_tx_data, line_tx_valid, client0_tx_data and 60 more
   FAIL  crossings   433 crossings with no [[crossing]] entry (the resets into their synchronizers, the register
                     port's request and acknowledge, and its held data)
   FAIL  electrical  slew: 5,470 pins over at SS, worst line_tx_data[155]$_DFF_P_/SE 445.9 ns (the scan enable);
                     capacitance in shift: 6 pins over, worst scan_in_buffer_19/Y 124.2 fF (at most 92.16)
   FAIL  slack       setup func SS -2.1 ps (u_rx_distributor.expected_cycle[1] to predicted_local[10], one endpoint);
                     hold func FF -7.5 ps (client5_rx_ready to u_partition_5/client_rx_ready, 20 endpoints, -57.3 ps
                     in all); hold shift SS -50.6 ps, TT -41.2 ps, FF -34.7 ps (scan_in[33] to rx_data[471]/SI)

Causes, each read from the reports and the flow:

- The top's synthesis split every bus port into escaped single bits (``splitnets -ports``), which the partition's
  synthesis does not; the netlists then name no port of the RTL's buses.
- The functional SDC holds scan_en and the scan inputs low, and repair leaves a constant net alone, so the scan
  enable's 5,437 flops stayed on one port buffer and the scan input buffers on their long nets.
- The failing hold paths at FF all end at partition inputs, 14 to 19 ps worse than the global-route estimate that
  the hold cells of the global route stage aimed at with an 8 ps margin.
- The shift-mode hold misses on ``scan_in[33]`` are on the spine's own chain, whose first flop the functional
  repair never sees.

- The drc markers were not read further.

Each miss stands in ``signoff/pending`` with its S3 figure. All but the shift-mode hold and the drc markers are
addressed in 2816aa1 (whole bus ports, scan nets repaired with the case analysis lifted, a
25 ps margin for the partition input hold cells) and 00262cb (the crossings, with which ``signoff run --only
crossings`` passes 7 of 7 on T8, ``build/crossings_try``), which T9 runs.

T9: whole bus ports and repaired scan nets
==========================================

``make route-top THREADS=8`` and ``make final-top THREADS=8`` from synthesis, with the flow of ff7d467 (whole bus
ports, scan nets repaired with the case analysis lifted, partition input hold cells at a 25 ps margin with the
clock pins left out). A first attempt without the clock-pin exclusion put 962 hold cells on partition inputs,
clock pins among them, read hold -42.4 ps at SS at global route and was stopped in its detailed route.

- Global placement: the lifted repair buffered the scan enable and the scan inputs with 214 buffers in 12 nets.
- Clock tree: the same balance as T8 (33 delay buffers; partition pins 399.4 to 413.3 ps at SS).
- Global route, repaired: setup +2.1 ps, hold +26.8 ps SS and -2.0 ps FF (TNS -3.0 ps), 110 hold cells ahead of
  partition inputs, no overflow (12.4%).
- Detailed route: 14,984 / 3,417 / 2,674 / 200 / 5 / 4 / 4 / 0 violations in eight passes, 3,896 s.
- Final, extracted: setup -22.0 ps (TNS -70.9 ps, five endpoints, all ``u_rx_distributor.predicted_local``),
  hold +22.1 ps SS and -5.3 ps FF; 35,756 cells, 4,495.2 um2, 52 SLVT; partition clock pins 403.1 to 417.3 ps at
  SS, spine registers mean 638.7 ps.

The setup miss is the path that missed by 2.1 ps in T8 (``expected_cycle`` into ``predicted_local``); the global
route estimate read it 24 ps better than the extracted layout does, and no margin in the flow covers that.

Sign-off checks on T9, ``signoff run signoff/fgmx_top.toml --only slack,electrical,clocks,crossings,power,ir,gatesim
-j 14 --out build/top_signoff_T9`` (a partial run, so no sign-off; read at 22:15 UTC, clocks still running):

.. code-block:: text

   PASS  crossings   7 of 7
   OPEN  gatesim     0 of 24: every test fails from every start at time 0 on tx_interleaver.sv:209, "request
                     for a local slot above 4", in u_partition_0
   OPEN  electrical  slew: 50 pins over at SS, worst place9743/A 458.8 ps; capacitance in shift: scan_in_buffer_6/Y
                     94.4 fF (at most 92.16)
   OPEN  slack       setup func SS -22.0 ps (five endpoints); hold func FF -10.0 ps (four endpoints, worst
                     client0_rx_ready); hold shift SS -50.7 ps (scan_in[33] into rx_data[466])
   OPEN  power       period/reg_clk: the workload runs reg_clk at 0.909 ns, and func signs it off at 4 ns
   OPEN  ir          no figure, since the workload's power is not known

With whole bus ports the gate simulation now runs. The partition's assertion fires at time 0, so its reset input
is high then; by the design plan that input is a pipelined copy of the core reset, whose registers start high
from a random or all-ones start while the spine's request registers hold arbitrary values (read from the log and
the plan, not traced in the netlist). The RTL is frozen, so this report is what an RTL or bench change would name. The scan enable's slew misses are gone
(5,470 to 50 pins, the rest on placement buffers). Power needs a reg_clk period for the workload in the top's
configuration. The rows in ``signoff/pending`` carry these figures.
