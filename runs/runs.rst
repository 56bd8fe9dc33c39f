====
Runs
====

Each row is one run of the project's flow that decided something. Slack is at SS (0.63 V, 100 C) with 5% OCV
and the specification's uncertainty, with ideal clocks up to placement; hold is at FF and is measured from the
clock tree on. Area is
standard-cell area without macros. Utilization follows the design plan's definition.

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 22 9 7 7 8 9 10 10

   * - run
     - level, RTL
     - outline (um)
     - stage reached
     - WNS (ps)
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - P1
     - partition, CLIENTS = 32, working tree before f81e9dc
     - 115 x 100
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 45,315
     - 6,116
   * - P2
     - partition, CLIENTS = 32, working tree before f81e9dc
     - 115 x 148.5
     - detailed placement
     - +0.9
     - 0
     - not run
     - not run
     - not run
     - 47,338
     - 6,808
   * - P3
     - partition, CLIENTS = 24, RTL 6b7e3af
     - 115 x 100
     - global placement failed (GPL-0301)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 36,272 at synthesis
     - 4,894 at synthesis
   * - P4
     - partition, CLIENTS = 24, RTL 6b7e3af
     - 135 x 114.48
     - detailed placement
     - +2.4
     - 0
     - not run
     - not run
     - not run
     - 38,801
     - 5,694

   * - P5
     - partition, clock gates of TX, registers and RX queue as enables (not kept)
     - 135 x 114.48
     - global route, stopped (overflow)
     - -261.1
     - -24,908
     - -59.8 at FF
     - 134 edges
     - not run
     - 51,934
     - 7,053

   * - P6
     - partition, CLIENTS = 24, RTL 4b07faf
     - 135 x 114.48
     - clock tree, repaired
     - -42.5
     - -77.8
     - +5.3 at FF
     - not run
     - not run
     - 45,384
     - 6,623

   * - P7
     - partition, CLIENTS = 24, RTL 2ad9e45
     - 135 x 114.48
     - clock tree, repaired
     - +9.4
     - 0
     - -3.9 at FF
     - not run
     - not run
     - 42,270
     - 6,276

   * - P7
     - as above
     - 135 x 114.48
     - global route, repaired
     - +5.0
     - 0
     - +10.0 at FF
     - 0
     - not run
     - 42,618
     - 6,308

   * - P7
     - as above
     - 135 x 114.48
     - routed, extracted, GDS
     - -5.5
     - -12.0
     - +3.8 at FF
     - 0
     - 0
     - 42,618
     - 6,308

   * - T2
     - top, RTL 2ad9e45, view of the placed partition
     - 589.95 x 284.31
     - detailed placement
     - +86.1
     - 0
     - not run
     - not run
     - not run
     - 33,294
     - 4,121

   * - T4
     - top, view of the partition's clock tree
     - 589.95 x 284.31
     - global route, repaired; detailed route stopped
     - -117.1
     - -479.7
     - +7.1 at FF
     - 0
     - 16,030 after the first pass
     - 35,036
     - 4,374

   * - T5
     - as T4, placed at density 0.40
     - 589.95 x 284.31
     - global route, repaired; detailed route stopped
     - -94.1
     - -301.2
     - +6.5 at FF
     - 0
     - 14,257 after the first pass
     - 33,473 placed
     - 4,139 placed

   * - E1
     - partition ECO on P7's route.odb, RTL 2ad9e45
     - 135 x 114.48
     - repair on the extracted layout; detailed route crashed
     - +2.3 before routing
     - 0
     - +4.7 at FF
     - not run
     - crash
     - not written
     - not written

   * - T6
     - top on the abstract of P7's final database, RTL 2ad9e45
     - 589.95 x 284.31
     - global route, repaired; detailed route 0 violations after six passes, stopped at fill unsaved
     - +0.5
     - 0
     - -62.8 at FF
     - 0
     - 0 (not saved)
     - 35,898 after the tree
     - 4,445 after the tree
   * - E2
     - partition ECO on P7's route.odb, fresh route, RTL 2ad9e45
     - 135 x 114.48
     - finished database (not used); sign-off run stopped after 24 checks
     - -1.1
     - -2.9
     - +5.6 at FF
     - 0
     - 2
     - not counted
     - not counted
   * - T8
     - top on the abstract of P7's final database, RTL 2ad9e45
     - 589.95 x 284.31
     - GDS; whole sign-off run S3
     - -2.1
     - -2.1
     - -7.5 at FF
     - 0
     - 0
     - 35,553
     - 4,411
   * - T9
     - top from synthesis on the abstract of P7's final database, RTL 2ad9e45
     - 589.95 x 284.31
     - GDS; partial sign-off run (slack, electrical, crossings, power, ir, gatesim)
     - -22.0
     - -70.9
     - -10.0 at FF
     - 0
     - 0
     - 35,756
     - 4,495
   * - P8
     - partition, CLIENTS = 24, RTL 75b437f
     - 137.7 x 116.64
     - global route, repaired
     - +5.1
     - 0
     - +9.1 at FF
     - 0
     - not run
     - 42,857
     - 6,288
   * - P8
     - as above
     - 137.7 x 116.64
     - GDS; whole sign-off run S4
     - -13.0
     - -105.7
     - +4.0 at FF
     - 0
     - 0
     - 42,857
     - 6,288
   * - E3
     - partition ECO on P8's route.odb
     - 137.7 x 116.64
     - ECO detailed route, stopped at its 30th pass
     - -3.3
     - -6.5
     - +6.1 at FF (before route)
     - 0
     - 276
     - 18 cells changed
     - not measured
   * - T10
     - top from synthesis on the views of P8's global-route database, RTL 823188f
     - 600.858 x 288.63
     - global route, repaired
     - +15.7
     - 0
     - -3.9 at FF
     - 0
     - not run
     - 36,310 after the tree
     - 4,553
   * - T10
     - as above
     - 600.858 x 288.63
     - detailed route, extracted (ECO stage's first report)
     - -12.8
     - -27.6
     - -5.1 at FF; shift -47.4 at SS
     - 0
     - 0
     - not measured
     - not measured
   * - P9
     - partition, CLIENTS = 24, RTL 352acdb
     - 137.7 x 116.64
     - global route, repaired (fifth attempt of the stage)
     - +19.1
     - 0
     - +10.0 at FF
     - 0
     - not run
     - 42,599
     - 6,275
   * - P9
     - as above
     - 137.7 x 116.64
     - GDS; whole sign-off run S5, SIGNOFF PASS
     - +17.5
     - 0
     - +4.8 at FF
     - 0
     - 0
     - 42,599
     - 6,275
   * - T11
     - top from synthesis on the views of P8's final database, RTL 5c48ed0
     - 600.858 x 288.63
     - global route, repaired
     - -9.1
     - -33.4
     - +6.9 at FF
     - 0
     - not run
     - 35,519 after the tree
     - 4,508
   * - T11
     - as above
     - 600.858 x 288.63
     - detailed route, extracted (ECO stage's first report)
     - +4.8
     - 0
     - -1.3 at FF; shift -46.1 at SS
     - 0
     - 0
     - 36,110
     - 4,553
   * - T11
     - as above, signed off with P9's views
     - 600.858 x 288.63
     - GDS; sign-off run without drc (``build/top_signoff_T11``); pins of P8, so not a valid block with P9
     - passes
     - 0
     - -21.2 at FF
     - 0
     - 0 (router); lvs 1,185 opens
     - 36,264
     - 4,569
   * - T12
     - top from synthesis on the views of P9's final database, RTL 5c48ed0
     - 600.858 x 288.63
     - global route, repaired
     - -3.3
     - -3.3
     - +5.7 at FF
     - 0
     - not run
     - 35,928 after the tree
     - 4,586
   * - T12
     - as above
     - 600.858 x 288.63
     - detailed route, extracted (first ECO round's first report)
     - +15.7
     - 0
     - -8.0 at FF; shift -49.9 at SS
     - 0
     - 0
     - 36,349
     - 4,621
   * - T12
     - as above, three ECO rounds
     - 600.858 x 288.63
     - GDS; whole sign-off run S6, SIGNOFF PASS (``build/signoff_top``)
     - +0.9
     - 0
     - +5.4 at FF
     - 0
     - 0 (router, drc, lvs)
     - 36,639
     - 4,654
   * - P10
     - partition, CLIENTS = 24, RTL 352acdb, trunk rule at global route
     - 137.7 x 116.64
     - GDS; finishing stage's report
     - +10.2
     - 0
     - +4.5 at FF
     - 0
     - 0 (router)
     - 42,574
     - 6,272
   * - T13
     - T12's third round through a fourth ECO round on P9's corrected views
     - 600.858 x 288.63
     - finished, extracted (no GDS)
     - +4.1
     - 0
     - -12.1 at FF
     - 0
     - 0 (router)
     - 36,625
     - 4,653
   * - P11
     - partition, CLIENTS = 24, RTL 352acdb, client inputs held 30 ps early
     - 137.7 x 116.64
     - GDS; whole sign-off run S8, SIGNOFF PASS (``build/signoff_partition``)
     - +9.6
     - 0
     - +4.4 at FF
     - 0
     - 0 (router, drc, lvs)
     - 42,827
     - 6,298
   * - T14
     - T13 through a fifth ECO round on P11's views, read again with P11's abstract
     - 600.858 x 288.63
     - GDS; whole sign-off run S7, SIGNOFF PASS (``build/signoff_top``)
     - +0.16
     - 0
     - +5.8 at FF
     - 0
     - 0 (router, drc, lvs)
     - 36,662
     - 4,657
   * - T15
     - T14 through a sixth ECO round on P11's views with bus-bit capacitance, read again with P11's abstract
     - 600.858 x 288.63
     - GDS; whole sign-off run S9, SIGNOFF PASS (``build/signoff_top``)
     - +0.14
     - 0
     - +5.6 at FF
     - 0
     - 0 (router, drc, lvs)
     - 36,656
     - 4,657
   * - T16
     - trial of d8141c1's symmetric partition clock tree on the scan database of 228e6d4's release run, its
       partition's views (RTL before 7354365), seven threads, four ECO rounds
     - 600.858 x 288.63
     - finishing stage; flat timing passes SS functional (+4.7) and SS shift; no sign-off run
     - +0.02
     - 0
     - +6.0 at FF
     - 0
     - 0 (router)
     - 35,910
     - 4,589
   * - P13
     - partition, RTL 7354365 (release run of d8141c1)
     - 137.7 x 116.64
     - GDS; whole sign-off run S11, SIGNOFF FAIL (clocks: port skew 61.8 ps, clock slew 69.9 ps at TT)
     - +6.8
     - 0
     - +2.8 at FF
     - 0
     - 0 (router, drc, lvs)
     - 42,721
     - 6,295
   * - T17
     - top, RTL 7354365, symmetric partition clock tree (release run of d8141c1, on P13's views)
     - 600.858 x 288.63
     - GDS; whole sign-off run S12 beside S11, SIGNOFF FAIL (power, ir and levels found no partition report;
       record)
     - +1.2
     - 0
     - +4.3 at FF
     - 0
     - 0 (router, drc, lvs)
     - 35,833
     - 4,528
   * - P14
     - trial of 003873e's clock tree stage on P13's scan database, four threads
     - 137.7 x 116.64
     - global route (one repair round)
     - +4.9
     - 0
     - +3.1 at FF
     - 0
     - not run
     - 42,666
     - 6,288
   * - P15
     - partition, RTL 7354365 (release run of caa75f9: leaf buffers beside their registers, second repair round)
     - 137.7 x 116.64
     - GDS; whole sign-off run S13 by hand, SIGNOFF FAIL (slack: setup -0.14 ps on one endpoint); clocks pass
     - -0.14
     - -0.14
     - +2.7 at FF
     - 0
     - 0 (router, drc, lvs)
     - 42,720
     - 6,294
   * - E4
     - partition ECO stage of d04d9cb on P15's routed database
     - 137.7 x 116.64
     - ECO detailed route, 20 markers from its 9th to its 30th pass, 167 after the first marker pass; stopped
     - +8.9 (before route)
     - 0
     - +2.7 at FF
     - 0
     - 20, then 167
     - 4 cells changed
     - not measured
   * - P16
     - P15 through the ECO stage of b97fc42 (one swap to SLVT, nothing routed)
     - 137.7 x 116.64
     - GDS not rebuilt; sign-off run S14 by hand, SIGNOFF FAIL (three open nets at the swapped cell; lvs on P15's
       GDS; the pending row of P15's miss)
     - +17.3 (extracted, stage)
     - 0
     - +2.7 at FF
     - 0
     - 3 open nets
     - 42,720
     - 6,294
   * - E5
     - partition ECO stage of 646ae88 on P15's routed database (the swap's three nets routed again)
     - 137.7 x 116.64
     - ECO detailed route, 23 markers from its 9th to its 30th pass, 180 after the first marker pass; stopped
     - +8.9 (before route)
     - 0
     - +2.7 at FF
     - 0
     - 23, then 180
     - 1 cell changed
     - not measured
   * - P17
     - P15 through the ECO stage of 7d05752 (one swap to SLVT in place, nothing routed); the partition of the
       release run of 7d05752
     - 137.7 x 116.64
     - GDS; whole sign-off run S15 by hand, see ``closure.rst``, seventh round
     - +15.0 (extracted, stage)
     - 0
     - +2.7 at FF
     - 0
     - 0 (router, drc, lvs)
     - 42,720
     - 6,294
   * - T18
     - top, RTL 7354365, on P15's views (release run of caa75f9 to d04d9cb)
     - 600.858 x 288.63
     - first ECO round (4,239 s, 0 router violations); stopped in the second for the release run of 7d05752
     - -4.3
     - -8.3
     - +5.6 at FF
     - 0
     - 0 (router)
     - not measured
     - not measured
   * - E6
     - top ECO round of 01ba40f by hand on T18's first-round database (partition pins balanced)
     - 600.858 x 288.63
     - second ECO round routed and extracted (4,723 s)
     - +20.8
     - 0
     - +5.1 at FF
     - 0
     - 0 (router)
     - not measured
     - not measured
   * - T19
     - top, RTL 7354365, on P17's views (release run of 7d05752)
     - 600.858 x 288.63
     - GDS after four ECO rounds (two routed, two with nothing to repair); sign-off by hand, see ``closure.rst``,
       eighth round
     - +20.0 (extracted, stage)
     - 0
     - +4.7 at FF
     - 0
     - 0 (router)
     - 35,979
     - 4,543
   * - T20
     - top, RTL 7354365, on P17's views (release run of 7d05752 continued at c684943: the top's ECO rounds with
       the input hold margin)
     - 600.858 x 288.63
     - GDS after four ECO rounds (two routed, two with nothing to repair); sign-off by hand, see ``closure.rst``,
       ninth round
     - +20.0 (extracted, stage)
     - 0
     - +4.7 at FF
     - 0
     - 0 (router)
     - 36,072
     - 4,552
   * - P18
     - partition, RTL 065e35b (netlist the same at 917c8a9), release run of the new RTL
     - 137.7 x 116.64
     - GDS; sign-off runs S20 (record failed on the RTL's growth) and S21 after the record was written again, see
       ``closure.rst``, tenth round
     - +4.1 (extracted, stage)
     - 0
     - +6.3 at FF
     - 0
     - 0 (router, drc, lvs)
     - 45,437
     - 6,664
   * - T21
     - top, RTL 917c8a9, on P18's views (release run of the new RTL)
     - 600.858 x 288.63
     - GDS after four ECO rounds (one routed, three with nothing to repair); sign-off run S22, see
       ``closure.rst``, tenth round
     - +1.5 (extracted, stage)
     - 0
     - +6.3 at FF
     - 0
     - 0 (router)
     - 36,227
     - 4,554
   * - P19
     - partition, RTL e077932, release run of the deskew's index jump
     - 137.7 x 116.64
     - GDS after one ECO repair (a slew buffer, routed again); sign-off run S23, see ``closure.rst``, eleventh round
     - +9.8 (extracted, stage)
     - 0
     - +3.8 at FF
     - 0
     - 0 (router)
     - 46,377
     - 6,731
   * - T22
     - top, RTL e077932, on P19's views
     - 600.858 x 288.63
     - global route, repaired (stopped once on stray trunk guides, passed with 53b1e1b); its detailed route was
       stopped unfinished, since the partition's port skew repair changes its views
     - +22.9
     - 0
     - +6.6 at FF
     - 0
     - not run
     - not counted
     - not counted
   * - P20
     - partition, RTL e077932, P19's routed database through the ECO stage of 121cb00
     - 137.7 x 116.64
     - GDS after one ECO round (nine clock skew buffers, routed again after one DRT-1231 retry); not signed off
     - -1.1 (extracted, stage)
     - -1.1
     - +3.7 at FF
     - 0
     - 0 (router)
     - not counted
     - not counted
   * - P21
     - partition, RTL e077932, P19's routed database through the two ECO rounds of 7869bf0
     - 137.7 x 116.64
     - GDS (second round: one SLVT swap in place); rule audit failed (101 clock-layer markers, 82.0 um), not
       signed off
     - +7.8 (extracted, stage)
     - 0
     - +3.7 at FF
     - 0
     - 0 (router)
     - 46,386
     - 6,732
   * - P22
     - partition, RTL e077932, P19's routed database through the two ECO rounds of 9ba4526
     - 137.7 x 116.64
     - GDS after one ECO round (eight clock skew buffers, routed again after one DRT-1231 retry; the second round
       changed nothing); sign-off run S24, see ``closure.rst``, twelfth round
     - +9.9 (extracted, stage)
     - 0
     - +3.7 at FF
     - 0
     - 0 (router)
     - 46,385
     - 6,732
   * - T23
     - top, RTL e077932, on P22's views, top stages at twelve threads
     - 600.858 x 288.63
     - first ECO round routed (0 violations); stopped in the second round's incremental detailed route, no GDS, not
       signed off; see ``closure.rst``, thirteenth round
     - -4.9 (extracted, first round)
     - -10.4
     - +2.0 at FF
     - 0
     - 0 (router)
     - 29,914 (SLVT script, first round)
     - not counted
   * - P23
     - partition, RTL e077932, P22's flow from a clean build folder
     - 137.7 x 116.64
     - GDS after one ECO round (eight clock skew buffers, as P22; the second round changed nothing); sign-off run
       S27, see ``closure.rst``, fourteenth round
     - +9.9 (extracted, stage)
     - 0
     - +3.7 at FF
     - 0
     - 0 (router)
     - 46,385
     - 6,732
   * - T24
     - top, RTL e077932, on P23's views, top stages at twelve threads
     - 600.858 x 288.63
     - GDS after four ECO rounds (two routed, two with nothing to repair); sign-off run S28, flat timing and
       hand-off, see ``closure.rst``, fourteenth round
     - +1.3 (S28)
     - 0
     - +5.6 at FF
     - 0
     - 0 (router)
     - 35,971
     - 4,545

Records: ``partition_size.rst`` (P1 to P4), ``partition_route.rst`` (P5, P6), ``partition_close.rst`` (P7: scan
in leaf order, the SRAM clock branch, routing, GDS and the abstract), ``top_backend.rst`` (T2 to T5: top scan,
clock tree and routing), ``partition_signoff.rst`` (S1, the first whole sign-off run of the routed partition, flow 0633ebf),
``checks.rst`` (the project's own layout checks and flat timing; the routed partition's rule audit, utilization,
SLVT share and clock report), S2 (the recorded whole sign-off run of P7), E1 and E2 in ``partition_signoff.rst``, T6 to T8 and S3 in
``top_backend.rst``, ``bench_speed.rst`` (testbench runtime),
``mutants.rst`` (every mutant draw), ``coverage.rst``, and ``closure.rst`` (P8, E3, T10 and S4 at the frozen
outline; P9, S5, T11, T12 and S6 in its second round; P10, T13, P11, S8, T14 and S7 in its third; T15, S9 and the release runs in its fourth; S10, P12 and T16 in its fifth; P13, T17, S11, S12, P14, P15 and S13 in its sixth; E4, P16, S14, E5, P17, S15, T18 and E6 in its seventh; S16, T19 and S18 in its eighth; T20 and S19 in its ninth; P18, S20, S21, T21 and S22 in its tenth; P19, S23 and T22 in its eleventh; P20, P21, P22, S24 and S25 in its twelfth; S26 and T23 in its thirteenth; P23, S27, T24 and S28 in its fourteenth).

P7 ran the flow committed as 0633ebf, at eight threads. T2 to T5 ran the flow committed as cfc7f42, at four
threads, except that the top clock tree's balance loop took a first step of 16 ps, since made 32 ps and not run. P7's last three rows are from
slack with global-route estimates (the first two) and from the extracted layout (the last). T4 and T5 read the
partition as the abstract of its clock-tree database, not of the routed one.

E1 ran flow/eco.tcl as committed in 4da30b9 but for the SRAM exclusion added after it, at eight threads. T6 ran the
flow committed as 4da30b9 at eight threads; its hold is the global-route estimate after repair. E2 ran the ECO stage
of 36c161b at eight threads; its slack row is sign-off's (setup at SS, hold at FF), in a build folder of its own.
T7 reran T6's detailed route at a2a7435 and was stopped in its first pass. T8 ran the flow of dab2912 with the
global route stage of d8c9c81 at eight threads, from T6's scan database; its slack row is S3's, the whole
sign-off run on its final database (``top_backend.rst``). T9 ran the top from synthesis with the flow of ff7d467
at eight threads; its slack row is that of the partial sign-off run on its final database.

P9 ran the flow of a6f6b47 from synthesis at eight threads; its first four attempts of the global route stage
stopped or were stopped (``closure.rst``). T11 ran the flow of c0fced6 (the top's scripts are the same at a6f6b47)
from synthesis at seven threads, on the views of P8's final database, beside P9. T12 ran the flow of 2ed7323 from
synthesis at seven threads on the views of P9's final database, and its three ECO rounds the flow of b079980,
0d07361 and eb5aea5, with one step by hand before finishing (``closure.rst``).

P10 ran the flow of 4b3e609 and P11 that of 7d8614e, each from synthesis at eight threads in a build folder of its
own. T13 is T12's cleaned third-round database through a fourth ECO round of dda3725 on P9's views with the
corrected input checks, and T14 that database through a fifth round of 175e634 on P11's views, both by hand at
seven threads; T14 was then finished and read again from its DEF with P11's abstract (``closure.rst``).
T15 is T14's fifth-round database through a sixth round of cb98572 on P11's views with the bus bits'
capacitance, by hand at seven threads, then finished and read again with P11's abstract (``closure.rst``).
P13 and T17 are the release run of d8141c1, ``make signoff`` from a clean clone at eight threads, run in two parts
(``closure.rst``, sixth round); their rows give sign-off's setup at SS and hold at FF. P14 ran the clock tree and
global route stages of 003873e by hand on P13's scan database. P15 is the partition of the release run of caa75f9,
and S13 its sign-off run started by hand while that run went on with the top. E4, P16, E5 and P17 ran the
partition's ECO stage by ``make`` in a clone of its own at eight threads on P15's routed database, and S14 and S15
are sign-off runs of P16 and P17 by hand (``make signoff-partition`` with an output folder of its own, six jobs).
T18 is the top of the release run of caa75f9, continued at d04d9cb; its rows give the ECO stage's extracted figures.
E6 ran the second ECO round of 01ba40f by hand at eight threads on T18's first-round database and views.
T19 is the top of the release run of 7d05752 (``make signoff`` at eight threads, continued after the checkout
pulled be84927 and 9a4d3b1), stopped when its top's final database and GDS were written; its row gives the
finishing stage's extracted figures.
T20 is the same run continued in its checkout at c684943, whose top ECO stage changed: the stamps of the
partition, its views and the top through detailed route held, and the four ECO rounds, finishing and GDS ran at
eight threads; it was stopped again before its sign-off steps. Its row gives the finishing stage's setup and the
last ECO round's FF hold.
T21 is the top of the release run of the new RTL (``make abstract-top`` and ``make final-top`` at eight threads
in the checkout of P18, at 917c8a9 and from 55cdc13 on, whose later commits change tests and documents only).
Its detailed route was stopped once in its fourth pass and ran again from the global route database; its row
gives the finishing stage's extracted figures.
P19 is the partition of the release run of e077932 (``make final-partition`` at eight threads in a clean clone
of e077932, which later pulled 4eb3e5a, tests only). Its row gives the ECO stage's extracted setup and hold, and
the finishing stage's cells and area.
P20, P21 and P22 continue that checkout from P19's routed database, whose stamps held: ``make final-partition`` at
eight threads after it pulled 121cb00 (P20, one ECO round with the clock skew buffers), 7869bf0 (P21, a second
round) and 9ba4526 (P22, no buffer that turns a leaf net into a trunk net). P21's first round gave a database equal
byte for byte to P20's. Their rows give the last ECO round's extracted setup and hold.
T23 is the top on P22's views (``make abstract-top`` at eight threads and ``make final-top`` at TOP_THREADS = 12,
at f352a53, in P22's build folder), stopped in its second ECO round; its row gives the first round's extracted
figures as the second round read them.
P23 and T24 are the release run of 0d07276 from an empty build folder (``make final-partition`` and ``make
abstract-top`` at eight threads, ``make final-top`` at TOP_THREADS = 12), after P22's and T23's folder was gone.
P23's stage figures equal P19's up to detailed route and P22's after it. T24's equal T23's through its first ECO round and the
second round's repair. T24's row gives sign-off's setup at SS and hold at FF, and the finishing stage's cells and
area.

RTL freeze
==========

The RTL is frozen at 2ad9e45, the RTL of P7, S1, S2, E1, E2, T6, T8 and S3. No run, review finding or failing test calls for
an RTL change: the partition's misses in S2 are layout repairs, and the top's lie in its clock tree and hold repair.
After the freeze an RTL change names the report, review finding or failing test that needs it. The freeze is
declared before the top's first whole sign-off run.

RTL changes after the freeze, each with the report or test that called for it:

- 0bdf91b: the partition registers its reset at the pin, and the spine hands each partition the copy one stage
  ahead of its column (S2 slack: -5.8 ps from ``core_rst_n`` into clock-gate enables); the partition's checks
  wait for their first reset (T9 gatesim: every test failed at time 0 on ``tx_interleaver.sv:209``).
- 75b437f: the decoder's holding entries take every word, so their clock-gate enable no longer depends on
  ``client_rx_ready`` (flat timing of T8: -17.2 ps from ``client3_rx_ready`` into such an enable).
- 823188f: the register port's handshake reset waits for the request to fall (the new ``reset_reg`` case failed
  on the frozen RTL: BENCH FAIL cycle 16510, a cut write issued a second time after its ``reg_ack``); the
  return-path assertions of the spine arm after eight cycles of reset.
- 352acdb: the partition's checks arm after eight low cycles of their reset in a row, since seven registers between
  the block's reset pin and a partition module can start low (T10 gatesim: seeds 2 and 3 failed on
  ``tx_interleaver.sv:217`` at time 0).
- 5c48ed0: the distributor's map lookup selects its entries by a one-hot register one cycle ahead of the cycle
  count (T10: setup -14.5 ps at ``u_rx_distributor.predicted_local``, through the count's increment and wrap); the
  register port asserts that each level of the synchronized request is taken at most once (the weakness of the
  ``reset_reg`` case in ``closure.rst``).
- The receive queue keeps a client in the dropping state when a start block meets a queue that is still full
  after its error block was written (``test=long_packets`` of ea1533a failed on the frozen RTL: BENCH FAIL cycle
  23298, a second error word after a drop). The interface specification (Receive, Queue full) drops and counts
  such a block and keeps the state; the RTL went back to waiting for room and wrote a second error block. With the
  change the partition's bench passes 15 of 15 and the top's 16 of 16 (``signoff run --only design,bench``).
  P11, T15, S8 and S9 were built and signed off on the RTL before this change.
- 065e35b: three defects, each shown by a run of the bench that failed on the RTL before it (``signoff run --only
  bench`` of 9e01bf0 at both levels; the partition passed 12 of 15 items and the top 13 of 16, and only the new runs
  failed).

  * The transmit buffer compared a pointer plus one with base + size as a 10-bit sum, which a region that runs past
    512 never meets, so that region's pointer ran round the whole buffer. ``test=region_wrap``: BENCH FAIL cycle
    20912, partition 0 client 2, block 101050006ea648004 where 2c002000000000078 was expected (another client's
    stored packet overwritten). The write and read pointers now wrap modulo 512 and return to the region's base.
  * The deskew counted a head behind from 1,950 above the next index to release, one above the last released
    index, so a block exactly 1,950 after the last release (and head block 194 against index block 0 at a frame
    distance of 9) was held as later. ``test=deskew_half_edge``: BENCH FAIL cycle 30194, partition 0, client 4
    received slot 0's block of index 501 while slot 1 took part with no block. The behind test now takes
    (head - index) mod 3,900 from 1,949 on.
  * A release started two cycles after its completing block and a released entry stayed taken for five more, so
    a slot that joined and completed an index one or two cycles before an early slot's next block made that block
    a sixth, and all six of the early slot's blocks were dropped. ``test=deskew_join``: BENCH FAIL cycle 20307,
    deskew_error set by join 11 of slot 1 (losses at about 7 of 48 joins). The equal and behind flags are now
    registered for the head and index of the next cycle, so a release starts one cycle after its completing block,
    a block in the release step no longer counts against the five, and each slot has a sixth entry for the block
    that arrives beside it. A sixth block while the oldest is not in the release step now drops the oldest, as
    the interface specification (Deskew) states, where the RTL before dropped every block of the slot
    (``test=deskew_drop_oldest``, written for the partition's mutant 90, ``mutants.rst``).

  With the change both benches pass (partition 15 of 15 in 444 s, top 16 of 16 in 475 s, with coverage of lines
  99.62% and 99.72%, branches 99.18% and 99.60%), and the partition's mutants pass (804 s). P17, T20, S16 and S19
  were built and signed off on the RTL before this change. The three runs share the bench's entries with earlier
  ones (``+test=underrun,region_wrap`` and so on), since the design check allows at most 12 entries.
- e077932: the deskew jumps its release index to the earliest oldest block of the slots that take part when none of
  them holds the index. It used to step one index a cycle, so after a slot that had held every release back left,
  the remaining slots met the index only after as many cycles as the held indices (up to 1,949), and each block
  that arrived meanwhile counted against the five. ``test=deskew_long_hold`` (slot 3 of partitions 7 and 0, 556
  blocks behind slot 0, takes part for 320 periods and leaves): BENCH FAIL cycle 10782 on the RTL before, partition 7
  client 5 never received slot 35's block of index 1717, 23 data blocks lost up to 245 cycles after the leave was
  answered, and ``deskew_error`` set again after its clear. In the jump the equal flags are set for the earliest
  heads, so the release step starts in the next cycle, one cycle after the start that a completing block gives.
  With the change both benches pass (partition 15 of 15, top 16 of 16). Partition synthesis gives 40,161 cells
  (39,113 before). P18, T21, S21 and S22 were built and signed off on the RTL before this change.
