=====================================================
Scan in leaf order, clock tree and routing (P7)
=====================================================

Run P7 takes the partition as kept (RTL 2ad9e45, flow: the working tree on 37ce0cb) from floorplan to routed GDS
and views, at eight threads throughout::

    make cts-partition THREADS=8
    make scan-sim-partition THREADS=8
    make route-partition THREADS=8
    make final-partition THREADS=8

Placement repeats P4's figures at eight threads: 38,993 cells, 5,700.1 um2, 53.6%, setup +2.5 ps at SS with
ideal clocks.

Hold cells on the scan links
============================

In P6 most hold cells sat on scan inputs. A session on that database (the committed clock tree stage, re-run at
03:28 on the same placement) counted what each hold cell drives::

    hold insts 3874
      SI SDFH 3170
      A BUFx 281
      A INVx 197
    direct QN->SI links 4898
    skew (capture-launch) min -23.1 median -0.03 max 7.9

So 3,170 of 3,874 hold cells drove an SI pin, and every link left without one had its capturing flop clocked at
most 7.9 ps after its launching flop. An SDFH's QN into the next SI has about 16 ps of hold slack at FF with
both clocks equal, which the 8 ps repair margin leaves 8 ps of skew to spend. The scan stage stitches by
location before the tree exists, and the tree's leaves do not follow its bands, so about two links in three
crossed from one leaf to another, with up to 120 ps between them.

The clock tree stage now stitches the chains again once the tree is built, before timing repair: flops are
grouped by the net on their clock pin (1,003 leaves, gated ones included), leaves are taken in strips of equal
flop count from west to east, walked north in the west half of each strip and south in the east half, each flop
of a leaf followed by the nearest one left, and the whole order is cut into four chains of 2,024, 2,024, 2,024
and 2,025 flops. Only the links between leaves cross skew. The partition holds no synchronizer, so no chain can
end on one; the chains end on ``u_tx.u_interleaver.wait_field_select[0]_reg``, ``rx_fill[6]_reg``,
``u_rx.u_frame_lock.in_data[5]_reg`` and ``u_rx.calendar_data[22]_reg``. The chain order is in
``build/partition/cts_chains.txt`` and the netlist in ``cts.v``, which the shift simulation now reads::

    chain 0: length 2024, 4048 bits checked, 0 errors      (and chains 1 to 3 alike)
    SCAN PASS
    damaged copy (tests/cases/scan_swap.tcl): chain 1: 2049 errors, SCAN FAIL

.. list-table::
   :header-rows: 1

   * - clock tree stage
     - hold cells
     - of them on SI
     - scan wire between flops
   * - P6 flow, chains by location (03:28 run)
     - 3,874
     - 3,170
     - 10,525 um
   * - P7, chains in leaf order
     - 1,055
     - 432
     - 25,933 um

The chains are 2.5 times longer in wire, about 15 mm more, 4% of the routed wire length; the hold cells fell by a
factor of 3.7, and those on scan inputs by 7.3. Hold repair ran on 895 endpoints instead of 3,822.

Clock tree
==========

The tree uses BUFx12f alone, with the clock wires estimated on M5 (``set_wire_rc -clock -layer M5``) and the trunk
layers M5 and M6. The SRAM clock pins come off the clock net before the tree and hang on it after: each SRAM
takes a BUFx4 of its own from the buffer net whose arrival, with the branch, comes nearest to the mean clock
arrival of the registers in its input fan-in less 50 ps at SS. The branch is chosen, built, measured and chosen
again with the measured branch delay, up to four times::

    u_rx.u_calendar.u_sram.u_macro: 70 launching registers, target 207.5 ps, clock 216.9 ps on clknet_leaf_55_core_clk
    u_rx.u_queue.u_bank1_high.u_macro: 41 launching registers, target 240.6 ps, clock 241.1 ps on delaynet_2_core_clk
    u_tx.u_buffer.u_bank0_high.u_macro: 227 launching registers, target 217.8 ps, clock 222.1 ps on clknet_3_2_0_core_clk

The SRAMs now sit at 225 to 254 ps at SS (mean 238) against 284 ps for the registers, where P6 clocked them
15 ps after the flops.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, earliest to latest sink (ps)
     - skew (ps)
   * - SS
     - 187.8 (receive calendar SRAM) to 319.7 (decoder hold registers); registers 216.7 to 319.7, mean 283.7
     - 131.9
   * - TT
     - 138.7 to 238.3
     - 99.6
   * - FF
     - 110.6 to 194.1
     - 83.5

Insertion at TT is close to the plan's 250 ps. The worst clock-pin slew is 73.6 ps at SS. The skew comes from the
gated branches: the clock gates are sinks of their own tree, and the latest registers sit behind the decoder's
hold-register gates.

Timing after the tree (SS setup, FF hold, placement parasitics)::

    after the tree, before repair
    slack slow max: worst -141.3 ps, total negative -41629.5 ps
    slack fast min: worst -41.8 ps, total negative -8626.8 ps
    after repair
    slack slow max: worst 9.4 ps, total negative 0.0 ps
    slack slow min: worst 18.6 ps, total negative 0.0 ps
    slack fast min: worst -3.9 ps, total negative -26.3 ps
    cells 42270, cell area 6276.3 um2, SLVT 355 (0.8%)
    utilization 59.0% of 10636.9 um2 (core 15041.9 um2 less macros 4405.0 um2)

The hold left at FF is on the write data of the receive queue's bank 0 (``wd_in[4]`` -3.9 ps and four more), whose
SRAM clock came out 7 to 9 ps later than its target. The worst setup paths run from the buffer's holding queue
to the fill levels, +9.4 ps, depth 19 to 21; the P6 path into ``u_bank1_high.u_macro/wd_in`` is no longer among
them. The stage took 1,674 s at eight threads.

Global route
============

The first routing run stopped after global routing and repair, at the detailed router's first command::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

Global routing and its repair took 20 minutes and were lost with it, so they are now a stage of their own
(flow/global_route.tcl, ``global_route.odb``), and the detailed router follows ``set_routing_layers``. With the
layer adjustment at 0.15 global routing found no overflow on the 135 x 114.48 um outline at 59%::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          1628912        468628           28.77%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 352722 um

P5's overflow came at 66% with the kit's adjustment of 0.25. Here the receive queue's 7.56 um channels carry the
same macros and pins, 7 points fewer cells, and no edge overflows, so the channels stay as they are.

The worst path on the global routes was the core reset into the enable of a receive queue clock gate, whose clock
pin is about 100 ps ahead of the registers behind it (-61.1 ps). Repair at global route took two rounds, the
second because legalizing the first round's 236 hold cells cost setup again::

    after global route
    slack slow max: worst -61.1 ps, total negative -8433.0 ps
    slack fast min: worst -4.1 ps, total negative -10.5 ps
    after repair round 1 at global route
    slack slow max: worst -17.8 ps, total negative -81.1 ps
    slack fast min: worst -9.2 ps, total negative -9.2 ps
    after repair round 2 at global route
    slack slow max: worst 5.0 ps, total negative 0.0 ps
    slack slow min: worst 23.7 ps, total negative 0.0 ps
    slack fast min: worst 10.0 ps, total negative 0.0 ps
    cells 42618, cell area 6307.9 um2, SLVT 758 (1.8%)
    utilization 59.3% of 10636.9 um2 (core 15041.9 um2 less macros 4405.0 um2)

On the global routes the clock's worst pin slew at SS rose to 86.1 ps and the registers' insertion to 220 to
331 ps (mean 290.6). The stage took 1,091 s.

Detailed route
==============

The first detailed route from ``global_route.odb`` (eight threads, beside the top's own routing run) converged to
no violation in 86 minutes::

    [INFO DRT-0199]   Number of violations = 20693.     (iteration 0, 20 minutes)
    [INFO DRT-0199]   Number of violations = 4031.
    [INFO DRT-0199]   Number of violations = 3558.
    [INFO DRT-0199]   Number of violations = 327.
    [INFO DRT-0199]   Number of violations = 122.
    [INFO DRT-0199]   Number of violations = 30.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 08:08:31, elapsed time = 01:26:14, memory = 13138.79 (MB), peak = 15833.92 (MB)

and then stopped at the fill, before writing its database::

    [ERROR DPL-0050] No fillers found for SLVTN.

Timing repair had put 758 SLVT cells in the rows, and the SLVT rows' implant takes only the SLVT fillers. The
routing stage now writes ``route.odb`` straight after the router, and the finishing stage places the fill with
the fillers of both flavours (tried on ``global_route.odb``: 132,672 fillers, check_placement clean). The detailed
route was started again from the same database.

Utilization and the outline for 56%
===================================

After repair at global route the partition holds 42,618 cells of 6,307.9 um2 (taps included, fill excluded; the
detailed router adds no cell), 59.3% of the 10,636.9 um2 that the 135 x 114.48 um outline leaves beside the
macros. At the requirements' 56% the same cells need 6,307.9 / 0.56 + 4,405.0 = 15,669 um2 of core. An outline of
137.7 x 116.64 um (2,550 sites wide, 54 times the 2.16 um macro grid tall) gives a core of 136.62 x 114.48 um and
56.1%; that outline has not been run. The outline grows instead of shrinking because the clock tree, repair and
hold cells added 10.7% to the placed area (5,700.1 to 6,307.9 um2), against the 2.5 points left for them in P4.

The block outline for that partition follows from the top floorplan stage's rules (columns on the M5 pitch of
0.048 um at most 10 um apart, 10 um edge margins, a 45.09 um spine, 5.13 um bands at the north and south edges),
worked out by hand with the stage's formulas and not run: a column pitch of 147.696 um, channels of 9.996 um, and a
die of 600.858 x 288.63 um, against 589.95 x 284.31 um for the present 135 x 114.48 um partition.

Routed partition
================

The second detailed route repeated the first exactly, down to the violation counts, and ended clean::

    detailed route violations 0
    route 4289.23 s

The finishing stage placed the fill, wrote ``final.odb``, ``final.def``, ``final.v`` and one ``final.spef`` (the kit
has one set of extraction rules, so each corner reads the same SPEF with ``read_spef -corner``), and timed the
extracted layout (155 s); KLayout streamed ``final.gds`` in 15 s::

    slack slow max: worst -5.5 ps, total negative -12.0 ps
    slack slow min: worst 16.5 ps, total negative 0.0 ps
    slack fast min: worst 3.8 ps, total negative 0.0 ps
    clock registers: 8107 pins, insertion 206.3 to 323.3 ps, mean 276.0 ps, worst slew 78.4 ps
    cells 42618, cell area 6307.9 um2, SLVT 758 (1.8%)
    utilization 59.3% of 10636.9 um2 (core 15041.9 um2 less macros 4405.0 um2)

Five endpoints miss setup at SS by up to 5.5 ps, about what extraction takes from the global-route estimate::

    path core_rst_n -> u_rx.u_queue.g_client[7].u_fill_gate.u_cell/ENA slack -5.5 depth 9
    path core_rst_n -> u_tx.u_buffer.g_client[16].u_write_gate.u_cell/ENA slack -2.5 depth 7
    path rx_cal_word[1]_reg/QN -> config_rdata[21]_reg/D slack -2.3 depth 12
    path core_rst_n -> u_tx.u_buffer.g_client[5].u_write_gate.u_cell/ENA slack -1.0 depth 6
    path u_tx.lookahead_client[0]_reg/QN -> u_tx.u_buffer.accept_limit[9]_reg/D slack -0.7 depth 14

Three of them run from the reset port into clock gate enables: the port's 300 ps budget counts from the mean
register clock, while a gate's clock pin is about 100 ps ahead of its registers. Forty-eight pins break the
320 ps slew limit at SS, 33 of them scan enables (``SE`` of ``rx_fill`` registers and of receive queue gates, up to
362 ps), 6 gate enables and 4 D pins. The ECO stage (flow/eco.tcl, ``make build/partition/eco.odb`` and then
``PARTITION_FINAL_SOURCE=eco``) is written for these; it has not been run.

The abstract was written from ``final.odb`` and ``final.spef`` into a folder of the partition's build, one
OpenROAD session a view: the LEF leaves 299 of the 1,789 M6 tracks open, and the timing views differ by corner
as they should (``client_rx_valid`` clock to output at the smallest load: 407.6 ps SS, 295.9 ps TT, 232.4 ps FF)::

    make build/partition/abstract/fgmx_partition.lef build/partition/abstract/fgmx_partition_SS.lib \
      build/partition/abstract/fgmx_partition_TT.lib build/partition/abstract/fgmx_partition_FF.lib \
      ABSTRACT_DIR=build/partition/abstract THREADS=8

Not run or not done: the ECO round; sign-off on the routed partition (``signoff run signoff/fgmx_partition.toml
--out build/partition_signoff -j 8`` was started at 08:29 and had not finished when this was written); the 56%
outline; a clock tree with less skew behind the gates.
