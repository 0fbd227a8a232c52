# Aare-AMSDU

Aare-AMSDU is the A-MSDU aggregation and de-aggregation engine of a tri-band Wi-Fi 7 access-point SoC. Transmit MSDUs from host DMA are stored in a 64 KB buffer of 16 SRAM banks, queued per station and packed into A-MSDUs with their packet numbers for the encryption engine. Decrypted A-MSDUs from the encryption engine are checked for replays and malformed lengths and split back into MSDUs for host DMA. The block is one flat ASAP7 macro on one clock at 941 ps (1.0625 GHz), with 23 SRAM macros and four 128-bit streams.

![Routed layout of run 29 (commit e28c0dd) after the ECO stage, from the flow's final report (make picture); neither the detailed route nor the ECO's route left a violation by the router's count](runs/route-29.png)

## RTL freeze

The RTL is frozen at commit `3ca516d`, with the outline of the specification (section Floorplan, RTL freeze): die 306.612 x 270.000 um, core inset 2.16 um on each side, 46.5% of the core used at the floorplan, aspect ratio 1.136. Since then an RTL change needs a reason from a report, a review or a failing test, given in its commit and in `runs/`. Fourteen changes have followed: the cell writers' request enables (commit `3d32f31`, record 18); in run 21 the first link entry of a two-cell frame, the pending-update compare of the merge queue, the walker's open-ahead slot, the packer's ring window and the splitter's port-register enables (records 21-rtl-rates and 21-rtl-timing); and for the rates, after run 22's build, the receive writer's precedence over the splitter at a bank, the splitter's 12-beat read queue, the packer's head read across A-MSDUs and its 8-cell free queue (record 22-rtl-rates); for review row V1, the bound on that precedence (record 23-rtl-arbiter); and for the stream-alone rate, the transmit writer's final queue of two frames, its precedence over the packer at a bank and the free order of the packer and splitter, which waits only for a queued link read of the same cell (commit `4ca6aa3`, record 27-rtl-rates). The reasons are listed in the specification. The three changes of the queue protocol were modelled in Murphi first, and all three changes of the aggregator's order were reviewed from the requirements and the changed specification (`doc/design_review.rst`, rows T1, T2 and U1 to U3; the packer's ring added no row). The four rate changes of record 22-rtl-rates were reviewed the same way and added row V1, which the bound of record 23-rtl-arbiter closes, and the three changes of record 27-rtl-rates added rows W1 to W9. Row W5 (no bench run at the block's ports reaches either wait of the new free order) is covered by two unit benches (`make units`).

## Targets and results

The figures below come from the runs named in the last column; `runs/runs.rst` lists every run with its commit. Run 20 is the last full pass: `make signoff SIGNOFF_FLAGS=--record` in a clean clone of commit `a7ed6ee`, synthesis to GDS, the hand-off views, the full `signoff run` and the project's own checks. It ended in SIGNOFF OPEN (21 passed; open: routing, drc, lvs, slack, clocks, electrical, goals), so the design is **not signed off**. Run 29 (commit `e28c0dd`, record 29-clean-build) rebuilt every stage from an empty build folder with `make signoff RUN=29`: a routed database after 4 hours 20 minutes (global route and every router iteration as in run 28), the ECO stage in 47 minutes, whose held route ended clean, and the final layout after 5 hours 19 minutes. The run was stopped in the hand-off views, and sign-off's slack, clocks, electrical, LVS and routing checks read the final layout: LVS, the slew limits and every clock item pass (the register clock pin of run 28 moved off its trunk net), setup passes (+4.0 ps at SS), hold misses by 0.2 ps at FF on one endpoint, and the routing check finds 132 spacing markers (corner spacing on M2 to M5, end-of-line keep-out on M4) where the router counted none, so that run ended in SIGNOFF FAIL for routing and clocks (the clocks row of `signoff/pending` had nothing left under it and is removed). Run 30 (commits `fb9e585` and `f49ee8b`, record 30-eco-check) traced run 29's routing markers and its hold miss and ran the ECO stage again with a check round on run 29's routed database; its check round's route ended with 4 metal spacing violations, so the stage stopped and no layout came of it. Run 28 (commit `4426374`, records 28-grt and 28-eco-hold) takes the rate RTL of record 27-rtl-rates, 12 um link pin channels and the station tables 2.16 um apart from global route through a detailed route of 8 iterations and 2 hours 44 minutes on 14 threads, which left no violation by the router's count. Its ECO stage first crashed in the router's write-back; with the clock rule given a layer rule on every routing layer (commit `3589dee`) it routed its changes with the untouched nets held in 25 minutes and wrote them back, and sign-off's slack check then read setup -1.1 ps at SS (1 endpoint) and hold -1.5 ps at FF (13 endpoints) on that layout, with LVS and the slew limits passing (record 28-eco-hold). Sign-off's layout, timing and clock groups (not the function, power, IR and constraint groups) read run 28's final layout without the ECO: routing, DRC (168 of 837 windows), LVS, the slew limits, size, structure, placement, macros, grid, parasitics and corners pass, setup reads -7.0 ps at SS and hold -6.4 ps at FF, and one register clock pin exceeds the clock slew limit at TT. Run 27 (commit `d2b9cd8`) was the first route of the link banks side by side, and run 24 (commit `a3d586c`) the first route to finish. The throughput, coverage and mutant figures come from `signoff run --only lock,design,bench,mutants,coverage` on commit `ff80c83`, with the RTL of record 27-rtl-rates (`runs/signoff.csv` still holds run 20's bench figures), and the bench takes each rate as the lowest over fixed draws (specification, section Verification).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 941 ps at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | run 29 (commit e28c0dd), after the ECO stage: sign-off reads +4.0 ps at SS in the functional mode, and setup passes in the shift mode too; the flow's final report reads +3.96 ps; run 28 (commit 4426374, rate RTL): -15.6 ps (TNS -263 ps, 51 endpoints) at global route; after routing, without the ECO, sign-off reads -7.0 ps (3 endpoints, -14.4 ps in all), and after the ECO stage at commit 3589dee -1.1 ps (1 endpoint); run 27 (commit d2b9cd8): -38.0 ps after routing; met in run 29 | runs/29-clean-build, runs/28-grt, runs/28-eco-hold, runs/27-route |
| Hold | closed at SS and FF, 8 ps uncertainty | run 29 (commit e28c0dd), after the ECO stage: sign-off reads -0.2 ps at FF in both modes on one endpoint (bank 12's write-data register to its SRAM's wd_in[28]), every port path passing; run 28 (commit 4426374): -4.0 ps (23 endpoints) at global route; after routing, without the ECO, sign-off reads -6.4 ps at FF (46 endpoints) and -2.3 ps at TT (5 endpoints), and after the ECO stage at commit 3589dee -1.5 ps at FF (13 endpoints, from input ports) with TT passing; run 27 (commit d2b9cd8): -8.5 ps at FF after routing; open | runs/29-clean-build, runs/28-grt, runs/28-eco-hold, runs/27-route |
| Size | about 50,000 cells (estimate), 23 SRAM macros | 81,065 cells after synthesis in run 28 (80,308 in run 27; 73,181 in run 20, where sign-off's size check passed), 23 macros | runs/28-grt, runs/20 |
| Utilization | 46% at the start | 47.7% at the floorplan (run 27); 49.2% after routing (run 20) | runs/27-grt-link-cluster, runs/20 |
| Outline and aspect | 1:1 to 1.25:1 | die 306.612 x 270.000 um, 1.136 | runs/20 |
| Vt mix | SLVT at most 32% of cells | 5.7% of 94,328 cells after routing | runs/20 |
| Scan | 12 balanced chains | 12 chains of 1,533 to 1,534 flops in run 27's placement (floorplan check); in run 20 a pattern shifted through each on the final netlist | runs/27-grt-link-cluster, runs/20 |
| Routing | M1 to M7, reserved M7 tracks free | run 29 (commit e28c0dd): from an empty build folder, 8 iterations in 3 h 23 min on 14 threads with run 28's counts, and the ECO's held route in 40 min (927, 527, 513, 7, 0); on the final layout after the ECO sign-off's routing check finds 132 spacing markers and LVS passes; run 28 (commit 4426374): detailed route of 8 iterations in 2 h 44 min on 14 threads from run 28's global route, 34,306 violations after iteration 0, 1,838 after iteration 2 and none after iteration 7, by the router's count; on the final layout without the ECO sign-off's routing check, DRC (168 of 837 windows) and LVS pass; run 27 (commit d2b9cd8): 15 iterations in 3 h 8 min, one violation left where the two station tables met; open | runs/29-clean-build, runs/28-grt, runs/27-route |
| IR drop | within 3% | 1.58% (VSS), 1.55% (VDD) at TT on the specification's macro powers and the workload; sign-off reads 2.20% and 1.93% with the Liberty's macro power added | runs/21-ir-drop (run 20) |
| Power | \- | 170.0 mW on the workload run at TT (sign-off, macros at their Liberty and the specification's values together); 100.8 mW with the specification's macro powers alone | runs/20, runs/21-ir-drop |
| Throughput, all four streams | at least 85% | 99.22% (rate_all_min_pct), lowest of draws 1 to 4 | bench run workload (commit ff80c83) |
| Throughput, each stream alone | 100% | 100.00% (rate_alone_min_pct) in draws 1 to 4 of the run alone and in all 32 draws of record 27-rtl-rates; host_tx 100% on two-cell frames; sec_rx 100% on 65 to 80-byte MPDUs | bench run alone (commit ff80c83, record 27-rtl-rates) |
| Throughput, 60, 96 and 128-byte frames on all four streams | at least 85% (frames of four beats or more) | 89.90%, 81.33% and 96.93%, lowest stream of draws 1 to 32 (96-byte: host_rx, which can reach at most 87.5% of the sec_rx rate on 98-byte MPDUs); 96-byte open | bench run stress (commit ff80c83, record 27-rtl-rates) |
| Bank access latency | at most 5 cycles, equal for all 16 banks | 5 cycles on every bank and both read ports, final netlist and RTL | runs/bank_latency.csv (run 20) |
| Line and branch coverage | 90% | 100% lines, 99.75% branches | signoff coverage (commit ff80c83) |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 20 of 20 in control; the survivor, the walker's `close_valid` reset value, is proved equivalent (`make mutant-proof`) | signoff mutants (commit ff80c83) |

## Status

Closed: the full-size RTL of every unit with all 23 macros; the bench of twelve runs over fixed draws, which passes on the RTL (and in run 20 on the synthesized and final netlists, sign-off gatesim); coverage and mutants, which run in CI; the Murphi protocol models (`make model`), each with must-fail variants for the rules the RTL relies on; the full pass to GDS, the hand-off views and the full sign-off run of run 20, in which lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, parasitics, corners, sdc, constrained, exceptions, power and ir pass, with the project's own checks. Every stream alone, two-cell frames alone, sec_rx alone on 65 to 80-byte MPDUs, and 60 and 128-byte frames on all four streams meet their rates (commit ff80c83, record 27-rtl-rates). On run 29's final layout after the ECO stage (commit e28c0dd), setup (+4.0 ps at SS), LVS, the slew limits and every clock item pass in sign-off's checks (record 29-clean-build). The static IR drop on the specification's own assumptions is 1.55% (VDD) and 1.58% (VSS) (record 21-ir-drop). The timing models of run 20, written again as a late and an early model per corner with the block's derates, read every port edge as the block does at SS and FF to within 0.01 ps (`make budgets`, record 22-views-derates).

Run 21 (records 21-floorplan-density and 21-cts-common-trunk) changed the floorplan and the clock tree from run 20's evidence, and run 22 (record 22-route) took it to the detailed router:

- The pin channels are 18, 26, 26 and 18 um wide, and the placement density is 0.45 with one site of padding in global placement. Each macro keeps 1 um of halo on its pin edge and 2 um on its back edge. A 2 um halo on the pin edge (commit `b0a4c36`) read setup -116.7 ps at global route against -56.7 ps, so commit `a3d586c` went back to 1 um. The densest 10 um bin of cells after global routing fell from 77% to 57% against run 20 (`runs/congestion-21.png`, `runs/density-21.png`).
- The clock tree is one tree: clock gates and SRAMs hang on it by tap buffers at the level that balances them, with no delay buffers at the root. A trial that gave the buffer manager and its link banks a subtree of their own doubled the reconvergence credit of the link bank paths but ended the tree stage at -27.7 ps against -17.8 ps, and was not adopted (record 22-route).
- Run 27 stands the four link banks side by side round two pin channels, centred where the middle bank pairs meet, and reads -53.3 ps (TNS -426 ps) at global route against run 25's -168.1 ps (TNS -16,369 ps) (record 27-grt-link-cluster, `runs/congestion-27.png`, `runs/density-27.png`). Its detailed route took 3 hours 8 minutes from the session's own global route and ended with the one violation of run 24, at the corner where the two station tables meet (record 27-route). After that run the tables stand 2.16 um apart and the link pin channels are 12 um wide (commit `4426374`), which no route has tried yet.
- Run 24's detailed route, started from run 22's global-route database, repeated run 22's first three iterations exactly (36,404, 3,915 and 2,262 violations, against run 20's 62,421 after iteration 0) and went on to 92 after iteration 3 and one from iteration 6 on. It ended at the router's iteration limit after 5 hours 14 minutes with 37.4 GiB of peak memory, so the router converges on this floorplan (record 24-route).

Open, with the reasons in `signoff/pending` and `runs/`:

- Sign-off's routing check finds 132 spacing markers on run 29's layout after the ECO stage: corner spacing (32 on M2, 92 on M3, 3 on M4, 1 on M5) and 3 end-of-line keep-outs on M4, two of the M4 markers between port pins at the west edge. Record 30-eco-check traces them: 117 of the 131 places lie at a patch that the ECO's route added to a net that it routed again, beside a net that was held as special wiring for that route; the router does not judge the corners of special wiring, so it counted none. The stage's held wiring also lacked the held nets' own patches, which the path iterator leaves out; held with them (run 30's first attempt) the route read 2,286 violations after iteration 0 against 927 and stopped on DRT-1231, so they are left out again. Since commit `f49ee8b` the ECO stage ends with a check round in a session of its own: the router's checker and the stage's own extraction read the released layout, and nets in markers that name a net the ECO routed, with every net within 1 um of those markers, are routed again. On run 29's routed database that round's checker read 1,028 markers, 745 between held nets alone and 283 on nets that the ECO routed, and routed 7,506 nets again. That route went 1,923, 83, 28, 7 and ended after 11 iterations with 4 metal spacing violations by the router's count, so the stage stopped (FLW-0810) and run 30 left no layout; sign-off has read none (run 30).
- The ECO stage has finished on two routed databases: run 28's at commit `3589dee` (record 28-eco-hold) and run 29's at commit `e28c0dd` (record 29-clean-build). The router of this OpenROAD build has no incremental mode on a routed database, so the stage holds every net away from its changes as special wiring for its route and gives each its own wire back afterwards; its write-back crashed until the clock rule got a layer rule on every routing layer. It now repairs setup to a margin of 5 ps, hold to 4 ps and to 7 ps on paths from the input ports, where sign-off read run 28's ECO worse than the stage, and moves a register clock pin off a trunk net to the nearest leaf net. In run 29 that added 192 cells, and the route of the 6,880 nets near them took 40 minutes (927, 527, 513, 7 and 0 violations). A hold margin of 6 ps on every path had added 420 cells and left 13,134 nets to a route of about 20 minutes an iteration, cut off in run 28. One endpoint, bank 12's write-data register to its SRAM's wd_in[28], ends 0.2 ps short of hold at FF after the ECO's route by the stage's reading and by sign-off's, at a 3 ps margin in run 28 and at 4 ps in run 29. Record 30-eco-check traces it: the path read -0.22 ps before the repair too; a hold buffer on the other load of the launching register's net raised the resizer's estimate of that net from 6.0 to 8.4 fF, so the path read +7.9 ps until it was routed and extracted again. The check round puts a BUFx2 on each endpoint under 1 ps of hold on the extracted layout (one in run 30), but that round's route did not end clean, so sign-off has not read the result. `make signoff` from a clean checkout does not fit in one session on this machine: run 29 reached the final layout after 5 hours 19 minutes, before the views and the full `signoff run`. Antenna repair after routing stays off: the kit's LEF files carry no antenna rules, so neither that repair nor the ECO stage's antenna count has anything to find, and sign-off's antenna check had nothing to judge on run 28's ECO layout (N/A).
- Run 28's detailed route was stopped once by the kernel's out-of-memory killer in iteration 1, while other jobs without a raised OOM score ran beside it, and was started again from the same database, which it followed to the last violation (record 28-grt). Gatesim on its final netlist, power, IR drop and the function groups have not run on run 28's layout.
- Timing at global route in run 27: the worst paths are the manager's queue count into link bank 2's write data through a regular-Vt OA222x2 with 134 ps of slew (-53.3 ps), and the splitter's host data registers behind a BUFx16f with 47 fF (-39.3 ps). The repair's own last reading was -17.7 ps, and the second global route of the changed nets took it back to -53.3 ps. The transmit writer's beat count reaches the bank write data over a long wire behind a BUFx2.
- The tree stage adds about 13,000 hold buffers, most of them on scan inputs, at a hold margin of 10 ps (record 27-grt-link-cluster); a smaller margin there was not tried.
- Review row V1 is closed by a bound on the receive writer's precedence (commit `6301060`, record 23-rtl-arbiter), proved on the arbiter alone by `make arbiter-proof`. No bench run checks a bank wait or tells the bounded arbiter from the one before. The change went through global route in run 25.
- 96-byte frames on all four streams reach 81.33% on host_rx (lowest of 32 draws). On 98-byte MPDUs host_rx can reach at most 87.5% of the sec_rx rate, so 85% needs the splitter to read in 97.1% of the cycles, against 92.5% at the worst draw (record 27-rtl-rates); no receive-path change tried reached it. Three rounds of RTL changes for this rate (records 21-rtl-rates, 22-rtl-rates and 27-rtl-rates) took it from 71.9% in run 20 to 81.33%, each short of 85%, so it stays in `signoff/pending` as a target missed three times.
- Review row W5: either wait of the free order (the packer's own hold of a free and the manager's same-cell compare) keeps the order alone, so no bench run at the block's ports fails without one of them. Each has a unit bench that fails without it (`make units`, in CI), but sign-off's mutant check does not count them, because it mutates a flattened copy of the top.
- The alone run's bank-walk check, which catches the mutant of the receive writer's allocation rotation, rests on the start offsets at which the two writers meet on a bank; a change to the arbiter or to the cells held ahead can move them, and the check then fails (specification, section Bank walk of the writers).
- The tap wires of the tree are not capped in length; the clock pins of the bank output gates see up to 162 ps of slew at SS. Sign-off's clock check reads register clock pins only.
- The close's merge compare (review row T2) has no bench test that fails without it; the protocol model covers it.
- Gatesim on the current RTL has run on the synthesized netlist only: all twelve bench runs pass on run 28's netlist from three random starts and from all ones (record 28-grt). The final netlist of the current RTL does not exist yet, and the rate changes of record 27-rtl-rates have been timed only at global route (run 28).
- The four-state simulation runs in Icarus on Verilog that Yosys elaborates from the RTL, because Icarus 13 rejects the variable indices into packed arrays of the buffer manager.
- Sign-off's DRC ran on 168 of the die's 837 windows (its default draw), so its count covers a fifth of the die.

## Use

`make ci` is the test command; `.ci/run` installs what it needs and calls it. It runs the bench, mutants and coverage through `signoff`, and then the unit benches, beside the flow through global placement, then `signoff run --early` on the placed database and the project's floorplan check. Its last rehearsal, in a clean clone of commit `3f1341d` with an empty HOME, passed in 35.0 minutes, well over the 20-minute aim, with the two parts one after the other: the function groups took about 7 minutes and synthesis, floorplan and placement about 25 on 8 threads. In run 27 synthesis to placement took about 16 minutes on 8 threads, and the function groups 20 minutes on one core; the side-by-side order has not been timed in CI yet.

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
| `make units` | unit benches of the buffer manager and the packer on the free order of a cell (Verilator) |
| `make fourstate`, `make latency`, `make mutant-proof`, `make arbiter-proof`, `make scan-shift`, `make targets`, `make check-layout` | the project's own checks; `make latency RUN=N` names the run in the table |
| `make maps` | congestion and cell density maps of the global-route database, with the fullest 10 um bins, under `build/maps` (the pictures in `runs/` are these, scaled with ImageMagick) |
| `make picture` | the routed layout picture, scaled from the flow's final report to `build/route.png` |
| `make docs` | builds the documents and fails on any warning |

`build/` is not part of the repository; every result is rebuilt from the committed files.

The SDC sets no slew limit on clock paths, so the project has no clock slew script of its own. Sign-off's clocks check measures clock slew at every register clock pin against its own 60 ps limit, and failed it on 11 pins in run 20. On run 27's routed layout it passes (record 27-route), on run 28's it fails on one pin at TT (record 28-grt), and on run 29's layout after the ECO stage, which moves that pin off its trunk net, every clock item passes (record 29-clean-build).

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3. `make mutant-proof` and `make arbiter-proof` also need SymbiYosys with Yices, Z3 and ABC. `make model` also needs Rumur (Debian package `rumur`). `make picture` needs ImageMagick's `convert`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, the RTL freeze and the protocol model results.
- `doc/interface.rst`: ports, stream rules, registers, and the outcome wherever requests meet on one resource.
- `doc/design_review.rst`: the review cases and what covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/runs.rst`: the run table and the record of each run.
