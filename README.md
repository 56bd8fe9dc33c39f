# Meadowland-FGMX

Meadowland-FGMX is the fine-grain sub-slot multiplexer and demultiplexer of a metro transport switch. One block
carries 40 slots of 5 Gb/s on a 264-bit line bus and serves up to 24 clients in each of its eight partitions,
each client owning sub-slots of about 10 Mb/s. It is built on ASAP7 for 1.1 GHz: eight hardened copies of
`fgmx_partition`, each with ten SRAM macros, and the spine logic of `fgmx_top`.

<img src="runs/top_routed.png" width="640" alt="routed block: eight partition outlines in two rows, the spine's wiring between them">

The routed block (run T15): two rows of four partitions, the bottom row mirrored, and the spine between them with
the line bus entering at the west edge. The routed partition (run P11) is in `runs/partition_routed.png`.

## Status

**The current RTL is not signed off, and release 1.0 is not cut.** A bench test of 7354365's parent showed the
receive queue writing a second error word where the interface specification asks for one, and 7354365 changed the
queue (`runs/runs.rst`, RTL freeze). Every database below was built from the RTL before that change. Release 1.0's
candidate is d8141c1 (the changed queue and a symmetric clock tree for the partition pins); its `make signoff` from
a clean checkout at eight threads started at 07:03 UTC on 2026-12-26 and has not finished.

On the RTL before the change both levels were signed off by the machine's sign-off command: the partition's whole
sign-off run S8 on P11 gives `SIGNOFF PASS fgmx_partition` (28 checks), as does S10 on the partition of the clean
run of 228e6d4 (29 checks), and the top's whole sign-off run S9 on T15, timed with P11's views, gives `SIGNOFF PASS
fgmx_top` (29 checks, drc included); S8 and S9 are recorded in `runs/signoff.csv`, and all three in
`runs/closure.rst`. The top's setup margin there is +0.14 ps. Two of the project's own checks fail on those
databases: flat timing of the whole block, whose functional setup at SS misses by 10.4 ps on client inputs (the
derate on the top's long clock tree, see below), and the rule audit on the clock layers at both levels. T15 was
made by hand ECO rounds, so it does not follow from the committed flow by one command. Every open item stands in
`signoff/pending` with its figure.

The earlier sign-off of the top (S6 on T12) rested on views whose input checks had no derate and no input slew;
timed with corrected views T12 reads -24.6 ps of setup, and flat timing read -54.2 ps. S6 stays recorded as run.

| target (specification) | measured | run, commit |
|---|---|---|
| core_clk 1.1 GHz at SS with OCV, setup | partition +9.6 ps; top +0.14 ps (`client7_rx_ready` into partition 7); shift mode partition and top pass (top +413.5 ps in flat timing) | S8 on P11 (7d8614e); S9 on T15 (cb98572) |
| hold at SS and FF, both modes | partition +20.6 ps SS, +4.4 ps FF; top +20.1 ps SS, +5.6 ps FF, both modes | S8; S9 |
| routing DRC zero, DRC and LVS | partition 0, sign-off routing, drc and lvs pass; top routed with 0 violations; sign-off routing, drc (258 rules, 0 markers) and lvs pass | S8; S9 |
| partition utilization 56% (routed) | 56.06% (`scripts/utilization.tcl`), which passes | P11 |
| outline fixed at RTL freeze | partition 137.7 x 116.64 um, block 600.858 x 288.63 um, six channels of 9.996 um | P11, T15 |
| channels at most 10 um | six of 9.996 um, no cells (`scripts/channels.tcl`) | T15 |
| SLVT at most 25% of cells | partition 2.65%; top 0.05% (15 of 30,643 cells) | P11, T15 |
| clock slew 60 ps at TT | partition 35.7 ps; top 38.5 ps | S8; S9 |
| port skew at port registers | partition 34.2 ps at SS against 45.45 ps; top 20.5 ps at SS against 45.45 ps | S8; S9 |
| one target latency for every core_clk register | top T15 at SS with extracted parasitics: spine registers 678.7 to 726.5 ps (mean 704.4 ps), partition clock pins 438.5 to 466.4 ps, against P11's 237.1 ps view latency (partition registers 246.4 to 309.9 ps behind the pin); `scripts/clock_report.tcl` passes at every corner and mode | T15 |
| yield rules (rule audit) | padding and reserved tracks pass at both levels; clock trunk off its layers: partition 43 markers, 10.1 um (P9: 71, 67.1 um); top 35 markers, 22.7 um | P11, T15 |
| IR drop 1.0% partition, 2.0% top | partition 0.717% VDD, 0.552% VSS; top 1.540% VDD, 1.524% VSS with the plan's bumps | S8; S9 |
| power at the signed-off periods | partition 25.2 mW, top 220.7 mW, with SRAMs at the specification's figures (plan: 235 mW) | S8; S9 |
| blocks per 1,000 cycles at least 357 | 357 | S8, S9 |
| mutants 26 of 30 and 14 of 20 | partition 29/30 and 19/20 (S8), 30/30 and 20/20 with the tests of a7dae14 (CI); top 29/30 and 20/20 | S8, CI of a7dae14; S9 |
| coverage 90% of lines and branches | partition 99.72% / 98.90%; top 99.79% / 99.40% | S8; S9 |
| gate-level simulation | partition 24 of 24; top 24 of 24 | S8; S9 |
| flat timing of the block (project's check) | SS functional setup -10.4 ps from `client7_rx_ready` into partition 7 (TNS -100.5 ps), which sign-off with the views passes; hold +9.8 ps SS, +5.0 ps FF; SS shift, FF functional and FF shift pass | T15 with its finishing stage's SPEF, P11 with S8's |
| cells: 26,000 a partition, 16,000 at the top (requirements' estimates) | 42,827 a partition routed, at CLIENTS = 24, the lowest allowed; top 36,656 routed | P11, T15 |

The locked `cells` figures (52,000 and 32,000) are sign-off ceilings at twice the requirements' estimates; the
size check allows synthesized cells up to 1.5 times them, and both levels pass it.

Figures come from the runs in `runs/runs.rst` and `runs/closure.rst`, each with its commit. P11 ran the flow of
7d8614e from synthesis at eight threads, and a clean run of cb98572 repeated it bit for bit through detailed
routing. T15 is the top T12 (the flow of 2ed7323 from synthesis at seven threads, on P9's views, with three ECO
rounds of b079980, 0d07361 and eb5aea5 and one cell removed by hand by the procedure of 94e1979), taken through a
fourth ECO round of dda3725 on P9's views with corrected input checks (T13), a fifth of 175e634 on P11's views
(T14) and a sixth of cb98572 on P11's views with the bus bits' capacitance, then finished and read again from its
DEF with P11's abstract by `flow/top/refresh_abstract.tcl`. P11's pins and routing-layer obstructions are those of
P9 (compared by that script), so T12's wiring stays valid on P11. All rounds ran by hand at seven threads.

RTL freeze: the RTL was frozen at 2ad9e45. Six changes followed, each named by a report or a failing test
(`runs/runs.rst`, RTL freeze): the partition's reset register at its pin and the arming of its checks (twice),
the decoder's holding-entry gates, the register port's handshake reset, the distributor's map lookup, and the
receive queue's dropping state (7354365).

Open items:

- Flat timing of the block (P11 and T15's final databases, `build/checks_T15`): functional setup at SS -10.4 ps
  from `client7_rx_ready` into partition 7's registers (TNS -100.5 ps), then client inputs of partitions 5, 3, 6
  and 0 at -5 to -9 ps, which the top with the views reads at +0.14 to +9 ps; hold passes (+9.8 ps SS, +5.0 ps
  FF), and FF functional and both shift-mode runs pass. The same input has +33.0 ps on the partition alone (S10's
  parasitics). The port budgets count from a reference register's late clock arrival and the capturing register
  takes its early one: 32.8 ps apart inside the partition, 99.7 ps apart in flat timing, where the derate acts on
  about 660 ps of clock and partition 7's pin arrives 17.4 ps before the pins' mean. The 35 ps that the block's
  budget leaves the top covers its port wire but not that (`runs/closure.rst`, fifth round). d8141c1 gives the
  partition pins a symmetric tree: on 228e6d4's scan database it brought them within 0.7 ps of each other and
  111 ps earlier, and global route read setup +13.7 ps against -11.5 ps. Taken through route, the four ECO rounds
  and the finishing stage (T16, a trial on the RTL before 7354365, no sign-off run), it passes flat timing at SS
  in both modes (functional setup +4.7 ps, hold +18.5 ps) and at FF (hold +0.4 ps functional, +3.8 ps shift). No release database carries the tree yet.
  P12 (client inputs budgeted 25 ps more in the partition) lost the partition's own margin and utilization and was
  not adopted. T14 read -22.7 ps, T12 -54.2 ps.
- Timing views: each output has one clock-to-output arc from the partition's late arrivals, so the top reads hold
  from partition outputs about 30 ps better at SS than flat timing does; the ECO rounds time those arcs at 0.86 for
  their own hold repair, and flat timing is the check. `signoff` times the top with the views and does not see it.
- Rule audit, clock layers: partition 43 markers and 10.1 um (P11; 71 and 67.1 um on P9), top 35 markers and
  22.7 um (T15). The trunk rule at global route cleared every stray trunk guide; what remains are the detailed
  router's landings beyond the audit's 1 um pin reach and its jogs between tracks. T15 keeps T12's tree, routed
  before the rule.
- T15 is T12 with three more ECO rounds run by hand, finished and read again from its DEF with P11's abstract, so
  `make final-top` from a clean checkout builds another top and does not repeat T15. A database read again from
  DEF carries no route guides, so a further ECO round must start from the last round's own database.
- Release 1.0 is not cut. The first `make signoff` from a clean checkout (cb98572) rebuilt P11 exactly and stopped
  in the top's clock tree stage, which read clock arrivals before any timing update; 228e6d4 fixes that. The second
  clean run, of 228e6d4, finished its partition (S10: `SIGNOFF PASS fgmx_partition`, setup +9.56 ps, hold +4.35 ps
  at FF, 56.06% utilization) and was stopped in the top's detailed route when the receive queue changed. A run of
  7354365 was stopped in its partition's global route for d8141c1, whose clean run started at 07:03 UTC on
  2026-12-26 (`/work/release4`, eight threads). From empty the run takes about seven hours; the same command in
  that checkout goes on from the stages whose inputs did not change.
- The two levels now share synthesis, global placement, scan, the clock tree, the corners and the report procs
  (the flow after 228e6d4). The shared scripts gave bit-identical databases from synthesis through the partition's
  global route and the top's clock tree at eight threads; the two levels' global and detailed route, the ECO rounds
  and the finishing stages were compared by reading only. Release 1.0's candidate 228e6d4 runs the scripts before
  that change. The routing stages' openings still repeat.
- A partition run of 228e6d4 at eight threads gave a clock tree database that differs from P11's by one cell's
  orientation (identical netlist), on a loaded machine, so the flow does not always repeat bit for bit from the
  clock tree stage on. The release run's partition is therefore not P11 and is signed off on its own.
- CI took 1,155 s (19 minutes) from a clean clone of cc4a71d on an idle machine, and 1,278 s for 7354365 at nice
  10 beside a partition build and a top route at eight and seven threads (partition mutants 30 of 30 and 20 of 20,
  top 29 of 30 and 20 of 20).
- Mutants: the top's only survivor, 2, is proved equivalent by two k-induction proofs of our own
  (`runs/mutants.rst`), which the draw does not count. The receive queue's second error word (an error block
  that fills the queue, followed at once by a start block), found by reading `rx_queue.sv`, is now driven by
  `test=long_packets`, which failed on the RTL of P11 and passes on the changed RTL; the mutants of the changed
  RTL have run in CI only (7354365, as above).

Closed here: full-size RTL of both levels; the testbench's runs pass on both levels; mutants and coverage pass at
both levels and run in CI; scan at both levels with the shift simulations; the four-state reset simulation; the
project's layout checks, each seen to fail on a bad input; the partition's sign-off (S8 on P11, as S5 on P9
before); the top's sign-off (S9 on T15, on P11's views with the bus bits' capacitance, as S7 on T14 before); the partition's utilization (56.06% on P11, with its client inputs held 30 ps early); the
partition's timing views with derated input checks tabled over input slew and the top's clock pin slew; the
spine registers moved to the partitions' registers' mean arrival (one delay buffer in T13's ECO round; the clock
tree stage now balances midway arrivals); the partition's setup and port skew (gated branches moved at global route, a 20 ps setup margin there);
the top's setup on `predicted_local` (one-hot lookup select); the gate-level simulation of the top (checks armed
after eight reset cycles); SRAM power counted once at sign-off, and the top's IR drop with the 2.0 um M8 and M9
mesh; the top's slew on long wires (repeaters halfway to far loads in the ECO); flat timing with nets joined across
partition pins; the partition's survivors 3 and 105 (tests in `test=long_packets`); the receive queue's second error word (test in
`test=long_packets`, RTL 7354365); `make handoff` from P11's and T15's final databases (`build/handoff`, every view present, the rule
audit reports failing on the clock layers as above).

## Use

    make ci                          # the test command: what .ci/run runs
    make final-partition THREADS=8   # partition to build/partition/final.gds
    make abstract-top THREADS=8      # the partition's LEF and one Liberty view a corner, from its final database
    make final-top THREADS=8         # top to build/top/final.gds, through its four ECO rounds
    make handoff                     # hand-off views of both final databases into build/handoff
    make signoff                     # everything from a clean checkout, both sign-off runs and the project's checks
    make checks                      # rule audit, utilization, channels, SLVT share, clock report, flat timing

`make ci` runs, side by side under `make -k -j 8`: `signoff run --only lock,design,bench,coverage` on both levels,
the mutant checks of both levels, the partition's flow through placement and the top's synthesis, `signoff run
--early` on both, `scripts/check_floorplan.tcl` (which must fail on `tests/cases/bad_floorplan.tcl`) and the
four-state reset simulation (`make reset-xcheck`, which must fail on a copy without one reset). From a clean clone of cc4a71d with an empty HOME it passed in 1,155 s (19 minutes) with nothing else running,
and from one of dd8be32 in 1,495 s beside a partition build at eight threads and a three-thread timing run.
Each flow stage saves a database under `build/` and reruns only when the content of its inputs, its tool
versions or its thread count change. Both levels are meant to run at one thread count (eight): the top's GDS takes
the partition's GDS as a prerequisite, so a top target at another count rebuilds the partition from its floorplan.
T12 to T15 ran at seven, beside other work, and their GDS was streamed by the rule's command by hand for that
reason.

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
| flow/ | Yosys and OpenROAD scripts, one a stage, with each level's own steps and settings in flow/partition/ and flow/top/, and the make files |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| designs/ | design descriptions of both levels for sign-off |
| doc/ | specification (interface.rst), design plan (plan.rst), review table, integration notes |
| runs/ | run table and records |
