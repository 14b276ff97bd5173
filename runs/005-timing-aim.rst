Timing aim of the layout steps
==============================

Commit be2dadd ran the whole flow again from synthesis (the RTL had changed in 1071ccd), with the
fillers of all three Vt and the 150 ps slew aim on the global routes. Routing finished with no
router violations, but every layout step read timing far worse than sign-off would.

What the steps read
-------------------

The layout steps timed the design with their default sign-off factors: late data 4% slower
than the Liberty tables, and crosstalk counted twice, on the late and on the early side. On the
global routes that read 1,296 ps short before repair and 393 ps short after it, and repair had
put hold buffers into paths that were already late:

.. code-block:: text

   Startpoint: cpl_valid (input port clocked by clk)
   Endpoint: u_ingress.u_cpl_port.main_data[36]$_SDFFE_PP0P_
     13   36.62   53.45   42.97 1257.83 v rebuffer45730/Y (INVx11_ASAP7_75t_SL)
      1    1.04   25.16  180.98 1438.81 v u_ingress.u_cpl_port._0968_/Y (AO332x1_ASAP7_75t_L)
      1    0.64   15.13   47.79 1486.60 v hold123553/Y (BUFx4_ASAP7_75t_R)
      1    0.63   15.11   43.69 1530.29 v hold123554/Y (BUFx4_ASAP7_75t_R)
      1    0.61   10.77   32.20 1562.49 v hold123555/Y (BUFx2_ASAP7_75t_R)
                               -393.47   slack (VIOLATED)

The routed DEF of the route stage was then timed as sign-off times it: OpenROAD, the kit's
extraction rules, the committed SDC, one corner a session. It was 5.4 ps short at SS and 12.8 ps
short on hold at FF:

.. code-block:: text

   SS: wns max -5.41   tns max -9.43   worst slack min 17.18
   FF: wns max 0.00    tns max 0.00    worst slack min -12.78

The same routed database, read again by the layout tool with the factors set to the tables
alone and no crosstalk, gave -6.9 ps, -14.8 ps and -12.8 ps, within 1.5 ps of that reading.

The routed repair made it worse
-------------------------------

The routed repair stage saw 24.9 ps of setup miss and 16.1 ps of hold miss, resized 55,201
cells, rebuilt logic cones and routed the touched nets again in 13 s. The result was 114.7 ps
short on setup with a TNS of -63,695 ps. A repair after routing must stay within each cell's
footprint and leave the logic alone.

The GDS stage then stopped on the file name (``final.gds.part`` has no format KLayout knows).

Fixes
-----

- The layout steps' timing factors are set to the tables alone, without crosstalk and with
  fixed port delays (commit 2e34248).
- The routed repair keeps cell footprints and rebuilds no logic; the GDS is written with its
  format named (commit faadd31).

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree
     - global route, repaired
     - route stage, sign-off's reading
     - after the routed repair
   * - setup WNS (ps)
     - -37.9
     - -393.5
     - -5.4 (SS)
     - -114.7
   * - setup TNS (ps)
     - -631
     - -320,252
     - -9.4 (SS)
     - -63,695
   * - hold WNS (ps)
     - -1.1
     - -84.5
     - -12.8 (FF)
     - +2.9
   * - router violations
     - 
     - 
     - 0
     - 0
   * - hold buffers added
     - 10,176
     - 
     - 
     - 65

The skew check on the clock tree stage's DEF (wires estimated from placement) read 68.3 ps at
SS, 57.2 ps at TT and 55.2 ps at FF. The west port registers of ``u_ingress`` are the latest at
every corner, and registers of ``u_builder`` and ``u_handshake`` the earliest. Not checked in
this run: the skew on routed wires, the GDS and sign-off.
