=====================================
Sign-off of the routed partition (S1)
=====================================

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
