# ============================================================================
# aare_amsdu.toml
# Sign-off configuration of the flat block
# ============================================================================

include = "signoff/aare_amsdu.limits.toml"
design  = "design.json"

# The implementation's build folder; another run's folder is named with
# -D flow=FOLDER.
[vars]
flow = "build/flow"

# ---- Built views ------------------------------------------------------------
[files]
synth = "$flow/synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# ---- Modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/constraints/aare_amsdu.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/aare_amsdu.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ---- Macros -----------------------------------------------------------------
# The kit's fakeram models OR a write into the word; these overwrite it
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# ---- Scan -------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched into twelve chains after global placement"

# ---- Netlist structure ------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["host_tx_pn"]
reason = "reserved port, not read; the transmit PN comes from the station table (interface, Ports)"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "byte address of 32-bit registers, whose two low bits are ignored (interface, Register port)"

# ---- Crossings --------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset input, two-stage synchronizer in aare_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizer so that the tester drives reset directly"

# ---- Power ------------------------------------------------------------------
[power]
workload = "test=workload"

# ---- Goals ------------------------------------------------------------------
# Rates that the specification sets beyond the locked goals: all four
# streams at 85% on frames of four beats or more, and a stream alone at
# one beat a cycle on two-cell frames too, host_tx and sec_rx each
[[goal]]
figure = "bench_rate_60byte_min_pct"
min    = 85.0

[[goal]]
figure = "bench_rate_96byte_min_pct"
min    = 85.0

[[goal]]
figure = "bench_rate_128byte_min_pct"
min    = 85.0

[[goal]]
figure = "bench_rate_alone_5beat_pct"
min    = 100.0

[[goal]]
figure = "bench_rate_alone_sec_rx_5beat_pct"
min    = 100.0

[[goal]]
figure = "bench_rate_alone_sec_tx_1subframe_pct"
min    = 100.0

[[goal]]
figure = "bench_rate_alone_host_tx_short_pct"
min    = 100.0

[[goal]]
figure = "bench_rate_1subframe_min_pct"
min    = 85.0

[[goal]]
figure = "bench_rate_130byte_min_pct"
min    = 85.0
