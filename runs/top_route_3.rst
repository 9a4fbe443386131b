Top routing, second full pass
=============================

The first pass (``top_route_1.rst``) left the top with an overflowing global route and a detailed
route that did not close. The runs below found why, changed the RTL twice, the floorplan and the
flow, and ended with a top whose detailed route closes (run top-route-4). Trial runs were made on
copies of the repository with their own build folders; their figures are the flow's own reports at
the stage named, and the two numbered runs were made from the commits named.

Congestion: where the cells stood
---------------------------------

Cell area per 10 x 20 um bin of top-route-2's global-route DEF showed the strip mouths packed::

   y \ x     20   30   40   50   60   70
   420       22   70   93   94   97   67     (% of the bin's area in cells)
   400       32   40   49   60   84   39

while the hub beside them held under 10% and its western 20 um nothing. The mouth held the row's
dispatch copy and its 2,176 response FIFO flops, and global placement did not meet its density target
inside the region. The congestion report put 248 of its 425 crowded gcell edges on one gcell row over
each north slice's pin field: the north row's pin edge (410.13 um) cut the router's 0.57 um gcells
(409.83 to 410.40 um), so the gcell that holds the pins kept only part of its M5 tracks. The south
row's edge lay 0.03 um from a gcell boundary, and its pin fields had no overflow.

Fixes, all in one trial run:

* Each row's pin edge on a gcell boundary: the north row moves up one cell row, the south row down
  two; the channel between them is 10.8 um.
* The response FIFOs and status registers in the hub's end beside their row; the dispatch copy,
  credits and clear registers keep the strip mouth.
* Routability-driven global placement.

Global route then had no overflow (425 gcell edges before), and the densest 10 x 20 um bin held 53%.

Timing: what held setup back
----------------------------

The trial runs' failing ends at global route, grouped by start and end, showed these structural
misses (slack at global route, run named where it is a numbered one):

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Cause
     - Fix
   * - clear register to the far slices
     - -84 ps
     - one register between the rows drove all eight slices
     - a clear register for each slice, in its row's mouth (RTL, commit 11c4704)
   * - reset synchronizer to the strips' status registers
     - -41 to -100 ps
     - the synchronous reset crossed the die
     - the status-sampling registers take no reset (RTL, commit d292366)
   * - update register to the south strip register
     - -94 ps
     - the update logic stood in the hub's north end
     - the update logic stands in a band north of the hub's middle
   * - dispatch copy to the far slice
     - -66 to -89 ps
     - a repeater every 40 um, 1.1 ps/um
     - repeater chains 120 um apart (see below)

With the first three fixes and the global-route repair at high effort, one trial run reached -26.7 ps
at global route (TNS -130 ps), against -306.7 ps (TNS -66,750 ps) in top-route-2.

A trial with the wire estimate of placement set to M4 to M6 was not taken: placement read +41.8 ps and
global route -272.6 ps, since repair then left long wires that global routing could not keep on M4 to
M6.

top-route-3 (commit ed119aa)
----------------------------

The first numbered run with these fixes, and with the update bus moved to M4 to M6 as well. Global
route had no overflow and -26.7 ps, but detailed routing gave up::

   [WARNING DRT-9910] 112361 violations are left after 2 rounds; this layout does not close.
   [INFO DRT-9984] Why: 40809 nets met in far more places than rounds can part.

The markers lay on M4 to M6 and their vias (V4, V5) in the 15 um of each strip next to the slices'
pin edge, all along both strips. The north strip held 7,151 buffers east of the hub.

Two trials from the same placement settled it: with repeater chains 120 um apart the north strip held
4,923 buffers, and the route still gave up (124,428 markers) while the update bus ran on M4 to M6;
with the update bus back on M2 and M3, detailed routing ended with no marker and setup at -17.5 ps
after repair on extracted wires.

top-route-4 (commit 75c3b64)
----------------------------

The flow of the trial that closed, from the repository:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - placement
     - -14.3
     - not timed
     - ideal clocks
   * - clock tree
     - +0.3
     - +2.0
     - latency 454 to 641 ps, 14 to 21 levels
   * - global route
     - -47.3
     - +1.6
     - no overflow
   * - detailed route with repair
     - -17.5
     - +0.6
     - 0 markers; TNS -122 ps
   * - final (fill, extraction)
     - -17.5
     - +0.6
     - 0 wiring faults

The worst path runs from slice 3's ``rsp_port`` through the strip's repeaters to the counter of its
response FIFO in the hub's north end::

   795.3 v u_slice3/rsp_port (flt_slice)               launch 527.2 at the slice's clk pin
   ... 12 BUFx12f along the strip (458 ps) ...
  1498.1 ^ gen_rsp_slice[3].gen_rsp_port[0].u_rsp_fifo.count[3]/D
  1480.6 data required time                             capture 595.6
   -17.5 slack (VIOLATED)

Repair after routing put its own buffers between the chain's, so the chain again has a buffer about
every 50 um. A stage of six more repair rounds on a copy of this routed database cut the failing ends
from 33 to 5 and TNS from -122 to -46 ps, but every round that touched the worst path was undone, and
the worst stayed at -18.4 ps, so it was not made part of the flow.

The whole sign-off of top-route-4 (stopped in DRC, after all other checks had run) read:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack
     - setup -34.2 ps at SS, 232 of 17,048 ends, TNS -924 ps; hold met
     - as above, with the sign-off's exact extraction
   * - electrical
     - 9 pins over the 320 ps slew limit, 482 ps at worst; 90 ports without a buffer
     - nine update nets ran from the north strip down a channel between the slices to the south
       strip register, where no buffer can stand; repair had removed port buffers
   * - ir
     - 3.81% on VDD, 3.77% on VSS, at the slices' pins
     - a thin grid above M6
   * - drc
     - about 1,000,000 items in the first 551 of 764 windows
     - grid via stacks from the M1 and M2 rails to the M7 straps (V2.M3.AUX.2 234k, V5.M6.AUX.2 183k,
       V4.M5.AUX.2 157k, V6.M7.AUX.2 148k, V6.S.1-2-3 120k, V7.M8.AUX.2 81k)
   * - all others
     - pass
     -

IR drop by layer: the sign-off's own grid analysis of that database, rerun with some layers'
resistance scaled down a hundredfold, read 1.99% with M8, M9 and their vias scaled, 3.06% with M7
and V6 to V7 scaled, and 1.54% with all of M7 to M9 and V6 to V8 scaled. The grid now has 1.2 um M7
straps, 1.7 um M8 straps every 5.4 um and five 2 um M9 straps under each pad.

The south strip register now takes the update request from copies of its own (RTL, commit a718008),
and a layout tool setting keeps the port buffers.

top-route-5 (commit 8a0d7e9)
----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - placement
     - -52.6
     - not timed
     - ideal clocks
   * - clock tree
     - -2.5
     - -19.0
     -
   * - global route
     - -25.5
     - -23.3
     - no overflow
   * - detailed route, before and after repair
     - -85.5 / -59.8
     - -12.8 / +0.9
     - 0 markers
   * - final (flow)
     - -60.2
     - +1.0
     - TNS -8.1 ns
   * - sign-off
     - -52.0
     - -9.5 (FF)
     - 362 setup ends, TNS -3.9 ns; 211 hold ends

The wider M7 straps take 22% of M7 where they took 10%, and detailed routing lost about 60 ps more
than in top-route-4 between global route and the first extraction. The sign-off's worst setup path
runs from the north dispatch copy to slice 3 (-52.0 ps), and its hold misses are lookup inputs to
their port registers at FF, which now keep their port buffers::

   fail setup/func/SS: -0.051953 ns, u_dispatch.gen_bus[1].north_key_q[47]/QN to u_slice3/lk1_in_key[47];
        362 of 17328 endpoints miss
   fail hold/func/FF: -0.009548 ns, lk1_req_key[17] to u_lookup_in1.main_key[17]/D; 211 of 17324 endpoints miss

Sign-off IR drop is 2.38% on VDD (limit 2.5%), electrical passes, and the route has no marker. Every
other check passed but DRC, which was stopped after 129 of 764 windows: of the rules that the sign-off
judges, the grid broke V6.S.1-2-3 (about 84,000 items, V6 cuts of the rails' stacks to M7 34 nm apart
against 45) and M7.W.2 (261 items, M7 wider than 0.64 um). On ten 10 um clips of the grid stage, M7 as
0.6 um straps every 5.4 um and a cut pitch of 78 nm on the rail stacks left no item of either rule.

top-route-6 (commit ca949d0)
----------------------------

That grid, with the same M7 metal as top-route-5, cost the detailed route dearly::

   [INFO RCX-0910] Routed: setup slack -185.881, total -71584.475, hold slack -65.299, pins at or over limits 28.

Setup was -40.5 ps at global route and -170.1 ps (TNS -68.3 ns) after repair on extracted wires, where
top-route-5 went from -25.5 to -60.2 ps. M7 went back to the first grid's 0.544 um straps every 10.8 um,
with the cut pitch on the rail stacks and the denser M8 and M9 kept (commit feaa40b).

Flat timing
-----------

The project's flat timing links the top's and the slice's routed netlists flat and reads one SPEF
joined from both extractions, each net that crosses a slice pin made one network. Reading the two
SPEFs apart (``read_spef -path`` for each slice) left 9,609 drivers on those nets without parasitics,
which the check reported as a failure. On top-route-5:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Worst path
   * - func, SS
     - -95.3
     - +10.1
     - u_slice7/u_credit.lk_credit to u_credit.credit[31]
   * - func, FF
     - not timed
     - -9.3
     - scan_in[35] to u_slice4/u_in_queue.in1_lookup[64] (scan input)
   * - shift, SS
     - +5430.5
     - +39.3
     -
   * - shift, FF
     - not timed
     - +12.5
     -

Flat setup is 43 ps worse than the sign-off's, which times each slice by its views, and its worst
paths leave a slice for the hub. Why the views and flat timing part by that much was not checked.

top-route-7 (commit feaa40b)
----------------------------

M7 back at 0.544 um every 10.8 um, with the denser M8 and M9 and the cut pitch on the rail stacks.
The flow read +0.2 ps of setup and -11.5 ps of hold after repair on extracted wires, with no router
marker. Its whole sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -7.3 ps at SS, one end (u_slice7/rsp_valid to a response FIFO's counter); hold -13.7 ps
       at FF on 45 lookup inputs to their port registers, -13.3 ps at SS and -12.0 ps at TT on 6
   * - electrical
     - 43 pins of the scan enable over the slew limit in the shift mode, 340 ps against 320
   * - ir
     - 2.62% on VDD, 2.68% on VSS (limit 2.5%)
   * - drc
     - pass on the 764 of 3,818 windows that the command draws; 813,120 markers of 17 rules that stock blocks break too (the AUX.2 via rules among them) are not judged
   * - levels
     - fail: the slice's PASS (slice-route-4) predates the RTL freeze commit, which changed a top
       module that the slice's sign-off also hashes; the slice's layout is unchanged, its sign-off at
       commit e4634cb (slice-route-5) passes, and the levels check alone then passes
   * - all others
     - pass (routing, LVS, equivalence, gate-level simulation, crossings, clocks, power and the rest)

The flow's constraints hold the scan enable at 0 by case analysis, so repair never saw its slew;
the sign-off's shift mode does. Flat timing of this run (``excerpts/top_route_7_flat_timing.txt``)
reads -86.9 ps of setup from slice 7's ``rsp_valid`` to its response FIFO's counter and -6.2 ps of
hold from two scan inputs into slices 0 and 1.

top-route-8 (commit 1aec18b)
----------------------------

A scripted ECO stage now goes on from the routed database: it lifts the scan enable's case analysis
for one repair of slew, then repairs on extracted wires with margins of 10 ps on setup, 20 ps on hold
and 10% on slew, routes the changes and clears the router's markers. The sign-off's slack and
electrical checks on its result read:

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-7
     - top-route-8
   * - electrical
     - 43 pins over the slew limit
     - pass
   * - setup at SS
     - -7.3 ps, 1 end
     - -7.6 ps, 1 end
   * - hold at FF
     - -13.7 ps, 45 ends
     - -4.3 ps, 28 ends

Two earlier versions of the stage, without the lifted case analysis, left the 43 pins as they were.
The other checks were not run on top-route-8: its routing, DRC, LVS, IR drop and the rest stand as
in top-route-7 until its whole sign-off is run.
