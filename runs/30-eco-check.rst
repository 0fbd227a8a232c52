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

Changes (commit fb9e585)
========================

- ``eco_hold.tcl``: held nets keep the router's patches in their special
  wiring (``eco_wire_patches``, which reads the wire's raw entries; a
  patch in any other order than a path, a point and the rectangle makes
  the net one that is routed again, not held). On the flow's gcd example
  it decoded 507 patches, as many as the DEF of that layout holds, each
  on the layer of a shape of its own net or next to another patch.
- Check rounds (``eco_check.tcl``, ``AARE_ECO_CHECK_ROUNDS`` = 2): after
  the first route, each round reads the released layout in a session of
  its own with the router's checker and its own extraction. Nets in a
  marker that names a net which the ECO routed lose their wires, and each
  endpoint under ``AARE_ECO_ROUTED_HOLD_MARGIN`` (1 ps) gets a BUFx2.
  Both are routed again, with every net held that has no shape within the
  route margin of a marker or a new cell. The round after the last only
  reports; then the stage fills and writes its result.
- Each round is a session of its own: on gcd, a second detailed route in
  the session of the first stopped with DRT-0218 (a guide not connected)
  on nets that the first had routed, with or without new cells.
- On gcd, routing again only the nets of one marker with every other net
  held (no zone round it) went from 4 violations after iteration 0 to 86
  after iteration 40; with a zone of 1 um round the markers and new cells
  the same round ended clean.

Trials on gcd
-------------

The whole stage ran on gcd's routed layout with ``AARE_ECO_CHECK_ROUNDS``
= 1, a made-up marker added to round 1's checker report and a routed hold
margin of 15 ps (the pass that buffers an endpoint needs 60 ps of setup,
and gcd misses setup by 786 ps, so that condition was lifted in the trial
copy only). Round 1 found 3 markers (the made-up one and two of the
checker's own), put a BUFx2 on 16 endpoints and routed 346 nets again
with 66 held; round 2 found no marker, hold at 16.8 ps, and finished the
stage.

Known weaknesses
----------------

- The first route's retry after DRT-1231 (a pin without access point)
  still runs the router a second time in one session, which on gcd met
  DRT-0218 in check rounds. It has not been met in that path on the
  block.
- A round's buffers change nets whose estimates can again hide a hold
  miss on another load; the next round reads the extraction, but the
  round after the last only reports.
- The extraction for the stage's own reading before repair and the one in
  each round are written as two pieces of code that the duplicates tool
  lists as one pair.
