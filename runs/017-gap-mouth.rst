The payload wall's gap mouth
============================

Run 017 is the first layout of the RTL of commit 4bd1688, whose synthesis has 86,324 cells
against the frozen 86,554. It ran the flow of run 016 in four steps, each taken on the cause
that the one before showed. The last step is commit 15af842.

Global route at placement
-------------------------

The new synthesis placed differently, and the global route at placement overflowed after its
repair and stopped the stage:

::

    [WARNING GRT-1285] 2471 nets must cross the edge of the area from (0.0, 0.0) to (35.9, 178.2) um,
    but at these settings the router counts 2045 tracks across it, so the route can't finish.
    [ERROR GRT-0232] Routing congestion too high.

Over the payload wall the signals cross on M6 alone, since the macros block M1 to M4 and M5
and M7 run north to south, and M6 has no cell pins to serve. Its global adjustment is now
0.15 against 0.25 for the other layers. A region adjustment over the wall only was tried
first: this router takes it as a further cut, which left 1,516 tracks. With the layer
adjustment the route at placement passed.

Registers at the gap's east mouth
---------------------------------

The routed layout of that step read setup +7.9 ps and hold +9.6 ps in the flow, but the skew
check failed at SS and the register clock slew came near its limit:

.. list-table::
   :header-rows: 1

   * - step
     - routed setup / hold (flow)
     - ``check-skew`` SS / TT / FF
     - clock slew at TT (flow)
     - registers moved over 10 um after the tree
   * - M6 adjustment
     - +7.9 / +9.6 ps
     - 63.9 / 49.0 / 44.1 ps
     - 61.6 ps, 10 pins over 60
     - 71
   * - and registers held after the tree
     - routing stopped
     -
     -
     - 0
   * - and half the room east of the mouth, registers held
     - +16.7 / +6.2 ps
     - 58.2 / 49.0 / 45.4 ps
     - 35.4 ps
     - 0
   * - half the room east of the mouth (kept)
     - +12.5 / +8.9 ps
     - 54.2 / 47.1 / 42.8 ps
     - 31.6 ps
     - 0

The latest registers were ``u_ingress.payload_write_data`` and the list walk's payload port
registers, which serve macros on both sides of the wall and so are packed at the east mouth
of its gap. Holding every register in place after the tree moved the crowding onto the
router: detailed routing fell from 13,588 violations to only 1,600 after six passes, all in the
20 um square east of the mouth (x 60 to 80 um, y 80 to 100 um), and was stopped. The cause is
the density there, so the global placement now holds cells in a 25 by 30 um area east of the
mouth to half the room. The limit is taken off before legalization, since the legalizer has
none and the taps there are fixed. With it the registers stay where the tree found them even
without being held, and the skew check passes with 5.8 ps to spare at SS.

.. list-table:: Cells over the synthesis by the step that added them (``scripts/cell_origins.py``)
   :header-rows: 1

   * - origin
     - placement
     - clock tree
     - route
     - final
   * - tree
     - 0
     - 591
     - 591
     - 591
   * - ports
     - 693
     - 693
     - 693
     - 693
   * - slew and capacitance
     - 715
     - 705
     - 695
     - 698
   * - setup
     - 21,625
     - 22,706
     - 22,676
     - 22,676
   * - hold
     - 0
     - 838
     - 2,239
     - 2,239
   * - logic cells
     - 108,503
     - 109,908
     - 111,127
     - 111,130

The layout adds 24,806 cells to the 86,324 synthesized, of which 2,627 come after placement
(14,616 in run 013). Utilization is 66.9% and SLVT 5.0% of instances. The tree's estimate at
SS reads 241.4 to 287.9 ps of latency with its derates, macros included.

The kit update's ECO ran on this layout as a trial: with the update the flow read setup
+7.2 ps and hold +8.9 ps, one pin over its slew limit, which one resize mended.

Not run here: sign-off. The whole sign-off of this flow from a clean checkout is run 018.
