Closed base, ECO room, ECO revision and release
===============================================

This record covers the runs that closed the base revision in one clean ``make signoff``, the room
that the two ECOs had on the closed base, the ECO revision built on it (runs slice-eco-1 and
top-eco-1), the hand-off of both revisions and the release run.

Clean run of the base revision
------------------------------

``make signoff THREADS=12`` on a clean clone of commit 239552f, with the build folder empty and
``signoff/pending`` empty, built both levels from their sources and ran the sign-off command and
the project's own checks. It gave SIGNOFF PASS on ``signoff/flt_slice.toml`` (29 checks) and on
``signoff/ijiraq_flt.toml`` (30 checks), and every own check passed (excerpt:
``excerpts/clean_239552f_signoff.txt``). The layouts are those of runs slice-route-7 and
top-route-14, and every figure equals the clean run of commit 331777b:

* slice: setup +15.8 ps at SS, hold +2.0 ps at FF, IR drop 0.41% (VDD), 15,194 placed cells,
  utilization 47.2%, mutants 29 of 30 and 19 of 20;
* top: setup +3.2 ps at SS, hold +5.6 ps at FF, IR drop 2.29% (VDD) and 1.99% (VSS), 41,810 placed
  cells, die 370,790 um2, port skew of ``clk`` 20.2 ps at SS against the 47.2 ps limit, mutants 28 of 30
  and 18 of 20;
* own checks: SLVT 0% at both levels, slice utilization 47.2%, channels 9.98 um and 10.8 um, all 80
  chains shifted, flat timing func setup +0.8 ps at SS and hold +24.7 ps at SS and +5.6 ps at FF,
  shift hold +39.1 ps at SS and +9.7 ps at FF, each with its failing case shown failing.

ECO room on the closed base
---------------------------

``make eco-room`` times, on each level's final layout and its ``6_final.spef``, the worst path of
each group that the ECOs change, one mode and corner a session (SS setup, SS hold and FF hold in
func; SS setup, SS hold and FF hold in shift). The sequential libraries are read without the clock
gates' condition, so that gated registers are timed in shift too. Slack in ps:

.. csv-table:: Slice (fence ECO)
   :header: "Group", "func SS setup", "func SS hold", "func FF hold", "shift SS setup", "shift SS hold", "shift FF hold"

   "move registers into the fence", 63.1, 44.0, 12.5, 9120.1, 44.0, 12.5
   "bank select and free bucket", 214.2, 44.7, 10.4, 9271.2, 44.7, 10.4
   "input queue head", 46.3, 43.7, 10.7, 2841.5, 43.7, 10.7
   "replay queue head", 47.9, 39.6, 9.7, 9104.9, 39.6, 9.7

.. csv-table:: Top (FAIL_STATUS ECO)
   :header: "Group", "func SS setup", "func SS hold", "func FF hold", "shift SS setup", "shift SS hold", "shift FF hold"

   "status sources (update path)", 29.5, 52.8, 17.4, 9086.5, 52.8, 17.4
   "register writes", 259.5, 67.5, 23.9, 9316.5, 67.5, 23.9
   "register read data", 259.5, 58.2, 15.4, 9316.5, 58.2, 15.4

The ECOs' paths start with at least 29.5 ps of setup and 9.7 ps of hold. The hold figures of these
groups are above the levels' worst hold (slice +2.0 ps, top +5.6 ps at FF), which lies elsewhere.

ECO revision
------------

Both ECOs were applied by ``make REVISION=eco`` to the closed base databases (commit 239552f's
layouts, built in the main build folder from commit 386512a):

* slice-eco-1: the patch removed 47 base gates of the row fence and the issue logic behind it and
  added 153 cells; no cell of the base moved and none was resized (``make eco-cells``, limit 300).
  The routed ECO stage read setup +9.2 ps and hold +6.1 ps on its own extraction. The slice's ECO
  flow took 71 s.
* top-eco-1: the patch removed 29 gates of the register read multiplexer and added 122 cells, the
  eight FAIL_STATUS flops among them, on existing leaves of ``clk`` and on existing chains; no cell
  of the base moved (limit 200). The ECO's own paths had +111 ps of setup or more in the flow.
  The top's ECO flow took 4 minutes. The ``[frozen] except`` list of ``signoff/ijiraq_flt_eco.toml``
  was taken again from this run's patch.

The whole sign-off of slice-eco-1 gave SIGNOFF FAIL on its first run only because
``runs/signoff.csv`` had no row for it; run again with ``--record`` it gave SIGNOFF PASS (29 checks):
setup +15.7 ps at SS, hold +1.6 ps at FF, IR drop 0.41%, 153 ECO cells, mutants 28 of 30 and 18 of 20.

The first whole sign-off of top-eco-1 (41 minutes, ``--record``) passed every layout, timing and
logic check: setup +2.6 ps at SS, hold +5.5 ps at FF, IR drop 2.29% (VDD), the frozen clock tree,
macros, pins and placement, equivalence, LVS, DRC on the deck's sample of windows, the clocks and the
122 ECO cells. It failed on the bench alone, in five checks (design, bench, coverage, mutants,
gatesim): the sign-off runs the bench from the project's root, where the ECO tests' case files do not
lie (they are written into the patched copy) and where ``eco_fence_c4.hex`` is the base tree's
version, and the ECO bench had 17 runs, where the sign-off takes twelve at most. Commit d8ff5c1
joins each ECO test to a base run of its kind (wrap, replay, same slice, registers, flood), each test
from its own reset and case file, and has the ECO design file name the copy's case files and pass
their folder to every run (``+cases``). On that commit the design, bench, coverage and mutant checks
of the ECO top pass (14, 16, 4 and 2 items; mutants 29 of 30 and 18 of 20), and the project's own ECO
simulation passes all twelve runs (CI). Gatesim was not run again before the release run.

The project's own checks of the ECO revision were run on the same databases (main build, commit
6275398's sources):

* slice: ECO cell count 153 (its failing case, 301 moved cells, fails), SLVT 0%, utilization 47.19%,
  clock skew 42.9 ps, all 8 chains shifted;
* top: ECO cell count 122 (its failing case fails), SLVT 0%, clock skew 42.7 ps, channels 9.98 and
  10.8 um, all 80 chains shifted (the eight FAIL_STATUS flops on them);
* flat timing of the ECO top: hold +24.6 ps at SS and +5.5 ps at FF in func, +39.1 ps and +9.7 ps in
  shift, but **setup misses by less than 0.05 ps** (printed -0.0 ps) on one path the ECO did not
  change: ``gen_rsp_slice[3].gen_rsp_port[0].u_rsp_fifo.credit`` in the south strip to
  ``u_slice3/u_credit.credit_return[0]`` inside slice 3. The same path reads +0.8 ps in the base
  revision's flat timing and +2.6 ps in the ECO top's sign-off, which reads the slice by its views.
  Against the base, the launch clock arrives 0.3 ps later and its edge is 0.3 ps slower at the flop,
  which adds 0.3 ps to the clock-to-output. The flop's leaf (``clknet_leaf_60_clk``) took none of the
  eight new flops, which went to leaves 36, 37 and 44 in the hub, so the change comes from the tree
  above the leaves and from the rerouted and refilled neighbourhood;
  the data arrives 0.8 ps later in all and is required 0.1 ps earlier. The flat check judges the slice's inside
  (its input buffer, an AND gate and two hold buffers) where the sign-off uses the view, which reads
  this pin 2.4 ps more kindly. The release run read the same miss (-0.04 ps); the threshold swaps
  below mend it.

Hand-off
--------

``make handoff`` at commit 386512a wrote every view of both revisions in 23 minutes (the base from
slice-route-7 and top-route-14, the ECO revision from slice-eco-1 and top-eco-1). The SPEF files are
now each level's ``6_final.spef``, which the open extractor writes as the sign-off does, in place of
a second extraction script. The slices' SPEF files of both revisions equal the sign-off's, line for
line below the date. The insertion delays that the SDC files state:

.. csv-table:: Mean clock arrival at the registers, ps
   :header: "Level and clock", "base SS", "base TT", "base FF", "ECO SS", "ECO TT", "ECO FF"

   "top, clk", 791.9, 597.9, 487.5, 792.1, 598.0, 487.6
   "top, pclk", 122.1, 88.5, 69.6, 122.1, 88.5, 69.6
   "slice, clk", 204.6, 150.5, 120.6, 204.7, 150.6, 120.6

Release run 1
-------------

``make signoff THREADS=12 RELEASE=1`` on a clean clone of commit e070c02 (build folder empty,
``signoff/pending`` empty; 19:21 to 22:12 UTC, 2 h 50 min) built both revisions from their sources and
ran the four sign-offs with the release bars and every own check (excerpt:
``excerpts/release_1_signoff.txt``). The layout tools replayed stages whose inputs they had seen; the
sign-off command ran in full.

* SIGNOFF PASS on ``flt_slice`` (29 checks), ``ijiraq_flt`` (30), ``flt_slice_eco`` (30) and
  ``ijiraq_flt_eco`` (31), each with ``--release``. Every figure equals the clean run of commit
  239552f and the runs slice-eco-1 and top-eco-1: base slice setup +15.8 ps and hold +2.0 ps, base top
  +3.2 ps and +5.6 ps, ECO slice +15.7 ps and +1.6 ps with 153 cells added, ECO top +2.6 ps and +5.5 ps
  with 122 added, 29 removed and none moved or resized.
* Every own check of the base revision passed, with each failing case failing, and so did every own
  check of the ECO revision but one: the ECO top's flat timing read setup -0.0 ps (-0.04 ps in the
  list below) on ``u_slice3/u_credit.credit_return[0]``, the miss described above, and ``make``
  exited with status 2. Hold in the same flat timing: +24.6 ps at SS and +5.5 ps at FF in func, +39.1
  ps and +9.7 ps in shift.

Threshold swaps for the flat timing (top-eco-2)
-----------------------------------------------

The cause of the miss is the slices' views: the ECO stage times the slices by them and reads +2.6 ps
on the path, where the flat timing reads -0.04 ps. The ECO stage cannot see it, and its repair holds
every base cell. The top's cells on the path are already at the low threshold except the launching
register, which the base flow gives the regular one like every register.

A session after the ECO script (``flow/ijiraq_flt/eco_vt.tcl``) now swaps the top's cells on every flat
register-to-register setup path under 3 ps (func, SS) to their low-threshold twins, which differ only in
the threshold implant (the two LEF libraries' cells are the same shapes), so that no cell moves and no
wire changes. ``scripts/flat_vt_swaps.tcl`` writes the list from the flat timing of the ECO top built
without it (``make REVISION=eco LEVEL=ijiraq_flt VT_SWAPS= vt-swaps``); the committed list
``flow/ijiraq_flt/eco_vt_swaps.tcl`` comes from release run 1's build. Nine ends lay under 3 ps there
(-0.04 to +2.95 ps, into slices 3 and 7 and one merge register), and ten cells were listed: nine
launching registers (SDFHx1) and one OA332x1. Hold buffers and the slices' cells are never listed. The
swap session stops if a listed cell is missing or has another master; ``make vt-swaps-fails`` shows
a list with a missing cell and one with the wrong master refused, with no cell swapped.

A first list, taken from the main build, held nine registers: there the ECO stage had given 118
cells added in place of 122, after one run of the stage whose script had been edited stopped on two
router markers, and that build read +0.06 ps without swaps. With its list, that build's flat setup
rose to +3.0 ps (the worst end then a merge register, not a slice pin) and its flat hold at FF was
+5.9 ps; SLVT stayed at 0%, the nine registers swapped were counted as resized (118 added, none moved),
skew was 42.3 ps and all 80 chains shifted. The ECO stage of a clean build gave 122 cells in each of
three runs (top-eco-1, release run 1 and release run 2); the 118-cell result of the main build was
not explained.

Release run 2 (top-eco-2)
-------------------------

Release run 1's clone was brought to commit 8850e24, and on its build ``make REVISION=eco
LEVEL=ijiraq_flt abstract gds eco-design eco-cells`` rebuilt the ECO top (the ECO script's session as
before, then the swap session, fill, extraction and GDS), ``signoff run signoff/ijiraq_flt_eco.toml -j
12 --release`` signed it off, and every own check of the ECO top ran (22:18 to 23:23 UTC; excerpt:
``excerpts/release_2_signoff.txt``). The base and the ECO slice were not built or signed off again:
their files are unchanged from e070c02.

* SIGNOFF PASS, 31 checks, with the release bars: setup +3.1 ps at SS (+2.6 ps before the swaps),
  hold +5.5 ps at FF, IR drop 2.29%, port skew 20.3 ps, mutants 29 of 30 and 18 of 20; ``frozen``
  passed with the ten swapped cells, which it counts as resized, not moved (122 added, 29 removed,
  10 resized, 0 moved).
* Own checks: ECO cell count 122 with its failing case failing, both bad swap lists refused, SLVT 0%
  (RVT 25.5%, LVT 74.5%), clock skew 42.7 ps, channels passed, all 80 chains shifted (38,944 flops),
  flat timing func setup +3.1 ps at SS, hold +24.6 ps at SS and +5.5 ps at FF, shift hold +37.5 ps at SS
  and +9.7 ps at FF.

Release run 3 (slice-eco-2, top-eco-3)
--------------------------------------

``make signoff THREADS=12 RELEASE=1`` on a clean clone of commit c5f2802 (build folder empty,
``signoff/pending`` empty), on the build machine that replaced the one of release runs 1 and 2
(00:25 to 02:43 UTC, 2 h 18 min, exit 2; excerpt: ``excerpts/release_3_signoff.txt``).

* The base revision came out as before, figure for figure: SIGNOFF PASS on ``flt_slice`` (29 checks;
  setup +15.8 ps, hold +2.0 ps) and ``ijiraq_flt`` (30; +3.2 ps, +5.6 ps), and every own check of the
  base passed, flat setup +0.8 ps.
* The ECO slice's stage gave another layout from the same base database: 165 cells added in place of
  153 (47 removed, none moved or resized), setup +15.7 ps and hold +1.7 ps. The ECO top's synthesis
  reads the ECO slice's views, so it changed too (14,806 cells in place of 15,142), and its stage
  added 116 cells (29 removed, none moved, the ten threshold swaps applied), setup +3.1 ps and hold
  +5.7 ps. Why is told under "Repeatable patch" below.
* Both ECO sign-offs failed only the ``record`` check, on these figures (eco_cells 165 against 153,
  116 against 122, and the top's synth_cells), and the ECO top's ``levels`` check on the ECO slice's
  verdict; every other check passed (29 each). Every own check of the ECO revision passed: ECO cell
  counts with their failing cases, both bad swap lists refused, SLVT 0%, slice utilization 47.2%,
  clock skew 43.1 ps (slice) and 42.6 ps (top), channels, all chains shifted (8 in the slice, 80 at
  the top with 38,944 flops), flat timing func setup +3.1 ps at SS, hold +24.8 ps at SS and +5.7 ps at
  FF, shift hold +37.8 ps at SS and +9.7 ps at FF.

On the same build, ``signoff run signoff/flt_slice_eco.toml -j 12 --record`` (SIGNOFF PASS, 29
checks) wrote the ECO slice's figures to ``runs/signoff.csv``, and ``signoff run
signoff/ijiraq_flt_eco.toml -j 12 --only size,frozen,goals --record`` the ECO top's synth_cells and
eco_cells (commit 967c386). The ECO top's other figures lay within the record's 2%.

Release run 4
-------------

``make signoff THREADS=12 RELEASE=1`` on a clean clone of commit 967c386 (build folder empty,
``signoff/pending`` empty; 02:57 to 05:28 UTC, 2 h 31 min, exit 0; excerpt:
``excerpts/release_4_signoff.txt``). This is the run of release 1.0.

* SIGNOFF PASS with ``--release`` on ``flt_slice`` (29 checks), ``ijiraq_flt`` (30), ``flt_slice_eco``
  (30) and ``ijiraq_flt_eco`` (31), the record check included.
* The base revision and the ECO slice equal release run 3's, DEF for DEF (SHA-256): slice-route-7,
  top-route-14 and slice-eco-2. The ECO top's patch differed (see below) and its stage added 118
  cells, 29 removed, none moved, 10 resized (run top-eco-4): setup +3.0 ps at SS, hold +5.9 ps at FF,
  IR drop 2.29% VDD and 1.99% VSS, port registers within 20.1 ps of their mean arrival, 1,017,190
  stock-rule markers not judged, mutants 29 of 30 and 18 of 20.
* Every own check of both revisions passed, each failing case failing. Base: flat setup +0.8 ps, hold
  +24.7 ps at SS and +5.6 ps at FF, shift hold +39.1 ps and +9.7 ps, skew 42.8 ps, 80 chains of 38,936
  flops. ECO: cell counts 165 and 118, both bad swap lists refused, SLVT 0%, slice utilization 47.2%,
  skew 43.1 ps (slice) and 42.3 ps (top), channels, 8 and 80 chains shifted (38,944 flops at the top),
  flat func setup +2.9 ps at SS, hold +24.9 ps at SS and +5.9 ps at FF, shift hold +37.4 ps and +9.7 ps.

Afterwards ``signoff run signoff/ijiraq_flt_eco.toml -j 12 --only size,frozen,goals --record`` on the
same build wrote the ECO top's eco_cells, 118, in place of 116 (release run 4 had passed the record
check at 118 against 116, within its 2%).

``make handoff THREADS=3`` on the same clone and build (04:58 to 05:25 UTC, beside the run's last
sign-off, and again after it for the manifests) wrote every view of both revisions. Each SPEF file
equals the sign-off's parasitics of its level and corner line for line below the date, in both
revisions, and the mean clock arrivals that the SDC files state equal the sign-off's clock check:
top ``clk`` 791.9, 597.9 and 487.5 ps (base) and 792.2, 598.1 and 487.7 ps (ECO) at SS, TT and FF,
``pclk`` 122.1, 88.5 and 69.6 ps in both, slice ``clk`` 204.6, 150.5 and 120.6 ps (base) and 204.7,
150.6 and 120.6 ps (ECO). The manifests name SIGNOFF PASS for each level's DEF.

Repeatable patch
----------------

Release run 4 built the ECO top from the same synthesized netlist as release run 3 (the same file),
yet its patch differed and its stage added 118 cells in place of 116. Two patch files, one
rectification order: rounds 6 to 8 took the same three base nets in another order. The patch script
(``scripts/eco_patch.py``) ordered the gates of its simulation by iterating a Python set of cell
names, so the order, and with it which of several equal rectifications came first, followed the
string hash seed that Python draws for each run. Run by hand on release run 4's inputs under seeds
1, 2 and 3, the script wrote two different top patches and, for the slice, two different patches
(seed 3 differed). Every patch was proved equal to the new netlist at all ends; only the cells and
their count differ.

Commit df942b3 takes the loads in the netlist's order instead. Under seeds 1, 2 and 3 it writes one
slice patch and one top patch, and these equal release run 4's byte for byte. On release run 3's
build, brought to df942b3, ``make REVISION=eco LEVEL=flt_slice gds eco-design eco-cells`` and ``make
REVISION=eco LEVEL=ijiraq_flt abstract gds eco-design eco-cells`` (04:50 to 04:56 UTC) rebuilt the ECO
revision: 165 and 118 cells added, and the final DEF, GDS and netlist of both levels and the slice's
SS view equal release run 4's (SHA-256). The sign-off command was not run on that build again.
Release run 4's own build, brought to df942b3 for the ECO picture, ran the patch script again
(05:42 UTC): both patches and both ECO DEFs stayed byte for byte as they were.

The earlier machine's ECO layouts (153 and 122 cells) fit the same cause, but their patch files were
not kept, so that was not shown.
