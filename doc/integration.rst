Ijiraq-FLT integration notes
============================

Ijiraq-FLT is a hardened block of 820.4 x 452.0 um in ASAP7, with eight lookup slices of 179.3 um square
and a west hub. It takes lookups on its west edge and updates and APB on its north edge, runs its core at
943 ps and its APB slave on an asynchronous 10 ns clock. These notes give what the chip needs to place,
clock, reset, power and program it. The behaviour at the ports is specified in the Ijiraq-FLT interface,
and the design in the Ijiraq-FLT specification.

The block is delivered in two revisions. The base revision ships on the first stepping and the ECO
revision on the second. Both have the same ports, outline, pins, clock tree, macros and placement, so
everything below holds for both unless a paragraph says otherwise. Their differences are under Revisions.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Clock
     - Functional
     - Shift
     - Notes
   * - ``clk``
     - 943 ps
     - 10 ns
     - Core clock, one root in the hub. Reaches the ``clk`` pin of each slice through the top's tree.
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB clock, asynchronous to ``clk``. No phase relation is needed in either mode.

The register handshake works at any ratio of the two periods. The interface's APB figures in ``pclk``
cycles (the access within 12 cycles and the core-in-reset flag from the 4th edge after ``rst_n`` falls)
hold at the functional periods. With ``clk`` at 23 ns against ``pclk`` at 10 ns, for example, the flag
takes more than 4 ``pclk`` cycles to rise, because the core reset first takes three ``clk`` edges to reach
the flag.

Port timing counts from the mean clock arrival at the block's port registers, not from the clock pin.
This arrival is the point that the chip balances against. The chip's tree must clock the registers
outside the block that meet its ports at the clock pin's edge plus the insertion delay below, so that
both ends of a port path see the same edge. The block's tree keeps its port registers within 5% of the
period of their mean (47.2 ps): 39.3 ps at SS, 33.4 ps at TT and 30.7 ps at FF in release 1.1 (the
sign-off's clock check in release run 5, run top-trim-1; release 1.0: 20.2, 12.5 and 10.8 ps).

The sign-off takes that arrival as a figure at each corner and applies its 5% derate to the block's own
clock and data paths only. The variation between the chip tree's branch to the outside registers and
its branch to the block must therefore come out of the port budgets.

The mean insertion delay from each clock pin to the port registers is given below, in both modes, from
the whole sign-off of each revision's top in release run 5 (runs top-trim-1 and top-eco-7). Shift gives
the same figures, since the clock gates pass the clock there too.

.. list-table::
   :header-rows: 1

   * - Clock
     - Revision
     - SS
     - TT
     - FF
   * - ``clk``
     - base
     - 736.7 ps
     - 558.4 ps
     - 457.9 ps
   * - ``pclk``
     - base
     - 132.8 ps
     - 96.2 ps
     - 75.7 ps
   * - ``clk``
     - ECO
     - 736.9 ps
     - 558.6 ps
     - 458.0 ps
   * - ``pclk``
     - ECO
     - 132.8 ps
     - 96.2 ps
     - 75.7 ps

The ECO revision keeps the clock tree. Its eight new flops join existing leaves, and its figures lie
within 0.2 ps of the base ones. Release 1.0's were 791.9, 597.9 and 487.5 ps for ``clk`` and
122.1, 88.5 and 69.6 ps for ``pclk``: release 1.1's top tree is about 55 ps shorter at SS, and its
``pclk`` tree 11 ps longer.

Inside each slice the mean arrival at the registers is 204.5 ps at SS, 150.4 ps at TT and 120.4 ps at FF
from the slice's ``clk`` pin (release run 5, run slice-hold-7), and 204.6 ps, 150.4 ps and 120.4 ps in the ECO revision (run
slice-eco-3). The slice's timing views
carry it as their clock tree path.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Port
     - Budget for the chip
     - Notes
   * - ``lkP_req_valid``, ``lkP_req_key``, ``lkP_req_tag``
     - input 613 ps
     - The sender may drive late in the cycle.
   * - ``lkP_req_ready``
     - output 613 ps
     - Comes straight from a flop, so the sender can sample it in the same cycle.
   * - ``lkP_rsp_valid``, ``lkP_rsp_data``
     - output 425 ps
     - No response ready. The receiver takes one response per port per cycle.
   * - ``up_*``
     - 470 ps each way
     -
   * - ``apb_*``
     - 4.0 ns each way
     - Timed to ``pclk``.
   * - ``scan_*``, ``test_mode``
     - 40% of the period each way
     - Chain 79 is timed to ``pclk``, all other scan ports to ``clk``.

The budgets apply at SS (0.63 V, 100 C) with 5% OCV. Hold is also checked at FF (0.77 V, 0 C). In shift
the same delays stand against the 10 ns clocks.

Each hand-off SDC states its port reference in its first lines. In the top's SDC every input delay is the
budget plus the corner's mean arrival and every output delay is the budget less it, both counted from the
clock pin (at SS, for example, the lookup inputs carry 613 + 736.7 ps). The top's timing models count
from the clock pin too, with the tree inside their arcs, so a chip timed on the models balances the
outside registers itself.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low and may be asserted
asynchronously. The block releases each through its own synchronizer, so the chip needs no release timing.

* Hold each reset low for at least 8 cycles of its own clock, with that clock running. Assertion and
  release both reach the logic on clock edges, so a stopped clock delays both.
* The two resets are independent. They may be asserted together, one alone, or in either order.
* A core reset alone loses the lookups and updates in flight and empties the table. The APB side keeps
  working and answers core-register accesses with ``apb_pslverr`` = 1 until the core has left reset.
* An APB reset alone abandons the APB access in progress. It changes no register and does not disturb
  lookups or updates.
* With ``test_mode`` = 1 both synchronizers are bypassed and the reset pins act directly.

The rules are the same in both revisions. FAIL_STATUS in the ECO revision is a register like the others,
so the core reset clears it and the APB reset leaves it.

Start-up
--------

After each core reset the slices sweep their tables, writing all entries invalid and all hop bitmaps to
zero. This takes 256 core cycles. The lookup and update readies stay 0 until the sweep has finished,
so senders may offer requests at any time, but software should follow this sequence:

1. Start ``clk`` and ``pclk``, drive ``rst_n`` and ``presetn`` low for at least 8 cycles of each clock,
   and release them.
2. Read STATUS until the access completes without ``apb_pslverr`` and TABLE_READY is 1.
3. Program SEED if a seed other than 0xFFFFFFFF is wanted (see below).
4. Insert the flows through the update port. It takes the next update after each completion.
5. Start lookups.

In the ECO revision, software can read FAIL_STATUS (0x00C) to find the slices whose inserts have failed
since it was last written. Any write clears it. In the base revision the address reads 0.

SEED programming
----------------

SEED is the preset of the CRC that places the keys. Keys already stored stay where the old seed placed
them, so a SEED write must always be followed by a clear:

1. Write SEED.
2. Write CTRL with bit 0 (CLEAR) set.
3. Read STATUS until CLEAR_BUSY is 0 and TABLE_READY is 1.
4. Insert the flows again.

Lookups and updates may keep running through a clear, and the requests accepted before it complete. Their
results are only defined again after step 3. The counters are not reset by a clear, and neither is
FAIL_STATUS.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Port
     - Use
   * - ``scan_en``
     - 1 in shift. Tie to 0 in functional operation.
   * - ``test_mode``
     - 1 in shift. Bypasses both reset synchronizers. Tie to 0 in functional operation.
   * - ``scan_in[79:0]``, ``scan_out[79:0]``
     - 80 chains. Chain ``8*s+c`` is chain *c* of slice *s* (0 to 63). Chains 64 to 79 are the top's own.

Shift runs at 10 ns on both clocks. Each chain holds at most 700 flops and is clocked by one clock only, so
the tester need not align ``clk`` and ``pclk``. Chain 79 holds the APB side's flops and shifts on ``pclk``.
All other chains shift on ``clk``. The length of each chain is taken from the scan insertion of the routed
run. The ECO revision's new flops join existing chains, so its chain lengths differ from the base ones.

The first two stages of each reset synchronizer keep their asynchronous clear, since the kit has no scan
flop with one. They are on the chains through a multiplexer on their data input, so ``rst_n`` and
``presetn`` must be held at 1 through every shift.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Pins
   * - west
     - ``lk0_*`` and ``lk1_*``, along the hub. ``clk`` and ``rst_n`` between the two ports, so that the
       clock root sits in the middle of the hub.
   * - north
     - ``up_*`` and ``apb_*`` above the hub, then ``pclk``, ``presetn``, ``scan_en``, ``test_mode``,
       ``scan_in`` and ``scan_out``.
   * - south, east
     - none

Signal pins are on M7 or below. The exact pin order and coordinates are in the block's LEF, which has
705 signal pins and the two supply pins.

Power
-----

The block has one supply, with the pins VDD and VSS on M9, and takes them from the chip's bumps.

* Each rail's M9 pin is a set of 2 um straps, three at a 6 um pitch under every bump column. VDD columns
  are centred at x = 25 + 50k um and VSS columns at x = 50 + 50k um, so the rails alternate every 25 um.
* Bumps are 16 um pads at a 50 um pitch per rail, centred at y = 25 + 50j um, with the first VDD bump at
  (25, 25) um and the first VSS bump at (50, 25) um. Over the block this is 16 x 8 bumps of each rail.
* M8 and M9 carry power only. Signal routing of the chip must stay off them over the block.
* The block's static IR drop is at most 3% per rail, measured from the bumps. It is shared between the
  levels, since their drops add: 2.5% in the top grid and 0.5% inside each slice. The chip's drop up to
  the bumps comes on top.
* The macros are taken at 3.5 mW per 256x128 bank and 1.5 mW per 128x64 bitmap macro, 248 mW for the
  80 macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of 3%
     - Base revision
     - ECO revision
   * - top grid, from the bumps
     - 2.5%
     - 2.29% VDD, 1.99% VSS (top-trim-1)
     - 2.29% VDD, 1.99% VSS (top-eco-7)
   * - slice, from its pins
     - 0.5%
     - 0.41% VDD, 0.37% VSS (slice-hold-7)
     - 0.41% VDD, 0.37% VSS (slice-eco-3)

Revisions
---------

The ECO revision is the base revision's routed databases with two functional changes made as ECOs. The
clock tree, macros, pins and existing placement stay as they are.

* The narrower fence, in every slice. The base revision holds a lookup whose window shares a bank row
  with a move in flight. The ECO revision holds it only when its window covers the move's source or
  destination bucket. Results do not change, but fewer lookups replay, so REPLAYS grows more slowly and
  contention adds fewer cycles.
* FAIL_STATUS at 0x00C, at the top. Bit *i* is set by a failed insert in slice *i* and stays set until
  any APB write to 0x00C clears all bits. The address reads 0 in the base revision.

The slice of the ECO revision is a new partition with its own GDS, netlist and views, placed eight times
as before. The top of each revision must be used with the slice of the same revision. The ECO slice adds
112 cells and removes 48 of the base slice's, and the ECO top adds 121 and removes 28; neither moves a
cell of the base nor swaps one to another threshold (runs slice-eco-3 and top-eco-7 of release run 5,
the project's cell count against the base DEF). In release 1.0 they added 165 and 118 cells, and the
ECO top swapped ten cells to their low-threshold twins.

Slice timing views
------------------

The slice's timing views (Liberty at SS, TT and FF) are timing models written from the routed slice
on the sign-off's SPEF. A model leaves the slice's own clock and data paths out of the 5% derate, so
it reads some paths across the boundary more kindly than the flat netlist does. We compare the two on
every pin of u_slice0 and u_slice3 (``make boundary-timing``) and put a margin into the views that
covers the largest difference found:

.. list-table::
   :header-rows: 1

   * - Check
     - Largest kinder difference, no margin
     - Margin in the views
   * - setup into the slice, SS
     - 0.78 ps
     - +2 ps on every setup check
   * - hold into the slice, FF
     - 5.18 ps
     - +6 ps on every hold check
   * - hold out of the slice, FF
     - 0.46 ps
     - 1 ps off every clock-to-output delay of the fast view
   * - setup out of the slice, SS
     - 0.32 ps (with the three margins above)
     - 1 ps on every clock-to-output delay of the slow and typical views

The first three differences are those of run top-hold-4, on release 1.1's views before the margins. The
fourth is that of the clean make signoff of commit 558dd56, whose views carried the first three margins
alone: two paths out of u_slice0 read 0.32 ps more kindly at setup. Each view's clock-to-output margin
serves its own corner's main check, so hold at SS and setup at FF read up to 1 ps more kindly out of a
slice, where both keep far more slack than that. The margins apply from release 1.1 on; release 1.0's
views, written on the layout tool's own extraction without a margin, read up to 9.05 ps more kindly at
setup. The other figures in these notes are release 1.1's, from release run 5, unless they name
release 1.0.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/REVISION/LEVEL`` for the base and
the ECO revision, and ``make handoff HANDOFF_REVISIONS=base`` writes the base revision alone. The folder names the
revision. The files keep the same names in both, since the ports and the outline are the same.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - Files
     - Notes
   * - GDS
     - ``ijiraq_flt.gds``, ``flt_slice.gds``
     - The top's GDS contains the eight slices merged.
   * - netlist
     - ``ijiraq_flt.v``, ``flt_slice.v``
     - Final routed netlists with scan. The top instantiates ``flt_slice`` eight times.
   * - LEF
     - ``ijiraq_flt.lef``, ``flt_slice.lef``
     - Abstracts with pins, obstructions and supply pins.
   * - Liberty
     - ``LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - One per corner, each written in a session with that corner alone and from constraints without
       driving cells. They hold the functional and the scan arcs and the block's 5% derate. The slice's
       are the views that the top was built and signed off with.
   * - SPEF
     - ``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - The routed layout extracted as the sign-off extracts it.
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc``
     - Each mode (``func``, ``shift``) at each corner, as the sign-off reads it, with the port reference
       stated at the top of the file. Times are in ps and capacitances in fF.

``build/handoff/REVISION/MANIFEST.txt`` lists every file with its size and SHA-256 and what it was made
from. It also gives the commit of the checkout, whether make rebuilt the databases from it, the run of
each level and the verdict of any sign-off report that names the same DEF.

The kit has a single set of extraction rules, so the sign-off extracts each layout once and times every
corner on that one file. The three SPEF files of a level are therefore the same extraction: the level's
``6_final.spef``, which make writes from the routed DEF with OpenROAD's extractor, the kit's rules and the
platform's via resistances (``scripts/extract_spef.tcl``). That reproduces the sign-off's own file. The
layout tool's own extraction is not handed off. The flow's ``6_final.sdc`` is not handed off either. It
holds the port delays against a register at each corner that the layout flow uses, where the sign-off and
these SDCs count from the clock pin with the mean arrival as a figure.

The bank and bitmap macros have a typical timing view only, so the Liberty timing of the paths through
them is an estimate at SS and FF.

What was run
------------

``make handoff`` at commit 626afa7, release 1.1, wrote every view of both revisions from the build of
release run 5 (20:48 to 21:14 UTC on 2026-12-24, with three threads beside the run's last sign-off), after make had found
the databases up to date: the base revision from runs slice-hold-7 and top-trim-1 and the ECO revision
from runs slice-eco-3 and top-eco-7, which release run 5 signed off at all four configurations. The ECO
revision's manifest was written again once the ECO top's sign-off had passed, and both manifests name
each level's SIGNOFF PASS. Release 1.0's views were written the same way at commit
967c386 from release run 4's build.

These were not run:

* No check compares the top's timing models and abstract with its layout, and the sign-off reads neither.
  The slice's views are compared with the layout through the flat timing of the top and the boundary
  table (release run 5, base revision).
* The checks of release 1.0's hand-off (the SPEF files against the sign-off's extraction, the SDC
  files' insertion delays against the clock check, the comparison of all twelve SDC files with the
  sign-off's reading and the refusals of bad inputs) were not repeated on release 1.1's views.
* No chip-level tool has read these views.
