# demod: paired-carrier soft demodulator

`demod` is the interference-aware soft demodulator of our satellite modem ASIC. Its transponder channel carries the far terminal's carrier and the echo of our own uplink on top of each other. For every received symbol it scores all joint hypotheses of desired point and own-signal replica in eight metric lanes, keeps the max-log minima per bit, and sends four 8-bit LLRs per symbol to the LDPC decoder over AXI4-Stream. A decision-directed tracker refreshes the phases, the own amplitude and the LLR scale once per 256-symbol block. The block is hardened flat in IHP SG13G2 at 135 MHz with six single-port SRAMs.

<img src="runs/images/012_final.png" width="240" alt="routed demod, run 12: LLR and history SRAMs on the north edge, receive and own-window SRAMs on the south edge, register-file fence in the centre">

The documents are in `doc/`: the specification (*Paired-carrier soft demodulator*), the *Interface*, *Verification*, the *Integration notes* for placing the block in the chip and the *Design review* table. The run records are in `runs/`.

## Status

**The RTL is frozen at commit b75aeda** (specification, *RTL freeze*). Later RTL changes need a reason from a report, a review or a failing test. Three have been made since, and the specification lists them: 6ddfda6 (the cloud phasor register, for run 8's setup miss), 508e636 (the LLR output register, for run 12's slack at the LLR outputs) and da4fe28 with 329d3e9 (no unread or equal registers, for sign-off's `rtl` check).

The design is **not signed off**. The last full `signoff run` is run 12's (RTL of 6ddfda6), and the table below comes from it unless a row says otherwise: run 12 carried through detailed route, antenna rounds and one ECO round to the final database and GDS, judged at f807810 (flow of c8cec6e), runs: *Run 12 routed* and `runs/signoff.csv`. It ended **SIGNOFF OPEN** with `rtl`, `slack` and `electrical` failed. The causes of all three are now fixed in the RTL and the flow (runs: *Flow against sign-off, run 13, and the output stage*). The flow reads its parasitics with sign-off's corner factors and reproduces sign-off's slack, slew and capacitance on run 12's worst pins to 0.1 ps and 0.1 fF. The RTL of 508e636 and later has not yet been routed: its first layouts (runs 14 to 20) overflowed at global route in and around the SRAM stack on the north-west. `signoff/pending` is empty, because no layout of the current RTL has been judged.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 220 ps | 7.407 ns | -0.010 ns inside the block (2 of 15,313 endpoints); LLR outputs -0.563 ns (3 of 111), through an `sg13g2_o21ai_1` driving 153 fF to the output buffer; typical +1.259 ns; `shift` met | sign-off `slack`, run 12 after ECO 1 |
| Hold, slow and fast | met | met at every corner, +0.042 ns at worst (fast) | the same run |
| 16APSK throughput | at most 8.0 cycles a symbol | 8.000 (`FIGURE cycles_per_symbol`) | bench run `workload`, 6ddfda6; sign-off `bench`, run 12 |
| Latency, acceptance to LLR buffer write | at most 32 cycles | 25 (16APSK), 17 (8PSK), 14 (QPSK) | `make check-latency`, 6ddfda6 |
| Tracker loop, decision to refreshed bank | at most 20 cycles | 18 at every block end | `make check-loop`, 6ddfda6 |
| Cells | about 32,000 planned | 87,894 synthesized at 6719670 (88,156 at run 10's synthesis); 103,005 placed cells by sign-off's count on run 12 | `1_synth_stat.txt` of run 14; sign-off `size`, `placement`, run 12 |
| Outline | 1.6:1, 53% utilization on the routed database | frozen: core 1455.36 x 2332.26 um, die 1475.52 x 2354.94 um; 53.0% of the core after ECO 1 | specification, *RTL freeze*; `make check-final`, run 12 |
| Register file region, operand registers within 200 um | by script | every `u_rf` cell in the fence, farthest operand register 41.3 um | `make check-final`, run 12 |
| Macros | as the plan draws them, with 2.4 um between `u_hist_ram` and `u_llr_ram1` | as drawn, 2.40 um apart | `make check-final`, sign-off `macros`, run 12 |
| Pins | west: symbol, own, LLR, LSB first from the south; rest south | all 222 pins in place | `make check-final`, run 12 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as set; routing on Metal2 to Metal5 | `make check-final` |
| Congestion | no overflow | run 12: 0 overflow after 14 overflow iterations, then 0 router markers after 27 iterations; maps committed | runs: *Run 10 routed*, *Run 12 routed* |
| Scan | eight chains, none mixing clocks | 7 x 1,041 `clk_core`, 96 `clk_cfg` flip-flops; every chain shifts bit for bit on the final database | `make check-scan`, run 12 |
| Resets | no clear across domains | every flip-flop cleared only from its own domain's reset (failed on d474172) | `make check-reset-domains`, 6ddfda6 |
| Logic | equal to the RTL, no bad structure, crossings listed | on run 12: size, structure, equivalence, crossings and the gate-level bench pass, and the proof against the RTL (`rtl`) fails on run 10's synthesis, whose `opt_merge` had merged 30 RTL registers. The RTL of da4fe28 and 329d3e9 has no unread or equal registers, and on the synthesis of 6719670 `rtl` passes (7 of 7 items; 2 of 23,681 compare points rest on 20,000 random cycles), with no flip-flop without a load | sign-off, run 12; `signoff run --only rtl` on run 14's synthesis |
| Electrical | Liberty and SDC limits | 12 slew misses (2.765 ns against 2.507 at worst) and 8 capacitance misses (412 fF against 300 at worst), nearly all in `u_llr` | sign-off `electrical`, run 12 |
| Clocks | built tree, 150 ps slew at typical, port registers near the mean | pass; 73.5 ps slew at most, port registers within 0.324 ns of the mean | sign-off `clocks`, run 12 |
| DRC and LVS | clean | DRC 0 markers (590 rules; the kit's extra rules left out, as at a release over 10,000 cells, and density not checked); LVS 0 opens, 0 shorts; SRAMs are black boxes in both | sign-off, run 12 |
| Static IR drop | 3% per rail | 0.152% (1.83 mV), static, fed at all TopMetal1 pin shapes, not at the chip's real feed points | sign-off `ir`, run 12 |
| Power | no target | 112.6 mW on the bench workload, 51.7 mW of it in the clock | sign-off `power`, run 12 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (26 passed; rtl, slack, electrical open, each in `signoff/pending` with its figure) | runs: *Run 12 routed*, `runs/signoff.csv` |

Closed: the specification, interface and bit-exact model; the whole RTL with `cfg_err` and the synchronous reset clears of the second review (R15 to R19 in the *Design review*), the cloud phasor register, the LLR output register and the removal of unread and equal registers after the freeze; the top-level bench (12 runs, all passing); mutants 27 of 30 and 20 of 20; coverage 99.43% of lines and 98.86% of branches, in CI; the own checks of scan shift, four-state reset, latency, tracker loop and reset domains; the flow's parasitics against sign-off's (runs: *Flow against sign-off, run 13, and the output stage*); on run 13 (RTL of 6ddfda6) after two ECO rounds with that flow, sign-off's electrical, hold, clocks, antennas and routing pass and setup is met inside the block; the hand-off readback of the LEF, netlist and GDS (runs: *Hand-off readback on run 12*).

Open: a routed and signed-off layout of the current RTL. Its first global routes overflowed in and around the SRAM stack on the north-west while the stack sat flush with the core's west edge (runs 14 to 20). From dd0fa86 the stack stands 120 um off the edge with a corridor that holds no cells beside the SRAMs, and the first global routes of corridors of 80, 120 and 160 um had no overflow (runs 21 to 23, runs: *The north-west corridor and run 22*). Run 22, a clean `make signoff` of dd0fa86, is being carried to sign-off; its `runs/signoff.csv`, this table and the layout picture will come from it. The Liberty readback fails on run 12 r1 (runs: *Hand-off readback on run 12*), because `write_timing_model` leaves the 5% derates out of the input arcs (up to 0.26 ns optimistic at the slow corner) and gives each output one arc (LLR hold up to 0.72 ns optimistic), and the *Integration notes* give the chip its margins. Also open: the kit's extra DRC rules and density, which the configuration leaves out; IR drop with the chip's real feed points; the cell count, 2.75 times the plan's estimate (runs: *Trial synthesis and the lane count*); three mutant survivors, two that no port can show and one equivalent (*Verification*, *Mutants and coverage*); five `u_align.head_register` bits (30 to 26) that have loads but reach no output or SRAM.

CI (`.ci/run` in a clean clone with an empty HOME) passed at ccde1cf in 819 s (and at b47fcf5 in 1,366 s), with its flow and bench lanes side by side on at most 12 cores.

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
