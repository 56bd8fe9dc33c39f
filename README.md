# Meadowland-FGMX

Meadowland-FGMX is the fine-grain sub-slot multiplexer and demultiplexer of a metro transport switch. One block
carries 40 slots of 5 Gb/s on a 264-bit line bus and serves up to 24 clients in each of its eight partitions,
each client owning sub-slots of about 10 Mb/s. It is built on ASAP7 for 1.1 GHz: eight hardened copies of
`fgmx_partition`, each with ten SRAM macros, and the spine logic of `fgmx_top`.

<img src="runs/top_routed.png" width="640" alt="routed block: eight partition outlines in two rows, the spine's wiring between them">

The routed block (run T12): two rows of four partitions, the bottom row mirrored, and the spine between them with
the line bus entering at the west edge. The routed partition (run P9) is in `runs/partition_routed.png`.

## Status

**Both levels are signed off by the machine's sign-off command; the project's own checks are not all met.** The
partition's whole sign-off run S5 on P9 gives `SIGNOFF PASS fgmx_partition`, and the top's whole sign-off run S6 on
T12, the top built on P9's views, gives `SIGNOFF PASS fgmx_top` (29 checks, drc included; both recorded in
`runs/signoff.csv`, records in `runs/closure.rst`). Three of the project's own checks still fail: the rule audit
on the clock layers at both levels, the partition's utilization (55.85% against 56%), and flat timing of the whole
block, whose setup at SS misses by 54.2 ps on the `client<N>_rx_ready` inputs, which sign-off with the
partition's timing views passes. Release 1.0 is not cut. Every open item stands in `signoff/pending` with its figure.

| target (specification) | measured | run, commit |
|---|---|---|
| core_clk 1.1 GHz at SS with OCV, setup | partition +17.5 ps; top +0.9 ps (`client3_rx_ready` into partition 3); shift mode +413.5 ps | S5 on P9 (a6f6b47); S6 on T12 (eb5aea5, 94e1979) |
| hold at SS and FF, both modes | partition +20.0 ps SS, +4.8 ps FF; top +20.1 ps SS, +5.4 ps FF (`client4_rx_ready` into partition 4), both modes | S5; S6 |
| routing DRC zero, DRC and LVS | partition 0, sign-off routing, drc and lvs pass; top routed with 0 violations; sign-off routing, drc (354 windows, 0 violations) and lvs pass | S5; S6 |
| partition utilization 56% (routed) | 55.85% (`scripts/utilization.tcl`), which the script fails as under its 56.0% floor | P9 |
| outline fixed at RTL freeze | partition 137.7 x 116.64 um, block 600.858 x 288.63 um, six channels of 9.996 um | P9, T12 |
| channels at most 10 um | six of 9.996 um, no cells (`scripts/channels.tcl`) | T12 |
| SLVT at most 25% of cells | partition 2.16%; top 0.03% (10 of 30,626 cells) | P9, T12 |
| clock slew 60 ps at TT | partition 34.1 ps; top 38.5 ps | S5; S6 |
| port skew at port registers | partition 27.8 ps at SS against 45.45 ps (80.0 ps on P8); top 20.5 ps at SS | S5; S6 |
| one target latency for every core_clk register | top T12 at SS with extracted parasitics: spine registers 653.0 to 700.9 ps (mean 678.7 ps), partition clock pins 438.2 to 466.2 ps, against the views' 225.6 ps mean latency; `scripts/clock_report.tcl` passes at every corner and mode | T12 |
| yield rules (rule audit) | padding and reserved tracks pass at both levels; clock trunk off its layers: partition 71 markers, 67.1 um; top 35 markers, 22.6 um (T11: 123, 39.0 um) | P9, T12 |
| IR drop 1.0% partition, 2.0% top | partition 0.734% VDD, 0.574% VSS; top 1.54% VDD, 1.52% VSS with the plan's bumps (4.27% and 4.46% on T10) | S5; S6 |
| power at the signed-off periods | partition 25.1 mW, top 220.0 mW, 201.1 mW of it in the partitions, with SRAMs at the specification's figures (plan: 235 mW) | S5; S6 |
| blocks per 1,000 cycles at least 357 | 357 | S5, S6 |
| mutants 26 of 30 and 14 of 20 | partition 28/30 and 18/20; top 27/30 and 18/20 | S5; S6 |
| coverage 90% of lines and branches | partition 99.72% / 99.18%; top 99.79% / 99.60% | S5; S6 |
| gate-level simulation | partition 24 of 24; top 24 of 24 | S5; S6 |
| flat timing of the block (project's check) | SS functional setup -54.2 ps on every `client<N>_rx_ready` into its partition (TNS -2,161 ps), which sign-off with the views passes; hold +20.1 ps SS; FF functional and both shift-mode runs pass (hold +5.5 ps at FF) | T12's final database with S6's SPEF, P9 with S5's |
| cells: 26,000 a partition, 16,000 at the top (requirements' estimates) | 42,599 a partition routed, at CLIENTS = 24, the lowest allowed; top 36,639 routed | P9, T12 |

The locked `cells` figures (52,000 and 32,000) are sign-off ceilings at twice the requirements' estimates; the
size check allows synthesized cells up to 1.5 times them, and both levels pass it.

Figures come from the runs in `runs/runs.rst` and `runs/closure.rst`, each with its commit. P9 ran the flow of
a6f6b47 from synthesis at eight threads. T12 ran the flow of 2ed7323 from synthesis at seven threads on the views
of P9's final database, and its three ECO rounds the flow of b079980, 0d07361 and eb5aea5; one cell that the third
round left unconnected was removed by the procedure of 94e1979 in a step by hand before finishing.

RTL freeze: the RTL was frozen at 2ad9e45. Five changes followed, each named by a report or a failing test
(`runs/runs.rst`, RTL freeze): the partition's reset register at its pin and the arming of its checks (twice),
the decoder's holding-entry gates, the register port's handshake reset, and the distributor's map lookup.

Open items:

- Flat timing of the block (P9 and T12's final database, `build/checks_T12f`): functional setup at SS -54.2 ps
  on every `client<N>_rx_ready` input into its partition (TNS -2,161 ps); FF functional and both shift-mode runs
  pass (worst hold +5.5 ps at FF). On T12's first ECO round it read -55.1 ps. The partition's views
  read these inputs 64 ps more easily than flat timing: their input checks carry no derate and no input slew, and
  the port budgets' reference register lies among the spine's registers, 29 ps earlier than the partitions'. The
  top's delay cells for hold at those inputs follow the views and cost the setup. The fix (views with derated,
  slew-aware input checks and the top's pin slew in their latency, a tree balanced on midway arrivals, an ECO
  that reads them) is described in `runs/closure.rst` and not yet made; it needs the top rebuilt from its tree.
- Rule audit, clock layers: partition 71 markers and 67.1 um (P9), top 35 markers and 22.6 um (T12). Global
  route puts 60 of the partition's markers on trunk nets that lost their layers in layer assignment; a trunk rule
  that puts them first cleared every stray guide at global route at both levels, but has not been through a
  detailed route or a rebuild of either level. The other markers are the detailed router's landings and jogs.
- Partition utilization 55.85% against 56%: the outline was frozen on P7's cell area and the partition has since
  shrunk.
- T12's ECO rounds were started by hand with each stage's environment, at seven threads, and the ECO scripts
  changed between rounds, so `make final-top` from a clean checkout does not repeat T12 exactly.
- Release 1.0 is not cut: `make signoff` from a clean checkout has not been run. From empty it builds the
  partition (about two hours), then the top (about three and a half), then both sign-off runs (about one hour
  each).
- The flow's code of the two levels still repeats in synthesis, scan and the clock tree; CI takes about 25
  minutes against the 20 aimed at.
- Surviving mutants: three of 30 and two of 20 at the top, two and two at the partition, each listed in the
  sign-off runs' notes, have no sharper test yet.

Closed here: full-size RTL of both levels; the testbench's runs pass on both levels; mutants and coverage pass at
both levels and run in CI; scan at both levels with the shift simulations; the four-state reset simulation; the
project's layout checks, each seen to fail on a bad input; the partition's sign-off (S5); the top's sign-off (S6) on a top built on the signed-off partition's views; the
partition's setup and port skew (gated branches moved at global route, a 20 ps setup margin there); the top's
setup on `predicted_local` (one-hot lookup select); the gate-level simulation of the top (checks armed after eight
reset cycles); SRAM power counted once at sign-off, and the top's IR drop with the 2.0 um M8 and M9 mesh; the
top's slew on long wires (repeaters halfway to far loads in the ECO); flat timing with nets joined across partition
pins; `make handoff` from P9's and T12's final databases (`build/handoff`, every view present, rule audit reports
failing on clock layers as above).

## Use

    make ci                          # the test command: what .ci/run runs
    make final-partition THREADS=8   # partition to build/partition/final.gds
    make abstract-top THREADS=8      # the partition's LEF and one Liberty view a corner, from its final database
    make final-top THREADS=8         # top to build/top/final.gds, through its three ECO rounds
    make handoff                     # hand-off views of both final databases into build/handoff
    make signoff                     # everything from a clean checkout, both sign-off runs and the project's checks
    make checks                      # rule audit, utilization, channels, SLVT share, clock report, flat timing

`make ci` runs, side by side under `make -k -j 8`: `signoff run --only lock,design,bench,coverage` on both levels,
the mutant checks of both levels, the partition's flow through placement and the top's synthesis, `signoff run
--early` on both, `scripts/check_floorplan.tcl` (which must fail on `tests/cases/bad_floorplan.tcl`) and the
four-state reset simulation (`make reset-xcheck`, which must fail on a copy without one reset). From a clean clone of df1b1a7 with an empty HOME it passed in 1,495 s (25 minutes), with one three-thread timing run beside it.
Each flow stage saves a database under `build/` and reruns only when the content of its inputs, its tool
versions or its thread count change. Both levels are meant to run at one thread count (eight): the top's GDS takes
the partition's GDS as a prerequisite, so a top target at another count rebuilds the partition from its floorplan.
T12 ran at seven, beside other work, and its GDS was streamed by the rule's command by hand for that reason.

## Tools

The project needs the machine's sign-off command `signoff` (it is the project's sign-off; the project writes no
check that it makes), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 and GNU make. The layout pictures also need `xvfb-run`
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
