Ijiraq-FLT interface
====================

Ijiraq-FLT is a 16,384-entry exact-match flow table. Two lookup ports each take one 112-bit key per cycle
and return a hit flag and a 15-bit flow index, tagged with the request's 16-bit tag. An update port
inserts and deletes keys one at a time, and a 32-bit APB slave holds control, status, the hash seed and the
event counters. This note describes what is seen at the block's ports. It is written so that a testbench
can be built from it without looking inside the block.

All lookup and update signals are sampled and driven on the rising edge of ``clk``. APB signals are sampled
and driven on the rising edge of ``pclk``, which is asynchronous to ``clk``. A transfer takes place in cycle
*c* when the valid and the ready of an interface are both 1 at the edge that ends cycle *c*. We call that
cycle the request cycle. An output that is valid in cycle *c* is sampled by the receiver at the edge that
ends cycle *c*.

Ports
-----

``P`` stands for 0 and 1 (lookup ports ``lk0_*`` and ``lk1_*``). An output listed with a reset value
shows it while the logic behind it is in reset. Data outputs are qualified by their valid and carry no
reset value.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 943 ps.
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - Core reset, active low. Asserted asynchronously, released through a synchronizer in the block.
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - async
     -
     - APB reset, active low. Asserted asynchronously, released through a synchronizer in the block.
   * - ``lkP_req_valid``
     - in
     - 1
     - clk
     -
     - Lookup request valid.
   * - ``lkP_req_key``
     - in
     - 112
     - clk
     -
     - Lookup key. Sampled only in the request cycle.
   * - ``lkP_req_tag``
     - in
     - 16
     - clk
     -
     - Request tag, returned unchanged in the response. Sampled only in the request cycle.
   * - ``lkP_req_ready``
     - out
     - 1
     - clk
     - 0
     - The port accepts a request in this cycle. Driven straight from a flop, independent of
       ``lkP_req_valid`` in the same cycle.
   * - ``lkP_rsp_valid``
     - out
     - 1
     - clk
     - 0
     - Response valid, a one-cycle pulse per response. There is no response ready.
   * - ``lkP_rsp_data``
     - out
     - 32
     - clk
     - none
     - Response ``{hit, index[14:0], tag[15:0]}``, meaningful only when ``lkP_rsp_valid`` is 1.
   * - ``up_req_valid``
     - in
     - 1
     - clk
     -
     - Update request valid.
   * - ``up_req_op``
     - in
     - 1
     - clk
     -
     - 0 for insert, 1 for delete.
   * - ``up_req_key``
     - in
     - 112
     - clk
     -
     - Key to insert or delete.
   * - ``up_req_index``
     - in
     - 15
     - clk
     -
     - Flow index stored with an inserted key. Ignored by a delete.
   * - ``up_req_ready``
     - out
     - 1
     - clk
     - 0
     - The update port accepts a request in this cycle. Driven from a flop.
   * - ``up_cpl_valid``
     - out
     - 1
     - clk
     - 0
     - Update completion, a one-cycle pulse, exactly one for each accepted update.
   * - ``up_cpl_fail``
     - out
     - 1
     - clk
     - 0
     - The completed update failed. Meaningful only when ``up_cpl_valid`` is 1.
   * - ``apb_psel``
     - in
     - 1
     - pclk
     -
     - APB select.
   * - ``apb_penable``
     - in
     - 1
     - pclk
     -
     - APB enable, 1 in the access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - pclk
     -
     - 1 for a write, 0 for a read.
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     -
     - Byte address. Bits 1 and 0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     -
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - 0
     - Read data, meaningful only in the cycle that completes a read.
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - 0
     - Ends the access phase. 1 in the last cycle of an access.
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - 0
     - The access failed. Meaningful only when ``apb_pready`` is 1.
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - Scan shift enable. Must be 0 in functional operation.
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - Test mode. Must be 0 in functional operation. When 1, both resets bypass their synchronizers.
   * - ``scan_in``
     - in
     - 80
     - shift
     -
     - Scan chain inputs. Chains 0 to 63 are the slices' (chain ``8*s+c`` is chain *c* of slice *s*),
       chains 64 to 79 are the top's own.
   * - ``scan_out``
     - out
     - 80
     - shift
     - 0
     - Scan chain outputs, in the same order. Tied to 0 until scan insertion, then the last flop of each
       chain.

Lookup port
-----------

Request
~~~~~~~

A lookup is accepted in the cycle in which ``lkP_req_valid`` and ``lkP_req_ready`` are both 1. The block
samples key and tag only then, so the sender may change them, or drop valid, in any other cycle. Each port
accepts at most one lookup per cycle, and both ports can accept in the same cycle.

``lkP_req_ready`` comes from a flop and does not look at ``lkP_req_valid``. It is 1 only when the port's
input buffer is sure to have room for one more lookup. It is 0 while the core logic is in reset, while a
clear command is in progress and until STATUS.TABLE_READY is 1. Behind the input buffer, ready also drops
when the port's requests cannot be dispatched to their slices (see Contention below). Otherwise it is 1.

Response
~~~~~~~~

Each accepted lookup gets one response on the port that accepted it, as a one-cycle pulse of
``lkP_rsp_valid``. There is no response ready, so the receiver must take one response per port in each
cycle. The block never drops or stalls a response at the port.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 31
     - hit
     - 1 when the key is in the table.
   * - 30:16
     - index
     - Flow index stored with the key. 0 on a miss.
   * - 15:0
     - tag
     - The request's ``lkP_req_tag``.

Responses of one port can return in any order, and the tag is the only way to match a response to its
request. The block does not look at the tag, so the sender must keep tags unique among the lookups it has
in flight on one port if it needs to tell them apart.

Latency
~~~~~~~

Without contention, a lookup accepted in cycle *c* is answered in cycle *c* + 9.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Port P
   * - *c*
     - ``lkP_req_valid`` = 1 and ``lkP_req_ready`` = 1, with key and tag. The lookup is accepted.
   * - *c* + 1 to *c* + 8
     - Nothing is needed at the port. It can accept a new lookup in each of these cycles.
   * - *c* + 9
     - ``lkP_rsp_valid`` = 1 with ``lkP_rsp_data``.

The path holds nine registers from port to port (the top's input buffer, the hash register, dispatch,
the slice's input register, the bank address, the compare register, the slice's response register, the
top's response FIFO and the output register). The latency limit of the specification is 10 cycles.

Contention
~~~~~~~~~~

A lookup meets contention when it has to wait for a resource that other requests use. Each of the
following adds cycles, in any combination:

* Both ports target one slice in one cycle. Dispatch takes one of them and the other waits one cycle.
  Dispatch alternates between the ports, so neither waits for more than one cycle per conflict.
* The slice's input storage is full. A slice holds up to 8 lookups (``IN_DEPTH``) before issue, and
  dispatch sends a lookup only against a request credit of its slice.
* Earlier lookups of the same slice are waiting. A slice issues at most one lookup per cycle.
* The insert engine uses the banks. Each bank access of an update takes the slot of one lookup in that
  slice.
* A move is in flight near the lookup's window. The lookup is held in the slice's replay queue until the
  move is done, and queued lookups issue ahead of new ones.
* The port's response FIFO in the top is full. A slice issues a lookup only against a response credit of
  its port (8 per slice and port, ``RSP_DEPTH``).
* Several slices answer on one port at once. The port's output takes one response per cycle, round-robin
  over the eight slices.

Every wait ends. The arbiters are round-robin, the replay queue is served in order and each update
finishes in a bounded number of cycles. A testbench watchdog must allow for the longest displacement chains
of its update load.

Throughput
~~~~~~~~~~

Both ports together sustain two lookups per cycle when the two requests of each cycle go to different
slices and no update is running. Each slice serves one lookup per cycle, less one cycle for each bank access
that an update makes in it.

Hash and mapping
----------------

The top hashes each key with a seeded CRC-32 and uses the hash to pick the slice and the home bucket.

* Polynomial 0x04C11DB7, not reflected, no final XOR.
* The CRC register is preset to the SEED register (0xFFFFFFFF after reset).
* The 112 key bits are shifted in one at a time, key bit 111 first. For each bit *b*, the feedback is
  ``crc[31] ^ b``, the register shifts left by one, and the polynomial is XORed in when the feedback is 1.
  The result *h* is the register after the last bit.
* Slice = ``h[2:0]``, home bucket = ``h[13:3]`` (11 bits, 0 to 2047).

With SEED at its reset value, *h* equals the common CRC-32/MPEG-2 of the key's 14 bytes taken most
significant byte first. The field order inside the key is the sender's. The block treats the key as one
112-bit value.

Bucket arithmetic is modulo 2048 within a slice. The window of home *j* is buckets *j* to *j* + 7, and a
stored key always lies in the window of its home. An insert looks for a free bucket in *j* to *j* + 31.

Worked example, computed with a bit-serial model of the rule above and checked against a table-driven
CRC-32/MPEG-2:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - key
     - 0x0A000001_C0A80164_D431_0050_06_07
   * - SEED
     - 0xFFFFFFFF
   * - *h*
     - 0x2897A1BA
   * - slice ``h[2:0]``
     - 2
   * - home bucket ``h[13:3]``
     - 1079 (0x437), so the window is buckets 1079 to 1086 of slice 2
   * - *h* with SEED = 0x12345678
     - 0x82F80068 (slice 0, home bucket 13)

Update port
-----------

Handshake
~~~~~~~~~

An update is accepted in the cycle in which ``up_req_valid`` and ``up_req_ready`` are both 1. The block
samples op, key and index only then. It takes one update at a time.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Update port
   * - *u*
     - ``up_req_valid`` = 1 and ``up_req_ready`` = 1. The update is accepted.
   * - *u* + 1 to *k* − 1
     - ``up_req_ready`` = 0.
   * - *k*
     - ``up_cpl_valid`` = 1 with ``up_cpl_fail``. ``up_req_ready`` is still 0.
   * - *k* + 1
     - ``up_req_ready`` = 1 unless the core is in reset, a clear is in progress or the table is not ready.
       The next update can be accepted here at the earliest.

Each accepted update completes with one pulse of ``up_cpl_valid``, and ``up_cpl_fail`` in that cycle gives
its outcome. The only exception is a core reset, which loses an update that has not yet completed.

Outcomes
~~~~~~~~

The engine follows the insert algorithm of the Ijiraq-FLT specification (section "Insert engine"), so a
reference model that implements the same algorithm predicts all outcomes and moves.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Update
     - Fail
     - Table afterwards
   * - insert of a new key that finds a free bucket, by displacement if needed
     - 0
     - The key is stored with its index. Other keys may have moved within their windows.
   * - insert of a key that is present
     - 1
     - Unchanged. The stored index is kept.
   * - insert with no free bucket in home to home + 31
     - 1
     - Unchanged.
   * - insert whose displacement finds no candidate
     - 1
     - All keys are still stored with their indices and are found. Moves made before the failure stay where
       they were made.
   * - delete of a present key
     - 0
     - The key is removed.
   * - delete of an absent key
     - 1
     - Unchanged.

Completion latency
~~~~~~~~~~~~~~~~~~

The completion latency *L* of an update is the number of cycles from its request cycle to the cycle of its
``up_cpl_valid``. The engine wins every bank access in its slice, so *L* does not depend on lookup traffic.

An insert that succeeds has this structure. Let *d* = (*f* − *h*) mod 2048 for the first free bucket *f*
in its probe, so its probe reaches window *w* = ⌊*d* / 8⌋ + 1 (1 to 4), and let it make *m* moves. Then

   *L* = *L1(w)* + *T2* + ... + *Tm*

where *Ti* is the interval of step *i*, from its bitmap read to the next bitmap read, and *L1(w)* is the
latency of an insert with the same probe and exactly one move. *L1(w)* holds the costs that every chain
pays once: the first bitmap read after the probe, the turnaround from the last source read to its
destination write, the new entry's write and the completion. The specification does not fix *L1*. The
testbench measures it as the smallest latency seen among inserts with probe window *w* and one move.

Each step takes at most 3 cycles by the specification (2 when the move's bank accesses do not collide).

Registers
---------

APB protocol
~~~~~~~~~~~~

The slave follows the usual APB protocol with wait states and an error response. An access has a setup
phase (``apb_psel`` = 1, ``apb_penable`` = 0) and then an access phase (``apb_psel`` = 1,
``apb_penable`` = 1) that lasts until ``apb_pready`` is 1. An access therefore takes at least two
``pclk`` cycles. The slave does not need to see the setup phase, so an access phase whose setup phase fell
in the APB reset is still served.

All registers lie in the core domain. The APB side passes each access to the core side by a four-phase
request and acknowledge handshake and holds ``apb_pready`` at 0 until the core side answers. A write takes
effect in the core cycle in which the core side performs it, before ``apb_pready`` rises. A read returns
the register's value in the core cycle in which the core side performs it. With both clocks at their
functional periods, an access to a core register has *n* ≤ 12 in the table below, including the return to
idle of the previous access's handshake.

Two cases complete at once, in the first cycle of the access phase, without a handshake:

* An address above 0x02C gives ``apb_pslverr`` = 1 and ``apb_prdata`` = 0, and a write to it does nothing.
* While the core is in reset (the core-in-reset flag, see Resets), all accesses to 0x000 to 0x02C give
  ``apb_pslverr`` = 1 and ``apb_prdata`` = 0, and a write does nothing.

A write to a read-only register is ignored and completes with ``apb_pslverr`` = 0.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - ``pclk`` cycle
     - Access to a core register
   * - *T1*
     - Setup phase. ``apb_psel`` = 1, ``apb_penable`` = 0, with address, ``apb_pwrite`` and write data.
   * - *T2* to *Tn* − 1
     - Access phase with ``apb_pready`` = 0 while the handshake runs. The master holds all inputs.
   * - *Tn*
     - ``apb_pready`` = 1, with ``apb_pslverr`` and, for a read, ``apb_prdata``. The access ends.
   * - *Tn* + 1
     - Idle, or the setup phase of the next access.

An access that completes at once has *n* = 2.

Register map
~~~~~~~~~~~~

All registers are 32 bits wide. Bits not listed read 0 and ignore writes. All reset values are set by the
core reset. The APB reset changes no register.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 16 48

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - CTRL
     - W
     - 0
     - Bit 0 CLEAR. Writing 1 starts a clear command. Writing 0 does nothing. Reads 0.
   * - 0x004
     - STATUS
     - R
     - 0
     - Bit 0 TABLE_READY, bit 1 CLEAR_BUSY.
   * - 0x008
     - SEED
     - RW
     - 0xFFFFFFFF
     - CRC preset. A change is valid only when a clear command follows it.
   * - 0x00C
     - reserved
     - R
     - 0
     - Reads 0 in the base revision. Holds FAIL_STATUS in the ECO revision (see Revisions).
   * - 0x010
     - LOOKUPS
     - R
     - 0
     - Lookups accepted on both ports.
   * - 0x014
     - HITS
     - R
     - 0
     - Responses with hit = 1.
   * - 0x018
     - INSERTS
     - R
     - 0
     - Inserts completed with ``up_cpl_fail`` = 0.
   * - 0x01C
     - INSERT_FAILS
     - R
     - 0
     - Inserts completed with ``up_cpl_fail`` = 1.
   * - 0x020
     - DELETES
     - R
     - 0
     - Deletes completed with ``up_cpl_fail`` = 0.
   * - 0x024
     - DELETE_FAILS
     - R
     - 0
     - Deletes completed with ``up_cpl_fail`` = 1.
   * - 0x028
     - MOVES
     - R
     - 0
     - Displacement moves, those of failed inserts included.
   * - 0x02C
     - REPLAYS
     - R
     - 0
     - Lookups that entered a replay queue. A lookup counts once however often it replays.

STATUS fields:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Field
     - Meaning
   * - 0
     - TABLE_READY
     - 1 when all slices have finished their sweeps. 0 from the core reset, and from the start of a clear
       command's sweep, until all slices have finished.
   * - 1
     - CLEAR_BUSY
     - 1 from the core cycle in which CTRL.CLEAR is written until all slices have finished the clear's
       sweep.

Counters
~~~~~~~~

The eight counters are 32 bits wide, wrap at 2^32 and are reset by the core reset only. A clear command does
not reset them. All events of a cycle are added, so two lookups accepted in one cycle add 2. MOVES follows
from the reference model. REPLAYS depends on timing, so the ports alone can only show that it is 0 when no
move took place and that it does not exceed LOOKUPS.

A counter read while it counts returns its value in one core cycle of the access, and which cycle is free.
Let *N*\ (*t*) be the number of its events that the ports have shown by cycle *t* (LOOKUPS by the request
cycle, HITS by the response cycle, the four update counters by the completion cycle). A read whose access
runs from core cycle *t1* (setup phase) to *t2* (pready) returns a value between *N*\ (*t1* − 16) and
*N*\ (*t2* + 16). When the ports have been idle for 16 cycles, the counters of port events are exact.

MOVES and REPLAYS count events inside the slices. A move or a replay adds to its counter three core cycles
after the slice signals it, so both counters are exact 16 cycles after the last move or replay.

Clear command
-------------

Writing CTRL.CLEAR = 1 empties the table. The ports see this sequence:

1. The APB write completes once the core side has taken it. CLEAR_BUSY is 1 from then on.
2. From the second core cycle after the core side performs the write, ``lk0_req_ready``,
   ``lk1_req_ready`` and ``up_req_ready`` are 0. All lookups and updates accepted before that complete
   normally, against the table as it was before the sweep. Some of their responses can appear after the
   sweep has begun.
3. When nothing accepted is left inside the slices, the slices sweep their tables. TABLE_READY is 0 during
   the sweep, which takes 256 cycles.
4. When all slices have finished, TABLE_READY returns to 1, CLEAR_BUSY to 0, and the readies return. The
   table is empty.

The clear does not change the counters, SEED or the response path. Request credits are zeroed and
refilled by the sweep, so after the clear the ports sustain the same throughput as before and no lookup is
lost. A write of CLEAR = 1 while CLEAR_BUSY is 1 either has no effect or starts one more clear after the
first. Both leave the table empty, so software waits for CLEAR_BUSY = 0 and TABLE_READY = 1 either way.

SEED
----

SEED sets the CRC preset for the lookups and updates hashed after the core side has written it. Keys
already stored stay where the old seed put them, so a change is valid only when a clear command follows
it. Software writes SEED, then writes CTRL.CLEAR, waits for CLEAR_BUSY = 0 and TABLE_READY = 1, and then
inserts its flows again.

Between the SEED write and the end of the following clear, and for good when no clear follows, the block
still answers all requests and never hangs, but results are no longer those of one table:

* A lookup can miss a key that is present.
* An insert can store a second copy of a key that is present under the old seed, and a delete removes at
  most one copy.
* A hit still returns an index that was inserted with that key, never another key's index.

Which seed a request uses when its flight overlaps the SEED write is free.

Resets
------

The two resets can be asserted alone or together. Each is asserted asynchronously at its pin and reaches
the logic through its synchronizer on clock edges of its own domain. Assertion and release both take effect
a few cycles after the pin changes, and the clock of that domain must run. Each reset must stay low for at
least 8 cycles of its own clock. No port accepts a transfer while the logic behind it is in reset. The
readies and ``apb_pready`` are 0 then.

Core reset
~~~~~~~~~~

``rst_n`` resets the lookup and update paths, the slices, the counters and all registers (SEED returns to
0xFFFFFFFF).

* From the 8th rising edge of ``clk`` after ``rst_n`` falls, ``lk0_req_ready``, ``lk1_req_ready``,
  ``up_req_ready``, ``lkP_rsp_valid`` and ``up_cpl_valid`` are all 0. They stay 0 until TABLE_READY is 1
  after the reset, and the valids until the block has accepted a new request.
* In the cycles before that, the ports can still accept and answer. Lookups and updates accepted
  but not answered by that edge are lost.
* After ``rst_n`` rises, the slices sweep their tables (256 cycles). The readies stay 0 until
  TABLE_READY is 1, and the table is then empty. They return at most 270 ``clk`` cycles after ``rst_n``
  rises.
* The APB side sees the core-in-reset flag. From the 4th rising ``pclk`` edge after ``rst_n`` falls until
  after the core logic has left reset, each access to a core register completes at once with
  ``apb_pslverr`` = 1 and ``apb_prdata`` = 0. The flag clears at most 2 ``pclk`` cycles after the readies
  return. An access already waiting when the flag rises either completes normally or ends with
  ``apb_pslverr`` = 1 and ``apb_prdata`` = 0. It never hangs.

APB reset
~~~~~~~~~

``presetn`` resets the APB side and its half of the handshake. It changes no register and does not
disturb lookups or updates.

* While the APB side is in reset, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0. Until the reset
  takes effect, at the third ``pclk`` edge after ``presetn`` falls, ``apb_pready`` can still end the
  abandoned access.
* An access in progress when ``presetn`` falls is abandoned. A write in it may or may not have taken
  effect. The core side finishes any access that it has started and returns to idle when it sees the
  request drop.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

* A lookup or an update offered in the first cycle after ``rst_n`` rises waits with ready at 0 until
  TABLE_READY is 1, is accepted in the first cycle in which its ready is 1 and is answered normally. A
  lookup then misses and an insert succeeds.
* An APB access whose setup phase falls in the first ``pclk`` cycle after ``rst_n`` rises either completes
  with ``apb_pslverr`` = 1 (the flag has not cleared yet) or completes normally, with SEED and the
  counters at their reset values.
* An APB access whose setup phase falls in the first ``pclk`` cycle after ``presetn`` rises is held with
  ``apb_pready`` = 0 until the APB side has left reset, and then completes normally, or with
  ``apb_pslverr`` = 1 and ``apb_prdata`` = 0 while the core is in reset.

Requests that meet
------------------

An update of a key overlaps a lookup of that key when it is accepted before the lookup's response cycle
and completes after the lookup's request cycle. A lookup that no successful update overlaps returns the
key's state in that time (a hit with the stored index, or a miss), whatever other keys are moved
meanwhile. The table below gives the other cases.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Lookup of a key during an insert or a delete of the same key that succeeds
     - Let the update be accepted in cycle *u* and complete in cycle *k*. A lookup accepted in cycle *k* or
       later sees the new state. A lookup answered in cycle *u* or earlier sees the old one. Any other
       lookup returns either the old or the new state, and which is free. A hit always carries the index
       of the state it reports.
   * - Lookup of a key during an update of the same key that fails
     - The key's state does not change, so the lookup returns it.
   * - Lookup of a key that an insert is moving
     - If the lookup meets the move in flight, the fence holds it and it replays. Either way it finds the
       key with its index.
   * - Both ports target one slice in one cycle
     - Both lookups are served. One is dispatched a cycle later, alternating between the ports. The order
       of their responses is free.
   * - Lookup held by the fence
     - It waits in the replay queue and its response still comes, with a result that follows the rules
       above. The order of responses is free.
   * - Update during replays
     - The update is accepted and runs. Its bank accesses go ahead of replays and new lookups, and all
       lookups are still answered.
   * - Update offered while one is outstanding
     - Not accepted. ``up_req_ready`` is 0 until the cycle after the outstanding completion.
   * - Counter read while it counts
     - A value of one core cycle in the access, within the bounds given under Counters.
   * - SEED write during traffic, or without a following clear
     - See SEED.
   * - Clear command during traffic
     - All accepted lookups and updates complete. No lookup is lost and the credits stay exact. See
       Clear command.
   * - Duplicate insert
     - Fails. The stored index is kept.
   * - Delete of an absent key
     - Fails.
   * - Insert when all eight buckets of the home's window hold keys of that home, or with no free bucket
       in home to home + 31
     - Fails. The key set is unchanged and all stored keys are still found with its index.
   * - Core reset alone in mid-traffic
     - See Core reset. Lookups and updates not yet answered are lost. APB accesses to core registers end
       with ``apb_pslverr`` = 1.
   * - APB reset alone in mid-traffic
     - See APB reset. Lookups, updates, counters and registers carry on.
   * - APB access during a core reset
     - Completes at once with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0.
   * - Access in the first cycle after a reset ends
     - See First cycle after a reset.

Testbench figures
-----------------

The workload run prints three figures, each measured at the ports alone and printed as a line
``FIGURE <name> <value>``.

``FIGURE lookups_per_kcycle``
   Take a window of *N* ≥ 2,000 consecutive cycles in which both ports offer a request in every cycle, the
   two requests offered in any cycle never target one slice, no update is outstanding and TABLE_READY is 1.
   Giving port 0 keys of slices 0 to 3 and port 1 keys of slices 4 to 7 meets the slice condition at
   all times. With *A* the lookups accepted on both ports in the window, the figure is
   ⌊1,000 × *A* / *N*\ ⌋. Two lookups per cycle give 2,000. The specification's limit is at least 1,990.

``FIGURE lookup_latency_cycles``
   The largest distance from request cycle to response cycle over lookups without contention. These are
   the lookups of the throughput window above and lookups sent one at a time into an idle block. The
   testbench reports any of them that does not take exactly 9 cycles as an error. The limit is 10.

``FIGURE move_step_cycles``
   Over all inserts that succeed after *m* ≥ 2 moves, the largest (*L* − *L1(w)*) / (*m* − 1), rounded
   up, with *L*, *w* and *L1(w)* as under Completion latency. The limit is 3. Each move after the first
   adds exactly its step interval, so the figure is the mean interval of the steps after the first within
   one insert. It bounds that mean, not each step alone. An insert with one move finds its free bucket
   in window 1 or 2, so *L1(3)* and *L1(4)* are never seen and inserts that probe three or four windows
   are not judged by the figure.

Revisions
---------

The ports are the same in both revisions.

* The ECO revision holds a lookup only when its window covers the bucket that a move reads or writes,
  instead of a whole bank row. Results do not change. Fewer lookups replay, so REPLAYS grows more slowly
  and contention adds fewer cycles.
* The ECO revision puts FAIL_STATUS at 0x00C.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00C
     - FAIL_STATUS
     - R, write clears
     - 0
     - Bit *i* (7:0) is set by a failed insert in slice *i* and stays set. A failed delete never sets it. Any
       write clears all bits, whatever its data. A set in the same core cycle as the clearing write wins.
       The clear command does not change it.
