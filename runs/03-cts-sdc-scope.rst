========================================
Run 03: Clock Tree Hook Stops on the SDC
========================================

.. sectnum::

Run
===

The first clock tree run took the placement of run 02 and the hooks
``cts_pre.tcl`` and ``cts_post.tcl`` as first written. ORFS was called by
hand with ``CTS_SNAPSHOTS=1``, so that the database before timing repair was
kept for work on the hook. The tree itself was built in 22 seconds.

Result
======

The run stopped in ``cts_post.tcl`` when it read the SDC again after the
tree::

    Error: cts.tcl, 90 can't read "aare_outside": no such variable

Cause and fix
=============

ORFS sources each hook inside a procedure, so a plain ``source`` of the SDC
made its variables local to that procedure, and the SDC's ``aare_budget``
procedure, which reads ``aare_outside`` as a global, found nothing. Read
through ``read_sdc`` or by sign-off, the same file works. The hook now
sources the SDC with ``uplevel #0``, at the global level, and the SDC is
unchanged.

The same run also tapped each SRAM clock straight onto a tree net chosen
by arrival at 0.5 ps for each um of distance. The taps lay up to 124 um from
the SRAM clock pins, whose 25 fF equals about 40 flop clock pins. Run 04
gives each SRAM a buffer of its own.

Not checked
===========

No timing after the tree was reported by this run.
