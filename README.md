# demod: paired-carrier soft demodulator

`demod` is the interference-aware soft demodulator of our satellite modem ASIC. Its transponder channel carries the far terminal's carrier and the echo of our own uplink on top of each other. For every received symbol it scores all joint hypotheses of desired point and own-signal replica in eight metric lanes, keeps the max-log minima per bit, and sends four 8-bit LLRs per symbol to the LDPC decoder over AXI4-Stream. A decision-directed tracker refreshes the phases, the own amplitude and the LLR scale once per 256-symbol block. The block is hardened flat in IHP SG13G2 at 135 MHz with six single-port SRAMs.

<img src="runs/images/029_final.png" width="240" alt="routed demod, run 29: LLR and history SRAMs on the north edge 120 um off the west edge, receive and own-window SRAMs on the south edge, register-file fence in the centre">

The documents are in `doc/`: the specification (*Paired-carrier soft demodulator*), the *Interface*, *Verification*, the *Integration notes* for placing the block in the chip and the *Design review* table. The run records are in `runs/`.

## Status

**The RTL is frozen at commit b75aeda** (specification, *RTL freeze*). Later RTL changes need a reason from a report, a review or a failing test. Four have been made since, and the specification lists them: 6ddfda6 (the cloud phasor register, for run 8's setup miss), 508e636 (the LLR output register, for run 12's slack at the LLR outputs), da4fe28 with 329d3e9 (no unread or equal registers, for sign-off's `rtl` check) and 1ea7b82, 879572a and a11007f on main after release 1.0.1 (clock gates on 41 load-enabled register groups, for the census of run 26's clock network).

**Release 1.0.1** is built from commit **7c49830** by run 29, a `make signoff FLOW_THREADS=12 SIGNOFF_CORES=8` in a fresh clone with an empty build folder on a machine of the same kind that had not built this design before (1 h 40 min; runs: *Route markers in the register-file fence, and release 1.0.1*). Run 28, the same command on the machine of the route trials, had also ended SIGNOFF PASS; its build was lost with that machine before `--release` ended. The RTL of release 1.0.1 is release 1.0's. Only the route stage changed: it drops the clock tree's double-spacing rule from every clock net, which was behind every marker that outlived a routing iteration (in run 12, in run 26 and in the route of 7aae5f1 on another machine, where one marker stopped the stage), and its marker rounds rip up a window around a marker that outlives a round. The main route now clears at iteration 4, and routes of the same global route at 12, 8 and 6 threads gave the same database, 0 markers and 0 antenna violations. On run 29's machine the global route had the same slack to the picosecond but the main route differed from run 28's from its first iteration, and it also cleared at iteration 4 with 0 antenna violations after its rounds. Run 29 ended **SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults and record not applicable), and scan shift, four-state reset, tracker loop, latency, reset domains and `make check-final` passed. `signoff run signoff/demod.toml --release` on the same build ended SIGNOFF PASS with 30 checks, and `make handoff-check` passed every view: LEF, both Liberty views within 0.0010 ns (slow) and 0.0008 ns (fast) of the flat block, netlist and GDS. The table and `runs/signoff.csv` come from run 29. `signoff/pending` is empty.

**Release 1.0** (commit cee4c8e, run 26) is signed off on the database that run 26 built. A clean rebuild of 7aae5f1 on another machine of the same kind repeated run 26 through global route to the picosecond, but its main detailed route ended with one Metal2 spacing marker between `u_rf/net23013` and `clknet_0_u_rf\/g_row[20].row_clk`, which the route stage of that release could not clear, so the stage stopped before any ECO round. Release 1.0.1 replaces it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 220 ps | 7.407 ns | +0.241 ns (`u_gen/g_cloud[1].u_multiplier/product_qq[0]` to `u_gen/cloud[25]`); LLR outputs +2.123 ns from the output register; typical +1.831 ns; `shift` +1.708 ns | sign-off `slack`, run 29 |
| Hold, slow and fast | met | met at every corner and mode, +0.060 ns at worst (fast), +0.199 ns slow | the same run |
| 16APSK throughput | at most 8.0 cycles a symbol | 8.000 (`FIGURE cycles_per_symbol`) | sign-off `bench`, run 29 |
| Latency, acceptance to LLR buffer write | at most 32 cycles | 25 (16APSK), 17 (8PSK), 14 (QPSK) | `make check-latency`, run 29 |
| Tracker loop, decision to refreshed bank | at most 20 cycles | 18 at every block end | `make check-loop`, run 29 |
| Cells | about 32,000 planned | 87,888 synthesized (81,797 logic cells by sign-off's count); 99,822 placed | sign-off `size`, `placement`, run 29 |
| Outline | 1.6:1, 53% utilization on the routed database | frozen: core 1455.36 x 2332.26 um, die 1475.52 x 2354.94 um; 52.5% of the core | specification, *RTL freeze*; `make check-final`, run 29 |
| Register file region, operand registers within 200 um | by script | every `u_rf` cell in the fence, farthest operand register 57.6 um | `make check-final`, run 29 |
| Macros | as drawn, with 2.4 um between `u_hist_ram` and `u_llr_ram1` | as drawn, the north-west stack 120.42 um off the west edge, 2.40 um apart | `make check-final`, sign-off `macros`, run 29 |
| Pins | west: symbol, own, LLR, LSB first from the south; rest south | all 222 pins in place | `make check-final`, run 29 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as set; routing on Metal2 to Metal5, 0 nets above Metal5 | `make check-final`, sign-off `routing`, run 29 |
| Congestion | no overflow | 0 overflow at the first global route, 0 router violations after detailed route and each ECO round | runs: *Route markers in the register-file fence, and release 1.0.1* |
| Scan | eight chains, none mixing clocks | 7 x 1,050 to 1,052 `clk_core`, 96 `clk_cfg` flip-flops; every chain shifts bit for bit on the final database | `make check-scan`, run 29 |
| Resets | no clear across domains | every flip-flop cleared only from its own domain's reset | `make check-reset-domains`, run 29 |
| Logic | equal to the RTL, no bad structure, crossings listed | size, structure, equivalence, crossings, `rtl` (7 of 7) and the gate-level bench pass | sign-off, run 29 |
| Electrical | Liberty and SDC limits | 0 misses; worst slew 0.473 ns of 0.595, capacitance 291.5 fF of 300, fanout 8 of 8 | sign-off `electrical`, run 29 |
| Clocks | built tree, 150 ps slew at typical, port registers near the mean | pass; 93.9 ps slew at most, port registers within 0.158 ns of the mean | sign-off `clocks`, run 29 |
| DRC and LVS | clean | DRC 0 markers (590 rules; the kit's extra rules left out, as at a release over 10,000 cells, and density not checked); LVS 0 opens, 0 shorts; SRAMs are black boxes in both | sign-off, run 29 |
| Static IR drop | 3% per rail | 0.161% (1.93 mV), static, fed at all TopMetal1 pin shapes, not at the chip's real feed points; an estimate, from the typical-corner power below | sign-off `ir`, run 29 |
| Power | no target | 114.3 mW on the bench workload, 52.6 mW of it in the clock; an estimate at the typical corner, with the SRAMs' typical models | sign-off `power`, run 29 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed); with `--release` SIGNOFF PASS (30 passed) | run 29, `runs/signoff.csv` |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin file, read back | all written by `make signoff`; LEF pins and layers as planned, Liberty port slacks within 0.0010 ns (slow) and 0.0008 ns (fast) of the flat block against 20 ps allowed, netlist and GDS those that sign-off judged | `make handoff-check`, run 29 |

Closed: the specification, interface and bit-exact model; the whole RTL with `cfg_err` and the synchronous reset clears of the second review (R15 to R19 in the *Design review*), the cloud phasor register, the LLR output register and the removal of unread and equal registers after the freeze; the top-level bench (12 runs, all passing); mutants 27 of 30 and 20 of 20; coverage 99.44% of lines and 98.87% of branches, in CI; the own checks of scan shift, four-state reset, latency, tracker loop, reset domains and the final floorplan; the flow's parasitics against sign-off's (runs: *Flow against sign-off, run 13, and the output stage*); the north-west corridor, with which the current RTL routes (runs 21 to 23); shared tie cells, which brought the final design under 53% (run 24); hand-off views that read back as intended, with Liberty check arcs that carry the block's derates and the specification's input drive (runs: *Liberty views that match the flat block*); a route stage whose main route clears in 5 iterations at 12, 8 and 6 threads and which fails on a marker it cannot clear (`make route-marker-bad`); clean `make signoff` runs of release 1.0.1 on two machines with SIGNOFF PASS and every own check passing (runs 28 and 29), and `--release` and `make handoff-check` on run 29.

Open, each written down with its reason:
- In release 1.0.1's flow, ECO round 2 still times its new fanout buffers on placement estimates that run straight over the SRAMs (main since c45c525 has a sizing-only second round instead). It lost 0.547 ns in run 28 (0.585 ns in runs 24 to 26), and the sizing-only round 3 won it back to +0.039 ns, less than run 26's +0.067 ns; on run 29's route round 2 gained 0.204 ns (+0.037 to +0.241 ns), so the loss depends on the route (runs: *ECO round 2's fanout buffers, traced on run 26*). Timing the round's changed nets on the global route stopped the round with RSZ-0074 (runs: *First trials of the planned tree, spare cells and ECO timing*).
- The setup margin of release 1.0.1 is +0.241 ns (run 29); run 28, of the same commit on another machine, ended at +0.039 ns on a register-port read path of the SRAM test window, so the margin of a rebuild is not fixed.
- The flow repeats a database at a fixed thread count on one machine, not across machines: run 29 repeated run 28 through global route in slack, not byte for byte, and its detailed route and ECO rounds differed. Both passed sign-off; two machines are not every machine.
- The kit's extra DRC rules and density, which the configuration leaves out, as at a release over 10,000 cells; IR drop with the chip's real feed points.
- The cell count, 99,822 placed (run 29) against the plan's estimate of about 32,000 (runs: *Trial synthesis and the lane count*).
- Three mutant survivors, two that no port can show and one equivalent (*Verification*, *Mutants and coverage*); five `u_align.head_register` bits (30 to 26) that have loads but reach no output or SRAM.
- The *Integration notes* give run 28's figures. Run 29's clock arrivals differ from them by at most 0.003 ns (`make clock-report`: slow 2.080, 2.462, 2.697 ns, spread 0.617 ns; fast 0.973, 1.150, 1.314 ns, spread 0.341 ns); its setup slack is 0.202 ns larger.
- Release 1.1 (planned clock tree, clock gates on load-enabled registers, ECO rounds at their cause, spare cells) is under way on main and not declared: no clean run of main has passed sign-off. Run 31, a clean `make signoff FLOW_THREADS=12 SIGNOFF_CORES=8` of 51a31de (clock gates on 41 more register groups, 2,213 flip-flops; a tree built on the two port nets only with gates split to groups of at most 8 flip-flops within 100 um, `sg13g2_buf_4` leaves, no dummy loads and 500 um between trunk buffers; two ECO rounds), ended **SIGNOFF FAIL** on `clocks` (clock-pin slew 218.5 ps at the typical corner against 150 ps, 1,903 of 7,458 pins over, because a split `sg13g2_slgcp_1` drives its flip-flops directly) and `electrical` (one net at 2.78 ns of slew against 2.507 ns and one hold buffer at 300.6 fF against 300 fF, left by the ECO rounds). Its other 27 checks and every own check passed, and `make spare-list` listed 448 free spare cells in 32 groups. Against the release's targets run 31 gives `power_mw` 73.4 (target 95; run 29 114.3), `clock_power_mw` 22.3 (target 30; run 29 52.6), a mean `clk_core` insertion of 1.725 ns at the slow corner (target 1.8; `make clock-report` on the final database), 50.4% utilization and +0.057 ns of fast hold (run 26 +0.054), all met; it misses the spread (0.565 ns slow against 0.35) and the slow setup margin (+0.039 ns against run 26's +0.067) (runs: *Planned tree, gated registers and release 1.1*).
- Since run 31, main splits the gates into groups of at most 4 flip-flops (d18abf3), gives the SRAM clock pins `sg13g2_buf_16` buffers (08111e6), and has three ECO rounds: full, sizing-only, and an electrical round that gives each slew or capacitance violator's driver its next stronger cell and buffers only where none exists (03f918f, b126a86); every round repairs setup to 0.1 ns and hold to 0.06 ns, and buffers nets over a limit before its hold repair (72df5df). Run 32, a clean run of 81da16b, was stopped in its route stage when a trial of its third round on run 31's database lost 0.463 ns of setup to `sg13g2_buf_1` fanout buffers from `repair_design`. Run 33, a clean run of 03f918f, repeated run 32 through global route (tree stage -0.081 ns, arrivals 1.650 to 2.306 ns, mean 2.034 ns; global route 0 overflow, -0.430 ns after repair), routed to +0.209 ns of slow setup and -0.099 ns of fast hold on the flow's extraction, and stopped when its first ECO round failed the loss rule: a buffer put in after hold repair took fast hold at `u_llr_ram0/A_ADDR[3]` to -0.162 ns. 72df5df is the fix: run 33's build taken on from its route with 72df5df's rounds (a trial, not a clean run) passed all three rounds' rules and ended at +0.245 ns of slow setup and +0.061 ns of fast hold with no slew or capacitance violator on the flow's extraction; its sign-off (without `--record`) passed `electrical` and `slack` (+0.245 ns slow setup, +0.061 ns fast hold, 75.1 mW, clock 24.05 mW, 50.65%) and failed `clocks` on 12 pins at 165.4 ps, behind a split gate standing 100 um from its four flip-flops, and `record`, which compares with release 1.0.1's figures when `--record` is left out. The electrical round of b126a86 also passed on run 31's second-round database (trial r3c: +0.039 to +0.042 ns setup, +0.057 to +0.062 ns hold, no slew or capacitance violator on the flow's extraction). No clean run of 72df5df has been made, so d18abf3's clock-pin slew and the new ECO rounds have not been through sign-off (runs: *Run 32 and release 1.1*).
- The `clk_core` spread target of release 1.1 (0.35 ns at the slow corner) is missed after three different attempts: the stock tree with lighter settings (trials T1 to T6), trees built on the port nets with split gates as sinks or subtrees (tA to tJ), and the split by count and span with a root buffer at the pin (r1 to r7, run 31). The best figure on a final database is 0.565 ns (run 31, `make clock-report`), the best at the tree stage 0.476 ns (tC). What limits it: `sg13g2_slgcp_1` is the library's only usable gate and adds 0.18 to 0.25 ns, so every gated register sits a gate's delay after its ungated neighbours, and the tree builder balances the gated and ungated branches only coarsely, with delay buffers ahead of the register tree (runs: *First trials of the planned tree, spare cells and ECO timing*, *Planned tree, gated registers and release 1.1*).
- The ECO loss rule has failed three rounds that did lose slack (trials r3a and r3b on run 31's database, run 33's first round), each with its outputs renamed to `*_failed`. `make eco-loss-test`, its must-fail test on a planted delay cell, failed its first run because the planted cell went to a recovery path with 0.76 ns of slack and the round passed; with f4d8e86, which takes the worst path over every group, its second run passed: the round fell from +0.039 to -0.616 ns and failed (runs: *Run 32 and release 1.1*).

CI (`.ci/run` in a clean clone with an empty HOME) passed at 553dff2 in 574 s, at adffa9a in 476 s, at 68ec3c8 (the flow and RTL of 51a31de) in 998 s while run 31 shared the machine, at 81da16b in 950 s while run 32 shared it, and at cb8c00e (the ECO rounds of 72df5df) in 1013 s while a continuation of run 33 shared it, with its flow and bench lanes side by side on at most 12 cores.

## Releases

| Release | Commit | Built by | Rebuild |
|---|---|---|---|
| 1.0 | cee4c8e, views by `make handoff` of 6ecdeef | run 26 | `git checkout cee4c8e`, `make signoff FLOW_THREADS=12 SIGNOFF_CORES=8` in an empty build folder, then `git checkout 6ecdeef` and `make handoff handoff-check` on that build. The route of 7aae5f1, whose flow is that of 1.0, stopped on a marker on another machine, so the rebuild is shown only on the machine of run 26. |
| 1.0.1 | 7c49830 | run 29 (run 28 the same command on another machine) | `git checkout 7c49830`, `make signoff FLOW_THREADS=12 SIGNOFF_CORES=8` in an empty build folder (it writes the views), `signoff run signoff/demod.toml --release`, `make handoff-check`. |

Main after 7c49830 adds spare cells to the placement stage, clock gates to the RTL, the planned tree and the new ECO rounds, so `make signoff` on main builds a different database from release 1.0.1.

## Running it

The test command is `make ci` (also `.ci/run`, which first installs any missing Debian packages). It runs two lanes side by side on at most 12 cores. The flow lane runs synthesis, floorplan and placement on 8 threads, then the floorplan check, the scan shift simulation and `signoff run --early` on the placed database at the same time. The bench lane runs the model's property checks, the check of the committed cases against the model, the unit benches, the own simulation checks of tracker loop, latency and four-state reset, the reset-domain check and `signoff run signoff/demod.toml --only lock,design,bench,mutants,coverage`, one after another. Each part writes its log to `build/ci/`, and the logs of the parts that failed are printed at the end. `make ci` needs no network.

| Command | Does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the model |
| `make tables` | regenerates the ROMs `rtl/const_rom.sv` and `rtl/sine_rom.sv` |
| `make unit` | lint and unit benches of every RTL unit |
| `make bench` | the sign-off groups that need only the sources |
| `make check-loop check-latency check-reset4` | own simulation checks |
| `make check-reset-domains` | no flip-flop is cleared asynchronously from the other clock domain's reset (`check-reset-domains-bad` must fail) |
| `make synth floorplan place cts grt route eco final gds` | ORFS synthesis, then the project's openroad stages; each saves a database in `build/demod/` (`eco` is three rounds, `5_3_eco` full, `5_4_eco` sizing-only, `5_5_eco` electrical, each failing its stage if it ends with less slack than it began with) |
| `make final-image` | the layout picture of the final routed database |
| `make handoff` | GDS, LEF, Liberty for the slow and fast corners (each from its own openroad run, its input checks then measured again with the block's derates and drive), netlist, SPEF, SDC of `func` and `shift`, pin file, in `build/demod/views/` |
| `make handoff-check` | reads the views back as the chip does: the LEF against the pin file and layer plan, each Liberty at a chip-level top against sign-off's port slacks (20 ps), the netlist and GDS against the sign-off run; reports in `views/readback/` (`readback-lef-bad` and `view-margins-bad` must fail) |
| `make clock-report` | insertion delay, skew and port-register arrival of both clocks at each corner, on the final database |
| `make clock-census` | power of the clock network by group, cell role and net, the tree, the clock gates and the flip-flops behind no gate, from a build with its clock report and sign-off run |
| `make spare-list` | the spare cells of the final database by group, place and type, for a metal-only change; it stops with an error on a database without spares (run 29's); on run 31's final database it listed 448 free cells in 32 groups |
| `make eco-loss-test` | an electrical ECO round on a copy of a build's second-round database with a delay cell planted in front of its worst setup endpoint, which must fail the round's loss rule and leave only `*_failed` outputs |
| `make route-marker-bad` | plants a supply strip over an SRAM pin on a global-routed copy and resumes the route stage, which must fail after its marker rounds |
| `make check-floorplan check-scan early` | floorplan and scan targets, scan shift simulation, and `signoff run --early`, on the placed database |
| `make check-final` | utilization, outline, pins and register-file region on the final database |
| `make signoff` | everything above from a clean checkout, then `signoff run` and every own check; it fails at the end if any of them failed |

Tools: the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, Verilator, Icarus Verilog 13, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, the IHP SG13G2 PDK (`$PDK_ROOT`), Python 3 with its standard library. `build/` holds every result and is never committed.
