# Aare-AMSDU

Aare-AMSDU is the A-MSDU aggregation and de-aggregation engine of a tri-band Wi-Fi 7 access-point SoC. Transmit MSDUs from host DMA are stored in a 64 KB buffer of 16 SRAM banks, queued per station and packed into A-MSDUs with their packet numbers for the encryption engine. Decrypted A-MSDUs from the encryption engine are checked for replays and malformed lengths and split back into MSDUs for host DMA. The block is one flat ASAP7 macro on one clock at 941 ps (1.0625 GHz), with 23 SRAM macros and four 128-bit streams.

![Routed layout of run 29 (commit e28c0dd) after the ECO stage, from the flow's final report (make picture); the layout of the current RTL (run 31) is not finished yet](runs/route-29.png)

The design is **not signed off**. Run 20 (commit `a7ed6ee`) is the last full `make signoff`, which ended in SIGNOFF OPEN. The current RTL (commit `93c4c9f` and later, record 31-rtl-fixes) is in the flow as run 31, which reached global route with no overflow, setup -7.9 ps and hold -6.1 ps; its detailed route, ECO stage and sign-off have not finished. Run 29 (commit `e28c0dd`) is the last finished layout, of the RTL before record 31-rtl-fixes.

## RTL freeze

The RTL is frozen at commit `3ca516d`, with the outline of the specification (section Floorplan, RTL freeze): die 306.612 x 270.000 um, core inset 2.16 um on each side, 46.5% of the core used at the floorplan, aspect ratio 1.136. Since then an RTL change needs a reason from a report, a review or a failing test, given in its commit and in `runs/`, and the specification lists each change with its reason (section RTL freeze). Seventeen changes have followed, the last three in record 31-rtl-fixes: the receive checker queues the station-table lookup of each MPDU at the port and serves it in order of arrival with firmware, so that a rekey is never overwritten by the update of an MPDU taken before it; the input readies, `reg_ack` and `reg_rdata` are masked by the reset synchronizer, so that no transfer is accepted at the first edge of the internal reset; and a quota write takes bits [10:0] only. The lookup queue was reviewed from the requirements and the changed specification and added no review row (`doc/design_review.rst`).

## Targets and results

Each figure names the run or commit that gave it; `runs/runs.rst` lists every run with its commit. The bench figures come from `signoff run --only lock,design,bench` on commit `77e2f01` (the RTL of commit `93c4c9f`), and each rate is the lowest over fixed draws (specification, section Verification). The layout figures of the current RTL come from run 31 at global route; those after routing come from run 29, the layout of the RTL before record 31-rtl-fixes.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 941 ps at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty, 10% on the SRAM arcs and checks | run 31 (commit 93c4c9f): -7.9 ps (TNS -104.8 ps, 39 endpoints) at global route, with the SRAM check derate; run 29 (commit e28c0dd): +4.0 ps at SS by sign-off after the ECO stage, without that derate; open | runs/31-grt, runs/29-clean-build |
| Hold | closed at SS and FF, 8 ps uncertainty | run 31: -6.1 ps (28 endpoints) at global route; run 29: -0.2 ps at FF on one endpoint by sign-off after the ECO stage; open | runs/31-grt, runs/29-clean-build |
| Size | about 50,000 cells (estimate), 23 SRAM macros | 102,342 cells after global route in run 31, with 11,102 tree-stage and 2,620 chained hold buffers; 81,065 after synthesis in run 28; 23 macros | runs/31-grt, runs/28-grt |
| Utilization | 46% at the start | 47.7% at the floorplan (run 27); 49% after the tree stage (run 31) | runs/27-grt-link-cluster, runs/31-grt |
| Outline and aspect | 1:1 to 1.25:1 | die 306.612 x 270.000 um, 1.136 | runs/20 |
| Vt mix | SLVT at most 32% of cells | 5.7% of 94,328 cells after routing | runs/20 |
| Scan | 12 balanced chains, shift at 100 MHz | 12 chains of 1,533 to 1,534 flops in run 27's placement (floorplan check); in run 20 a pattern shifted through each on the final netlist; `scan_en` is timed against its 2.0 ns budget in the shift mode since commit 78a87c2, not yet by sign-off | runs/27-grt-link-cluster, runs/20 |
| Routing | M1 to M7, reserved M7 tracks free | run 31: no overflow at global route, detailed route running; run 29: no violation by the router's count, and 132 spacing markers by sign-off's routing check after the ECO's held route; open | runs/31-grt, runs/29-clean-build, runs/30-eco-check |
| IR drop | within 3% | 1.58% (VSS), 1.55% (VDD) at TT on the specification's macro powers and the workload; sign-off reads 2.20% and 1.93% with the Liberty's macro power added | runs/21-ir-drop (run 20) |
| Power | \- | 170.0 mW on the workload run at TT (sign-off, macros at their Liberty and the specification's values together); 100.8 mW with the specification's macro powers alone | runs/20, runs/21-ir-drop |
| Throughput, all four streams | at least 85% | 99.22% (rate_all_min_pct) | bench run workload |
| Throughput, each stream alone | 100% | 100.00% (rate_alone_min_pct, rate_alone_5beat_pct, rate_alone_sec_rx_5beat_pct); sec_tx on one-frame A-MSDUs of 4 to 6 beats 68.12% (rate_alone_sec_tx_1subframe_pct); host_tx on 49 to 200-byte frames 99.79% (rate_alone_host_tx_short_pct); the last two open | bench run alone |
| Throughput, frames of four beats or more on all four streams | at least 85% | 89.90% on 60-byte, 81.26% on 96-byte and 96.93% on 128-byte frames, 71.10% on one-frame A-MSDUs of 49 to 110 bytes; 96-byte and one-frame open | bench run stress |
| Throughput at 12 banks | at least 80% on all four streams, 100% for each stream alone | 97.80% on the workload; 76.70%, 58.70% and 82.73% on 60, 96 and 128-byte frames and 43.61% on one-frame A-MSDUs; alone 100.00% except sec_tx on one-frame A-MSDUs (67.84%) and host_tx on short frames (99.49%); five figures open | `make bench12` (commit 872459f) |
| Bank access latency | at most 5 cycles, equal for all 16 banks | 5 cycles on every bank and both read ports, final netlist and RTL | runs/bank_latency.csv (run 20) |
| Line and branch coverage | 90% | 100% lines, 99.75% branches | signoff coverage (commit ff80c83) |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 20 of 20 in control; the survivor, the walker's `close_valid` reset value, is proved equivalent (`make mutant-proof`) | signoff mutants (commit ff80c83) |

## Status

Closed: the full-size RTL of every unit with all 23 macros; the bench of twelve runs over fixed draws, which passes on the RTL (and in run 20 on the synthesized and final netlists, sign-off gatesim); the bench at 12 banks (`make bench12`); coverage and mutants, which run in CI; the Murphi protocol models (`make model`), each with must-fail variants for the rules the RTL relies on; the full pass to GDS, the hand-off views and the full sign-off run of run 20, in which lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, parasitics, corners, sdc, constrained, exceptions, power and ir pass, with the project's own checks. On run 29's final layout (commit e28c0dd), setup, LVS, the slew limits and every clock item pass in sign-off's checks (record 29-clean-build). The static IR drop on the specification's own assumptions is 1.55% (VDD) and 1.58% (VSS) (record 21-ir-drop). The timing models read every port edge as the block does at SS and FF to within 0.01 ps (`make budgets`, record 22-views-derates, run 20).

Open, each with its figure and cause in `signoff/pending` and `runs/`:

- The layout of the current RTL (run 31): detailed route, the ECO stage, the final layout, the hand-off views and sign-off. Since commit `78a87c2` the SRAM setup and hold checks carry the 10% derate of the typical-only views, and `scan_en` is timed in the shift mode and carried into the timing models; the flow repairs its hold and leaves its setup to the shift mode. Since commit `ea7de71` the ECO stage first repairs setup and hold by Vt swaps alone, which keep every wire, and routes nothing when they meet timing; the held route of runs 29 and 30 left spacing markers that the router had not counted (record 30-eco-check). `make signoff` from a clean checkout has not fitted in one session on this machine (run 29 reached its final layout after 5 hours 19 minutes).
- Rates: 96-byte frames on all four streams (81.26%, host_rx, three rounds of RTL changes short of 85%); one-frame A-MSDUs, alone on sec_tx (68.12%) and on all four streams (71.10%), bound by the walker's close and the packer's two link reads of a two-cell frame; host_tx alone on short frames (99.79%), bound by the manager's two-entry transmit link queue; and at 12 banks the five figures above, whose receive side waits at the three link banks.
- Run 29's sign-off items that run 31 has yet to read: 132 routing markers after the ECO's held route (record 30-eco-check) and hold -0.2 ps at FF on one endpoint.
- Gatesim, coverage and mutants have not run on the RTL of record 31-rtl-fixes.
- Review row W5: either wait of the free order keeps the order alone, so no bench run at the block's ports fails without one of them; each has a unit bench that fails without it (`make units`), which sign-off's mutant check does not count.
- The alone run's bank-walk check rests on the start offsets at which the two writers meet on a bank; a change to the arbiter or to the cells held ahead can move them (specification, section Bank walk of the writers).
- The tap wires of the tree are not capped in length; the clock pins of the bank output gates saw up to 162 ps of slew at SS in run 28. Sign-off's clock check reads register clock pins only.
- The close's merge compare (review row T2) has no bench test that fails without it; the protocol model covers it.
- The four-state simulation runs in Icarus on Verilog that Yosys elaborates from the RTL, because Icarus 13 rejects the variable indices into packed arrays of the buffer manager.
- Sign-off's DRC ran on 168 of the die's 837 windows (its default draw) in run 27, a fifth of the die.
- CI's last rehearsal (commit `3f1341d`, clean clone, empty HOME) passed in 35.0 minutes, over the 20-minute aim.

## Use

`make ci` is the test command; `.ci/run` installs what it needs and calls it. It runs the bench, mutants and coverage through `signoff`, and then the unit benches, beside the flow through global placement, then `signoff run --early` on the placed database and the project's floorplan check. Its last rehearsal, in a clean clone of commit `3f1341d` with an empty HOME, passed in 35.0 minutes, well over the 20-minute aim, with the two parts one after the other: the function groups took about 7 minutes and synthesis, floorplan and placement about 25 on 8 threads. In run 27 synthesis to placement took about 16 minutes on 8 threads, and the function groups 20 minutes on one core; the side-by-side order has not been timed in CI yet.

| Command | What it does |
|---|---|
| `make bench` | bench on the RTL (`signoff` groups lock, design, bench) |
| `make bench12` | the bench built at 12 banks (Verilator), its runs workload, stress and alone held to the specification's rates at that size |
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
