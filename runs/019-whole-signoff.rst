Whole sign-off of both databases, one at a time
===============================================

Run 019 is the sign-off of commit c81921a from a clean checkout, into an empty build folder.
The flow rebuilt both databases to GDS with ``make gds eco`` (8 minutes on 8 threads, from
18:18 UTC), giving the same layout as run 018: 86,324 synthesized cells, 111,130 logic cells
routed, and the kit-update ECO with one buffer added on a copy of it.

Unlike run 018, each whole sign-off had the machine to itself: the frozen configuration from
18:26 UTC, then the ECO configuration from 20:53 UTC, once the frozen one had ended. The
machine was shut down while the ECO sign-off ran, so that run did not end, and the checkout
with its build folder and its ``runs/signoff.csv`` was lost before anything of it was
committed. The figures below were taken from the frozen run's report while it was still
there. Run 020 repeated both sign-offs on the replacement machine. Each was
started by hand with the command that ``make signoff SIGNOFF_RECORD=1`` gives for it
(``signoff run CONFIG --record -j 6 --out build/signoff/NAME``). The project's own checks of
each database ran beside the frozen sign-off, one check at a time and paused by a watch script
whenever less than 8 GB of memory was free (it never had to pause them). ``make signoff``
itself runs them after each sign-off instead; the checks and their inputs are the same.
Alone, a whole sign-off took 2 hours and 16 minutes, and its largest process held 18 GB.

Frozen database: ``signoff/mirepoix_txs.toml``
----------------------------------------------

**SIGNOFF PASS.** The verdict lines:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 90 s
    PASS  placement    4 of 4 items passed, 112 s
    PASS  structure    7 of 7 items passed, 121 s
    PASS  design       14 of 14 items passed, 133 s
    PASS  crossings    7 of 7 items passed, 1614 s
    PASS  equiv        6 of 6 items passed, 1729 s
    PASS  grid         7 of 7 items passed, 1797 s
    PASS  lvs          7 of 7 items passed, 2557 s
    PASS  bench        16 of 16 items passed, 3887 s
    PASS  macros       15 of 15 items passed, 4348 s
    PASS  electrical   13 of 13 items passed, 4405 s
    PASS  parasitics   3 of 3 items passed, 4414 s
    PASS  slack        42 of 42 items passed, 4419 s
    PASS  corners      11 of 11 items passed, 4420 s
    PASS  coverage     3 of 3 items passed, 6596 s
    PASS  rtl          6 of 6 items passed, 6912 s
    PASS  power        4 of 4 items passed, 7295 s
    PASS  ir           2 of 2 items passed, 7598 s
    PASS  gatesim      24 of 24 items passed, 7652 s
    PASS  routing      6 of 6 items passed, 7747 s
    PASS  drc          3 of 3 items passed, 7915 s
    PASS  mutants      2 of 2 items passed, 8099 s
    PASS  exceptions   3 of 3 items passed, 8172 s
    PASS  constrained  19 of 19 items passed, 8173 s
    PASS  clocks       16 of 16 items passed, 8173 s
    PASS  sdc          23 of 23 items passed, 8174 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mirepoix_txs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote its figures to ``runs/signoff.csv`` in that checkout, which was lost (run 020
wrote the file again). Its figures, from the run's report:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup +20.6 ps at SS in ``func`` (+181.3 TT, +245.4 FF) and +628.2 ps in ``shift``;
       hold +8.5 ps at FF in both modes (+14.1 TT, +20.5 SS); 77,283 timed endpoints,
       13 exceptions over 606 endpoints
   * - clocks
     - register clock slew 31.1 ps at TT (limit 60), no pin over; skew 20.3 ps; port skew of
       ``clk`` 12.2 ps at SS (limit 47.6), 0 of 14,582 port registers over; ``clk`` arrival
       267 / 205 / 172 ps at SS / TT / FF
   * - ir
     - 1.673% (11.7 mV) on ``VDD`` and 1.442% (10.1 mV) on ``VSS`` against 3%, fed over the
       24 M9 pin shapes of each net as ideal supplies
   * - power
     - 151.6 mW over the workload's load window at TT, of which 108.4 mW is the SRAM macros
       (their power is an estimate from their timing views)
   * - drc
     - 0 judged markers; 0 wires, vias or pins missing from the GDS; the deck ran its 258
       rules on 98 of the die's 486 windows, which the command draws by seed, and 52,760
       markers in 15 rules that stock blocks break too are not judged
   * - routing
     - 0 router violations, no open or short
   * - mutants
     - 28 of 30 caught (93%), 20 of 20 in control logic; the two survivors are those of
       Mirepoix-TXS verification, section Coverage and mutants
   * - coverage
     - lines 98.6%, branches 97.6%
   * - size, placement
     - 86,324 synthesized cells; 111,130 placed; utilization 66.9%; die 267.3 x 178.2 um
       (47,633 um2, goal at most 47,650)
   * - goals
     - header rate 100%, completion latency 11 cycles (at most 12), die area 47,633 um2

Worst paths
~~~~~~~~~~~

From the sign-off command's timing reports of this run, by ``scripts/path_summary.py``
(stages are the data path's cells; register names without the synthesis's cell suffixes):

::

    slack (ps)  stages  report         start -> end
          20.6      28  setup SS func  u_hotset.gen_entry[31].u_entry.quantum_q[0] -> u_hotset.gen_entry[31].u_entry.deficit_q[21]
          21.0      29  setup SS func  u_hotset.gen_entry[5].u_entry.quantum_q[0] -> u_hotset.gen_entry[5].u_entry.holds_q
          21.3      29  setup SS func  u_hotset.gen_entry[5].u_entry.quantum_q[0] -> u_hotset.gen_entry[5].u_entry.in_round_q
          21.8      30  setup SS func  u_hotset.gen_entry[31].u_entry.quantum_q[0] -> u_hotset.gen_entry[31].u_entry.in_round_q
          22.6      29  setup SS func  u_hotset.gen_entry[22].u_entry.quantum_q[0] -> u_hotset.gen_entry[22].u_entry.in_round_q
         628.2       5  setup SS shift u_context.generation -> u_apb.u_generation_sync.first_stage (path delay)
         645.3       4  setup SS shift u_handshake.response_rdata_held[29] -> u_handshake.response_rdata[29] (path delay)
         655.2       5  setup SS shift u_handshake.response_rdata_held[27] -> u_handshake.response_rdata[27] (path delay)
         657.5       4  setup SS shift u_handshake.response_rdata_held[30] -> u_handshake.response_rdata[30] (path delay)
         659.1       5  setup SS shift u_handshake.response_rdata_held[24] -> u_handshake.response_rdata[24] (path delay)
           8.5       1  hold FF func   u_hotset.gen_entry[13].u_entry.response_cost_q[7] -> u_hotset.gen_entry[14].u_entry.deficit_q[17]
           9.4       1  hold FF func   u_ingress.u_c2h_port.ready_q -> u_ingress.u_c2h_port.spare_valid
          10.7       1  hold FF func   u_hotset.lookup_second -> u_hotset.gen_entry[0].u_entry.conn_q[8]
          11.1       1  hold FF func   u_walk.gen_port[1].u_payload_port.slot_data[1][111] -> u_walk.gen_port[1].u_payload_port.slot_data[0][67]
          11.2       1  hold FF func   u_hotset.u_window_buffer.main_data[30] -> u_hotset.u_window_buffer.main_data[25]

The setup margin is in the hot set's deficit update, from an entry's quantum through the
deficit adder and the round logic to its own deficit and state flops. In ``shift`` the
worst setup paths are the ``pclk`` crossings under their path delay, with over 600 ps to
spare. The five worst hold paths in ``shift`` are the same as in ``func``, at the same
slacks. The paths and slacks are those of run 018, whose layout this is.

ECO database: ``signoff/mirepoix_txs_eco.toml``
-----------------------------------------------

Not ended. By 21:53 UTC, an hour in, it had passed ``lock``, ``size``, ``placement``,
``structure``, ``design``, ``frozen`` (7 of 7 items, 657 s), ``equiv`` (2,636 s) and
``grid``; the machine was shut down before the rest ended. Run 020 ran it again.

Own checks
----------

Every own check passed on both databases, each also rejecting its planted fault, with the
figures of run 018:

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
     - SLVT 5.0% (5,578), LVT 11.2%, RVT 83.8%
   * - banned cells
     - none
     - none
   * - ECO budget
     -
     - 1 of 111,130 logic cells changed (1 added), limit 11,113; fillers, decaps, taps and
       macros not counted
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

Not run
-------

``make views`` was not run again: the layout is that of run 018, whose views passed on both
databases. The release run (``make signoff SIGNOFF_RELEASE=1``) was not run.
