# Aare-AMSDU

Aare-AMSDU is the A-MSDU aggregation and de-aggregation engine of a tri-band Wi-Fi 7 access-point SoC. Transmit MSDUs from host DMA are stored in a 64 KB buffer of 16 SRAM banks, queued per station and packed into A-MSDUs with their packet numbers for the encryption engine. Decrypted A-MSDUs from the encryption engine are checked for replays and malformed lengths and split back into MSDUs for host DMA. The block is one flat ASAP7 macro on one clock at 941 ps (1.0625 GHz), with 23 SRAM macros and four 128-bit streams.

![Cells and macros after global routing, run 17 (commit eeecd9a); placement view, not routed metal](runs/grt-17.png)

## RTL freeze

The RTL is frozen at commit `3ca516d`, with the outline of the specification (section Floorplan, RTL freeze): die 306.612 x 270.000 um, core inset 2.16 um on each side, 46.5% of the core used at the floorplan, aspect ratio 1.136. Since then an RTL change needs a reason from a report, a review or a failing test, given in its commit and in `runs/`.

## Targets and results

The figures below come from the runs named in the last column; `runs/runs.rst` lists every run with its commit. Placement figures are from run 08 (commit `acded40`, RTL before the freeze); synthesis, floorplan and tree figures from run 12 (commit `3ca516d`); global route figures from run 14 (commit `457e0a2`) and run 17 (commit `eeecd9a`). Bench, coverage and mutant figures are from `signoff run --only lock,design,bench,mutants,coverage` on commit `457e0a2`, whose RTL and bench equal this commit's. The design is **not signed off**; no full `signoff run` has been made, so `signoff/pending` lists only the misses of the checks that were run (goals).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 941 ps at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup met after the tree (-0.01 ps); at global route -898 ps (run 14) and -226 ps (run 17), open | runs/12, runs/14, runs/17 |
| Hold | closed at SS and FF, 8 ps uncertainty | +6.4 ps before global routing with 2,975 delay chains; at global route -76.7 ps (run 14) and -107.5 ps (run 17), open | runs/14, runs/17 |
| Size | about 50,000 cells (estimate), 23 SRAM macros | 73,290 cells after synthesis (sign-off size check passes at 1.5 times the plan), 23 macros | runs/12 |
| Utilization | 46% at the start | 46.5% at the floorplan | runs/12 |
| Outline and aspect | 1:1 to 1.25:1 | die 306.612 x 270.000 um, 1.136 | runs/12 |
| Vt mix | SLVT at most 32% of cells | 6.1% after placement | runs/08-place-head.rst |
| Scan | 12 balanced chains | 12 chains of 1,437 to 1,438 flops | runs/08-place-head.rst |
| Routing | M1 to M7, reserved M7 tracks free | global route 0 overflow, 22.6% usage (run 14), 22.0% (run 17); detailed routing not finished | runs/14, runs/17 |
| Throughput, all four streams | at least 85% | 98.80% (rate_all_min_pct) | bench run workload |
| Throughput, each stream alone | 100% | 99.73% (rate_alone_min_pct), 83.51% on two-cell frames, open | bench run alone |
| Throughput, 60 and 96-byte frames on all four streams | at least 85% (frames of four beats or more) | 46.47% and 71.9% on sec_tx, open | bench run stress |
| Bank access latency | at most 5 cycles, equal for all 16 banks | 5 cycles on every bank and both read ports, RTL and synthesized buffer | runs/bank_latency.csv |
| Line and branch coverage | 90% | 99.8% lines, 99.5% branches | signoff coverage |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 20 of 20 | signoff mutants |

## Status

Closed: the full-size RTL of every unit with all 23 macros; the twelve-run bench, which passes on the RTL and, since the bench clock starts at 0, from random starts too; coverage and mutants, which run in CI; the Murphi protocol models (`make model`); placement on the planned floorplan with setup met; the clock tree of the plan (SRAM clock pins hung on the register tree after the tree is built, port registers balanced to the mean arrival, the SDC sourced again on the built tree) with setup met after it; global routing with no overflow, the reserved M7 tracks blocked, and a clock wire rule that keeps the tree within 12 ps of its estimate. Sign-off's logic checks (equiv, rtl, structure, crossings) pass on the tree netlist of run 12.

Open, with the reasons in `signoff/pending` and `runs/`:

- Timing after global routing. The stock repairs after global routing were too slow to finish on this block (runs 11 and 12), and without them the broadcast write buses into the bank rows come out far longer than their placement estimates (slew up to 3,100 ps, setup -898 ps, run 14). Splitting long wires before routing and making M2 and M3 dearer took a trial to -165.7 ps (runs 15 and 16), but through `make grt` the same flow read -226.3 ps and -107.5 ps of hold, with 159 ps of clock skew on the worst path (run 17). Run 16's worst path, a load enable from the packer to the transmit writer's request registers across the die, likely needs an RTL change, for which record 16 is the reason.
- Detailed routing, GDS, the hand-off views and the full sign-off run (`make signoff`) have not run to the end. Run 14's detailed routing was stopped in its first iteration after 70 minutes with 111,967 violations; `make signoff` is written but has never completed, so no sign-off figures after global route exist.
- An ECO stage on the routed database was written and taken out again: on a small routed test block the resizer needs global routes that the routed database no longer holds (RSZ-0074), and the detailed router then rerouted every net and stopped on broken connectivity.
- The stream-alone rate is 0.27 points short of 100% and 16.5 points short on two-cell frames; 60 and 96-byte frames on all four streams reach 46.5% and 71.9% on sec_tx. The 128-byte step of the stress run passes at 91.6% on the bench's draw, but read 84.27% on another legal random draw.
- One mutant survives (a reset value in the splitter's cell counter). By reading the RTL it is equivalent, since the register is loaded before every read, but this was not proved.
- Only the buffer SRAM model returns a fixed pattern after a write; the station-table and link models still return the old word.
- The four-state simulation runs in Icarus on Verilog that Yosys elaborates from the RTL, because Icarus 13 rejects the variable indices into packed arrays of the buffer manager.

## Use

`make ci` is the test command; `.ci/run` installs what it needs and calls it. It runs the bench, mutants and coverage through `signoff`, the flow through global placement, `signoff run --early` on the placed database and the project's floorplan check.

| Command | What it does |
|---|---|
| `make bench` | bench on the RTL (`signoff` groups lock, design, bench) |
| `make mutants`, `make coverage` | mutant and coverage checks of `signoff` |
| `make model` | Murphi protocol models with Rumur (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | ORFS stages; each reruns only when the content of its inputs changes |
| `make views` | GDS, LEF abstract, SS and FF Liberty (one corner a session), netlist, SPEF, SDC, pin order and bank latency table under `build/views` |
| `make signoff` | every stage to GDS, the views, the full `signoff run` and the project's checks |
| `make fourstate`, `make latency`, `make scan-shift`, `make targets`, `make check-layout` | the project's own checks |
| `make docs` | builds the documents and fails on any warning |

`build/` is not part of the repository; every result is rebuilt from the committed files.

The SDC sets no slew limit on clock paths, so the clock slew limits are Liberty's, which the sign-off electrical check measures; the project has no clock slew script of its own.

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3. `make model` also needs Rumur (Debian package `rumur`).

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, the RTL freeze and the protocol model results.
- `doc/interface.rst`: ports, stream rules, registers, and the outcome wherever requests meet on one resource.
- `doc/design_review.rst`: the review cases and what covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/runs.rst`: the run table and the record of each run.
