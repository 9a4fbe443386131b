Ijiraq-FLT specification
========================

Ijiraq-FLT is the 16,384-entry exact-match flow table of the SmartNIC. It uses hopscotch hashing over a
neighbourhood of eight buckets, so every key lies within eight buckets of its home and a lookup compares
one window of eight entries. Eight identical lookup slices each hold 2,048 buckets in ten SRAM macros. The
top hashes keys with a seeded CRC-32, dispatches requests to the slices, merges their responses and holds
the APB registers. The block is built in ASAP7 for a core clock of 943 ps (1.06 GHz) at SS, 0.63 V,
100 C.

What the ports show is specified in the Ijiraq-FLT interface.

.. list-table::
   :header-rows: 1
   :widths: 12 16 34 38

   * - Level
     - Module
     - Placed as
     - Contains
   * - slice
     - ``flt_slice``
     - ``u_slice0`` to ``u_slice7``, one hardened partition placed eight times
     - 8 banks, 2 bitmap macros, input storage, issue logic, comparators, fence, replay queue, insert engine
   * - top
     - ``ijiraq_flt``
     - the block
     - input buffers, hashing, dispatch, credits, response FIFOs and merge, update path, APB registers

Function
--------

Table organisation
~~~~~~~~~~~~~~~~~~

The table holds 8 slices of 2,048 buckets, one entry per bucket. Bucket *b* of a slice lies in bank
``b[2:0]`` at row ``b[10:3]``, so the eight buckets of any window sit in eight different banks and one
cycle reads them all. The window of home *h* is buckets *h* to *h* + 7. Bank *i* reads row ``h[10:3]``
when *i* ≥ ``h[2:0]`` and row ``h[10:3]`` + 1 otherwise. All bucket arithmetic is modulo 2048 and all row
arithmetic modulo 256, so windows and probes wrap from bucket 2047 to bucket 0.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Macro
     - Instances
     - Use
   * - ``fakeram_256x128``, single port, 16.72 x 84.0 um
     - ``u_bank0`` to ``u_bank7``
     - Entries, one bank per ``b[2:0]``. Clock to output 218 ps.
   * - ``fakeregfile_128x64``, 1R1W with bit mask, 8.36 x 33.6 um
     - ``u_hop_even``, ``u_hop_odd``
     - Hop bitmaps, even and odd bitmap rows.

Each macro sits behind a wrapper (``flt_bank_ram``, ``flt_hop_ram``).

Hash and mapping
~~~~~~~~~~~~~~~~

The top computes *h*, the CRC-32 of the 112-bit key, with the register preset to SEED, as the
Ijiraq-FLT interface gives it in section "Hash and mapping". The slice is ``h[2:0]`` and the home bucket
``h[13:3]``. The top has three CRC instances, one for each lookup port and one for the update path. A
SEED change is valid only when a clear follows it, because stored keys stay where the old seed placed them.

Entry word
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 127
     - valid
     - The bucket holds a key.
   * - 126:112
     - index
     - Flow index returned on a hit.
   * - 111:0
     - key
     - The stored key.

Hop bitmaps
~~~~~~~~~~~

Each bucket *j* has an 8-bit hop bitmap. Bit *k* set means that bucket *j* + *k* holds a key whose home is
*j*. The bitmaps of the eight buckets of bitmap row ``j[10:3]`` form one 64-bit word, with bucket *j* in
bits ``8*j[2:0]+7`` to ``8*j[2:0]``. Bitmap row *r* lives at row ⌊*r*/2⌋ of ``u_hop_even`` when *r* is
even and of ``u_hop_odd`` when *r* is odd, each macro 128 rows of 64 bits. The homes *f* − 7 to *f* − 1 that
a displacement step examines lie in at most two consecutive bitmap rows, which are one even and one odd, so
one cycle reads both. Updates write a
single byte or bit through the macro's write mask.

Lookups never read the bitmaps. They compare the whole window.

Lookup pipeline
~~~~~~~~~~~~~~~

Edges are counted from the top's input register, E0. A lookup accepted in cycle *c* is answered in cycle
*c* + 9 without contention, against the latency limit of 10 cycles.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Edge
     - Register
     - Where
   * - E0
     - Elastic input buffer, 2 entries per port. Ready is registered one entry early, so it comes straight
       from a flop.
     - hub, west edge
   * - E1
     - Hash register: *h*, slice and home bucket.
     - hub
   * - E2
     - Dispatch register: one 139-bit broadcast bus per port (key, tag, bucket) and per-slice valids, in two
       copies, one for the north strip (slices 0 to 3) and one for the south strip (slices 4 to 7).
     - hub
   * - E3
     - Slice input register, with the input FIFO behind it. Together they hold ``IN_DEPTH`` = 8 lookups.
     - slice, pin edge
   * - E4
     - Bank row addresses, formed by the issue logic from the input head, the replay-queue head or the
       engine. The banks sample here.
     - banks
   * - E5
     - Per bank: match (entry valid and key equal) and the entry's index. Also the valid bits and the
       128-bit entry of the bank that the engine selected.
     - beside each bank's read pins
   * - E6
     - Slice response register: valid, port, hit (OR of the matches), index of the matching bank (0 on a
       miss), tag.
     - slice, pin edge
   * - E7
     - Response FIFO write, one FIFO per slice and port.
     - hub
   * - E8
     - Output register per port, from a round-robin merge over that port's eight FIFOs.
     - hub, west edge

No register sits on the strips in the lookup request, response or credit paths, so each hub-to-slice hop
closes in one cycle (see Timing budgets). All slice outputs come from flops. Both ports together sustain
two lookups per cycle when their requests in a cycle go to different slices and no update runs.

Bank arbitration and issue
~~~~~~~~~~~~~~~~~~~~~~~~~~

In each cycle the issue logic of the slice makes one choice, in this order:

1. If the engine asks for the banks (``bank_req``), the banks take the engine's access and no lookup
   issues. Each engine access therefore takes exactly one lookup slot.
2. Else the replay-queue head issues, if the fence does not hold it and its port has a response credit.
   It leaves the queue.
3. Else the input head is examined. If the fence holds it, it moves into the replay queue when the queue
   has room (``ev_replay`` and ``lk_credit`` pulse), and otherwise stays, so input storage stalls and no
   credit returns. If the fence does not hold it and its port has a response credit, it issues
   (``lk_credit`` pulses).

No lookup issues before the table is ready. A new lookup may issue while the replay-queue head is held, so
responses can return out of order. A lookup issues only when no bank is taken, because its window uses all
eight.

Insert engine
~~~~~~~~~~~~~

Each slice has one engine (``flt_engine``), which runs one update at a time. Let *h* be the update's home
bucket. The steps are:

1. Read the home window (one access). An insert of a key already present fails as a duplicate. A delete
   of a present key writes its bucket invalid (one access) and clears its bit in bitmap *h*. A delete of
   an absent key fails.
2. Probe for the first free bucket *f* in *h* to *h* + 31, from the home window and the windows at
   *h* + 8, *h* + 16 and *h* + 24. The engine issues these reads behind the home read until a result
   decides the update, so an insert reads *h* + 8 and *h* + 16 even when its home window decides it, and
   *h* + 24 as well otherwise. A delete reads its home window only. If no bucket is free, the insert
   fails, with nothing written.
3. While (*f* − *h*) mod 2048 ≥ 8, make one displacement step:

   a. Read both bitmap rows that cover homes *f* − 7 to *f* − 1.
   b. A home *j* = *f* − *e* (*e* = 1 to 7) is a candidate when bitmap *j* has a bit *k* < *e*. Take the
      largest *e*, then the smallest *k*. The source is *s* = *j* + *k*.
   c. Read entry *s* (one access) and write it to *f* (one access). Rewrite bitmap *j* through the mask,
      clearing bit *k* and setting bit *e*.
   d. Set *f* = *s*.

   If no home is a candidate, the insert fails. When at least one move was made, the engine first writes
   bucket *f* invalid (one access), because *f* still holds the last moved entry. Without this, a failed
   chain would leave a second valid copy of that entry.
4. Write the new entry at *f* (one access) and set bit (*f* − *h*) mod 2048 of bitmap *h*.

Candidates are ranked by *e* = (*f* − *j*) mod 2048 rather than by comparing bucket numbers, so a chain
that crosses bucket 2047 picks the same candidates as one that does not. Moves made before a failure stay
where they were made, which is legal because each moved key stays in its own window.

A step takes at most 3 cycles from a bitmap read to the next bitmap read address, and 2 cycles when its
bank accesses do not collide. The next step's bitmap read must see the previous step's bitmap write. The
macro's read of a row written on the same edge is undefined, so the engine merges its pending writes
into the read data through a bypass register.

A move is in flight from its source read until its destination write and its bitmap write are done. The
destination is always written before the source bucket is reused. In each cycle without an engine bank
access, ``move_active``, ``move_src`` and ``move_dst`` describe the move in flight, and at most one move is
in flight in such a cycle.

The engine keeps these invariants, which the models and the testbench check:

* Every stored key lies within eight buckets of its home, and its home bit is set.
* Bit *k* of bitmap *j* is set exactly when bucket *j* + *k* holds a valid key whose home is *j*.
* Whenever the engine is idle, every key is valid in exactly one bucket.

Fence and replay queue
~~~~~~~~~~~~~~~~~~~~~~

The fence (``flt_fence``) is combinational and is a separate module beside the comparators. It gets the
lookup's home *h* and the engine's move in flight. In the base revision a lookup is held when a move is in
flight and either bank row of its window, ``h[10:3]`` or ``(h+7)[10:3]``, equals the row of the move's
source or of its destination.

A held lookup enters the replay queue, which holds ``RQ_DEPTH`` lookups (key, tag, bucket and port, 8
planned, 4 to 12 accepted). Queued lookups replay in order, re-checked against the fence, and go ahead of
new lookups. A lookup that must be held while the queue is full stalls the input storage. ``RQ_DEPTH`` is
the main size lever of the slice. Below 8, inserts stall lookups sooner.

Table sweep
~~~~~~~~~~~

After each core reset and each clear pulse, the engine writes all rows of the eight banks with 0
(valid = 0) and all rows of both bitmap macros with 0. This takes 256 cycles, during which
``table_ready`` is 0. Without the sweep the banks' valid bits and hop bits would start random, so the first
lookup could give an unknown or false hit and a random hop bit could move a key out of its window.

Credits
~~~~~~~

Request credits protect the slice's input storage.

* The top keeps one counter per slice. It resets to zero, counts up on each ``lk_credit`` pulse and down
  on each dispatch to that slice. A request is dispatched only against a credit.
* The slice pulses ``lk_credit`` once for each lookup that leaves its input storage (issued to the banks or
  moved to the replay queue), and ``IN_DEPTH`` times, in ``IN_DEPTH`` consecutive cycles, after each
  sweep. These returned credits are the only initialization, so the counters are never preset and then
  filled a second time.
* The round trip from dispatch (E2) to a returned credit that dispatch can use again is about 4 cycles
  (the slice input register, issue, the credit flop and the top's counter), within ``IN_DEPTH`` = 8, so a
  slice fed in each cycle does not wait for a credit.

Response credits protect the top's response FIFOs.

* Each slice keeps one counter per port. It resets to ``RSP_DEPTH`` = 8, counts down when a lookup of that
  port issues and up on each ``rsp_credit[p]`` pulse. A clear does not change it.
* The top pulses ``rsp_credit[p]`` to slice *s* when FIFO (*s*, *p*) pops.
* The round trip from issue through the FIFO write, the pop and the credit register back to the slice is
  about 7 cycles, within ``RSP_DEPTH``, so a slice can answer one port in each cycle.

Clear sequence
~~~~~~~~~~~~~~

A write of CTRL.CLEAR = 1 runs this sequence in the top:

1. Stop accepting. Both lookup readies and ``up_req_ready`` go to 0.
2. Drain. Wait until the top's stages E0 to E2 are empty, no update is outstanding and all slices report
   ``idle``, allowing for the cycle in flight on the slice buses.
3. Pulse ``clear`` to all slices for one cycle and zero the request credits in the same cycle. Each
   slice takes ``clear`` from a register of its own, a copy of the sequence's clear register that holds
   the same value in every cycle, so that layout places each row's copies in that row's strip mouth.
4. Each slice sweeps, raises ``table_ready`` and returns ``IN_DEPTH`` credits.
5. The readies return once all slices are ready.

Lookups and updates accepted before the clear complete normally. The response credits and the top's
response FIFOs are not reset, because responses of drained lookups may still be in them. A slice is idle
when its input storage and replay queue are empty, no lookup is in E4 to E6, the engine is not busy and no
credit is still to be returned. Draining first means that the zeroed counters match the slices and
that the engine cannot write an old entry behind the sweep.

Update path
~~~~~~~~~~~

The update input register accepts when ``up_req_valid`` and ``up_req_ready`` are both 1, and a separate CRC
instance gives slice and bucket. The top sends a one-cycle ``up_in_valid`` pulse to that slice on a
broadcast bus (op, key, index, bucket), which may pass one extra register in each strip because the update
port is not latency-bound. The slice holds the update in its update register until ``up_done``.

The south strip's register takes op, key, index and bucket from copies of the held request and
bucket of its own, loaded in the same cycles, so that no net joins the two strips. Such a net can only
cross between the slices, where no buffer stands.

Each slice's ``up_done`` and ``up_fail`` stay separate nets up to the completion logic, because the
insert-fail status of the ECO revision latches them per slice. ``up_cpl_valid`` and ``up_cpl_fail`` come
from flops. ``up_req_ready`` is 0 from acceptance until the cycle after ``up_cpl_valid``, and 0 in reset,
during a clear and until the table is ready.

Top
---

Dispatch
~~~~~~~~

Each lookup port has an input buffer (E0), a CRC register (E1) and a dispatch stage (E2). Dispatch sends
at most one request per slice per cycle, and only against a request credit. When both ports target one
slice in a cycle, it alternates between the ports, and the loser waits in E1 while E0 fills, so its ready
drops. Requests to different slices go in the same cycle. The 139 data bits of each bus are broadcast to
the four slices of a strip and the valids are per slice. The dispatch registers exist in two copies, one
per strip, and synthesis must keep both.

Response FIFOs and merge
~~~~~~~~~~~~~~~~~~~~~~~~

The top has one response FIFO for each slice and port, 16 in all, each ``RSP_DEPTH`` entries of 32 bits.
A slice response is written into FIFO (slice, ``rsp_port``) at E7. Each port's output register (E8) takes
one response per cycle, round-robin over its eight FIFOs. There is no response ready at the port, and the
response credits make sure that no FIFO overflows.

Registers and APB
~~~~~~~~~~~~~~~~~

The APB slave runs in ``pclk``. All registers lie in the core domain and are reached through a
four-phase request and acknowledge handshake. Each side returns to idle on its own reset, so a reset of
one side never replays a stale access on the other. ``apb_pready`` stays 0 until the core side answers.

A core-in-reset flag, synchronized into ``pclk``, makes each access to a core register complete at once
with ``apb_pslverr`` = 1 and read data 0, so a core reset alone never hangs the bus. A core reset can be
shorter than the synchronizer's delay, so the flag must stay set in the core domain until the APB side has
seen it. Addresses above 0x02C complete at once in the APB domain with ``apb_pslverr`` = 1.

The core registers are CTRL (with the clear command), SEED (reset 0xFFFFFFFF), STATUS (table ready, clear
busy) and eight 32-bit counters. The address map is in the Ijiraq-FLT interface, section "Register map".
Address 0x00C is reserved for the insert-fail status of the ECO revision and reads 0 in the base revision.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Mode
     - ``clk``
     - ``pclk``
     - Conditions
   * - func
     - 943 ps
     - 10 ns, asynchronous
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - shift
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

The constraints name each clock after its port. Setup uncertainty is 30 ps and hold uncertainty 10 ps in
all modes. Only the top has ``pclk``. Each level has one clock root. The top's tree reaches the hub
registers, the strip registers and each slice's ``clk`` pin, balanced with the insertion delay that the
slice's timing model gives. Macro clock pins hang on the register tree, each through a buffer of its own
fed from above the nearest free-running leaf. The skew between any two registers of one level, at SS
on extracted wires, must stay within 60 ps, which the project's clock check holds each level to.
At the top, the routed tree's early leaves are brought up after routing: a session at SS on the
sign-off's parasitics gives each leaf buffer whose registers all arrive more than 54 ps before the
latest register a smaller size, or a buffer before it, and routes its nets again (the top's trim
session, between its setup and hold sessions).
Register groups with an
enable of their own (FIFO entries, replay-queue entries, response FIFO entries, wide pipeline registers) are
clocked through an ICG cell (``flt_clock_gate``) whose test enable is ``scan_en``.

The crossings between the two clocks are these:

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Signal
     - From
     - To
     - Scheme
   * - ``rst_n``
     - pin
     - clk
     - Reset synchronizer (``flt_reset_sync``).
   * - ``presetn``
     - pin
     - pclk
     - Reset synchronizer (``flt_reset_sync``).
   * - register request
     - pclk
     - clk
     - Two-flop synchronizer (``flt_sync``), four-phase handshake.
   * - register acknowledge
     - clk
     - pclk
     - Two-flop synchronizer (``flt_sync``), four-phase handshake.
   * - address, write flag, write data
     - pclk
     - clk
     - Held stable from the request until the acknowledge is seen, so no synchronizer.
   * - read data, error flag
     - clk
     - pclk
     - Held stable while the acknowledge is high, so no synchronizer.
   * - core-in-reset flag
     - clk
     - pclk
     - Two-flop synchronizer (``flt_sync``), held until the APB side has seen it.

The held buses are bounded by one core period in the constraints, well inside the two cycles that a
synchronizer takes.

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low, asserted asynchronously and pass ``flt_reset_sync``
in their own domain. It has two flops with an asynchronous clear, then two plain flops, then a test-mode
bypass. The plain flops bring assertion as well as release onto a clock edge, so that a flop with a
synchronous reset never sees an asynchronous change on its data path. ASAP7 scan flops have no asynchronous
reset, so the synchronizers' first two stages are the only flops that have one. All other flops use the
synchronizer's output as a synchronous reset, except the registers that only sample the slices' status
outputs (``up_done``, ``up_fail``, ``ev_move``, ``ev_replay``, ``idle`` and ``table_ready``), which take
no reset: the slices hold those outputs at their reset values for the last six cycles of every core reset
of the required eight, so these registers hold reset values by its end. In test mode the bypass drives
the reset from the pin, so that scan controls it.

The slices get the top's core reset through one more register per strip, as ``rst_sync_n``, and each
slice registers it once at its pin, so they enter and leave reset two cycles after the top. ``rst_n`` must
therefore stay low for at least 8 ``clk`` cycles. The top is then still in reset while the slices give
their last outputs, so no credit, response or ``table_ready`` of a slice's last live cycles reaches the top
after its reset. A shorter pulse could let such a credit through and is not supported.

A core reset alone resets the lookup and update paths, the slices (which then sweep), the counters and the
core registers. Accepted but unanswered lookups and updates are lost. An APB reset alone returns the APB
side and its half of the handshake to idle, and the core side finishes any access in flight and returns to
idle when it sees the request drop. No port accepts a transfer while the logic behind it is in reset, so
the readies and ``apb_pready`` are 0 then. The outcomes at the ports are in the Ijiraq-FLT interface,
section "Resets".

Scan
----

Both levels carry ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` in the RTL, with the outputs
tied low until scan insertion in the flow.

* A slice has 8 chains (``SLICE_CHAINS``). The top passes them straight through, so top ``scan_in[8*s+c]``
  feeds chain *c* of ``u_slice<s>`` and its output drives top ``scan_out[8*s+c]``.
* The top's own flops are on chains 64 to 79 (``TOP_OWN_CHAINS`` = 16), 80 chains in all.
* A chain holds at most 700 flops, never mixes ``clk`` and ``pclk`` flops and never ends on a
  synchronizer's first stage. The APB side's flops form chain 79, on ``pclk``.
* ``scan_en`` and ``test_mode`` reach all slices. ``scan_en`` gets a buffer tree.

A slice has about 3,300 flops by a count of its registers (input storage and replay queue 1,120 each,
bank address and write data about 320, compare registers about 260, engine about 400), against 5,600
places on its chains. The top has about 6,500 flops, most of them the 4,096 bits of the response FIFOs,
against 11,200 places on chains 64 to 79.

The chains are stitched by location after the first global placement, so that the incremental
placement sees the scan wires. Once the clock tree is built they are cut again along the tree:

* The flops are listed in the tree's order. Flops of one leaf net follow one another, nearest first,
  then the leaves of one tree buffer or clock gate, and so on up to the root. Siblings follow one
  another by distance, nearest first.
* The list is cut into equal segments, one a chain, which go to the chains in the order of their ports
  along the edge. The flop nearest a chain's ``scan_in`` port comes first, and the flop nearest its
  ``scan_out`` port that is no synchronizer's first stage comes last, because the ports' paths are
  timed in the functional mode too.

Most scan paths then start and end on one leaf, where the clock paths of the two flops part only at
the leaf buffer, and a path that leaves a leaf mostly stays behind the same gate. Stitched by location
across leaves and gates, the chains of release 1.0 carried 868 hold buffers in each slice and 4,721 at
the top on paths that end only at scan pins.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice is one square partition placed eight times. Its pins all lie on one edge, the pin edge, which
faces the strip. The banks form four columns of two, two columns on each side of a centre column.

* Each side has an outer bank column, a channel of about 15 um that holds the outer banks' comparators
  and write-data buffers, and an inner bank column. The outer banks' pins face the channel, the inner
  banks' pins face the centre column.
* The centre column, about 66 um wide, holds the I/O registers at the pin edge, the pipeline, the fence,
  the replay queue, the engine, the inner banks' comparators and the two bitmap macros.
* Each macro edge that faces cells keeps a 2 um halo. On each side that is the outer column's inner edge
  and both edges of the inner column, six edges in all.
* The 1,024 read-data bits stay within about 40 um of their comparators. The compare key, write data and
  results cross the inner bank columns on M5 and M6.

The macro-limited core width is 4 x 16.72 + 2 x 15 + 66 + 6 x 2 = 174.9 um, so the core must be at least
175 um wide. Two stacked banks take 168 um of height, which fits the same side with their halos.

The core side is the larger of this and the side that gives 46% utilization, where utilization is standard
cells, taps and macros over the core area. The ten macros take 8 x 16.72 x 84.0 + 2 x 8.36 x 33.6 =
11,798 um2. At a 175 um core (30,625 um2), 46% is 14,088 um2, which leaves about 2,290 um2 for cells and
taps. With a core margin of about 1.5 um on each side, the slice outline is 178 um square. The first placed
cell area decides whether the 46% side is larger. If it is, the side is the square root of (cell area +
11,798 um2) / 0.46.

The placed slice of run slice-route-3 has 2,604 um2 of standard cells and taps, 14,402 um2 with the
macros. 46% of that needs a core of 31,309 um2, 176.9 um square. The core is 176.0 um square (30,990 um2),
at 46.5% after placement and 47.2% after routing, and the slice outline is 179.3 um square. The top's
outline follows from the slices, the hub and the strips (next section).

Top outline
~~~~~~~~~~~

The planned top outline was about 800 x 430 um (1.9:1). The floorplan now in use is 820.4 x 452.0 um
(1.8:1), from the 179.3 um slices, a 70 um hub and 40 um strips; the strips and the hub grew after the
first global routes overflowed where the hub turns into each strip (runs top-route-1 and top-route-2,
in the runs records).

* A west hub 70 um wide, full height, holds the lookup ports on the west edge, the input buffers, CRC,
  dispatch, response FIFOs and merge, and the output registers. The update and APB pins lie on the
  north edge above the hub. The update logic stands in a band of the hub north of its middle, about
  halfway between its two strip registers.
* The slices stand in two rows of four east of the hub, ``u_slice0`` to ``u_slice3`` in the north row and
  ``u_slice4`` to ``u_slice7`` in the south row, each from west to east. The north row is placed R0 and
  the south row MX, so the pin edge of each slice faces the die edge. Each row's pin edge lies on a
  boundary of the global router's gcells, so that no gcell along the pins is cut by the slice.
* Plain routing channels of at most 12 um lie between the slices: three vertical ones of 10 um in each
  row and one horizontal one of 10.8 um between the rows.
* A strip of 40 um (39.5 um in the south) runs between each slice row and the die edge and carries a copy
  of both request buses, the update bus, and the responses, credits and completions of its row.
* Each row's dispatch copy, credit logic and clear registers stand in the row's strip mouth, the first
  40 um of strip beside the row and 10 um back towards the hub. Its response FIFOs and status registers
  stand in the hub's end beside the row (60 um) and in the strip above the hub.

Width: 1.6 + 70 + 4 x 179.3 + 3 x 10 + 1.6 = 820.4 um. Height: 1.6 + 39.4 + 179.3 + 10.8 + 179.3 + 40 +
1.6 = 452.0 um.

Layers
~~~~~~

* Slices route on M1 to M6. The banks' pins are on M4.
* The top routes signals up to M7. Over the slices only M7 is free, and it is vertical, so all horizontal
  top routing lies in the hub and the strips.
* M8 and M9 carry power only.

Strips
~~~~~~

A strip carries about 434 nets at its hub end: two request buses of 139 bits, 8 request valids, 4
responses of 34 bits and 12 credit lines. These lookup request, response and credit nets are routed on M4
and M6 with LVT repeaters, because a 700 um hop closes in one cycle there and not on M2. A 40 um strip has
833 tracks on M4 (48 nm pitch) and 625 on M6 (64 nm pitch), 1,458 in all, so these nets take about 30% of
them before blockages and repeater pin access. Their repeaters form chains of strong buffers about 120 um
apart along the strip, which layout builds before repair. The update bus, completions, events, control and
scan (about 240 nets) use M2 and M3, and the update bus takes one register in each strip, since the update
port is not latency-bound. With the update bus on M4 to M6 as well, detailed routing did not close (run
top-route-3).

Power
-----

* The slice grid runs on M1 to M6, with its power pins on the M6 straps.
* The top grid has M7 straps, which meet the slices' M6 pins, and M8 and M9 for power only. Each net has
  a 0.544 um M7 strap every 10.8 um, a 1.7 um M8 strap every 5.4 um and five 2 um M9 straps under each
  bump pad. The rails meet M7 through stacked vias with a cut pitch of 78 nm, which keeps the V6 cuts
  45 nm apart. The first grid, with 1.6 um M8 straps every 10.8 um and three M9 straps of 1.6 um, gave
  3.8% of drop at the slices' pins (run top-route-4). Twice the M7 metal gave 2.38% (run top-route-5),
  but the deck allows M7 only up to 0.64 um, and as 0.6 um straps every 5.4 um it cost detailed routing
  about 150 ps of setup (run top-route-6).
* The block is fed from the chip's bumps, 50 um apart per rail, with VDD and VSS offset by 25 um, each a
  16 um pad on the M9 straps. Over 800 x 430 um that is about 16 x 8 bumps of each rail. The top's sign-off
  feeds them as its power sources.
* Static IR drop is budgeted at 2.5% of the supply at the top and 0.5% inside the slice, which add to the
  3% limit per rail. At 0.63 V that is 15.8 mV and 3.2 mV.
* Each 256x128 macro is taken at 3.5 mW and each 128x64 macro at 1.5 mW, 31 mW of macro power per slice
  and 248 mW for the block. The logic's power comes from the workload run's activity.

Timing budgets
--------------

Port budgets
~~~~~~~~~~~~

All budgets hold at SS, 0.63 V, 100 C, with 5% OCV, and hold also at FF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Port
     - Budget outside
     - Left inside the block (period − budget − 30 ps)
   * - lookup request in
     - input 613 ps
     - 300 ps, pin to E0
   * - ``lkP_req_ready`` out
     - output 613 ps
     - 300 ps, so ready comes straight from a flop
   * - lookup response out
     - output 425 ps
     - 488 ps, E8 to pin
   * - update port
     - 470 ps each way
     - 443 ps
   * - APB
     - 4.0 ns each way
     - 5.97 ns

The port budgets count from the mean clock arrival at the block's port registers. The clock tree keeps
those registers within 5% of the period of their mean (47.2 ps), the sign-off's bound for the kit:
release 1.0's top held them within 20.2 ps at SS and release 1.1's within 39.3 ps (release runs 4 and 5). The block's clock insertion delay to them is given to the
chip team in the Ijiraq-FLT integration notes, so that the chip's clock tree balances the outside
registers against it. The sign-off takes that arrival as a figure at each corner, so the outside
registers' clock carries none of the block's derate; the layout flow, which holds two corners in one
session, times the ports from the register nearest the mean instead, which is stricter.

Hub-to-slice hop
~~~~~~~~~~~~~~~~

Each lookup request, response and credit crosses a strip in one cycle, from a hub register to a slice
register or back. The farthest hop, to ``u_slice3`` or ``u_slice7``, is about 700 um. We split each hop's
cycle between the strip and the slice:

* The strip gets 70% of the period, 660 ps, for the top register's clock to output, the repeated run and
  the top's tree skew.
* The slice keeps 283 ps, which leaves about 250 ps from pin to flop, or from flop to pin, after the 30 ps
  uncertainty. Its I/O registers sit at the pin edge.

The slice's constraints therefore set an input and output delay of 660 ps on its strip ports, counted from
the mean clock arrival at its registers. The estimate made before synthesis for a 700 um hop on M4 and M6
with LVT repeaters was about +125 ps of slack. That estimate predates the 660 ps split, so the first top
placement must confirm it.

The hop also has a least delay. In release 1.0's top on global routes, the earliest data reached a slice
input pin 192 ps after the slice's clock pin at FF, which is 81 ps after the mean clock arrival at the
slice's registers (111 ps behind its clock pin). We take half of that as the minimum input delay of the
strip inputs (40 ps), so that the slice pads none of them for hold. With a minimum of 0 the slice of
run slice-hold-4 took 577 hold buffers on paths to flop data pins, nearly all behind strip inputs. The
top holds each hop to the requirement at its pin that the slice's views state, which carry a margin
for what the model leaves out (Ijiraq-FLT integration notes, Slice timing views), and flat timing
checks the same hops from register to register at SS and FF.

Bank read to compare
~~~~~~~~~~~~~~~~~~~~

From the bank's clock edge to E5, the path holds the macro's 218 ps clock to output, up to 40 um of wire,
the 112-bit compare with the valid bit, and setup. That leaves 943 − 30 − 218 = 695 ps for the wire, the
compare and setup. The estimate made before synthesis left about 66 ps to spare with RVT cells. The
macros have a typical timing view only, so these figures are estimates, and the 10% derate that the
constraints put on the macros comes out of this margin.

Displacement step
~~~~~~~~~~~~~~~~~

The loop runs from a bitmap read through candidate selection to the source read address and the next
bitmap read address. It takes 2 cycles, and 3 when the move's bank accesses collide, against the limit
of 3. The bitmap bypass keeps the macro's write-to-read turn out of the loop.

ECO readiness
-------------

Both late changes are made as ECOs on the frozen database. The clock tree, macros, pins and existing
placement stay as they are. At most 300 cells may be added or moved per slice and 200 at the top, and new
flops join existing clock leaves and scan chains.

* The narrower fence replaces the hold condition by "the window covers the move's source or destination
  bucket", tested modulo 2048. ``flt_fence`` receives *h* and the rows of ``move_src`` and ``move_dst``.
  Synthesis of the base removed the registers of the two buckets' bank bits, which nothing read, and
  putting them back would add six flops and a clock gate and renumber the frozen tree's gates. The
  ECO therefore takes the bank bits from the engine's ``bank_sel`` and ``last_free``, which load in the
  same cycle as the rows and, by a k-induction proof of the frozen engine, equal the bank bits while a
  move is in flight. The fence gains no flop and about 70 cells in synthesis. Its safety rests on the
  move-ordering proof of the models.
* The insert-fail status adds eight sticky flops at address 0x00C (about 40 gates). Bit *i* is set by a
  failed insert completion of slice *i*. The top's held update op qualifies ``up_fail``, so a failed delete
  never sets it. Any write clears it, and a set wins over a clear in the same cycle.
* Placement leaves free sites around ``flt_fence`` and around the core register bank. Beside each, an
  ungated ``clk`` leaf keeps at least 8 free loads and the nearest scan chain stays at least 8 flops under
  the 700-flop cap.

The frozen RTL and scripts stay unchanged so that make rebuilds the base database. Each ECO is a script on
that database, with its RTL and test changes as a patch in ``eco/`` that make applies to a copy, and has a
separate sign-off configuration with the same limits.

RTL freeze
----------

The RTL is frozen at commit a718008. The last changes before it came from the top's layout runs
(Ijiraq-FLT design review, rows L1, L2 and L5): a clear register for each slice, no reset on the registers
that sample the slices' status outputs, and the south strip's own copies of the update request. Any
later RTL change needs a reason from a report, a review or a failing test, and is listed with it.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The slices' move and replay events take a second register stage, at the hub, ahead of the MOVES
       and REPLAYS adders (``move_at_hub``, ``replay_at_hub`` in ``flt_core_regs``).
     - Sign-off of run top-route-13: the first stage stands by the slices in the strips, and the REPLAYS
       sum behind it missed setup at SS by 12.1 ps on nine bits.

Verification plan
-----------------

* A reference model in Python implements the hash, the mapping and the insert engine step by step. It
  predicts the outcomes, the moves and the contents of the table, and the testbench's scoreboard follows it.
* Two Murphi models check the move and replay rules before the engine and fence RTL: one of the messages
  between engine and memories, and one of the slice pipeline cycle by cycle with its tables, at the
  smallest size at which a lookup meets a move. Both fences are checked. They are described in
  Ijiraq-FLT model checking.
* The self-checking top-level testbench is written from the Ijiraq-FLT interface. Its workload run measures
  the throughput and latency figures and gives the activity for power. Other runs cover each case of the
  interface's section "Requests that meet", each reset alone in mid-traffic with an access in the first cycle
  after it, a clear in mid-traffic, a long insert with several moves under a lookup flood to one slice, a
  forced chain failure followed by a delete and a lookup, and inserts with homes 2017 to 2047 that displace
  across the wrap.
* The project's own simulation runs (``make sim``) also bind monitors into the RTL, which the sign-off's
  bench runs leave out because they keep to the ports. A monitor on each engine times every displacement
  step, from the cycle that issues its bitmap read to the cycle that issues the next bitmap read, or the
  source read of a chain's last move, and fails the run when a step takes more than 3 cycles. The workload
  run's figure is then the largest step, and otherwise it is inferred from the completion latencies. A
  counter on each slice counts its ``ev_move`` and ``ev_replay`` pulses, which MOVES and REPLAYS must equal
  in every run, 16 cycles after the last of them.
* A short four-state simulation checks that no control output is unknown after reset.
* Mutation testing runs from the first landing whose testbench passes, and coverage from RTL freeze. A
  surviving mutant gets a better test.
* A scan shift simulation passes a pattern through each chain.
* A short bench of the top RTL (``make scan-ports``) checks that all 80 ``scan_out`` bits are 0 before scan
  insertion, at every clock edge and input change, through both resets, in functional operation and in
  shift with capture cycles. The equivalence check takes the scan outputs off both designs and the scan
  shift simulation runs on the stitched netlists, so neither of them sees the RTL's tie. The bench must
  fail a copy of the RTL whose slice ties its scan outputs high.
* The equivalence checker proves the last netlist of each flow equal to the RTL.
* Flat timing across the hierarchy is checked with the slices' parasitics read into the top.
* The sign-off command judges each level (slice and top, base and ECO revisions) against the limits of this
  specification. CI runs its lock, design and bench groups on every landing, the scan port bench, the flow
  through global placement with the equivalence check of its netlist, the early checks of each level, and a
  script that holds the placed design to the floorplan and scan targets.

Model-checking results
~~~~~~~~~~~~~~~~~~~~~~

The results of both models, and the decisions taken while writing them, are entered here once the models
have run to completion. Until then the move-ordering proof that the narrower fence waits for is open.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Slice
     - Top
     - Block
   * - cells (estimate)
     - 21,000
     - 17,000
     - 185,000
   * - macros
     - 10
     - 0
     - 80
   * - macro area
     - 11,800 um2
     -
     - 94,400 um2
   * - utilization (cells, taps and macros over core)
     - 46%
     -
     -
   * - SLVT cells
     - at most 25%
     - at most 25%
     - at most 25%

The replay queue depth moves the slice's size most. Each entry holds 140 bits, so the accepted range of
4 to 12 entries spans about 1,100 flops per slice. ``RQ_DEPTH`` is set within that range to come nearest
the cell estimates.

Cell counts
~~~~~~~~~~~

Synthesis gives the counts below (synthesis reports of the runs slice-route-3 and top-route-5). ``RQ_DEPTH`` is 12, the largest accepted depth, because both levels come out under
their estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Slice
     - Top
     - Block
   * - cells after synthesis
     - 11,441
     - 14,996
     - 106,524
   * - registers
     - 4,007
     - 6,864
     -
   * - estimate
     - 21,000
     - 17,000
     - 185,000
   * - shortfall
     - 46%
     - 12%
     - 42%

Placement, the clock tree and repair add about 2,000 cells to each slice (13,456 placed cells in run
slice-hold-7, without taps and fill). The top's strip repeaters, clock tree and repair bring it to
39,052 cells (run top-hold-6), and the block to 146,700 placed cells and 80 macros, against the
estimate of 185,000. Release 1.0 placed 15,194 cells a slice, 41,810 at the top and 163,362 in all;
release 1.1 cut 11,650 hold buffers that held scan paths alone and most of the functional ones at their
cause (sections Scan and Hub-to-slice hop). The planned sizes therefore stand at
13,500 cells a slice, 39,100 at the top and 146,700 for the block.

The slice is short of its estimate because its datapath is narrower in cells than the estimate
assumed. The eight 112-bit comparators and the move multiplexer map to wide AND-OR cells of the
library, and the replay queue, at 12 entries of 140 bits, is the only large register array. Nothing
was added to reach the estimate and no function was left out.
