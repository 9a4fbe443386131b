Ijiraq-FLT design review
========================

The design was reviewed in its first written form, before design work, against the requirements alone
and by working concrete cases through it. Rows R1 to R8 come from that review. Rows S1 to S4 come from a
second reading after the first fixes. Rows L1 to L6 come from the top's layout runs before RTL freeze
(runs top-route-2 to top-route-4 and the trial runs between them, in the runs records). Rows E1 to E6
come from a review of the two late changes, the narrower fence and the insert-fail status, against the
requirements and the changes alone, with the model runs of Ijiraq-FLT model checking. Rows C1 to C7
come from a review of release 1.1's changes (the strip inputs' minimum delay and the chains cut again
along the clock tree) against the requirements, the specification and the changes alone, with the
placed and clock-tree databases of runs slice-hold-6 and top-hold-4. Every fix below is part of the
Ijiraq-FLT specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Nothing clears the banks or the bitmaps. After power-up the valid and hop bits are random, so the
       first lookup can return an unknown value or a false hit, and a random hop bit lets a move carry a key
       out of its window.
     - high
     - Each slice sweeps all banks and both bitmap macros after each core reset and on each clear (256
       cycles). Readies and request credits stay 0 until all slices have finished, and STATUS.TABLE_READY
       shows it. A SEED change needs a clear.
     - Testbench: a lookup and an update in the first cycle after ready rises, after each reset. Four-state
       simulation: no control output unknown after reset.
   * - R2
     - With home 100 and free bucket 120, the first move copies bucket 114 to 120 and the next step finds no
       candidate. The insert fails with bucket 114 still valid and no hop bit for it, so after a delete of
       that key a lookup still hits.
     - high
     - On a failure after at least one move, the engine writes the current free bucket invalid before it
       completes.
     - Murphi: every key valid in exactly one bucket whenever the engine is idle. Testbench: a chain failure
       forced with crafted keys, then a delete and a lookup.
   * - R3
     - A core reset held while software reads a counter leaves ``apb_pready`` waiting for an answer that
       never comes. With a toggle handshake, a stale write would replay after the reset.
     - high
     - Four-phase handshake, each side idle on its own reset. A synchronized core-in-reset flag ends each
       core-register access at once with ``apb_pslverr`` = 1.
     - Testbench: core reset alone in mid-traffic with APB reads and writes, APB reset alone in
       mid-traffic, an access in the first cycle after each reset.
   * - R4
     - In the ECO revision, a failed delete in slice 5 sets status bit 5, and under write-1-to-clear a
       write of 0 leaves the bits set.
     - medium
     - Only a failed insert sets a bit (the held update op qualifies ``up_fail``). Any write clears, and a
       set wins over a clear in the same cycle. A clock leaf with 8 free loads and chain headroom are kept
       beside the register bank and beside ``flt_fence``.
     - ECO testbench: insert fail, delete fail, clearing write, set and clear in one cycle. Frozen check of
       the ECO layout.
   * - R5
     - Bucket tests break at the wrap. With home 2045 and free bucket 5, the test *j* + *k* < *f* reads
       2047 < 5 and rejects a legal move. With free bucket 2045, home 2044 and bit 7, *j* + *k* = 3 and the
       engine moves an entry from beyond *f*.
     - medium
     - All bucket arithmetic in 11-bit offsets modulo 2048. Candidates are ranked by *e* = (*f* − *j*) mod
       2048 in 1 to 7 with *k* < *e*, largest *e* first.
     - Testbench and reference model: inserts with homes 2017 to 2047 that displace across the wrap.
       Murphi at the smallest size with a wrap.
   * - R6
     - E0 to E9 are ten registers, so the lookup answered in 10 cycles, the limit, and any strip register
       broke it.
     - medium
     - The slice input register forms the bank addresses directly, so the banks sample at E4. Nine
       registers give 9 cycles. No strip register on the lookup paths.
     - Workload run: ``lookup_latency_cycles`` at most 10, and 9 for each contention-free lookup.
   * - R7
     - The drawn slice had no room for macro halos: 2 x 17 + 4 x 16.72 + 78 = 178.9 um of 180, with six bank
       edges facing cells that each need 2 um.
     - medium
     - Centre column about 66 um, outer channels about 15 um and 2 um halos, so the macro columns need
       about 175 um. The side is the larger of that and the 46% side.
     - Floorplan check script in CI (halos, orientation, pin sides). Placed utilization from the project's
       script.
   * - R8
     - Dispatch to slice 3 along a 680 um strip leaves −164 ps on M2 and +29 ps on M4. Demand at the hub end
       was about 630 of 656 tracks in a 24 um strip.
     - medium
     - Strips widened to about 28 um. Lookup request, response and credit nets on M4 and M6 with LVT
       repeaters. Update, events and scan on M2, with one register allowed.
     - Top placement and global route: overflow in the strips, and setup slack of the E2 to E3 and E6 to
       E7 hops at SS.
   * - S1
     - A clear during traffic corrupted credits and lost accepted requests. The top zeroed its credits
       while the slice later returned ``IN_DEPTH`` plus its old dequeues, the engine could write an entry
       of the old seed behind the sweep, and the slice had no clear input.
     - high
     - Clear sequence: stop accepting, drain, pulse ``clear`` to all slices, zero the credits, sweep, and
       return ``IN_DEPTH`` credits.
     - Testbench: a clear in mid-traffic.
   * - S2
     - Request credits were initialized twice after reset, preset to ``IN_DEPTH`` and then returned again
       after the sweep, so a slice could be sent more lookups than it can hold.
     - high
     - The top's counters reset to zero, and the credits returned after the sweep are the only
       initialization.
     - Testbench: a long insert with several moves under a lookup flood to the same slice, checking that
       no accepted lookup is lost.
   * - S3
     - The lookup port budgets seemed to leave no room for the clock insertion delay to the hub's port
       registers.
     - medium
     - Port budgets count from the mean clock arrival at the port registers. The clock tree keeps those
       registers within 5% of the period of their mean (47.2 ps), and the Ijiraq-FLT integration notes give the insertion
       delay that the chip must balance against.
     - Sign-off port budget and clock checks. Ijiraq-FLT integration notes.
   * - S4
     - The asynchronous assertion of a reset reached synchronously reset flops as data, so their outputs
       could go metastable.
     - high
     - Two plain flops after each reset synchronizer in each domain, so that assertion and release both
       reach the logic on a clock edge.
     - Crossing check of the netlist. Testbench: reset assertion in mid-traffic.
   * - L1
     - One clear register in the hub's middle served all eight slices, and its hop to the far slice of
       each row missed setup by 84 ps at global route.
     - medium
     - Each slice takes ``clear`` from a register of its own, a copy that holds the clear register's value
       in every cycle; each row's copies stand in its strip mouth.
     - Testbench: clear in mid-traffic. Sign-off setup slack of the top.
   * - L2
     - The core reset of the registers that sample the slices' status outputs crossed the die from the
       synchronizer and missed setup by up to 100 ps at the far strips after the clock tree.
     - medium
     - These registers take no reset. The slices hold the sampled outputs at their reset values for the
       last six cycles of every core reset of the required eight.
     - Testbench: core reset in mid-traffic. Four-state check: no control output unknown after reset.
   * - L3
     - The response FIFOs packed to over 90% in the strip mouths, and global routing overflowed on 425
       gcell edges where the hub turns into each strip; the north row's pin edge cut the router's gcells.
     - high
     - The FIFOs stand in the hub's ends, each row's pin edge lies on a gcell boundary, and global
       placement is routability-driven.
     - Global route without overflow; router markers of the top.
   * - L4
     - Repair put a weak buffer about every 40 um on the strips' fast nets (over 7,000 in one strip), and
       with the update bus moved to M4 to M6 as well, detailed routing left 112,361 markers along the
       strips and gave up.
     - high
     - The update bus stays on M2 and M3, and layout builds the fast nets' repeaters as chains of strong
       buffers about 120 um apart before repair.
     - Router markers and sign-off setup slack of the top.
   * - L5
     - The held update request fed both strip registers, and nine of its nets ran down a channel between
       the slices, where no buffer can stand: 482 ps of slew at the south register against 320 ps.
     - medium
     - The south strip register takes the request and bucket from copies of its own.
     - Sign-off electrical check of the top. Testbench: updates to every slice.
   * - L6
     - The top's grid gave 3.8% of static drop at the slices' pins against a top share of 2.5%.
     - high
     - M8 straps twice as dense and five M9 straps under each bump pad. The rails' stacked vias to M7
       take a cut pitch, so that their V6 cuts keep the deck's spacing. More M7 metal lowered the drop
       to 2.38% but broke the deck's M7 width or, in narrower straps, the top's setup, and is not used.
     - Sign-off IR and DRC checks of the top.
   * - E1
     - Narrower fence at the wrap. With the cover test written as *h* ≤ *b* ≤ *h* + 7 on bucket numbers,
       a key of home 2047 moved from bucket 0 to 6 is not held for lookups of its own window (2047 to 6),
       nor is window 2041 to 0 against that source, nor window 2045 to 4 against destination 3 of a move
       from 2044. The lookups still find their keys under the specification's write order, so only the
       fence's margin is lost, but with the source cleared at its read the model's lookup misses
       (counterexample C4).
     - medium
     - The cover test is (*b* − *h*) mod 2048 < 8, taken from the 11-bit difference *b* − *h* with bits 10:3
       at 0, for ``move_src`` and ``move_dst``, in ``flt_fence``, so both the input-head and the
       replay-head instances get it.
     - ECO bench run ``+test=eco_fence_c4``: probe homes 2047, 2041 and 2045 held, and 2047, 7, 2036
       and 4 free against moves that share their rows. Murphi: ``messages_wide_clear_nowrap`` fails (C4),
       ``messages_wide_clear_narrow`` and ``messages_wide_narrow`` pass.
   * - E2
     - The replay run's long chains expect the base fence. A 24-move chain from home 1500 under lookups
       of home 1516 must give at least ``RQ_DEPTH`` (12) replays and fill the queue. The base rule holds
       17 of its moves (rows 189 and 190), the narrow rule 9 (sources 1515 to 1523). On a copy of the RTL
       with the narrow fence the run fails in six slices with "9 replays under lookups of home 1516 during
       a chain of 24 moves, fewer than the 12 queue entries" and "at most 23 lookups in flight while its
       replay queue was full, expected 26". A chain's free bucket falls with every move, so one window
       meets at most nine moves of an insert, each with one cycle without an engine access, and a flood of
       one home can no longer fill a queue of 12.
     - medium
     - The base bench stays as it is. In the ECO patch the replay run expects, under one probe home, at
       least one replay and no more than the moves whose source or destination its window covers, and it
       fills the queue with a flood that is shown on the ECO RTL to do so (several homes, or a replay head
       that also waits for a response credit). Until then the queue-full stall is an open item of the
       ECO revision.
     - Bench run ``+test=replay`` on the ECO revision. ``+test=eco_fence_cover``.
   * - E3
     - The estimate gives the narrower fence two flops, and the rule needs none. If they register the
       hold decision, a one-move chain is never fenced: its only cycle without an engine access between
       source read and destination write follows the source-read access, in which ``move_active`` is still
       0, so a lookup whose window covers the source issues while the move is in flight. A head that
       arrives during an engine access would also be judged by the decision made for the head before it.
     - medium
     - The hold stays combinational from the heads and the move registers, as in the base revision. A flop
       may only hold a value formed from ``move_src`` or ``move_dst`` and loaded with them.
     - ``+test=eco_fence_cover`` (one-move chains, a lookup covering the source or the destination must
       replay).
   * - E4
     - No bench run sees the replay-head instance. After a one-move chain no lookup is left in the queue
       for a later move. Where one is (window 8*r* + 2 covers destination 8*r* + 8 of a move from
       8*r* + 1, then shares row *r* with a move from 8*r* − 6 to 8*r* + 1), releasing it a few cycles
       earlier changes no result, the order of responses is free, and REPLAYS changes only if a lookup
       that covers the second move stands at the input head in that one cycle, which the bench cannot
       arrange from the ports. A netlist ECO that misses the replay-head instance is therefore not caught
       by the planned ECO runs.
     - low
     - Both instances are the one module, so the RTL patch changes both. The equivalence check of the ECO
       netlist against the ECO RTL covers the netlist. The ECO bench adds an assertion that each
       instance's hold equals the cover rule in every cycle.
     - Equivalence check of the ECO revision. ``+test=eco_fence_row`` with that assertion.
   * - E5
     - "Any write clears it" does not say which write. If it meant any register, a driver that sees a
       failed insert in slice 3, writes CTRL.CLEAR = 1 to empty the table and then reads FAIL_STATUS gets 0,
       and so does one that writes SEED first.
     - medium
     - The register table states that a write to 0x00C clears all bits whatever its data, and that writes
       to other registers (CTRL.CLEAR included), writes refused above 0x02C and writes refused during a core
       reset leave them.
     - ``+test=eco_fail_status``: a write to 0x00C, a CTRL.CLEAR and a SEED write with a bit set, a read
       after each.
   * - E6
     - "A set in the same core cycle as the clearing write wins" names no cycle that the ports show. A
       failed insert completes at the update port in cycle *k*. Its bit can be set from the hub's sampled
       completion (cycle *k* − 1) or from the completion register (cycle *k*), and the two disagree on a
       write performed in cycle *k*.
     - low
     - The register table ties the set to cycle *k* − 1, which needs no flop beyond the eight: the
       sampled ``up_done`` and ``up_fail`` of slice *i* with the held op, while the op cannot change
       before cycle *k* + 1. A read performed in cycle *k* or later sees the bit, and a write performed in
       cycle *k* − 1 leaves it set.
     - ``+test=eco_fail_status``, with the write's core cycle taken from the register bank so that the set
       and the clear are seen to meet.
   * - C1
     - The slice's timing views leave the slice's own clock and data paths out of the derate, so they
       hold a hop to a requirement that flat timing reads tighter. Release 1.0's views, written on the
       layout tool's extraction, read paths into a slice up to 9.1 ps more kindly at setup (SS) and
       4.6 ps at hold (FF). A hop repaired to the routed margin on the view could miss in flat timing.
     - medium
     - The views are written on the sign-off's SPEF, which leaves 0.8 ps at setup and 5.2 ps at hold
       (run top-hold-4), and take a margin of 2 ps on setup checks, 6 ps on hold checks and 1 ps off
       the fast view's clock-to-output delays. The specification says the top holds each hop to its
       pin's requirement with that margin.
     - ``make boundary-timing`` (view against flat timing on every pin of u_slice0 and u_slice3), flat
       timing at SS and FF.
   * - C2
     - The change edits the base revision's constraints and layout scripts, which the ECO revision
       treats as frozen. Its frozen start, its exception lists (which name repair cells such as
       rebuffer1086), the threshold swap list and the integration notes' insertion delays all come
       from the old base.
     - medium
     - Release 1.1 is a new base. Both ECO revisions are built again on it, their exception lists and
       the swap list are written by script (``make frozen-except``, ``make vt-swaps``), and the
       integration notes take their figures from release 1.1's run.
     - ``make signoff`` with the ECO sign-off, ``frozen-except-check`` and ``vt-swaps-fails``.
   * - C3
     - Siblings ordered by clock arrival jump across the die. The scan links grew from 6.3 mm to 16.7 mm
       in the slice and from 33.0 mm to 47.8 mm at the top, with top links up to 765 um, and the top's
       clock tree stage started at -1,049.8 ps on one such scan input.
     - medium
     - Siblings follow one another by distance, nearest first. The links came back to 12.1 mm in the
       slice and 35.6 mm at the top (run top-hold-5, at global route). No bound on a single link was
       added.
     - The clock tree stage's scan line (links between leaves and gates) and setup report.
   * - C4
     - The claim that a chain crossing to the next branch launches no earlier than it captures fails
       where branch means differ from their flops' arrivals, and at the head and tail moved next to
       the ports.
     - low
     - The claim is dropped. The few joins that need it take hold buffers, which the cell account
       counts.
     - ``make cell-account``: hold buffers on paths that end only at scan pins.
   * - C5
     - A chain can end on a synchronizer's first stage: the tail move picks any flop, and the pattern
       ``*_sync.sync_stage?0?*`` does not match the stored name ``u_apb_reset_sync.sync_stage\[0\]$_DFF_PN0_``.
     - medium
     - The tail is chosen among flops that are no first stage, the stage stops if a chain still ends
       on one, and the list of first stages also matches the escaped names.
     - The scan check of the placed top in CI, the clock tree stage's own check, and the scan shift
       simulation.
   * - C6
     - Figures in the new text (192, 111 and 81 ps, "about 580 strip inputs") name no run, and the
       slice has 424 strip inputs.
     - low
     - The text names release 1.0's top and run slice-hold-4, and counts 577 hold buffers.
     - None beyond the text.
   * - C7
     - The top's clock tree stage repairs only the hold ends that miss the margin while its global
       route stage pads, without a reason given.
     - low
     - Both stages of the top now take the same setting, given in the layout tool's hook with its
       reason and runs (top-hold-2 to top-hold-6).
     - The runs record of release 1.1.

Cases worked on the two changes without a fault:

* Narrower fence on a move inside one row. A move from 8*r* + 1 to 8*r* + 5 is no longer fenced for homes
  8*r* − 7, 8*r* + 6 and 8*r* + 7, whose windows share row *r* and cover neither bucket. The window of
  8*r* + 6 reads banks 6 and 7 in row *r* and banks 0 to 5 in row *r* + 1, so in the banks of the source
  and the destination it reads buckets 8*r* + 9 and 8*r* + 13. A lookup issues only in a cycle without an
  engine access, and the move writes no entry that the window reads. The moved key's own window covers
  both buckets and stays fenced. The wide messages model reaches this case across the wrap (window 10,
  11, 0 against a move from 1 to 2 inside row 0) and passes. Covered by ``+test=eco_fence_row``.
* Narrower fence against windows that cross 2047 to 0, with the modular test of E1. The seven probes of
  ``eco_fence_c4`` (moves 0 to 6, 2044 to 3 and 7 to 8) come out as the rule says on a copy of the RTL
  with that test, and the two-bank model's only row-only window (7, 0 against a move from 1 to 2) is
  the same case as window 2047 to 6 against a move from 7 to 8.
* Status at a core reset. FAIL_STATUS takes the core reset like the counters, so it reads 0 after every
  core reset, and the APB reset alone leaves it. The slices enter and leave reset two cycles after the
  hub, and their sampled outputs are at their reset values for at least the last four cycles of an
  8-cycle hub reset, so no failed insert can complete in the reset's last cycles. One that completes in
  its first cycles can still be answered at the port before the 8th cycle, and its bit is cleared by the
  rest of the reset, whatever wins between set and reset. The register table should say "stays set until
  a write to it or a core reset". Covered by ``+test=eco_fail_status`` (core reset with the status set).
* Failed delete. The held op is written only on acceptance, and the next update is accepted in cycle
  *k* + 1 at the earliest, so a delete that fails in slice 5 never sets bit 5 (R4).

Cases worked on release 1.1's changes without a fault:

* Nearest slice at FF. The worst strip pin needs its data about 2 ps after the slice's register mean,
  so the 40 ps minimum leaves about 38 ps, and no hold buffer of the slice's clock tree stage is fed
  from a strip input.
* Farthest slice. The hops to u_slice3 and u_slice7 run about 700 um through repeaters, far above
  40 ps at both corners.
* Hub register clocked early against a slice clocked late. The views and flat timing see such a hop,
  and the top pads it. The slice's own sign-off proves hold for arrivals at 40 ps or later only, and
  the top discharges that.
* Clock gate enables and resets. The valid inputs drive gate enables, whose hold is looser than a data
  pin's, and no slice flop has an asynchronous reset.
* Scan mode. The views carry the shift arcs, and in shift the strip inputs reach only unused data pins
  and forced-on gates.
* ECO revision. The fence ECO adds no flop, and the top's eight status flops join behind the nearest
  flop, in chains of at most 462. The ECO scripts do not cut the chains again.
* Chain count, the 700-flop bound, no clock mixing and the top's pass-through of the slices' chains all
  stay, and the order repeats exactly from run to run.
