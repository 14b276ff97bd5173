Stack pads, routed hold and slew repair
=======================================

Commit 1f10e6f adds three changes to run 010, none of which moves placement or the clock tree:

- The route stage lengthens the M7 pad of each grid stack by 20 nm at each end, before global
  routing, for V7.M7.EN.1 (784 pads).
- The routed repair mends hold below 5 ps, not only below 0, and repairs any slew over its
  limit.
- ``refill_accept`` is declared ahead of its first use in the hot set. The synthesized netlist
  is the same file as before, so synthesis, floorplan, grid, placement and clock tree are
  those of run 010.

Global routing passed with +5.7 ps of setup after repair. On routed wires hold read -8.8 ps,
and the routed repair added 81 hold buffers and resized 61 cells, for +28.3 ps of setup and
+6.1 ps of hold in the flow's final reading. ``make signoff SIGNOFF_RECORD=1`` then ran the
whole sign-off.

Sign-off
--------

SIGNOFF FAIL, with 22 checks passed. DRC, slack and electrical failed only on the pending rows of
run 010, whose misses were gone: no V7.M7.EN.1 marker, hold +4.8 ps at FF, setup +16.8 ps at SS,
and no slew over its limit. Clock slew read 96.0 ps at TT (415 pins over 60 ps), and the drop
4.57%, both open as before.

The new pad ends broke the router's own rules, which routing checks afresh:

.. code-block:: text

   FAIL  routing      5 of 8 items passed, 2251 s
           fail rules/Corner_Spacing/M7: 16 in routing/violations.txt: VDD and clknet_8_1__f_clk at
           245.682 74.299 um, ...
           fail rules/Lef58EolKeepOut/M7: 134 in routing/violations.txt: VDD and _1424_ at
           51.250 31.099 um, ...
           fail rules/Lef58SpacingEndOfLine/M7: 5 in routing/violations.txt: ...

Each marker lies just beyond the end of a lengthened pad (the pad at x = 51.252 um ends at
y = 31.132 um): the router took the new pad shapes as fixed metal but did not hold signal wires
clear of their ends by the M7 end-of-line and corner rules. Run 012 adds routing blockages at the
pad ends.

Own checks
----------

The own checks of this ``make signoff`` did not run on this layout. A trial clock tree script
stood in the work tree when they began, so make rebuilt the clock tree, route and final stages
before checking, and their figures (skew 63.5 / 49.0 / 46.9 ps at SS / TT / FF, scan shift and
reset passing) belong to that trial, which run 013 records. No own check was run on the layout
of this run.
