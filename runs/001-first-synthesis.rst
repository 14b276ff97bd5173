First synthesis and the size of the hot set
===========================================

The first synthesis took the whole RTL at commit 7469937, with ``HOT_ENTRIES`` at its planned
128, through the synthesis script at the SS corner with the platform's usual don't-use list. It
gave 228,227 cells, far above the plan's 80,000 and above what sign-off fits on this machine
(about 110,000 synthesized cells on ASAP7).

.. list-table:: Cells by unit, ``HOT_ENTRIES`` = 128 (report of ``make synth``)
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - ``u_hotset``
     - 182,881
     - 21,284
     - 23,111.7
   * - ``u_ingress``
     - 25,644
     - 6,015
     - 3,811.6
   * - ``u_walk``
     - 7,071
     - 1,806
     - 1,052.0
   * - ``u_builder``
     - 4,019
     - 1,465
     - 754.0
   * - ``u_context``
     - 3,907
     - 913
     - 606.4
   * - rest
     - 4,705
     - 241
     - 378.5
   * - total
     - 228,227
     - 31,724
     - 29,714.2

The hot set costs about 1,430 cells an entry, not the 420 to 470 of the plan. An entry holds
about 160 flops, and ASAP7's scan-capable flop has only an inverted output, so each flop brings
an inverter. Its adders (credit, deficit and the precomputed charge), four connection compares
and the write muxes of five sources make up the rest. The hot set's read port and readout muxes
add about 260 cells an entry.

Kit-update watch: 6,463 ``FAx1`` and no ``HAxp5``, ``XOR2xp5`` or ``XNOR2xp5`` (the don't-use
list already holds the last three).

Trial with fewer entries
------------------------

At commit 996fda7 the same script gave:

.. list-table::
   :header-rows: 1

   * - ``HOT_ENTRIES``
     - cells
     - flops
     - worst slack, ideal clocks (ps)
   * - 64
     - 125,281
     - 20,018
     - -556
   * - 32
     - 78,335
     - 14,162
     - -164

The requirements allow the parameter below its range when 64 entries exceed what sign-off fits.
We set ``HOT_ENTRIES`` to 32, which comes nearest to 80,000 placed cells. The workload keeps
16 connections busy, which 32 entries hold, and the runs with more busy connections than entries
still exceed it.

At commit 20cd61d, adding ``FAx1`` to the don't-use list raised the cells at 64 entries from
130,186 to 135,422 and the estimated worst slack from -360 to -525 ps, because the adders were
then built from slower gates. The frozen netlist keeps ``FAx1`` for now, and its count is watched
at each synthesis against the kit-update budget.
