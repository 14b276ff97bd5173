Run 024: the mended RTL in a new layout
=======================================

Run 024 lays out the sources with release 1.1's change folded in and the five mends of rows P-1
to P-5 (Mirepoix-TXS design review, section Mends after release 1.1), as one new run rather than
a further ECO. The RTL is that of commit f4935bf, unchanged since; the layout was built with
``make gds eco`` (8 minutes 51 seconds on eight threads) at commit 0431cf6, and the function
checks ran on the testbench of commit bf502ce. Two trial layouts before it (the mends without
and with the new pick) closed at +12.7 and +16.6 ps.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen database
     - kit-update ECO database
   * - synthesized cells, registers
     - 86,879, 14,838
     - the same
   * - logic cells placed and routed, utilization
     - 112,457, 67.2%
     - the same
   * - SLVT share, banned cells
     - 7.8%, 0
     - the same
   * - setup at SS, hold at FF (flow)
     - +15.9 ps, +6.5 ps
     - +11.1 ps, +7.0 ps with the kit update's extraction
   * - setup, hold (sign-off ``slack``)
     - not run
     - +14.8 ps, +6.4 ps, and ``electrical`` passing
   * - cells changed by the ECO
     -
     - 0 of 112,457 (``runs/eco_record.rst``)

The kit update needed no change on this layout: no banned cell, no slew or capacitance miss and
positive slack with the updated extraction, so the ECO stage wrote a DEF byte for byte equal to
the frozen one. The sign-off command then ends its ``frozen`` check of the ECO configuration
with "error run: frozen.start is the final layout itself", which ``signoff/pending`` lists with
a ``tool:`` reason; ``make check-eco-budget`` (0 cells changed) and a compare of the two DEFs
stand in.

Lines from the sign-off command, ``--only slack,electrical`` on the ECO configuration::

    PASS  electrical   13 of 13 items passed, 1131 s
    PASS  slack        42 of 42 items passed, 1134 s
    figures: period_ns=0.952 setup_slack_ns=0.014782 hold_slack_ns=0.006439

Function checks
---------------

``signoff run signoff/mirepoix_txs.toml --only lock,design,bench,coverage,mutants`` (the CI
part, 8.6 minutes on twelve cores)::

    PASS  bench        16 of 16 items passed, 222 s
    PASS  coverage     3 of 3 items passed, 240 s
    PASS  mutants      2 of 2 items passed, 511 s

Lines 98.60% and branches 98.02%; mutants 28 of 30 and 19 of 20 in control logic. The bench's
figures: header rate 100%, cold latency 11 cycles, ``drr_weight_ratio`` 10.11, drr cases 0.0%
and 0.8% off the reference model, ``waiting_service_cycles`` 176 and ``apb_wait_pclk`` 8.
The survivors are the hot set's root clock gate enable stuck at 1 (caught by ``make
check-gate-mutant`` on release 1.1, not run on this layout), the R2T list's append term of
``work_next`` (proved unreachable, ``make check-r2t-invariant`` passing on these sources), and,
new on this RTL, ``deficit_charged_positive`` stuck at 0 in the in-round term of one entry's next
eligibility, which no run catches yet.

Own checks run: utilization, Vt, banned cells, floorplan and pin order (all passing on the
frozen database), the route slack check, the ECO budget, ``check-reset-cross`` (0 of 578 runs
failing), ``check-r2t-invariant`` and ``check-apb-misses`` (grant stream 102 wait states, claim
chain 8, as before).

Not run
-------

- The whole sign-off of either configuration on this layout. The session's time ran out before
  a whole run on six cores (about two hours) could end, after one attempt at commit 5943b11 was
  stopped when the testbench was found to change under it.
- The own checks of skew, scan shift, four-state reset and idle power, the clock gate mutant,
  the block views and the DRC window draws on this layout.
