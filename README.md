# demod: paired-carrier soft demodulator

`demod` is the interference-aware soft demodulator of our satellite modem ASIC. Its transponder channel carries the far terminal's carrier and the echo of our own uplink on top of each other. For every received symbol it scores all joint hypotheses of desired point and own-signal replica in eight metric lanes, keeps the max-log minima per bit, and sends four 8-bit LLRs per symbol to the LDPC decoder over AXI4-Stream. A decision-directed tracker refreshes the phases, the own amplitude and the LLR scale once per 256-symbol block. The block is hardened flat in IHP SG13G2 at 135 MHz with six single-port SRAMs.

<img src="runs/images/025_final.png" width="240" alt="routed demod, run 25: LLR and history SRAMs on the north edge 120 um off the west edge, receive and own-window SRAMs on the south edge, register-file fence in the centre">

The documents are in `doc/`: the specification (*Paired-carrier soft demodulator*), the *Interface*, *Verification*, the *Integration notes* for placing the block in the chip and the *Design review* table. The run records are in `runs/`.

## Status

**The RTL is frozen at commit b75aeda** (specification, *RTL freeze*). Later RTL changes need a reason from a report, a review or a failing test. Three have been made since, and the specification lists them: 6ddfda6 (the cloud phasor register, for run 8's setup miss), 508e636 (the LLR output register, for run 12's slack at the LLR outputs) and da4fe28 with 329d3e9 (no unread or equal registers, for sign-off's `rtl` check).

The design **passes sign-off and every own check on run 25** (commit d56d7cd), but it is not yet released: run 25 is `make signoff` resumed in a copy of run 24's build folder from the end of its second ECO round, not a run from an empty build folder (runs: *The north-west corridor and run 22*). It ended **SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults and record not applicable), scan shift, four-state reset, tracker loop, latency, reset domains and `make check-final` passed, and `signoff run signoff/demod.toml --release` on the same build ended SIGNOFF PASS with 30 checks. The table comes from run 25 and `runs/signoff.csv` holds its figures. `signoff/pending` is empty. Run 24, the clean `make signoff` of 41c99c3 before the sizing-only third ECO round, ended SIGNOFF FAIL at -0.367 ns, and run 22 (dd0fa86) ended SIGNOFF PASS with `make check-final` at 53.6%.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 220 ps | 7.407 ns | +0.067 ns (`u_llr/window_source_valid` to `u_cfg_regs/mem_rdata[52]`); LLR outputs +2.134 ns from the output register; typical +1.827 ns; `shift` +1.733 ns | sign-off `slack`, run 25 |
| Hold, slow and fast | met | met at every corner and mode, +0.054 ns at worst (fast), +0.191 ns slow | the same run |
| 16APSK throughput | at most 8.0 cycles a symbol | 8.000 (`FIGURE cycles_per_symbol`) | sign-off `bench`, run 25 |
| Latency, acceptance to LLR buffer write | at most 32 cycles | 25 (16APSK), 17 (8PSK), 14 (QPSK) | `make check-latency`, run 25 |
| Tracker loop, decision to refreshed bank | at most 20 cycles | 18 at every block end | `make check-loop`, run 25 |
| Cells | about 32,000 planned | 87,888 synthesized (81,797 logic cells by sign-off's count); 99,863 placed | sign-off `size`, `placement`, run 25 |
| Outline | 1.6:1, 53% utilization on the routed database | frozen: core 1455.36 x 2332.26 um, die 1475.52 x 2354.94 um; 52.5% of the core | specification, *RTL freeze*; `make check-final`, run 25 |
| Register file region, operand registers within 200 um | by script | every `u_rf` cell in the fence, farthest operand register 57.6 um | `make check-final`, run 25 |
| Macros | as drawn, with 2.4 um between `u_hist_ram` and `u_llr_ram1` | as drawn, the north-west stack 120.42 um off the west edge, 2.40 um apart | `make check-final`, sign-off `macros`, run 25 |
| Pins | west: symbol, own, LLR, LSB first from the south; rest south | all 222 pins in place | `make check-final`, run 25 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as set; routing on Metal2 to Metal5, 0 nets above Metal5 | `make check-final`, sign-off `routing`, run 25 |
| Congestion | no overflow | 0 overflow at the first global route, 0 router violations after detailed route and each ECO round | runs: *The north-west corridor and run 22* |
| Scan | eight chains, none mixing clocks | 7 x 1,050 to 1,052 `clk_core`, 96 `clk_cfg` flip-flops; every chain shifts bit for bit on the final database | `make check-scan`, run 25 |
| Resets | no clear across domains | every flip-flop cleared only from its own domain's reset | `make check-reset-domains`, run 25 |
| Logic | equal to the RTL, no bad structure, crossings listed | size, structure, equivalence, crossings, `rtl` (7 of 7) and the gate-level bench pass | sign-off, run 25 |
| Electrical | Liberty and SDC limits | 0 misses; worst slew 0.471 ns of 0.595, capacitance 294.2 fF of 300, fanout 4 of 8 | sign-off `electrical`, run 25 |
| Clocks | built tree, 150 ps slew at typical, port registers near the mean | pass; 93.8 ps slew at most, port registers within 0.162 ns of the mean | sign-off `clocks`, run 25 |
| DRC and LVS | clean | DRC 0 markers (590 rules; the kit's extra rules left out, as at a release over 10,000 cells, and density not checked); LVS 0 opens, 0 shorts; SRAMs are black boxes in both | sign-off, run 25 |
| Static IR drop | 3% per rail | 0.161% (1.93 mV), static, fed at all TopMetal1 pin shapes, not at the chip's real feed points | sign-off `ir`, run 25 |
| Power | no target | 114.2 mW on the bench workload, 52.5 mW of it in the clock | sign-off `power`, run 25 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed); with `--release` SIGNOFF PASS (30 passed) | run 25, `runs/signoff.csv` |

Closed: the specification, interface and bit-exact model; the whole RTL with `cfg_err` and the synchronous reset clears of the second review (R15 to R19 in the *Design review*), the cloud phasor register, the LLR output register and the removal of unread and equal registers after the freeze; the top-level bench (12 runs, all passing); mutants 27 of 30 and 20 of 20; coverage 99.44% of lines and 98.87% of branches, in CI; the own checks of scan shift, four-state reset, latency, tracker loop, reset domains and the final floorplan; the flow's parasitics against sign-off's (runs: *Flow against sign-off, run 13, and the output stage*); the north-west corridor, with which the current RTL routes (runs 21 to 23); shared tie cells, which brought the final design under 53% (run 24); sign-off with `--release` on run 25.

Open: release 1.0, which waits for one `make signoff` of d56d7cd or later from an empty build folder that repeats run 25's result. Run 25 reused run 24's stages up to the second ECO round, and the second ECO round of run 24 lost 0.585 ns on buffers that it had timed on placement estimates running straight over the SRAMs; the sizing-only third round mended that, but no full run has yet shown that it always will. The Liberty readback still fails its 20 ps (runs: *Hand-off views of run 25*): `write_timing_model` leaves the 5% derates out, which on run 25 made the LLR outputs up to 0.149 ns optimistic at the slow corner and the inputs' hold up to 0.129 ns optimistic at the fast one, and the *Integration notes* give the chip its margins; the LEF, netlist and GDS read back as intended. Also open: the kit's extra DRC rules and density, which the configuration leaves out; IR drop with the chip's real feed points; the cell count, 2.75 times the plan's estimate (runs: *Trial synthesis and the lane count*); three mutant survivors, two that no port can show and one equivalent (*Verification*, *Mutants and coverage*); five `u_align.head_register` bits (30 to 26) that have loads but reach no output or SRAM.

CI (`.ci/run` in a clean clone with an empty HOME) passed at 9fdc85b in 649 s (and at 591112c in 623 s), with its flow and bench lanes side by side on at most 12 cores.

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
| `make synth floorplan place cts grt route eco final gds` | ORFS synthesis, then the project's openroad stages; each saves a database in `build/demod/` |
| `make final-image` | the layout picture of the final routed database |
| `make handoff` | GDS, LEF, Liberty for the slow and fast corners (each from its own openroad run), netlist, SPEF, SDC of `func` and `shift`, pin file, in `build/demod/views/` |
| `make handoff-check` | reads the views back as the chip does: the LEF against the pin file and layer plan, each Liberty at a chip-level top against sign-off's port slacks (20 ps), the netlist and GDS against the sign-off run; reports in `views/readback/` (`readback-lef-bad` must fail) |
| `make clock-report` | insertion delay, skew and port-register arrival of both clocks at each corner, on the final database |
| `make check-floorplan check-scan early` | floorplan and scan targets, scan shift simulation, and `signoff run --early`, on the placed database |
| `make check-final` | utilization, outline, pins and register-file region on the final database |
| `make signoff` | everything above from a clean checkout, then `signoff run` and every own check; it fails at the end if any of them failed |

Tools: the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, Verilator, Icarus Verilog 13, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, the IHP SG13G2 PDK (`$PDK_ROOT`), Python 3 with its standard library. `build/` holds every result and is never committed.
