Slice placement, first run with the engine
==========================================

The slice was synthesized from the RTL with the insert engine and placed through detailed placement
on the designed floorplan (bank columns at both sides, bitmap macros in the centre column, pins on the
north edge), with scan flops swapped in and stitched into 8 chains.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells, registers, clock gates
     - 11,441, 4,007, 92
   * - placed instances (with 4,673 taps and 1,051 repair cells)
     - 17,233
   * - core side, die side
     - 176.04 um, 179.28 um
   * - utilization (cells, taps and macros over core)
     - 46.4%
   * - worst setup slack, total negative slack
     - +63.7 ps, 0
   * - scan chains
     - 8 of 500 to 501 flops
   * - SLVT cells
     - 0%

The side came from the 46% rule (176.00 um) rather than from the macro columns (174.88 um). Report
excerpt (``reports/4_place_slack.rpt``)::

   worst slack max 63.7
   tns max 0.0

The worst paths are two short input-port paths (``clear`` to ``u_engine.table_ready``, ``up_in_valid``
to the update register). The worst register-to-register path starts at a bitmap macro and ends at
``u_engine.bank_row``, at +66.9 ps, about 17 levels of AO/OA logic in the candidate choice of the
displacement loop.

Decisions
---------

* Removing ``-skip_pin_swap`` from the placement repair raised the worst slack from +26.0 to
  +63.7 ps on the same netlist.
* An IR probe of the first grid read 1.19% drop at ``u_hop_odd``. Own M5 straps over the macros and a
  2.7 um M5 pitch brought it to 0.42% (VDD) and 0.48% (VSS) against the slice's 0.5% share. That probe
  used a 0.2 activity estimate and ideal clocks, so the figure is an estimate.

Not done or unchecked
---------------------

* Clock tree, routing, hold and shift-mode timing were not run.
* The placer put the outer banks' comparators in the centre column, not in the 15 um channels beside
  the outer bank columns that the floorplan leaves for them. Timing and a global-route probe on an
  earlier placement (0 overflow) were clean, so it stands for now and is judged again at routing.
* The global-route probe ran on the placement before the repair change and was not repeated.

.. image:: pictures/flt_slice_place.png
   :width: 400
