Whole sign-off of the release 1.1 database
==========================================

Run 022 is the sign-off of the 1.1 configuration (``signoff/mirepoix_txs_eco_apb.toml``) at
commit df15976, from a clean checkout into an empty build folder, with ``make signoff
SIGNOFF_FROZEN=0 SIGNOFF_ECO=0 SIGNOFF_RECORD=1`` from 16:58 UTC. Make rebuilt the frozen and the
kit-update ECO databases of release 1.0, applied the three patches of ``eco/`` to a copy of the
RTL and testbench, synthesized the copy into its own folder (86,862 cells against 86,324 for
1.0), ran the APB turn ECO on a copy of the 1.0 ECO database, and then ran the whole sign-off
with ``--record`` and the configuration's own checks, one after the other. It took 75 minutes
43 seconds in all, and nothing else heavy ran beside the sign-off. The 1.0 rows of
``runs/signoff.csv`` were not touched; the run added the 27 ``mirepoix_txs_eco_apb`` rows.

The ECO
-------

The ECO stage (``flow/eco_apb.tcl``) added seven cells beside their pins and routed the
wires of 17 nets again, keeping every other cell and route: the turn register
``eco_apb_evict_turn_reg`` on a clock leaf of ``u_context`` and in its scan chain, its set and
next-state gates, an inverter of ``request_pending``, and three AO21 gates that gate the
victim valid flags of the eviction choice with ``evict_turn | ~request_pending``
(``runs/eco_apb_record.rst``, written by ``make apb-record APB_RUN=022``). The own readings of
the layout tool, with the kit update's extraction:

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - 1.0 ECO database
     - 1.1 database
   * - ``func``
     - setup at SS
     - +7.2 ps
     - +7.2 ps
   * - ``func``
     - hold at FF
     - +8.9 ps
     - +8.9 ps
   * - ``shift``
     - setup at SS
     - +612.8 ps
     - +612.8 ps
   * - ``shift``
     - hold at FF
     - +8.9 ps
     - +8.9 ps

The ECO's own paths have at least 137 ps of setup and 60 ps of hold slack. No slew or
capacitance limit is broken before or after.

Sign-off
--------

**SIGNOFF PASS**. The verdict lines:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  placement    4 of 4 items passed, 77 s
    PASS  size         2 of 2 items passed, 92 s
    PASS  structure    7 of 7 items passed, 112 s
    PASS  design       14 of 14 items passed, 216 s
    PASS  grid         7 of 7 items passed, 393 s
    PASS  equiv        6 of 6 items passed, 399 s
    PASS  frozen       7 of 7 items passed, 436 s
    PASS  lvs          7 of 7 items passed, 786 s
    PASS  bench        16 of 16 items passed, 1548 s
    PASS  rtl          6 of 6 items passed, 1706 s
    PASS  coverage     3 of 3 items passed, 2052 s
    PASS  drc          3 of 3 items passed, 2125 s
    PASS  gatesim      24 of 24 items passed, 2218 s
    PASS  power        4 of 4 items passed, 2279 s
    PASS  mutants      2 of 2 items passed, 2499 s
    PASS  ir           2 of 2 items passed, 2512 s
    PASS  routing      6 of 6 items passed, 2595 s
    PASS  clocks       16 of 16 items passed, 2788 s
    PASS  sdc          23 of 23 items passed, 2789 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       27 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mirepoix_txs_eco_apb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(``parasitics``, ``electrical``, ``slack``, ``corners``, ``crossings``, ``macros``,
``exceptions`` and ``constrained`` passed too; ``antenna``, ``rebuilt``, ``levels`` and
``faults`` had nothing to judge.)

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup +15.2 ps at SS in ``func`` and +617.2 ps in ``shift``, hold +8.5 ps at FF in both
       modes, on the same worst paths as the 1.0 ECO database (hot-set entry 22's deficit path
       for setup, entry 13 to 14 for hold); 77,288 timed endpoints
   * - frozen
     - against the 1.0 ECO database: 0 changes to ports, pins, pin order, outline, placement
       and clock tree beyond the ``eco_apb_*`` cells; the clock tree gained the one listed
       register
   * - clocks
     - register clock slew 31.8 ps at TT, no pin over; ``clk`` port skew 14.4 ps at SS (limit
       47.6)
   * - ir
     - 1.755% on ``VDD`` and 1.475% on ``VSS``, as on the 1.0 ECO database
   * - power
     - 152.5 mW over the workload's load window at TT
   * - drc, routing
     - 0 judged markers on 98 of 486 windows (52,775 stock markers not judged); 0 router
       violations, no open or short of 113,061 signal nets
   * - bench, goals
     - all twelve runs pass; ``apb_wait_pclk`` 8 against the goal of 32, header rate 100%,
       completion latency 11 cycles, die 47,633 um2
   * - coverage, mutants
     - lines 98.56% (1,711 of 1,736), branches 97.80% (711 of 727); mutants 28 of 30 (93%),
       20 of 20 in control logic, with the same two survivors as 1.0

The refill run's ``refilled_wait_cycles`` reads 278 against 354 on 1.0, since the waiting
phase's APB reads no longer wait behind evictions and the traffic shifts.

Own checks
----------

Every own check of the configuration passed after the sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ECO budget (1%)
     - 7 of 111,131 logic cells added, none removed, resized or moved; limit 1,111
   * - banned cells, Vt, utilization
     - 0 banned; SLVT 5.0%; 66.9%
   * - skew
     - 57.2 / 49.8 / 45.4 ps at SS / TT / FF (limit 60)
   * - scan
     - 14,728 scan flops, all on the 17 chains, every chain flushes
   * - reset
     - no unknown control output on the RTL, the synthesized and the routed netlist
   * - idle power
     - 6.7% (2.855 of 42.393 mW)
   * - equivalence
     - the routed netlist equals the patched RTL
   * - APB wait bound
     - the 1.0 RTL fails at 101 wait states, the 1.1 sources pass at 8
   * - R2T invariant
     - proved by induction; the bad-input task fails as required

The clock gate's mutant (``make check-gate-mutant``) and the model of the operation choice
(``make model``) ran outside this run, on the same database and sources (Mirepoix-TXS
verification, section Release 1.1, and Protocol models).

Not run
-------

The release bars (``--release``) were not part of this run, nor further DRC draws. The
model found cases that the 1.1 change leaves past the bound, and the review of the change
found two more (Mirepoix-TXS specification, section APB wait bound); no run here reaches them.
