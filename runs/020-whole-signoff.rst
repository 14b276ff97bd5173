Whole sign-off of both databases on a new machine
=================================================

Run 020 is the sign-off of commit c81921a, the commit of run 019, from a new clean checkout
into an empty build folder on the machine that replaced run 019's. The flow rebuilt both
databases to GDS with ``make gds eco`` in 3 minutes 29 seconds on 8 threads (from 22:06 UTC),
giving the layout of runs 018 and 019: 86,324 synthesized cells, 111,130 logic cells routed,
the same layout picture byte for byte, and the kit-update ECO with one buffer added on a copy
of it (``runs/eco_record.rst``, written again by ``make eco-record ECO_RUN=020``; only its run
number changed).

Each whole sign-off had the machine to itself, one after the other, each started by hand with
the command that ``make signoff SIGNOFF_RECORD=1`` gives for it (``signoff run CONFIG --record
-j 6 --out build/signoff/NAME``): the ECO configuration from 22:10 UTC, first because run 019
had not ended it, then the frozen configuration from 23:29 UTC. Beside the ECO sign-off ran
the project's own checks of both databases (22:11 to 22:53 UTC, one check at a time), then
``make views`` for both databases and ``make eco-record`` (22:53 to 22:59), and a CI from a
clean clone of commit cd189af (22:19 to 22:33). A watch script would have paused them
whenever less than 8 GB of memory was free; it never had to. Beside the frozen sign-off ran one
more draw of the DRC windows (section DRC windows). ``make signoff`` itself runs the own checks
after each sign-off; the checks and their inputs are the same.

ECO database: ``signoff/mirepoix_txs_eco.toml``
-----------------------------------------------

**SIGNOFF PASS**, in 1 hour 13 minutes; its largest process held 19 GB. The verdict lines:

::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 76 s
    PASS  size         2 of 2 items passed, 86 s
    PASS  structure    7 of 7 items passed, 101 s
    PASS  design       14 of 14 items passed, 147 s
    PASS  frozen       7 of 7 items passed, 311 s
    PASS  lvs          7 of 7 items passed, 371 s
    PASS  equiv        6 of 6 items passed, 1013 s
    PASS  grid         7 of 7 items passed, 1039 s
    PASS  crossings    7 of 7 items passed, 1330 s
    PASS  coverage     3 of 3 items passed, 2028 s
    PASS  rtl          6 of 6 items passed, 2686 s
    PASS  bench        16 of 16 items passed, 2686 s
    PASS  routing      6 of 6 items passed, 2924 s
    PASS  macros       15 of 15 items passed, 2951 s
    PASS  power        4 of 4 items passed, 2985 s
    PASS  parasitics   3 of 3 items passed, 2992 s
    PASS  electrical   13 of 13 items passed, 2992 s
    PASS  slack        42 of 42 items passed, 2997 s
    PASS  corners      14 of 14 items passed, 2997 s
    PASS  ir           2 of 2 items passed, 3134 s
    PASS  gatesim      24 of 24 items passed, 3277 s
    PASS  drc          3 of 3 items passed, 3409 s
    PASS  mutants      2 of 2 items passed, 3542 s
    PASS  exceptions   3 of 3 items passed, 4352 s
    PASS  constrained  19 of 19 items passed, 4353 s
    PASS  clocks       16 of 16 items passed, 4353 s
    PASS  sdc          23 of 23 items passed, 4353 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mirepoix_txs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its ``frozen`` check found no change to the frozen database's ports, pins, pin order, outline,
logic, clock tree or placement beyond the listed ECO, and the run wrote the
``mirepoix_txs_eco`` rows of ``runs/signoff.csv``. Its figures, from the run's report, all with
the kit update's extraction rules (M1 to M7 capacitance x1.10):

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup +15.2 ps at SS in ``func`` (+171.7 TT, +237.8 FF) and +617.2 ps in ``shift``;
       hold +8.5 ps at FF in both modes (+14.3 TT, +20.8 SS); 77,283 timed endpoints,
       13 exceptions over 606 endpoints
   * - clocks
     - register clock slew 31.8 ps at TT (limit 60), no pin over; skew 22.5 ps; port skew of
       ``clk`` 14.4 ps at SS (limit 47.6), 0 of 14,582 port registers over; ``clk`` arrival
       274 / 210 / 176 ps at SS / TT / FF
   * - ir
     - 1.755% (12.3 mV) on ``VDD`` and 1.475% (10.3 mV) on ``VSS`` against 3%, at the same
       two places as on the frozen database
   * - power
     - 152.5 mW over the workload's load window at TT, of which 108.5 mW is the SRAM macros
   * - drc
     - 0 judged markers on 98 of 486 windows; 52,761 markers in 15 stock rules not judged
   * - routing, lvs
     - 0 router violations, no open or short of 113,054 signal nets; LVS clean against the
       cells' layouts and pins
   * - frozen
     - 1 cell added, 0 removed, resized or moved; 24 nets rerouted
   * - mutants, coverage
     - 28 of 30 (93%), 20 of 20 in control logic; lines 98.6%, branches 97.6%
   * - goals
     - header rate 100%, completion latency 11 cycles, die area 47,633 um2

The worst paths (``scripts/path_summary.py`` on the command's reports, register names without
the synthesis's cell suffixes):

::

    slack (ps)  stages  report         start -> end
          15.2      29  setup SS func  u_hotset.gen_entry[22].u_entry.quantum_q[0] -> u_hotset.gen_entry[22].u_entry.in_round_q
          15.8      29  setup SS func  u_hotset.gen_entry[5].u_entry.quantum_q[0] -> u_hotset.gen_entry[5].u_entry.holds_q
          16.0      29  setup SS func  u_hotset.gen_entry[5].u_entry.quantum_q[0] -> u_hotset.gen_entry[5].u_entry.in_round_q
          16.3      29  setup SS func  u_hotset.gen_entry[22].u_entry.quantum_q[0] -> u_hotset.gen_entry[22].u_entry.holds_q
          17.6      30  setup SS func  u_hotset.gen_entry[31].u_entry.quantum_q[0] -> u_hotset.gen_entry[31].u_entry.in_round_q
         617.2       5  setup SS shift u_context.generation -> u_apb.u_generation_sync.first_stage (path delay)
         637.0       4  setup SS shift u_handshake.response_rdata_held[29] -> u_handshake.response_rdata[29] (path delay)
         648.3       5  setup SS shift u_handshake.response_rdata_held[27] -> u_handshake.response_rdata[27] (path delay)
         648.5       4  setup SS shift u_handshake.response_rdata_held[30] -> u_handshake.response_rdata[30] (path delay)
         651.0       5  setup SS shift u_handshake.response_rdata_held[24] -> u_handshake.response_rdata[24] (path delay)
           8.5       1  hold FF func   u_hotset.gen_entry[13].u_entry.response_cost_q[7] -> u_hotset.gen_entry[14].u_entry.deficit_q[17]
           9.6       1  hold FF func   u_ingress.u_c2h_port.ready_q -> u_ingress.u_c2h_port.spare_valid
          10.7       1  hold FF func   u_hotset.lookup_second -> u_hotset.gen_entry[0].u_entry.conn_q[8]
          10.8       1  hold FF func   u_ingress.u_c2h_port.spare_data[48] -> u_ingress.u_c2h_port.main_data[123]
          11.1       1  hold FF func   u_walk.gen_port[1].u_payload_port.slot_data[1][111] -> u_walk.gen_port[1].u_payload_port.slot_data[0][67]

The five worst hold paths in ``shift`` are those of ``func``, at the same slacks. The kit
update's 10% more wire capacitance costs the hot set's deficit paths 5.4 ps of setup against
the frozen database (+20.6 ps) and moves the worst to entry 22; hold is unchanged.

Frozen database: ``signoff/mirepoix_txs.toml``
----------------------------------------------

**SIGNOFF PASS**, in 1 hour 11 minutes; its largest process held 21 GB. The verdict lines:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 34 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 59 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  grid         7 of 7 items passed, 94 s
    PASS  design       14 of 14 items passed, 117 s
    PASS  equiv        6 of 6 items passed, 1368 s
    PASS  lvs          7 of 7 items passed, 1543 s
    PASS  crossings    7 of 7 items passed, 2031 s
    PASS  coverage     3 of 3 items passed, 2317 s
    PASS  parasitics   3 of 3 items passed, 2593 s
    PASS  electrical   13 of 13 items passed, 2593 s
    PASS  slack        42 of 42 items passed, 2596 s
    PASS  corners      11 of 11 items passed, 2596 s
    PASS  rtl          6 of 6 items passed, 2664 s
    PASS  bench        16 of 16 items passed, 2877 s
    PASS  macros       15 of 15 items passed, 2877 s
    PASS  power        4 of 4 items passed, 3166 s
    PASS  gatesim      24 of 24 items passed, 3205 s
    PASS  drc          3 of 3 items passed, 3525 s
    PASS  ir           2 of 2 items passed, 3563 s
    PASS  routing      6 of 6 items passed, 3701 s
    PASS  mutants      2 of 2 items passed, 3809 s
    PASS  exceptions   3 of 3 items passed, 4240 s
    PASS  constrained  19 of 19 items passed, 4240 s
    PASS  clocks       16 of 16 items passed, 4240 s
    PASS  sdc          23 of 23 items passed, 4241 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mirepoix_txs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote the ``mirepoix_txs`` rows of ``runs/signoff.csv``. Every figure of its report
equals run 019's as that record gives it: setup +20.6 ps at SS in ``func`` (+181.3 TT,
+245.4 FF) and +628.2 ps in ``shift``; hold +8.5 ps at FF (+14.1 TT, +20.5 SS); register clock
slew 31.1 ps at TT, skew 20.3 ps, ``clk`` port skew 12.2 ps, ``clk`` arrival 267 / 205 / 172
ps; drop 1.673% (11.7 mV) on ``VDD`` at a repair buffer in the payload wall's gap (39.0,
88.8 um) and 1.442% (10.1 mV) on ``VSS`` at a clock buffer by the north edge (124.8,
176.0 um); 151.6 mW at TT, 108.4 mW of it in the SRAM macros; 0 judged DRC markers on 98 of
486 windows, 52,760 stock markers; 0 router violations; lines 98.6%, branches 97.6%; mutants
28 of 30 and 20 of 20; 86,324 synthesized and 111,130 placed cells. The five worst setup and
hold paths are run 019's, at the same slacks (Whole sign-off of both databases, one at a time,
section Worst paths).

Own checks
----------

Every own check passed on both databases (``make -k`` with the targets of ``make signoff``;
exit status 0 for each), each also rejecting its planted fault, with the figures of runs 018
and 019:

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

Views
-----

``make views`` and ``make views VIEWS_LAYOUT=build/eco`` took 144 and 147 s and passed: 11
views each, read back with no failure, and the planted faults rejected. The files have the
sizes of run 018's. The ``clk`` pin's clock tree paths for a sharp edge read 228 to 252,
175 to 198 and 146 to 169 ps at SS, TT and FF on the frozen database, and 234 to 260, 180 to
204 and 150 to 174 ps on the ECO database.

DRC windows
-----------

The sign-off DRC runs the deck on 98 of the die's 486 windows of 9.9 um, drawn by seed, and
``--seed`` draws others. Beside the frozen sign-off and the release runs, eleven more draws ran
on the frozen database, one after the other (``signoff run signoff/mirepoix_txs.toml --only drc
--seed N -j 6 --out build/signoff/drc_seedN``, N from 2 to 12, 9 to 12 minutes each). Each
passed, with 0 judged markers:

.. list-table::
   :header-rows: 1

   * - seed
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - stock markers, not judged
     - 51,538
     - 50,557
     - 49,137
     - 50,106
     - 50,545
     - 52,385
     - 52,979
     - 49,950
     - 51,781
     - 51,773
     - 52,333

The draws overlap. Placing each window file that the command wrote on the 27 x 18 grid, the
sign-off's own draw and these eleven together covered 342 windows. The other 110 of the 452
windows that are not wholly over an SRAM were never drawn, nor were the 34 that lie wholly over
SRAMs, which the GDS holds as black boxes. The placing is our own reading of the windows'
shapes, not a figure of the command. The ECO database, which differs by one buffer and 24
rerouted nets, had only its sign-off's own draw.

Not run
-------

The release runs (``make signoff SIGNOFF_RELEASE=1``) were not part of this run. Run 021 made
them on the next commit, which holds this run's figures.
