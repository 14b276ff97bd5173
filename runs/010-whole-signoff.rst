Whole sign-off on the reworked core
===================================

Commit e61c621 gives a port a buffer again wherever setup repair has taken its buffer out
(36 ports on this layout), after the repair on global routes and after any routed repair. The
RTL is that of 304a964. The flow ran from synthesis to the GDS on 8 threads, and
``make signoff SIGNOFF_RECORD=1`` ran the whole sign-off in both modes at every corner, then
the project's own checks. The run wrote ``runs/signoff.csv``. The scan shift and reset checks
ran on the same layout with ``make check-scan check-reset``.

Sign-off
--------

SIGNOFF FAIL, with 23 checks passed. Failed: ``slack``, ``electrical``, ``ir`` and ``record``.
Open: ``drc`` and ``clocks``.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - lock, size, design, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings
     - pass
     - lines 98.3%, branches 97.4%, mutants 28 of 30 and 20 of 20 in control logic
   * - placement, macros, grid, routing, parasitics, corners, sdc, constrained, exceptions, goals
     - pass
     - 110,021 placed cells, utilization 67.4%, 0 router violations
   * - power
     - pass
     - 154.0 mW in the workload's load window, of which 108.6 mW is the SRAM macros
   * - lvs
     - pass
     - metal and vias traced to the cells' pins (the kit has no LVS deck)
   * - slack
     - fail
     - setup +45.5 ps (SS), hold -0.5 ps (FF) on one scan link
   * - electrical
     - fail
     - 3 pins at 337 ps of slew against 320 ps (SS); port buffers pass
   * - ir
     - fail
     - 4.25% on VDD and 4.57% on VSS against 3%, worst at ``u_walk.u_lnk1``
   * - drc
     - open
     - 19 markers of V7.M7.EN.1
   * - clocks
     - open
     - clock slew 122.7 ps at TT against 60 ps, 441 of 14,743 register pins over; skew 43.6 ps
       and port skew 24.0 ps pass
   * - record
     - fail
     - only the stale pending row of ``record``; the figures were written

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 1385 s
           fail hold/func/FF: -0.000503 ns (at least 0), u_ingress.u_c2h_port.main_data[122]$_SDFFE_PP0P_/QN
           to u_ingress.u_c2h_port.main_data[102]$_SDFFE_PP0P_/SI; 1 of 45610 endpoints miss
   FAIL  electrical   11 of 15 items passed, 1370 s
           fail slew/func/SS: 3 pins over; worst rebuffer1364/A 0.3369 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed, 1820 s
           fail drop/VDD: 4.2547 % (at most 3), 29.8 mV at u_walk.u_lnk1.u_macro (83.128, 155.184)
           fail drop/VSS: 4.5717 % (at most 3), 32 mV at u_walk.u_lnk1.u_macro (83.128, 154.8)
   OPEN  clocks       14 of 16 items passed, 3461 s
           fail slew/func/TT: 122.69 ps (at most 60), u_ingress.u_wcmd_port.main_data[93]$_SDFFE_PP0P_/CLK;
           441 of 14743 pins over
   OPEN  drc          3 of 4 items passed, 1425 s
           fail rule/V7.M7.EN.1: 19 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - result
   * - ``check-floorplan``
     - core 260.82 x 173.88 um, 61.96% at the floorplan, 63.92% placed; 17 chains of 911, 912
       and 145 flops
     - pass
   * - ``check-utilization``
     - 67.4%
     - pass
   * - ``check-vt``
     - SLVT 10,692 of 110,021 logic cells, 9.7%
     - pass
   * - ``check-banned``
     - 0
     - pass
   * - ``check-scan``
     - all 17 chains flushed, 129 or 130 bits compared on each
     - pass
   * - ``check-reset``
     - no control output unknown on the RTL, the synthesized and the routed netlist
     - pass
   * - ``check-skew``
     - 83.3 ps SS, 71.3 ps TT, 66.9 ps FF
     - fail

Causes
------

- Hold: the flow's final reading gave this scan link +3.6 ps, and sign-off -0.5 ps. The
  routed repair only mends hold below 0.
- Slew: ``rebuffer1363`` is an INVx1 that setup repair left driving two CKINVDCx20. The slew
  repair runs before setup repair on global routes and not after it.
- IR drop: the macros draw 108.6 mW of the 154.0 mW. The drop is 11 to 20 mV over the hot set
  and 25 to 30 mV around the link and payload macros, where the M5 straps (0.12 um) carry the
  current between stacks 21.6 um apart.
- V7.M7.EN.1: the kit's generated M7 to M8 via rule has no enclosure on M7, so each stack's M7
  pad ends flush with its first and last cut. The sign-off deck samples 98 of 486 windows, so
  the 19 markers stand for every such stack.
- Clock slew and skew: the leaves of the ingress port registers along the west edge.

Experiments that were not kept
------------------------------

Each ran the flow to global routing on the same netlist.

- M7 straps of 0.544 um at a 10.8 um pitch, joined layer by layer to M6 and M8, in place of
  the M5 to M8 stacks: global routing overflowed at the payload wall (2,562 nets across an
  edge with 1,875 tracks). At a 21.6 um pitch it overflowed too.
- M8 and M9 straps at a 10.8 um pitch, for the drop: placement slack fell from +41 to +12 ps
  and setup on global routes to -97 ps, and the first global route had twice the overflow.
- ``set_dont_touch`` on the port buffers, and ``repair_timing -skip_buffer_removal`` in every
  setup repair, each tried together with the M7 straps: setup on global routes -43 ps with
  the first, overflow at the payload wall with the second. Neither was tried alone.
- A second slew repair after setup repair on global routes, on the grid of this run:
  overflow at the payload wall.
- The V7 pad fix made in the grid stage: placement moved and global routing overflowed at
  the payload wall. Run 011 makes it in the route stage instead.
