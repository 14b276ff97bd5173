Clock tree in the bands
=======================

Commit 22695df changes the clock tree stage only. Placement is that of run 010.

Causes
------

The tree's estimate on run 012's placement read 269.9 to 305.6 ps of latency, 35.7 ps of
skew and 99.0 ps of slew at a register (SS), and the own check read 103.9 ps at SS on the
routed layout. Two causes were found:

- The ingress and builder bands are placement regions, and the legalizer keeps cells of no
  group out of them. None of the 654 clock buffers of an earlier tree stood in a band: the west
  band's leaves were piled in the 5.9 um gap of the payload wall and the builder's west of the
  east context wall, 30 to 60 um from their registers.
- The repair on global routes (about 9,800 buffers) pushes 40 to 55 clock buffers out of the
  crowded gap, some by 50 um, after the tree is built.

The stage now detaches the bands' groups while the tree is built, puts each clock buffer
that lies wholly inside a band into its group, legalizes, and sets every clock buffer FIRM.

A first trial of the same script ran on the layout of run 011's route stage, without the pad
blockages of run 012. It read 63.5 / 49.0 / 46.9 ps in the skew check (SS / TT / FF), with
the ingress payload write registers the latest, and at most 43 ps of clock slew at TT.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree (estimate, SS)
     - latency 281.0 to 292.7 ps, skew 11.7 ps, largest slew at a register 37.5 ps;
       setup +12.9 ps, hold +5.6 ps after repair
   * - global route, repaired
     - setup +13.2 ps, hold +10.7 ps; first route 3,638 tracks over the adjusted capacity
       (7,481 in run 012), no overflow left
   * - route and routed repair
     - 6 slew misses repaired by one resize; setup +19.8 ps, hold +7.2 ps; 0 router
       violations
   * - ``check-skew``
     - 75.7 ps SS, 64.5 ps TT, 61.3 ps FF (fail)

The latest registers are again the ingress payload write registers and the list walk's
payload port registers near the gap's east mouth (292 ps early arrival against 262 to 280 ps
elsewhere at SS). The repair on global routes moves 150 to 380 registers there by 10 to 27 um,
away from leaves that now stay in place.

Sign-off
--------

``signoff run --record`` ran the whole sign-off in both modes at every corner (``-j 6``,
71 minutes). SIGNOFF FAIL, with 23 checks passed: ``drc``, ``slack`` and ``electrical`` failed
only because their pending rows from run 010 no longer covered any miss, and ``ir`` and
``clocks`` stayed open. With those rows removed the same results read SIGNOFF OPEN.

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup +25.8 ps (SS), hold +7.2 ps (FF), both modes
   * - electrical
     - no pin over its slew or capacitance limit, every port buffered
   * - drc, routing
     - no judged DRC marker; 0 router violations, no open or short
   * - clocks
     - slew 87.8 ps at TT on 22 of 14,743 register pins (open; 415 pins over in run 011);
       skew 35.4 ps and port skew 24.4 ps pass
   * - ir
     - 4.23% on VDD and 4.54% on VSS (open)
   * - power
     - 153.0 mW, of which 108.6 mW in the SRAM macros
   * - gatesim, equiv, rtl, lvs, crossings, structure, bench, coverage, mutants
     - pass

.. code-block:: text

   OPEN  clocks       14 of 16 items passed, 4031 s
           fail slew/func/TT: 87.771 ps (at most 60), u_ingress.payload_write_data[52]$_SDFFE_PP0P_/CLK;
           22 of 14743 pins over
   OPEN  ir           0 of 2 items passed, 2529 s
           fail drop/VDD: 4.2283 % (at most 3), 29.6 mV at u_walk.u_lnk1.u_macro (83.128, 155.184)
           fail drop/VSS: 4.5426 % (at most 3), 31.8 mV at u_walk.u_lnk1.u_macro (83.128, 154.8)

Own checks
----------

Floorplan, utilization (67.3%), Vt (SLVT 8,879 of 111,975 logic cells, 7.9%), banned cells
(0), scan shift and reset passed. ``check-idle-power`` read 2.90 mW in the idle window against
42.70 mW under load, 6.8%. ``check-skew`` failed as above.

A trial grid, kept out of this run, brought the drop to 2.73% on VDD and 1.89% on VSS: its own
M5 straps over each SRAM, four-cut stacks from M5 to M8, an M8 pair at the north edge and M9
at a 10.8 um pitch. It left 144 M7 markers at the new pad ends and routed setup at +3.7 ps.
