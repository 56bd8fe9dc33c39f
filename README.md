# Meadowland-FGMX

Meadowland-FGMX is the fine-grain sub-slot multiplexer and demultiplexer of a metro transport switch. One block
carries 40 slots of 5 Gb/s on a 264-bit line bus and serves up to 24 clients in each of its eight partitions,
each client owning sub-slots of about 10 Mb/s. It is closed on ASAP7 at 1.1 GHz: eight hardened copies of
`fgmx_partition`, each with ten SRAM macros, and the spine logic of `fgmx_top`.

<img src="runs/partition_placed.png" width="360" alt="placed partition: macro band along the north edge, calendars in the south corners">

The placed partition (run P4): the buffer and queue macros along the client edge, transmit west and receive
east, the two calendars in the south corners by the spine edge.

## Status

The design is not signed off, and no whole `signoff run` has been made yet. The RTL of both levels, the testbench
(all twelve runs pass), the constraints of both modes and the flow through detailed placement of both levels
exist. The partition's scan, clock tree and routing stages exist, but routing has not converged (run P5).

| target (specification) | measured | run |
|---|---|---|
| core_clk 1.1 GHz at SS with OCV, setup | partition +2.4 ps placed and -42.5 ps after the clock tree; top +82.4 ps placed, ideal clocks | P4, P6, T1 |
| hold at SS and FF | partition +5.3 ps at FF after the clock tree (4,141 delay cells, mostly on scan inputs); top not measured | P6 |
| partition utilization 56% (routed) | 53.5% after placement, outline 135 x 114.48 um | P4 |
| channels at most 10 um | 9.96 um, no cells | T1 |
| cells: 26,000 a partition, 16,000 at the top (requirements) | 38,801 a partition placed at CLIENTS = 24; 22,637 at the top without taps | P4, T1 |
| SLVT at most 25% of cells | partition 0.6% after the clock tree, top 0% placed | P6, T1 |
| blocks per 1,000 cycles at least 357 | 357 | B1 |
| IR drop 1.0% partition, 2.0% top | not measured | |
| rule audit, zero violations | not written yet | |

Figures come from the runs in `runs/runs.rst`, each with its RTL commit. B1 is `make ci` from a
clean checkout of 2ad9e45 (21 minutes): on both levels the twelve runs pass, in 140 to 155 s of processor time
together. The partition figures are from RTL
6b7e3af and flow 8c11c39; the top's from RTL 6b7e3af and flow 12eef52. A later commit replaces the spine's clock
gates with write enables (about 225 um2), which T1 does not count.

Open items:

- The testbench's twelve runs take 140 to 155 s together against the 40 s that keeps mutants and gate simulation
  affordable; the workload's register bring-up is most of it (`runs/bench_speed.rst`). Coverage and gate simulation have
  not been run. The top's first mutant draw, run outside CI in 50 minutes, caught 19 of 30 and 12 of 20 mutants
  against bars of 85% and 70%, and the partition's 21 of 30 and its control draw passed (`runs/mutants_top.rst`);
  the survivors need better tests, and mutants are not in CI.
- The partition is about 50% above the requirements' 26,000 cells at the lowest CLIENTS they allow (24); the
  outline grew from the planned 115 x 100 um to 135 x 114.48 um, and the block to 589.95 x 284.31 um.
- The locked planned sizes (`cells = 52000` for the partition and `32000` for the top) are twice the
  requirements' 26,000 and 16,000; the size check reads the locked figures.
- Routing of the partition left 134 overflowed edges at 66% utilization in a trial (P5); GDS, an abstract
  from a routed partition, the top's clock tree and routing, the rule audit, flat timing and IR drop are still to
  come.
- The four-state reset simulation (`make reset-xcheck`, in CI) finds no unknown control output after both
  resets at their minimum length, and fails on a copy without the line calendar counter's reset.
- Scan: four chains of 2,024 or 2,025 flops in the partition, and `make scan-sim-partition` shifts through all
  four and fails on `tests/cases/scan_swap.tcl` (P5). The top's own chains are not stitched yet.
- flow/top/synth.tcl repeats most of flow/synth.tcl, with the partition as a black box.

## Use

    make ci                 # the test command: what .ci/run runs
    make place-partition    # partition through detailed placement
    make place-top          # top through detailed placement, on an abstract of the placed partition

`make ci` (about 21 minutes from a clean checkout) runs `signoff run --only lock,design,bench` on both levels, synthesizes and places the partition,
synthesizes the top, runs `signoff run --early` on both, runs `scripts/check_floorplan.tcl`, which holds the
placed partition to the floorplan and scan targets and must fail on `tests/cases/bad_floorplan.tcl`, and runs the
four-state reset simulation (`make reset-xcheck`), which must fail on a copy without one reset. Each flow
stage saves a database under `build/` and reruns only when the content of its inputs changes.

## Tools

The project needs the machine's sign-off command `signoff` (it is the project's sign-off; the project writes no
check that it makes), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and GNU make. The layout pictures also need `xvfb-run`
(Debian package xvfb) and ImageMagick.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers, the partition and the top |
| tb/ | the block testbench, its reference model, and simulation models of the macros and the clock gate |
| constraints/ | SDC of each level by mode (func, shift) |
| flow/ | Yosys and OpenROAD scripts, one a stage, and the make files |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| designs/ | design descriptions of both levels for sign-off |
| doc/ | specification (interface.rst), design plan (plan.rst), review table, integration notes |
| runs/ | run table and records |
