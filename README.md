# Meadowland-FGMX

Meadowland-FGMX is the fine-grain sub-slot multiplexer and demultiplexer of a metro transport switch. One block
carries 40 slots of 5 Gb/s on a 264-bit line bus and serves up to 24 clients in each of its eight partitions,
each client owning sub-slots of about 10 Mb/s. It is closed on ASAP7 at 1.1 GHz: eight hardened copies of
`fgmx_partition`, each with ten SRAM macros, and the spine logic of `fgmx_top`.

<img src="runs/partition_routed.png" width="360" alt="routed partition: macro band along the north edge, calendars in the south corners">

The routed partition (run P7): the buffer and queue macros along the client edge, transmit west and receive
east, the two calendars in the south corners by the spine edge.

## Status

The design is not signed off. The partition is routed to GDS with no routing violation, and its whole `signoff
run` is recorded (S2, `runs/partition_signoff.rst`: 24 checks pass; slack, clocks and electrical stand open in
`signoff/pending`). The top is now built on the routed partition's abstract (run T6): it routes globally with no
overflow and setup met, and its detailed routing reached zero violations in six passes, but the stage then
stopped at fill (no SLVT filler listed) before saving, so it has no routed database, GDS or whole sign-off run.
RTL is frozen at 2ad9e45 (below).

| target (specification) | measured | run |
|---|---|---|
| core_clk 1.1 GHz at SS with OCV, setup | partition -5.8 ps (TNS -12.8 ps, five endpoints), sign-off; top +0.5 ps at global route, repaired | S2, T6 |
| hold at SS and FF | partition +16.5 ps SS, +3.8 ps FF (sign-off +3.8 ps); top -52.8 ps SS, -62.8 ps FF at global route, -39.8 ps FF with placement estimates on four partition `client_rx_ready` pins; flat block -102.7 ps SS, -97.6 ps FF, worst from `client<N>_rx_ready` (`scripts/flat_timing.tcl`, func) | P7, S2, T6 |
| routing DRC zero | partition 0 violations; top 0 after six passes of detailed routing, not saved (the stage stopped at fill) | P7, T6 |
| partition utilization 56% (routed) | 59.30% on 135 x 114.48 um (`scripts/utilization.tcl`); 137.7 x 116.64 um would give 56.1% (not run) | P7, `runs/checks.rst` |
| channels at most 10 um | six of 9.96 um, no cells (`scripts/channels.tcl`) | T5, `runs/checks.rst` |
| cells: 26,000 a partition, 16,000 at the top (requirements) | 42,618 a partition routed at CLIENTS = 24; 35,898 at the top after its clock tree stage | P7, T6 |
| SLVT at most 25% of cells | partition 1.90% routed; top 0.1% (35 cells) after its clock tree stage | P7, T6, `runs/checks.rst` |
| clock slew 60 ps at TT | partition 74.3 ps at six of 8,097 clock pins (sign-off `clocks`) | S2 |
| one target latency for every core_clk register | top registers 6.9 ps early on average against the partition pins plus their mean register latency (229.6 ps) at SS, but the partition pins spread over 149 ps | T6 |
| yield rules (rule audit) | partition: padding and reserved tracks pass; 59.2 um of five clock trunk nets on M3 and M4, FAIL | P7, `runs/checks.rst` |
| whole sign-off run | partition: 24 checks pass, slack, electrical and clocks open (all in `signoff/pending`), recorded in `runs/signoff.csv`; top not run | S2 |
| blocks per 1,000 cycles at least 357 | 357 | CI, S2 |
| mutants 26 of 30 and 14 of 20 | partition 27/30 and 18/20, top 27/30 and 18/20: both pass | CI test of 7531b1c, `runs/mutants.rst` |
| coverage 90% of lines and branches | partition 99.70% / 99.12%, top 99.77% / 99.56% | `runs/coverage.rst`, S2 |
| IR drop 1.0% partition, 2.0% top | partition 0.73% (VSS), 0.65% (VDD), static; top not measured | S1, S2 |

Figures come from the runs in `runs/runs.rst`, each with its commit. Partition layout figures are from run P7
(RTL 2ad9e45, flow 0633ebf, eight threads); top layout figures from T6 (flow 4da30b9, eight threads, on the
abstract of P7's final database). Bench, mutant and coverage figures are from the testbench of 7531b1c
(`runs/bench_speed.rst`, `runs/mutants.rst`, `runs/coverage.rst`).

RTL freeze: the RTL is frozen at 2ad9e45, the RTL of every layout run since P7. No run, review finding or failing
test calls for an RTL change: the partition's setup, slew and clock slew misses are layout repairs, and the top's
misses lie in its clock tree and hold repair. From here an RTL change names the report, review finding or failing
test that needs it. The freeze is declared before the top's first whole sign-off run, which may still call for one.

Open items:

- Top (T6): the eight partition clock pins arrive 149 ps apart at SS (partition 6 earliest, partition 4 latest;
  `scripts/clock_report.tcl` on the global-route database), which the balance loop, comparing means only, does not
  see; it explains the flat timing misses below. Block insertion is about 880 ps at SS.
  Hold at global route misses by 52.8 ps at SS and 62.8 ps at FF (TNS -2,186 ps); with placement
  estimates only the `client_rx_ready` inputs of partitions 0, 3, 4 and 7 miss (-32.8 to -39.8 ps at FF), which
  hold repair could not fix. The balance loop put ten delay buffers ahead of each partition clock pin and seven at
  the registers' root, where one or two should do (its second step read 5 ps a buffer). No saved routed top, GDS,
  SPEF, whole sign-off run, or IR figure at the top; the fill fix in `flow/top/route.tcl` has not been run. Flat timing of T6's global route with the routed partition in every
  copy: SS setup -85.2 ps, hold -102.7 ps, FF hold -97.6 ps (func; shift -96.0 / -95.2 ps), the worst paths all from the `client<N>_rx_ready`
  inputs, whose budget counts from the flat block's mean clock arrival (`runs/top_backend.rst`).
- Partition: five setup endpoints miss by up to 5.8 ps, 24 to 33 pins break the 320 ps slew limit (scan enables of
  the receive fill registers), six clock pins break the 60 ps clock slew at TT. The ECO stage (`flow/eco.tcl`)
  repaired all three before its detailed route (run E1), and that route broke with pins not reached on the
  routed database (`runs/partition_signoff.rst`).
- Rule audit of the routed partition: five clock trunk nets leave 59.2 um of wire on M3 and M4.
- Every sign-off miss is listed with its figure in `signoff/pending`.
- The testbench's runs take 93 s (top) and 79 s (partition) of processor time against the 40 s target: each
  register access costs about 22 core cycles and the workload writes 3,840 calendar words (`runs/bench_speed.rst`).
- The partition is about 60% above the requirements' 26,000 cells at the lowest CLIENTS they allow (24); the
  locked planned sizes (`cells = 52000` for the partition and `32000` for the top) are twice the requirements'
  26,000 and 16,000, and the size check reads the locked figures.
- The outline of 137.7 x 116.64 um for 56% is proposed from P7 and has not been run.
- flow/top/synth.tcl repeats most of flow/synth.tcl, and the top's scan, clock tree and routing stages repeat
  parts of the partition's.

Closed here: full-size RTL of both levels; the testbench's twelve runs pass on both levels; mutants pass at both
levels and run in CI; coverage above 90% on both levels; scan at both levels with the shift simulations (`make
scan-sim-partition`, `make scan-sim-top`) passing and failing on broken chains; the four-state reset simulation;
the project's layout checks and flat timing script, each seen to fail on a bad input (`runs/checks.rst`); the
partition's whole sign-off run, recorded; RTL freeze.

## Use

    make ci                 # the test command: what .ci/run runs
    make final-partition THREADS=8   # partition to build/partition/final.gds
    make abstract-top THREADS=8      # the partition's LEF and one Liberty view a corner, from the routed database
    make final-top THREADS=8         # top to build/top/final.gds (not yet run to its end)
    make signoff            # everything from a clean checkout, both sign-off runs and the project's checks
    make checks             # rule audit, utilization, channels, SLVT share, clock report, flat timing

`make ci` (about 60 minutes from a clean checkout on a shared machine, of which mutants take 10 and 32)
runs `signoff run --only lock,design,bench,mutants` on both levels, synthesizes and places the
partition, synthesizes the top, runs `signoff run --early` on both, runs `scripts/check_floorplan.tcl`, which
holds the placed partition to the floorplan and scan targets and must fail on `tests/cases/bad_floorplan.tcl`,
and runs the four-state reset simulation (`make reset-xcheck`), which must fail on a copy without one reset.
Each flow stage saves a database under `build/` and reruns only when the content of its inputs, its tool
versions or its thread count change. The top's stages depend on the partition's, so both levels run at one thread
count (eight).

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
