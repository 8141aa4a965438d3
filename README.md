# demod: paired-carrier soft demodulator

`demod` is the interference-aware soft demodulator of our satellite modem ASIC. Its transponder channel carries the far terminal's carrier and the echo of our own uplink on top of each other. For every received symbol it scores all joint hypotheses of desired point and own-signal replica in eight metric lanes, keeps the max-log minima per bit, and sends four 8-bit LLRs per symbol to the LDPC decoder over AXI4-Stream. A decision-directed tracker refreshes the phases, the own amplitude and the LLR scale once per 256-symbol block. The block is hardened flat in IHP SG13G2 at 135 MHz with six single-port SRAMs.

<img src="runs/images/035_final.png" width="240" alt="routed demod, run 35: LLR and history SRAMs on the north edge 120 um off the west edge, receive and own-window SRAMs on the south edge, register-file fence in the centre">

The documents are in `doc/`: the specification (*Paired-carrier soft demodulator*), the *Interface*, *Verification*, the *Integration notes* for placing the block in the chip and the *Design review* table. The run records are in `runs/`.

## Status

**The RTL is frozen at commit b75aeda** (specification, *RTL freeze*). Later RTL changes need a reason from a report, a review or a failing test, and the specification lists each with its reason: 6ddfda6 (the cloud phasor register, for run 8's setup miss), 508e636 (the LLR output register, for run 12's slack at the LLR outputs), da4fe28 with 329d3e9 (no unread or equal registers, for sign-off's `rtl` check), 1ea7b82, 879572a and a11007f (clock gates on 41 load-enabled register groups, for the census of run 26's clock network) and 659a2e0 (the register port's crossing registers load only at launch and the core takes the whole access at its start, for a write that a register-port reset left with the value that the host drove during the reset).

**Release 1.1** is built from commit **6327700** by run 35, a `make signoff FLOW_THREADS=12 SIGNOFF_CORES=8` in a fresh clone with an empty build folder (1 h 45 min; runs: *Run 35 and release 1.1*). It has the planned clock tree (built on the two port nets only, clock gates split into groups of at most 4 flip-flops within 100 um, `sg13g2_buf_4` leaves, no dummy loads), clock gates on 2,213 more load-enabled flip-flops, spare cells, three ECO rounds and the register-port change of 659a2e0. Run 35 ended **SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults and record not applicable), and scan shift, four-state reset, tracker loop, latency, reset domains and `make check-final` passed. `signoff run signoff/demod.toml --release` on the same build ended SIGNOFF PASS with 30 checks (`record` among them), and `make handoff-check` passed every view: LEF, pin file, both Liberty views within +0.0009 ns (slow) and -0.0004 ns (fast) of the flat block, netlist and GDS. The table comes from run 35, and `runs/signoff.csv` is written from its `report.json` by `scripts/signoff_csv.py`. `signoff/pending` is empty.

Release 1.1 against its targets (run 35): power 75.6 mW (at most 95), clock power 24.73 mW (at most 30), mean `clk_core` insertion 1.600 ns at the slow corner (at most 1.8; `make clock-report`), slow setup +0.077 ns and fast hold +0.062 ns (no worse than run 26's +0.067 and +0.054), utilization 50.9% (at most 53%), sign-off passing. The `clk_core` spread target of 0.35 ns is **not met**: 0.538 ns at the slow corner (see Open).

Run 36, a clean `make signoff FLOW_THREADS=12 SIGNOFF_CORES=8` of 284f0d7 (release 1.1's flow and RTL) on a machine that had not built the design, ended SIGNOFF PASS with every own check passing and repeated run 35's figures to the last digit that `runs/signoff.csv` prints (+0.076905 ns setup, +0.062466 ns hold, 24.7316 mW of clock power). Run 37 tried delay stages on the early clock nets after the tree (`flow/scripts/clock_balance.tcl`). Its tree stage took the slow register arrivals from 1.720–2.365 ns to 2.150–2.365 ns with the flow's estimate, and its first two ECO rounds ended at +0.181 ns slow setup and +0.059 ns fast hold. Its third round failed the loss rule, because rerouting the nets on the SRAM pins took `u_llr_ram0/A_ADDR[6]` to +0.042 ns of fast hold. The stages therefore run only with `CLOCK_BALANCE=1` in the environment (d0ae6b4). Run 38 continued run 37's build from its route with a hold guard on the SRAM inputs (a878448), and every ECO round passed. Its sign-off failed only `clocks`, with 4 clock pins at up to 153.6 ps of slew at the typical corner against 150. It gave +0.181 ns slow setup, +0.061 ns fast hold, 80.1 mW with 29.27 mW in the clock, and `clk_core` at 1.605 to 1.988 ns (mean 1.745, spread 0.384 ns) at the slow corner, so the spread target is still missed (runs: *Run 36 on a new machine, and run 37 with a balanced clock tree*).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 220 ps | 7.407 ns | +0.077 ns (`u_llr/u_llr_ram1` read into `u_llr/word_data[1][0]`); typical +1.631 ns; `shift` +2.790 ns | sign-off `slack`, run 35 |
| Hold, slow and fast | met | met at every corner and mode, +0.062 ns at worst (fast), +0.201 ns slow | the same run |
| 16APSK throughput | at most 8.0 cycles a symbol | 8.000 (`FIGURE cycles_per_symbol`) | sign-off `bench`, run 35 |
| Latency, acceptance to LLR buffer write | at most 32 cycles | 25 (16APSK), 17 (8PSK), 14 (QPSK) | `make check-latency`, run 35 |
| Tracker loop, decision to refreshed bank | at most 20 cycles | 18 at every block end | `make check-loop`, run 35 |
| Cells | about 32,000 planned | 85,591 synthesized (79,816 logic cells by sign-off's count); 96,681 placed | sign-off `size`, `placement`, run 35 |
| Outline | 1.6:1, 53% utilization on the routed database | frozen: core 1455.36 x 2332.26 um, die 1475.52 x 2354.94 um; 50.9% of the core | specification, *RTL freeze*; `make check-final`, run 35 |
| Register file region, operand registers within 200 um | by script | every `u_rf` cell in the fence, farthest operand register 73.0 um | `make check-final`, run 35 |
| Macros | as drawn, with 2.4 um between `u_hist_ram` and `u_llr_ram1` | as drawn, the north-west stack 120.42 um off the west edge, 2.40 um apart | `make check-final`, sign-off `macros`, run 35 |
| Pins | west: symbol, own, LLR, LSB first from the south; rest south | all 222 pins in place | `make check-final`, run 35 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as set; routing on Metal2 to Metal5, 0 nets above Metal5 | `make check-final`, sign-off `routing`, run 35 |
| Congestion | no overflow | 0 overflow at global route, 0 router violations after detailed route and each ECO round | runs: *Run 35 and release 1.1* |
| Scan | eight chains, none mixing clocks | 7 x 1,052 to 1,057 `clk_core`, 141 `clk_cfg` flip-flops; every chain shifts bit for bit on the final database | `make check-scan`, run 35 |
| Resets | no clear across domains | every flip-flop cleared only from its own domain's reset | `make check-reset-domains`, run 35 |
| Logic | equal to the RTL, no bad structure, crossings listed | size, structure, equivalence, crossings, `rtl` (7 of 7) and the gate-level bench pass | sign-off, run 35 |
| Electrical | Liberty and SDC limits | 0 misses; worst slew 2.446 ns of 2.507, capacitance 57.9 fF of 64, fanout 6 of 8 | sign-off `electrical`, run 35 |
| Clocks | built tree, 150 ps slew at typical, port registers near the mean | pass; 148.4 ps slew at most, port registers within 0.232 ns of the mean at the slow corner | sign-off `clocks`, run 35 |
| Clock network (release 1.1) | clock power at most 30 mW; `clk_core` mean insertion at most 1.8 ns, spread at most 0.35 ns (slow) | 24.73 mW; 1.394 to 1.932 ns, mean 1.600 ns, spread **0.538 ns** (fast: mean 0.783, spread 0.272) | sign-off `power`, `make clock-report`, run 35 |
| DRC and LVS | clean | DRC 0 markers (the kit's extra rules left out, as at a release over 10,000 cells, and density not checked); LVS 0 opens, 0 shorts; SRAMs are black boxes in both | sign-off, run 35 |
| Static IR drop | 3% per rail | 0.109% (1.31 mV), static, fed at all TopMetal1 pin shapes, not at the chip's real feed points; an estimate, from the typical-corner power below | sign-off `ir`, run 35 |
| Power | at most 95 mW (release 1.1) | 75.6 mW on the bench workload, 24.73 mW of it in the clock; an estimate at the typical corner, with the SRAMs' typical models | sign-off `power`, run 35 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed); with `--release` SIGNOFF PASS (30 passed) | run 35, `runs/signoff.csv` |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin file, read back | all written by `make signoff`; LEF pins and layers as planned, Liberty port slacks within +0.0009 ns (slow) and -0.0004 ns (fast) of the flat block against 20 ps allowed, netlist and GDS those that sign-off judged | `make handoff-check`, run 35 |

Closed: the specification, interface and bit-exact model; the whole RTL with `cfg_err`, the synchronous reset clears of the second review (R15 to R19 in the *Design review*) and the changes after the freeze listed above; the top-level bench (12 runs, all passing); the unit benches, among them `cfg_reset_tb` for a register-port reset under a write with the host changing its bus, which `make unit` also requires to fail on the port from before 659a2e0; mutants 27 of 30 and 20 of 20; coverage 99.45% of lines and 98.83% of branches, in CI; the own checks of scan shift, four-state reset, latency, tracker loop, reset domains and the final floorplan; the flow's parasitics against sign-off's (runs: *Flow against sign-off, run 13, and the output stage*); hand-off views that read back as intended (runs: *Liberty views that match the flat block*); a route stage that fails on a marker it cannot clear (`make route-marker-bad`); ECO rounds that fail when they lose slack (`make eco-loss-test`); releases 1.0.1 (run 29) and 1.1 (run 35), each a clean `make signoff` with SIGNOFF PASS and every own check passing, `--release` and `make handoff-check`.

Open, each written down with its reason:
- The `clk_core` spread target of release 1.1 (0.35 ns at the slow corner) is missed: 0.538 ns on run 35's final database, the best yet on a final database. Delay stages on the early clock nets (`CLOCK_BALANCE=1`) cut the spread at the tree stage from 0.645 to 0.215 ns, and run 38's final database has 0.384 ns, but four clock pins then broke sign-off's 150 ps slew limit (153.6 ps), so the stages stay out of the release flow. Three earlier attempts (the stock tree with lighter settings, trials T1 to T6; trees built on the port nets with split gates as sinks or subtrees, tA to tJ; the split by count and span with a root buffer at the pin, r1 to r7 and runs 31 to 35). `sg13g2_slgcp_1` is the library's only usable gate and adds 0.18 to 0.25 ns, so every gated register sits a gate's delay after its ungated neighbours, and the tree builder balances the gated and ungated branches only coarsely (runs: *First trials of the planned tree, spare cells and ECO timing*, *Planned tree, gated registers and release 1.1*).
- The slow setup margin of release 1.1 is +0.077 ns on the read of `u_llr_ram1` into `u_llr/word_data[1][0]`, 0.010 ns above run 26's. The routes of runs 33 and 35 extracted at +0.209 and +0.065 ns, so the margin of a rebuild depends on its route. The clock-pin slew of 148.4 ps passes with 1.6 ps to spare.
- Repeatability across machines rests on one pair. Runs 35 and 36 (release 1.1's flow, 12 threads, two machines) agree in every sign-off figure, while runs 28 and 29 (release 1.0.1's flow) differed from their detailed route on. The two databases of runs 35 and 36 were not compared byte for byte.
- The kit's extra DRC rules and density, which the configuration leaves out, as at a release over 10,000 cells; IR drop with the chip's real feed points.
- The hand-off LEF's antenna areas (ce3d6ec) were written and read back by hand on run 36's final database: 111 inputs with 0.1092 to 1.4508 um² of gate area and 111 outputs with 0.7086 um² of diffusion, and the readback failed as it must on a LEF without one pin's lines. Run 38's `make handoff` wrote the same areas, and its `make handoff-check` read them back (`ANTENNA READBACK PASS`). No passing run has written them, so release 1.1's LEF has none. They leave out the block's own wire from pin to gate (no partial metal area).
- The SRAM hold guard of the ECO rounds (a878448) has run only with the balance stages (run 38), not in the flow that `make signoff` runs by default.
- The cell count, 96,681 placed (run 35) against the plan's estimate of about 32,000 (runs: *Trial synthesis and the lane count*).
- Three mutant survivors, two that no port can show and one equivalent (*Verification*, *Mutants and coverage*); five `u_align.head_register` bits (30 to 26) that have loads but reach no output or SRAM.
- The register-port change of 659a2e0 was laid out in a new run (run 35), not as an ECO on a signed-off database, so there is no ECO script or patch for it in the tree.

CI (`.ci/run` in a clean clone with an empty HOME) passed at 3154a67 (the RTL of release 1.1 with the `cfg_reset_tb` bench) in 537 s, at 9a770bf in 609 s, at 284f0d7 (the noise-free sign check of the model) in 580 s and at fef6332 (the clock balance switch and the antenna LEF) in 589 s, with its flow and bench lanes side by side on at most 12 cores. The release figures in this README come from run 35 (commit 6327700); runs 36 (284f0d7) and 38 (a878448) are named where their figures are used.

## Releases

| Release | Commit | Built by | Rebuild |
|---|---|---|---|
| 1.0 | cee4c8e, views by `make handoff` of 6ecdeef | run 26 | `git checkout cee4c8e`, `make signoff FLOW_THREADS=12 SIGNOFF_CORES=8` in an empty build folder, then `git checkout 6ecdeef` and `make handoff handoff-check` on that build. The route of 7aae5f1, whose flow is that of 1.0, stopped on a marker on another machine, so the rebuild is shown only on the machine of run 26. |
| 1.0.1 | 7c49830 | run 29 (run 28 the same command on another machine) | `git checkout 7c49830`, `make signoff FLOW_THREADS=12 SIGNOFF_CORES=8` in an empty build folder (it writes the views), `signoff run signoff/demod.toml --release`, `make handoff-check`. |
| 1.1 | 6327700 | run 35 | `git checkout 6327700`, `make signoff FLOW_THREADS=12 SIGNOFF_CORES=8` in an empty build folder (it writes the views), `signoff run signoff/demod.toml --release --out build/signoff/release`, `make handoff-check`. `make clock-census READBACK_SIGNOFF=build/signoff/demod` needs the census script of a later commit (see the run record). |

Release 1.0.1 (run 29) and release 1.0 (run 26) have the clock tree of the stock builder and no clock gates beyond the first ones; release 1.0.1 gave 114.3 mW, 52.6 mW of it in the clock, and +0.241 ns of slow setup (runs: *Route markers in the register-file fence, and release 1.0.1*). Up to 284f0d7 the commits after 6327700 change documents, tests and the census script, and run 36 rebuilt release 1.1's database from 284f0d7. The later commits add the clock balance stages behind `CLOCK_BALANCE=1`, an ECO rule that skips a hold pass while the fast hold is above the round's floor (b01d316), and antenna areas on the hand-off LEF's pins (ce3d6ec). Since a878448 every ECO round also puts a `sg13g2_buf_1` ahead of each SRAM input within 0.04 ns of the hold floor, so `make signoff` on main no longer builds release 1.1's database; release 1.1 is rebuilt from 6327700 as the table says.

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

Tools: the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, Verilator, Icarus Verilog 13, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, the IHP SG13G2 PDK (`$PDK_ROOT`), Python 3 with its standard library, GNU patch (for the must-fail run of `cfg_reset_tb`). `build/` holds every result and is never committed.
