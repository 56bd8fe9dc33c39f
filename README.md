# Meadowland-FGMX

Meadowland-FGMX is the fine-grain sub-slot multiplexer and demultiplexer of a metro transport switch. One block
carries 40 slots of 5 Gb/s on a 264-bit line bus and serves up to 24 clients in each of its eight partitions,
each client owning sub-slots of about 10 Mb/s. It is built on ASAP7 for 1.1 GHz: eight hardened copies of
`fgmx_partition`, each with ten SRAM macros, and the spine logic of `fgmx_top`.

<img src="runs/top_routed.png" width="640" alt="routed block: eight partition outlines in two rows, the spine's wiring between them">

The routed block (run T24, the top of the release run of 0d07276 on the views of the partition P23, written by
`flow/top/image.tcl` from its final database): two rows of four partitions, the bottom row mirrored, and the spine
between them with the line bus entering at the west edge. The routed partition (run P17, written by `flow/image.tcl`
and reduced to 64 colours with ImageMagick) is in `runs/partition_routed.png`.

## Status

**The block of the RTL of e077932 (the deskew's index jump after a leave) is signed off at both levels, on the
layouts of the release run of 0d07276, which built both levels from an empty build folder: S27 gave `SIGNOFF PASS
fgmx_partition` on P23 and S28 gave `SIGNOFF PASS fgmx_top` on T24, each with the record compared. Flat timing of
the block with P23 passes in both modes at SS and FF, and `make handoff` ran from the final databases of P23 and
T24. The rule audit fails on the clock layers at both levels, where the specification asks for zero, so release 1.0
is not cut.**

The figures below come from the flow of 0d07276 (the partition's flow and RTL as at 9ba4526, the top's as at
f352a53) and from these runs:

- P23, `make final-partition` at eight threads: synthesis 40,161 cells, detailed route 2,417 s with 0 violations,
  a first ECO round with eight clock skew buffers routed again (0 violations) and a second round with nothing to
  repair; setup +9.9 ps at SS, hold +19.8 ps at SS and +3.7 ps at FF on the extracted parasitics; register clock
  arrivals -43.7 to +23.2 ps of the mean at SS; 46,385 cells, 6,731.8 um2, utilization 59.9%. Every stage figure
  equals that of the earlier run of the same flow (P19 through detailed route, P22 after it).
- S27, `signoff run signoff/fgmx_partition.toml -j 3` on P23 (3,013 s): `SIGNOFF PASS fgmx_partition: 29 passed;
  not applicable: frozen, antenna, rebuilt, levels, faults`, the record compared (16 of 16).
- T24, `make abstract-top` at eight threads and `make final-top` at TOP_THREADS = 12 on P23's views: abstract mean
  register latency 232.4 ps at SS; detailed route 2,402 s with 0 violations; four ECO rounds, the first two routed
  again with 0 violations (four clock delay buffers, 77 repeaters, 45 hold buffers and 15 cells resized for setup in all) and
  the last two with nothing to repair; at the finishing stage setup +1.3 ps at SS, hold +22.3 ps at SS and +5.6
  ps at FF, 35,971 cells, 4,545.0 um2.
- S28, `signoff run signoff/fgmx_top.toml -j 12` on T24 (2,602 s, with S27's report): `SIGNOFF PASS fgmx_top: 30
  passed; not applicable: frozen, antenna, rebuilt, faults`, the record compared (17 of 17).
- The project's scripts on both final databases, the clock report and flat timing with S27's and S28's parasitics,
  the scan shift simulations on the scan databases: in the table below.

Still to do for release 1.0: the rule audit's clock layers at both levels, and one `make signoff` of the release
commit from a clean checkout (the release run above made the same steps one by one).

The table gives the figures of S27 on P23 and S28 on T24 unless a project script is named.

| target (specification) | partition: P23, S27 | top: T24, S28 |
|---|---|---|
| core_clk 1.1 GHz at SS with OCV, setup | +9.9 ps; shift mode +5,548.4 ps | +1.3 ps; shift mode +378.4 ps |
| hold at SS and FF, both modes | +19.8 ps SS, +3.7 ps FF | +22.3 ps SS, +5.6 ps FF |
| routing DRC zero, DRC and LVS | 0 router violations, drc (0 markers judged) and lvs pass | the same |
| partition utilization 56% (routed) | 59.92% (`scripts/utilization.tcl`), pass | 10.57%, no target |
| outline fixed at RTL freeze | 137.7 x 116.64 um | 600.858 x 288.63 um |
| channels at most 10 um | not applicable | six channels of 9.996 um with no cell in them (`scripts/channels.tcl`), pass |
| SLVT at most 25% of cells | 2.62% (`scripts/slvt_share.tcl`), pass | 0.14%, pass |
| clock slew 60 ps at TT | 35.1 ps | 48.6 ps |
| port skew at port registers, 45.45 ps | 43.7 ps at SS | 15.7 ps at SS |
| one target latency for every core_clk register | registers' mean 232.4 ps after the clock pin at SS (abstract); `scripts/clock_report.tcl` passes at every corner and mode (SS: 220.9 to 294.8 ps, mean 270.6 ps) | spine registers 558.4 to 607.8 ps at SS (mean 582.6 ps), partition pins 336.2 to 344.2 ps; `scripts/clock_report.tcl` passes at every corner and mode |
| yield rules (`scripts/rule_audit.tcl`) | padding and reserved tracks pass; clock trunk off its layers 64 markers, 9.7 um (**fail**) | padding and reserved tracks pass; 56 markers, 35.3 um (**fail**) |
| IR drop 1.0% partition, 2.0% top | 0.906% | 1.553% (VDD) |
| power at the signed-off periods | 25.41 mW | block 222.2 mW (plan: 235 mW) |
| blocks per 1,000 cycles at least 357 | 357 | 357 |
| mutants 26 of 30 and 14 of 20 | 30/30 and 20/20 | 29/30 and 20/20 |
| coverage 90% of lines and branches | 99.63% / 99.47% | 99.73% / 99.61% |
| gate-level simulation | 24 of 24 | 24 of 24 |
| scan shift simulation (project's check) | 4 chains pass, the damaged copy fails | 35 chains pass, both damaged copies fail |
| flat timing of the block (`scripts/flat_timing.tcl`) | in the top's column | pass, both modes at SS and FF (setup +1.3 ps, hold +3.7 ps) |
| cells: 26,000 a partition, 16,000 at the top (requirements' estimates) | 46,385 routed (stage count), at CLIENTS = 24, the lowest allowed | 35,971 routed (stage count) |

The locked `cells` figures (52,000 and 32,000) are sign-off ceilings at twice the requirements' estimates; the
size check allows synthesized cells up to 1.5 times them, and both levels pass it.

RTL freeze: the RTL was frozen at 2ad9e45. Eight changes followed, each named by a report or a failing test
(`runs/runs.rst`, RTL freeze): the partition's reset register at its pin and the arming of its checks (twice),
the decoder's holding-entry gates, the register port's handshake reset, the distributor's map lookup, the
receive queue's dropping state (7354365), and the transmit region wrap at 512 with the deskew's behind test and
release latency (065e35b, with 917c8a9 for the four-state simulation's compiler), and the deskew's index jump
after a leave (e077932).

Open items:

- Port skew of P23 at SS is 43.7 ps against 45.45 ps (S27): the early end is `lookup_select[3]_reg` on a mid-level
  net of the ungated tree, which the ECO leaves in place because moving it would make that routed leaf net a
  trunk net for the rule audit. The margin is thin.
- `test=deskew_half_edge` accepts any loss for one line period after its leave, which is wider than the 6 cycles
  that the interface specification (Deskew) allows.
- The `region_wrap` run asserts the blocks of the client whose region is intact and only counts those of the
  client whose region wraps, since the specification leaves the latter undefined.
- Release 1.0: the rule audit's clock layers at both levels (next item). The release run of 0d07276 made the steps
  of `make signoff` one by one from an empty build folder; the one target has not been run from a clean checkout.
- No run reaches the deskew's rejection of a block that arrives while the slot's oldest is being released with
  five more behind it (`rx_deskew.sv`, the reject path; the coverage figures above count it as missed).
- Rule audit, clock layers, where the specification asks for zero: partition 64 markers and 9.7 um (P23, as on P22
  and P19; 101 and 82.0 um on P21, 52 and 23.8 um on P18, 22 and 5.3 um on P17), top 56 markers and 35.3 um (T24,
  as on T23's first ECO round; 46 and 30.0 um on T20 and T19). The trunk rule at global route leaves no stray trunk guide; what remains are the detailed router's landings beyond the audit's
  1 um pin reach and its jogs between tracks. Three attempts are recorded in `runs/closure.rst`.
- Timing views: each output has one clock-to-output arc from the partition's late arrivals, so the top reads hold
  from partition outputs about 30 ps better at SS than flat timing does; the ECO rounds time those arcs at 0.86 for
  their own hold repair, and flat timing is the check. `signoff` times the top with the views and does not see it.
- The symmetric tree of the partition clock pins is routed by the router as it likes, which spread the pins over
  31.9 ps after detailed route on T19 (26 ps in the trial T16, 35.3 ps on T17); the top ECO puts delay buffers
  ahead of the early pins (four on T19, T20 and T24), and the routing itself is not fixed.
- `flow/top/clock_balance.tcl` still says that the ECO leaves the partition pins' skew as the clock tree stage left
  it, which 01ba40f changed; the clock tree stage's stamp includes that file, so the comment is left until the
  clock tree stage changes.
- The partition's incremental detailed route stops on DRT-1231 on a pin without access point of a net that the ECO
  did not change (`u_rx.u_frame_lock.in_data[27]_reg/SE` on P23). The ECO stage then removes that net's wires too
  and routes again, which ended with 0 violations on P20, P22 and P23; the router's cause is not known.
- A partition run of 228e6d4 at eight threads gave a clock tree database that differs from P11's by one cell's
  orientation (identical netlist), on a loaded machine, so the flow does not always repeat bit for bit from the
  clock tree stage on. P23 and T24, from an empty build folder, gave every recorded stage figure of P19, P22 and
  T23 again.
- CI took 1,155 s (19 minutes) from a clean clone of cc4a71d on an idle machine, 2,358 s for d68edff on seven
  cores at nice 5 beside the release run's top ECO round, 1,587 s for 7977f4b with nothing else running, 2,641 s
  for c684943 on seven cores beside the top's first ECO round of T20, 2,309 s for 917c8a9 at nice 5 beside
  P18's detailed route and two bench runs, 3,207 s for e11ef8c at nice 5 beside T21's detailed route and a
  mutants run, and 2,288 s for 3f517b0 (the runs `deskew_lock_behind` and `deskew_lead_leave`) at nice 10 beside
  T21's first ECO round, and 1,492 s for 320a943 (the deskew's index jump and the runs `deskew_long_hold` and
  `deskew_leave_order`) at nice 10 beside the partition's scripts and scratch runs of the top's global route,
  and 1,185 s for 2ed832e with an empty HOME and nothing else running (later commits change documents only).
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
the project's layout checks, each seen to fail on a bad input; sign-off of both levels of the RTL of e077932 (S27 on
P23, S28 on T24, each with the record compared); flat timing of the block in both modes at SS and FF (T24 with P23);
`make handoff` from the final databases of P23 and T24; the partition's utilization (59.92%); the partition's
timing views, each corner written in a session of its own, with derated input checks tabled over input slew and the
top's clock pin slew; the spine registers at the partitions' registers' mean arrival; the partition's setup, clock
slew and port skew; the top's setup at the partition inputs after routing (pin balance in the ECO); the gate-level
simulation of both levels; SRAM power counted once at sign-off, and the top's IR drop with the 2.0 um M8 and M9
mesh; the top's slew on long wires (repeaters halfway to far loads in the ECO); the record of both levels.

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
