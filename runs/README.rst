Runs
====

One row for each run that reached a saved stage. Slack is setup slack at SS with 5% derate on cells
and nets, 10% on macros and 30 ps of uncertainty, from the stage's own timing report with ideal clocks
and placement parasitics. Hold is not timed before the clock tree. The RTL and flow commit is the one
whose files the run read.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 12 9 8 8 9 7 13

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - slice-place-1
     - c5f73a4
     - flt_slice
     - detailed placement
     - +63.7
     - 0
     - not timed
     - 0 (global route probe)
     - not run
     - core 30,990 um2, 46.4%

   * - top-place-1
     - fd024fc
     - ijiraq_flt
     - detailed placement
     - +11.8
     - 0
     - not timed
     - not run
     - not run
     - die 810.4 x 428.0 um

Records
-------

* ``slice_place_1.rst``: first slice placement with the engine.

The top run has no record of its own yet. Its report excerpt (``reports/4_place_slack.rpt``)::

   worst slack max 11.8
   tns max 0.0

Sign-off excerpts
-----------------

``excerpts/ci_signoff.txt`` holds the verdict lines of the sign-off command from a whole ``bash .ci/run``
on a clean clone of commit 9e05d90 (exit 0): sources and bench at both levels, the top's mutants
(open, 23 of 30 and 13 of 20 caught), and the early sign-off of both levels. ``excerpts/
slice_floorplan_check.txt`` holds the floorplan and scan check of the slice's placed DEF from the same run.
