Ijiraq-FLT design review
========================

The design was reviewed in its first written form, before design work, against the requirements alone
and by working concrete cases through it. Rows R1 to R8 come from that review. Rows S1 to S4 come from a
second reading after the first fixes. Rows L1 to L6 come from the top's layout runs before RTL freeze
(runs top-route-2 to top-route-4 and the trial runs between them, in the runs records). Every fix below
is part of the Ijiraq-FLT specification.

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
       registers within 30 ps of their mean, and the Ijiraq-FLT integration notes give the insertion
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
