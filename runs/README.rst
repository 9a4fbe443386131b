Runs
====

One row for each run that reached a saved stage. Slack is setup slack at SS with 5% derate on cells
and nets, 10% on macros and 30 ps of uncertainty. For placed runs it comes from the stage's own
timing report with ideal clocks and placement parasitics, and hold is not timed. For routed runs it
comes from the sign-off command's report (extracted parasitics, propagated clocks), with hold at FF. The RTL and flow commit is the one
whose files the run read. The top runs up to top-route-8 timed the slices by views written without
their parasitics (``top_route_9.rst``), so their top slack figures are not comparable with later ones.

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

   * - slice-route-1
     - 311008c
     - flt_slice
     - GDS, whole sign-off
     - +22.3
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 15,779 cells, 47.4%

   * - slice-route-2
     - 41edc26
     - flt_slice
     - GDS, whole sign-off
     - +23.2
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 15,757 cells, 47.4%

   * - slice-route-3
     - 45bac79
     - flt_slice
     - GDS, whole sign-off, SIGNOFF PASS
     - +15.8
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - 15,194 cells, 47.2%

   * - top-route-1
     - 59c4cd9
     - ijiraq_flt
     - GDS, whole sign-off (fails)
     - -466.9 (flow, routed)
     - -82,570 (flow)
     - -31.8 (flow)
     - 156%, 448 edges
     - 25,609 router markers
     - die 820.4 x 451.7 um

   * - top-route-2
     - 707775e
     - ijiraq_flt
     - GDS, no whole sign-off
     - -433.6 (flow, routed)
     - -126,958 (flow)
     - -193.3 (flow)
     - 152%, 425 edges
     - 874 router markers
     - die 820.4 x 451.7 um

   * - top-route-3
     - ed119aa
     - ijiraq_flt
     - GDS, no whole sign-off (route gave up)
     - -50.0 (flow, routed)
     - -2,474 (flow)
     - +0.6 (flow)
     - 0 (-26.7 ps at global route)
     - 150,357 router markers
     - die 820.4 x 452.0 um

   * - slice-route-4
     - 75c3b64
     - flt_slice
     - whole sign-off, SIGNOFF PASS (layout of slice-route-3)
     - +15.8
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - 15,194 cells, 47.2%

   * - top-route-4
     - 75c3b64
     - ijiraq_flt
     - GDS, whole sign-off stopped in DRC
     - -34.2
     - -924
     - met (FF)
     - 0
     - 0 router markers; DRC about 1,000,000 (stopped)
     - die 820.4 x 452.0 um

   * - top-route-5
     - 8a0d7e9
     - ijiraq_flt
     - GDS, whole sign-off stopped in DRC
     - -52.0
     - -3,881
     - -9.5 (FF)
     - 0
     - 0 router markers; DRC 84,000 V6.S.1-2-3 and 261 M7.W.2 in 129 of 764 windows (stopped)
     - die 820.4 x 452.0 um

   * - top-route-6
     - ca949d0
     - ijiraq_flt
     - GDS, no sign-off
     - -170.1 (flow, routed)
     - -68,276 (flow)
     - +2.9 (flow)
     - 0 (-40.5 ps at global route)
     - 0 router markers
     - die 820.4 x 452.0 um

   * - top-route-7
     - feaa40b
     - ijiraq_flt
     - GDS, whole sign-off (FAIL)
     - -7.3
     - -7.3
     - -13.7 (FF)
     - 0
     - 0 router markers; DRC passes (764 of 3,818 windows)
     - die 820.4 x 452.0 um

   * - top-route-8
     - 1aec18b
     - ijiraq_flt
     - GDS, whole sign-off stopped in its DRC step
     - -7.6
     - -7.6
     - -4.3 (FF)
     - 0
     - 0 router markers; DRC not run
     - die 820.4 x 452.0 um

   * - slice-route-5
     - e4634cb
     - flt_slice
     - whole sign-off, SIGNOFF PASS (layout of slice-route-3, frozen RTL)
     - +15.8
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - 15,194 cells, 47.2%

   * - slice-route-6
     - 997a8a0
     - flt_slice
     - whole sign-off, SIGNOFF PASS (layout of slice-route-3, GDS without dates)
     - +15.8
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - 15,194 cells, 47.2%

   * - top-route-9
     - 9bcee32 less a3598ce
     - ijiraq_flt
     - GDS, sign-off slack and ir only
     - -76.0
     - -3,578
     - -27.7 (FF)
     - 0
     - 0 router markers; DRC not run
     - die 820.4 x 452.0 um

   * - top-route-10
     - 9bcee32
     - ijiraq_flt
     - GDS, whole sign-off, SIGNOFF OPEN (slack)
     - -32.3
     - -3,341
     - +2.0 (FF)
     - 0
     - 0
     - 44,179 cells

   * - top-route-12
     - 997a8a0
     - ijiraq_flt
     - GDS, whole sign-off, SIGNOFF OPEN (slack); the layout of top-route-10, GDS without dates
     - -32.3
     - -3,341
     - +2.0 (FF)
     - 0
     - 0
     - 44,179 cells

   * - top-route-13
     - 549c5bf
     - ijiraq_flt
     - GDS, whole sign-off, SIGNOFF OPEN (slack); the layout of top-route-10, ports timed from the mean clock arrival as a figure
     - -12.1
     - -73
     - +7.2 (FF)
     - 0
     - 0
     - 44,179 cells

   * - top-route-11
     - 9bcee32 and trial changes
     - ijiraq_flt
     - GDS, sign-off slack only
     - -29.9
     - -1,038
     - -19.0 (FF)
     - 0
     - 0 router markers; DRC not run
     - die 820.4 x 452.0 um

   * - top-route-14 draws
     - a112d78 to ca53061
     - ijiraq_flt
     - global route, seeds 1, 3 and 5 (``top_route_14.rst``)
     - -98.9 to +0.1 (flow)
     - -31,745 to -0.1 (flow)
     - not judged
     - 0
     - not run
     - die 820.4 x 452.0 um

   * - top-route-14
     - 0f4daa5
     - ijiraq_flt
     - GDS, whole sign-off (FAIL: levels, the slice's run older than the RTL; slack open)
     - -1.8
     - -1.8
     - +5.6 (FF)
     - 0
     - 0 router markers; DRC passes
     - die 820.4 x 452.0 um

   * - slice-route-7
     - 331777b
     - flt_slice
     - clean ``make signoff``, SIGNOFF PASS (same layout as slice-route-3)
     - +15.8
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - 15,194 cells, 47.2%

   * - top-route-14, clean run
     - 331777b
     - ijiraq_flt
     - clean ``make signoff``, SIGNOFF FAIL only on the stale pending row for slack
     - +3.2
     - 0
     - +5.6 (FF)
     - 0
     - 0 router markers; DRC passes
     - 41,810 cells, die 820.4 x 452.0 um

   * - slice-route-7, clean run 2
     - 239552f
     - flt_slice
     - clean ``make signoff``, SIGNOFF PASS, every own check passed (``eco_1.rst``)
     - +15.8
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - 15,194 cells, 47.2%

   * - top-route-14, clean run 2
     - 239552f
     - ijiraq_flt
     - clean ``make signoff``, SIGNOFF PASS, every own check passed (``eco_1.rst``)
     - +3.2
     - 0
     - +5.6 (FF)
     - 0
     - 0 router markers; DRC passes
     - 41,810 cells, die 820.4 x 452.0 um

   * - slice-eco-1
     - 386512a
     - flt_slice
     - ECO on the slice of slice-route-7, whole sign-off, SIGNOFF PASS (second run, ``--record``)
     - +15.7
     - 0
     - +1.6 (FF)
     - 0
     - 0
     - 15,300 cells, 47.2%; 153 added, 47 removed, 0 moved

   * - top-eco-1
     - 386512a
     - ijiraq_flt
     - ECO on the top of top-route-14, whole sign-off, SIGNOFF FAIL on the bench's case files and
       run count only (mended in d8ff5c1); own flat timing misses setup by under 0.05 ps
     - +2.6
     - 0
     - +5.5 (FF)
     - 0
     - 0 router markers; DRC passes
     - 41,903 cells; 122 added, 29 removed, 0 moved

   * - release run 1
     - e070c02
     - both, both revisions
     - clean ``make signoff RELEASE=1``: SIGNOFF PASS at all four configurations; every own check passed
       but the ECO top's flat setup (-0.04 ps) (``eco_1.rst``)
     - +15.8, +3.2, +15.7, +2.6
     - 0
     - +2.0, +5.6, +1.6, +5.5 (FF)
     - 0
     - 0
     - as slice-route-7, top-route-14, slice-eco-1, top-eco-1

   * - top-eco-2 (release run 2)
     - 8850e24
     - ijiraq_flt
     - ECO top with ten threshold swaps, on release run 1's build, whole sign-off ``--release``, SIGNOFF
       PASS, every own check passed, flat setup +3.1 ps
     - +3.1
     - 0
     - +5.5 (FF)
     - 0
     - 0 router markers; DRC passes
     - 41,903 cells; 122 added, 29 removed, 0 moved, 10 resized

   * - release run 3: slice-eco-2, top-eco-3
     - c5f2802
     - both, both revisions
     - clean ``make signoff RELEASE=1`` on the present build machine: SIGNOFF PASS on the base slice and
       top; the ECO stages gave new layouts (slice 165 cells added, top 116), and both ECO sign-offs
       failed only their record of these figures (``eco_1.rst``); every own check passed
     - +15.8, +3.2, +15.7, +3.1
     - 0
     - +2.0, +5.6, +1.7, +5.7 (FF)
     - 0
     - 0
     - base as slice-route-7 and top-route-14; ECO 15,312 and 41,897 cells

   * - release run 4
     - 967c386
     - both, both revisions
     - clean ``make signoff RELEASE=1``, the run of release 1.0: SIGNOFF PASS at all four
       configurations, every own check passed; ECO top run top-eco-4 (118 cells added)
     - +15.8, +3.2, +15.7, +3.0
     - 0
     - +2.0, +5.6, +1.7, +5.9 (FF)
     - 0
     - 0
     - base as slice-route-7 and top-route-14; ECO 15,312 and 41,899 cells
   * - slice-hold-1
     - work tree before 29decc4
     - flt_slice
     - routed, chains along the tree
     - +14.3 (flow)
     - 0
     - +9.7 (flow)
     - 0
     - 0
     - 1,140 hold buffers
   * - slice-hold-2
     - work tree before 29decc4
     - flt_slice
     - routed, hold margin 0
     - +13.6 (flow)
     - 0
     - +8.1 (flow)
     - 0
     - 0
     - 1,130 hold buffers
   * - slice-hold-3
     - work tree before 29decc4
     - flt_slice
     - routed, missing ends only before route
     - +12.0 (flow)
     - 0
     - +5.6 (flow)
     - 0
     - 0
     - 1,076 hold buffers
   * - slice-hold-4
     - work tree before 29decc4
     - flt_slice
     - routed, missing ends only everywhere
     - +17.0
     - 0
     - -0.48 (FF)
     - 0
     - 0
     - 14,017 cells, 721 hold
   * - slice-hold-5
     - work tree before c8adf9b
     - flt_slice
     - routed, strip minimum 40 ps
     - +13.96
     - 0
     - +4.60 (FF)
     - 0
     - 0
     - 13,425 cells, 135 hold
   * - slice-hold-6
     - work tree before c8adf9b
     - flt_slice
     - routed, chain ends by the ports
     - +19.34
     - 0
     - +4.36 (FF)
     - 0
     - 0
     - 13,456 cells, 143 hold
   * - slice-hold-7
     - 3cabc48
     - flt_slice
     - routed, siblings by distance
     - +22.6
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 13,456 cells, 157 hold
   * - top-hold-1
     - work tree before 29decc4
     - ijiraq_flt
     - stopped in detailed route
     - -146 (global route)
     - not read
     - not read
     - 0
     - not run
     - chain tail 765 um from its port
   * - top-hold-2
     - work tree before 29decc4
     - ijiraq_flt
     - stopped after two routed rounds
     - -22.8 (flow)
     - -6,179 (flow)
     - -17.6 (flow)
     - 0
     - not run
     - 1,588 hold at global route
   * - top-hold-3
     - work tree before 29decc4
     - ijiraq_flt
     - stopped in the hold session
     - -1.7 (flow)
     - -5.5 (flow)
     - -5.3 (FF session)
     - 0
     - not run
     - hold session padded 6,914
   * - top-hold-4
     - work tree before 75ec2de
     - ijiraq_flt
     - routed, hold session at missing ends
     - +7.5
     - 0
     - +3.25 (FF)
     - 0
     - 0
     - 38,596 cells, 2,361 hold
   * - top-hold-5
     - work tree before 75ec2de
     - ijiraq_flt
     - routed, view margins 10/5/2 ps
     - +3.5
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 39,823 cells, 4,196 hold
   * - top-hold-6
     - 3cabc48
     - ijiraq_flt
     - routed, missing ends at every stage
     - +3.0
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 39,052 cells, 2,264 hold
   * - slice-eco-3
     - 3cabc48
     - flt_slice ECO
     - routed ECO on release 1.1 base
     - +22.5
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 112 cells added, 48 removed
   * - clean run of 558dd56
     - 558dd56
     - both, both revisions
     - clean ``make signoff`` (no release bars): slice SIGNOFF PASS; top SIGNOFF FAIL on one slew pin and
       the recorded power; top clock skew 62.0 ps; ECO revision slice SIGNOFF PASS (slice-eco-3), ECO top stopped with one router marker; stopped at 15:44 UTC
     - +22.6, +3.0
     - 0
     - +3.6, +6.0 (FF)
     - 0
     - 0
     - as slice-hold-7 and top-hold-6
   * - top-eco-5
     - 3cabc48
     - ijiraq_flt ECO
     - stopped: 1 router marker left
     - not read
     - not read
     - not read
     - 0
     - 1
     - ECO not signed off
   * - top-eco-6
     - work tree before 66eab1b
     - ijiraq_flt ECO
     - routed on the base of the clean run of 558dd56, M7 kept out of the slices' edge bands
     - -17.7 (flow)
     - -2,393 (flow)
     - -11.3 (flow)
     - 0
     - 0
     - route test only, not signed off
   * - top-trim-1
     - work tree before 6e060a3
     - ijiraq_flt
     - routed, views' clock-to-output margin, trim session
     - +9.4
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - 38,045 cells, 2,203 hold
   * - top-eco-7
     - work tree before 6e060a3
     - ijiraq_flt ECO
     - routed ECO on top-trim-1, edge bands, no threshold swaps
     - +9.2
     - 0
     - +6.2 (FF)
     - 0
     - not run
     - 121 cells added, 28 removed
   * - release run 5
     - 626afa7
     - both, both revisions
     - clean ``make signoff RELEASE=1``: SIGNOFF PASS with the release bars at all four configurations,
       every own check passed; then ``make handoff``
     - +22.6, +9.4 (ECO +22.5, +9.2)
     - 0
     - +3.6, +6.2 (FF)
     - 0
     - 0
     - as slice-hold-7, top-trim-1, slice-eco-3 and top-eco-7
   * - release run 6
     - a1ac3e8
     - both, both revisions
     - clean ``make signoff RELEASE=1`` on the build machine that replaced release run 5's: SIGNOFF PASS
       with the release bars at all four configurations, every own check passed
     - +22.6, +9.4 (ECO +22.5, +9.2)
     - 0
     - +3.6, +6.2 (FF)
     - 0
     - 0
     - every verdict and figures line, flat slack and ECO cell count as release run 5; DEFs not
       compared, since release run 5's build folder is gone
   * - top-noise-1
     - work tree, not kept
     - ijiraq_flt
     - routed, the layout tool's noise cures off
     - -14.5
     - not read
     - +5.5 (FF)
     - 0
     - not run
     - 36,960 cells, 46 strip repeaters left

Records
-------

* ``slice_place_1.rst``: first slice placement with the engine.
* ``slice_route_1.rst``: the slice's first clock tree, routing, GDS and whole sign-off (slice-route-1
  to slice-route-3).
* ``top_route_1.rst``: the top's first clock tree, routing and GDS, the floorplan changes for
  congestion and the clock tree study (top-route-1 and top-route-2).
* ``top_route_3.rst``: the cell density and gcell findings, the RTL and flow changes that closed the
  top's detailed route, the top's sign-off runs and flat timing (top-route-3 to top-route-5).
* ``top_route_9.rst``: the slice views that had no parasitics, the grid over the slices, the ECO
  stage's hold trim, the scan of the reset synchronizers, what the top misses on corrected views, the
  hook rebuild and where the ports count from (top-route-8 to top-route-13).
* ``top_route_14.rst``: the closure of the base revision: the replay counter, the response merges,
  the table of flow against sign-off, the placement draw study and the clean run of commit 331777b.
* ``eco_1.rst``: the clean run of commit 239552f, the ECO room on the closed base, the ECO revision's
  runs (slice-eco-1, top-eco-1, top-eco-2), the hand-off of both revisions, the threshold swaps and
  release runs 1 to 4.
* ``release_1_1.rst``: release 1.1, the repair cells cut at their cause: the cell accounts of 1.0 and
  1.1, the chains along the tree, the causes of hold repair, the top's repair by net class, the views
  against flat timing, the runs slice-hold-1 to slice-hold-7, top-hold-1 to top-hold-6, slice-eco-3
  and top-eco-5, the clean run of commit 558dd56, the mends of its misses (runs top-eco-6, top-trim-1,
  top-eco-7 and top-noise-1), release run 5 and what failed or was not run.

Sign-off excerpts
-----------------

``excerpts/ci_signoff.txt`` holds the verdict lines of the sign-off command from a whole ``bash .ci/run``
on a clean clone of commit 9e05d90 (exit 0): sources and bench at both levels, the top's mutants
(open, 23 of 30 and 13 of 20 caught), and the early sign-off of both levels. ``excerpts/
slice_floorplan_check.txt`` holds the floorplan and scan check of the slice's placed DEF from the same run.

``excerpts/slice_route_6_signoff.txt`` and ``excerpts/top_route_13_signoff.txt`` hold the verdict lines of
the latest whole sign-off at each level; ``excerpts/top_route_13_flat_timing.txt`` holds the top's flat
timing summary and worst paths with the same constraints. ``excerpts/top_route_7_signoff.txt`` and
``excerpts/top_route_7_flat_timing.txt`` are those of run top-route-7, on the slice views without
parasitics.

``excerpts/release_5_signoff.txt`` holds the verdict lines of release run 5, release 1.1's clean
``make signoff RELEASE=1`` of commit 626afa7, and of the project's own checks in it.
``excerpts/release_6_signoff.txt`` holds those of release run 6, the same of commit a1ac3e8 on the build
machine that replaced release run 5's.

``excerpts/top_route_14_clean_signoff.txt`` and ``excerpts/top_route_14_clean_top_rerun.txt`` hold the
clean run of commit 331777b and the top's rerun without the stale pending row.
``excerpts/clean_239552f_signoff.txt`` holds the verdict lines and own checks of the clean
``make signoff`` of commit 239552f, ``excerpts/slice_eco_1_signoff.txt`` and
``excerpts/top_eco_1_signoff.txt`` those of the ECO revision's whole sign-off runs, and
``excerpts/release_1_signoff.txt`` those of release run 1 (clean ``make signoff RELEASE=1`` of commit
e070c02) and ``excerpts/release_2_signoff.txt`` those of release run 2 (the ECO top of commit 8850e24).
``excerpts/release_3_signoff.txt`` holds those of release run 3 (clean ``make signoff RELEASE=1`` of
commit c5f2802) and of the runs that renewed the ECO revision's recorded figures after it, and
``excerpts/release_4_signoff.txt`` those of release run 4 (clean ``make signoff RELEASE=1`` of commit
967c386), the run of release 1.0.
``excerpts/release_1_1_base_signoff.txt`` holds the verdict lines and own checks of the clean ``make
signoff`` of commit 558dd56, release 1.1's base.
