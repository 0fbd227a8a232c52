# Aare-AMSDU

Aare-AMSDU is the A-MSDU aggregation and de-aggregation engine of a tri-band Wi-Fi 7 access-point SoC. Transmit MSDUs from host DMA are stored in a 64 KB buffer of 16 SRAM banks, queued per station and packed into A-MSDUs with their packet numbers for the encryption engine. Decrypted A-MSDUs from the encryption engine are checked for replays and malformed lengths and split back into MSDUs for host DMA. The block is one flat ASAP7 macro on one clock at 941 ps (1.0625 GHz), with 23 SRAM macros and four 128-bit streams.

![Placed layout, run 08](runs/place-head.png)

## Targets and results

The figures below come from the runs named in the last column. Layout figures are from run 08, the placement of commit `acded40`, whose RTL is the RTL of this README's commit; bench, coverage and mutant figures are from the same RTL. The clock tree and global route have run only on earlier RTL (runs 03 to 06). The design is **not signed off**: routing and the full sign-off run are still open.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 941 ps at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup WNS +7.82 ps after placement (ideal clock) | runs/08-place-head.rst |
| Hold | closed at FF, 8 ps uncertainty | -12.75 ps before the clock tree (SRAM inputs), open | runs/08-place-head.rst |
| Size | about 50,000 cells (estimate), 23 SRAM macros | 71,800 cells after synthesis, 23 macros | runs/08-place-head.rst |
| Utilization | 46% at the start | 46.4% at the floorplan | runs/08-place-head.rst |
| Outline and aspect | 1:1 to 1.25:1 | die 306.612 x 270.000 um, 1.136 | runs/08-place-head.rst |
| Vt mix | SLVT at most 32% of cells | 6.1% after placement | runs/08-place-head.rst |
| Scan | 12 balanced chains | 12 chains of 1,437 to 1,438 flops | runs/08-place-head.rst |
| Throughput, all four streams | at least 85% | 98.80% (rate_all_min_pct) | bench run workload |
| Throughput, each stream alone | 100% | 99.73% (rate_alone_min_pct), open | bench run alone |
| Throughput, 60-byte frames on all four streams | at least 85% (frames of four beats) | 46.47% on sec_tx, open | bench run stress |
| Bank access latency | at most 5 cycles, equal for all 16 banks | 5 cycles on every bank and both read ports, RTL and synthesized buffer | runs/bank_latency.csv |
| Line and branch coverage | 90% | 99.8% lines, 99.4% branches | signoff coverage |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 18 of 20 | signoff mutants |
| Static IR drop, routing, DRC, LVS | 3% per rail, clean | not run yet | |

## Status

Closed: the full-size RTL of every unit with all 23 macros, the twelve-run bench (all pass on the RTL), coverage, mutants, the Murphi protocol models (`make model`), and placement on the planned floorplan with setup met at SS (run 08).

Open, with the reasons in `signoff/pending` and `runs/`: the stream-alone rate 0.27 points short of 100%; 60-byte frames on all four streams (46.5% on sec_tx); hold before the tree; the clock tree and global route have run only on earlier RTL, and detailed routing, GDS and the hand-off views not at all; the full sign-off run (`make signoff`) has not been run, so RTL freeze is not declared. The four-state simulation runs in Icarus on Verilog that Yosys elaborates from the RTL, because Icarus 13 rejects the variable indices into packed arrays of the buffer manager.

## Use

`make ci` is the test command; `.ci/run` installs what it needs and calls it. It runs the bench, mutants and coverage through `signoff`, the flow through global placement, `signoff run --early` on the placed database and the project's floorplan check.

| Command | What it does |
|---|---|
| `make bench` | bench on the RTL (`signoff` groups lock, design, bench) |
| `make mutants`, `make coverage` | mutant and coverage checks of `signoff` |
| `make model` | Murphi protocol models with Rumur (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | ORFS stages; each reruns only when the content of its inputs changes |
| `make views` | GDS, LEF abstract, SS and FF Liberty, netlist, SPEF, SDC and pin order under `build/views` |
| `make signoff` | every stage to GDS, the views, the full `signoff run` and the project's checks; written, not yet run end to end |
| `make fourstate`, `make latency`, `make targets` | the project's own checks |
| `make docs` | builds the documents and fails on any warning |

`build/` is not part of the repository; every result is rebuilt from the committed files.

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3. `make model` also needs Rumur (Debian package `rumur`).

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and the protocol model results.
- `doc/interface.rst`: ports, stream rules, registers, and the outcome wherever requests meet on one resource.
- `doc/design_review.rst`: the review cases and what covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/runs.rst`: the run table and the record of each run.
