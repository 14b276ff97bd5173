Mirepoix-TXS design review
==========================

The plan was reviewed twice, each time by reviewers who had only the
requirements and the plan, and the second review changed the scheduling and
ownership rules. Each row below is a fault shown with a concrete case, with the fix that
the Mirepoix-TXS specification now carries, or the reason there is none, and
what covers it. Rows DR-1 to DR-11 come from the first review and R2-1 to R2-5
from the second. Rows S-1 to S-8 were found while the specification and the
reference model were written, rows M-1 to M-5 by the Murphi models, and HS-1 by
the first synthesis.

"test=NAME" is a testbench run, "model test" a test of the reference model's
self-test, and the Murphi models are ``model/ownership.m`` and
``model/pipeline.m``. This is what has run:

- the reference model's self-test, 26 tests, all passing,
- all twelve testbench runs, passing at commit 0436bc1, with
  ``header_rate_pct`` 100, ``cpl_latency_cycles`` 11 and ``drr_weight_ratio``
  10.15 (Mirepoix-TXS verification),
- the refill run with its waiting phase for row S-3, which failed on the
  frozen RTL and passes since the waiting FIFO's fix, with the other eleven
  runs unchanged (Mirepoix-TXS verification, section Results),
- both Murphi models, with no error, liveness proved and all eleven planted
  faults caught (Protocol models, section Results),
- the flow to a routed block with 0 router violations, and whole sign-off runs
  in both modes at every corner (runs 006, 010, 011 and 013), SIGNOFF PASS
  on both the frozen and the ECO database of release 1.0 in run 020, and on the
  current sources (run 027's layout) in run 027: SIGNOFF PASS on the frozen
  database and every check but the ``frozen`` one, which the command cannot
  judge for an ECO that changed nothing, on the ECO database (README, Status),
- the mutants, 28 of 30 caught (93%, at least 85% needed) and 20 of 20 in
  control logic, with coverage of 98.3% of lines and 97.4% of branches, from the
  sign-off command's ``bench``, ``mutants`` and ``coverage`` checks on the RTL of
  commit 4819939 (Mirepoix-TXS verification, section Results).

The kit update's ECO ran on the frozen database, and in run 020 both databases ended in
SIGNOFF PASS with every own check passing. On the current sources the ECO changed no cell; in
run 027 the frozen database ended in SIGNOFF PASS and the ECO database in SIGNOFF OPEN on the
``frozen`` row alone, with every own check passing on both. A row is "closed" when a run that covers it has passed, and "open"
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - DR-1
     - A completion arrives in the first cycle after sleep. Its valid register
       runs free but its data register was gated, so the block sends the last
       completion before sleep twice and loses the new one. Grants and releases
       fail alike.
     - serious
     - every port register, valid and data, on the free-running clock (about
       1,000 flops, counted in the idle budget)
     - test=wake, test=latency, both passing
     - closed
   * - DR-2
     - Quantum 4,096, an 8,192-byte C2HData. After the pick the deficit is -24,
       and with the quantum added only at a pick the connection never becomes
       eligible again. If every busy connection does this the port stops. A
       quantum of 0 does it at once.
     - serious
     - every round advance adds the quantum to each entry with work and a
       deficit at or below 0. Writes of 0 to a quantum are refused.
     - test=drr, test=apb, both passing, model test
       ``test_dr_2_pdus_larger_than_one_and_two_quanta``
     - closed
   * - DR-3
     - A grant for cold connection 5 arrives in the cycle of its completion. It
       misses the entry, which is valid only from cycle 4, and goes to the bank
       after the refill read it. The eviction later writes the old credit back,
       and the grant is lost for good. An update during eviction is lost alike.
     - serious
     - an entry is claimed at once in a filling state that W1 to W3 match.
       Grants and releases matched while it fills are applied after the refill,
       and updates to an evicting entry reach its write-back.
     - Murphi ownership model (rules O1 to O3, faults 2 to 5), test=refill
       passing
     - closed
   * - DR-4
     - A response list holds one entry E. E is popped in cycle 5 while F is
       appended. The walk finds the list empty, W0 clears the head while the
       tail is F, so F is never sent and its buffer leaks. A walk that reads
       the link ahead of its queued write resends an old entry.
     - serious
     - popping flag per list, the append writes the new head itself and W0's
       head write is dropped. Reads take queued writes.
     - Murphi pipeline model (rules P1 and P2, faults 1 to 3), test=order
       passing, model test ``test_dr_4_pop_and_append_on_a_list_of_one``
     - closed
   * - DR-5
     - With 16 hot connections at one header a cycle, about one append a cycle
       needs the tail, which lived in the entry behind the one read port that
       the pick uses every cycle. The rate is at most half.
     - serious
     - the head and tail of each list kept in the entry's own list module and
       read by the append stage, not through the read port
     - test=workload passing, ``header_rate_pct`` 100
     - closed
   * - DR-6
     - Two 4 KiB C2HData and a CapsuleResp per read need a write and a read of
       the one C2H macro for each C2HData, so the rate is at most three
       quarters. CapsuleResp-only streams saturate the completion macros alike.
     - serious
     - one pool of 1,024 entries over the four payload macros with per-kind
       counts, writes into a bank no read uses that cycle
     - test=streams passing, both stream rates 100
     - closed
   * - DR-7
     - Connection 9 has three R2Ts outstanding when ``rst_n`` pulses alone. The
       sweep sets its count to 0 and the three releases then arrive, so the
       count wraps, or cancels R2Ts sent after the reset.
     - serious
     - tag with a generation bit flipped at each core reset, release checked
       against the outstanding bit and the stored connection, count never below
       0
     - test=resets, test=r2t, both passing, model test
       ``test_dr_7_stale_releases_after_core_reset``
     - closed
   * - DR-8
     - The plan's fixed core of 270 x 180 um needed 0.18 um2 a cell. At a
       realistic size the core is about 264 x 176 um, two 84-um macros leave 8
       um, and the fixed bands overran the width, with the hot set at about 68%
       local density.
     - serious
     - outline and band widths from the synthesis at one density, walls crossed
       on M5 to M7, fit checked before placement. At 32 entries the gap is
       about 5.9 um and carries wires only.
     - floorplan check passing at commit bdb935e, 0 router violations in runs
       006 and 007
     - closed
   * - DR-9
     - With 10,000 to 13,000 XOR-type functions, half on the four banned cells,
       the kit update would need 5,000 to 6,500 replacements, each moving
       neighbours, beyond the 8,000 changed or moved before any capacitance
       repair.
     - serious
     - ``FAx1`` barred in synthesis beside the usual don't-use list, so the
       frozen netlist holds none of the banned cells. This replaces the count
       limit of S-2.
     - synthesis report at commit bdb935e (0 of the four cells). Run 020 at
       commit c81921a: 0 banned on both databases, 1 of 111,130 logic cells
       changed (one buffer added), and SIGNOFF PASS on both the frozen and
       the ECO database with every own check passing.
     - closed
   * - DR-10
     - An entry's fields (at least 160 flops) and logic (at least 300 cells)
       give at least 460 cells, about 96,000 at 128 entries, not 80,000, and
       chain lengths and outline were derived from the lower figure.
     - moderate
     - ``HOT_ENTRIES``, outline and chain lengths follow the first synthesis
     - superseded by HS-1
     - closed
   * - DR-11
     - A list can be picked only every five cycles, so four busy connections
       give at most four headers in five cycles.
     - moderate
     - the claim is five or more connections, and the workload keeps 16 busy
     - test=workload passing
     - closed
   * - R2-1
     - ``HOT_ENTRIES`` 128, connections 0 to 127 each with two or more
       completions, refilled before they drain. Connection 128 never gets an
       entry, because only empty or blocked entries were evicted.
     - serious
     - an entry out of the round is evicted while others wait, and waiting
       connections are refilled from a FIFO in order
     - test=refill passing (``cold_service_cycles`` 86 in the CI run of commit
       bdb935e), Murphi ownership model, model test
       ``test_r2_1_connection_outside_hot_set_gets_an_entry``. The fix covered
       only a cold append not yet evicted; row P-1 is the rest of the case.
     - closed with P-1
   * - R2-2
     - 256 KiB of credit and a 512 KiB C2HData with nothing in flight, so no
       grant comes. With credit of at least the cost required, the connection
       is blocked for good.
     - serious
     - a header may go with credit above 0, and the charge may take credit
       below 0
     - test=streams, test=drr, both passing, model test
       ``test_r2_2_c2h_larger_than_window``
     - closed
   * - R2-3
     - The write command's index was freed at the pick. A new write command of
       the same connection takes it while the first R2T is outstanding, and two
       R2Ts carry the same tag.
     - serious
     - the index is freed only by its accepted release or a core reset, with an
       outstanding bit per index and the release checked against the stored
       connection
     - test=r2t passing, model test ``test_r2_3_transfer_tags_stay_unique``
     - closed
   * - R2-4
     - Quantum 40,960 for A and 4,096 for B, both with 4,096-byte C2HData. The
       round ended whenever A only fetched its next head, so B's quantum was
       refilled every few cycles and A and B alternated one for one.
     - serious
     - a member with positive deficit keeps the round open while it fetches,
       and the fallback fills the gaps. In the model, with ten connections and
       A at twice the others' quantum, A takes 9 of the first 60 picks instead
       of 6.
     - test=drr passing, ``drr_weight_ratio`` 10.15 against the model's 10.1,
       model test ``test_r2_4_round_stays_open_while_a_member_fetches``
     - closed
   * - R2-5
     - A 1 MiB C2HData leaves a deficit of -1,048,600, so a later completion
       waits 17 advances, beyond 12 cycles. Sixteen connections with 8,192-byte
       PDUs and a quantum of 4,096 reach only 80% of the rate.
     - serious
     - the fallback grants an entry ready except for deficit in any cycle where
       no entry of the round can go, charging its deficit. The model gives 11
       cycles and 100% with it, 43 cycles and 80.0% without.
     - test=latency, test=workload, test=drr, all passing, model tests
       ``test_r2_5_*``
     - closed
   * - S-1
     - Connection C claims an entry through an append while still queued in the
       waiting FIFO, with nothing queued behind it. Y is evicted and joins
       behind C, which writes C's next field in the bank. Then C is evicted and
       its entry writes back its stale copy, with no next. Y drops out of the
       FIFO, and its queued work waits until a new append for Y arrives.
     - serious
     - a connection is in the FIFO at most once and is skipped at the head if
       hot. The waiting fields are never written back from a hot entry's copy.
     - Murphi ownership model (rule O6, fault 6). test=refill reaches the case
       only by chance.
     - closed
   * - S-2
     - The frozen netlist's only banned cell is FAx1, because the don't-use
       list already holds the other three. Each FAx1 becomes three or four
       cells and moves about two neighbours, about five of the budget, so the
       planned 2,000 would use about 10,000 of the 8,000 before any capacitance
       repair.
     - serious
     - ``FAx1`` barred in synthesis, so no replacement is needed and the whole
       budget is left for the capacitance repair
     - synthesis report at commit bdb935e, 0 ``FAx1``
     - closed
   * - S-3
     - Refilled connections arrive with a deficit at or below 0, so they are
       victims of the third kind from their first valid cycle. With five or
       more entries in the round and ready every cycle, the fallback never
       runs, and a refilled entry can be evicted again before its first pick,
       until the round ends.
     - moderate
     - an entry refilled and not yet picked is no victim of the third kind
       (``fresh_q`` in each entry, row P-1)
     - test=refill, waiting phase, which now fails if the watched connection
       is evicted again before its first pick (``refilled_wait_cycles`` 0;
       354 before the mend, when the case was seen at the ports). The phase
       also found connections dropped from the waiting FIFO when an append's
       claim was taken for the head's, which failed the run on the frozen RTL.
       The context now takes a claim for the head's only from the lookup's own
       claim (``lookup_claimed``), and the run passes.
     - closed
   * - S-4
     - Two statements of the builder timing disagreed: ``bld_valid`` four
       cycles after ``pick_fire``, and ``pick_fire`` in cycle 6 with
       ``bld_valid`` in cycle 9. A builder that counted picks in flight on the
       first would hold one pick too many or too few.
     - minor
     - ``bld_valid`` three cycles after ``pick_fire``, as in the latency table
     - test=latency, test=backpressure, both passing
     - closed
   * - S-5
     - A completion and the last C2H descriptor of its read arrive for one
       connection on the same edge. Appended completion first, the CapsuleResp
       leaves ahead of the read's data.
     - moderate
     - a descriptor and a completion of one edge enter the response list
       descriptor first
     - test=order passing, model test ``test_same_edge_descriptor_goes_first``
     - closed
   * - S-6
     - DEFAULT_QUANTUM is written while the core is in reset. The forward is
       dropped, and the APB register reads the new value while the core keeps
       the old one for every later sweep.
     - moderate
     - the APB side sends both DEFAULT values again after each core reset, and
       STATUS[0] waits for them
     - test=resets, test=apb, both passing
     - closed
   * - S-7
     - Output ports: the launch clock's insertion (300 ps, 315 ps derated)
       leaves about 177 ps of the west budget for clock-to-output and the wire.
       An output register 100 um inside the block misses it.
     - moderate
     - every output register at its pin on a short clock branch
     - sign-off slack passing in both modes at every corner, and electrical
       passing with every port buffered (run 013)
     - closed
   * - S-8
     - A CapsuleResp-only stream writes the SQ head through W3 every cycle, so
       an APB access to a hot context that also needs W3 could wait without
       bound.
     - moderate
     - W3 gives an APB access a turn within the 32 ``pclk`` cycles the
       interface allows
     - test=apb passing (hot context during a CapsuleResp stream)
     - closed
   * - M-1
     - A window grant or quantum write for cold connection C starts its memory
       read-modify-write, and C is claimed before the write reaches the bank
       queue. The refill reads the old bank value, and the update is written to
       a bank that is already stale.
     - serious
     - the refill read waits while a cold update of its connection is in flight
       and takes the queued write by forwarding (O1)
     - Murphi ownership model, fault 4, test=refill passing
     - closed
   * - M-2
     - An entry is evicted while a grant matched to it is still in its apply
       stage. The write-back leaves the queue and the entry is freed, and the
       grant then lands on a freed entry.
     - serious
     - the write-back waits for matched updates, and an update is placed by the
       entry's state in its apply cycle (O2, O3)
     - Murphi ownership model, fault 5, test=refill passing
     - closed
   * - M-3
     - An APB write of CTX_QUANTUM reaches a filling entry, and the refill then
       overwrites it with the bank value.
     - serious
     - an APB context access waits while the entry fills or is evicted (O4)
     - Murphi ownership model, fault 3, test=apb passing
     - closed
   * - M-4
     - A connection joins the waiting FIFO at victim choice, while an append
       still lands in its write-back. The FIFO head is then found hot and
       dropped while its work is still being written back, and the connection
       waits with work.
     - serious
     - the connection joins the FIFO in its write-back, and a hot head is
       skipped with its waiting bit cleared at its owner (O5, O6)
     - Murphi ownership model, fault 6, test=refill passing
     - closed
   * - M-5
     - A popped CapsuleResp's index returns to the pool at the payload read and
       is at once allocated to the same list as its tail. The popping-flag
       compares then match the new entry, and the list loses it.
     - serious
     - a popped index returns at the head write, four cycles after the pick
       (P3)
     - Murphi pipeline model, fault 4, test=order passing
     - closed
   * - HS-1
     - At the planned 128 entries the block synthesized to 228,227 cells, about
       1,430 an entry against the plan's 420 to 470, and at 64 entries to
       125,281, beyond the roughly 110,000 that sign-off fits on this machine.
     - serious
     - ``HOT_ENTRIES`` 32, which synthesized to 78,335 to 80,407 cells in runs
       001, 002 and 006
     - run 001, whole sign-off of run 006
     - closed

Release 1.1
-----------

Release 1.1 is a functional ECO on the release 1.0 database that gives a waiting
APB access to the core its turn before an eviction (Mirepoix-TXS specification,
section APB wait bound). Rows R11-1 to R11-5 are faults found in the plan for the
release, rows C-1 to C-3 were found by the operation choice model (Protocol
models, section Operation choice model), and rows RV-1 on come from a review of
the change by a reviewer with no part in it, who had the requirements, the
specification and the patch. Run 022 is the whole sign-off of the 1.1
configuration (``runs/022-release-1.1-record.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R11-1
     - The R2T list's surviving mutant changes ``work_next`` only when an append
       meets a refill while that list's fetch is in flight, which looks
       unreachable, so no directed test can catch it. The clock gate's mutant
       changes no port, so no bench run can catch it either.
     - serious
     - the gate's mutant is caught by the idle power check with the hot set's
       root gate enable tied high. The R2T term is proved unreachable and the
       invariant is an assertion in the 1.1 RTL, and the mutant stays a listed
       survivor with that reason.
     - ``make check-gate-mutant`` (36.2% against 15%, fails as required),
       ``make check-r2t-invariant``, the assertion in every bench run of run
       022
     - closed
   * - R11-2
     - The testbench already has the sign-off command's twelve runs, so a
       thirteenth run for the bound would fail ``design``.
     - serious
     - the churn case is a phase of the apb run, in the testbench patch, and the
       bench stays at twelve runs (4.4 s one after another, against 40 s)
     - ``make check-apb-bound`` (1.0 RTL fails at 101, 1.1 passes at 8); run
       022 ``bench`` and goal ``bench_apb_wait_pclk``
     - closed
   * - R11-3
     - Three whole sign-offs with ``--record`` and a fourth with ``--release``
       take about six hours, and DRC draws beside them would not fit.
     - serious
     - only the 1.1 configuration is recorded, in a run of its own, and the 1.0
       rows stand. The release run may be split by configuration across clean
       checkouts of one commit. DRC draws run only on an idle machine.
     - run 022 (record); the release runs
     - open until the release runs
   * - R11-4
     - A copy of the ECO configuration would name the 1.0 synthesis as its
       netlist, so gate simulation and equivalence would judge the wrong
       netlist, and the 1.1 record would overwrite the kit update's record.
     - moderate
     - the patched RTL is synthesized with the unchanged script into
       ``build/eco_apb/synth``, which ``signoff/mirepoix_txs_eco_apb.toml``
       names, and the ECO record has files of its own
       (``runs/eco_apb_record.rst``)
     - run 022 ``gatesim`` and ``equiv``; ``make apb-equiv``
     - closed
   * - R11-5
     - The pipeline model has no eviction, refill or APB access, so it cannot
       fail on the 1.0 order. A bound of a turn plus the crossings leaves out the
       6 to 7 ``pclk`` that a core access takes with no wait.
     - moderate
     - the operation choice model counts ``request_pending`` against 221 cycles,
       derived from every fixed wait state, and the planted 1.0 order fails it
     - ``make -C model all`` (fault 1 caught)
     - closed
   * - C-1
     - A dequeue waits in DEQUEUE_REFILL for ``claim_pending``, which each of up
       to 31 chained cold claims keeps set. With one or two same-bank stalls a
       refill, the sequencer is held for up to 184 cycles and a waiting access
       misses the bound. With 40 or more entries it misses even without stalls.
     - serious
     - leave DEQUEUE_REFILL when its own refill is taken. Not in release 1.1,
       whose bound holds only without such stalls.
     - model finding ``choice_stalls`` and ``choice_entries``; not reached by
       the apb run's claims phase (8 wait states), since in the RTL at most one
       entry was free while a connection waited
     - open
   * - C-2
     - An access to a filling entry looks it up again every 5 cycles, and
       ``request_block`` holds the refill in four of them. A cold update to the
       same bank issued two cycles before the fifth stalls the refill there, so
       a grant stream in that phase keeps the access waiting without limit.
     - serious
     - hold a retried lookup in IDLE until the refill is taken. Not in release
       1.1.
     - model finding ``choice_retry``; the apb run's retry phase (``make
       check-apb-misses``)
     - open
   * - C-3
     - ``evict_turn`` gives an eviction the first turn after a response, but the
       handshake's gap between a response and the next request (over 50 cycles)
       already serves a waiting eviction, so the turn only adds one eviction
       (20 cycles) to an access's wait.
     - minor
     - none needed. The bound counts that eviction, and the turn still guards a
       faster requester.
     - model runs ``choice_wait`` and ``choice_evict``
     - closed
   * - RV-1
     - ``presetn`` while a core access waits in the core resets the APB side
       only, so the dropped access runs on in the core. A core access in the
       first ``pclk`` cycle after release is taken only after the dropped one
       answers, and then waits behind the turn eviction too: with a dropped
       access held 192 cycles, the new one waits about 150 cycles more than its
       own 192, far over 221.
     - moderate
     - none in release 1.1. The specification states the case (section APB
       wait bound). Dropping a request whose requester is gone while it is
       still in IDLE would end it.
     - none; the resets run makes its first access after ``presetn`` to a local
       register
     - open
   * - RV-2
     - A link write waits while its bank is read every cycle (section Known
       weaknesses). An append to the victim held in stage C for link room keeps
       the eviction's quiet wait open, and a refill that needs a link place
       waits too, so an access behind that eviction or that refill can wait
       past the bound.
     - moderate
     - none in release 1.1; stated in the specification (section APB wait
       bound). Giving a queued link write its bank after a fixed wait would end
       it.
     - none
     - open
   * - RV-3
     - The model's counterexamples were described as testbench cases, but only
       the churn case was written, so the misses C-1 and C-2 were never seen in
       RTL simulation.
     - moderate
     - directed cases for C-1 and C-2 behind plusargs of the apb run, kept as
       listed misses outside the twelve runs
     - ``make check-apb-misses`` (Mirepoix-TXS verification, section Cases past
       the bound): C-2 reached, C-1 not
     - closed
   * - RV-4
     - The churn phase checks only that CTX_STATE bits [15:7] are 0, with no
       quantum or limit write and read-back and no STALE_RELEASES or DEFAULT
       access under churn.
     - minor
     - none in release 1.1; listed under What is not checked
     - none
     - open
   * - RV-5
     - A turn left set never causes an eviction, since ``evict_go`` still needs
       ``evict_needed``, and ``evict_close`` and ``cfg_done`` never fall in one
       cycle. The turn also serves an eviction that no stalled append waits
       for, which costs a request up to 20 cycles.
     - minor
     - none; the bound counts that eviction
     - ``choice_wait``, ``choice_evict``
     - closed
   * - RV-6
     - Cases worked through with no fault: an access arriving in each eviction
       state; an access to a connection being evicted, refilled or appended to,
       or on the waiting list; hot readout against bank path; a request against
       a dequeue and a speculative read; STALE_RELEASES and DEFAULT accesses;
       core reset during a waiting access; eviction starvation and header rate;
       the fixed part and the 221-cycle budget (about 9 cycles pessimistic,
       since the completing edge lies on the ``pclk`` grid); the ECO's gate form
       of the choice.
     - none
     - none
     - ``choice_wait``, ``choice_data``, the apb and resets runs, ``make
       apb-equiv``
     - closed

Mends after release 1.1
-----------------------

Rows P-1 to P-6 are faults found by directed probes of the signed-off design.
P-1 to P-5 were mended in the sources, laid out in a new run (run 024) and
signed off in run 025. P-6 was found on run 025's design, and mended, laid out
and signed off in run 027. Each has a test that fails on the RTL before the
mend (Mirepoix-TXS verification, section Mends after release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - P-1
     - Every entry blocked by credit, a cold completion evicts connection w
       with its work, and w is then granted 1,000: w never sends. The same
       with R2T room from a release, with every other entry busy, and in case
       R2-1 itself, where a connection claimed with a deficit of 0 was evicted
       again before its first pick. A waiting connection never caused an
       eviction, and each eviction went to a cold append.
     - serious
     - waiting heads are examined while no entry is free, after any change
       that can let one go; a head whose work can go gets an eviction and
       keeps cold appends off the freed entry, one that cannot moves to the
       tail; the waiting list takes a step after each eviction for a cold
       append; a refilled entry is no out-of-round victim before its first
       pick (Mirepoix-TXS specification, section Waiting connections)
     - test=refill, cases A to D and the waiting phase; model tests of the
       four cases
     - closed
   * - P-2
     - Quanta 40,960 on four connections and 4,096 on four, all backlogged
       with 4,096-byte C2HData: the equal connections sent 2,047,640, 243,080,
       238,960 and 238,960 bytes. One mask served both searches, so the first
       ready entry above the in-round group took nearly every fallback pick.
     - serious
     - each search keeps its own mask, loaded in the grant cycle; the
       reference model's pick follows it
     - test=drr per-connection comparison on two cases; model tests
     - closed
   * - P-3
     - ``presetn`` asserted in the setup window of the edge that ends an
       accepted core access: ``outstanding`` and ``cfg_valid`` could capture
       differently, hanging the core APB path or sending a write elsewhere.
     - serious
     - the handshake takes ``apb_rst_clk_n`` through a two-flop synchronizer
     - ``make check-reset-cross``
     - closed
   * - P-4
     - ``presetn`` asserted in the setup window of the edge where
       ``core_rst_n`` rises: the generation and the 22 bits of both DEFAULT
       copies took the power-on condition on their own, and the sweep wrote a
       mix, such as a limit of 0.
     - serious
     - the power-on condition passes one two-flop synchronizer, and the sweep
       and the generation wait until it has settled
     - ``make check-reset-cross``
     - closed
   * - P-5
     - A DEFAULT_R2T_LIMIT write of 15 met by a core reset one cycle after its
       start reached the core copy during the sweep: connection 0 read 4,
       connections 513 and 1,023 read 15.
     - moderate
     - the core takes a DEFAULT write only while ready; the APB side sends it
       again once the core is ready
     - test=resets, 62 trials
     - closed
   * - P-6
     - A cold connection with an open window is granted 1,000 one, two or four
       cycles before its completion, with the block idle: the CapsuleResp takes
       15 or 14 cycles against the limit of 12, because the queued update turns
       the early read off and the refill waits behind it. Once idle
       connections hold every entry but one, the claim takes the last free
       entry, the eviction that keeps one free starts in the same cycle and
       holds the refill until its write-back: 22 cycles.
     - serious
     - a cold update that finds its queue empty issues as it arrives, with a
       release of the same connection arriving together, a read takes the
       words that the last stage writes for its connection in the same cycle,
       an early read kept from the issue slot goes one cycle after its append,
       and the eviction that keeps one entry free waits until the claim that
       took the last one is refilled (Mirepoix-TXS specification, sections
       Cold completion, Claims and refill, and Eviction)
     - test=latency, cases A to D
     - closed
