First route
===========

The whole flow ran from a clean build folder at commit 65d3bea: synthesis, floorplan, grid,
placement, clock tree with the SRAMs left on their gated nets, and routing. Setup was short
after the clock tree and far shorter on the global routes, and the route stage was told to go
on regardless (``FLOW_ROUTE_WITH_MISSES=1``) so that the router's result could be seen.

Clock tree
----------

The tree reached the registers between 255 and 320 ps at SS (late, estimated wires, SRAMs
included) and 160 to 217 ps at FF. The skew check, run on the stage's DEF with wires estimated
from the placement, read just over the limit at TT and FF and 11 ps over at SS:

.. code-block:: text

   corner   registers  earliest    latest    skew  limit 60 ps
   FF           14007     168.9     229.3    60.4
   SS           14007     269.6     340.3    70.7
   TT           14007     206.2     267.1    60.8

The builder's own regions are the outliers: ``u_builder`` registers are the earliest at every
corner, and list-walk and ingress registers the latest. Hold repair at FF added 12,642 buffers,
most of them at the SRAM inputs (50 ps of hold time on a clock as late as the registers') and on
scan links.

Global route
------------

Global routing ended without overflow (``GRT-9010 ... all have free tracks``), but setup was
211 ps short before repair and 180 ps short after it:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_ingress.u_cpl_port.spare_data[113]$_SDFFE_PP0P_
     16   44.63   16.38   45.82 1126.08 v rebuffer27333/Y (BUFx12f_ASAP7_75t_SL)
                 272.82  172.85 1298.93 v u_ingress.u_cpl_port.spare_data[113]$_SDFFE_PP0P_/SE
                       -100.67 1118.96   library setup time
                               -179.97   slack (VIOLATED)

The scan enable is timed in the functional mode at 40% of the period, as the limits require of
every port, and reaches the port registers of the west edge through 14 buffers and a last
branch whose slew is 273 ps behind the SRAM walls. That slew alone costs 100 ps of setup time.
The libraries' own slew limit is far above it, so repair left the branch as it was.

Detailed route and fill
-----------------------

Detailed routing took 6 minutes on 8 threads and ended with no violations
(``DRT-0199 Number of violations = 0``). Fill then stopped the stage:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for LVTN.

Rows hold cells of three Vt, and a gap must be filled with a filler of the implant beside it.

Fixes
-----

- Fill with the fillers of all three Vt.
- Repair on the global routes aims at a slew of 150 ps (``set_max_transition`` in the route
  stage only, not in the constraints that sign-off reads), so that the scan enable's slow
  branches get buffers.

Both went into commit be2dadd (run 005).

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - clock tree
     - global route, repaired
   * - setup WNS (ps)
     - -45.6
     - -180.0
   * - setup TNS (ps)
     - -3,900
     - -47,932
   * - hold WNS (ps)
     - -4.2 (FF, ``u_ctx2`` chip enable)
     - -3.7
   * - overflow
     - 
     - 0
   * - router violations
     - 
     - 0
   * - clock skew, check (ps)
     - 70.7 SS, 60.8 TT, 60.4 FF
     - 

Not checked in this run: extracted timing, the skew on routed wires, the GDS and sign-off.
