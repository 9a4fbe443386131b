Ijiraq-FLT integration notes
============================

Ijiraq-FLT is a hardened block of about 800 x 430 um in ASAP7, with eight lookup slices and a west hub. It
takes lookups on its west edge and updates and APB on its north edge, runs its core at 943 ps and its APB
slave on an asynchronous 10 ns clock. These notes give what the chip needs to place, clock, reset, power
and program it. The behaviour at the ports is specified in the Ijiraq-FLT interface, and the design in the
Ijiraq-FLT specification.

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

Port timing counts from the mean clock arrival at the block's port registers, not from the clock pin. The
block's tree keeps those registers within 30 ps of their mean. The chip's clock tree must therefore
deliver the clock to the registers outside the block with the block's insertion delay added, so that both
ends of a port path see the same edge. The block's sign-off takes that arrival as a figure at each corner
and applies its 5% derate to its own clock and data paths only, so the variation between the chip tree's
branch to the outside registers and its branch to the block must come out of the port budgets.

The mean insertion delay from each clock pin to its port registers is given below (sign-off of run
top-route-10, whose setup still misses by up to 32 ps on the lookup inputs). The chip's tree must add
these delays to the clock of the registers that meet the block's ports.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 722 ps
     - 553 ps
     - 457 ps
   * - ``pclk``
     - 121 ps
     - 88 ps
     - 69 ps

Inside each slice the mean arrival at the registers is
205 ps at SS and 121 ps at FF from the slice's ``clk`` pin (sign-off of run slice-route-3), which the
slice's timing views carry as its clock tree path.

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

The budgets apply at SS (0.63 V, 100 C) with 5% OCV. Hold is also checked at FF (0.77 V, 0 C).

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

Start-up
--------

After each core reset the slices sweep their tables, writing all entries invalid and all hop bitmaps to
zero. This takes about 256 core cycles. The lookup and update readies stay 0 until the sweep has finished,
so senders may offer requests at any time, but software should follow this sequence:

1. Start ``clk`` and ``pclk``, drive ``rst_n`` and ``presetn`` low for at least 8 cycles of each clock,
   and release them.
2. Read STATUS until the access completes without ``apb_pslverr`` and TABLE_READY is 1.
3. Program SEED if a seed other than 0xFFFFFFFF is wanted (see below).
4. Insert the flows through the update port. It takes the next update after each completion.
5. Start lookups.

SEED programming
----------------

SEED is the preset of the CRC that places the keys. Keys already stored stay where the old seed placed
them, so a SEED write must always be followed by a clear:

1. Write SEED.
2. Write CTRL with bit 0 (CLEAR) set.
3. Read STATUS until CLEAR_BUSY is 0 and TABLE_READY is 1.
4. Insert the flows again.

Lookups and updates may keep running through a clear, and the requests accepted before it complete. Their
results are only defined again after step 3. The counters are not reset by a clear.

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
run.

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

Signal pins are on M7 or below. The exact pin order and coordinates are in the block's LEF.

Power
-----

The block takes VDD and VSS from the chip's bumps on M9.

* Bumps are 50 um apart per rail, with VDD and VSS offset by 25 um from each other, each a 16 um pad on the
  block's M9 straps. Over the block this is about 16 x 8 bumps of each rail.
* M8 and M9 carry power only. Signal routing of the chip must stay off them over the block.
* The block's static IR drop is at most 3% per rail, measured from the bumps: 2.5% in the top grid and 0.5%
  inside the slices. The chip's drop up to the bumps comes on top.
* The macros are taken at 3.5 mW per 256x128 bank and 1.5 mW per 128x64 bitmap macro, 248 mW for the
  80 macros.

Hand-off views
--------------

Both revisions are delivered. The base revision ships on the first stepping and the ECO revision on the
second. They share the clock tree, macros, pins and placement, and differ by the two ECOs (the narrower
fence and the insert-fail status register at 0x00C).

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - Levels
     - Notes
   * - GDS
     - top with the slices merged, slice
     - One per revision.
   * - LEF
     - top, slice
     - Abstract with pins, obstructions and power pins.
   * - Liberty
     - top, slice
     - One per corner (SS at 0.63 V and 100 C, FF at 0.77 V and 0 C) and per revision.
   * - netlist
     - top, slice
     - Final routed netlist, with scan.
   * - SPEF
     - top, slice
     - Extracted from the routed design, per corner.
   * - SDC
     - top, slice
     - One per mode (functional and shift).

Each view names its revision. The Makefile builds all of them from the routed databases. The bank and
bitmap macros have a typical timing view only, so the Liberty timing of the paths through them is an
estimate.
