# Meadowland-FGMX

Meadowland-FGMX is the fine-grain sub-slot multiplexer and demultiplexer of a metro transport switch. One block
carries 40 slots of 5 Gb/s on a 264-bit line bus and serves up to 24 clients in each of its eight partitions,
each client owning sub-slots of about 10 Mb/s. It is built on ASAP7 for 1.1 GHz: eight hardened copies of
`fgmx_partition`, each with ten SRAM macros, and the spine logic of `fgmx_top`.

<img src="runs/top_routed.png" width="640" alt="routed block: eight partition outlines in two rows, the spine's wiring between them">

The routed block (run T21, the top of the release run of the RTL of 065e35b, written by `flow/top/image.tcl`
from its final database): two rows of four partitions, the bottom row mirrored, and the spine between them with the line bus
entering at the west edge. The routed partition (run P17, written by `flow/image.tcl` and reduced to 64 colours
with ImageMagick) is in `runs/partition_routed.png`.

## Status

**The RTL changed at 065e35b (the transmit region's wrap at 512, and the deskew's behind test and release latency;
`runs/runs.rst`, RTL freeze). Both levels of the new RTL pass sign-off: the partition P18 (`SIGNOFF PASS
fgmx_partition` in S21) and the top T21 on P18's views (`SIGNOFF PASS fgmx_top` in S22, which wrote the top's
record rather than comparing it). Flat timing of the block passes in both modes at SS and FF. The project's rule
audit fails on the clock layers (pending), the top's other scripts and `make handoff` have not run on T21, and
release 1.0 is not cut.**

P18 and T21 are the release run of the new RTL: `make final-partition` in a clean clone of 065e35b at eight
threads, then in the same checkout at 917c8a9 `make abstract-top` and `make final-top`, as `make signoff` runs
them. 917c8a9 changes the text of one line of `tx_buffer.sv` for the four-state simulation's compiler; its
synthesized partition netlist is byte for byte that of 065e35b, so the partition's later stages held. The new
layout runs the same flow stages as P17 and T20, and no ECO script or patch of theirs fell out of use.

- P18 (`runs/runs.rst`): 8,832 s through GDS by the stages' own times (detailed route 5,350 s beside CI and bench
  runs). The partition's ECO stage read setup +4.1 ps and hold +11.7 ps at SS and +6.3 ps at FF on the extracted
  parasitics and swapped nothing. 45,437 cells (stage count, P17 42,720) and 6,663.8 um2 of cells; synthesis
  gives 39,103 cells against P17's 36,373.
- S20, `make signoff-partition` on P18 at 917c8a9 (six jobs, 2,628 s): 28 passed and the record failed, as the
  RTL's growth moved cell area (6,582.3 against 6,217 um2), synthesized cells (39,103 against 36,373), timed
  endpoints and wire length beyond 2% of P17's record. The record was written again from P18 (30166ed: `signoff
  run --only placement,routing,power,slack,constrained,exceptions,size,bench --record`, 1,066 s, 8 passed).
- S21, `make signoff-partition` on P18 at 30166ed (six jobs, 2,720 s): `SIGNOFF PASS fgmx_partition`, 29 passed
  (frozen, antenna, rebuilt, levels and faults not applicable). Its record check compared P18 with its own
  record, and its mutants caught 30 of 30 and 20 of 20 with `test=deskew_drop_oldest`.
- The project's scripts on P18 (`make -k rule-audit-partition utilization-partition slvt-share-partition
  clock-report-partition scan-sim-partition` with S20's parasitics): utilization 59.31%, SLVT 3.45%, clock report
  at every corner and mode and the scan shift simulation pass; the rule audit fails on the clock layers with 52
  markers and 23.8 um (pending).
- T21: the partition's abstract from P18 (mean register latency 246.9 ps at SS, 184.2 ps at TT, 149.4 ps at
  FF), then the top from synthesis: clock tree 349 s, global route 378 s (setup +15.2 ps), detailed route
  7,504 s (0 violations), four ECO rounds 6,878, 244, 258 and 245 s (297 hold buffers and four clock delay
  buffers in the first, nothing to repair after it), finishing 218 s. The finishing stage reads setup +1.5 ps at
  SS (inside the spine's receive distributor), hold +23.4 ps at SS and +6.3 ps at FF, 36,227 cells and
  4,553.6 um2 of cells, and partition clock pins at 341.3 to 350.0 ps at SS.
- S22, `signoff run signoff/fgmx_top.toml -j 15 --record` on T21 at ba459c1 with S21 as the partition's report
  (4,615 s): `SIGNOFF PASS fgmx_top`, 29 passed (frozen, antenna, rebuilt, faults not applicable; record not
  applicable, since the run wrote its 15 figures to `runs/signoff.csv`, committed here, instead of comparing).
  Setup +1.5 / +154.7 / +227.0 ps at SS / TT / FF, shift +421.4 ps, hold +23.4 / +12.7 / +6.3 ps, port skew
  17.8 ps, clock slew 36.4 ps, IR drop 1.554% (10.9 mV), power 222.4 mW, 30,214 placed cells, 4,378.3 um2,
  513,526 um of wire, drc 0 markers judged on 354 windows, lvs 7 of 7, bench 16 of 16, gatesim 24 of 24,
  coverage 99.72% / 99.60%, mutants 29 of 30 (survivor 2, proved equivalent) and 20 of 20.
- Flat timing of T21 with P18 (`make flat-timing` on S22's and S21's parasitics, 3,100 s beside S22): pass in
  both modes, worst setup +1.5 ps at SS (functional) and worst hold +6.1 ps at FF; across the partition
  boundaries the worst hold is +7.8 ps at FF (`u_partition_2/line_tx_data[12]_reg` to the transmit scheduler).

Still to do for release 1.0: the top's project scripts on T21 (utilization, channels, SLVT share, clock report,
scan shift simulation, rule audit), `make handoff` from P18 and T21, a sign-off run that compares the top's new
record, one `make signoff` of the release commit from a clean checkout, and the rule audit's clock layers. The
setup margin of T21 is thin (+1.5 ps, inside the spine's receive distributor).

| target (specification) | partition: P18 (RTL 065e35b), S21 | top: T21 (RTL 065e35b, on P18), S22 |
|---|---|---|
| core_clk 1.1 GHz at SS with OCV, setup | +4.1 ps; shift mode +5,530.9 ps | +1.5 ps; shift +421.4 ps |
| hold at SS and FF, both modes | +11.7 ps SS, +6.3 ps FF | +23.4 ps SS, +6.3 ps FF |
| routing DRC zero, DRC and LVS | 0 router violations, drc (0 markers judged) and lvs pass | the same |
| partition utilization 56% (routed) | 59.31% (`scripts/utilization.tcl`), pass | no target |
| outline fixed at RTL freeze | 137.7 x 116.64 um | 600.858 x 288.63 um, six channels of 9.996 um (channels script not run on T21) |
| channels at most 10 um | not applicable | pass on T20 (`scripts/channels.tcl`); not run on T21 |
| SLVT at most 25% of cells | 3.45% | 0.1% (finishing stage of T21; script not run on T21) |
| clock slew 60 ps at TT | 32.4 ps | 36.4 ps |
| port skew at port registers, 45.45 ps | 42.5 ps (SS) | 17.8 ps (SS) |
| one target latency for every core_clk register | registers' mean 246.9 ps after the pin at SS (abstract); `scripts/clock_report.tcl` passes at every corner and mode | spine registers' mean 602.7 ps at SS, partition pins 341.3 to 350.0 ps (finishing stage); clock report not run on T21 |
| yield rules (rule audit) | padding and reserved tracks pass; clock trunk off its layers 52 markers, 23.8 um (**fail**) | 46 markers, 30.0 um on T20 (**fail**); not run on T21 |
| IR drop 1.0% partition, 2.0% top | 0.936% (VDD) | 1.554% (VDD) |
| power at the signed-off periods | 25.4 mW | block 222.4 mW with P18 (plan: 235 mW) |
| blocks per 1,000 cycles at least 357 | 357 | 357 |
| mutants 26 of 30 and 14 of 20 | 30/30 and 20/20 | 29/30 and 20/20 |
| coverage 90% of lines and branches | 99.62% / 99.18% | 99.72% / 99.60% |
| gate-level simulation | 24 of 24 | 24 of 24 |
| flat timing of the block (project's check) | pass on P18 with T21 | pass, both modes at SS and FF (setup +1.5 ps, hold +6.1 ps) |
| cells: 26,000 a partition, 16,000 at the top (requirements' estimates) | 45,437 routed (stage count), at CLIENTS = 24, the lowest allowed | 36,227 |

The locked `cells` figures (52,000 and 32,000) are sign-off ceilings at twice the requirements' estimates; the
size check allows synthesized cells up to 1.5 times them, and both levels pass it.

Earlier sign-off: on the RTL before 065e35b, S16 on P17 gave `SIGNOFF PASS fgmx_partition` and S19 on T20 gave
`SIGNOFF PASS fgmx_top`, flat timing of the block passed in both modes at SS and FF, and `make handoff` ran from
their databases (`runs/closure.rst`, eighth and ninth rounds). On the RTL before 7354365, S8 on P11 and S10
gave `SIGNOFF PASS fgmx_partition`, and S9 on T15 gave `SIGNOFF PASS fgmx_top`; T15 missed flat timing by 10.4 ps. The release run of d8141c1 (P13, T17, S11, S12)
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
- Release 1.0: the top's scripts on T21 and `make handoff` (above). One `make signoff` of the release commit from a clean
  checkout has not been run.
- No run reaches the deskew's rejection of a block that arrives while the slot's oldest is being released with
  five more behind it (`rx_deskew.sv`, the reject path; the coverage figures above count it as missed).
- Rule audit, clock layers: partition 52 markers and 23.8 um (P18; 22 and 5.3 um on P17), top 46 markers and
  30.0 um (T20, as on T19). The trunk rule at global route leaves no stray trunk guide; what remains are the detailed router's landings beyond the audit's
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
  markers (E4, E5). The ECO stage routes nothing when threshold swaps suffice, as on P17 (P18 needed none); a
  miss that needs a repair move would meet it.
- A partition run of 228e6d4 at eight threads gave a clock tree database that differs from P11's by one cell's
  orientation (identical netlist), on a loaded machine, so the flow does not always repeat bit for bit from the
  clock tree stage on.
- CI took 1,155 s (19 minutes) from a clean clone of cc4a71d on an idle machine, 2,358 s for d68edff on seven
  cores at nice 5 beside the release run's top ECO round, 1,587 s for 7977f4b with nothing else running, 2,641 s
  for c684943 on seven cores beside the top's first ECO round of T20, 2,309 s for 917c8a9 at nice 5 beside
  P18's detailed route and two bench runs, 3,207 s for e11ef8c at nice 5 beside T21's detailed route and a
  mutants run, and 2,288 s for 3f517b0 (the runs `deskew_lock_behind` and `deskew_lead_leave`) at nice 10 beside
  T21's first ECO round (later commits change documents only).
- Mutants: the top's survivor 2 is proved equivalent by two k-induction proofs of our own (`runs/mutants.rst`),
  which the draw does not count. On 917c8a9 the partition's draw left 90 (the deskew's drop of the oldest block)
  and the top's 4, 96 and 107 (the deskew's same-frame behind test in one slot of one partition each);
  `test=deskew_drop_oldest` and `test=deskew_every_slot` were written for them and catch 90 and 4. The top's
  draw in CI of e11ef8c left 95 and 106 (the same term in the behind test of the head after a pop, in
  partition 2 slot 2 and partition 6 slot 3). `test=deskew_lead_leave` and `test=deskew_lock_behind` now catch
  both, and the top's draw on 5f8995e caught 29 of 30 and 20 of 20, its survivor being 2 (`runs/mutants.rst`).

Closed here: full-size RTL of both levels; the testbench's runs pass on both levels; mutants and coverage pass at
both levels and run in CI; scan at both levels with the shift simulations; the four-state reset simulation (in CI);
the project's layout checks, each seen to fail on a bad input; sign-off of the partition on the current RTL
(S21) and of the top on it (S22 on T21), and of both levels on the RTL before 065e35b (S16, S19); flat timing of
the block in both modes at SS and FF on the current RTL (T21 with P18) and before it (T20); the partition's utilization (59.31% on P18); the partition's timing views
with derated input checks tabled over input slew and the top's clock pin slew; the spine registers at the
partitions' registers' mean arrival; the partition's setup, port skew and clock slew (P18); the top's setup at the partition inputs after routing (pin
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
