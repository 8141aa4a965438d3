First trials of the planned tree, spare cells and ECO timing
=============================================================

These trials start from run 26's placed database (clock tree and global
route stages run again in copies of its build folder, 3 threads) and judge
each change at the tree stage and at global route, against run 26 at the
same stages. None of them was routed. The targets of the planned tree are a
clock power of at most 30 mW, a mean ``clk_core`` insertion of at most
1.8 ns and a register spread of at most 0.35 ns at the slow corner (run 26:
52.5 mW, 2.483 ns and 0.603 ns on the final database; runs: *Clock network
of run 26, before the planned tree*).

Smaller leaves and no dummy loads
---------------------------------

Trial T1 builds the tree with ``-buf_list {sg13g2_buf_4 sg13g2_buf_8
sg13g2_buf_16}``, ``-root_buf sg13g2_buf_16``, ``-sink_clustering_buffer
sg13g2_buf_4``, ``-dont_use_dummy_load`` and ``-distance_between_buffers
250`` (run 26: 100 um, every level ``sg13g2_buf_16``). Trial T2 adds, before
the tree, each clock gate moved to the centre of its sinks and legalized.

.. list-table:: Tree stage, flow's placement estimate
   :header-rows: 1

   * - Figure
     - Run 26
     - T1
     - T2
   * - ``sg13g2_buf_16`` in the tree (``clkbuf``)
     - 2,124
     - 1,063
     - 1,063
   * - ``sg13g2_buf_4`` leaves
     - 0
     - 677
     - 680
   * - dummy loads
     - 484
     - 0
     - 0
   * - delay buffers
     - 52
     - 49
     - 51
   * - far-sink buffers (``sg13g2_buf_16``)
     - 97
     - 94
     - 88
   * - hold buffers
     - 455
     - 413
     - 375
   * - design area (um²)
     - 1,771,477
     - 1,725,765
     - 1,725,001
   * - ``clk_core`` register arrival, slow (ns)
     - 2.325 to 2.919, mean 2.692
     - 1.944 to 2.666, mean 2.369
     - 1.995 to 2.666, mean 2.370
   * - setup slow, hold slow and fast after repair (ns)
     - -0.007, +0.140, +0.030
     - +0.001, +0.085, +0.031
     - +0.002, +0.063, +0.029

.. list-table:: Global route, after its repair (flow's estimate, ns)
   :header-rows: 1

   * - Figure
     - Run 26
     - T1
     - T2
   * - slow setup (TNS)
     - -0.277 (-3.66)
     - -0.265 (-2.08)
     - -0.597 (-5.18)
   * - slow hold
     - +0.062
     - -0.124
     - -0.058
   * - fast hold (TNS)
     - -0.104 (-0.22)
     - -0.203 (-5.86)
     - -0.134 (-2.37)

T1 takes 45,700 um² out of the design (2.7 points of the core) and halves
the large tree buffers. The smaller leaves alone take about 13 fF of input
off each leaf net's driver. Its insertion falls by only 0.32 ns and the
spread rises. The clock paths at the slow corner show why. A register of
``u_maxlog`` gets its edge after the port's driver (0.20 ns), the long-wire
buffer from the south-edge pin to the tree root (0.21 ns), four delay
buffers (0.55 ns), nine levels of ``sg13g2_buf_16`` of 0.12 to 0.18 ns each
and a ``sg13g2_buf_4`` leaf (0.18 ns). A register behind ``u_lane[1]``'s
square gate passes three delay buffers on the gate tree (0.30 ns), the gate
(0.26 ns) and three levels under it. Both branches are padded to the
slowest gated branch, so the delay buffers, not the levels, hold the
insertion above 1.8 ns. Moving the gates to their sinks (T2) left the
arrivals as they were and lost 0.33 ns of setup at global route, on the
register-port read paths into ``u_cfg_regs/mem_rdata``, which every global
route of this layout leaves within a few tenths of a nanosecond.

T4 is T1 with ``-tree_buf sg13g2_buf_8`` and ``-delay_buffer_derate 0``
and T5 T1 with ``-tree_buf sg13g2_buf_8`` alone. Both gave the same tree,
so the derate of 0 did not remove the delay buffers (57 of them, all
``sg13g2_buf_16``). The tree buffer setting moved 308 of the tree's buffers
to ``sg13g2_buf_8`` and left 755 ``sg13g2_buf_16``, with 366 hold buffers
and 1,718,433 um² of design area, but the register arrival rose to 2.063 to
2.747 ns, mean 2.491 ns at the slow corner, with the same slack after repair
(+0.002, +0.084 and +0.031 ns). The paths were not read, so it is not known
whether the slower levels or the padding took the 0.12 ns. None of the five trees is near the insertion
and spread targets. They show that the buffer sizes set the area and power
while the balancing of the gated branches sets the insertion, which the
planned tree has to address with the gate trees themselves.

Clock gates split to their sinks
--------------------------------

Trial T6 answers the finding above at the gate trees. Before the tree is
built, every clock gate whose gated net has more than 8 flip-flops is copied
once for each group of at most 8 of them, the groups cut by halving the sink
box along its longer side; each copy shares the gate's clock, enable and
test-enable nets, stands at its group's centre and drives only that group,
so that a gate becomes a leaf driver of the tree. 78 of the 79 gates were
split, into 350 copies (428 gates), and the tree was built with T1's
arguments. The trial started from run 29's placed database, which gives
run 26's slack at the tree stage and at global route, with 4 threads
(``gate_split.tcl``, then under ``flow/trials``, and
``flow/trials/t6_cts.patch`` on the tree stage of 7c49830; neither was in
the flow then. The split moved to ``flow/scripts/gate_split.tcl`` for
release 1.1).

.. list-table:: T6 against run 26 and T1 (flow's estimate)
   :header-rows: 1

   * - Figure
     - Run 26
     - T1
     - T6
   * - ``clk_core`` register arrival, slow (ns)
     - 2.325 to 2.919, mean 2.692
     - 1.944 to 2.666, mean 2.369
     - 1.947 to 2.466, mean 2.167
   * - ``clk_core`` register arrival, fast (ns)
     -
     -
     - 0.967 to 1.175, mean 1.057
   * - hold buffers at the tree stage
     - 455
     - 413
     - 259
   * - design area after the tree stage (um²)
     - 1,771,477
     - 1,725,765
     - 1,753,250
   * - tree stage after repair: slow setup, slow hold, fast hold (ns)
     - -0.007, +0.140, +0.030
     - +0.001, +0.085, +0.031
     - +0.003, +0.110, +0.030
   * - global route after repair: slow setup (TNS), slow hold, fast hold (TNS)
     - -0.277 (-3.66), +0.062, -0.104 (-0.22)
     - -0.265 (-2.08), -0.124, -0.203 (-5.86)
     - -0.357 (-3.51), +0.041, -0.065 (-0.77)

Splitting the gates took 0.20 ns more off the mean insertion than T1 and
brought the spread from 0.722 to 0.519 ns, with 196 fewer hold buffers than
run 26 and a fast-hold miss at global route smaller than run 26's. The
copies added about 10,800 um² of gates (30.8 um² each), so the design area
fell by 18,200 um² against T1's 45,700. The mean is still 0.37 ns over
the 1.8 ns target and the spread 0.17 ns over 0.35 ns, and the slow setup at
global route is 0.08 ns worse than run 26's. The paths and the tree's delay
buffers of T6 were not read, so it is not known how much of the remaining
insertion is padding; the port driver and the long wire from the south-edge
pin to the tree root (0.41 ns in T1) are not touched by a split. T6 was not
routed and its power was not measured.

Spare cells
-----------

Trial T3 adds the spare groups of the specification (*Spare cells*) to the
placement stage of run 26 and runs placement, tree and global route: 32
groups, 448 cells, 4,412.6 um². The placement and tree stages end with
exactly run 26's slack (+0.017 ns after placement; -0.007, +0.140 and
+0.030 ns after the tree) and 4,412 to 4,422 um² more area. Every stage's
spare check passes::

   spare cells: 32 groups, 448 cells, 4412.6 um2, at a pitch of 250 um
   spare check: 320 logic cells in 32 groups, 128 tie nets, 0 in use

At global route it reads -0.306 ns of slow setup and -0.212 ns of fast hold
against run 26's -0.277 and -0.104, on a different global route. A sign-off
run of an early copy with spare flip-flops failed ``constrained`` ("32
registers are clocked in no mode"), which is why the groups hold none; the
copy without them passed ``structure``. The spares were not routed.

ECO rounds timed on the global route
------------------------------------

The second ECO round was run again on run 26's round-1 database with the
round's nets timed on the global route: ``estimate_parasitics
-global_routing`` before the extracted SPEF is read, so that the nets that
the repairs change are estimated from the incremental global route, and no
delay cell for ``repair_design``. It stopped in ``repair_design``::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_tracker/place18854/X' and net 'u_tracker/net18853' at grid (1040400, 1515600): found route to 1 pins, expected 6

with the guides read from the database and again after a fresh global route
of every net in the round's session, while ``EST-0026`` (missing route to a
pin) was reported for LLR read nets. ``u_tracker/net18853`` is an unchanged
seven-pin net within 15 um. The change was not kept, so the ECO rounds of
the flow still time their new nets on placement estimates, and the rule that
a round may not end worse than it began is not in the flow, since run 26's
second round would fail it.
