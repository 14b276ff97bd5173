Reworked core and the M7 pads
=============================

Commit a6cffd5 carries the reworked core of 304a964 (86,554 synthesized cells against 80,407)
and keeps only the M6 pads of the grid's M5 to M8 via stacks at the minimum width. The flow ran
from synthesis to the GDS in 5.6 minutes, and sign-off ran on ``drc``, ``electrical`` and
``slack`` alone.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - other
   * - placement (ideal clocks)
     - +30.9
     - 
     - 
   * - clock tree (estimated wires)
     - +12.0
     - +5.3
     - 
   * - global route, repaired
     - +14.6
     - +3.5
     - no overflow
   * - route and routed repair (SPEF)
     - +37.4
     - +3.5
     - 0 router violations, nothing to repair

.. list-table:: Checks on ``final.def``
   :header-rows: 1

   * - check
     - figure
     - result
   * - ``check-vt``
     - SLVT 10,692 of 109,985 logic cells, 9.7%
     - pass
   * - ``check-banned``
     - 0
     - pass
   * - ``check-utilization``
     - 67.4%
     - pass
   * - ``check-skew``
     - 79.0 ps SS, 67.3 ps TT, 63.2 ps FF
     - fail

The V7 markers remain with the M7 pads at full width, and more of them fell in the sampled
windows:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 732 s
           fail rule/V7.M7.EN.1: 19 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
           at (175.26, 68.97) in mirepoix_txs, (169.86, 68.97) in mirepoix_txs, (143.05, 119.05) ... and 16 more

So the pad width of M7 was not the cause. The markers sit on the M5 strap pitch, as the M6
ones did, and came with the minimum-width M6 pads of the same stacks; the via arrays that pdngen
builds on a narrow M6 pad leave the V7 cuts short of M7 on two sides. This is not mended yet:
the choice is between the M6.W.2 markers of run 006 and these.

Slack passed (setup +34.4 ps, hold +1.0 ps), but the electrical checks failed again:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed, 968 s
           fail slew/func/SS: 3 pins over; worst rebuffer1364/A 0.3369 ns (at most 0.32), ...
           fail port_buffers: 27 ports meet logic with no buffer or pad between: c2h_data[100], ...

The placement stage buffered every port, but on this netlist later repairs took 27 of the
buffers out again, and one repair buffer's input is 17 ps over the slew limit at SS. Both
are open: the port buffers need to be kept from removal (``set_dont_touch`` once placed), and
the slow input wants a slew margin in the last repair.

The skew check misses at every corner by 3 to 19 ps, with ``u_ingress`` registers the earliest
and the payload ports of ``u_walk`` the latest, as in run 007.
