# Meadowland-FGMX

Meadowland-FGMX is the fine-grain sub-slot multiplexer and demultiplexer of a metro transport switch. One block
carries 40 slots of 5 Gb/s on a 264-bit line bus and serves up to 24 clients in each of its eight partitions,
each client owning sub-slots of about 10 Mb/s. It is built on ASAP7 for 1.1 GHz: eight hardened copies of
`fgmx_partition`, each with ten SRAM macros, and the spine logic of `fgmx_top`.

<img src="runs/top_routed.png" width="640" alt="routed block: eight partition outlines in two rows, the spine's wiring between them">

The routed block (run T20, the top of the release run of 7d05752 continued at c684943, written by
`flow/top/image.tcl` from its final database): two rows of four partitions, the bottom row mirrored, and the spine between them with the line bus
entering at the west edge. The routed partition (run P17, written by `flow/image.tcl` and reduced to 64 colours
with ImageMagick) is in `runs/partition_routed.png`.

## Status

**Both levels pass sign-off on the current RTL (`SIGNOFF PASS fgmx_partition` in S16 on P17, `SIGNOFF PASS
fgmx_top` in S19 on T20), and flat timing of the block now passes in both modes at SS and FF, but release 1.0 is
not cut: the sign-off runs are hand runs on the databases of the release run, not one `make signoff`, and the
project's rule audit fails at both levels on the clock layers (pending).**

The release run of 7d05752 (`make signoff` in a clean clone at eight threads) built the partition P17 and the top
T19 through GDS. Flat timing of T19 missed hold at FF by 1.3 ps at four `line_rx_data` input registers, since
timed flat the port budgets count from a partition register that arrives 5.2 ps before the spine register that
the top's own timing takes. c684943 gives the spine registers that capture from an input port 8 ps more hold
uncertainty in the top's ECO rounds. The run's checkout pulled it and went on from the top's ECO rounds (its other
stamps held) to T20's GDS, and was stopped before its sign-off steps. The sign-off run and the project's scripts
then ran on P17 and T20 in a clean clone of c684943 (`runs/closure.rst`, eighth and ninth rounds):

- S16, `make signoff-partition` on P17 at 3229e15: `SIGNOFF PASS fgmx_partition` (29 passed; frozen, antenna,
  rebuilt, levels and faults not applicable), 2,017 s at six jobs. P17 and its views are unchanged since.
- S19, `make signoff-top` on T20 at c684943, with S16 as the partition's report: `SIGNOFF PASS fgmx_top` (30
  passed; frozen, antenna, rebuilt and faults not applicable), 6,013 s at eleven jobs, beside the scripts. Its record
  check compared T20 with T19's record (48ea292), within 2%. T20's record was written after it (`signoff run
  --only placement,routing,power,slack,constrained,exceptions,size,bench --record`, 1,863 s: 8 passed).
- The project's scripts (`make -k signoff-scripts` at c684943, on S16's and S19's parasitics, 5,345 s):
  utilization, channels, SLVT share, clock report, all four flat timing runs and the scan shift simulations of
  both levels pass (the partition's from the eighth round's run, which make did not repeat since its inputs had
  not changed); the rule audit fails at both levels on the clock layers (pending).
- `make handoff` from P17 and T20 at c684943 (94 s: the partition's views were up to date): every view present;
  its partition LEF and Liberty views are byte for byte the ones T20 was built and signed off with.

Release 1.0 still needs one `make signoff` of the release commit from a clean checkout (about nine and a half hours
at eight threads on this machine: partition 2 h, top 4.7 h, sign-off runs and scripts 2.5 h), and `make handoff`
from its databases. With the rule audit's clock layers open (`signoff/pending`), the scripts cannot all pass, so
`signoff run --release` would not be run.

| target (specification) | measured on P17 and T20 (release run of 7d05752, its top continued at c684943) | runs |
|---|---|---|
| core_clk 1.1 GHz at SS with OCV, setup | partition +15.0 ps, top +20.5 ps; shift mode +5,532.8 and +372.6 ps | S16, S19 |
| hold at SS and FF, both modes | partition +25.2 ps SS, +2.7 ps FF; top +19.8 ps SS, +6.0 ps FF | S16, S19 |
| routing DRC zero, DRC and LVS | 0 router violations, drc (0 markers judged) and lvs pass at both levels | S16, S19 |
| partition utilization 56% (routed) | 56.02% (`scripts/utilization.tcl`), pass | P17, scripts |
| outline fixed at RTL freeze | partition 137.7 x 116.64 um, block 600.858 x 288.63 um, six channels of 9.996 um | P17, T20 |
| channels at most 10 um | pass, no cells in them (`scripts/channels.tcl`) | T20, scripts |
| SLVT at most 25% of cells | partition 2.89%, top 0.10% | P17, T20, scripts |
| clock slew 60 ps at TT | partition 30.6 ps, top 45.9 ps | S16, S19 |
| port skew at port registers, 45.45 ps | partition 31.8 ps, top 14.3 ps (SS) | S16, S19 |
| one target latency for every core_clk register | spine registers' mean 584.3 ps at SS, partition pins 328.2 to 332.6 ps, partition registers' mean 269.7 ps after the pin; `scripts/clock_report.tcl` passes at every corner and mode on both levels | P17, T20, scripts |
| yield rules (rule audit) | padding and reserved tracks pass; clock trunk off its layers: partition 22 markers, 5.3 um; top 46 markers, 30.0 um (**fail**) | P17, T20, scripts |
| IR drop 1.0% partition, 2.0% top | partition 0.880% (VDD), top 1.541% (VDD) | S16, S19 |
| power at the signed-off periods | partition 25.2 mW, block 220.6 mW (plan: 235 mW) | S16, S19 |
| blocks per 1,000 cycles at least 357 | 357 at both levels | S16, S19 |
| mutants 26 of 30 and 14 of 20 | partition 30/30 and 20/20; top 29/30 and 20/20 | S16, S19 |
| coverage 90% of lines and branches | partition 100% / 99.45%; top 100% / 99.8% | S16, S19 |
| gate-level simulation | 24 of 24 at both levels | S16, S19 |
| flat timing of the block (project's check) | pass: SS functional setup +16.3 ps, hold +19.8 ps; SS shift +372.6 / +19.8 ps; FF functional +232.3 / +2.6 ps; FF shift +619.1 / +2.6 ps (setup / hold) | P17 and T20 with S16's and S19's SPEF, scripts |
| cells: 26,000 a partition, 16,000 at the top (requirements' estimates) | 42,720 a partition routed (project's count), at CLIENTS = 24, the lowest allowed; top 36,072 | P17, T20 |

"scripts" is the run of the project's scripts above. The locked `cells` figures (52,000 and 32,000) are sign-off
ceilings at twice the requirements' estimates; the size check allows synthesized cells up to 1.5 times them, and
both levels pass it.

Earlier sign-off: on the RTL before 7354365, S8 on P11 and S10 gave `SIGNOFF PASS fgmx_partition`, and S9 on T15
gave `SIGNOFF PASS fgmx_top`; T15 missed flat timing by 10.4 ps. The release run of d8141c1 (P13, T17, S11, S12)
failed at both levels; the fixes since are in `runs/closure.rst`, sixth to eighth rounds: leaf clock buffers beside
their registers (003873e), global route's second repair round under 10 ps of setup (caa75f9), the partition's
sign-off before the top's (54c4c0d), the partition's ECO stage in `make signoff` with threshold voltage swaps in
place on the extracted parasitics (b97fc42, 646ae88, 7d05752: setup -0.14 -> +15.0 ps), and the partition clock
pins balanced again in each top ECO round (01ba40f, 9a4d3b1: T19's pins from 279.1 to 311.0 ps after routing to
308.8 to 313.1 ps midway at SS).

RTL freeze: the RTL was frozen at 2ad9e45. Seven changes followed, each named by a report or a failing test
(`runs/runs.rst`, RTL freeze): the partition's reset register at its pin and the arming of its checks (twice),
the decoder's holding-entry gates, the register port's handshake reset, the distributor's map lookup, the
receive queue's dropping state (7354365), and the transmit region wrap at 512 with the deskew's behind test and
release latency (065e35b, with 917c8a9 for the four-state simulation's compiler).

Open items:

- Deskew, found by the `deskew_half_edge` run and present before 065e35b too: once a slot that held the release
  back leaves, the release index steps one index a cycle up to the oldest block of the slots that remain. A slot
  that had dropped blocks while it waited can meet its next block before the index catches up, so `deskew_error`
  rises once or twice more and its oldest held blocks are dropped. The interface specification (Deskew) releases
  the earliest oldest block at once. The run allows one line period after the leave and does not judge it.
- The `region_wrap` run asserts the blocks of the client whose region is intact and only counts those of the
  client whose region wraps, since the specification leaves the latter undefined.
- Release 1.0: one `make signoff` of the release commit from a clean checkout has not been run (above).
- Rule audit, clock layers: partition 22 markers and 5.3 um (P17), top 46 markers and 30.0 um (T20, as on T19). The trunk rule
  at global route leaves no stray trunk guide; what remains are the detailed router's landings beyond the audit's
  1 um pin reach and its jogs between tracks. Three attempts are recorded in `runs/closure.rst`.
- Timing views: each output has one clock-to-output arc from the partition's late arrivals, so the top reads hold
  from partition outputs about 30 ps better at SS than flat timing does; the ECO rounds time those arcs at 0.86 for
  their own hold repair, and flat timing is the check. `signoff` times the top with the views and does not see it.
- The symmetric tree of the partition clock pins is routed by the router as it likes, which spread the pins over
  31.9 ps after detailed route on T19 (26 ps in the trial T16, 35.3 ps on T17); the top ECO puts delay buffers
  ahead of the early pins (four on T19 and on T20), and the routing itself is not fixed.
- `flow/top/clock_balance.tcl` still says that the ECO leaves the partition pins' skew as the clock tree stage left
  it, which 01ba40f changed; the clock tree stage's stamp includes that file, so the comment is left until the
  clock tree stage changes.
- The partition's incremental detailed route stops on DRT-1231 at `high_mark[135]_reg/D` and never clears its last
  markers (E4, E5). The ECO stage routes nothing when threshold swaps suffice, as on P17; a miss that needs a
  repair move would meet it.
- A partition run of 228e6d4 at eight threads gave a clock tree database that differs from P11's by one cell's
  orientation (identical netlist), on a loaded machine, so the flow does not always repeat bit for bit from the
  clock tree stage on.
- CI took 1,155 s (19 minutes) from a clean clone of cc4a71d on an idle machine, 2,358 s for d68edff on seven
  cores at nice 5 beside the release run's top ECO round, 1,587 s for 7977f4b with nothing else running, and 2,641 s
  for c684943 on seven cores beside the top's first ECO round of T20 (later commits change documents only).
- Mutants: the top's only survivor, 2, is proved equivalent by two k-induction proofs of our own
  (`runs/mutants.rst`), which the draw does not count.

Closed here: full-size RTL of both levels; the testbench's runs pass on both levels; mutants and coverage pass at
both levels and run in CI; scan at both levels with the shift simulations; the four-state reset simulation (in CI);
the project's layout checks, each seen to fail on a bad input; sign-off of both levels on the current RTL (S16,
S19); flat timing of the block in both modes at SS and FF (T20); the partition's utilization (56.02% on P17); the partition's timing views with derated input checks tabled
over input slew and the top's clock pin slew; the spine registers at the partitions' registers' mean arrival; the
partition's setup, port skew and clock slew (P17); the top's setup at the partition inputs after routing (pin
balance in the ECO); the gate-level simulation of both levels; SRAM power counted once at sign-off, and the top's
IR drop with the 2.0 um M8 and M9 mesh (S19); the top's slew on long wires (repeaters halfway to far loads in the
ECO); the record of both levels; `make handoff` from P17's and T20's final databases.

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
