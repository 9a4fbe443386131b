Release 1.1: repair cells cut at their cause
============================================

Release 1.0 (commit 967c386) placed 163,362 cells, of which 11,650 were hold buffers on scan paths alone
and about 7,000 more were hold buffers on functional paths. Release 1.1 keeps the RTL, ports, outline,
floorplan and targets, and changes four things in the flow: the chains are cut again along the clock
tree, hold repair pads only the ends that miss its margin, the slice's strip inputs take a minimum input
delay, and the slice's timing views are written on the sign-off's parasitics with a margin for what the
model leaves out.

Cell account of release 1.0
---------------------------

``scripts/cell_account.py`` sorts every placed cell of a level by class and the hold buffers by where
their paths end. On release 1.0's layouts (clean build of commit 96cd110, byte for byte those of
release run 4):

.. list-table::
   :header-rows: 1

   * - Class
     - Slice
     - Top
   * - synthesized logic
     - 6,940
     - 7,268
   * - scan flops (and scan multiplexers at the top)
     - 4,007
     - 6,888
   * - clock tree (buffers and gates)
     - 383
     - 992
   * - port buffers
     - 465
     - 587
   * - planned repeaters
     - 0
     - 2,453
   * - setup repair (rebuffering, logic rebuilt)
     - 1,490
     - 9,205
   * - slew repair
     - 0
     - 7,207
   * - hold repair
     - 1,909
     - 7,210
   * - of which ending only at scan-in pins
     - 868
     - 4,259
   * - of which ending only at scan pins and ports
     - 0
     - 462
   * - of which ending at a data pin, a macro pin, other
     - 658, 291, 92
     - 1,532, 0, 957
   * - placed cells
     - 15,194
     - 41,810

The account follows a hold buffer's path through other repair cells, so 10 top buffers that reach scan
pins only through setup repair count as scan, which gives 4,721 against the 4,711 counted on hold buffers
alone.

Hold on scan paths
------------------

In release 1.0 the chains were stitched by location after the first global placement, across leaves and
clock gates. On the routed slice 2,909 of 4,007 scan links joined flops of different leaves, and 860 of
them carried hold buffers, against 33 of 933 links within one leaf. Nearly all the buffered links had
launch and capture within 5 ps of each other at the end, and 15 to 25 ps of slack with their buffers,
so the buffers were put in at the clock tree and global route stages on estimated wires and by padding
(below).

The chains are now cut again once the tree is built (``flow/common/scan_order.tcl``), in the tree's order,
and given back to their ports. The first version ordered siblings by clock arrival, which made the scan
links 2.6 times longer in the slice and 1.5 times at the top (top links up to 765 um). Siblings now
follow one another by distance.

Hold repair
-----------

The 50 worst hold-buffered functional paths of each level at FF, read with the hold buffers taken out
of release 1.0's clock tree stage, all have one cause:

* Slice: 48 are strip inputs into the input registers (``u_in_queue.in0_lookup``, ``in1_lookup``),
  which are clocked 15 to 19 ps after the register that the port delays count from, with a minimum
  input delay of 0, 10 ps of uncertainty and 6 ps of library hold. Two are bank write enables into
  macros whose clock pins sit 41 to 43 ps after the launching flop, against the macro's 50 ps hold. Of
  the 362 failing functional ends among the worst 400, 325 are strip inputs and 38 macro inputs.
* Top: all 50 are lookup request ports into ``u_lookup_in0.skid_key`` and ``u_lookup_in1.skid_key``.
  These registers hang behind the skid bank's clock gate and two more tree levels, and are clocked 59 to
  63 ps after the register that the port delays count from. Of the 333 failing functional ends among
  the worst 596, all are ports into the lookup and APB input registers.

On top of these causes the layout tool's hold repair pads ends that already meet the margin: at the
slice's global route it found one end under the 5 ps margin and added 755 hold buffers, at the top's
global route 564 ends took 3,463. The fixes:

* Every hold repair of the slice, the top's clock tree and global route stages, the repair rounds on
  routed wires and the top's hold session at FF repair only the ends that miss the margin (the layout
  tool's hook). In run top-hold-3 the top's hold session padded four ends with 6,914 buffers; with the
  hook it took 3 to 4.
* The slice's strip inputs take a minimum input delay of 40 ps (Ijiraq-FLT specification, Hub-to-slice
  hop), because the top delivers them at least 81 ps after the slice's register mean.
* The hold session's margin is 4 ps in place of 3 ps, so that the top's hold stays within 2 ps of
  release 1.0's +5.6 ps.
* The two-corner layout stages time ports from the register nearest the mean at each corner, which read
  the lookup inputs' hold about 25 ps worse than the sign-off (-30.3 ps against -5.3 ps in run
  top-hold-3). Repairing only the ends that miss leaves them to the hold session at FF on the sign-off's
  parasitics. The tree's late skid branch itself was not changed.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Placed cells
     - Result
   * - slice-hold-1
     - chains cut along the tree (siblings by arrival)
     - 1,140
     - not counted
     - scan-only 13, flow hold +9.7 ps
   * - slice-hold-2
     - and hold margin 0 behind the tree
     - 1,130
     - not counted
     - padding unchanged
   * - slice-hold-3
     - margin 5, only ends that miss, clock tree and global route
     - 1,076
     - not counted
     - routed rounds still padded 355
   * - slice-hold-4
     - and the routed rounds
     - 721
     - 14,017
     - sign-off hold -0.48 ps on a strip input
   * - slice-hold-5
     - strip inputs' minimum 40 ps
     - 135
     - 13,425
     - sign-off +13.96 / +4.60 ps
   * - slice-hold-6
     - chain ends next to the ports
     - 143
     - 13,456
     - sign-off +19.34 / +4.36 ps
   * - slice-hold-7
     - siblings by distance
     - 157
     - 13,456
     - sign-off +22.60 / +3.62 ps
   * - top-hold-1
     - chains along the tree, only missing ends behind the tree
     - not finished
     - not finished
     - stopped in route: global route -146 ps with a chain tail 765 um from its port
   * - top-hold-2
     - chain ends next to the ports
     - 1,588 at global route
     - not finished
     - stopped after two routed rounds: -22.8 ps, TNS -6,179 ps, hold -17.6 ps
   * - top-hold-3
     - padding at the clock tree and global route
     - 3,649 at global route
     - not finished
     - hold session padded 6,914, stopped
   * - top-hold-4
     - hold session only at missing ends; views on the sign-off's SPEF
     - 2,361
     - 38,596
     - sign-off +7.5 / +3.25 ps; view against flat measured
   * - top-hold-5
     - siblings by distance, view margins 10/5/2 ps
     - 4,196
     - 39,823
     - sign-off +3.5 / +10.4 ps; padding at the clock tree took 1,933 and at global route 2,056
   * - top-hold-6
     - only missing ends at every stage, hold session margin 4 ps, view margins 2/6/1 ps
     - 2,264
     - 39,052
     - sign-off +3.05 / +5.96 ps

Cell account of release 1.1
---------------------------

``runs/pictures/ijiraq_flt_1_1_floorplan.png`` is the top of run top-trim-1, which release run 5
rebuilt, with its slices, drawn by ``scripts/floorplan_picture.py`` from the two final DEFs.

``make cell-account`` on the layouts of runs slice-hold-7 and top-hold-6 (flow of commit 3cabc48). The
released top is run top-trim-1's, whose account follows in The top's repair that remains: 38,045 cells,
2,203 hold buffers, 137 of them on scan paths alone (50 ending at scan-in pins only, 87 at scan pins and
ports).

.. list-table::
   :header-rows: 1

   * - Class
     - Slice 1.0
     - Slice 1.1
     - Top 1.0
     - Top 1.1
   * - synthesized logic
     - 6,940
     - 6,952
     - 7,268
     - 7,062
   * - scan flops
     - 4,007
     - 4,007
     - 6,888
     - 6,888
   * - clock tree
     - 383
     - 383
     - 992
     - 1,195
   * - port buffers
     - 465
     - 465
     - 587
     - 617
   * - planned repeaters
     - 0
     - 0
     - 2,453
     - 2,647
   * - setup repair
     - 1,490
     - 1,492
     - 9,205
     - 9,748
   * - slew repair
     - 0
     - 0
     - 7,207
     - 8,631
   * - hold repair
     - 1,909
     - 157
     - 7,210
     - 2,264
   * - hold, only scan pins and ports
     - 868
     - 18
     - 4,721
     - 162
   * - hold, data pins, macro pins, other
     - 658, 291, 92
     - 0, 123, 16
     - 1,532, 0, 957
     - 1,101, 0, 1,001
   * - placed cells
     - 15,194
     - 13,456
     - 41,810
     - 39,052

The block places 8 x 13,456 + 39,052 = 146,700 cells and 80 macros, against 163,362 in release 1.0.
The ECO slice on the new base (run slice-eco-3) adds 112 cells and removes 48 (165 and 47 on 1.0's
base), with setup +22.5 ps and hold +3.7 ps.

The top's repair by net class
-----------------------------

The account sorts the top's setup and slew repair cells by the nets around them: the driver behind its
chain of repair buffers and the slice pins and ports at its ends.

.. list-table::
   :header-rows: 1

   * - Net class
     - Setup 1.0
     - Slew 1.0
     - Setup 1.1
     - Slew 1.1
   * - request buses
     - 2,371
     - 2,253
     - 2,128
     - 2,447
   * - response buses
     - 291
     - 393
     - 440
     - 792
   * - strips (through a planned repeater)
     - 1,696
     - 2,210
     - 2,089
     - 2,469
   * - slice ports
     - 43
     - 138
     - 47
     - 134
   * - scan
     - 965
     - 209
     - 765
     - 174
   * - hub logic
     - 3,839
     - 2,004
     - 4,279
     - 2,615

About 4,500 repair cells sit on nets that pass a planned strip repeater, which is nearly twice the
2,453 to 2,647 repeaters that the strip plan places. The plan was not changed in this release, so
this repair stays. Most hub nets carry bare synthesis numbers, so the hub logic class is the remainder
and was not split further.

Slice views against flat timing
-------------------------------

``make boundary-timing`` takes the worst path through every pin of u_slice0 and u_slice3. Largest
difference, view less flat, where the view reads more kindly:

.. list-table::
   :header-rows: 1

   * - Views
     - Into the slice, setup SS
     - Into, hold FF
     - Out of the slice, hold FF
   * - release 1.0 (layout tool's extraction)
     - +9.05 ps (+4.23 on the 20 worst pins)
     - +4.60 ps
     - +1.95 ps
   * - run top-hold-4 (sign-off SPEF, no margin)
     - +0.78 ps (+0.26)
     - +5.18 ps
     - +0.46 ps

Out of the slice at setup the views read harsher than flat timing throughout, because the top's 5% derate
multiplies the model's clock-to-output arcs. The hold differences are on the scan_in port paths. The
margins taken into the views (2 ps setup, 6 ps hold, 1 ps off the fast view's clock-to-output) cover
every figure of run top-hold-4.

Timing and power, before and after
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release run 4)
     - Release 1.1 (release run 5)
     - Least allowed
   * - slice setup, SS
     - +15.8 ps
     - +22.6 ps
     - +13.8 ps
   * - slice hold, FF
     - +2.0 ps
     - +3.6 ps
     - 0.0 ps
   * - top setup, SS
     - +3.2 ps
     - +9.4 ps
     - +1.2 ps
   * - top hold, FF
     - +5.6 ps
     - +6.2 ps
     - +3.6 ps
   * - flat timing, setup SS and hold FF
     - +0.8 and +5.6 ps
     - +11.2 and +3.6 ps
     - -1.2 and +3.6 ps
   * - slice power
     - 67.98 mW
     - 67.93 mW
     -
   * - top (with eight slices)
     - 556.43 mW
     - 557.08 mW
     -
   * - top's own power (top less eight slices)
     - 12.58 mW
     - 13.66 mW
     -

The flat hold at FF, +3.6 ps, is the slice's own worst hold path, at its bar. The top's own power rises
1.08 mW, with 7% more cell area (6,720.7 against 6,265.4 um2 in the top-hold-6 layout) although it has
1,007 fewer cells than run top-hold-6: the second draw of the top, on the new views, sized its repair
larger. Release 1.0's top figure is 12.58 mW above 8 x 67.98 mW.

Clean run of commit 558dd56
---------------------------

``make signoff THREADS=12`` from a clean clone of commit 558dd56, build folder empty, from 13:42 UTC,
without the release bars. Its layouts equal those of runs slice-hold-7 and top-hold-6 figure for figure
(the slice's DEF byte for byte). The verdict lines are in ``excerpts/release_1_1_base_signoff.txt``.

* The slice: SIGNOFF PASS, 29 checks, record included; every own check of the slice passed.
* The top: SIGNOFF FAIL, 28 checks passed, electrical and record failed::

    fail slew/func/SS: 1 pins over; worst load_slew71376/A 0.3765 ns (at most 0.32)
    fail power_mw: 556.59, recorded as 13.174 (within 0.263)

  ``load_slew71376`` is put in by the second setup session at SS, which times the nets it changes on
  estimates. A slew margin of 20% there left two pins at 0.343 and 0.322 ns, and a second limits repair
  on the layout tool's extraction of the routed changes one pin at 0.416 ns (both tried on the build of
  run top-hold-6 and not kept). The power figure had been recorded by a run without the slice's own
  report, so it held the top's cells alone; ``--only power --record`` on this run's build wrote 556.59 mW.
* The top's own checks: the clock check failed with 62.0 ps of skew at the registers against the 60 ps
  budget (735.3 to 797.3 ps at SS; release 1.0 had 42.3 ps). Flat timing passed (setup +3.0 ps at SS,
  hold +3.6 ps at FF and +24.3 ps at SS in the functional mode), and so did the threshold mix, the
  channels, the scan shift through all 80 chains, the cell account and the boundary table, with every
  deliberate failing case failing.
* The boundary table on the margined views: no path into u_slice0 or u_slice3 reads more kindly in the
  view at setup or hold. Out of u_slice0 two pins read up to 0.32 ps more kindly at setup (SS), and one
  out of u_slice3 0.04 ps, because the slow views carry no margin on their clock-to-output delays.
* ECO revision: the ECO slice (run slice-eco-3) gave SIGNOFF PASS with 30 checks and its own
  checks passed, its exceptions matching the layouts. The ECO top stopped in its routed repair with one
  router marker, as in run top-eco-5, so its sign-off failed on every check that needs a layout. The run
  was stopped at 15:44 UTC in the ECO top's own checks, each of which started the failing stage again.

The misses of the clean run mended
----------------------------------

Four runs on the work tree after commit 95135aa, each on a copy of the clean run's build, mended the
four misses of the clean run of commit 558dd56. Commits 4d0e5a1 to 6e060a3 hold what they used.

* The slew pin. ``load_slew71376`` drove 195 um of wire for a 27 um hop in the hub's west region beside
  u_slice0: the router led the net round. The second setup session times the nets that it changes on
  estimates, so no session after it saw that wire. The trim session (``flow/ijiraq_flt/eco_trim.tcl``)
  now runs between the setup and hold sessions at SS on the open extractor's SPEF of the second setup
  round, and gives the driver of each pin over 90% of the slew limit the next larger size until the pin
  meets it, in place, with no new cell and no new wire. On the clean run's build it took
  the driver ``load_slew71362`` from BUFx2 to BUFx8 and the pin from 376.4 to 287.7 ps.
* The clock skew. At SS on the final SPEF, registers arrived from 735.3 to 797.3 ps. The latest are the
  gated north and south banks of the dispatch and update path (about 60 ps behind the ICG), the earliest
  six update-path registers on a leaf of six (``clkbuf_leaf_118_clk``) at 735.4 ps, 7.6 ps before all
  others. The trim session gives each leaf buffer whose registers all arrive more than 54 ps before the
  latest register the next smaller size, as long as they stay before the latest and their clock slew under
  45 ps; where that is not enough, the leaf keeps its size and takes a BUFx4 before it
  (``trim_clock``), and every changed net is routed again. A smaller size adds little to a lightly loaded
  leaf (BUFx4 to BUFx2 before six registers: 0.4 ps), and the buffer adds about 24 ps. On the clean run's
  build six leaves of response FIFO entries took BUFx5 for BUFx6f (+7.5 ps each) and leaf 118 a buffer,
  and the skew on the second round's wires fell from 62.3 to 53.3 ps.
* The views. The slow and typical views add 1 ps to their clock-to-output delays (integration notes,
  Slice timing views).
* The ECO top's marker. The two nets ran on M7 just inside the west edge of u_slice4 and u_slice0 (M7 at
  x = 71.696 um against the edge at 71.616 um) and stepped off on M6 across the edge. Routing the
  marker's nets again from new global routes, twice, left the marker where it was (the router: violations
  at obstructions do not move). The base's own route keeps no M7 wire within 0.4 um inside any slice's
  west or east edge (read from the clean run's top DEF), so the ECO lays routing obstructions on M7 over
  those bands for its incremental route and takes them away before it saves. Run top-eco-6, the ECO top
  on the clean run's base with the bands, routed without a marker.

Run top-trim-1 rebuilt the top from synthesis with the new views and the trim session (the slice's
layout is unchanged; only its views change). Its trim session found no pin over 288 ps of slew; it found
the registers at 714.4 to 776.5 ps on the second round's wires (62.1 ps of skew, again above the budget),
gave 54 leaves a smaller size (47 of them BUFx5 for BUFx6f) and put a buffer before 24 others, and left
54.6 ps. Its own count, "102 cells resized", also counts the 24 leaves that it tried smaller and set back
before it put a buffer ahead; their nets were routed again all the same. The hold session at FF
found +6.2 ps and added nothing. The sign-off command's slack, electrical and clock checks on it
(``--only``, own output folder) all passed: setup +9.4 ps at SS, hold +6.2 ps at FF, skew 53.6 ps, clock
slew 40.8 ps; the project's clock check read 53.6 ps (722.7 to 776.2 ps). Flat timing gave setup
+11.2 ps at SS and hold +3.6 ps at FF (+24.3 ps at SS). The boundary table on its views: none of the
20 worst paths through any boundary of u_slice0 or u_slice3 reads more kindly in the view, at setup SS or
hold FF; of all 432 input pins of u_slice0 one reads 0.28 ps more kindly at hold (``up_in_key[40]``,
236.9 ps of hold slack in the view against 236.65 ps flat).

Run top-eco-7 is the ECO top on it. Built without swaps, its flat timing at SS left no end under the
swap list's 3.0 ps, so the committed list is empty; its exceptions are the 8 FAIL_STATUS flops and 28
swept base cells. It added 121 cells and removed 28, moved none, and the sign-off command's frozen,
slack, electrical and clock checks passed (setup +9.2 ps, hold +6.2 ps). Two script faults showed on the
way and are mended: the exception writer wrote the ECO flops' names with the DEF's escaped brackets,
which the sign-off could not read as TOML, and the swap list's failing case needed a list with an entry.

The top's repair that remains
-----------------------------

The cell account of run top-trim-1 sorts the top's 38,045 placed cells as 8,589 setup repair (7,490
rebuffering, 1,099 logic rebuilt), 8,732 slew repair, 2,203 hold buffers and 2,718 planned strip
repeaters. By net class, the strips carry 1,717 setup and 2,601 slew repair cells, which sit between two
planned repeaters (579 and 1,237), behind the last one towards the slice pins (975 and 865) or before the
first (163 and 499).

Most of the slew repair is not for the limits. The layout tool's repair also buffers nets into and over
hardened blocks against crosstalk noise, which no limit of the specification or of the sign-off asks for:
at the top's global route stage it found 4,366 nets into or over the slices that "need sharper edges" and
put 4,316 buffers into 4,213 nets, against 10 slew violations. Run top-noise-1 turned those cures off
(the tool's own setting, at the floorplan). The global route stage then added 51 buffers, but the
placement's repair then removed the strip plan's repeaters and rebuffered the buses itself: 46 planned
repeaters were left, setup repair rose to 18,129 cells (10,268 on the request buses) and slew repair fell
to 502, 36,960 cells in all, and the sign-off's setup missed by 14.5 ps (hold +5.5 ps). It also showed a
fault of the scan order script, which stopped on an inverter pair of setup repair on ``scan_in[78]``
(commit b434e1e). It was not kept: the strip plan holds only with the cures on, and the 4,300 cure
buffers stay, listed here as the main part of the strips' and slice ports' slew repair. A plan of
repeaters that meets the cures' sharper edges was not tried.

Release run 5
-------------

``make signoff THREADS=12 RELEASE=1`` on a clean clone of commit 626afa7, the build folder empty and
``signoff/pending`` empty, from 18:39 to 21:35 UTC on 2026-12-24 (exit 0). A first start of the same run on commit 6e060a3 was stopped at
17:53 UTC once its top had reached sign-off: ``runs/signoff.csv`` still held run top-hold-6's figures,
which the record check would have refused (the top's cell area had risen 7% and the ECO top's cell count
from 118 to 121). Commit 626afa7 records runs top-trim-1 and top-eco-7, whose layouts that start had
rebuilt DEF for DEF up to the final top.

* ``flt_slice``: SIGNOFF PASS with the release bars, 29 checks (slice-hold-7 again: setup +22.6 ps,
  hold +3.6 ps, 67.93 mW).
* ``ijiraq_flt``: SIGNOFF PASS, 30 checks: setup +9.4 ps at SS, hold +6.2 ps at FF, skew 53.6 ps and
  port registers within 39.3 ps of their mean at SS, clock slew 40.8 ps, IR drop 2.29% (VDD), power
  557.08 mW. Its DEF equals run top-trim-1's.
* ``flt_slice_eco``: SIGNOFF PASS, 30 checks, 112 cells added or moved (slice-eco-3 again).
* ``ijiraq_flt_eco``: SIGNOFF PASS, 31 checks: setup +9.2 ps, hold +6.2 ps, 121 cells added, none moved
  and none swapped (run top-eco-7 again).
* Own checks, all passed, with every deliberate failing case failing: threshold mix, utilization,
  clock (slice 42.7 ps, top 53.6 ps), channels, scan shift through every chain of both revisions, cell
  accounts, flat timing (base: setup +11.2 ps at SS, hold +3.6 ps at FF, shift hold +11.6 ps at FF; ECO:
  setup +11.0 ps, hold +3.7 ps), the boundary table (none of the 20 worst paths through a boundary of
  u_slice0 or u_slice3 reads more kindly in the views), the ECO cell counts, the [frozen] exceptions
  against the layouts and the swap list's refusals.

``make handoff`` wrote every view of both revisions from this build (20:48 to 21:14 UTC, three threads).
The verdict lines are in ``excerpts/release_5_signoff.txt``.

What failed or was not run
--------------------------

* The clean run of commit 558dd56 missed four things (above); commits 4d0e5a1 to 6e060a3 mend them,
  and release run 5 signs off the result. Run top-noise-1 (the layout tool's noise cures off) missed
  setup by 14.5 ps and was not kept.
* The top's port registers spread 39.3 ps from their mean at SS (release 1.0: 20.2 ps), within the
  sign-off's 47.2 ps; the latest, ``u_clear_ctrl.idle_seen[4]``, sits on a gated bank's late branch,
  which the trim session does not touch. The specification had said 30 ps, which no check held; it now
  gives the sign-off's bound and both releases' figures.
* The trim session's count of resized cells includes leaves that it tried smaller and set back.
* About 4,300 of the top's slew repair cells are the layout tool's noise cures, which stay (above); no
  repeater plan that meets them was tried.
* No bound on a single scan link was added, and no test case drives the scan check with a chain that
  ends on a synchronizer's first stage.
* The skid registers' late branch at the top (about 60 ps behind the register that the ports count
  from) was read, not changed.
