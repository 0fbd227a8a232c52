# Aare-AMSDU

Aare-AMSDU is the A-MSDU aggregation and de-aggregation engine of a tri-band Wi-Fi 7 access-point SoC. Transmit MSDUs from host DMA are stored in a 64 KB buffer of 16 SRAM banks, queued per station and packed into A-MSDUs with their packet numbers for the encryption engine. Decrypted A-MSDUs from the encryption engine are checked for replays and malformed lengths and split back into MSDUs for host DMA. The block is one flat ASAP7 macro on one clock at 941 ps (1.0625 GHz), with 23 SRAM macros and four 128-bit streams.

![Routed metal M3 to M7 of the first full pass, run 18 (commit 5f7e4b4); the detailed router was stopped after its first iteration](runs/route-18.png)

## RTL freeze

The RTL is frozen at commit `3ca516d`, with the outline of the specification (section Floorplan, RTL freeze): die 306.612 x 270.000 um, core inset 2.16 um on each side, 46.5% of the core used at the floorplan, aspect ratio 1.136. Since then an RTL change needs a reason from a report, a review or a failing test, given in its commit and in `runs/`. One change has followed, for the reason in record 18: the cell writers' request registers load whenever the port is free and a beat waits, so that the bank grant reaches their enables through one gate instead of six (commit `3d32f31`). Every bench run prints exactly what it printed before. Run 19 took it through synthesis, placement, the clock tree and global routing (record 19), but not through detailed routing, so the routed figures below are still those of run 18, on the frozen RTL.

## Targets and results

The figures below come from the runs named in the last column; `runs/runs.rst` lists every run with its commit. Run 19 (record 19) ended at global routing and changes none of them. Synthesis, floorplan and tree figures are from run 12 (commit `3ca516d`); global route, final and sign-off figures from run 18 (commit `5f7e4b4`, the frozen RTL), the first full pass to GDS with a full `signoff run`. Bench, coverage, mutant and gatesim figures are from that same full run. The design is **not signed off**: the run ended in SIGNOFF FAIL, and every failing check now has a row in `signoff/pending` with its figure. The same run repeated with those rows ends in SIGNOFF OPEN (22 passed; open: routing, drc, lvs, slack, clocks, electrical, goals), and its record check passes against `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 941 ps at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup -217.8 ps at global route, -160.1 ps after routing (895 endpoints), open | runs/18 |
| Hold | closed at SS and FF, 8 ps uncertainty | -72.4 ps at FF after routing (653 endpoints), open | runs/18 |
| Size | about 50,000 cells (estimate), 23 SRAM macros | 73,290 cells after synthesis (sign-off size check passes at 1.5 times the plan), 23 macros | runs/12 |
| Utilization | 46% at the start | 46.5% at the floorplan, 49.6% after routing | runs/12, runs/18 |
| Outline and aspect | 1:1 to 1.25:1 | die 306.612 x 270.000 um, 1.136 | runs/12 |
| Vt mix | SLVT at most 32% of cells | 5.1% of 97,902 cells after routing | runs/18 |
| Scan | 12 balanced chains | 12 chains of 1,437 to 1,438 flops; a pattern shifts through each on the final netlist | runs/18 |
| Routing | M1 to M7, reserved M7 tracks free | global route 0 overflow, 21.6% usage; detailed route stopped after iteration 0, 30,602 violations by sign-off's count; reserved M7 tracks clear in the routed layout | runs/18 |
| IR drop | within 3% | 2.49% (VSS), 2.13% (VDD) | runs/18 |
| Power | \- | 170.4 mW on the workload run at TT | runs/18 |
| Throughput, all four streams | at least 85% | 98.80% (rate_all_min_pct) | bench run workload |
| Throughput, each stream alone | 100% | 99.73% (rate_alone_min_pct), 83.51% on two-cell frames, open | bench run alone |
| Throughput, 60 and 96-byte frames on all four streams | at least 85% (frames of four beats or more) | 46.47% and 71.9% on sec_tx, open | bench run stress |
| Bank access latency | at most 5 cycles, equal for all 16 banks | 5 cycles on every bank and both read ports, RTL and synthesized buffer | runs/bank_latency.csv |
| Line and branch coverage | 90% | 99.8% lines, 99.5% branches | signoff coverage |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 20 of 20; the survivor is proved equivalent (`make mutant-proof`) | signoff mutants |

## Status

Closed: the full-size RTL of every unit with all 23 macros; the twelve-run bench, which passes on the RTL and on the synthesized and final netlists from random starts and from all ones (sign-off gatesim); coverage and mutants, which run in CI; the proof that the one surviving mutant is equivalent; the Murphi protocol models (`make model`); the clock tree of the plan (SRAM clock pins hung on the register tree after the tree is built, port registers balanced to the mean arrival, the SDC sourced again on the built tree); global routing with no overflow and the reserved M7 tracks blocked; a first full pass to GDS and the hand-off views. In the full sign-off run of run 18, lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, parasitics, corners, sdc, constrained, exceptions, power and ir pass. The project's own checks (four-state simulation, bank latency, mutant proof, scan shift, targets, layout and abstract) pass on that run (record 18). Since commit `508c3b6` the global route hook repairs setup after it splits long wires, which had cost up to 65 ps of setup before routing (record 19).

Open, with the reasons in `signoff/pending` and `runs/`:

- Detailed routing does not converge. Iteration 0 takes about an hour and leaves 62,217 violations, and iteration 1 ran six times slower, so the first pass stops the router after iteration 0 (flow settings, Detailed route). Routing, DRC and LVS fail on what it leaves (4,960 shorts). The router's time goes to placement clusters packed to over 90% (record 18).
- Run 19 (record 19) tried lower placement densities and cell padding against those clusters. None of them got through global routing: the row of link banks and the queue table, which stood against the south bank row, left horizontal wires only M6 over its 42 um, and global routing stopped converging there, even on run 18's placement settings with the new RTL. Since commit `508c3b6` the row stands 10.8 um above the south bank row, and global routing on run 18's placement settings then converged with no overflow (variant g). Its setup is -256.4 ps at global route (a cross-die path from the receive writer to bank 1's write data), hold -103.0 ps. With one site of padding at legalization as well (variant h), global routing also converged, with setup -205.9 ps and hold -68.5 ps and no 5 um bin over 90%. Setup is far from met, so no detailed route was started; the worst paths are the request crossbar into the bank slices and the synchronized reset into the read tree's data registers (record 19).
- Timing after routing (run 18): setup -160.1 ps and hold -72.4 ps. The worst paths start on a receive-checker clock branch that global routing sends round two bank SRAMs (150 ps late), and the request path from the packer to the transmit writer crosses the die in one cycle. A cycle-exact change of the writer's load enable followed the run (commit `3d32f31`); run 19 took it through the tree and global routing, where the receive checker's detour is gone in variant g, but its request path was not read out on its own. Clock port skew (69.0 ps against 47.05 ps), clock slew (144 ps against 60 ps) and 331 slew pins fail as well.
- The ECO stage (`flow/scripts/eco.tcl`) is written and passed on a small routed test block, closing setup by sizing and hold by buffers, with a clean incremental route. It has not run on this block and is off (`AARE_ECO = 0`) until the route converges, as is antenna repair after routing.
- The stream-alone rate is 0.27 points short of 100% and 16.5 points short on two-cell frames; 60 and 96-byte frames on all four streams reach 46.5% and 71.9% on sec_tx. The 128-byte step of the stress run passes at 91.6% on the bench's draw, but read 84.27% on another legal random draw.
- Only the buffer SRAM model returns a fixed pattern after a write; the station-table and link models still return the old word.
- The four-state simulation runs in Icarus on Verilog that Yosys elaborates from the RTL, because Icarus 13 rejects the variable indices into packed arrays of the buffer manager.
- Sign-off's DRC ran on 168 of the die's 837 windows (its default draw), so its count covers a fifth of the die.

## Use

`make ci` is the test command; `.ci/run` installs what it needs and calls it. It runs the bench, mutants and coverage through `signoff`, the flow through global placement, `signoff run --early` on the placed database and the project's floorplan check.

| Command | What it does |
|---|---|
| `make bench` | bench on the RTL (`signoff` groups lock, design, bench) |
| `make mutants`, `make coverage` | mutant and coverage checks of `signoff` |
| `make model` | Murphi protocol models with Rumur (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | ORFS stages; each reruns only when the content of its inputs changes |
| `make views` | GDS, LEF abstract, SS and FF Liberty (one corner a session), netlist, SPEF, SDC, pin order and bank latency table under `build/views` |
| `make signoff` | every stage to GDS, the views, the full `signoff run` and the project's checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make fourstate`, `make latency`, `make mutant-proof`, `make scan-shift`, `make targets`, `make check-layout` | the project's own checks |
| `make docs` | builds the documents and fails on any warning |

`build/` is not part of the repository; every result is rebuilt from the committed files.

The SDC sets no slew limit on clock paths, so the project has no clock slew script of its own. Sign-off's clocks check measures clock slew at every register clock pin against its own 60 ps limit, and fails it on run 18 (`signoff/pending`).

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3. `make mutant-proof` also needs SymbiYosys with Yices. `make model` also needs Rumur (Debian package `rumur`).

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, the RTL freeze and the protocol model results.
- `doc/interface.rst`: ports, stream rules, registers, and the outcome wherever requests meet on one resource.
- `doc/design_review.rst`: the review cases and what covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/runs.rst`: the run table and the record of each run.
