# demod: paired-carrier soft demodulator

`demod` is the interference-aware soft demodulator of our satellite modem ASIC. Its transponder channel carries the far terminal's carrier and the echo of our own uplink on top of each other. For every received symbol it scores all joint hypotheses of desired point and own-signal replica in eight metric lanes, keeps the max-log minima per bit, and sends four 8-bit LLRs per symbol to the LDPC decoder over AXI4-Stream. A decision-directed tracker refreshes the phases, the own amplitude and the LLR scale once per 256-symbol block. The block is hardened flat in IHP SG13G2 at 135 MHz with six single-port SRAMs.

<img src="runs/images/010_final.png" width="240" alt="routed demod, run 10: LLR and history SRAMs on the north edge, receive and own-window SRAMs on the south edge, register-file fence in the centre">

The documents are in `doc/`: the specification (*Paired-carrier soft demodulator*), the *Interface*, *Verification* and the *Design review* table. The run records are in `runs/`.

## Status

**The RTL is frozen at commit b75aeda** (specification, *RTL freeze*). Later RTL changes need a reason from a report, a review or a failing test; one has been made since, at 6ddfda6 (the cloud phasor register, for run 8's setup miss), and the specification lists it.

The design is **not signed off**. Figures come from run 10 (RTL of 6ddfda6, register-file fence at 0.55) carried through detailed route, antenna rounds and two ECO rounds to the final database, GDS and hand-off views, as recorded in runs: *Run 10 routed*. "ECO 1" is the final database after the first round (flow of 41bfdfe), judged by the first full `signoff run`; "ECO 2" is the one after the second round (flow of 715224a), judged by the logic, layout and timing groups. The full run ended SIGNOFF FAIL and wrote `runs/signoff.csv`: its DRC stopped as not finished after 180 minutes in one of the kit's extra-rule decks, and the antenna, clocks, drc, routing and rtl rows of `signoff/pending` were changed while it ran, so it judged them against the rows of its start.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 220 ps | 7.407 ns | run 10: +0.036 ns after placement, -0.051 ns after the tree, -0.475 ns at global route; by sign-off -1.257 ns after ECO 1 (95 endpoints) and -1.466 ns after ECO 2 (117 endpoints, -55.19 ns), through `sg13g2_buf_1` fanout buffers that the ECO's `repair_design` sized without wires; LLR outputs -0.177 / -0.086 ns | runs: *Run 10 routed* |
| Hold, slow and fast | met | ECO 1: -0.022 ns at the fast corner (one scan input); ECO 2: met at every corner, +0.042 ns at worst | the same run record |
| 16APSK throughput | at most 8.0 cycles a symbol | 8.000 (`FIGURE cycles_per_symbol`) | bench run `workload`, 6ddfda6; sign-off `bench` on ECO 1 |
| Latency, acceptance to LLR buffer write | at most 32 cycles | 25 (16APSK), 17 (8PSK), 14 (QPSK) | `make check-latency`, 6ddfda6 |
| Tracker loop, decision to refreshed bank | at most 20 cycles | 18 at every block end | `make check-loop`, 6ddfda6 |
| Cells | about 32,000 planned | 88,156 synthesized; 102,964 placed cells by sign-off's count | sign-off `size`, `placement`, ECO 2 |
| Outline | 1.6:1, 53% utilization on the routed database | frozen: core 1455.36 x 2332.26 um, die 1475.52 x 2354.94 um; 52.8% of the core after ECO 2 (52.6% after ECO 1) | specification, *RTL freeze*; `make check-final`, run 10 |
| Register file region, operand registers within 200 um | by script | all 16,133 `u_rf` cells in the fence, farthest operand register 73.9 um | `make check-final`, run 10 |
| Macros | as the plan draws them | as drawn, but in run 10 `u_hist_ram` abuts `u_llr_ram1`: a VDD to VSS short on Metal4, M2.b, M4 and NW.b1 markers along the shared edge. The floorplan leaves 2.4 um between them from b0846e5 on, and `make check-final` fails run 10 on it | runs: *Run 10 routed* |
| Pins | west: symbol, own, LLR, LSB first from the south; rest south | all 222 pins in place | `make check-final`, run 10 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as set; routing on Metal2 to Metal5 | `make check-final` |
| Congestion | no overflow | run 10: 0 overflow after 13 overflow iterations, then 0 router markers after 14 iterations (1 h); maps committed | runs: *Run 10 routed* |
| Scan | eight chains, none mixing clocks | 7 x 1,041 `clk_core`, 96 `clk_cfg` flip-flops; every chain shifts bit for bit on both final databases | `make check-scan`, run 10 |
| Resets | no clear across domains | every flip-flop cleared only from its own domain's reset (failed on d474172) | `make check-reset-domains`, 6ddfda6 |
| Logic | equal to the RTL, no bad structure, crossings listed | size, structure, equivalence (final against synthesized netlist), crossings and the gate-level bench pass; the proof against the RTL (`rtl`) does not: 30 RTL registers that synthesis merged or made constant leave 1,071 registers unmatched, 176 undecided and 24 reported as differing | sign-off, run 10 |
| Electrical | Liberty and SDC limits | ECO 1: 31 LLR SRAM outputs over 64 fF and 15 data inputs over the SRAM's slew limit; ECO 2: SRAM pins pass, 4 slew and 4 capacitance misses on `u_llr` nets | sign-off `electrical`, run 10 |
| Clocks | built tree, 150 ps slew at typical, port registers near the mean | pass; 67 ps slew at most | sign-off `clocks`, ECO 1 and 2 |
| DRC and LVS | clean | router 0 markers, antenna passes; DRC on ECO 1 (read from the deck's reports, since one extra-rule deck did not finish within 180 minutes): 1,795 back-end and 339 NW.b1 markers, all along the SRAM abutment; LVS: one VDD to VSS short | sign-off, ECO 1 |
| Static IR drop | 3% per rail | 0.145% (1.74 mV), static, fed at all TopMetal1 pin shapes, not at the chip's real feed points | sign-off `ir`, ECO 2 |
| Power | no target | 111.1 mW on the bench workload, 50.4 mW of it in the clock | sign-off `power`, ECO 2 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL on ECO 1 (21 passed; drc stopped after 180 minutes); every miss is in `signoff/pending` with its figure | runs: *Run 10 routed* |

Closed: the specification, interface and bit-exact model; the whole RTL with `cfg_err` and the synchronous reset clears of the second review (R15 to R19 in the *Design review*), and the cloud phasor register after the freeze; the top-level bench (12 runs, all passing at 6ddfda6); mutants 27 of 30 and 20 of 20; coverage 99.43% of lines and 98.85% of branches, in CI; the own checks of scan shift, four-state reset, latency, tracker loop and reset domains; every flow stage from synthesis to the hand-off views on the frozen RTL (run 10), with the ECO stage run twice on the routed database; utilization on the routed database (52.8%, R13); clock slew, hold and antennas by sign-off.

Open: sign-off's slack, electrical, routing, LVS, DRC and `rtl` misses and `make check-final` on run 10, each in `signoff/pending` with its figure; the SRAM gap, committed but not yet routed (run 12 was started from the floorplan); an ECO that times its new nets with wires; a DRC that finishes within the run's time-out (the extra rules are left out from 6cd61d5 on, as at a release); IR drop with the chip's real feed points; the cell count, 2.75 times the plan's estimate (runs: *Trial synthesis and the lane count*); three mutant survivors, two that no port can show and one equivalent (*Verification*, *Mutants and coverage*).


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
| `make final-image` | the layout picture of the final routed database |
| `make handoff` | GDS, LEF, Liberty for the slow and fast corners (a session each), netlist, SPEF, SDC of `func` and `shift`, pin file, in `build/demod/views/` |
| `make check-floorplan check-scan early` | floorplan and scan targets, scan shift simulation, and `signoff run --early`, on the placed database |
| `make check-final` | utilization, outline, pins and register-file region on the final database |
| `make signoff` | everything above from a clean checkout, then `signoff run` and every own check; it fails at the end if any of them failed |

Tools: the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, Verilator, Icarus Verilog 13, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, the IHP SG13G2 PDK (`$PDK_ROOT`), Python 3 with its standard library. `build/` holds every result and is never committed.
