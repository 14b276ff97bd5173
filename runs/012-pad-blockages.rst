Blockages at the stack pad ends
===============================

Commit 7c9b0e3 adds an M7 routing blockage at each end of every lengthened stack pad, as deep
as the corner spacing (75 nm) and as wide as the pad with 75 nm on each side, so that the
router keeps signal wires clear of the pad ends. Synthesis, floorplan, grid, placement and clock
tree are those of run 010. Global routing passed at +18.7 ps of setup, and the routed layout
read +27.4 ps of setup and +8.2 ps of hold in the flow, with no slew miss, so the routed repair
had nothing to do.

Sign-off
--------

``signoff run --only routing,drc`` passed routing (6 of 6 items) and found no V7.M7.EN.1
marker, only the stale pending row of that rule. A whole sign-off was started and stopped
after about 20 minutes to make room for run 013; by then lock, structure, design, grid, equiv,
crossings, bench, lvs, coverage and rtl had passed. It is not a whole run.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - result
   * - floorplan, utilization, Vt, banned cells
     - as in run 010
     - pass
   * - ``check-scan``, ``check-reset``
     - all 17 chains; no unknown control output
     - pass
   * - ``check-skew``
     - 103.9 ps SS, 90.7 ps TT, 85.8 ps FF
     - fail

The skew grew by 20 ps over run 010 on the same clock tree. The repair on global routes had
moved 40 to 55 clock buffers out of the crowded gap of the payload wall, some by 50 um, which
left the west port registers late. Run 013 holds the clock buffers in place.
