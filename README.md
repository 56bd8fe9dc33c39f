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

**The RTL changed at e077932 (the deskew's release index jumps to the earliest held block when no slot that takes
part holds it; `runs/runs.rst`, RTL freeze). The partition of the new RTL (P22) is signed off: S26, `signoff run
signoff/fgmx_partition.toml -j 4` on P22 at f352a53, gave `SIGNOFF PASS fgmx_partition` (29 passed, the record
compared). The top on P22's views (T23) is routed through its first ECO round and was stopped in its second; it has
no final database, GDS or sign-off run, so sign-off of the top (S22 on T21) and flat timing are still of the RTL
before e077932 and P18's views. Release 1.0 is not cut.**

P19 is the release run of e077932: `make final-partition` in a clean clone of e077932 at eight threads (the
clone later pulled 4eb3e5a, tests only). P20 to P22 continue that checkout from P19's routed database, whose
stamps held, through the ECO stages of 121cb00, 7869bf0 and 9ba4526 (`runs/closure.rst`, twelfth round).

- P19: synthesis 40,161 cells (P18 39,113), clock tree 936 s, global route 779 s (setup +10.8 ps, hold +5.0 ps at
  FF, no stray trunk guide), detailed route 5,287 s with 0 violations. S23 on P19 (`signoff run
  signoff/fgmx_partition.toml -j 6 --record`, 2,619 s) failed on port skew alone: 48.7 ps at SS against 45.45 ps,
  ten registers behind client 23's receive-queue fill gate more than the limit before the mean arrival of 248.5 ps.
- The partition's ECO stage now puts a buffer on each leaf net ahead of its registers that the tree clocks more
  than 30 ps before the mean at SS, and a second ECO round swaps threshold voltage in place where the first
  round's routing leaves setup short. A register whose move would leave a routed leaf net with leaf buffers only
  (a trunk net for the rule audit) keeps its place; on P21 one such move gave 101 clock-layer markers and 82.0 um.
- P22 (`runs/runs.rst`): eight skew buffers behind the region gates of register rows 20 to 22 and client 23's
  receive-queue fill gate, routed again with 0 violations; setup +9.9 ps at SS, hold +19.8 ps at SS and +3.7 ps at
  FF on the extracted parasitics; register arrivals -43.7 to +23.2 ps of the mean at SS (the early end is
  `lookup_select[3]_reg`, kept in place); 46,385 cells, 6,731.8 um2, utilization 59.9%.
- S24, `signoff run signoff/fgmx_partition.toml -j 12 --record` on P22 at 9ba4526 (1,568 s): `SIGNOFF FAIL
  fgmx_partition`, 27 passed, failed clocks, on one item: nothing failed under the pending port skew row any more,
  which the tool requires to be removed. Port skew 43.7 ps at SS (limit 45.45 ps), setup +9.9 / +126.0 / +170.5 ps
  at SS / TT / FF, hold +19.8 / +11.5 / +3.7 ps, shift setup +5,548.4 ps, clock slew 35.1 ps at TT, IR drop 0.906%,
  power 25.41 mW, cell area 6,650.3 um2, wire 301,433 um, drc and lvs pass, bench 15 of 15, gatesim 24 of 24,
  coverage 99.63% of lines and 99.47% of branches, mutants 30 of 30 and 20 of 20. The run wrote the record (`runs/signoff.csv`).
- The project's scripts on P22: utilization 59.92% and SLVT 2.62% pass; the rule audit fails on the clock layers
  with 64 markers and 9.7 um of trunk wire off M5 and M6, as on P19, above P17's 22 markers and 5.3 um (M4 jogs and
  landings with their vias on six clock tree nets; padding and reserved tracks pass). With S26's parasitics the
  clock report passes at every corner and mode (registers 220.9 to 294.8 ps of insertion at SS, mean 270.6 ps), and
  the scan shift simulation passes on its four chains; the damaged copy of each fails.
- S26, `signoff run signoff/fgmx_partition.toml -j 4` on P22 at f352a53 (4,277 s): `SIGNOFF PASS fgmx_partition:
  29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with the same figures as S24 and the record
  compared (16 of 16).

- T23, the top on P22's views (`make final-top` at TOP_THREADS = 12, f352a53): global route setup +17.1 ps,
  detailed route 6,136 s with 0 violations; the first ECO round (4,724 s) added four clock delay buffers at the
  early partition pins, 75 repeaters and 33 hold buffers and routed 724 nets again (0 violations); its extraction
  reads -4.9 ps of setup at SS (receive distributor, `predicted_local[11]`) and +2.0 ps of hold at FF, which the
  second round repaired in its estimate (+3.0 ps, four cells resized) and was routing when the run was stopped.
  On the first round's database: rule audit 56 clock-layer markers and 35.3 um (**fail**; padding and reserved
  tracks pass), channels pass, SLVT 0.13%, utilization 10.55%, clock report pass (partition pins 336.2 to
  344.2 ps at SS); the top's scan shift simulation passes on T23's scan database.

Still to do for release 1.0: the top's remaining ECO rounds, finishing and sign-off on P22's views, the top's project
scripts on its final database, flat timing and `make handoff` on the new layouts, a top sign-off run that compares
the records, one `make signoff` of the release commit from a clean checkout, and the rule audit's clock layers.

The table gives the partition's figures from P22 and S24 (S26 repeats them and passes), and the top's from T21 and S22, which were built on the
RTL before e077932 and P18's views.

| target (specification) | partition: P22 (RTL e077932), S24 | top: T21 (RTL 065e35b, on P18), S22; scripts on T23's first ECO round where named |
|---|---|---|
| core_clk 1.1 GHz at SS with OCV, setup | +9.9 ps; shift mode +5,548.4 ps | +1.5 ps; shift +421.4 ps |
| hold at SS and FF, both modes | +19.8 ps SS, +3.7 ps FF | +23.4 ps SS, +6.3 ps FF |
| routing DRC zero, DRC and LVS | 0 router violations, drc (0 markers judged) and lvs pass | the same |
| partition utilization 56% (routed) | 59.92% (`scripts/utilization.tcl`), pass | no target |
| outline fixed at RTL freeze | 137.7 x 116.64 um | 600.858 x 288.63 um, six channels of 9.996 um (`scripts/channels.tcl` on T23) |
| channels at most 10 um | not applicable | pass on T23 (first ECO round) and T20; not run on T21 |
| SLVT at most 25% of cells | 2.62% | 0.1% (finishing stage of T21); 0.13% on T23 (`scripts/slvt_share.tcl`, first ECO round) |
| clock slew 60 ps at TT | 35.1 ps | 36.4 ps |
| port skew at port registers, 45.45 ps | 43.7 ps at SS (S23 on P19: 48.7 ps, fail) | 17.8 ps (SS) |
| one target latency for every core_clk register | registers' mean 232.4 ps after the pin at SS (abstract of P22); `scripts/clock_report.tcl` passes on P22 with S26's parasitics | spine registers' mean 602.7 ps at SS, partition pins 341.3 to 350.0 ps (finishing stage of T21); clock report passes on T23's first ECO round (spine mean 582.7 ps, pins 336.2 to 344.2 ps) |
| yield rules (rule audit) | padding and reserved tracks pass; clock trunk off its layers 64 markers, 9.7 um (**fail**) | 56 markers, 35.3 um on T23's first ECO round (**fail**; T20: 46, 30.0 um); padding and reserved tracks pass |
| IR drop 1.0% partition, 2.0% top | 0.906% | 1.554% (VDD) |
| power at the signed-off periods | 25.41 mW | block 222.4 mW with P18 (plan: 235 mW) |
| blocks per 1,000 cycles at least 357 | 357 | 357 |
| mutants 26 of 30 and 14 of 20 | 30/30 and 20/20 | 29/30 and 20/20 |
| coverage 90% of lines and branches | 99.63% / 99.47% | 99.72% / 99.60% |
| gate-level simulation | 24 of 24 | 24 of 24 |
| flat timing of the block (project's check) | not run on P22 (passed on P18 with T21) | pass, both modes at SS and FF (setup +1.5 ps, hold +6.1 ps) |
| cells: 26,000 a partition, 16,000 at the top (requirements' estimates) | 46,385 routed (stage count), at CLIENTS = 24, the lowest allowed | 36,227 |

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

RTL freeze: the RTL was frozen at 2ad9e45. Eight changes followed, each named by a report or a failing test
(`runs/runs.rst`, RTL freeze): the partition's reset register at its pin and the arming of its checks (twice),
the decoder's holding-entry gates, the register port's handshake reset, the distributor's map lookup, the
receive queue's dropping state (7354365), and the transmit region wrap at 512 with the deskew's behind test and
release latency (065e35b, with 917c8a9 for the four-state simulation's compiler), and the deskew's index jump
after a leave (e077932).

Open items:

- Port skew of P22 at SS is 43.7 ps against 45.45 ps (S24): the early end is `lookup_select[3]_reg` on a mid-level
  net of the ungated tree, which the ECO leaves in place because moving it would make that routed leaf net a
  trunk net for the rule audit. The margin is thin.
- `test=deskew_half_edge` accepts any loss for one line period after its leave, which is wider than the 6 cycles
  that the interface specification (Deskew) allows.
- The `region_wrap` run asserts the blocks of the client whose region is intact and only counts those of the
  client whose region wraps, since the specification leaves the latter undefined.
- Release 1.0: the top of the new RTL through its last ECO rounds, finishing, GDS and sign-off, flat timing and
  `make handoff` (above); T23 was stopped in its second ECO round. One `make signoff` of the release
  commit from a clean checkout has not been run.
- No run reaches the deskew's rejection of a block that arrives while the slot's oldest is being released with
  five more behind it (`rx_deskew.sv`, the reject path; the coverage figures above count it as missed).
- Rule audit, clock layers: partition 64 markers and 9.7 um (P22 as on P19; 101 and 82.0 um on P21, 52 and 23.8 um on P18, 22 and 5.3 um on P17),
  top 56 markers and 35.3 um (T23's first ECO round; 46 and 30.0 um on T20 and T19; not run on T21). The trunk rule at global route leaves no stray trunk guide; what remains are the detailed router's landings beyond the audit's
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
  T21's first ECO round, and 1,492 s for 320a943 (the deskew's index jump and the runs `deskew_long_hold` and
  `deskew_leave_order`) at nice 10 beside the partition's scripts and scratch runs of the top's global route
  (later commits change documents only).
- Mutants: the top's survivor 2 is proved equivalent by two k-induction proofs of our own (`runs/mutants.rst`),
  which the draw does not count. On 917c8a9 the partition's draw left 90 (the deskew's drop of the oldest block)
  and the top's 4, 96 and 107 (the deskew's same-frame behind test in one slot of one partition each);
  `test=deskew_drop_oldest` and `test=deskew_every_slot` were written for them and catch 90 and 4. The top's
  draw in CI of e11ef8c left 95 and 106 (the same term in the behind test of the head after a pop, in
  partition 2 slot 2 and partition 6 slot 3). `test=deskew_lead_leave` and `test=deskew_lock_behind` now catch
  both, and the top's draw on 5f8995e caught 29 of 30 and 20 of 20, its survivor being 2 (`runs/mutants.rst`).
  On e077932 the partition's draw left 100 and 107 in the earliest-head selection; `test=deskew_leave_order`
  catches both (30 of 30 and 20 of 20 on 320a943, 889 s at three jobs). The top's draw on e077932 caught 29 of 30
  and 20 of 20 (3,022 s), its survivor being 2.

Closed here: full-size RTL of both levels; the testbench's runs pass on both levels; mutants and coverage pass at
both levels and run in CI; scan at both levels with the shift simulations; the four-state reset simulation (in CI);
the project's layout checks, each seen to fail on a bad input; sign-off of the partition of the RTL of e077932 (S26
on P22); sign-off of both levels on the RTL of 065e35b
(S21, S22 on T21) and before it (S16, S19); flat timing of the block in both modes at SS and FF on the RTL of
065e35b (T21 with P18) and before it (T20); the partition's utilization (59.92% on P22); the partition's timing views
with derated input checks tabled over input slew and the top's clock pin slew; the spine registers at the
partitions' registers' mean arrival; the partition's setup, clock slew and port skew (P22, S24); the top's setup at the partition inputs after routing (pin
balance in the ECO); the gate-level simulation of both levels; SRAM power counted once at sign-off, and the top's
IR drop with the 2.0 um M8 and M9 mesh (S19); the top's slew on long wires (repeaters halfway to far loads in the
ECO); the record of both levels; `make handoff` from P17's and T20's final databases.

## Use

    make ci                          # the test command: what .ci/run runs
    make final-partition THREADS=8   # partition to build/partition/final.gds, through its two ECO rounds
    make abstract-top THREADS=8      # the partition's LEF and one Liberty view a corner, from its final database
    make final-top                   # top to build/top/final.gds at TOP_THREADS (12), through its four ECO rounds
    make handoff                     # hand-off views of both final databases into build/handoff
    make signoff                     # everything from a clean checkout, both sign-off runs and the project's checks
    make checks                      # rule audit, utilization, channels, SLVT share, clock report, flat timing

`make ci` runs, side by side under `make -k -j 8`: `signoff run --only lock,design,bench,coverage` on both levels,
the mutant checks of both levels, the partition's flow through placement and the top's synthesis, `signoff run
--early` on both, `scripts/check_floorplan.tcl` (which must fail on `tests/cases/bad_floorplan.tcl`) and the
four-state reset simulation (`make reset-xcheck`, which must fail on a copy without one reset). From a clean clone of cc4a71d with an empty HOME it passed in 1,155 s (19 minutes) with nothing else running,
and from one of dd8be32 in 1,495 s beside a partition build at eight threads and a three-thread timing run.
Each flow stage saves a database under `build/` and reruns only when the content of its inputs, its tool
versions or its thread count change. The partition and its abstract run at THREADS (eight), the top's stages at
TOP_THREADS (twelve, from f352a53 on; T21 and earlier tops ran at eight): the top's GDS takes the partition's GDS as
a prerequisite, so a top target with another THREADS rebuilds the partition from its floorplan. T12 to T15 ran at
seven, beside other work, and their GDS was streamed by the rule's command by hand for that reason.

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

One script stays in the tree outside the build and CI: `flow/top/refresh_abstract.tcl`, which reads a finished top
again from its DEF with a new partition abstract once both abstracts agree on every pin and routing obstruction.
It ran at 175e634 for T14 (`runs/closure.rst`, third round); the current flow lays the top out again on a new
partition instead.
