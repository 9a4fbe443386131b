Top routing, first full pass
============================

The top was taken from its placement through the clock tree, global and detailed routing with repair,
fill, extraction and GDS, with the routed slice's abstract and its views for each corner. The pass
does not close: global routing overflows, detailed routing leaves markers, and setup misses. The
runs below decided the present floorplan and showed what is still wrong.

Congestion
----------

The first global route (strips 28 um, hub 60 um, slice pins four M5 tracks apart) overflowed by up
to 548% where the hub meets the north strip, on 6,321 gcell edges::

   [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill, up to 548% near
   (61.6, 393.3) um.
   [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to (62.1, 427.9) um: 2973 nets
   must cross its edge, and at these settings the router counts 3058 tracks across it.

Every net between the hub and a slice crosses the hub's east edge through the two strips, so the
strips' horizontal tracks set the capacity. The strips grew to 40 um and the hub to 70 um, and the
slice's pins now stand six M5 tracks apart, because the gcells along each slice's pin edge lie mostly
over the slice, where no track is free, and every pin's net must end in one of them.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Placed WNS
     - WNS after tree and repair
     - Global route overflow
   * - strips 28 um, hub 60 um, pins 4 tracks
     - +2.3 ps
     - -72.6 ps
     - 548%, 6,321 edges
   * - strips 40 um
     - -3.5 ps
     - -80.2 ps
     - 130%, 326 edges (pin fields, hub edge)
   * - strips 50 um
     - +20.9 ps
     - -140.3 ps
     - 120%, 1,060 edges
   * - strips 40 um, hub 70 um, pins 6 tracks (top-route-1)
     - +10.1 ps
     - -138.8 ps
     - 156%, 448 edges (strip mouths)

Two more floorplans were tried on a copy and not taken: a strip mouth of 120 um (placed -306.7 ps,
because the response FIFOs moved away from the merge) and the response FIFOs in a band of the hub
under each strip (placed +15.9 ps, -103.8 ps after the tree, but the overflow moved to the hub's east
edge beside those bands, 1,538 report entries).

top-route-1 went on past the overflow. Detailed routing stopped with 25,609 markers, most of them in
the two strip mouths, where the row's dispatch copy and its 2,176 response FIFO flops stand in about
110 by 40 um beside the corner that every hub-to-strip net turns::

   [WARNING DRT-9910] 25609 violations are left after 13 rounds; this layout does not close.

top-route-2 is the same flow on the RTL with the read-data fix, whose placement came out differently
(placed -26.0 ps, -94.8 ps after the tree, -306.7 ps on global routes, 152% overflow on 425 edges).
Its detailed route went from about 3,900 markers to between 600 and 1,050 and then stopped with 874,
as its router rests after three starts that gain nothing. After repair on extracted wires the flow
reads -433.6 ps setup (TNS -127 ns) and -193.3 ps hold, so hold repair fails on the detoured nets as
well. The GDS was written, and no whole sign-off of this run was made.

Clock tree
----------

The tree builder gives the top 19 levels: the top's registers arrive at 630 to 710 ps and the slices'
clock pins at about 455 ps, so that each slice's own insertion of 160 to 200 ps lines its registers up
with the top's. The worst paths after the tree run from the hub's dispatch registers to the far
slices, from the clear register to the slices, and from the response FIFOs to the merge registers,
whose gated branch arrives about 90 ps before the FIFO's::

   -138.8 u_dispatch.gen_bus[1].north_key_q[28] -> u_slice3  launch 711.1  capture 454.1  crpr 28.6
   -137.1 u_clear_ctrl.clear_pulse -> u_slice7                launch 699.0  capture 456.3  crpr 6.1
   -125.3 gen_rsp_slice[6]...u_rsp_fifo.not_empty -> u_rsp_merge1.rsp_data[13]  launch 703.7  capture 616.3

A study on a copy of the placed top built the register tree alone and drove each slice from an own
trunk along its strip, padded so that each slice lines up within about 24 ps. It took 140 ps off the
latency, but setup after repair was worse (-151.9 ps, TNS -61.9 ns, against -138.8 ps and -32.1 ns),
because the split trunks share almost none of their path with the dispatch registers, so nothing is
won back from the removed pessimism. It was not taken. The same study found that the placed top,
loaded again and timed with ideal clocks, reads -217.4 ps on a dispatch path through eight small
buffers, where the placement stage's own report read +10.1 ps. The cause was not found.

Not done or unchecked
---------------------

* The top's own timing is judged here only by the flow's reports on estimated wires. The sign-off
  command could not read back the parasitics of the unclosed layout, so its timing, power and IR
  checks did not run.
* The strip repeaters are mostly small buffers of about 100 ps a stage. Stronger repeaters were not
  forced.
* No RTL change for the top's timing was made. The response merge (a round trip between the FIFOs in
  the strip mouths and the merge in the hub in one cycle) and the single clear net to all eight slices
  are the candidates. The lookup latency is 9 cycles against a limit of 10, so one more stage fits.

.. image:: pictures/ijiraq_flt_route_small.png
