# Meadowland-FGMX

Meadowland-FGMX is the fine-grain sub-slot multiplexer and demultiplexer of a metro transport switch. One block
carries 40 slots of 5 Gb/s on a 264-bit line bus and serves up to 24 clients in each of its eight partitions,
each client owning sub-slots of about 10 Mb/s. It is closed on ASAP7 at 1.1 GHz: eight hardened copies of
`fgmx_partition`, each with ten SRAM macros, and the spine logic of `fgmx_top`.

<img src="runs/partition_routed.png" width="360" alt="routed partition: macro band along the north edge, calendars in the south corners">

The routed partition (run P7): the buffer and queue macros along the client edge, transmit west and receive
east, the two calendars in the south corners by the spine edge.

## Status

The design is not signed off. The partition is routed to GDS with no routing violation and has had its first
whole `signoff run` (S1, `runs/partition_signoff.rst`: SIGNOFF FAIL on four checks, all listed as pending); the top is scanned and clock-treed and routes globally with no
overflow, but its detailed routing has not converged, so it has no GDS and no whole sign-off run. RTL is not
frozen yet. The RTL has not changed since 2ad9e45.

| target (specification) | measured | run |
|---|---|---|
| core_clk 1.1 GHz at SS with OCV, setup | partition -5.5 ps (TNS -12.0 ps, five endpoints) routed and extracted; top -94.1 ps at global route on the partition's clock-tree view | P7, T5 |
| hold at SS and FF | partition +16.5 ps SS, +3.8 ps FF routed; top +26.3 / +6.5 ps at global route; flat timing on clock-tree databases -145 ps on spine-to-partition paths | P7, T5, `runs/checks.rst` |
| routing DRC zero | partition 0 violations; top 14,257 after its first pass, stopped | P7, T5 |
| partition utilization 56% (routed) | 59.3% on 135 x 114.48 um; 137.7 x 116.64 um would give 56.1% (not run) | P7 |
| channels at most 10 um | six of 9.96 um, no cells (`scripts/channels.tcl`) | T5, `runs/checks.rst` |
| cells: 26,000 a partition, 16,000 at the top (requirements) | 42,618 a partition routed at CLIENTS = 24; 33,473 at the top placed | P7, T5 |
| SLVT at most 25% of cells | partition 1.8% routed; top 0.18% after its clock tree | P7, `runs/checks.rst` |
| clock slew 60 ps at TT | partition 74.3 ps at six of 8,097 clock pins (sign-off `clocks`) | S1 |
| whole sign-off run | partition: 24 checks pass, slack, electrical, clocks and record fail (all in `signoff/pending`); top not run | S1 |
| blocks per 1,000 cycles at least 357 | 357 | CI |
| mutants 26 of 30 and 14 of 20 | partition 27/30 and 18/20, top 27/30 and 18/20: both pass | CI test of 7531b1c, `runs/mutants.rst` |
| coverage 90% of lines and branches | partition 99.70% / 99.12%, top 99.77% / 99.56% | `runs/coverage.rst` |
| IR drop 1.0% partition, 2.0% top | partition 0.73% (VSS), 0.65% (VDD), static; top not measured | S1, `runs/partition_signoff.rst` |

Figures come from the runs in `runs/runs.rst`, each with its commit. Partition layout figures are from run P7
(RTL 2ad9e45, flow 0633ebf, eight threads); top layout figures from T5 (flow cfc7f42, four threads). Bench,
mutant and coverage figures are from the testbench of 7531b1c (`runs/bench_speed.rst`, `runs/mutants.rst`,
`runs/coverage.rst`).

Open items:

- Top: detailed routing leaves about 5,200 M2 end-of-line violations after its first pass whatever the cell
  density (T4, T5), cause not found; the top has not been built on the routed partition's abstract; setup misses
  by 94 ps at global route; the functional scan-out budget was the line ports' 410 ps and is now a nominal 100 ps, since scan
  outputs carry no data in functional mode (not rerun). Flat timing on the clock-tree databases shows the top's
  registers clocked about 300 ps ahead of the partitions' registers: the top tree is balanced to the partition's
  clock pins, not to its registers.
- Partition (S1): the first whole run was made without `--record`; five setup endpoints miss by up to 5.8 ps (three from `core_rst_n` into clock gate enables), 48 pins
  break the 320 ps slew limit at SS (33 of them scan enables), and six clock pins break the 60 ps clock slew at
  TT. The ECO stage (`flow/eco.tcl`) is written for these and has not been run. Clock skew is 132 ps at SS, from
  the gated branches.
- Every miss is listed with its figure in `signoff/pending`.
- The testbench's runs take 93 s (top) and 79 s (partition) of processor time against the 40 s target: each
  register access costs about 22 core cycles and the workload writes 3,840 calendar words (`runs/bench_speed.rst`).
- The partition is about 60% above the requirements' 26,000 cells at the lowest CLIENTS they allow (24); the
  locked planned sizes (`cells = 52000` for the partition and `32000` for the top) are twice the requirements'
  26,000 and 16,000, and the size check reads the locked figures.
- No RTL freeze; the outline of 137.7 x 116.64 um for 56% is proposed from P7 and has not been run.
- flow/top/synth.tcl repeats most of flow/synth.tcl, and the top's scan, clock tree and routing stages repeat
  parts of the partition's.

Closed here: full-size RTL of both levels; the testbench's twelve runs pass on both levels; mutants pass at both
levels and run in CI; coverage above 90% on both levels; scan at both levels with the shift simulations (`make
scan-sim-partition`, `make scan-sim-top`) passing and failing on broken chains; the four-state reset simulation;
the project's layout checks and flat timing script, each seen to fail on a bad input (`runs/checks.rst`).

## Use

    make ci                 # the test command: what .ci/run runs
    make final-partition THREADS=8   # partition to build/partition/final.gds
    make abstract-top THREADS=8      # the partition's LEF and one Liberty view a corner, from the routed database
    make final-top THREADS=4         # top to build/top/final.gds (detailed routing has not converged)
    make signoff            # everything from a clean checkout, both sign-off runs and the project's checks
    make checks             # rule audit, utilization, channels, SLVT share, clock report, flat timing

`make ci` (about 60 minutes from a clean checkout on a shared machine, of which mutants take 10 and 32)
runs `signoff run --only lock,design,bench,mutants` on both levels, synthesizes and places the
partition, synthesizes the top, runs `signoff run --early` on both, runs `scripts/check_floorplan.tcl`, which
holds the placed partition to the floorplan and scan targets and must fail on `tests/cases/bad_floorplan.tcl`,
and runs the four-state reset simulation (`make reset-xcheck`), which must fail on a copy without one reset.
Each flow stage saves a database under `build/` and reruns only when the content of its inputs, its tool
versions or its thread count change: keep one thread count for a level.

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
