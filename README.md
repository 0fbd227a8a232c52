# Aare-AMSDU

Aare-AMSDU is the A-MSDU aggregation and de-aggregation engine of a tri-band Wi-Fi 7 access-point SoC. Transmit MSDUs from host DMA are stored in a 64 KB buffer of 16 SRAM banks, queued per station and packed into A-MSDUs with their packet numbers for the encryption engine. Decrypted A-MSDUs from the encryption engine are checked for replays and malformed lengths and split back into MSDUs for host DMA. The block is one flat ASAP7 macro on one clock at 941 ps (1.0625 GHz), with 23 SRAM macros and four 128-bit streams.

![Routed layout of run 20 (commit a7ed6ee), from the flow's final report (make picture); the white crosses are the detailed router's violation markers after its first iteration](runs/route-20.png)

## RTL freeze

The RTL is frozen at commit `3ca516d`, with the outline of the specification (section Floorplan, RTL freeze): die 306.612 x 270.000 um, core inset 2.16 um on each side, 46.5% of the core used at the floorplan, aspect ratio 1.136. Since then an RTL change needs a reason from a report, a review or a failing test, given in its commit and in `runs/`. One change has followed, for the reason in record 18: the cell writers' request registers load whenever the port is free and a beat waits, so that the bank grant reaches their enables through one gate instead of six (commit `3d32f31`). Every bench run prints exactly what it printed before. Run 20 took it through the whole flow to GDS and a full sign-off run (record 20).

## Targets and results

The figures below come from the runs named in the last column; `runs/runs.rst` lists every run with its commit. Run 20 is `make signoff SIGNOFF_FLAGS=--record` in a clean clone of commit `a7ed6ee`, on the RTL with the one change after the freeze: synthesis, floorplan, placement, tree, global and detailed routing, GDS, the hand-off views, the full `signoff run` and the project's own checks. Coverage, mutant and gatesim figures are from that run too. The throughput figures come from the bench of commit `51e148c`, which takes each rate as the lowest over fixed draws (specification, section Verification), and `runs/signoff.csv` holds them in place of run 20's bench figures. The design is **not signed off**: the run ended in SIGNOFF OPEN (21 passed; open: routing, drc, lvs, slack, clocks, electrical, goals), because every failing group had a row in `signoff/pending`. Those rows still gave run 18's figures then; they now give run 20's. The same sign-off run repeated on run 20's build with the renewed rows also ends in SIGNOFF OPEN (22 passed; open: routing, drc, lvs, slack, clocks, electrical, goals), and its record check passed against run 20's recorded figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 941 ps at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup -18.8 ps at global route (33 endpoints), -43.8 ps after routing (86 endpoints), open | runs/20 |
| Hold | closed at SS and FF, 8 ps uncertainty | -8.7 ps at FF after routing (87 endpoints), -1.7 ps at TT, open | runs/20 |
| Size | about 50,000 cells (estimate), 23 SRAM macros | 73,181 cells after synthesis (sign-off size check passes at 1.5 times the plan), 23 macros | runs/20 |
| Utilization | 46% at the start | 46.5% at the floorplan, 49.2% after routing | runs/20 |
| Outline and aspect | 1:1 to 1.25:1 | die 306.612 x 270.000 um, 1.136 | runs/20 |
| Vt mix | SLVT at most 32% of cells | 5.7% of 94,328 cells after routing | runs/20 |
| Scan | 12 balanced chains | 12 chains of 1,437 to 1,438 flops; a pattern shifts through each on the final netlist | runs/20 |
| Routing | M1 to M7, reserved M7 tracks free | global route 0 overflow, 22.0% usage; detailed route stopped after iteration 0, 30,980 violations by sign-off's count; reserved M7 tracks clear in the routed layout | runs/20 |
| IR drop | within 3% | 1.58% (VSS), 1.55% (VDD) at TT on the specification's macro powers and the workload; sign-off reads 2.20% and 1.93% with the Liberty's macro power added | runs/21-ir-drop (run 20) |
| Power | \- | 170.0 mW on the workload run at TT (sign-off, macros at their Liberty and the specification's values together); 100.8 mW with the specification's macro powers alone | runs/20, runs/21-ir-drop |
| Throughput, all four streams | at least 85% | 98.78% (rate_all_min_pct), lowest of draws 1 to 4 | bench run workload |
| Throughput, each stream alone | 100% | 99.83% (rate_alone_min_pct), open; 100% on two-cell frames; lowest of draws 1 to 4 | bench run alone (records 21) |
| Throughput, 60, 96 and 128-byte frames on all four streams | at least 85% (frames of four beats or more) | 85.13%, 78.30% and 88.87% on sec_tx, lowest of draws 1 to 32; 96-byte open | bench run stress (records 21) |
| Bank access latency | at most 5 cycles, equal for all 16 banks | 5 cycles on every bank and both read ports, final netlist and RTL | runs/bank_latency.csv (run 20) |
| Line and branch coverage | 90% | 99.8% lines, 99.5% branches | signoff coverage |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 20 of 20; the survivor is proved equivalent (`make mutant-proof`) | signoff mutants |

## Status

Closed: the full-size RTL of every unit with all 23 macros; the twelve-run bench, which passes on the RTL and on the synthesized and final netlists from random starts and from all ones (sign-off gatesim); coverage and mutants, which run in CI; the proof that the one surviving mutant is equivalent; the Murphi protocol models (`make model`); the clock tree of the plan (SRAM clock pins hung on the register tree after the tree is built, port registers balanced to the mean arrival, the SDC sourced again on the built tree); global routing with no overflow and the reserved M7 tracks blocked; the full pass to GDS, the hand-off views and the full sign-off run on the current RTL (run 20). In that run, lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, parasitics, corners, sdc, constrained, exceptions, power and ir pass, and so do the project's own checks (four-state simulation, bank latency, mutant proof, scan shift, targets, layout and abstract). Port-register skew passes since run 20 (42.8 ps against 47.05 ps).

Timing at global route is nearly met since run 20 (-18.8 ps, all 33 failing endpoints in the splitter's host-side registers). Placement estimates do not see the SRAMs, and the global route stage now repairs setup on global-route parasitics after routing, routing again only the nets that it changed; long wires are split at 100 um instead of 50 um (record 20).

Open, with the reasons in `signoff/pending` and `runs/`:

- Detailed routing does not converge within a session. Iteration 0 took 100 minutes on 14 threads and left 62,421 violations (run 20), nearly as in run 18, so the flow still stops the router after iteration 0 (flow settings, Detailed route). Routing, DRC and LVS fail on what it leaves (4,957 shorts). Routed windows of 30 um fall to about a sixth of their violations after iteration 1, so the route converges, but each iteration over the die takes well over an hour (record 20).
- Timing after routing (run 20): setup -43.8 ps (86 endpoints, worst from the packer's fill count to its emit-beat registers), hold -8.7 ps at FF (87 endpoints), 295 slew pins at SS, and clock slew 64.9 ps against 60 ps on 11 register clock pins. The ECO stage (`flow/scripts/eco.tcl`) is written and passed on a small routed test block, closing setup by sizing and hold by buffers, with a clean incremental route. It has not run on this block and is off (`AARE_ECO = 0`) until the route converges, as is antenna repair after routing.
- Two flow changes followed run 20's sign-off figures and have been through global routing only: the slew repair before the setup repair after global routing, which left no slew violation at global route (trial c2), and the clock rule's double spacing on M4 to M7 only, which in a routed window cut the violations after iteration 1 from 187 to 139 (trial d2, record 20).
- The stream-alone rate is 0.17 points short of 100% (lowest of four draws, host_rx); sec_tx alone reaches 100% with the packer's ring window, and two-cell frames alone reach 100% since the cell writer writes a frame's first link entry at the cell change (record 21). At their lowest of 32 draws, 60, 96 and 128-byte frames on all four streams reach 85.13%, 78.30% and 88.87% on sec_tx, since the walker opens the next station while it walks the current one (record 21). The 96-byte step stays open: the descriptor FIFO to the packer is full in most cycles, and sec_tx idles while descriptors wait.
- All three SRAM models give a fixed pattern after a write since commit `2a3a2ff` (only the buffer model did before). The bench, the four-state simulation, mutants (29 of 30, 20 of 20) and coverage (99.8% lines, 99.5% branches) pass with them, the last two in the CI rehearsal of commit `6637484`; gatesim has not run on them.
- The four-state simulation runs in Icarus on Verilog that Yosys elaborates from the RTL, because Icarus 13 rejects the variable indices into packed arrays of the buffer manager.
- Sign-off's DRC ran on 168 of the die's 837 windows (its default draw), so its count covers a fifth of the die.
- The timing models read better than the block at its ports, by up to 34.6 ps at SS and 21.4 ps at FF, because `write_timing_model` leaves out the OCV derates (`make budgets`, record 21-handoff-views).

## Use

`make ci` is the test command; `.ci/run` installs what it needs and calls it. Its last rehearsal, in a clean clone of commit `6637484` with an empty HOME, passed in 22.5 minutes (record 20). It runs the bench, mutants and coverage through `signoff`, the flow through global placement, `signoff run --early` on the placed database and the project's floorplan check.

| Command | What it does |
|---|---|
| `make bench` | bench on the RTL (`signoff` groups lock, design, bench) |
| `make mutants`, `make coverage` | mutant and coverage checks of `signoff` |
| `make model` | Murphi protocol models with Rumur (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | ORFS stages; each reruns only when the content of its inputs changes |
| `make views` | GDS, LEF abstract, SS and FF Liberty (one corner a session), netlist, SPEF, SDC of both modes, pin order and bank latency table under `build/views`, with the abstract and GDS checks |
| `make budgets` | the port budgets timed on each timing model against the block's own timing |
| `make ir` | static IR drop under a stated corner, activity and macro power (`IR_CORNER`, `IR_ACTIVITY`, `IR_MACROS`) |
| `make signoff` | every stage to GDS, the views, the full `signoff run` and the project's checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make fourstate`, `make latency`, `make mutant-proof`, `make scan-shift`, `make targets`, `make check-layout` | the project's own checks; `make latency RUN=N` names the run in the table |
| `make picture` | the routed layout picture, scaled from the flow's final report to `build/route.png` |
| `make docs` | builds the documents and fails on any warning |

`build/` is not part of the repository; every result is rebuilt from the committed files.

The SDC sets no slew limit on clock paths, so the project has no clock slew script of its own. Sign-off's clocks check measures clock slew at every register clock pin against its own 60 ps limit, and fails it on run 18 (`signoff/pending`).

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3. `make mutant-proof` also needs SymbiYosys with Yices and Z3. `make model` also needs Rumur (Debian package `rumur`). `make picture` needs ImageMagick's `convert`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, the RTL freeze and the protocol model results.
- `doc/interface.rst`: ports, stream rules, registers, and the outcome wherever requests meet on one resource.
- `doc/design_review.rst`: the review cases and what covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/runs.rst`: the run table and the record of each run.
