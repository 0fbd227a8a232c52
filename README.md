# Aare-AMSDU

Aare-AMSDU is the A-MSDU aggregation and de-aggregation engine of a tri-band Wi-Fi 7 access-point SoC. Transmit MSDUs from host DMA are stored in a 64 KB buffer of 16 SRAM banks, queued per station and packed into A-MSDUs with their packet numbers for the encryption engine. Decrypted A-MSDUs from the encryption engine are checked for replays and malformed lengths and split back into MSDUs for host DMA. The block is one flat ASAP7 macro on one clock at 941 ps (1.0625 GHz), with 23 SRAM macros and four 128-bit streams.

![Routed layout of run 33 (sources of commit 10f6285, run 31's route with the ECO stage's Vt swaps), from the flow's final report (make picture)](runs/route-33.png)

The design is **not signed off**. Run 36 lays out the RTL of commit `07ca4c8`, which this commit's RTL equals at 16 banks (`make rtl-equiv`), with the `flow` folder of this commit. It has no overflow at global route and -11.9 ps of setup after the repair there. Its detailed route ended iteration 0 with 36,503 violations, as many as run 31's, but took 2 hours 3 minutes for it, and it was stopped in iteration 1, where it would not have ended within the session, so run 36 has no routed layout (record 36-route). The last finished layout is run 33, built from the sources of commit `10f6285` with the `flow` folder of commit `31b0c03`. Its full `signoff run --record` from commit `f972e9c` (run 35) ended in SIGNOFF OPEN with 27 groups passing, among them slack (setup +6.2 ps at SS, hold +1.9 ps at FF), clocks, gatesim, rtl, drc, lvs, routing, power and ir (`runs/35-signoff.txt`). Run 33 does not hold the transmit changes of commit `07ca4c8`, so its layout figures below are those of the earlier RTL.

## RTL freeze

The RTL is frozen at commit `3ca516d`, with the outline of the specification (section Floorplan, RTL freeze): die 306.612 x 270.000 um, core inset 2.16 um on each side, 46.5% of the core used at the floorplan, aspect ratio 1.136. Since then an RTL change needs a reason from a report, a review or a failing test, given in its commit and in `runs/`. The latest changes are those of record 36-rtl-rates, each for a figure below its target. For `sec_tx` alone on one-frame A-MSDUs (68.12%) and all four streams on them (71.10%), the walker issues the second frame's link read with the head response, stops at a frame of another TID and takes the pick of the station that it closes, and the packer queues the next A-MSDU's head read behind the LAST read of a two-cell frame, with a descriptor FIFO of six. For `host_tx` alone on short frames (99.79%), the transmit link queue holds three entries and the transmit allocation passes over a quad whose link bank a merge takes. For all four streams on one-frame A-MSDUs at 12 banks (74.23% after those changes), each quad holds up to two cells that the splitter freed, at 12 banks only. Their review added rows Z1 to Z7 and AA1 to AA6 (`doc/design_review.rst`).

## Targets and results

Each figure names the run or commit that gave it; `runs/runs.rst` lists every run with its commit. The layout figures come from run 33, the last finished layout, of the RTL of commit `10f6285` (record 33-eco), and from run 35, its full sign-off run (log excerpt `runs/35-signoff.txt`). The bench figures come from `make bench` at 16 banks and `make bench12` at 12 banks on commit `d067663`, and the coverage and mutant figures from sign-off's groups on commit `1e76c1e`; the RTL, bench and cases of both equal this commit's (record 36-rtl-rates). Each rate is the lowest over fixed draws (specification, section Verification), and an MSDU on `host_tx` or `host_rx` counts its share of its A-MSDU's or MPDU's beats (section Throughput).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 941 ps at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty, 10% on the SRAM arcs and checks | +6.2 ps at SS, +0.124 ns at TT, +0.175 ns at FF in the functional mode; the shift mode 3.99 ns or more | runs/33-eco (run 33) |
| Hold | closed at SS and FF, 8 ps uncertainty | +1.9 ps at FF, +3.3 ps at TT, +4.3 ps at SS, in both modes; -3.2 ps at FF on 5 paths from the input ports in run 31c, before the capture-side swaps | runs/33-eco (run 33), runs/31-signoff |
| Size | about 50,000 cells (estimate), 23 SRAM macros | 102,342 cells after global route in run 31, with 11,102 tree-stage and 2,620 chained hold buffers; 23 macros | runs/31-grt |
| Utilization | 46% at the start | 48.27% of the core at the floorplan of run 36 (the RTL of `07ca4c8`) and 48.21% in the CI rehearsal of this RTL, over the floorplan check's 46 +- 2 (listed); 48.003% in run 31, the floorplan of run 33's layout | runs/36-route, runs/ci-rehearsal-52a0aee.txt, runs/31-route |
| Outline and aspect | 1:1 to 1.25:1 | die 306.612 x 270.000 um, 1.136 | runs/20 |
| Vt mix | SLVT at most 32% of cells | 6.3% of 102,342 cells in run 33's final layout (`make targets`) | runs/33-eco |
| Scan | 12 balanced chains, shift at 100 MHz | 12 chains of 1,565 flops in run 33's layout (`make check-layout`), a pattern shifted through each chain on its final netlist (`make scan-shift`); `scan_en` is timed against its 2.0 ns budget in the shift mode, where setup has 3.99 ns or more at every corner | runs/33-eco |
| Routing | M1 to M7, reserved M7 tracks free | no violation by the router's count and no marker by sign-off's routing check (which holds nets under the clock rule to the LEF's spacing); drc (168 of 837 windows), lvs, electrical and every clock item pass; reserved M7 tracks free (`make check-layout`) | runs/33-eco (run 33) |
| IR drop | within 3% | 1.21% (VDD) and 1.31% (VSS) at TT, 1.28% and 1.39% at SS, on the specification's macro powers and the workload (`make ir` on run 33 with run 35's activity); sign-off reads 2.50% (17.5 mV) on run 33 with the Liberty's macro power added | run 35 |
| Power | \- | 174.4 mW on the workload run at TT (sign-off, run 35; 174.3 mW in run 31c, 127.0 mW of it in the macros at their Liberty and the specification's values together); 100.8 mW with the specification's macro powers alone in run 20 | run 35, runs/31-signoff, runs/21-ir-drop |
| Throughput, all four streams | at least 85% | 99.02% (rate_all_min_pct) | bench run workload, this commit |
| Throughput, each stream alone | 100% | 100.00% (rate_alone_min_pct, rate_alone_5beat_pct, rate_alone_sec_rx_5beat_pct, rate_alone_sec_rx_short_pct); sec_tx on one-frame A-MSDUs of 4 to 6 beats 99.67% (rate_alone_sec_tx_1subframe_pct); host_tx on 49 to 200-byte frames 99.99% (rate_alone_host_tx_short_pct); the last two open | bench run alone, this commit |
| Throughput, frames of four beats or more on all four streams | at least 85% | 98.72% on 60-byte, 91.93% on 96-byte and 95.63% on 128-byte frames, 86.07% on one-frame A-MSDUs of 49 to 110 bytes (bench run stress); 88.96% on 128-byte MSDUs with 130-byte MPDUs of one subframe (bench run workload) | this commit |
| Throughput at 12 banks | at least 80% on all four streams, 100% for each stream alone | 99.02% on the workload; 98.53%, 94.37% and 93.40% in the 60, 96 and 128-byte steps, 89.97% on one-frame A-MSDUs and 88.50% on 128-byte MSDUs with 130-byte MPDUs of one subframe; alone 100.00% (sec_rx on short single-subframe MPDUs among them) except sec_tx on one-frame A-MSDUs (98.32%) and host_tx on short frames (99.99%); two figures open | `make bench12`, this commit's RTL |
| Bank access latency | at most 5 cycles, equal for all 16 banks | 5 cycles on every bank and both read ports, on run 33's handed-off netlist and the RTL | runs/bank_latency.csv (run 33) |
| Line and branch coverage | 90% | 99.75% of lines and 99.53% of branches (3 of 3 items) | signoff coverage on this commit's RTL and bench |
| Mutants | 26 of 30, and 14 of 20 in control | passes (2 of 2 items), 29 of 30 and 20 of 20, with one survivor, the walker's `close_valid` reset value, proved equivalent (`make mutant-proof`) | signoff mutants on this commit's RTL and bench |

## Status

Closed: the full-size RTL of every unit with all 23 macros; the bench of twelve runs over fixed draws, which passes on this RTL at 16 and 12 banks and passed on run 33's final netlist of the earlier RTL (sign-off gatesim, run 35); the bench at 12 banks (`make bench12`) except the two figures listed; coverage and mutants, which run in CI; the unit benches (`make units`); the Murphi protocol models (`make model`), each with must-fail variants for the rules the RTL relies on. The last full pass to GDS is run 33, of the RTL of commit `10f6285`, whose full sign-off run (run 35) passed lock, design, bench, coverage, mutants, gatesim, size, structure, crossings, equiv, rtl, placement, macros, grid, parasitics, corners, slack, sdc, constrained, exceptions, clocks, electrical, lvs, drc, routing, power and ir. Its hand-off views passed their abstract and GDS checks, and its timing models read every port edge as the block does at SS and FF to within 0.01 ps (`make budgets`, record 33-eco). The static IR drop on the specification's own assumptions is 1.21% (VDD) and 1.31% (VSS) at TT on run 33 with run 35's activity (`make ir`).

Open, each with its figure and cause in `signoff/pending` and `runs/`:

- Run 36, the layout of this RTL, was stopped in its detailed route (record 36-route), so no sign-off run, view or layout check has read this RTL's layout. `make final` in a checkout of commit `07ca4c8` with this commit's `flow` folder, which has not changed since that commit, builds it from an empty build folder.
- Utilization: 48.27% of the core at the floorplan of run 36 against the floorplan check's 46 +- 2, from about 220 um2 of cells that the transmit changes added (listed). The outline is fixed at RTL freeze.
- Rates: sec_tx alone on one-frame A-MSDUs (99.67%, 98.32% at 12 banks) loses cycles where one station's walks follow 6 cycles apart at the end of the drain and where the packer's link read waits behind walker reads on two-cell frames. host_tx alone on short frames (99.99% at both sizes) loses 2 cycles in four draws behind a full three-entry transmit link queue. Three attempts after commit `07ca4c8` leave no lost cycle in simulation (`runs/36-alone-*.patch`, record 36-rtl-rates) but change the 16-bank logic and are not laid out. With them host_tx still reads 99.998%, because the share of an A-MSDU's count that the specification gives each MSDU credits a window cut through an A-MSDU with slightly more or less than its beats.
- Review rows Z1 and Z2: two paths into the link memories that commit `07ca4c8` lengthened, by an estimate without placement; run 36's global route read its worst path there after the repair. The fix is kept as `runs/36-manager-review.patch` and is not in the RTL; a build with it read -22.6 ps at global route, on paths that it does not touch (run 36b, record 36-route).
- Review rows X4, Y7 and AA6: the 12-bank paths of the phase allocation, the kept rows and the held splitter frees into the link banks are untimed, since no 12-bank netlist is laid out. Sign-off's mutant and coverage checks build 16 banks only.
- `make signoff` from a clean checkout has not been run end to end on this machine; the detailed route alone took 3 hours 11 minutes in run 31 (record 31-route). Release 1.0 is not made.
- Review row W5: either wait of the free order keeps the order alone, so no bench run at the block's ports fails without one of them; each has a unit bench that fails without it (`make units`), which sign-off's mutant check does not count.
- The alone run's bank-walk check rests on the start offsets at which the two writers meet on a bank; a change to the arbiter or to the cells held ahead can move them (specification, section Bank walk of the writers).
- The tap wires of the tree are not capped in length; the clock pins of the bank output gates saw up to 162 ps of slew at SS in run 28. Sign-off's clock check reads register clock pins only.
- The close's merge compare (review row T2) has no bench test that fails without it; the protocol model covers it.
- The four-state simulation runs in Icarus on Verilog that Yosys elaborates from the RTL, because Icarus 13 rejects the variable indices into packed arrays of the buffer manager.
- Sign-off's DRC ran on 168 of the die's 837 windows (its default draw) in runs 31c, 33 and 35, a fifth of the die. Two more draws of 168 windows (seeds 2 and 3) passed on run 33; their overlap with the first was not counted (record 33-eco).

## Use

`make ci` is the test command; `.ci/run` installs what it needs and calls it. It runs the bench, mutants and coverage through `signoff`, and then the unit benches, beside the flow through global placement, then `signoff run --early` on the placed database and the project's floorplan check. Its last rehearsal, in a clean clone of commit `52a0aee` with an empty HOME, passed in 35.7 minutes while a global route of another build shared the machine, over the 20 minutes that CI aims at; the function part and the unit benches passed, global placement took 12 minutes, `signoff run --early` passed its four groups, and the floorplan check read the listed utilization as OPEN (`runs/ci-rehearsal-52a0aee.txt`). Outside /work the lock group reads as not applicable.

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
| `make rtl-equiv` | proves the RTL at 16 banks equal to that of commit `EQUIV_BASE` (default `07ca4c8`, run 36's sources) with Yosys `equiv_simple` |
| `make units` | unit benches of the buffer manager at 16 and 12 banks and of the packer on the free order of a cell (Verilator) |
| `make fourstate`, `make latency`, `make mutant-proof`, `make arbiter-proof`, `make scan-shift`, `make targets`, `make check-layout` | the project's own checks; `make latency RUN=N` names the run in the table |
| `make maps` | congestion and cell density maps of the global-route database, with the fullest 10 um bins, under `build/maps` (the pictures in `runs/` are these, scaled with ImageMagick) |
| `make picture` | the routed layout picture, scaled from the flow's final report to `build/route.png` |
| `make docs` | builds the documents and fails on any warning |

`build/` is not part of the repository; every result is rebuilt from the committed files. `make` on this commit synthesizes this commit's RTL and builds every stage with the `flow` folder of this commit, as run 36 did from commit `07ca4c8`, whose RTL differs only in logic that exists at 12 banks. Run 33 is rebuilt from a checkout of commit `10f6285` with the `flow` folder of this commit, which gave the same netlist and GDS as that of commit `31b0c03` but for its timestamps (record 33-eco). The ECO stage keeps its Vt swaps and routes nothing while `AARE_ECO_ROUTE` is 0.

The patches under `runs/` are rate attempts and tests that are not in the RTL, kept outside the build and CI, each written by `git diff` against a commit of its own: `32-sectx-walk`, `32-sectx-pick`, `32-b12-alloc` and `32-b12-alloc-rank` against `5a7ff7e`, `32-txshort-rank` and `32-txshort-queue` against `906170a` (the RTL parts of `32-sectx-pick` and `32-txshort-queue` are now in the RTL), `31-link-rank` against `392328e`, `34-receive-fill-test` against the RTL of `32-b12-alloc-rank`, and the four `36-*` patches against `07ca4c8` (records 32-rtl-rates, 34-grt and 36-rtl-rates).

The SDC sets no slew limit on clock paths, so the project has no clock slew script of its own. Sign-off's clocks check measures clock slew at every register clock pin against its own 60 ps limit, and failed it on 11 pins in run 20. On run 27's routed layout it passes (record 27-route), on run 28's it fails on one pin at TT (record 28-grt), and on run 29's layout after the ECO stage, which moves that pin off its trunk net, every clock item passes (record 29-clean-build).

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3. `make mutant-proof` and `make arbiter-proof` also need SymbiYosys with Yices, Z3 and ABC. `make model` also needs Rumur (Debian package `rumur`). `make picture` needs ImageMagick's `convert`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, the RTL freeze and the protocol model results.
- `doc/interface.rst`: ports, stream rules, registers, and the outcome wherever requests meet on one resource.
- `doc/design_review.rst`: the review cases and what covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/runs.rst`: the run table and the record of each run.
