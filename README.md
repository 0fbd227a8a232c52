# Aare-AMSDU

Aare-AMSDU is the A-MSDU aggregation and de-aggregation engine of a tri-band Wi-Fi 7 access-point SoC. Transmit MSDUs from host DMA are stored in a 64 KB buffer of 16 SRAM banks, queued per station and packed into A-MSDUs with their packet numbers for the encryption engine. Decrypted A-MSDUs from the encryption engine are checked for replays and malformed lengths and split back into MSDUs for host DMA. The block is one flat ASAP7 macro on one clock at 941 ps (1.0625 GHz), with 23 SRAM macros and four 128-bit streams.

![Routed layout of run 20 (commit a7ed6ee), from the flow's final report (make picture); the white crosses are the detailed router's violation markers after its first iteration. Run 24's routed database had not been through the final stage at this landing, so it has no picture yet](runs/route-20.png)

## RTL freeze

The RTL is frozen at commit `3ca516d`, with the outline of the specification (section Floorplan, RTL freeze): die 306.612 x 270.000 um, core inset 2.16 um on each side, 46.5% of the core used at the floorplan, aspect ratio 1.136. Since then an RTL change needs a reason from a report, a review or a failing test, given in its commit and in `runs/`. Eleven changes have followed: the cell writers' request enables (commit `3d32f31`, record 18); in run 21 the first link entry of a two-cell frame, the pending-update compare of the merge queue, the walker's open-ahead slot, the packer's ring window and the splitter's port-register enables (records 21-rtl-rates and 21-rtl-timing); and for the rates, after run 22's build, the receive writer's precedence over the splitter at a bank, the splitter's 12-beat read queue, the packer's head read across A-MSDUs and its 8-cell free queue (record 22-rtl-rates); and for review row V1, the bound on that precedence (record 23-rtl-arbiter). The reasons are listed in the specification. The two changes of the queue protocol were modelled in Murphi first, and all three changes of the aggregator's order were reviewed from the requirements and the changed specification (`doc/design_review.rst`, rows T1, T2 and U1 to U3; the packer's ring added no row). The four rate changes of record 22-rtl-rates were reviewed the same way and added row V1, which the bound of record 23-rtl-arbiter closes.

## Targets and results

The figures below come from the runs named in the last column; `runs/runs.rst` lists every run with its commit. Run 20 is the last full pass: `make signoff SIGNOFF_FLAGS=--record` in a clean clone of commit `a7ed6ee`, synthesis to GDS, the hand-off views, the full `signoff run` and the project's own checks. It ended in SIGNOFF OPEN (21 passed; open: routing, drc, lvs, slack, clocks, electrical, goals), so the design is **not signed off**. Run 22 (commit `a3d586c`, record 22-route) rebuilt run 21's first pass from an empty build folder through global routing, with the same figures to the last digit, and run 24 (record 24-route) took its global-route database through the first detailed route to finish, which ended with one violation by the router's count; the ECO, final stage and sign-off have not yet run on it. The RTL of runs 22 and 24 is that of run 21. The four rate changes of record 22-rtl-rates went through global route in the base build of record 23-cts-sram-skew (commit `f5935f6`), and the bounded arbiter of record 23-rtl-arbiter in run 25 (commit `39ed4a8`, record 25-grt-link-mux). The throughput, coverage and mutant figures come from `signoff run --only lock,design,bench,mutants,coverage` on commit `5fe4ceb` and the mutant figure from `--only lock,design,bench,mutants` on commit `ee37e7d` (record 22-rtl-rates; `runs/signoff.csv` still holds run 20's bench figures), and the bench takes each rate as the lowest over fixed draws (specification, section Verification). `make function` on commit `fc9b37c` (bounded arbiter and style pass) gave the same rate, coverage and mutant figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 941 ps at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | at global route: -168.1 ps (382 endpoints) in run 25 (commit 39ed4a8), -36.0 ps (120 endpoints) on the rate RTL of commit f5935f6 and -31.9 ps (125 endpoints) with its link banks on one tap (run 23), -56.7 ps (278 endpoints) in run 22; run 20 after routing: -43.8 ps (86 endpoints); open | runs/25-grt-link-mux, runs/23-cts-sram-skew, runs/22-route, runs/20 |
| Hold | closed at SS and FF, 8 ps uncertainty | at global route: -45.7 ps (379 endpoints) in run 25, -19.6 ps in run 23, -41.6 ps (108 endpoints) in run 22; run 20 after routing: -8.7 ps at FF (87 endpoints); open | runs/25-grt-link-mux, runs/23-cts-sram-skew, runs/22-route, runs/20 |
| Size | about 50,000 cells (estimate), 23 SRAM macros | 76,642 cells after synthesis in run 21 (73,181 in run 20, where sign-off's size check passed), 23 macros | runs/21, runs/20 |
| Utilization | 46% at the start | 47.1% at the floorplan (run 22); 49.2% after routing (run 20) | runs/22-route, runs/20 |
| Outline and aspect | 1:1 to 1.25:1 | die 306.612 x 270.000 um, 1.136 | runs/20 |
| Vt mix | SLVT at most 32% of cells | 5.7% of 94,328 cells after routing | runs/20 |
| Scan | 12 balanced chains | 12 chains of 1,485 to 1,486 flops in run 22's placement; in run 20 a pattern shifted through each on the final netlist | runs/22-route, runs/20 |
| Routing | M1 to M7, reserved M7 tracks free | run 24 (commit a3d586c): detailed route finished after 60 iterations in 5 h 14 min on 14 threads from run 22's global route (0 overflow), 36,404 violations after iteration 0, 2,262 after iteration 2, 92 after iteration 3 and 1 (M4 spacing at the receive station table) from iteration 6 on, by the router's count; run 20: detailed route stopped after iteration 0, 30,980 violations by sign-off's count, reserved M7 tracks clear | runs/24-route, runs/20 |
| IR drop | within 3% | 1.58% (VSS), 1.55% (VDD) at TT on the specification's macro powers and the workload; sign-off reads 2.20% and 1.93% with the Liberty's macro power added | runs/21-ir-drop (run 20) |
| Power | \- | 170.0 mW on the workload run at TT (sign-off, macros at their Liberty and the specification's values together); 100.8 mW with the specification's macro powers alone | runs/20, runs/21-ir-drop |
| Throughput, all four streams | at least 85% | 99.11% (rate_all_min_pct), lowest of draws 1 to 4 | bench run workload (commit 5fe4ceb) |
| Throughput, each stream alone | 100% | 99.96% (rate_alone_min_pct, host_tx), open; host_tx 100% on two-cell frames; sec_rx 100% on 65 to 80-byte MPDUs; lowest of draws 1 to 4 | bench run alone (commit 5fe4ceb, record 22-rtl-rates) |
| Throughput, 60, 96 and 128-byte frames on all four streams | at least 85% (frames of four beats or more) | 89.88%, 80.95% and 90.29%, lowest stream of draws 1 to 32 (96-byte: host_rx); 96-byte open | bench run stress (commit 5fe4ceb, record 22-rtl-rates) |
| Bank access latency | at most 5 cycles, equal for all 16 banks | 5 cycles on every bank and both read ports, final netlist and RTL | runs/bank_latency.csv (run 20) |
| Line and branch coverage | 90% | 100% lines, 99.75% branches | signoff coverage (commit 5fe4ceb) |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 20 of 20 in control; the survivor, the walker's `close_valid` reset value, is proved equivalent (`make mutant-proof`) | signoff mutants (commit ee37e7d) |

## Status

Closed: the full-size RTL of every unit with all 23 macros; the bench of twelve runs over fixed draws, which passes on the RTL (and in run 20 on the synthesized and final netlists, sign-off gatesim); coverage and mutants, which run in CI; the Murphi protocol models (`make model`), each with must-fail variants for the rules the RTL relies on; the full pass to GDS, the hand-off views and the full sign-off run of run 20, in which lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, parasitics, corners, sdc, constrained, exceptions, power and ir pass, with the project's own checks. Two-cell frames alone, sec_tx alone, sec_rx alone on 65 to 80-byte MPDUs, and 60 and 128-byte frames on all four streams meet their rates (commit 5fe4ceb). The static IR drop on the specification's own assumptions is 1.55% (VDD) and 1.58% (VSS) (record 21-ir-drop). The timing models of run 20, written again as a late and an early model per corner with the block's derates, read every port edge as the block does at SS and FF to within 0.01 ps (`make budgets`, record 22-views-derates).

Run 21 (records 21-floorplan-density and 21-cts-common-trunk) changed the floorplan and the clock tree from run 20's evidence, and run 22 (record 22-route) took it to the detailed router:

- The pin channels are 18, 26, 26 and 18 um wide, and the placement density is 0.45 with one site of padding in global placement. Each macro keeps 1 um of halo on its pin edge and 2 um on its back edge. A 2 um halo on the pin edge (commit `b0a4c36`) read setup -116.7 ps at global route against -56.7 ps, so commit `a3d586c` went back to 1 um. The densest 10 um bin of cells after global routing fell from 77% to 57% against run 20 (`runs/congestion-21.png`, `runs/density-21.png`).
- The clock tree is one tree: clock gates and SRAMs hang on it by tap buffers at the level that balances them, with no delay buffers at the root. A trial that gave the buffer manager and its link banks a subtree of their own doubled the reconvergence credit of the link bank paths but ended the tree stage at -27.7 ps against -17.8 ps, and was not adopted (record 22-route).
- Run 24's detailed route, started from run 22's global-route database, repeated run 22's first three iterations exactly (36,404, 3,915 and 2,262 violations, against run 20's 62,421 after iteration 0) and went on to 92 after iteration 3 and one from iteration 6 on. It ended at the router's iteration limit after 5 hours 14 minutes with 37.4 GiB of peak memory, so the router converges on this floorplan (record 24-route).

Open, with the reasons in `signoff/pending` and `runs/`:

- Run 24's routed database (commit `a3d586c`) has one M4 spacing violation by the router's count. The ECO stage's own extraction reads setup -55.4 ps (249 endpoints) and hold -38.4 ps (72 endpoints) on it before repair, within a few ps of global route; the ECO's incremental route, the final stage and sign-off had not finished at this landing. Its RTL predates the rate changes and the bounded arbiter. Synthesis to global route take 75 minutes and the route over 5 hours, so a `make signoff` from a clean checkout does not fit in one session as the aim asks. DRC, LVS, slack, clocks and electrical stand in `signoff/pending` with run 20's figures. Antenna repair after routing stays off in the committed settings, and so does the ECO switch.
- Timing at global route. On the rate RTL (commit `f5935f6`) setup reads -36.0 ps (TNS -1,316 ps, 120 endpoints) and hold -21.4 ps, and -31.9 ps (TNS -743 ps) and -19.6 ps with the four link banks on one shared tap buffer, which is now in the tree script (record 23-cts-sram-skew). That record's report session on run 22's database found the link banks clocked 5 to 11 ps before the registers that capture their failing paths, not late as this README said before; their misses come from 240 ps of clock-to-output and about 600 ps of logic and wire behind it. The transmit writer's beat count reaches the bank write data over a long wire behind a BUFx2.
- Run 25 (commit `39ed4a8`, bounded arbiter) reads -168.1 ps (TNS -16,369 ps, 382 endpoints) and hold -45.7 ps at global route. Its worst path carries link bank 0's read data over 68 um of unbuffered wire to a link read select that the placer put near bank 3, because the four link banks stand over 102 um of the link row (record 25-grt-link-mux). Link banks side by side, or a buffer at each bank's read data pins, were not tried. Run 26, the tree of record 23-cts-sram-skew on run 25's placement, had not finished at this landing.
- Review row V1 is closed by a bound on the receive writer's precedence (commit `6301060`, record 23-rtl-arbiter), proved on the arbiter alone by `make arbiter-proof`. No bench run checks a bank wait or tells the bounded arbiter from the one before. The change went through global route in run 25.
- 96-byte frames on all four streams reach 80.95% on host_rx (lowest of 32 draws), and the stream-alone rate 99.96% (host_tx). On 98-byte MPDUs host_rx can reach only 87.5% of the sec_rx rate, so the receive path needs work as well as the packer's link reads.
- The alone run's bank-walk check, which catches the mutant of the receive writer's allocation rotation, rests on the start offsets at which the two writers meet on a bank; a change to the arbiter or to the cells held ahead can move them, and the check then fails (specification, section Bank walk of the writers).
- The tap wires of the tree are not capped in length; the clock pins of the bank output gates see up to 162 ps of slew at SS. Sign-off's clock check reads register clock pins only.
- The close's merge compare (review row T2) has no bench test that fails without it; the protocol model covers it.
- Gatesim has not run on the current RTL since run 20; the bench now simulates about four times as many cycles, so the gatesim step of `make signoff` will take longer.
- The four-state simulation runs in Icarus on Verilog that Yosys elaborates from the RTL, because Icarus 13 rejects the variable indices into packed arrays of the buffer manager.
- Sign-off's DRC ran on 168 of the die's 837 windows (its default draw), so its count covers a fifth of the die.

## Use

`make ci` is the test command; `.ci/run` installs what it needs and calls it. Its last rehearsal, in a clean clone of commit `3f1341d` with an empty HOME, passed in 35.0 minutes, well over the 20-minute aim: the function groups took about 7 minutes and synthesis, floorplan and placement about 25 on 8 threads, with 18,389 scan flops against 17,823 before the rate changes. It runs the bench, mutants and coverage through `signoff`, the flow through global placement, `signoff run --early` on the placed database and the project's floorplan check.

| Command | What it does |
|---|---|
| `make bench` | bench on the RTL (`signoff` groups lock, design, bench) |
| `make mutants`, `make coverage` | mutant and coverage checks of `signoff` |
| `make model` | Murphi protocol models with Rumur (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | ORFS stages; each reruns only when the content of its inputs changes |
| `make views` | GDS, LEF abstract, late and early Liberty at SS and FF with the block's derates (one corner a session), netlist, SPEF, SDC of both modes, pin order and bank latency table under `build/views`, with the abstract and GDS checks |
| `make budgets` | the port budgets timed on each corner's pair of timing models against the block's own timing, on every port edge |
| `make ir` | static IR drop under a stated corner, activity and macro power (`IR_CORNER`, `IR_ACTIVITY`, `IR_MACROS`) |
| `make signoff` | every stage to GDS, the views, the full `signoff run` and the project's checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make fourstate`, `make latency`, `make mutant-proof`, `make arbiter-proof`, `make scan-shift`, `make targets`, `make check-layout` | the project's own checks; `make latency RUN=N` names the run in the table |
| `make maps` | congestion and cell density maps of the global-route database, with the fullest 10 um bins, under `build/maps` (the pictures in `runs/` are these, scaled with ImageMagick) |
| `make picture` | the routed layout picture, scaled from the flow's final report to `build/route.png` |
| `make docs` | builds the documents and fails on any warning |

`build/` is not part of the repository; every result is rebuilt from the committed files.

The SDC sets no slew limit on clock paths, so the project has no clock slew script of its own. Sign-off's clocks check measures clock slew at every register clock pin against its own 60 ps limit, and failed it on 11 pins in run 20 (`signoff/pending`).

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3. `make mutant-proof` and `make arbiter-proof` also need SymbiYosys with Yices, Z3 and ABC. `make model` also needs Rumur (Debian package `rumur`). `make picture` needs ImageMagick's `convert`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, the RTL freeze and the protocol model results.
- `doc/interface.rst`: ports, stream rules, registers, and the outcome wherever requests meet on one resource.
- `doc/design_review.rst`: the review cases and what covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/runs.rst`: the run table and the record of each run.
