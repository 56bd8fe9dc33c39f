# Meadowland-FGMX

Meadowland-FGMX is the fine-grain sub-slot multiplexer and demultiplexer of a metro transport switch. One block
carries 40 slots of 5 Gb/s on a 264-bit line bus and serves up to 24 clients in each of its eight partitions,
each client owning sub-slots of about 10 Mb/s. It is built on ASAP7 for 1.1 GHz: eight hardened copies of
`fgmx_partition`, each with ten SRAM macros, and the spine logic of `fgmx_top`.

<img src="runs/top_routed.png" width="640" alt="routed block: eight partition outlines in two rows, the spine's wiring between them">

The routed block (run T17, the release run of d8141c1, written by `flow/top/image.tcl` from its final database):
two rows of four partitions, the bottom row mirrored, and the spine between them with the line bus entering at the
west edge. The routed partition (run P11) is in `runs/partition_routed.png`.

## Status

**Not signed off, and release 1.0 is not cut.** The release run of d8141c1 (`make signoff` from a clean clone at
eight threads; partition P13, top T17, sign-off runs S11 and S12, `runs/closure.rst`, sixth round) ended with
`SIGNOFF FAIL` at both levels: the partition on its clocks check (port skew 61.8 ps at SS against 45.45 ps, clock
slew 69.9 ps at TT against 60 ps, on the receive decoder's holding entries), the top on power, IR and levels, which
read a partition report that the run beside it had not yet written, and on its record (T17's cell area 2.9% under
the figures recorded for T15).

The fixes since (`runs/closure.rst`, sixth and seventh rounds), on the same RTL:

- 003873e moves leaf clock buffers beside their registers, caa75f9 runs global route's second repair round when
  setup keeps less than 10 ps, and 54c4c0d runs the partition's sign-off before the top's. The partition of the
  release run of caa75f9 (P15) then passed the clocks check (S13: port skew 31.8 ps, clock slew 30.6 ps at TT)
  and missed setup by 0.14 ps on one clock gate enable.
- 7d05752 (with b97fc42 and 646ae88) makes the partition's scripted ECO stage part of the flow: on the extracted
  parasitics it swaps cells of the worst setup path from LVT to SLVT in place, which keeps the routed wires, and
  repairs setup or hold only where a miss is left. On P15 it swaps one cell and routes nothing: P17, setup +15.0 ps.
  Its sign-off run S15 (by hand) passes every check but slack, which failed only on the pending row of P15's miss;
  be84927 removes that row.
- 01ba40f and 9a4d3b1 balance the partition clock pins again in each top ECO round: routing spread them from 1 ps
  to 31.9 ps on T18 (the top of the release run of caa75f9), and the two earliest partitions missed setup at
  `client_rx_ready` by 4.3 and 4.1 ps after the first round. A second round with the change, by hand on T18 (E6),
  routed clean with setup +20.8 ps and hold +5.1 ps at FF; no sign-off run judged it.

The release run of 7d05752 (`make signoff` in `/work/release6` at eight threads, later pulling be84927 and
9a4d3b1 before its top's ECO stage) has P17 as its partition (the partition's stages through detailed route are
those of the release run of caa75f9, whose inputs are the same); its top T19 routed with 0 violations in 6,278 s,
and the run was in the top's first ECO round when work stopped; the same command in that checkout goes on from the stages whose inputs did not change. The record is
written with `--record` on the database that release 1.0 signs off.

On the RTL before 7354365 both levels were signed off: S8 on P11 and S10 on the partition of 228e6d4's clean run
give `SIGNOFF PASS fgmx_partition`, and S9 on T15, timed with P11's views, gives `SIGNOFF PASS fgmx_top`. T15 was
made by hand ECO rounds and missed flat timing by 10.4 ps. Those runs stay in `runs/closure.rst` and
`runs/signoff.csv`. Every open item stands in `signoff/pending` with its figure.

| target (specification) | measured on the current RTL (release run of d8141c1; P17 where named) | before 7354365 | runs |
|---|---|---|---|
| core_clk 1.1 GHz at SS with OCV, setup | partition +6.8 ps (P15: -0.14 ps, S13; P17: +15.0 ps, S15); top +1.2 ps (T18 after one ECO round: **-4.3 ps**); shift mode passes at both levels | partition +9.6 ps, top +0.14 ps | S11, S12, S15; S8, S9 |
| hold at SS and FF, both modes | partition +24.1 ps SS, +2.8 ps FF (P17: +25.2, +2.7 ps); top +21.3 ps SS, +4.3 ps FF | partition +4.4 ps FF, top +5.6 ps FF | S11, S12; S8, S9 |
| routing DRC zero, DRC and LVS | 0 router violations at both levels; drc (0 markers) and lvs pass at both | the same | S11, S12; S8, S9 |
| partition utilization 56% (routed) | 56.03% (`scripts/utilization.tcl`), pass | 56.06% | P13; P11 |
| outline fixed at RTL freeze | partition 137.7 x 116.64 um, block 600.858 x 288.63 um, six channels of 9.996 um | the same | P13, T17 |
| channels at most 10 um | pass, no cells in them (`scripts/channels.tcl`) | pass | T17; T15 |
| SLVT at most 25% of cells | partition 2.24%, top 0.12% | 2.65%, 0.05% | P13, T17; P11, T15 |
| clock slew 60 ps at TT | partition **69.9 ps, fail** (P15 with 003873e: 30.6 ps, S13; P17: 30.6 ps, S15); top 44.3 ps | 35.7 ps, 38.5 ps | S11, S12; S8, S9 |
| port skew at port registers, 45.45 ps | partition **61.8 ps, fail** (P15: 31.8 ps, S13; P17: 31.8 ps, S15); top 15.1 ps | 34.2 ps, 20.5 ps | S11, S12; S8, S9 |
| one target latency for every core_clk register | spine registers' mean 553.9 ps at SS; `scripts/clock_report.tcl` passes at every corner and mode on both levels | spine 704.4 ps mean, partition pins 438.5 to 466.4 ps | S12, T17; T15 |
| yield rules (rule audit) | padding and reserved tracks pass; clock trunk off its layers: partition 31 markers, 6.1 um; top 90 markers, 44.2 um (**fail**) | 43 markers, 10.1 um; 35 markers, 22.7 um | P13, T17; P11, T15 |
| IR drop 1.0% partition, 2.0% top | partition 0.891% (P17: 0.880%); top not measured (error, above) | 0.717%; 1.540% | S11; S8, S9 |
| power at the signed-off periods | partition 25.2 mW; top not measured (error, above) | 25.2 mW, 220.7 mW (plan: 235 mW) | S11; S8, S9 |
| blocks per 1,000 cycles at least 357 | 357 at both levels | 357 | S11, S12 |
| mutants 26 of 30 and 14 of 20 | partition 30/30 and 20/20; top 29/30 and 20/20 | the same | S11, S12 |
| coverage 90% of lines and branches | partition 100% / 99.45%; top 100% / 99.8% | 99.72% / 98.90%, 99.79% / 99.40% | S11, S12; S8, S9 |
| gate-level simulation | 24 of 24 at both levels | 24 of 24 | S11, S12 |
| flat timing of the block (project's check) | pass in all four runs: SS functional setup +6.9 ps, hold +10.7 ps; SS shift +356.3 / +10.7 ps, FF functional +217.0 / +0.6 ps, FF shift +606.4 / +2.6 ps (setup / hold) | SS functional setup -10.4 ps | P13 and T17 with S11's and S12's SPEF; T15 |
| cells: 26,000 a partition, 16,000 at the top (requirements' estimates) | 42,721 a partition routed, at CLIENTS = 24, the lowest allowed; top 35,833 | 42,827, 36,656 | P13, T17; P11, T15 |

The locked `cells` figures (52,000 and 32,000) are sign-off ceilings at twice the requirements' estimates; the
size check allows synthesized cells up to 1.5 times them, and both levels pass it.

P13 and T17 ran the flow of d8141c1 at eight threads from synthesis (stage times in `runs/closure.rst`, sixth
round). P11 ran the flow of 7d8614e from synthesis at eight threads; T15 is the top T12 through six ECO rounds run
by hand at seven threads (`runs/runs.rst`), read again from its DEF with P11's abstract.

RTL freeze: the RTL was frozen at 2ad9e45. Six changes followed, each named by a report or a failing test
(`runs/runs.rst`, RTL freeze): the partition's reset register at its pin and the arming of its checks (twice),
the decoder's holding-entry gates, the register port's handshake reset, the distributor's map lookup, and the
receive queue's dropping state (7354365).

Open items:

- No whole sign-off run of the current flow has judged both levels: the release run of 7d05752 had its partition
  (P17) and was routing its top when work stopped. S15 judged P17 with the pending row of P15's miss still in
  place, and failed only on that row.
- The top ECO's partition pin balance (01ba40f) was run by hand as a second round on T18's first-round database
  (E6): routed and extracted, setup +20.8 ps at SS (from -4.3 ps), hold +5.1 ps at FF, 0 router violations; no
  sign-off run judged it, and the release run's top takes it in its first round.
- The top's power, IR and levels checks: not run on T17 for the order of the runs, fixed in 54c4c0d and not yet
  run; T15 passed them (S9).
- The top's record check: T17's figures differ from the recorded T15's; the release database's figures are to be
  recorded.
- Rule audit, clock layers: partition 31 markers and 6.1 um (P13), top 90 markers and 44.2 um (T17; T15: 35 and
  22.7 um). The trunk rule at global route leaves no stray trunk guide; what remains are the detailed router's
  landings beyond the audit's 1 um pin reach and its jogs between tracks. Three attempts are recorded in
  `runs/closure.rst`.
- Timing views: each output has one clock-to-output arc from the partition's late arrivals, so the top reads hold
  from partition outputs about 30 ps better at SS than flat timing does; the ECO rounds time those arcs at 0.86 for
  their own hold repair, and flat timing is the check. `signoff` times the top with the views and does not see it.
- The symmetric tree of the partition clock pins is routed by the router as it likes, which spread the pins to
  26 ps after detailed route in the trial T16, 35.3 ps on T17 and 31.9 ps on T18; the top ECO now puts delay
  buffers ahead of the early pins (01ba40f), and the routing itself is not fixed.
- `flow/top/clock_balance.tcl` still says that the ECO leaves the partition pins' skew as the clock tree stage left
  it, which 01ba40f changed; the clock tree stage's stamp includes that file, so the comment is left until the
  clock tree stage changes.
- A partition run of 228e6d4 at eight threads gave a clock tree database that differs from P11's by one cell's
  orientation (identical netlist), on a loaded machine, so the flow does not always repeat bit for bit from the
  clock tree stage on.
- The hand-off (`make handoff`) was last built from P11's and T15's final databases; the integration notes keep
  T15's clock figures.
- CI took 1,155 s (19 minutes) from a clean clone of cc4a71d on an idle machine, 1,825 s for 496f9a2 at nice
  10 beside the release run's ECO round at eight threads (partition mutants 30 of 30 and 20 of 20, top 29 of 30
  and 20 of 20), and 2,143 s for efec949 at nice 15 beside the release run's top route and a top ECO round.
- Mutants: the top's only survivor, 2, is proved equivalent by two k-induction proofs of our own
  (`runs/mutants.rst`), which the draw does not count.

Closed here: full-size RTL of both levels; the testbench's runs pass on both levels; mutants and coverage pass at
both levels and run in CI; scan at both levels with the shift simulations; the four-state reset simulation (in CI);
the project's layout checks, each seen to fail on a bad input; flat timing of the whole block in both modes at SS
and FF (P13 and T17, the symmetric tree of the partition clock pins); the partition's utilization (56.03% on P13,
56.06% on P11); on the RTL before 7354365, the partition's sign-off (S8 on P11, S10) and the top's (S9 on T15); the
partition's timing views with derated input checks tabled over input slew and the top's clock pin slew; the
spine registers at the partitions' registers' mean arrival; the partition's setup and port skew on P11 (gated
branches moved at global route, a 20 ps setup margin there); the top's setup on `predicted_local` (one-hot lookup
select); the gate-level simulation of the top (checks armed after eight reset cycles); SRAM power counted once at
sign-off, and the top's IR drop with the 2.0 um M8 and M9 mesh (S9); the top's slew on long wires (repeaters
halfway to far loads in the ECO); the partition's survivors 3 and 105 (tests in `test=long_packets`); the receive
queue's second error word (test in `test=long_packets`, RTL 7354365); `make handoff` from P11's and T15's final
databases (`build/handoff`, every view present, the rule audit reports failing on the clock layers as above).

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
