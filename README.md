# Aare-AMSDU

Aare-AMSDU is the A-MSDU aggregation and de-aggregation engine of a tri-band Wi-Fi 7 access-point SoC. Transmit MSDUs from host DMA are stored in a 64 KB buffer of 16 SRAM banks, queued per station and packed into A-MSDUs with their packet numbers for the encryption engine. Decrypted A-MSDUs from the encryption engine are checked for replays and malformed lengths and split back into MSDUs for host DMA. The block is one flat ASAP7 macro on one clock at 941 ps (1.0625 GHz), with 23 SRAM macros and four 128-bit streams.

![Routed layout of run 33 (sources of commit 10f6285, run 31's route with the ECO stage's Vt swaps), from the flow's final report (make picture)](runs/route-33.png)

The design is **not signed off**. Run 33 is the layout of the block. It was built from the sources of commit `10f6285` with the `flow` folder of commit `31b0c03`, and `make rtl-equiv` proves the RTL of this commit equal to those sources at 16 banks, as sign-off's `rtl` check does for its final netlist. Its route is run 31's router's own, and the ECO stage changes only the Vt of cells, on data paths and, for the paths from the input ports, at the capture side: the register one Vt slower and its clock path one Vt faster (record 33-eco). The full `signoff run --record` on run 33, from a checkout of commit `f972e9c` (run 35), ended in SIGNOFF OPEN: 27 groups pass, among them slack (setup +6.2 ps at SS, hold +1.9 ps at FF), clocks, gatesim, rtl, drc, lvs, routing, power and ir, and goals holds the three listed rates (`runs/35-signoff.txt`).

## RTL freeze

The RTL is frozen at commit `3ca516d`, with the outline of the specification (section Floorplan, RTL freeze): die 306.612 x 270.000 um, core inset 2.16 um on each side, 46.5% of the core used at the floorplan, aspect ratio 1.136. Since then an RTL change needs a reason from a report, a review or a failing test, given in its commit and in `runs/`, and the specification lists each change with its reason (section RTL freeze). Nineteen changes have followed, four in run 31 and the last in run 35. The receive checker queues the station-table lookup of each MPDU at the port and serves it in order of arrival with firmware, so that a rekey is never overwritten by the update of an MPDU taken before it. The input readies, `reg_ack` and `reg_rdata` are masked by the reset synchronizer, so that no transfer is accepted at the first edge of the internal reset. A quota write takes bits [10:0] only (record 31-rtl-fixes). At 12 banks the receive writer takes each cell from the quad of its stream phase, so that the splitter no longer loses a bank to it at a cell start (record 31-rtl-rates); the logic at 16 banks is unchanged. At 12 banks each quad also keeps the rows of up to two cells after its free-list head, so that an allocation from a kept row needs no link bank read; the logic at 16 banks is unchanged (record 35-rtl-rates). The lookup queue added no review row, the phase allocation added rows X1 to X9 and the kept rows Y1 to Y7 (`doc/design_review.rst`).

## Targets and results

Each figure names the run or commit that gave it; `runs/runs.rst` lists every run with its commit. The bench and layout figures come from run 35, the full sign-off run on run 33's layout from commit `f972e9c` (record 35-rtl-rates, log excerpt `runs/35-signoff.txt`), whose bench and RTL are those of this commit, unless another run is named. Each rate is the lowest over fixed draws (specification, section Verification), and an MSDU on `host_tx` or `host_rx` counts its share of its A-MSDU's or MPDU's beats (section Throughput). The 12-bank figures come from `make bench12` on commit `f972e9c`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 941 ps at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty, 10% on the SRAM arcs and checks | +6.2 ps at SS, +0.124 ns at TT, +0.175 ns at FF in the functional mode; the shift mode 3.99 ns or more | runs/33-eco (run 33) |
| Hold | closed at SS and FF, 8 ps uncertainty | +1.9 ps at FF, +3.3 ps at TT, +4.3 ps at SS, in both modes; -3.2 ps at FF on 5 paths from the input ports in run 31c, before the capture-side swaps | runs/33-eco (run 33), runs/31-signoff |
| Size | about 50,000 cells (estimate), 23 SRAM macros | 102,342 cells after global route in run 31, with 11,102 tree-stage and 2,620 chained hold buffers; 23 macros | runs/31-grt |
| Utilization | 46% at the start | 47.995% of the core at the floorplan for the RTL of this commit, within the floorplan check's 46 +- 2; 48.003% in run 31, the floorplan of run 33's layout, 0.003 points over (open, see Status) | CI rehearsal of commit 23c1e1a, runs/31-route |
| Outline and aspect | 1:1 to 1.25:1 | die 306.612 x 270.000 um, 1.136 | runs/20 |
| Vt mix | SLVT at most 32% of cells | 6.3% of 102,342 cells in run 33's final layout (`make targets`) | runs/33-eco |
| Scan | 12 balanced chains, shift at 100 MHz | 12 chains of 1,565 flops in run 33's layout (`make check-layout`), a pattern shifted through each chain on its final netlist (`make scan-shift`); `scan_en` is timed against its 2.0 ns budget in the shift mode, where setup has 3.99 ns or more at every corner | runs/33-eco |
| Routing | M1 to M7, reserved M7 tracks free | no violation by the router's count and no marker by sign-off's routing check (which holds nets under the clock rule to the LEF's spacing); drc (168 of 837 windows), lvs, electrical and every clock item pass; reserved M7 tracks free (`make check-layout`) | runs/33-eco (run 33) |
| IR drop | within 3% | 1.21% (VDD) and 1.31% (VSS) at TT, 1.28% and 1.39% at SS, on the specification's macro powers and the workload (`make ir` on run 33 with run 35's activity); sign-off reads 2.50% (17.5 mV) on run 33 with the Liberty's macro power added | run 35 |
| Power | \- | 174.4 mW on the workload run at TT (sign-off, run 35; 174.3 mW in run 31c, 127.0 mW of it in the macros at their Liberty and the specification's values together); 100.8 mW with the specification's macro powers alone in run 20 | run 35, runs/31-signoff, runs/21-ir-drop |
| Throughput, all four streams | at least 85% | 99.23% (rate_all_min_pct) | bench run workload, run 35 |
| Throughput, each stream alone | 100% | 100.00% (rate_alone_min_pct, rate_alone_5beat_pct, rate_alone_sec_rx_5beat_pct, rate_alone_sec_rx_short_pct); sec_tx on one-frame A-MSDUs of 4 to 6 beats 68.12% (rate_alone_sec_tx_1subframe_pct); host_tx on 49 to 200-byte frames 99.79% (rate_alone_host_tx_short_pct); the last two open | bench run alone, run 35 |
| Throughput, frames of four beats or more on all four streams | at least 85% | 89.90% on 60-byte, 86.37% on 96-byte and 96.93% on 128-byte frames, 71.10% on one-frame A-MSDUs of 49 to 110 bytes (bench run stress); 88.74% on 128-byte MSDUs with 130-byte MPDUs of one subframe (bench run workload); one-frame open | run 35 |
| Throughput at 12 banks | at least 80% on all four streams, 100% for each stream alone | 99.04% on the workload; 89.28%, 83.13% and 91.57% in the 60, 96 and 128-byte steps and 84.23% on 128-byte MSDUs with 130-byte MPDUs of one subframe; 67.87% on one-frame A-MSDUs; alone 100.00% (sec_rx on short single-subframe MPDUs among them) except sec_tx on one-frame A-MSDUs (67.84%) and host_tx on short frames (99.87%); three figures open | `make bench12` (commit f972e9c) |
| Bank access latency | at most 5 cycles, equal for all 16 banks | 5 cycles on every bank and both read ports, on run 33's handed-off netlist and the RTL | runs/bank_latency.csv (run 33) |
| Line and branch coverage | 90% | passes (3 of 3 items) | signoff coverage (run 35, commit f972e9c) |
| Mutants | 26 of 30, and 14 of 20 in control | passes (2 of 2 items), 29 of 30 and 20 of 20, with one survivor, the walker's `close_valid` reset value, proved equivalent (`make mutant-proof`) | signoff mutants (run 35, commit f972e9c) |

## Status

Closed: the full-size RTL of every unit with all 23 macros; the bench of twelve runs over fixed draws, which passes on the RTL and on run 31's synthesized netlist and run 33's final netlist (sign-off gatesim); the bench at 12 banks (`make bench12`) except the three figures listed; coverage and mutants, which run in CI; the Murphi protocol models (`make model`), each with must-fail variants for the rules the RTL relies on; the full pass to GDS of run 33, whose full sign-off run from this commit's sources (run 35) passes lock, design, bench, coverage, mutants, gatesim, size, structure, crossings, equiv, rtl, placement, macros, grid, parasitics, corners, slack, sdc, constrained, exceptions, clocks, electrical, lvs, drc, routing, power and ir, with goals open on three listed rates (record 35-rtl-rates); the project's layout checks `make check-layout`, `make targets`, `make scan-shift` and `make latency` on run 33, each passing but utilization (48.003%, open). The hand-off views of run 33 pass their abstract and GDS checks, and its timing models read every port edge as the block does at SS and FF to within 0.01 ps (`make budgets`, record 33-eco). The static IR drop on the specification's own assumptions is 1.21% (VDD) and 1.31% (VSS) at TT on run 33 with run 35's activity (`make ir`).

Open, each with its figure and cause in `signoff/pending` and `runs/`:

- Utilization of run 33's layout: 48.003% of the core at its floorplan (run 31's netlist) against the floorplan check's 46 +- 2, so `make targets` and `make check-layout` on it fail on this item alone. The RTL of this commit, proved equal to run 31's at 16 banks, synthesizes about 6 um2 smaller and reads 47.995% in the flow through placement that CI runs. The floorplan check fails on a pending row whose item passes, so the miss has no row in `signoff/pending`. The outline is fixed at RTL freeze.
- Rates: one-frame A-MSDUs, alone on sec_tx (68.12%) and on all four streams (71.10%), bound by the walker's close and the packer's two link reads of a two-cell frame; host_tx alone on short frames (99.79%), bound by the manager's two-entry transmit link queue; and the same three figures at 12 banks. host_tx alone on short frames and sec_tx alone on one-frame A-MSDUs had three attempts each, the best at 99.99% and 99.75% (records 31- and 32-rtl-rates, `runs/32-*.patch`); they change the 16-bank logic, so none is in the RTL without a layout of its own. The one-frame figure on all four streams follows sec_tx.
- Review row Y7 and row X4: the 12-bank paths of the kept rows and of the phase allocation into the link banks are untimed, since no 12-bank netlist is laid out.
- `make signoff` from a clean checkout has not been run end to end on this machine; the detailed route alone took 3 hours 11 minutes in run 31 (record 31-route). Release 1.0 is not made.
- Review row W5: either wait of the free order keeps the order alone, so no bench run at the block's ports fails without one of them; each has a unit bench that fails without it (`make units`), which sign-off's mutant check does not count.
- The alone run's bank-walk check rests on the start offsets at which the two writers meet on a bank; a change to the arbiter or to the cells held ahead can move them (specification, section Bank walk of the writers).
- The tap wires of the tree are not capped in length; the clock pins of the bank output gates saw up to 162 ps of slew at SS in run 28. Sign-off's clock check reads register clock pins only.
- The close's merge compare (review row T2) has no bench test that fails without it; the protocol model covers it.
- The four-state simulation runs in Icarus on Verilog that Yosys elaborates from the RTL, because Icarus 13 rejects the variable indices into packed arrays of the buffer manager.
- Sign-off's DRC ran on 168 of the die's 837 windows (its default draw) in runs 31c, 33 and 35, a fifth of the die. Two more draws of 168 windows (seeds 2 and 3) passed on run 33; their overlap with the first was not counted (record 33-eco).

## Use

`make ci` is the test command; `.ci/run` installs what it needs and calls it. It runs the bench, mutants and coverage through `signoff`, and then the unit benches, beside the flow through global placement, then `signoff run --early` on the placed database and the project's floorplan check. Its last rehearsal, in a clean clone of commit `23c1e1a` with an empty HOME, passed in 24.1 minutes with the two parts side by side, over the 20 minutes that CI aims at; its function part ended after 4 minutes, and global placement alone took 18 minutes of the flow part (`runs/ci-rehearsal-23c1e1a.txt`).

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
| `make rtl-equiv` | proves the RTL at 16 banks equal to that of commit `EQUIV_BASE` (default `10f6285`, run 31's sources) with Yosys `equiv_simple` |
| `make units` | unit benches of the buffer manager and the packer on the free order of a cell (Verilator) |
| `make fourstate`, `make latency`, `make mutant-proof`, `make arbiter-proof`, `make scan-shift`, `make targets`, `make check-layout` | the project's own checks; `make latency RUN=N` names the run in the table |
| `make maps` | congestion and cell density maps of the global-route database, with the fullest 10 um bins, under `build/maps` (the pictures in `runs/` are these, scaled with ImageMagick) |
| `make picture` | the routed layout picture, scaled from the flow's final report to `build/route.png` |
| `make docs` | builds the documents and fails on any warning |

`build/` is not part of the repository; every result is rebuilt from the committed files. Run 33 is rebuilt from a checkout of commit `10f6285` with the `flow` folder of this commit. It was built with that of commit `31b0c03`, and this commit's, whose ECO procedures were only restructured, gave the same netlist and the same GDS but for its timestamps (record 33-eco). `make` on this commit synthesizes this commit's RTL, which gave run 32's netlist (record 32-route). The ECO stage keeps its Vt swaps and routes nothing while `AARE_ECO_ROUTE` is 0.

The SDC sets no slew limit on clock paths, so the project has no clock slew script of its own. Sign-off's clocks check measures clock slew at every register clock pin against its own 60 ps limit, and failed it on 11 pins in run 20. On run 27's routed layout it passes (record 27-route), on run 28's it fails on one pin at TT (record 28-grt), and on run 29's layout after the ECO stage, which moves that pin off its trunk net, every clock item passes (record 29-clean-build).

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3. `make mutant-proof` and `make arbiter-proof` also need SymbiYosys with Yices, Z3 and ABC. `make model` also needs Rumur (Debian package `rumur`). `make picture` needs ImageMagick's `convert`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, the RTL freeze and the protocol model results.
- `doc/interface.rst`: ports, stream rules, registers, and the outcome wherever requests meet on one resource.
- `doc/design_review.rst`: the review cases and what covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/runs.rst`: the run table and the record of each run.
