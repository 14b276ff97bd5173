Grid from the current, repair before the tree, 3:2 die
=======================================================

Run 015 is the layout of the frozen synthesis (86,554 cells) with three changes of commit
f374dbf and its parents: the die of 3:2 (267.30 x 178.20 um), the grid that the
specification derives in section Power grid, and the repair on global routes moved from the
route stage to placement. The wire estimates from the extraction rules and the common slew
aim (run 016) were not yet in.

Causes
------

- IR drop. Run 013 read 4.23% on VDD and 4.54% on VSS, worst at ``u_walk.u_lnk1``. The
  macros draw 108.6 of the 153 mW and reached M8 through about three single-cut stacks a net,
  and each stack had about 20 ohm. The macros now have M5 grids of their own with four-row
  stacks to every M8 strap above, the core's stacks have four rows, M9 runs at 10.8 um and
  one more M8 pair lies at the north edge. The M7 pads of the new stacks take the
  lengthening and end blockages of run 012.
- Clock slew and skew. The repair on global routes after the tree added about 9,800 buffers
  against the 150 ps slew aim, which the placement had never seen, and the legalizer then
  moved 150 to 380 registers in the payload wall's gap 10 to 27 um from their leaves. That
  repair now runs at placement on a global route of its own, before the tree.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 013
     - run 015
   * - cells added after placement (``scripts/cell_origins.py``)
     - 14,616
     - 9,085
   * - registers moved more than 10 um after the tree
     - 150 to 380
     - 38
   * - routed setup / hold, flow reading
     - +19.8 / +7.2 ps
     - +21.0 / +7.8 ps
   * - ``check-skew`` SS / TT / FF
     - 75.7 / 64.5 / 61.3 ps
     - 74.4 / 58.0 / 53.3 ps
   * - sign-off ``ir`` VDD / VSS
     - 4.23 / 4.54%
     - 2.02 / 1.57%
   * - sign-off ``clocks``, register slew at TT
     - 87.8 ps, 22 pins over 60
     - 36.9 ps, none over

``signoff run --only routing,drc,power,ir,clocks,slack,electrical`` passed drc (no judged
marker, so the stack pads of the new grid are clean), routing, electrical, slack (setup
+27.8 ps, hold +6.2 ps) and power (154.0 mW). ``ir`` and ``clocks`` failed only because their
pending rows no longer covered a miss:

::

    FAIL  ir           2 of 3 items passed, 1865 s
            fail pending/*: nothing fails under the pending row mirepoix_txs:ir:*: remove the row
    FAIL  clocks       16 of 17 items passed, 3985 s
            fail pending/*: nothing fails under the pending row mirepoix_txs:clocks:*: remove the row

The skew check still failed at SS. The estimates at the tree came from the platform's layer
averages, and the route stage still added 7,090 buffers for 856 slew misses and 7,529 nets
that met their limits too narrowly for the wires to come, so the tree was balanced on other
wires than those routed. Run 016 takes that on.

Not run: the function, logic, decks' LVS and project checks of sign-off, and the own checks
other than skew.
