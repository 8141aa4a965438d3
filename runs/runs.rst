Runs
====

One row a run that decided something. Slack figures come from the flow's own
estimate of each stage unless the row says sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Slow WNS (ns)
     - Slow TNS (ns)
     - Hold WNS slow, fast (ns)
     - Overflow
     - DRC
     - Cell area (um²)
     - Record
   * - synth 1
     - 18eb4fe
     - synthesis
     -
     -
     -
     -
     -
     - 1,125,000
     - *Trial synthesis and the lane count*
   * - 1
     - 18eb4fe
     - placement
     - -0.711
     - -4.41
     - -0.467, -0.226
     - not run
     - not run
     -
     - *Placement runs*
   * - 3
     - 8269c76
     - placement
     - -68.6
     - -395,771
     - -0.463, -0.198
     - not run
     - not run
     -
     - *Placement runs*
   * - 4
     - 8269c76
     - placement
     - -0.162
     - -0.21
     - -0.459, -0.196
     - 0 (trial global route)
     - not run
     -
     - *Placement runs*
   * - 5
     - 8269c76
     - placement
     - +0.025
     - 0.00
     - -0.459, -0.196
     - not run
     - not run
     - 1,263,472
     - *Placement runs*
   * - 6
     - 0a9b27b
     - placement
     - +0.025
     - 0.00
     - -0.459, -0.196
     - not run
     - not run
     - 1,263,472
     - *Placement runs*
   * - 6 tree
     - 0a9b27b
     - clock tree
     - +0.020
     - 0.00
     - +0.075, +0.017
     -
     -
     - 1,779,293 (design)
     - *Clock tree and global route, first pass*
   * - 6 route
     - 0a9b27b
     - global route
     - -0.840
     - -26.45
     - +0.044, -0.092
     - 0
     - 26,045 after one detailed iteration (stopped)
     - 1,789,214 (design)
     - *Clock tree and global route, first pass*
   * - 6 detailed
     - 0a9b27b
     - detailed route, sign-off of timing and layout
     - -3.164 (sign-off)
     - -190.1 (sign-off)
     - hold -0.023 fast (sign-off)
     - 0
     - 0 (router); LVS 11 opens, 2 shorts
     - 1,789,394 (design)
     - *Register-file select and the first full pass*
   * - 7
     - 0a9b27b
     - placement (gain buffering)
     - -0.004
     - 0.00
     - -0.510, -0.217
     - not run
     - not run
     - 1,821,518 (design)
     - *Register-file select and the first full pass*
   * - 8 tree
     - b75aeda
     - clock tree
     - -0.119
     - -0.22
     - +0.003, +0.001
     -
     -
     - 1,785,582 (design)
     - *Register-file select and the first full pass*
   * - 8 route
     - b75aeda
     - global route
     - -1.176
     - -58.77
     - -0.076, -0.193
     - 0 (56 at the first adjustments)
     - not run
     - 1,795,797 (design)
     - *Register-file select and the first full pass*
   * - 9 place
     - 6ddfda6
     - placement
     - +0.062
     - 0.00
     - -0.466, -0.199
     - not run
     - not run
     - 1,663,056 (design)
     - *Cloud phasor register and run 9, the full pass*
   * - 9 tree
     - 6ddfda6
     - clock tree
     - +0.011
     - 0.00
     - +0.108, +0.018
     -
     -
     - 1,780,866 (design)
     - *Cloud phasor register and run 9, the full pass*
   * - 9 route
     - 6ddfda6
     - global route
     - -3.425
     - -23.42
     - -0.152, -0.265
     - 0 (after 32 overflow iterations)
     -
     - 1,787,614 (design)
     - *Cloud phasor register and run 9, the full pass*
   * - 9 detailed
     - 6ddfda6
     - detailed route (main), sign-off of logic, layout and timing
     - -6.282 (sign-off)
     - -101.3 (sign-off)
     - -0.172, -0.200 (sign-off)
     - 0
     - 0 (router, 28 iterations); decks not finished
     - 1,787,614 (design)
     - *Cloud phasor register and run 9, the full pass*
   * - 10 route
     - 6ddfda6
     - global route (fence 0.55)
     - -0.475
     - -18.42
     - -0.106, -0.216
     - 0 (after 13 overflow iterations)
     - not run
     - 1,780,549 (design)
     - *Cloud phasor register and run 9, the full pass*
   * - 10 detailed
     - 6ddfda6
     - detailed route (main) and two antenna rounds
     -
     -
     -
     - 0
     - 0 (router, 14 iterations, 1 h); 1 antenna net left for the ECO
     - 1,781,257 (design)
     - *Run 10 routed*
   * - 10 ECO 1
     - 6ddfda6
     - ECO round 1, final database, GDS, views; full sign-off
     - -1.257 (sign-off)
     - -30.98 (sign-off)
     - pass, -0.022 (sign-off)
     - 0
     - 0 (router); DRC 1,795 + 339 at the SRAM abutment, deck stopped at
       180 min; routing and LVS: one VDD to VSS short
     - 1,786,767 (design)
     - *Run 10 routed*
   * - 10 ECO 2
     - 6ddfda6
     - ECO round 2 (flow of 715224a), final database, GDS, views
     - -0.780 (flow, extracted)
     - -13.52 (flow, extracted)
     - +0.158, +0.053 (flow, extracted)
     - 0
     - 0 (router)
     - 1,792,306 (design)
     - *Run 10 routed*
   * - 11 route
     - 723ef08
     - global route (SRAMs 0.84 um apart)
     - -0.757
     - -8.70
     - +0.056, -0.051
     - 0 (after 14 overflow iterations)
     - not run
     - 1,788,042 (design)
     - *Run 10 routed*
   * - 12 tree
     - b0846e5
     - clock tree (SRAMs 2.4 um apart; far-sink and SRAM-pin buffers)
     - +0.006
     - 0.00
     - +0.071, +0.015
     -
     - not run
     - 1,789,365 (design)
     - *Run 10 routed*
   * - 12 route
     - b0846e5
     - global route
     - -0.489
     - -11.56
     - -0.242, -0.318
     - 0 (after 14 overflow iterations)
     - not run
     - 1,793,293 (design)
     - *Run 10 routed*
   * - 12 detailed
     - 3153403
     - detailed route and antenna rounds, extracted
     - -0.518
     - -2.08
     - +0.035, -0.054
     - 0
     - 0 router markers
     - 1,793,734 (design)
     - *Run 12 routed*
   * - 12 ECO 1
     - f807810
     - ECO round 1, final database, GDS; full sign-off
     - -0.010 (sign-off; LLR outputs -0.563)
     - -0.02 (sign-off)
     - +0.185, +0.042 (sign-off)
     - 0
     - 0 (sign-off DRC, extra rules left out)
     - 1,391,719 (sign-off, cells)
     - *Run 12 routed*
   * - synth 13
     - 69cec5c
     - synthesis, every RTL flip-flop kept
     -
     -
     -
     -
     -
     - 1,503,259
     - *Run 12 routed*
   * - 13 tree
     - 69cec5c
     - clock tree
     - -0.001
     - 0.00
     - +0.096, +0.015
     -
     - not run
     - 1,797,203 (design)
     - *Run 12 routed*
   * - 13 route
     - 69cec5c
     - global route
     - -0.777
     - -7.50
     - -0.228, -0.371
     - 0 (after 14 overflow iterations)
     - not run
     - 1,800,513 (design)
     - *Run 12 routed*
   * - 12 ECO 2
     - c8cec6e
     - ECO round 2, final database, GDS; sign-off timing, routing, antenna
     - -0.015 (sign-off; LLR outputs -0.389)
     - -0.03 (sign-off)
     - +0.185, +0.042 (sign-off)
     - 0
     - 0 router markers
     - 1,797,396 (design)
     - *Run 12 routed*
   * - 13 route
     - f136038
     - detailed route resumed from the main route, antenna rounds
     -
     -
     -
     - 0
     - 0 router markers, 0 antennas
     -
     - *Flow against sign-off, run 13, and the output stage*
   * - 13 ECO 1
     - 06e0327
     - ECO round 1 with scaled parasitics (flow's extraction)
     - -0.212 (LLR outputs; inside -0.07)
     - -0.65
     - +0.193, +0.021
     - 0
     - 0 router markers
     - 1,804,793 (design)
     - *Flow against sign-off, run 13, and the output stage*
   * - synth 14
     - 6719670
     - synthesis of the LLR output register RTL, no keep hook
     -
     -
     -
     -
     -
     - 1,497,580
     - *Flow against sign-off, run 13, and the output stage*
   * - 14
     - 238a607
     - clean ``make signoff``, stopped at global route
     - -0.747 (tree)
     - -36.40 (tree)
     - +0.131, +0.020 (tree)
     - 2,367 (stopped)
     - not run
     - 1,810,617 (design, tree)
     - *Flow against sign-off, run 13, and the output stage*
   * - 14 read registers
     - 3b9950b
     - clock tree, failed on 19 slew and 1 capacitance miss
     - -1.222
     - -45.98
     - +0.158, +0.022
     -
     - not run
     - 1,808,886 (design)
     - *Flow against sign-off, run 13, and the output stage*
   * - 13 ECO 2
     - e6d3bcb
     - ECO round 2, final database, GDS; sign-off timing, routing, antenna
     - -0.014 (sign-off; LLR output m_llr_tdata[20]; inside met)
     - -0.01 (sign-off)
     - +0.193, +0.060 (sign-off)
     - 0
     - 0 router markers
     - 1,804,918 (design)
     - *Flow against sign-off, run 13, and the output stage*
   * - 15
     - 0841e14
     - global route (overflow), trial
     - -0.523 (tree)
     - -35.02 (tree)
     - +0.169, -0.007 (tree)
     - 425
     - not run
     -
     - *Flow against sign-off, run 13, and the output stage*
   * - 16
     - 874b047
     - global route (overflow), trial without port registers
     - -0.565 (tree)
     - -38.39 (tree)
     - +0.143, +0.024 (tree)
     - 487
     - not run
     -
     - *Flow against sign-off, run 13, and the output stage*
   * - 17
     - 0841e14
     - global route (overflow), trial with an LLR channel region
     - -0.129 (tree)
     - -0.39 (tree)
     - +0.157, +0.030 (tree)
     - 42,071
     - not run
     -
     - *Flow against sign-off, run 13, and the output stage*
   * - 19
     - 0841e14
     - global route (overflow), trial with port registers held during global placement
     - -0.911 (tree)
     - -71.61 (tree)
     - +0.115, +0.030 (tree)
     - 1,757
     - not run
     -
     - *Flow against sign-off, run 13, and the output stage*
   * - 20
     - af97fae
     - global route (overflow), trial with the north-west SRAM stack 40 um off the west edge
     - -0.380 (tree)
     - -2.98 (tree)
     - +0.169, +0.031 (tree)
     - 158
     - not run
     -
     - *Flow against sign-off, run 13, and the output stage*
   * - 21
     - dd0fa86, corridor 80 um
     - global route (clean make signoff, stopped in detailed route)
     - -0.550 (global-route repair)
     - -5.2 (global-route repair)
     - +0.152, +0.030 (tree)
     - 0
     - not run
     - 1,406,681 (global-route repair)
     - *The north-west corridor and run 22*
   * - 22
     - dd0fa86
     - sign-off (clean make signoff): SIGNOFF PASS, check-final failed at 53.6%
     - +0.152 (sign-off)
     - 0.00 (sign-off)
     - +0.198, +0.035 (sign-off)
     - 0
     - 0
     - 1,412,926 (sign-off)
     - *The north-west corridor and run 22*
   * - 23
     - dd0fa86, corridor 160 um
     - global route (clean make signoff, stopped in detailed route)
     - -0.430 (global-route repair)
     - -4.8 (global-route repair)
     - +0.135, +0.030 (tree)
     - 0
     - not run
     - 1,416,608 (global-route repair)
     - *The north-west corridor and run 22*
   * - 24
     - 41c99c3
     - sign-off (clean make signoff): SIGNOFF FAIL at slack after ECO round 2
     - -0.367 (sign-off)
     - -0.64 (sign-off)
     - +0.191, +0.053 (sign-off)
     - 0
     - 0
     - 1,376,045 (sign-off)
     - *The north-west corridor and run 22*
   * - 24 r3
     - 0ee97ed
     - third full ECO round on run 24's round-2 database (trial, stopped after its route)
     - -0.666 (ECO)
     - -17.01 (ECO)
     - +0.191, +0.053 (ECO)
     - 0
     - 0
     -
     - *The north-west corridor and run 22*
   * - 25
     - d56d7cd
     - sign-off (make signoff resumed from run 24's second ECO round, sizing-only third round): SIGNOFF PASS, every own check passes; --release passes
     - +0.067 (sign-off)
     - 0.00 (sign-off)
     - +0.191, +0.054 (sign-off)
     - 0
     - 0
     - 1,376,061 (sign-off)
     - *The north-west corridor and run 22*
   * - 25 views
     - bcd1cb8
     - hand-off views of run 25's database written again (check arcs with the block's derates and drive, no set_load) and read back: both Liberty readbacks pass within 1 ps
     -
     -
     -
     -
     -
     -
     - *Liberty views that match the flat block*
   * - 26
     - cee4c8e
     - sign-off (clean make signoff from an empty build folder, 2 h 14 min): SIGNOFF PASS, every own check passes; final DEF identical to run 25's; --release passes (30); views of 6ecdeef pass make handoff-check; release 1.0
     - +0.067 (sign-off)
     - 0.00 (sign-off)
     - +0.191, +0.054 (sign-off)
     - 0
     - 0
     - 1,376,061 (sign-off)
     - *Run 26 and release 1.0*
   * - 26 t1
     - e134e86 + trial
     - ECO round 2 again on run 26's round-1 database with sg13g2_buf_1 barred; then round 3, final, views and make signoff in a copy of run 26's build: SIGNOFF PASS, every own check passes (resumed, not from an empty folder)
     - +0.217 (sign-off)
     - 0.00 (sign-off)
     - +0.191, +0.054 (sign-off)
     - 0
     - 0
     - 1,376,046 (sign-off)
     - *ECO round 2's fanout buffers, traced on run 26*
   * - 26 t2
     - e134e86 + trial
     - ECO round 2 again with sg13g2_buf_1 and sg13g2_buf_2 barred: the resizer takes sg13g2_dlygate4sd3_1 as the fanout buffer
     - -0.340 (flow, after round 2)
     - -3.49
     - +0.191, +0.054
     - 0
     -
     -
     - *ECO round 2's fanout buffers, traced on run 26*
   * - 27
     - 17cce37
     - clean make signoff: route stage stopped at main-route iteration 3 when the session ended
     - -0.277 (global route)
     - -3.66
     - +0.062, -0.104
     - 0
     -
     -
     - *Route markers in the register-file fence, and release 1.0.1*
   * - 26 rt8, rt6
     - 7c49830 stage
     - main route of run 26's global route at 8 and 6 threads, same database as run 28's
     -
     -
     -
     - 0
     - 0 markers
     -
     - *Route markers in the register-file fence, and release 1.0.1*
   * - 28
     - 7c49830
     - clean make signoff FLOW_THREADS=12: SIGNOFF PASS (29), every own check; the build was lost with its machine before --release ended
     - +0.039 (sign-off)
     - 0
     - +0.185, +0.060 (sign-off)
     - 0
     - 0
     - 1,375,814 (sign-off)
     - *Route markers in the register-file fence, and release 1.0.1*
   * - 29
     - 7c49830
     - clean make signoff FLOW_THREADS=12 on another machine: SIGNOFF PASS (29), every own check; --release SIGNOFF PASS (30); make handoff-check passed; release 1.0.1
     - +0.241 (sign-off)
     - 0
     - +0.199, +0.060 (sign-off)
     - 0
     - 0
     - 1,375,662 (sign-off)
     - *Route markers in the register-file fence, and release 1.0.1*
   * - 26 T1 to T5
     - 553dff2 trials
     - tree trials: smaller buffers, no dummy loads, gates at their sinks, buf_8 tree level; mean insertion 2.369 to 2.491 ns at the tree stage
     - -0.265 to -0.597 (global route)
     -
     -
     - 0
     -
     -
     - *First trials of the planned tree, spare cells and ECO timing*
   * - 29 T6
     - 7c49830 + trial
     - clock gates split to at most 8 sinks each, tree of T1; mean insertion 2.167 ns, spread 0.519 ns at the tree stage
     - -0.357 (global route)
     - -3.51
     - +0.041, -0.065
     - 0
     -
     -
     - *First trials of the planned tree, spare cells and ECO timing*
   * - tA to tJ
     - 05341df trials
     - tree trials on one placement: gated nets left to their gates (``-clk_nets``), 500 um between trunk buffers, gates split to 4, 6 or 8 sinks; best tG, mean insertion 1.957 ns, spread 0.535 ns at the tree stage
     - -0.158 to -0.869 (global route, tA, tE, tF, tG)
     - -1.78 (tG)
     - -0.109, -0.180 (tG)
     -
     -
     -
     - *Planned tree, gated registers and release 1.1*
   * - 30
     - f2aec5c
     - clean make signoff with the gated RTL and tG's tree; stopped in the tree stage at -2.527 ns before repair, register arrivals 1.779 to 3.206 ns (trial r1)
     - -0.008 (tree stage, r1)
     -
     -
     -
     -
     -
     - *Planned tree, gated registers and release 1.1*
   * - 30 r1 to r5
     - f2aec5c trials
     - gates split by count and span, root buffer at the clk_core pin; r5 1.725 to 2.340 ns, mean 2.083 ns at the tree stage
     - -0.525 (global route, r5)
     - -9.05
     - -0.115, -0.212
     -
     -
     -
     - *Planned tree, gated registers and release 1.1*
   * - 31
     - 51a31de
     - clean make signoff FLOW_THREADS=12: SIGNOFF FAIL on electrical (slew 2.78 ns on one net, 300.6 fF on one hold buffer) and clocks (clock-pin slew 218.5 ps at typical, 1,903 pins over 150 ps); slack passes; 73.4 mW
     - +0.039 (ECO round 2, flow)
     - 0
     - +0.202, +0.057 (flow)
     - 0
     - 0
     - 1,710,584 (design area, flow)
     - *Planned tree, gated registers and release 1.1*
   * - 32
     - 81da16b
     - clean make signoff FLOW_THREADS=12 with gates split to 4 flip-flops; stopped in its route stage, once a trial of its third ECO round on run 31's database had lost 0.463 ns; placement equal to run 31's byte for byte
     - -0.430 (global route, after repair)
     - -2.19
     - +0.083, -0.043
     - 0
     -
     - 1,715,922 (design area, flow)
     - *Run 32 and release 1.1*
   * - run 31 ECO r3a, r3b, r3c
     - 81da16b, 03f918f, b126a86
     - third (electrical) round on run 31's second-round database: r3a repair_design at 15% lost setup (0.039 to -0.424 ns), r3b stronger drivers and a buffer lost hold (0.057 to 0.035 ns), both failing the loss rule; r3c (a delay cell's net split by a delay cell) passed, 0.039 to 0.042 ns and 0.057 to 0.062 ns, no slew or capacitance violator
     - +0.042 (r3c, flow)
     - 0
     - +0.202, +0.062 (r3c, flow)
     -
     -
     - 1,710,676 (design area, r3b)
     - *Run 32 and release 1.1*
   * - 33
     - 03f918f
     - clean make signoff FLOW_THREADS=12: equal to run 32 through global route; route extracted +0.209 ns; stopped when ECO round 1 failed the loss rule (fast hold -0.099 to -0.162 ns at u_llr_ram0/A_ADDR[3], behind a buffer put in after hold repair)
     - +0.208 (ECO round 1, flow)
     - 0
     - +0.070, -0.162 (ECO round 1, flow)
     - 0
     - 0
     - 1,716,303 (design area before the round, flow)
     - *Run 32 and release 1.1*
   * - 34
     - 7b805c1
     - clean make signoff FLOW_THREADS=12; stopped in detailed route once its tree stage listed 121 of 1,787 clock gates more than 60 um from a flip-flop (split copies pushed out of the lane bands)
     - -0.535 (global route, after repair)
     -
     -
     - 0
     -
     -
     - *Run 35 and release 1.1*
   * - 35
     - 6327700
     - clean make signoff FLOW_THREADS=12 SIGNOFF_CORES=8: SIGNOFF PASS (29 passed), every own check passed; --release and make handoff-check passed; 75.6 mW, clock 24.73 mW; release 1.1
     - +0.077 (sign-off)
     - 0
     - +0.201, +0.062 (sign-off)
     - 0
     - 0
     - 1,320,700 (sign-off)
     - *Run 35 and release 1.1*
   * - 36
     - 284f0d7
     - clean make signoff FLOW_THREADS=12 SIGNOFF_CORES=8 on a new machine: SIGNOFF PASS (29 passed), every own check passed; every sign-off figure equal to run 35's
     - +0.077 (sign-off)
     - 0
     - +0.201, +0.062 (sign-off)
     - 0
     - 0
     - 1,320,700 (sign-off)
     - *Run 36 on a new machine, and run 37 with a balanced clock tree*
   * - 37
     - ce3d6ec, ECO rounds again at b01d316
     - clean make signoff FLOW_THREADS=12 with clock balance stages: tree arrivals 2.150 to 2.365 ns; stopped when ECO round 3 failed its loss rule (fast hold 0.059 to 0.042 ns at u_llr_ram0/A_ADDR[6] after the SRAM pin nets were routed afresh)
     - +0.181 (ECO round 2, flow)
     - 0
     - +0.181, +0.059 (ECO round 2, flow)
     - 0
     - 0
     - 1,734,200 (design area, flow)
     - *Run 36 on a new machine, and run 37 with a balanced clock tree*
   * - 38
     - a878448 (run 37's build from its route; tree stage kept by make -o)
     - ECO rounds with the SRAM hold guard, all passing; sign-off: SIGNOFF FAIL, clocks only (4 clock pins at up to 153.6 ps against 150 at typical); 80.1 mW, clock 29.27 mW; clk_core 1.605 to 1.988 ns, spread 0.384 ns
     - +0.181 (sign-off)
     - 0
     - +0.181, +0.061 (sign-off)
     - 0
     - 0
     - 1,328,955 (sign-off)
     - *Run 36 on a new machine, and run 37 with a balanced clock tree*
