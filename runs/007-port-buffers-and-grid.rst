Port buffers, the upper grid's via stacks and the skew
======================================================

Commit b9da4d5 mended the two layout faults that the whole sign-off of run 006 found, and made
every timing reading of the flow go through a SPEF file, as sign-off's does. The flow ran from
synthesis to the GDS on the same RTL as run 006. Sign-off then ran on the layout groups alone
(``--only drc,electrical,slack,clocks,routing,placement``).

Changes
-------

- The placement stage puts a buffer on every port (461 input and 251 output buffers).
- The M5 to M8 via stacks of the grid keep their M6 pads at the minimum width.
- Extracted wires reach the timer through a SPEF file in the route, routed repair and final
  report stages and in the skew check.

Global routing read the west input ports 19.3 ps short after repair, just past the 2% of the
period at which the route stage stops, and the stage was run on with
``FLOW_ROUTE_WITH_MISSES=1``. On routed wires the same paths met by 11.7 ps, and the routed
repair found nothing to do.

.. code-block:: text

   Startpoint: cpl_data[84] (input port clocked by clk)
   Endpoint: u_ingress.u_cpl_port.main_data[84]$_SDFFE_PP0P_
                                   -19.30   slack (VIOLATED)

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 006 (6dd0997)
     - run 007 (b9da4d5)
   * - setup WNS, flow's final reading (ps)
     - +66.2
     - +11.5
   * - hold WNS, flow's final reading (ps)
     - -20.1 (direct), +5.2 (SPEF)
     - +5.5
   * - logic cells (``check-vt``)
     - 98,200
     - 105,035
   * - SLVT share
     - 12.8%
     - 13.9%
   * - utilization
     - 65.7%
     - 67.8%
   * - router violations
     - 0
     - 0
   * - sign-off electrical
     - fail, 58 ports without a buffer
     - pass, 13 of 13
   * - sign-off slack
     - pass, 42 of 42 (setup +16.0, hold +5.1)
     - pass, 42 of 42 (setup +13.6, hold +5.2)
   * - sign-off clocks
     - pass; slew 53.3 ps at TT, skew 43.4 ps
     - fail; slew 106.2 ps at TT, skew 41.3 ps
   * - sign-off DRC, judged markers
     - 158, M6.W.2
     - 7, V7.M7.EN.1
   * - skew check, SS / TT / FF (ps)
     - 77.3 / 57.7 / 47.1 (direct)
     - 79.8 / 66.7 / 63.4 (SPEF)

The M6 markers are gone, but at the minimum width the M7 pads of the same stacks no longer
enclose the V7 cuts on two opposite sides:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 817 s
           fail rule/V7.M7.EN.1: 7 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
           at (180.66, 156.85) in mirepoix_txs, (175.26, 156.85) in mirepoix_txs, ... and 4 more

Commit a6cffd5 keeps only the M6 pads at the minimum width (run 008).

The clock checks, which passed in run 006 with 53.3 ps, now fail on slew at TT:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 2595 s
           fail slew/func/TT: 106.16 ps (at most 60), u_ingress.u_cpl_port.spare_data[115]$_SDFFE_PP0P_/CLK;
           494 of 14162 pins over
   figures: ... setup_slack_ns=0.01359 hold_slack_ns=0.005218

The 712 port buffers stand in the 15 um ingress and builder bands at the west and east edges,
where the port registers are, and the tree builder eases its slew aim where rows lack room.
The port registers of ``u_ingress`` now get their clock with up to 106 ps of slew. The bands
need room for both, or the port buffers a place of their own nearer the pins.

Skew
----

Read through SPEF, the tree misses the 60 ps target at every corner. The west port registers
of ``u_ingress`` are the latest and other ``u_ingress`` registers the earliest:

.. code-block:: text

   SS           14007     229.4     309.2    79.8
       earliest u_ingress.outstanding[46]$_SDFFE_PP0P_/CLK
       latest   u_ingress.u_wcmd_port.main_data[50]$_SDFFE_PP0P_/CLK

Without the derate the spread at SS is about 53 ps (294.5 ps late against 241.5 ps early),
where the tree builder reported 17 ps on its own wire estimate. The branches to the ingress
band cross the payload wall, and their routed wires come out slower than the tree's estimate.
Sign-off's own clock checks passed on run 006 with a skew figure of 43.4 ps. Balancing the
routed tree is the next work on the clock; it was not tried here.
