Run 025: whole sign-off of run 024's layout
===========================================

Run 025 signs off the layout of run 024 (the mended RTL of commit f4935bf) with the testbench of
commit 020b7e9, whose drr run adds the in-round pairs phase. The machine was new, so ``make gds
eco`` rebuilt both databases into an empty build folder first (8 minutes on eight threads): the
same netlist, the same slacks in the flow (+15.9 ps setup, +6.5 ps hold), and an ECO database
whose DEF is again byte for byte the frozen one.

The sign-off command (version 1.6d) then ran the frozen configuration, ``make signoff-frozen
SIGNOFF_RECORD=1`` at commit 020b7e9, and after it the ECO configuration, ``make signoff-eco
SIGNOFF_RECORD=1`` at commit a1ecaa4, which differs from 020b7e9 only in a Makefile folder of the
clock gate mutant and the text of the row in ``signoff/pending``. Each took 37 to 40 minutes on
six jobs, and each was followed by the project's own checks on its database.

Verdicts
--------

Frozen configuration (``signoff/mirepoix_txs.toml``)::

    PASS  slack        42 of 42 items passed, 1010 s
    PASS  bench        16 of 16 items passed, 1156 s
    PASS  coverage     3 of 3 items passed, 1204 s
    PASS  power        4 of 4 items passed, 1591 s
    PASS  gatesim      24 of 24 items passed, 1675 s
    PASS  routing      6 of 6 items passed, 2175 s
    PASS  ir           2 of 2 items passed, 2189 s
    PASS  drc          3 of 3 items passed, 2217 s
    PASS  mutants      2 of 2 items passed, 2316 s
    SIGNOFF PASS mirepoix_txs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ECO configuration (``signoff/mirepoix_txs_eco.toml``)::

    OPEN  frozen       0 of 1 items passed, 66 s
    PASS  slack        42 of 42 items passed, 1000 s
    PASS  bench        16 of 16 items passed, 1433 s
    PASS  power        4 of 4 items passed, 1732 s
    PASS  routing      6 of 6 items passed, 2098 s
    PASS  gatesim      24 of 24 items passed, 2290 s
    PASS  ir           2 of 2 items passed, 2406 s
    PASS  drc          3 of 3 items passed, 2460 s
    PASS  mutants      2 of 2 items passed, 2569 s
    SIGNOFF OPEN mirepoix_txs_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

The open item is the row of ``signoff/pending``: the command ends the ``frozen`` check with
"error run: frozen.start is the final layout itself", since the kit update's ECO changed no cell
and its DEF is the frozen one byte for byte. A run of ``--only frozen`` before the whole run
ended the same way.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen database
     - ECO database
   * - setup at SS, ``func``
     - +19.3 ps (``u_hotset.gen_entry[30].u_entry.quantum_q[0]`` to its ``in_round_q``)
     - +14.8 ps (the same path)
   * - hold at FF
     - +6.0 ps (``scan_in[16]`` to ``u_apb.apb_rdata[29]``'s scan input)
     - +6.4 ps (the same path)
   * - static IR drop
     - 1.535% (10.7 mV) on VDD, 1.403% (9.8 mV) on VSS
     - 1.612% (11.3 mV) on VDD, 1.427% (10.0 mV) on VSS
   * - workload power at TT
     - 152.0 mW
     - 152.9 mW
   * - cells (sign-off ``size``, buffers and ties aside), cell area
     - 86,694, 14,803 um2
     - the same
   * - routing, LVS
     - 0 violations, 0 opens of 114,380 signal nets, 0 shorts
     - the same
   * - DRC
     - 0 judged markers on the 98 windows drawn (52,514 markers in the 15 rules that stock
       blocks break too, not judged)
     - the same
   * - coverage
     - lines 98.60% (1,758 of 1,783), branches 98.02% (741 of 756)
     - the same
   * - mutants
     - 28 of 30, 20 of 20 in control logic
     - the same, the same survivors
   * - bench figures
     - header rate 100%, cold latency 11 cycles, ``drr_weight_ratio`` 10.11, drr cases 0.0%
       and 0.8% off the model, ``waiting_service_cycles`` 176, ``apb_wait_pclk`` 8
     - the same

The mutant that survived in run 024, ``deficit_charged_positive`` stuck at 0 in the in-round
term of entry 18, is drawn again (number 104) and now caught by the drr run. The two survivors
are those of release 1.1: the hot set's root clock gate enable stuck at 1, which ``make
check-gate-mutant`` catches on the ECO database (idle over load 36.3% against the limit of 15%,
with both windows measured), and the R2T list's append term of ``work_next`` in entry 9, proved
unreachable by ``make check-r2t-invariant``.

Own checks
----------

Frozen database (``build/signoff/own_checks.log``):

- utilization 62.06% at the floorplan and 66.09% at placement (cells and macros), floorplan
  rules hold at both;
- Vt: LVT 10.5%, SLVT 7.8% (8,777), RVT 81.7% of 112,457; banned cells 0;
- skew (5% derate): 51.1, 49.4 and 48.8 ps at SS, TT and FF, against 60;
- scan: 14,820 flops on 17 chains (16 of 917 or 918 on ``clk``, 145 on ``pclk``), chains,
  flush and shift pass;
- four-state reset: no unknown control output on the RTL, the synthesized and the routed
  netlist;
- idle power: 6.8% (2.856 of 42.108 mW of standard-cell power);
- R2T refill invariant: proved by induction, the cover reached, the faulty variant fails;
- reset crossings: 0 of 578 runs fail.

ECO database (``build/signoff/eco_own_checks.log``):

- ECO budget: 0 of 112,457 logic cells changed (limit 11,245), and the planted faulty DEF is
  rejected;
- utilization, Vt (the same mix) and banned cells (0) pass;
- skew (5% derate): 56.9, 53.2 and 53.0 ps at SS, TT and FF;
- scan chains, flush and shift pass on the ECO netlist; four-state reset passes;
- idle power: 6.7% (2.880 of 42.904 mW of standard-cell power).

``make check-gate-mutant`` on the ECO database ties the hot set's root clock gate enable high
and the idle power check then fails, as it must: 36.3% (15.566 of 42.904 mW), with both windows
measured.

Views
-----

``make views`` on both databases (about 5 minutes each) passed, with 11 views and no failure,
and rejected the five planted faults. The ECO database's views: ``mirepoix_txs.gds`` 199,394,364
bytes, ``mirepoix_txs.v`` 38,791,514, ``mirepoix_txs.lef`` 124,725, each SPEF 192,539,661, the
models 1,955,716, 1,962,576 and 1,971,213 bytes at SS, TT and FF. Their ``clk`` insertion delay
for a sharp edge is 219 to 248 ps at SS, 169 to 193 ps at TT and 140 to 168 ps at FF (the frozen
database's: 216 to 240, 165 to 187 and 138 to 163 ps).

DRC windows
-----------

Each sign-off run draws 98 of the die's 486 windows of 9.9 um, the same ones in both
configurations. Eight more draws on the frozen database, ``signoff run
signoff/mirepoix_txs.toml --only drc --seed N --out build/signoff/drc_seedN`` for N = 1 to 8
(14 to 18 minutes each on four or six jobs), passed with 0 judged markers each. ``make
drc-windows`` with all of them (excerpt)::

    build/signoff/full: 98 windows, 98 new, 98 in all
    build/signoff/drc_seed1: 98 windows, 60 new, 158 in all
    build/signoff/drc_seed4: 98 windows, 30 new, 278 in all
    build/signoff/drc_seed8: 98 windows, 5 new, 329 in all
    grid 27 x 18 = 486 windows, 34 wholly over SRAMs
    drawn 329, of them over SRAMs 4; never drawn 127 outside the SRAMs

Map, north at the top (``#`` drawn, ``S`` wholly over an SRAM, ``.`` never drawn)::

    #.#.####.##.##..####..#..##
    ....#.#..##S##.#####S.#...#
    .#..S##..##S##..####S.#..#.
    ....S##.###S##..####S.##.##
    .#..S######S###.######.....
    .#..#######S##########.#..#
    .#..######.S############.#.
    ####S.####.####.#######...#
    #.#.######################.
    .#..########.###########.##
    ####S######S###########..##
    #.#.S.#####S.##########..#.
    ##..S######S.##############
    .#..S######S########.##..##
    ..#.S##..##S.#..####S##..##
    .#..S##.###S##..####S######
    .#..S###.##S##..####S######
    .#...###.#.###..####.###.##

The last draws added few windows, so further seeds are not a way to cover the rest.

Not run
-------

- The release bars (``--release``) on the ECO configuration, which cannot pass them while its
  ``frozen`` row is open. The frozen configuration passed them in run 026.
- DRC on the 157 windows that no draw reached.
