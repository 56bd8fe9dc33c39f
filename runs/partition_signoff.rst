==========================================
Sign-off of the routed partition (S1, S2)
==========================================

``signoff run signoff/fgmx_partition.toml --out build/partition_signoff -j 8``, whole, both modes, every corner,
on the routed partition of run P7 (RTL 2ad9e45, flow 0633ebf, its final.odb, final.gds and synth.v), 2,056 s on
a machine shared with the CI run. Of 33 checks, 24 pass, 6 are not applicable and 4 fail::

    PASS lock, placement, size, structure, grid, design, crossings, parasitics, corners, lvs, equiv, exceptions,
         constrained, sdc, routing, macros, bench, coverage, power, drc, ir, rtl, gatesim, mutants
    N/A  frozen, rebuilt, antenna, levels, goals, faults
    FAIL electrical   7 of 13 items passed
            fail slew/func/SS: 28 pins over; worst rx_fill[192]_reg/SE 0.3547 ns (at most 0.32)
            fail slew/func/FF: 33 pins over; worst rx_fill[192]_reg/SE 0.3621 ns (at most 0.32)
            (and func/TT, shift/SS, shift/TT, shift/FF alike)
    FAIL slack        35 of 36 items passed
            fail setup/func/SS: -0.005814 ns (at least 0), core_rst_n to
                 u_rx.u_queue.g_client[7].u_fill_gate.u_cell/ENA; 5 of 25451 endpoints miss, by 0.01281 ns in all
    FAIL clocks       8 of 10 items passed
            fail slew/func/TT: 74.345 ps (at most 60), u_tx.u_buffer.g_queue[0].entry_block[59]_reg/CLK; 6 of 8097 pins over
            fail slew/shift/TT: the same
    ERROR record      runs/signoff.csv has no row for fgmx_partition: run once with --record, and commit it
    figures: synth_cells=36228 die_area_um2=15455 core_area_um2=15042 cell_area_um2=6229.9 wire_length_um=2.8146e+05
             power_mw=56.793 period_ns=0.909 setup_slack_ns=-0.005814 hold_slack_ns=0.003828 timed_endpoints=42882

IR drop, static with ideal supplies over the 21 M6 pin shapes of each rail: VDD 0.655% (4.58 mV at
``u_rx.u_queue.u_bank1_low.u_macro``), VSS 0.729% (5.1 mV), against 1.0%. The power of the fakeram macros is
only what their Liberty states, so power and drop are estimates. drc passed with 16,761 markers in 12 rules that
the kit's stock blocks break too, which the command does not judge. gatesim passed all 24 items on the synthesis
and final netlists.

The four misses stand in ``signoff/pending``. The slack, slew and clock slew misses are what the ECO stage
(``flow/eco.tcl``) is written for; it has not been run. The next whole run is to be made with ``--record``.

S2: recorded run
================

``signoff run signoff/fgmx_partition.toml --record -j 6 --out build/partition_signoff_S2``, whole, on the same
routed partition as S1 (final.odb of P7, unchanged), 2,440 s beside the top's runs, with signoff 1.6d. It wrote
``runs/signoff.csv``. The same 24 checks pass with the same figures (setup -5.8 ps, hold +3.8 ps, power 56.8 mW);
slack, clocks and electrical stand open under their pending rows with the S1 figures; record failed only because
the pending row for the missing record then had nothing under it, and that row is removed::

    OPEN  slack, clocks, electrical
    FAIL  record       fail pending/*: nothing fails under the pending row fgmx_partition:record: remove the row
    SIGNOFF FAIL fgmx_partition (not signed off): 24 passed; failed: record; open: slack, clocks, electrical

E1: the ECO stage on the routed partition
=========================================

``make build/partition/eco.odb THREADS=8`` on P7's route.odb, with the ECO stage as committed in 4da30b9 less the
SRAM exclusion, which was added after this run. With the extracted parasitics it read setup -5.5 ps (TNS -12.0),
hold +16.5 ps at SS and +3.8 ps at FF, as sign-off did. The clock leaf rule put a buffer ahead of the six
transmit holding-queue registers (at 78 ps of slew at SS, 74 at TT), and, without the exclusion, ahead of each of
the ten SRAM clock pins (63 to 74 ps at SS); repair_design buffered six slew nets, repair_timing fixed the five
setup endpoints by resizing six cells (five to a faster Vt) and added five hold buffers. With extracted parasitics on the unchanged
nets it then read setup +2.3 ps, hold +19.8 ps at SS and +4.7 ps at FF, and 280 nets lost their wires.

Its detailed route then broke: the router reported pins not reached by the guides on 10,518 nets and stopped with
``checkConnectivity break`` on net ``_00002_`` and a crash (signal 11). No eco.odb was written, and the routed
partition stays as in P7. Why the guides of untouched nets no longer reached their pins was not found. The next
attempt is to destroy every signal wire after the edits and route the whole partition again from a fresh global
route, which took about 75 minutes in P7.

E2: the ECO stage with a fresh route
====================================

``make build/partition/eco.odb THREADS=8`` on P7's route.odb with the ECO stage as committed after E1: the edits
as before (the clock leaf rule now left the SRAM clock pins alone and put one buffer ahead of the six transmit
holding-queue registers; repair_design buffered six slew nets, repair_timing resized six cells and added one hold
buffer), reading with extracted parasitics on the unchanged nets setup +2.3 ps, hold +19.8 ps at SS and +5.3 ps at
FF. Every signal wire was then removed and the partition routed again: global route without overflow (29.5% of
the resources), detailed route 20,769 violations after the first pass, 4,103 after the second, 396 after the
fourth, 18 after the ninth, and 2 from the fifteenth to the thirtieth, where it stopped (6,452 s for the stage,
1 h 38 min of it in detailed routing, 17.3 GB at the peak). Both are on M3 between net ``_00009_`` (a scan input
and logic net of the transmit encoder) and VDD, at (38.88, 103.39) and (38.79, 103.93), by a hold cell and three
AO32 cells.

The finishing stage on ``eco.odb`` (``make final-partition PARTITION_FINAL_SOURCE=eco THREADS=8`` in a build
folder of its own, 171 s), with the extracted parasitics of the fresh route: setup -0.9 ps (TNS -2.6 ps), hold
+22.9 ps at SS and +5.6 ps at FF; four pins over the 320 ps slew limit (worst 358.4 ps at ``input7/A``, then the
outputs of two hold cells); the stage report's worst clock slew 74.8 ps, at SS, the same for the registers and
the SRAM clock pins. The fresh route took back
part of what the repair gained on P7's wires, and its two routing violations fail sign-off's ``routing`` and
``lvs``, which P7 passes, so P7 stays the partition under the top.

``signoff run signoff/fgmx_partition.toml -j 6 --out build/partition_signoff_E2`` on that final database, without
``--record``, was stopped by hand after 24 of its checks had reported (gatesim and rtl still running), to free
the threads for the top. drc, ir, power, grid, placement, equiv, structure and the timing set-up checks passed;
it confirms the stage's figures:

.. code-block:: text

   FAIL  lvs       fail shorts: 1 shorts: VDD to _00009_
   OPEN  electrical  slew/func/SS: 4 pins over; worst input7/A 0.3584 ns (at most 0.32), hold6450/Y 0.3482 ns
   OPEN  slack     setup/func/SS: -0.001077 ns, client_rx_ready to u_rx.u_decoder.g_hold[1].u_gate.u_cell/ENA;
                   3 of 25451 endpoints miss, by 0.00294 ns in all
   FAIL  clocks    fail pending/slew/*: nothing fails under the pending row fgmx_partition:clocks:slew/*
   FAIL  routing   rules/Metal_Spacing/M3 and rules/Short/M3: VDD and _00009_ at 38.879 103.410 and 38.788 103.950 um

The clock leaf buffer closed the clock slew (no pin over 60 ps at TT), the setup miss fell from -5.8 to -1.1 ps
and the slew misses from 24-33 pins to four; the fresh route's short against VDD is new.
