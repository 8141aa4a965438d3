# demod: paired-carrier soft demodulator

`demod` is the interference-aware soft demodulator of our satellite modem ASIC. Its transponder channel carries the far terminal's carrier and the echo of our own uplink on top of each other. For every received symbol it scores all joint hypotheses of desired point and own-signal replica in eight metric lanes, keeps the max-log minima per bit, and sends four 8-bit LLRs per symbol to the LDPC decoder over AXI4-Stream. A decision-directed tracker refreshes the phases, the own amplitude and the LLR scale once per 256-symbol block. The block is hardened flat in IHP SG13G2 at 135 MHz with six single-port SRAMs.

<img src="runs/images/009_place.png" width="240" alt="placed demod, run 9: LLR and history SRAMs on the north edge, receive and own-window SRAMs on the south edge, register-file fence in the centre">

The documents are in `doc/`: the specification (*Paired-carrier soft demodulator*), the *Interface*, *Verification* and the *Design review* table. The run records are in `runs/`.

## Status

**The RTL is frozen at commit b75aeda** (specification, *RTL freeze*). Later RTL changes need a reason from a report, a review or a failing test; one has been made since, at 6ddfda6 (the cloud phasor register, for run 8's setup miss), and the specification lists it.

The design is **not signed off**. Figures come from run 9 (RTL of 6ddfda6, flow of b6e6858 from global route, main detailed route without antenna rounds or ECO) unless the table names another run or commit.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 220 ps | 7.407 ns | run 9: +0.062 ns after placement, +0.011 ns after the tree; at global route -0.103 ns after repair, then -3.425 ns (TNS -23.42 ns) after the final route, in ten register-file row writes through a detoured wire in the fence; by sign-off on the main route -6.282 ns (159 endpoints, the same row writes), LLR outputs -0.302 ns. Run 10 (fence at 0.55, now the default): -0.475 ns (TNS -18.42 ns) at the end of global route, in `u_tracker` and `u_gen` | runs: *Cloud phasor register and run 9, the full pass* |
| Hold, slow and fast | met | run 9: +0.108 / +0.018 ns after the tree; -0.152 / -0.265 ns after global route (LLR SRAM address and data pins, whose fast hold time is 0.29 to 0.33 ns); run 10: -0.106 / -0.216 ns at global route; by sign-off on run 9's main route -0.172 / -0.200 ns (scan inputs) | the same run record |
| 16APSK throughput | at most 8.0 cycles a symbol | 8.000 (`FIGURE cycles_per_symbol`) | bench run `workload`, 6ddfda6 |
| Latency, acceptance to LLR buffer write | at most 32 cycles | 25 (16APSK), 17 (8PSK), 14 (QPSK) | `make check-latency`, 6ddfda6 |
| Tracker loop, decision to refreshed bank | at most 20 cycles | 18 at every block end | `make check-loop`, 6ddfda6 |
| Cells | about 32,000 planned | 88,162 synthesized (run 9) | `1_synth_stat.txt` |
| Outline | 1.6:1, 53% utilization on the routed database | frozen: core 1455.36 x 2332.26 um, die 1475.52 x 2354.94 um; run 9's routed final database: 52.7% of the core (`make check-final` passes) | specification, *RTL freeze*; runs: run 9 |
| Register file region, operand registers within 200 um | by script | all 16,133 `u_rf` cells in the fence, farthest operand register 63.4 um | `make check-floorplan`, run 9 placement |
| Pins | west: symbol, own, LLR, LSB first from the south; rest south | all 222 pins in place | `make check-floorplan`, run 9 placement |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as set; routing on Metal2 to Metal5 | `make check-floorplan` |
| Congestion | no overflow | run 9 global route: 0 overflow after 32 overflow iterations, map committed; the register-file fence and the LLR channel at 80 to 100% | runs: *Cloud phasor register and run 9, the full pass* |
| Scan | eight chains, none mixing clocks | 7 x 1,041 `clk_core`, 96 `clk_cfg` flip-flops; every chain shifts bit for bit | `make check-scan`, run 9 placement |
| Resets | no clear across domains | every flip-flop cleared only from its own domain's reset (failed on d474172) | `make check-reset-domains`, 6ddfda6 |
| Logic | equal to the RTL, no bad structure, crossings listed | size, structure, equivalence and crossings pass on run 9's routed netlist | runs: run 9 |
| DRC and LVS | clean | run 9: router 0 markers after 28 iterations; sign-off's decks on its GDS had not finished at this commit; antenna 53 nets before the antenna rounds | runs: *Cloud phasor register and run 9, the full pass* |
| Static IR drop | 3% per rail | 0.16% on VDD (1.9 mV), static, fed at all 57 VDD and 60 VSS pin shapes on TopMetal1, not at the chip's real feed points | sign-off `ir`, run 9 main route |
| Sign-off | SIGNOFF PASS | no full `signoff run` yet, `runs/signoff.csv` not recorded. On run 9's main route, logic, layout and timing groups: size, structure, equiv, crossings, placement, grid, macros, power, ir, corners, parasitics, sdc, constrained and exceptions pass; slack, electrical, clocks and antenna fail (in `signoff/pending`) | runs: run 9 |

Closed: the specification, interface and bit-exact model; the whole RTL with `cfg_err` and the synchronous reset clears of the second review (R15 to R19 in the *Design review*), and the cloud phasor register after the freeze; the top-level bench (12 runs, all passing at 6ddfda6); mutants 27 of 30 and 20 of 20; coverage 99.43% of lines and 98.85% of branches, in CI; the own checks of scan shift, four-state reset, latency, tracker loop, reset domains, floorplan, region and pins; the flow's stages from synthesis to detailed route on the frozen RTL (run 9: 0 router markers), with SRAM clock pins on buffers of their own and clock fanout held to 8; utilization on the routed database (52.7%, R13); size, structure, equivalence and crossings on run 9's routed netlist; the register-file fence at 0.55, which took run 10's global-route setup from -3.425 to -0.475 ns.

Open: the antenna rounds, ECO, hand-off views and a full `signoff run` of the frozen RTL, and with them `runs/signoff.csv`; run 9's main route (old fence) is routed with 0 router markers and judged in part, run 10 (new fence) is not routed in detail; sign-off's slack (-6.282 ns), electrical, clock-slew and antenna misses on run 9's main route; setup at global route (-0.475 ns in `u_tracker` and `u_gen`, run 10) and fast hold at the LLR SRAM pins (-0.216 ns, run 10), both for the ECO stage, which has run to its detailed route only as a trial on run 9's global-route database; DRC and LVS of the frozen RTL; IR drop with the chip's real feed points; the cell count, 2.75 times the plan's estimate (runs: *Trial synthesis and the lane count*); three mutant survivors, two that no port can show and one equivalent (*Verification*, *Mutants and coverage*).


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
