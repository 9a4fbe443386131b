Slice routing, first full pass
==============================

The slice was taken from its placement through the clock tree, global and detailed routing with
repair, fill and extraction, streamed to GDS, and signed off whole with the sign-off command. Two
runs decided the flow.

slice-route-1 (flow commit 311008c)
-----------------------------------

The first tree put four of the macro clock pins on nets behind clock gates, because the leaf search
took every clock net with a register on it. The search now walks from the clock port through tree
buffers only. Hung straight onto the register leaves, the bitmap macros' clock pins then saw a slew
of 214 ps, and the paths from the bitmaps into the engine missed by 31.6 ps::

   329.1  329.1   clock network delay (propagated)
   213.9    0.0  329.1 ^ u_hop_even.u_ram/rclk (fakeregfile_128x64)
   ...
                             -31.6   slack (VIOLATED)

Each macro now gets a buffer of its own, of the leaf buffers' kind, fed from the net above the
nearest free-running leaf, so it is clocked with the registers around it. The router could not
reach the memories' pins (DRT-0073, 2,540 pins off their tracks), because the macros were placed
with exact coordinates. They are now snapped to the M4 tracks, which moved them by 12 nm.

Sign-off of this run passed every check but two:

* ``electrical``: four inputs (``lk0_in_valid``, ``lk1_in_valid``, ``rsp_credit[1:0]``) met logic with
  no buffer. The slice now buffers every port before global placement.
* ``mutants``: 25 of 30 caught (83.3%, bar 85%), 15 of 20 in control logic. The survivors are listed
  in ``signoff/pending``.

slice-route-2 (flow commit 41edc26)
-----------------------------------

The same flow with port buffers. Figures from the flow's own reports and from the sign-off
command's report of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-1
     - slice-route-2
   * - worst setup slack, SS (flow)
     - +18.7 ps
     - +20.8 ps
   * - worst hold slack, slow and fast corner (flow)
     - +6.6 ps
     - +8.1 ps
   * - worst setup slack, SS (sign-off)
     - +22.3 ps
     - +23.2 ps
   * - worst hold slack, FF (sign-off)
     - +6.9 ps
     - +7.9 ps
   * - router markers, DRC
     - 0, 0
     - 0, 0
   * - placed cells (no fill or taps), utilization
     - 15,779, 47.4%
     - 15,757, 47.4%
   * - clock insertion at registers, skew
     - 178.5 to 214.6 ps, 36.1 ps
     - 178.5 to 214.6 ps, 36.1 ps
   * - static IR drop (slice share 0.5%)
     - 0.34%
     - 0.28%
   * - power at SS, workload
     - 67.9 mW, 66.6 mW of it in the macros
     - 68.1 mW
   * - bench coverage, lines and branches
     - 99.6%, 98.6%
     - 99.6%, 99.3%

Sign-off of slice-route-2 passed every check but the mutants, whose run stopped because the bench
was being changed during it (``excerpts/slice_route_2_signoff.txt``). The slice is not signed off
until a whole run gives SIGNOFF PASS.

slice-route-3 (commit 45bac79)
------------------------------

The slice's pins now stand six M5 tracks apart (0.288 um), for the top's routing, and the bench has
its directed checks for the mutants. The whole sign-off gave SIGNOFF PASS, the first for the slice
(``excerpts/slice_route_3_signoff.txt``); ``signoff.csv`` holds its figures::

   SIGNOFF PASS flt_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-3
   * - setup slack, SS, functional and shift
     - +15.8 ps, +2,744 ps
   * - hold slack, FF and SS
     - +2.0 ps, +15.2 ps
   * - clock insertion at the registers, SS and FF; skew
     - 205 ps, 121 ps; 42.8 ps
   * - placed cells, utilization
     - 15,194, 47.2%
   * - static IR drop, power at SS
     - 0.41%, 68.0 mW
   * - coverage, mutants (all, control)
     - 100% and 100%; 30 of 30, 18 of 20

Hold at FF has only 2.0 ps in hand, and flat timing at the top can read a block's hold a few ps worse
than the block alone.

Not done or unchecked
---------------------

* Hold repair added about 2,500 buffers (1,477 behind the tree, 995 on global routes), mostly on
  scan-in pins, where chains stitched by location join registers under different clock gates. Chains
  that keep to one gate's registers would need fewer; this was not tried.
* The macros are clocked 30 to 50 ps after the register mean (221.9 to 241.3 ps against 185.1 ps),
  because their buffer sits one level below the leaf's parent with a longer wire. Setup into and out
  of the macros is met, so it stands.
* Timing through the memories rests on their typical-only views, so those paths are estimates.

.. image:: pictures/flt_slice_route.png
