Top closure with corrected slice views
======================================

The whole sign-off of top-route-7 passed every check but slack, IR drop, the scan enable's slew and
the levels check, and flat timing of the same run read about 80 ps worse than the sign-off on the
paths out of the far slices. The runs below found the cause of that gap in the slice's timing views,
and rebuilt the top on corrected views with a denser grid over the slices, a trim of hold buffers in
the ECO stage and the reset synchronizers on the scan chains. top-route-9 was made on a copy of the
repository with the flow of commit 9bcee32 less the scan change (a3598ce); top-route-10 is commit
9bcee32.

Slice views without parasitics
------------------------------

Flat timing of top-route-7 put the clock of slice 7's response register at 754.9 ps, 232 ps behind
the slice's clk pin. The sign-off, which times the slice by its Liberty view, took 255.9 ps from the
clk pin to the ``rsp_valid`` pin. The view's own session, run again by hand on the routed slice, read
the register's clock at 139.7 ps and the pin at 251.0 ps, with 5.2 fF on a leaf net that the slice's
SPEF gives 22.0 fF. The abstract script extracted the slice without ``-for_timing``, and the layout
tool then hands the extraction to the timer only through a SPEF, so the views were written with the
pins' load alone. With ``-for_timing`` the same session reads 227.3 ps and 359.4 ps, as flat timing
does (commit 00d66bc).

.. list-table::
   :header-rows: 1

   * - Slice view, SS
     - Before
     - After
   * - clock insertion (min to max clock tree path)
     - 115 to 175 ps
     - 174 to 253 ps
   * - clk to ``rsp_valid`` of slice 7's register, own session
     - 251.0 ps
     - 359.4 ps

The top's tree balances each slice's clk pin against that insertion, so the corrected views moved
the slices about 60 ps earlier against the hub and strips, and the top's registers about 90 ps later
(mean clock arrival 813 ps at SS in top-route-9). Global route of top-route-9 read -86.8 ps, where
top-route-8 on the old views had read 0.0 ps.

Grid over the slices
--------------------

The top's IR drop was worst at the slices' centres. No signal wire of the top crosses a slice on M7,
so each slice got a macro grid with three M7 straps of each net every 10.8 um where the top grid had
one (commit 1905a43), which triples the vias onto the slice's M6 supply pins.

.. list-table::
   :header-rows: 1

   * - Static drop at the slices (sign-off)
     - top-route-7
     - top-route-9
   * - VDD
     - 2.62%
     - 0.73%
   * - VSS
     - 2.68%
     - 0.49%

Hold buffers on late paths
--------------------------

In top-route-8 the one setup miss, slice 7's response into its FIFO's counter, carried six hold
buffers (130 ps at SS) while its hold slack at FF was 90 ps. They came from the hold repair behind
the tree, on estimated clock arrivals. The ECO stage now takes such buffers out of paths under 25 ps
of setup slack when every buffer taken keeps the hold margin (commit 9bcee32): 288 buffers in
top-route-9. The ECO stage's own repair rounds were then undone for too little gain: the flow read
-51.7 ps before and after.

Scan of the reset synchronizers
-------------------------------

The four flops of the two reset synchronizers keep their asynchronous clear and join the chains
through an AO22 on D (commit a3598ce). The scan shift check follows a chain through such a
multiplexer and holds both resets at 1 through the shift. On the placed top all 80 chains shift
(38,920 flops). Without the holds chains 73 and 79 fail, and with one multiplexer's enable tied low
chain 79 breaks, as they must.

What misses now
---------------

top-route-10 (commit 9bcee32) has these changes and the scan change. Its whole sign-off passes every
check but setup slack: 312 ends miss by up to 32.3 ps, and hold passes at every corner. All but 12 of
the misses are lookup inputs into their port registers::

   fail setup/func/SS: -0.032287 ns (at least 0), lk1_req_key[106] to
        u_lookup_in1.main_key[106]$_DFF_P_/D; 312 of 17328 endpoints miss

The worst one spends the cycle like this at SS:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - clock period
     - 943.0
   * - input delay (from the registers' mean clock arrival)
     - -613.0
   * - uncertainty and library setup
     - -49.5
   * - reference register's clock (772.2, late) against the port register's (672.8, early)
     - -99.4
   * - port to register: input buffer, AO32 and six hold buffers
     - -213.4
   * - slack
     - -32.3

About 72 ps of the 99 are the 5% derate on two 740 ps clock paths that share little. The hold buffers
are there for FF, where the port register's clock comes late against the reference by the same
derate. On 159 of the 520 lookup-input ends setup slack at SS and hold slack at FF add up to less
than zero, so no repair of the data path can pass both; the sign-off's worst such sum is -21.3 ps
(``u_lookup_in1.skid_key[14]``: -30.3 ps setup, +9.0 ps hold at FF). Which port's registers come out
worst changes from run to run with the tree: in top-route-9 it was port 0's.

Flat timing of top-route-10 passes setup at SS on every path (+0.2 ps, dispatch into slice 3's idle
register) and the shift mode at SS. It misses hold on lookup inputs alone: by 32.5 ps at SS and
20.3 ps at FF in the functional mode and by 5.7 ps at FF in the shift mode. Flat, the inputs' delays
count from the mean clock arrival of every register, the slices' included, which lies about 60 ps
earlier than that of the top's own registers at SS.

The project's own checks on top-route-10 pass: 0% SLVT of 44,179 cells, 44.2 ps of skew at the
registers (680 to 724 ps, the slices' pins at 437 to 460 ps, SS), channels of 10.0 and 10.8 um, and
all 80 chains shift (38,920 flops).

The whole sign-off of top-route-8 was stopped in its DRC step once the views were found wrong. Its
other checks had read -7.6 ps of setup, -4.3 ps of hold, 2.62% and 2.68% of IR drop and a passing
electrical check, the timing on the wrong views.

top-route-11 (trial)
--------------------

A trial on a copy of commit 9bcee32 added three changes, each aimed at a group of misses seen in
top-route-9:

* The cells between the clear registers and the registers that feed them in a region at the hub's
  mid-height. In top-route-9 that logic ran from the north mouth to the hub's south end, back north
  and down to the south mouth (-76 ps).
* A chain of delay buffers at the clk pin of each slice whose inputs had less setup slack than its
  outputs after the tree, for half the difference: slices 3 and 7, the far ones, took 3 and 2, where
  the dispatch copies' requests missed by 50 ps at route in top-route-9.
* The ECO stage's hold trim keeping 12 ps of hold instead of 25.

Its sign-off (slack only) read -29.9 ps on 111 ends, against 312 in top-route-10, with no miss left on
the clear path or into the slices; but hold at FF missed by 19.0 ps on 474 lookup-input ends, and the
route stage had already left -9.1 ps of hold there before the ECO stage's trim took out 45 buffers.
Its TT figures are not valid: that copy had not rebuilt the slice's TT view. The same two placement
and tree changes without the change to the trim, on a copy of commit 997a8a0, gave the same route
stage (-36.4 ps, hold -9.1 ps) and read -30.0 ps on 111 ends and -18.0 ps of hold at FF in the
sign-off, so the hold came from the tree and not from the trim. The trial is not taken; the lookup
inputs' window, not these groups, limits the top. A trim that keeps 8 ps of hold, alone on the
layout of top-route-10, took out 2 buffers and left 307 ends missing.

top-route-12 (commit 997a8a0)
-----------------------------

The layout scripts now reach the layout tool's own commands through hooks in ``tools/hooks``, and
the merged GDS carries no dates. The slice and the top rebuilt from the floorplan gave the same DEF,
netlist and SPEF files as slice-route-3 and top-route-10, byte for byte. The slice's whole sign-off
of that rebuild (slice-route-6) passes, and the top's (top-route-12) reads what top-route-10 read:
SIGNOFF OPEN, setup -32.3 ps on 312 ends, everything else passing.

top-route-13 (commit 549c5bf): where the ports count from
---------------------------------------------------------

The lookup inputs' window was short because the port delays counted from the register nearest the
mean clock arrival, whose own clock path took the block's 5% derate with no common-path credit
against the port register's: 99 ps of the worst input's setup at SS. The outside register is clocked
by the chip's tree at the block's published insertion delay, and the block's derate does not belong
on that clock. The top's constraints therefore take the mean arrival as a figure at each sign-off
corner (``mean_clock_arrival``), and the derate stays on the block's own clock and data paths. The
layout flow loads two corners in one session, where one figure cannot hold for both, so it keeps the
register reference, which is right at each corner and stricter; the layout does not change (the top
rebuilt at commit 549c5bf gave the same files as top-route-10).

.. list-table::
   :header-rows: 1

   * - Whole sign-off on the layout of top-route-10
     - top-route-12
     - top-route-13
   * - setup at SS
     - -32.3 ps, 312 ends (300 lookup inputs)
     - -12.1 ps, 12 ends (no port)
   * - hold, worst corner
     - +2.0 ps
     - +7.2 ps
   * - flat timing
     - hold misses on lookup inputs
     - passes in both modes (setup +0.2 ps, hold +6.9 ps at FF)

The sign-off's sdc, constrained, clocks and exceptions checks pass with the new constraints. The 12
ends that still miss are top-internal: nine bits of the replay counter (``u_core_regs.replay_seen``
into ``u_core_regs.replays``, -12.1 ps: the event registers stand in the strips and the counter in the
hub, so eight repeaters precede the adder), two response merge paths (-9.5 ps) and one response
FIFO into the merge (-5.1 ps). The flow's own extraction reads the worst of them at +1.5 ps, so its
ECO stage does not work on them; a trial with a 25 ps setup margin in that stage undid every round.
