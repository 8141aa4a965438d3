# demod: paired-carrier soft demodulator

`demod` is the interference-aware soft demodulator of our satellite modem ASIC. Its transponder channel carries the far terminal's carrier and the echo of our own uplink on top of each other. For every received symbol it scores all joint hypotheses of desired point and own-signal replica in eight metric lanes, keeps the max-log minima per bit, and sends four 8-bit LLRs per symbol to the LDPC decoder over AXI4-Stream. A decision-directed tracker refreshes the phases, the own amplitude and the LLR scale once per 256-symbol block. The block is hardened flat in IHP SG13G2 at 135 MHz with six single-port SRAMs.

<img src="runs/images/005_place.png" width="240" alt="placed demod: LLR and history SRAMs on the north edge, receive and own-window SRAMs on the south edge, register-file fence in the centre">

The documents are in `doc/`: the specification (*Paired-carrier soft demodulator*), the *Interface*, *Verification* and the *Design review* table. The run records are in `runs/`.

## Status

Figures come from the RTL of commit 0a9b27b, unchanged up to the commit of this README, unless the table says otherwise. The design is **not signed off**: it has been carried through the clock tree and global routing, detailed routing was started and stopped, and no full `signoff run` has been made yet.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 220 ps | 7.407 ns | WNS +0.025 ns, TNS 0 after placement and repair, ideal clocks | runs: *Placement runs*, run 6 |
| Hold, slow and fast | met | after the tree and repair +0.075 ns slow, +0.017 ns fast; after global route +0.044 ns slow, -0.092 ns fast | runs: *Clock tree and global route, first pass* |
| Setup after global route | 7.407 ns | WNS -0.840 ns, TNS -26.45 ns (route estimate, register-file address fan-out) | the same run |
| 16APSK throughput | at most 8.0 cycles a symbol | 8.000 (`FIGURE cycles_per_symbol`) | bench run `workload` |
| Latency, acceptance to LLR buffer write | at most 32 cycles | 25 (16APSK), 17 (8PSK), 14 (QPSK) | `make check-latency` |
| Tracker loop, decision to refreshed bank | at most 20 cycles | 18 at every block end | `make check-loop` |
| Cells | about 32,000 planned | 89,097 synthesized (about 84,000 without buffers and ties) | run 6, `1_synth_stat.txt` |
| Outline | 1.6:1, 53% utilization on the routed database | core 1452.96 x 2328.48 um (1.603:1), 49.3% at placement | run 6 |
| Register file region, operand registers within 200 um | by script | all u_rf cells in the fence, farthest operand register 63.8 um | `make check-floorplan`, run 6 |
| Pins | west: symbol, own, LLR, LSB first from the south; rest south | all 221 pins in place | `make check-floorplan`, run 6 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as set; not routed yet | `make check-floorplan` |
| Congestion | no overflow | global route after the tree: 0 overflow, Metal2 57% used, 0 antenna violations | runs: *Clock tree and global route, first pass* |
| Scan | eight chains, none mixing clocks | 7 x 1,003 `clk_core` and 93 `clk_cfg` flip-flops, every chain shifts bit for bit | `make check-scan`, run 6 |
| Static IR drop | 3% per rail | not measured | open |
| Sign-off | SIGNOFF PASS | `--only lock,design,bench,mutants` and `--early` give SIGNOFF PARTIAL with every run check passing | `make bench`, `make early` |

Closed in this milestone: specification and interface, bit-exact model and cases, the whole RTL, the top-level bench (12 runs, all passing), mutants (28 of 30 and 20 of 20 caught), RTL coverage (99.4% of lines, 98.9% of branches), the constraints for `func` and `shift`, and the flow through placement on the designed floorplan with setup met.

Open: setup after global route (-0.840 ns) and fast-corner hold (-0.092 ns), detailed routing, GDS and the full sign-off; utilization already 53% at global route, so the outline must grow before the RTL freeze; utilization and IR drop on the routed database; the cell count, which is 2.8 times the plan's estimate (runs: *Trial synthesis and the lane count*); two mutant survivors that no port can show (*Verification*, *Testbench runs*).

## Running it

The test command is `make ci` (also `.ci/run`). It runs the model's property checks, checks the committed cases against the model, the unit benches, `signoff run signoff/demod.toml --only lock,design,bench,mutants`, the own simulation checks of latency, tracker loop and four-state reset, then synthesis, floorplan and placement with the floorplan check, the scan shift simulation and `signoff run --early` on the placed database. It needs no network.

| Command | Does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the model |
| `make tables` | regenerates the ROMs `rtl/const_rom.sv` and `rtl/sine_rom.sv` |
| `make unit` | lint and unit benches of every RTL unit |
| `make bench` | the sign-off groups that need only the sources |
| `make check-loop check-latency check-reset4` | own simulation checks |
| `make synth floorplan place cts grt route` | ORFS synthesis, then the project's openroad stages; each saves a database in `build/demod/` |
| `make check-floorplan check-scan early` | floorplan and scan targets, scan shift simulation, and `signoff run --early`, on the placed database |

Tools: the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, Verilator, Icarus Verilog 13, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 PDK (`$PDK_ROOT`), Python 3 with its standard library. `build/` holds every result and is never committed.
