# Meadowland-FGMX

Meadowland-FGMX is the fine-grain sub-slot multiplexer and demultiplexer of a metro transport switch. One block
carries 40 slots of 5 Gb/s on a 264-bit line bus and serves up to 24 clients in each of its eight partitions,
each client owning sub-slots of about 10 Mb/s. It is closed on ASAP7 at 1.1 GHz: eight hardened copies of
`fgmx_partition`, each with ten SRAM macros, and the spine logic of `fgmx_top`.

<img src="runs/partition_routed.png" width="360" alt="routed partition: macro band along the north edge, calendars in the south corners">

The routed partition (run P7): the buffer and queue macros along the client edge, transmit west and receive
east, the two calendars in the south corners by the spine edge.

## Status

The design is not signed off. Both levels are routed to GDS with no routing violation. The partition's whole
`signoff run` is recorded (S2, `runs/partition_signoff.rst`: 24 checks pass; slack, clocks and electrical stand
open in `signoff/pending`). The top, built on the routed partition's abstract with each partition clock pin
balanced (run T8), had its first whole `signoff run` (S3, `runs/top_backend.rst`, recorded): 21 checks pass,
among them routing, lvs, clocks, sdc and mutants; gatesim, power and ir could not run on its split bus ports, and
crossings, electrical, slack, drc (23 via enclosure markers at the north edge) and levels (the partition is not
The flow changes for those (whole bus ports, scan nets repaired, crossings listed, wider hold margin at
partition inputs) were run as T9 and checked by a partial sign-off run: crossings pass, the scan enable's slew
misses fall from 5,470 pins to 50, gatesim now runs and fails on a partition assertion at time 0, power needs
a reg_clk period for its workload, and setup fell to -22.0 ps on one spine path (see Open items). RTL is frozen
at 2ad9e45 (below).

| target (specification) | measured | run |
|---|---|---|
| core_clk 1.1 GHz at SS with OCV, setup | partition -5.8 ps (TNS -12.8 ps, five endpoints); top -2.1 ps (one endpoint); flat block -17.2 ps, worst `client3_rx_ready` into a partition clock gate enable (`scripts/flat_timing.tcl`, func) | S2, S3, T8 |
| hold at SS and FF | partition +16.5 ps SS, +3.8 ps FF; top func -7.5 ps FF (20 endpoints at partition inputs), shift -50.6 ps SS on `scan_in[33]`; flat block func +8.5 ps SS, -7.5 ps FF (`client4_rx_ready`), shift -31.7 ps SS (`rx_data[471]`) | S2, S3, T8 |
| routing DRC zero | partition 0; top 0 after eight passes, sign-off `routing` passes at both levels | P7, S2, T8, S3 |
| partition utilization 56% (routed) | 59.30% on 135 x 114.48 um (`scripts/utilization.tcl`); 137.7 x 116.64 um would give 56.1%, in a 600.858 x 288.63 um block (not run) | P7, `runs/partition_close.rst` |
| channels at most 10 um | six of 9.96 um, no cells (`scripts/channels.tcl`) | T8, `runs/checks.rst` |
| cells: 26,000 a partition, 16,000 at the top (requirements) | 42,618 a partition routed at CLIENTS = 24; 35,553 at the top routed and filled | P7, T8 |
| SLVT at most 25% of cells | partition 1.90%; top 0.20% (60 cells), both routed | P7, T8, `runs/checks.rst` |
| clock slew 60 ps at TT | partition 74.3 ps at six of 8,097 clock pins (sign-off `clocks`); top passes `clocks` | S2, S3 |
| one target latency for every core_clk register | top: partition clock pins 419.3 to 429.3 ps at SS (10 ps apart), spine registers 615.1 to 653.1 ps, mean 638.3 ps, against pin plus the partition's 229.6 ps mean (`scripts/clock_report.tcl`) | T8 |
| yield rules (rule audit) | padding and reserved tracks pass at both levels; clock trunk nets leave their layers: partition 59.2 um on M3/M4, top 30.7 um (68 markers), FAIL | P7, T8, `runs/checks.rst` |
| whole sign-off run | partition: 24 pass, slack, electrical and clocks open; top: 21 pass, 8 fail; both recorded, every miss in `signoff/pending` | S2, S3 |
| blocks per 1,000 cycles at least 357 | 357 | CI, S2 |
| mutants 26 of 30 and 14 of 20 | partition 27/30 and 18/20, top 27/30 and 18/20: both pass | CI test of 7531b1c, `runs/mutants.rst` |
| coverage 90% of lines and branches | partition 99.70% / 99.12%, top 99.77% / 99.56% | `runs/coverage.rst`, S2 |
| IR drop 1.0% partition, 2.0% top | partition 0.73% (VSS), 0.65% (VDD), static; top not measured (S3 could not run ir) | S1, S2, S3 |

Figures come from the runs in `runs/runs.rst`, each with its commit. Partition layout figures are from run P7
(RTL 2ad9e45, flow 0633ebf, eight threads); top layout figures from T8 (flow dab2912 with the hold cells of
d8c9c81, eight threads, on the abstract of P7's final database); S3 is the sign-off run on T8. Bench, mutant and
coverage figures are from the testbench of 7531b1c (`runs/bench_speed.rst`, `runs/mutants.rst`,
`runs/coverage.rst`).

RTL freeze: the RTL is frozen at 2ad9e45, the RTL of every layout run since P7. No run, review finding or failing
test has called for an RTL change; the possible reset fault of the register port below is found by reading and
has no failing test yet. From here an RTL change names the report, review finding or failing test that needs it.

Open items:

- Top T9 (flow ff7d467, partial sign-off run, `runs/top_backend.rst`): setup -22.0 ps at five
  `u_rx_distributor.predicted_local` endpoints (the global-route estimate read +2.1 ps); hold -10.0 ps at FF on
  four partition inputs and -50.7 ps in shift mode on `scan_in[33]`; 50 pins over the slew limit, one scan input
  buffer 2 fF over its capacitance limit; gatesim fails on every test at time 0 on the partition's assertion
  `tx_interleaver.sv:209` (its reset input is high then; by the design plan it is a pipelined copy of the core
  reset, whose registers start high from random starts; not traced in the netlist), which an RTL or bench change
  after freeze would name; power and ir wait for a reg_clk period for the
  workload in the top's configuration. No whole sign-off run of T9 yet.
- Top (T8, S3): gatesim, power and ir stopped because the top's synthesis split every bus port into escaped bits;
  the scan enable hung on one port buffer (5,470 pins over the slew limit, 446 ns) and six scan input buffers
  are over their capacitance limit, because the functional SDC holds the scan nets low and repair skips constant
  nets; hold misses at FF on 20 partition inputs (-7.5 ps) and in shift mode on `scan_in[33]` (-50.6 ps); setup
  -2.1 ps on one spine path. 2816aa1 and ff7d467 change the synthesis, the scan net repair and the partition
  input hold cells, and 00262cb lists the crossings (`--only crossings` passes on T8). The shift-mode hold on the
  spine's own chain has no fix yet. No IR figure at the top.
- Flat timing of T8 with both levels' extracted parasitics: func SS setup -17.2 ps, FF hold -7.5 ps, all on the
  `client<N>_rx_ready` inputs; shift hold -31.7 ps SS and -16.2 ps FF on the spine's own chain (`rx_data[471]`),
  none across a partition boundary.
- Partition: five setup endpoints miss by up to 5.8 ps, 24 to 33 pins break the 320 ps slew limit, six clock pins
  break the 60 ps clock slew at TT. The ECO stage with a fresh route (E2) brought these to -1.1 ps, four pins and
  none, but left two routing violations (a short to VDD on M3), so the partition stays as P7
  (`runs/partition_signoff.rst`).
- Rule audit: the clock trunk nets leave M5/M6 (partition) and M6/M7 (top) for short jogs on the layers below;
  no fix written.
- Register port reset, found by reading the RTL and not tested: if `reg_rst_n` is pulled alone while an access
  is in progress, the core side returns to idle about two core cycles after the pin while the synchronized
  request stays high for eight to ten more, and `bus_busy` and `issue_valid` are not reset there, so the access
  may be issued to the configuration bus a second time. The specification says that an access in progress when
  a reset starts is never carried out later. The bench's reset test writes a register where a repeated write
  cannot be seen; a test with a write-one-to-clear register or an assertion that nothing issues during that
  reset would decide it.
- Every sign-off miss of both levels is listed with its figure in `signoff/pending`. The top's drc markers (V7
  enclosure by M7 at the north edge) were not read further.
- The testbench's runs take 93 s (top) and 79 s (partition) of processor time against the 40 s target
  (`runs/bench_speed.rst`).
- The partition is about 60% above the requirements' 26,000 cells at the lowest CLIENTS they allow (24); the
  locked planned sizes (`cells = 52000` for the partition and `32000` for the top) are twice the requirements'
  26,000 and 16,000, and the size check reads the locked figures.
- The outline of 137.7 x 116.64 um for 56% is proposed from P7 and has not been run.
- flow/top/synth.tcl repeats most of flow/synth.tcl, and the top's scan, clock tree and routing stages repeat
  parts of the partition's.

Closed here: full-size RTL of both levels; the testbench's twelve runs pass on both levels; mutants pass at both
levels and run in CI; coverage above 90% on both levels; scan at both levels with the shift simulations (`make
scan-sim-partition`, `make scan-sim-top`) passing and failing on broken chains; the four-state reset simulation;
the project's layout checks and flat timing script, each seen to fail on a bad input (`runs/checks.rst`); both
levels routed to GDS and their whole sign-off runs, recorded; RTL freeze.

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
