Routed block and the first whole sign-off
=========================================

The flow ran from a clean build folder at commit 6dd0997, from synthesis to the GDS, in 5
minutes on 8 threads. The layout steps now time the design as sign-off does (Liberty tables on
extracted wires, no crosstalk), and the routed repair touches only what misses. The whole
sign-off then ran once on that build.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold buffers added
     - other
   * - placement (ideal clocks)
     - +34.5
     - 0
     - 
     - 
     - 
   * - clock tree (estimated wires)
     - +4.0
     - 0
     - +5.2
     - 2,667
     - 
   * - global route, repaired
     - +3.8
     - 0
     - +5.3
     - 1,863
     - no overflow
   * - detailed route and fill
     - +66.2 (extracted)
     - 0
     - -20.1 (FF, extracted)
     - 
     - 0 router violations
   * - routed repair
     - +66.2
     - 0
     - -20.1 (FF)
     - 0
     - 0 router violations

Against run 005, the change of timing factors removed about 8,000 hold buffers, and the whole
flow took 5 minutes instead of 17. The routed repair added nothing: its hold repair reported
``RSZ-0033 No hold violations found``. Inside the incremental session, the first repair call
times the block on estimated wires, on which hold is met. Read back through a SPEF file of the
same extraction, the worst hold slack at FF is +5.2 ps rather than -20.1 ps, so the two ways of
handing extracted wires to the timer disagree on hold by 25 ps at the scan link below:

.. code-block:: text

   min_delay/hold group clk
   u_handshake.cfg_conn[7]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)  140.49  120.35  -20.14 (VIOLATED)

Checks of the project
---------------------

.. list-table::
   :header-rows: 1

   * - check (``make``)
     - figure on ``final.def``
     - limit
     - result
   * - ``check-skew``
     - 77.3 ps SS, 57.7 ps TT, 47.1 ps FF
     - 60 ps
     - fail at SS
   * - ``check-vt``
     - SLVT 12,533 of 98,200 logic cells, 12.8%
     - 25%
     - pass
   * - ``check-banned``
     - 0
     - 0
     - pass
   * - ``check-utilization``
     - 65.7% (cells, taps and macros over the core)
     - 75%
     - pass

Each check also rejected its fault case in ``tests/cases/`` with exactly the expected findings.
The skew check read the routed DEF with OpenROAD's extraction, one corner a session, handing
the extraction to the timer directly (since b9da4d5 it goes through a SPEF file). The tree
is 133 to 210 ps deep at SS on routed wires (late arrivals, derates included), and the 60 ps
that the 5% derate leaves for the tree's own spread is exceeded at SS:

.. code-block:: text

   SS           14007     133.1     210.4    77.3
       earliest u_walk.bld_conn[2]$_SDFF_PP0_/CLK
       latest   u_builder.arrival[0]$_DFFE_PP_/CLK
   FAIL skew at SS is 77.3 ps, over 60 ps

Sign-off
--------

``make signoff`` ran the whole sign-off once on this build, in 36 minutes, and ended
``SIGNOFF FAIL``. Timing, clocks, routing, LVS, equivalence, the grid and placement passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 901 s
   PASS  clocks       16 of 16 items passed, 2136 s
   PASS  routing      6 of 6 items passed, 1058 s
   PASS  lvs          7 of 7 items passed, 446 s
   PASS  equiv        6 of 6 items passed, 128 s
   figures: synth_cells=80407 die_area_um2=46105 core_area_um2=44232 cell_area_um2=13858
            wire_length_um=1.1008e+06 period_ns=0.952 setup_slack_ns=0.015996 hold_slack_ns=0.005114

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF (ps)
     - +16.0 / +160.8 / +235.2
   * - hold slack, SS / TT / FF (ps)
     - +21.4 / +12.2 / +5.1
   * - mean clock arrival at the registers, SS / TT / FF (ps)
     - 258.1 / 198.1 / 166.8
   * - clock skew, sign-off's reading (ps)
     - 43.4
   * - clock slew at the registers, TT (ps)
     - 53.3
   * - port skew (ps)
     - 27.8
   * - placed cells, cell area
     - 101,437, 13,858 um2
   * - utilisation
     - 66.8%
   * - router violations, DRC markers judged
     - 0, 158

What failed, with its figure:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 833 s
           fail rule/M6.W.2: 158 of 'Max. vertical width of M6 : 640nm' at (61.86, 91.31) in mirepoix_txs,
           (67.26, 91.31) in mirepoix_txs, (62.05, 96.71) in mirepoix_txs and 155 more; stock blocks have none
   FAIL  electrical   12 of 13 items passed, 898 s
           fail port_buffers: 58 ports meet logic with no buffer or pad between: apb_addr[10], apb_addr[11], ...
   FAIL  structure    4 of 6 items passed, 58 s
           fail constant_output: 30 constant outputs not listed under [[allow]] what = "constant_output": hdr_data[18], ...
           fail unread_input: 33 unread inputs not listed under [[allow]] what = "unread_input": apb_addr[0], ...
   FAIL  crossings    1 of 2 items passed, 133 s
           fail unlisted/func: 79 crossings with no [[crossing]] entry: presetn (asynchronous) to
           u_apb_reset_clk_sync.second_stage (clk), ...
   ERROR bench, gatesim, coverage, mutants, power, ir, goals
           error run: the design's bench: there is no file tb/txs_tb_pkg.sv
   ERROR record
           error run: runs/signoff.csv has no row for mirepoix_txs: run once with --record, and commit it

The DRC markers sit where the M5 straps cross the 1.6 um M8 straps (x on the M5 pitch of
5.4 um, y on the M8 straps). The M5 to M8 via stacks took M6 pads as tall as the M8 strap, and
M6 may be at most 640 nm across. The port buffers are missing because the placement stage put
none on the ports. Both are layout faults and are mended in run 007. The testbench files are
not in the commit, so every check that runs the bench could not run. The constant outputs,
unread inputs and crossing entries belong to the design and its sign-off configuration, not to
the layout. The sign-off's hold slack at FF (+5.1 ps) confirms the SPEF reading above, not the
direct one.
