# demod: paired-carrier soft demodulator

`demod` is the interference-aware soft demodulator of our satellite modem ASIC. Its transponder channel carries the far terminal's carrier and the echo of our own uplink on top of each other. For every received symbol it scores all joint hypotheses of desired point and own-signal replica in eight metric lanes, keeps the max-log minima per bit, and sends four 8-bit LLRs per symbol to the LDPC decoder over AXI4-Stream. A decision-directed tracker refreshes the phases, the own amplitude and the LLR scale once per 256-symbol block. The block is hardened flat in IHP SG13G2 at 135 MHz with six single-port SRAMs.

<img src="runs/images/008_place.png" width="240" alt="placed demod, run 8: LLR and history SRAMs on the north edge, receive and own-window SRAMs on the south edge, register-file fence in the centre">

The documents are in `doc/`: the specification (*Paired-carrier soft demodulator*), the *Interface*, *Verification* and the *Design review* table. The run records are in `runs/`.

## Status

**The RTL is frozen at commit b75aeda** (specification, *RTL freeze*). Later RTL changes need a reason from a report, a review or a failing test.

The design is **not signed off**. Figures come from run 8 (RTL of b75aeda, flow of fcf84be up to global route) unless the table names another run or commit.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 220 ps | 7.407 ns | run 8: WNS -0.119 ns after the tree; -1.176 ns (TNS -58.77 ns) at global route, in the `u_gen` cloud multipliers. Run 6 (RTL of 0a9b27b) routed, by sign-off: -3.164 ns on the register-file address chain that b75aeda removed | runs: *Register-file select and the first full pass* |
| Hold, slow and fast | met | run 8: +0.003 / +0.001 ns after the tree; -0.076 / -0.193 ns at global route (LLR SRAM data pins). Run 6 routed, by sign-off: -0.023 ns fast | the same run record |
| 16APSK throughput | at most 8.0 cycles a symbol | 8.000 (`FIGURE cycles_per_symbol`) | bench run `workload`, 0a0eb44 |
| Latency, acceptance to LLR buffer write | at most 32 cycles | 25 (16APSK), 17 (8PSK), 14 (QPSK) | `make check-latency` |
| Tracker loop, decision to refreshed bank | at most 20 cycles | 18 at every block end | `make check-loop` |
| Cells | about 32,000 planned | 88,041 synthesized (run 8) | `1_synth_stat.txt` |
| Outline | 1.6:1, 53% utilization on the routed database | frozen: core 1455.36 x 2332.26 um, die 1475.52 x 2354.94 um (53% for run 8's cells); run 8 read 53.3% of its rule-sized core at global route; routed figure open | specification, *RTL freeze* |
| Register file region, operand registers within 200 um | by script | all 16,133 `u_rf` cells in the fence, farthest operand register 61.0 um | `make check-floorplan`, run 8 placement |
| Pins | west: symbol, own, LLR, LSB first from the south; rest south | all 222 pins in place | `make check-floorplan`, run 8 placement |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as set; run 6 routed on Metal2 to Metal5 | `make check-floorplan` |
| Congestion | no overflow | run 8 global route after the tree: 0 overflow (56 in the `u_rf` fence before the adjustments were eased), map committed | runs: *Register-file select and the first full pass* |
| Scan | eight chains, none mixing clocks | 6 x 1,035 and 1 x 1,029 `clk_core`, 96 `clk_cfg` flip-flops; every chain shifts bit for bit | `make check-scan`, run 8 placement |
| Resets | no clear across domains | every flip-flop cleared only from its own domain's reset (failed on d474172) | `make check-reset-domains`, b75aeda |
| Logic | equal to the RTL, no bad structure, crossings listed | size, structure, equivalence and crossings pass on run 8's global-route netlist | runs: the same record |
| DRC and LVS | clean | run 6 routed: router 0 markers; LVS 11 opens at antenna diodes and 2 shorts; DRC not finished | the same record |
| Static IR drop | 3% per rail | not measured | open |
| Sign-off | SIGNOFF PASS | no full `signoff run` yet; the misses seen are in `signoff/pending` | |

Closed: the specification, interface and bit-exact model; the whole RTL with `cfg_err` and the synchronous reset clears of the second review (R15 to R19 in the *Design review*); the top-level bench (12 runs, all passing); mutants 27 of 30 and 20 of 20; coverage 99.43% of lines and 98.85% of branches, now in CI; equivalence, structure and crossings on run 8's netlist; the flow from synthesis to GDS (run on run 6's routed database) with an ECO stage and hand-off views that have not completed on a routed database yet; the own checks of scan shift, four-state reset, latency, tracker loop, reset domains, floorplan, region and pins.

Open: run 8's detailed route was lost in its antenna round (DRT-0206), so the frozen RTL has no routed database, GDS, hand-off views or full sign-off run yet, and `runs/signoff.csv` is not recorded; setup at global route (-1.176 ns, `u_gen` cloud multipliers, which the run record traces to a select in the same cycle as the multiplication) and fast-corner hold at the LLR SRAM data pins (-0.193 ns); clock slew where SRAM clock pins share a leaf buffer with registers, and SRAM data-pin slew at the fast corner's 0.38 ns limit (both seen on run 6); the ECO stage was stopped on run 6 before it finished and has not completed on any database; utilization and IR drop on a routed database; the cell count, 2.75 times the plan's estimate (runs: *Trial synthesis and the lane count*); three mutant survivors, two that no port can show and one equivalent (*Verification*, *Mutants and coverage*).

## Running it

The test command is `make ci` (also `.ci/run`). It runs the model's property checks, checks the committed cases against the model, the unit benches, `signoff run signoff/demod.toml --only lock,design,bench,mutants,coverage`, the own simulation checks of latency, tracker loop and four-state reset, the reset-domain check, then synthesis, floorplan and placement with the floorplan check, the scan shift simulation and `signoff run --early` on the placed database. It needs no network.

| Command | Does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the model |
| `make tables` | regenerates the ROMs `rtl/const_rom.sv` and `rtl/sine_rom.sv` |
| `make unit` | lint and unit benches of every RTL unit |
| `make bench` | the sign-off groups that need only the sources |
| `make check-loop check-latency check-reset4` | own simulation checks |
| `make check-reset-domains` | no flip-flop is cleared asynchronously from the other clock domain's reset (`check-reset-domains-bad` must fail) |
| `make synth floorplan place cts grt route eco final gds` | ORFS synthesis, then the project's openroad stages; each saves a database in `build/demod/` |
| `make handoff` | GDS, LEF, Liberty for the slow and fast corners (a session each), netlist, SPEF, SDC of `func` and `shift`, pin file, in `build/demod/views/` |
| `make check-floorplan check-scan early` | floorplan and scan targets, scan shift simulation, and `signoff run --early`, on the placed database |
| `make check-final` | utilization, outline, pins and register-file region on the final database |
| `make signoff` | everything above from a clean checkout, then `signoff run` and every own check; it fails at the end if any of them failed |

Tools: the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, Verilator, Icarus Verilog 13, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, the IHP SG13G2 PDK (`$PDK_ROOT`), Python 3 with its standard library. `build/` holds every result and is never committed.
