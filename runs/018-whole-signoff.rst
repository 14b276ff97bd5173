Whole sign-off of both databases
================================

Run 018 is the sign-off of commit dab12f8 from a clean checkout. The flow rebuilt both
databases to GDS with ``make gds eco`` (about 8 minutes on 8 threads), giving the same layout
as the last step of run 017: the frozen database and the kit-update ECO on a copy of it. The
sign-off command then ran on each configuration with ``--record``, the project's own checks
ran on each database, and ``make views`` built and read back the views of both.

The steps were started by hand, each with the command that ``make signoff`` gives, so that
they could share the machine: the frozen sign-off with ``-j 4`` from 11:57 UTC, the own checks
of both databases beside it, and from 14:08 the ECO's sign-off beside it as well. The two whole
runs together took the machine past its 48 GB. Since this run, ``make signoff`` runs the own
checks after each sign-off rather than beside it, and a whole run must have the machine to
itself.

Frozen database: ``signoff/mirepoix_txs.toml``
----------------------------------------------

The whole run was killed by the kernel for memory after 3 hours and 3 minutes, while the ECO's
sign-off ran beside it. It had printed these verdict lines:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 55 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 96 s
    PASS  grid         7 of 7 items passed, 124 s
    PASS  design       14 of 14 items passed, 132 s
    PASS  equiv        6 of 6 items passed, 4413 s
    PASS  crossings    7 of 7 items passed, 4570 s
    PASS  lvs          7 of 7 items passed, 4668 s
    PASS  coverage     3 of 3 items passed, 6304 s
    PASS  placement    4 of 4 items passed, 6325 s
    PASS  bench        16 of 16 items passed, 6484 s
    PASS  rtl          6 of 6 items passed, 7840 s
    PASS  electrical   13 of 13 items passed, 8386 s
    PASS  parasitics   3 of 3 items passed, 8392 s
    PASS  slack        42 of 42 items passed, 8396 s
    PASS  corners      11 of 11 items passed, 8398 s
    PASS  macros       15 of 15 items passed, 9621 s
    PASS  power        4 of 4 items passed, 10268 s
    PASS  gatesim      24 of 24 items passed, 10899 s

It ended before ``routing``, ``drc``, ``ir``, ``clocks``, ``mutants``, ``sdc``,
``constrained``, ``exceptions``, ``goals``, ``faults`` and ``record`` printed, and wrote no
report and no record. The run has no verdict, so it is not SIGNOFF PASS.

The checks that the killed run had not printed were then run on the same database with
``--only mutants,routing,ir,drc,clocks,sdc,constrained,exceptions,levels,goals,faults`` and
``-j 2`` into a folder of their own, beside the ECO's sign-off. That partial run had printed
these lines when the time for this run was spent at 17:26 UTC, and had not ended:

::

    (none)

A partial run gives no verdict either; the checks not printed above have not been judged
on this database.

Worst paths
~~~~~~~~~~~

From the sign-off command's timing reports of this run, by ``scripts/path_summary.py``
(stages are the data path's cells):

::

    slack (ps)  stages  report         start -> end
          20.6      28  setup SS func  u_hotset.gen_entry[31].u_entry.quantum_q[0] -> u_hotset.gen_entry[31].u_entry.deficit_q[21]
          21.0      29  setup SS func  u_hotset.gen_entry[5].u_entry.quantum_q[0] -> u_hotset.gen_entry[5].u_entry.holds_q
          21.3      29  setup SS func  u_hotset.gen_entry[5].u_entry.quantum_q[0] -> u_hotset.gen_entry[5].u_entry.in_round_q
          21.8      30  setup SS func  u_hotset.gen_entry[31].u_entry.quantum_q[0] -> u_hotset.gen_entry[31].u_entry.in_round_q
          22.6      29  setup SS func  u_hotset.gen_entry[22].u_entry.quantum_q[0] -> u_hotset.gen_entry[22].u_entry.in_round_q
         628.2       5  setup SS shift u_context.generation -> u_apb.u_generation_sync.first_stage (path delay)
         645.3       4  setup SS shift u_handshake.response_rdata_held[29] -> u_handshake.response_rdata[29] (path delay)
           8.5       1  hold FF func   u_hotset.gen_entry[13].u_entry.response_cost_q[7] -> u_hotset.gen_entry[14].u_entry.deficit_q[17]
           9.4       1  hold FF func   u_ingress.u_c2h_port.ready_q -> u_ingress.u_c2h_port.spare_valid
          10.7       1  hold FF func   u_hotset.lookup_second -> u_hotset.gen_entry[0].u_entry.conn_q[8]
          11.1       1  hold FF func   u_walk.gen_port[1].u_payload_port.slot_data[1][111] -> u_walk.gen_port[1].u_payload_port.slot_data[0][67]
          11.2       1  hold FF func   u_hotset.u_window_buffer.main_data[30] -> u_hotset.u_window_buffer.main_data[25]

The setup margin is in the hot set's deficit update, from an entry's quantum through the
deficit adder and the round logic to its own deficit and state flops, 28 to 30 stages. The
hold paths in ``shift`` are the same five as in ``func`` at the same slacks. Register names
are shown without the synthesis's cell suffixes.

ECO database: ``signoff/mirepoix_txs_eco.toml``
-----------------------------------------------

The whole run started at 14:08 UTC beside the frozen one, and was paused for nine minutes
while memory ran short. It had printed these verdict lines when the time for this run was
spent at 17:26 UTC, and had not ended:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 168 s
    PASS  size         2 of 2 items passed, 169 s
    PASS  structure    7 of 7 items passed, 196 s
    PASS  design       14 of 14 items passed, 216 s
    PASS  frozen       7 of 7 items passed, 638 s
    PASS  grid         7 of 7 items passed, 1693 s
    PASS  lvs          7 of 7 items passed, 4148 s
    PASS  crossings    7 of 7 items passed, 5752 s
    PASS  parasitics   3 of 3 items passed, 6648 s
    PASS  electrical   13 of 13 items passed, 6648 s
    PASS  slack        42 of 42 items passed, 6655 s
    PASS  corners      14 of 14 items passed, 6665 s
    PASS  equiv        6 of 6 items passed, 8075 s
    PASS  bench        16 of 16 items passed, 10158 s
    PASS  coverage     3 of 3 items passed, 10167 s

It has no verdict yet, so the ECO database is not signed off either. The worst paths in
its timing reports: setup +15.2 ps at SS in ``func`` (the hot set's ``quantum_q`` to
``in_round_q`` of entry 22, 29 stages) and +617.2 ps in ``shift``; hold +8.5 ps at FF in both
modes, on the same paths as the frozen database's.

The ECO itself is in ``runs/eco_record.rst`` (generated by ``make eco-record ECO_RUN=018``): one
buffer added on a net over its slew limit with the update, no cell resized or moved, no banned
cell before or after, and setup +7.2 ps at SS and hold +8.9 ps at FF in ``func`` as the flow
reads them with the update, the same before and after. The record's line "the wires of 0 nets
routed again" counts only the nets whose wires the ECO script took off itself: the repair took
off the wires of the one net it changed, and detailed routing wired that net and the new one
again, with 0 violations after five passes.

Own checks
----------

Every own check passed on both databases, each also failing on its planted fault:

.. list-table::
   :header-rows: 1

   * - check
     - frozen database
     - ECO database
   * - floorplan and scan rules
     - all rules hold at the floorplan and placement; die 267.300 x 178.200 um, 1.5000
     - (the floorplan is the frozen one)
   * - utilization
     - 66.9% (61.89% at the floorplan, 65.68% placed)
     - 66.9%
   * - Vt share
     - SLVT 5.0% (5,578), LVT 11.2%, RVT 83.8%
     - SLVT 5.0% (5,578)
   * - banned cells
     - none
     - none
   * - ECO budget
     - 
     - 1 of 111,130 logic cells changed, limit 11,113
   * - core skew, SS / TT / FF (limit 60 ps)
     - 54.2 / 47.1 / 42.8 ps
     - 57.2 / 49.8 / 45.4 ps
   * - scan shift
     - 17 chains (16 of 911 or 912 flops on ``clk``, 145 on ``pclk``), 14,727 flops, all flush
     - the same
   * - reset, four-state
     - no unknown control output on the RTL, the synthesized and the routed netlist
     - the same, on the ECO netlist
   * - idle power (limit 15%)
     - 6.8%: 2.828 of 41.617 mW of standard-cell power
     - 6.7%: 2.855 of 42.392 mW

Cells by origin
---------------

``scripts/cell_origins.py`` on the stage DEFs gives the same counts as the last step of run
017: 24,806 cells over the 86,324 synthesized, 2,627 of them after placement (tree 591, ports
693, slew and capacitance 698, setup 22,676, hold 2,239; 111,130 logic cells).

Views
-----

``make views`` passed on both databases, 11 views each with no failure, and rejected its
planted faults. The SS, TT and FF models give ``clk`` insertion of 228 to 252, 175 to 198
and 146 to 169 ps on the frozen database, and 234 to 260, 180 to 204 and 150 to 174 ps on the
ECO database.

Not run
-------

``signoff run --release`` on either configuration: no whole run of a configuration had ended
in SIGNOFF PASS and been recorded before the time for this run was spent.
