=====================================================
Run 30: ECO Check Rounds on the Released Layout
=====================================================

.. sectnum::

Reason
======

Run 29's final layout after the ECO stage (record 29-clean-build) left
two items open in sign-off: 131 routing markers in
``routing/violations.txt`` (132 by sign-off's item count) where the ECO's
held route counted none, and hold 0.2 ps short at FF on bank 12's
write-data register to its SRAM's ``wd_in[28]``. Both were traced on run
29's databases in the build cache before anything was changed.

Trace of the routing markers
============================

Each net named in ``violations.txt`` was read from the ECO's input (the
router's database, ``5_route_pre_eco.odb``) and from the final layout,
once as the shapes that the path iterator of ``eco_hold.tcl`` gives and
once as the raw wire entries (opcode and operand). The router's own
database before the fill stage (``5_2_route.odb``) matched the ECO's input
on every one of those nets.

- The path iterator leaves out the router's patches (RECT entries). The
  ECO's input holds 1,525 of them on 179 of the 206 nets read; the held
  nets were handed to the router without them.
- 94 of the 206 nets differ between the two databases. 22 were routed
  again with new shapes. In the other 72 the shapes are the same and the
  wire has 1 to 5 more patches: the ECO's route took those nets again
  (they lay near a changed cell), kept their shapes and added patches.
- Of the 131 markers, 117 have a patch that the ECO's route added within
  60 nm of the marker, on the net that it routed again. 11 more lie
  between a held net and a net routed again with new shapes, and in 3 the
  trace did not parse a name (names with escaped brackets). In 116 of the
  131 one net of the marker was held.

Example, marker 4 (M3 corner spacing at 292.455, 97.661 um): the ECO's
route added to ``_002429_`` an M3 patch of 18 x 20 nm below a via, which
ends level with the top of held net ``_002467_``'s via landing 18 nm to
the right. Seen from the router's side, the patch's corner faces no
shape; seen from the held net's corner, the patch lies inside its corner
spacing of 20 nm. The router does not judge the corners of special
wiring, which the held nets are during its run, so it counted nothing.
Sign-off's check (the router's checker on the layout read back with every
net regular) sees both corners.

Trace of the hold endpoint
==========================

The ECO stage's own steps were run again on run 29's routed database in a
scratch work folder, with the endpoint's path reported at FF after each
step (``5_route_eco_before.spef`` read for both corners, as the stage
reads it):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Slack to ``wd_in[28]`` at FF
   * - Before repair
     - -0.218 ps
   * - Clock pin moved off its trunk
     - -0.218 ps
   * - Incremental global route started
     - -0.218 ps
   * - After setup repair
     - -0.218 ps
   * - After hold repair
     - +7.908 ps

The path after the hold repair is the same three cells. What changed is
the launching register's QN net, which also drives a second load: the
repair put a hold buffer on that load, and the resizer's estimate of the
changed net rose from 6.02 fF (extracted) to 8.37 fF, which made QN 5.4
ps slower and the inverter 2.7 ps slower. Routed and extracted again,
the net reads 6.02 fF and the path -0.21 ps. The route took nothing from
this path; the repair's estimate of a net that it changes hid the miss on
the net's other load.

Changes
=======

Commit fb9e585 changed the ECO stage in three ways, tried on the flow's
gcd example before the block:

- ``eco_hold.tcl``: held nets kept the router's patches in their special
  wiring (read from the wire's raw entries). On gcd it decoded 507
  patches, as many as the DEF of that layout holds.
- Check rounds (``eco_check.tcl``): after the first route, each round
  reads the released layout in a session of its own with the router's
  checker and its own extraction. Nets in a marker that names a net which
  the ECO routed lose their wires, and each endpoint under
  ``AARE_ECO_ROUTED_HOLD_MARGIN`` (1 ps) gets a BUFx2. Both are routed
  again, with every net held that has no shape within the route margin
  of a marker or a new cell. The round after the last only reports; then
  the stage fills and writes its result.
- Each round is a session of its own: on gcd, a second detailed route in
  the session of the first stopped with DRT-0218 (a guide not connected)
  on nets that the first had routed, with or without new cells. Routing
  again only the nets of one marker with every other net held (no zone
  round it) went from 4 violations after iteration 0 to 86 after
  iteration 40; with a zone of 1 um round the markers and new cells the
  same round ended clean.

On gcd the whole stage ran with one check round, a made-up marker added
to round 1's checker report and a routed hold margin of 15 ps (the pass
that buffers an endpoint needs 60 ps of setup, and gcd misses setup by
786 ps, so that condition was lifted in the trial copy only). Round 1
found 3 markers (the made-up one and two of the checker's own), put a
BUFx2 on 16 endpoints and routed 346 nets again with 66 held; round 2
found no marker, hold at 16.8 ps, and finished the stage.

First attempt on the block
--------------------------

``make signoff RUN=30`` started at 08:35 from commit fb9e585 on run 29's
routed database (every stage before the ECO kept). The ECO's repair gave
run 29's figures (192 cells, 54 hold buffers by the resizer's count, 19
port-path BUFx2), and its first route held 97,018 nets with 1,728,154
shapes, 146,901 of them patches, and routed 6,885 again. The route read
2,286 violations after iteration 0 (run 29: 927) and 1,898 after
iteration 1 (run 29: 527), 1,168 of them end-of-line keep-outs on M2,
and stopped in iteration 2 on DRT-1231 (``u_buffer.g_bank[1].u_slice.
sram_write_data[57]$_DFF_P_/SE`` without an access point). Its retry in
the same session read 4,197 and 3,778 and met DRT-1231 again on another
pin in iteration 2. The run was stopped at 10:15.

Commit f49ee8b therefore leaves the patches out of the held wiring again,
so that the route sees run 29's geometry, and lets the check round find
what their absence causes. A route that stops on DRT-1231 now leaves its
zone in a file, and the next session routes it again instead of the same
session. The stage takes one check round, so that the final stage and
sign-off's layout checks fit in the session. On gcd a zone file before
round 1 routed 27 nets with 405 held, and the round after the last
reported a made-up marker and finished the stage.

Second attempt on the block
---------------------------

``make final`` started at 10:24 from commit f49ee8b on run 29's routed
database. The ECO's repair and first route repeated run 29's exactly
(97,023 nets held, 6,880 routed again; 927, 527, 513, 7 and 0 violations)
and ended at 11:10. Check round 1, in a session of its own, read::

    [INFO FLW-0826] Check 1: 1028 markers, 745 between held nets alone; 283 markers with 293 nets to route again
    [INFO FLW-0802] check 1 setup WNS     4.0 ps  TNS       0.0 ps     0 endpoints
    [INFO FLW-0803] check 1 hold  WNS    -0.2 ps  TNS      -0.2 ps     1 endpoints
    [INFO FLW-0828] Check 1: 1 BUFx2 on endpoints under 1 ps of hold
    [INFO FLW-0820] Held for the ECO's route: 96533 nets, 1500257 shapes; 7506 nets near a changed cell or marker are routed again.

The checker in the stage's session counts 1,028 markers where sign-off's
routing check, which leaves out the false markers at the checker's tile
edges, counted 131 on run 29's layout; the 745 between held nets alone
are not routed, but the 283 that name a net the ECO routed include such
tile-edge markers too. The round's route went 1,923, 83, 28, 7, 7 and
ended after 11 iterations with 4 metal spacing violations by the
router's count, so the stage stopped (FLW-0810, more violations than the
router's database had) and left no layout. Sign-off read nothing of run
30. Each of the 4 lies between a signal net and a clock net under the
clock's non-default rule (M4 three times, M6 once); the router's report,
cut to the first two::

    violation type: Metal Spacing
        srcs: net:net22905 net:clknet_0_u_manager.descriptor_slot\[8\].entry_clk
        bbox = (181.8250, 166.4880) - (182.0090, 166.5120) on Layer M4
    violation type: Metal Spacing
        srcs: net:clknet_4_10__leaf_u_buffer.g_bank\[4\].u_slice.u_write_data_gate.gated_clk net:net35578
        bbox = (161.5570, 249.5040) - (163.5710, 249.5360) on Layer M6

Why they stayed was not examined; the next step is to leave
the tile-edge markers out of the round as sign-off does, which shrinks
its zone, and to read the 4 violations in ``5_route_eco_drc.rpt``.

Known weaknesses
----------------

- A round's buffers change nets whose estimates can again hide a hold
  miss on another load; the round after the last only reports.
- Markers between the nets that a round routes and nets still held can
  arise again at the edge of the round's zone, for the same reason as in
  run 29; with one round these are only reported.
- The extraction for the stage's own reading before repair and the one in
  each round are written as two pieces of code that the duplicates tool
  lists as one pair.
