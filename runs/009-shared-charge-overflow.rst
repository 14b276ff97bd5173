Shared charge unit: global route overflow
=========================================

Commit 9b301a4 moved the charge of a picked entry and the credit add of a window grant out of
the entries into units shared by the hot set, and wrote the charge back three cycles after the
pick while the entry sat out. Synthesis gave 77,268 cells against 86,554 at a6cffd5. CI ran the
whole flow on it from a clean clone.

Placement met timing with +57.2 ps, and the clock tree with +26.8 ps (hold +7.2 ps at FF). Global
routing then stopped with overflow at the west edge:

.. code-block:: text

   [WARNING GRT-9012] 12% of the die asks for more than detailed routing can fill, up to 206%
   near (49.0, 131.1) um
   [WARNING GRT-1285] 3068 nets must cross the edge of the area from (0.0, 0.0) to
   (34.8, 175.5) um, but at these settings the router counts 1747 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

The outline follows the synthesized area until RTL freeze, so the smaller netlist also shrank
the core from 260.8 x 173.9 to 256.8 x 171.2 um. The gap in each SRAM wall fell from about 5.9 to
3.18 um, and the ingress band stayed at its 15 um minimum, so fewer tracks cross the payload wall
while the ingress still sends the same payload and append words east. We did not separate the
two causes (the change of RTL and the smaller outline).

.. list-table::
   :header-rows: 1

   * - figure
     - a6cffd5 (run 008)
     - 9b301a4
   * - synthesized cells
     - 86,554
     - 77,268
   * - core (um)
     - 260.8 x 173.9
     - 256.8 x 171.2
   * - placement WNS (ps)
     - +30.9
     - +57.2
   * - global route
     - no overflow
     - overflow at the payload wall

The RTL of 9b301a4 was taken back in 4819939, so the design again routes as in runs 007 and 008.
A later try of the shared charge unit needs the outline held at its present size and a wider
gap or band at the payload wall.
