Run 027: the cold latency mend, laid out and signed off
=======================================================

Run 027 lays out the sources with row P-6 of Mirepoix-TXS design review mended, as a new run of
the flow (``make gds eco``, with the kit update as an ECO on it), and signs off both databases.
The RTL is that of commit 62ffeb6, and the sign-off ran at commit aea8eb4, which adds cases C
and D of the latency run. Both layouts were built once at 62ffeb6; the later commit changes only
the testbench, so ``make gds eco`` found every stage current.

Cause
-----

A window grant for a cold connection transferred one cycle before its completion reaches the
context in cycle 2, together with the append. The context queued it and issued it in cycle 3,
and the early read of the append's connection was turned off while an update was queued or
arriving. The claim in cycle 4 then refilled behind the update, in cycle 6, and the
CapsuleResp left 15 cycles after the completion. When the claim took the last free entry, the
eviction that keeps one entry free started in the claim's cycle and held the refill until its
write-back in cycle 11, and the CapsuleResp took 22 cycles. Trace of the second case, cycles
from the completion's transfer::

    3   window update issues
    4   claim of the last free entry; the eviction for a free entry starts
    4-11  evict_block holds refill_issue_ready
    12  refill read issues
    15  refill taken, the entry picked
    22  hdr_valid

Mend
----

Four changes to the context's issue stage, in three commits:

- 374cff2: a cold update that finds its queue empty issues in the cycle it arrives; an early
  read that a cold update kept from the issue slot goes one cycle after its append, unless a
  claim is made then; the eviction that keeps one entry free waits until the claim that took the
  last one is refilled.
- 9441108: a read of the connection whose words the last stage writes in the same cycle takes the
  written words (192 flops hold them for one cycle) instead of waiting a cycle for the bank. With
  374cff2 alone, two grants three and one cycle before still gave 15 cycles, because the second
  waited a cycle behind the first one's write and was queued.
- 62ffeb6: a grant and a release of one connection that arrive together with both queues empty
  issue as one read-modify-write. With 9441108, a release seven cycles before and a grant one
  cycle before arrived in one cycle and gave 14.

Latency run, cycles from the completion's transfer to ``hdr_valid`` (the simulator):

.. list-table::
   :header-rows: 1

   * - case
     - RTL of 5f7ecc1
     - 374cff2
     - 9441108
     - 62ffeb6
   * - A, one grant 1, 2, 4 cycles before
     - 15, 14, 14
     - 12, 11, 11
     - 12, 11, 11
     - 12, 11, 11
   * - B, the claim takes the last free entry
     - 22, 22, 22
     - 12, 11, 11
     - 12, 11, 11
     - 12, 11, 11
   * - C, two grants 3 and 1, 2 and 1, 4 and 3 before
     - not run
     - 15, 14, 12
     - 12, 12, 11
     - 12, 12, 11
   * - D, release 7, 8, 9 before with a grant 1 before; release 8 before alone
     - not run
     - not run
     - 14, 12, 12; 11
     - 12, 12, 12; 11

A probe in a scratch copy of the bench, with ``HOT_ENTRIES`` set to 160 in both the bench and the
design, ran 29 trials of the four kinds on the RTL of 62ffeb6 and gave the same figures as at 32
(14 at 12 cycles, 15 at 11). The other eleven runs pass in the simulator on each commit; the refill run's
cold service time fell from 86 to 70 cycles.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - run 025 (RTL of f4935bf)
     - run 027 (RTL of 62ffeb6)
   * - synthesized cells, registers
     - 86,879, 14,838
     - 87,762, 15,043
   * - logic cells routed, SLVT share
     - 112,457, 7.8%
     - 113,144, 7.0%
   * - utilization at the floorplan, placed, routed
     - 62.06%, 66.09%, 67.2%
     - 62.37%, 66.37%, 67.4%
   * - setup, hold in the flow (frozen)
     - +15.9 ps, +6.5 ps
     - +24.1 ps, +8.3 ps
   * - setup, hold in the flow (ECO, kit update's extraction)
     - +11.1 ps, +7.0 ps
     - +18.0 ps, +8.4 ps
   * - cells changed by the kit update's ECO
     - 0
     - 0 (``runs/eco_record.rst``)

The ECO again changed nothing and wrote a DEF byte for byte equal to the frozen one.

Sign-off
--------

``make signoff SIGNOFF_RECORD=1`` (sign-off 1.6d, six jobs), frozen then ECO configuration, 49
and 43 minutes, each followed by the own checks::

    PASS  bench        16 of 16 items passed, 1560 s
    PASS  slack        42 of 42 items passed, 1842 s
    PASS  mutants      2 of 2 items passed, 2939 s
    SIGNOFF PASS mirepoix_txs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    OPEN  frozen       0 of 1 items passed, 29 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  slack        42 of 42 items passed, 1609 s
    SIGNOFF OPEN mirepoix_txs_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

The open item is the ``signoff/pending`` row of the zero-change ECO, tried again here with the
same result.

.. list-table::
   :header-rows: 1

   * - figure
     - run 025 frozen
     - run 027 frozen
     - run 027 ECO
   * - setup at SS, ``func``
     - +19.3 ps
     - +31.5 ps (``gen_entry[23]``'s ``quantum_q[0]`` to its ``holds_q``)
     - +26.0 ps (the same path)
   * - setup at SS, ``shift``
     - +720.7 ps
     - +717.8 ps
     - +713.2 ps
   * - hold at FF
     - +6.0 ps
     - +7.8 ps (``gen_entry[12]``'s ``quantum_q[1]`` to its ``deficit_q[0]`` scan input)
     - +7.9 ps
   * - clock slew at TT
     - 32.3 ps
     - 39.1 ps
     - 41.3 ps
   * - static IR drop, VDD and VSS
     - 1.535%, 1.403%
     - 1.645%, 1.511%
     - 1.723%, 1.542%
   * - workload power at TT
     - 152.0 mW
     - 152.0 mW
     - 153.0 mW
   * - cells (buffers and ties aside)
     - 86,694
     - 87,566
     - the same
   * - routing, LVS
     - 0 violations, no open or short
     - 0 violations, 0 opens of 115,067 signal nets, 0 shorts
     - the same
   * - DRC on the 98 windows drawn
     - 0 judged markers
     - 0 judged markers (50,142 in the 16 rules that stock blocks break too)
     - the same
   * - coverage, lines and branches
     - 98.60%, 98.02%
     - 98.52% (1,801 of 1,828), 97.80% (754 of 771)
     - the same
   * - mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20, the same two survivors
     - the same
   * - bench figures
     - latency 11, ``waiting_service_cycles`` 176, cold service 86
     - latency 12, ``waiting_service_cycles`` 279, cold service 70
     - the same

Header rate (100%), ``drr_weight_ratio`` (10.11), the drr cases (0.0% and 0.8% off the model)
and ``apb_wait_pclk`` (8) are unchanged. The latency figure is now the largest of the grant
cases, 12, against 11 without a grant. The waiting connection's longest wait rose from 176 to
279 cycles and stays within the specification's bound (the bench's limit is 4,000). Every new
line of the context is covered, and one mutant of the new logic was drawn, the keep-free term
stuck at 0, which the latency run caught.

Own checks
----------

Frozen database: utilization 62.37% at the floorplan and 66.37% placed, floorplan rules hold;
Vt LVT 11.7%, SLVT 7.0% (7,951), RVT 81.3% of 113,144, banned cells 0; skew 52.4, 43.6 and
42.8 ps at SS, TT and FF; scan 15,025 flops on 17 chains (16 of 930 on ``clk``, 145 on
``pclk``), chains, flush and shift pass; four-state reset passes; idle power 6.8% (2.856 of
42.155 mW of standard-cell power); R2T refill invariant proved; reset crossings 0 of 578 runs
fail.

ECO database: ECO budget 0 of 113,144 logic cells changed (limit 11,314), and the planted faulty
DEF is rejected; utilization, Vt (the same mix) and banned cells (0) pass; skew 54.3, 47.2 and
46.2 ps at SS, TT and FF; scan chains, flush and shift pass on the ECO netlist; four-state reset
passes; idle power 6.7% (2.879 of 42.936 mW).

``make check-gate-mutant`` on the ECO database ties the hot set's root clock gate enable high,
and the idle power check then fails, as it must: 36.1%, with both windows measured.

``make check-apb-misses``: claims phase 8 ``pclk``, grant stream case 103 (102 in run 025),
still open.

Views
-----

``make views`` on both databases passed, with 11 views and no failure, and rejected the five
planted faults. The ``clk`` insertion delay for a sharp edge in the timing models is 218 to 240
ps at SS, 166 to 186 ps at TT and 138 to 160 ps at FF on the frozen database, and 222 to 245, 169
to 192 and 140 to 165 ps on the ECO database (run 025: 219 to 248, 169 to 193 and 140 to 168 on
its ECO database).

DRC windows
-----------

Four more draws on the frozen database, ``signoff run signoff/mirepoix_txs.toml --only drc
--seed N --out build/signoff/drc_seedN`` for N = 1 to 4 (two at a time on four jobs, about 14
minutes each), passed with 0 judged markers each. ``make drc-windows`` with the sign-off's draw
and these::

    build/signoff/full: 98 windows, 98 new, 98 in all
    build/signoff/drc_seed1: 98 windows, 63 new, 161 in all
    build/signoff/drc_seed2: 98 windows, 53 new, 214 in all
    build/signoff/drc_seed3: 98 windows, 32 new, 246 in all
    build/signoff/drc_seed4: 98 windows, 31 new, 277 in all
    grid 27 x 18 = 486 windows, 34 wholly over SRAMs
    drawn 277, of them over SRAMs 3; never drawn 178 outside the SRAMs

Not run
-------

- The release bars (``--release``) on this layout.
- The Murphi models, which keep the release 1.1 issue stage (Protocol models, section Operation
  choice model); they were not changed or run.
