Protocol models
===============

The hot set caches the context of the connections that have work, while window grants, releases, appends and APB accesses keep arriving for the same connections. Two Murphi models check the two places where an update can be lost: the ownership of a context between the banks and the hot set, and the context pipeline that pops and appends the lists. A third model checks the order in which the context pipeline's sequencer serves evictions, refills, dequeues and APB accesses, and how long an APB access and an eviction wait for their turn. All are checked with Rumur, whose generated checker is compiled with ``-O2 -mcx16`` and runs on four threads.

``make model`` generates, compiles and runs the models in ``build/model`` and then runs each planted fault and each known miss of release 1.1 (see below). It fails when a model reports an error, when a planted fault or a known miss is not reported, when Rumur or the compiler is missing, or when a checker runs longer than 300 s.

Ownership model
---------------

``model/ownership.m`` works at the level of messages. Every step is one message taken by one unit: a claim on a miss, the refill read and the refill write, the choice of a victim, the read port taking its fields, the write-back entering and leaving the bank write queue, W0 to W3, APB context reads and writes, and the waiting FIFO. A window grant or release is matched in one step and applied in a later one, as the port registers its match, and other units may move in between. A message that lands on an entry in a state that does not expect it stops the check with an error.

Sizes:

- two connections and one hot entry, so that every claim after the first needs an eviction
- one bank with a write queue of two entries and read forwarding, standing for the credit and context macros
- connection 0 takes every kind of message (grants, releases, CapsuleResp and R2T appends, APB reads and writes of the quantum), connection 1 takes only response appends and keeps its credit
- credit from 0 to 1 in units of one grant, a charge of one unit, an R2T limit of 1, a quantum of 1 or 2
- at most two payload entries queued for connection 0 and one for connection 1

Invariants, checked in every state:

- no two claimed entries hold the same connection
- at the owner (bank with its queued writes, filling entry plus the bank values, entry, write-back register or queued write-back), the credit equals the grants less the charges, the R2T count equals the R2Ts sent less the accepted releases and is never below zero, the quantum equals the last APB write, and the list lengths equal the appends less the pops
- the waiting bit at the owner is set exactly when the connection is on the waiting FIFO, and no connection is on it twice
- a cold connection with work is on the waiting FIFO
- an APB read returns the committed credit
- from every state, a state where all work has been sent can be reached (Rumur liveness), and some rule is always enabled

Pipeline model
--------------

``model/pipeline.m`` is cycle accurate. One rule is one clock cycle, and its parameters are the inputs of that cycle: at most one append (W3 takes one operation a cycle), for either connection and of either kind, and at most one pick among the eligible lists. Every register is updated from the values of the previous cycle, so same-cycle collisions are seen as the RTL sees them.

The pop follows the plan: pick at cycle t, read port at t+1, payload and link banks read at t+2, link registered at t+3, head written by W0 at t+4. A list is not eligible from its pick through t+4, so it can be picked every five cycles. The model holds the tail rows, the list heads with their fetching, popping and head-taken flags, the link words, the payload words, the free vector, and a two-entry write queue with read forwarding in front of the payload bank and the link bank. A bank write drains only in a cycle with no header-path read of that bank. An append waits while either queue is full.

Sizes: two connections, each with its response list (CapsuleResp and C2HData together) of at most three entries, a pool of five payload indices in one payload bank and one link bank, and allocation of the lowest free index. Lowest-first allocation hands a freed index back at once, which is the hardest case for the index compares.

Invariants:

- the head, tail and link words follow the order of arrival of each list, so a CapsuleResp never leaves ahead of an earlier C2HData of its connection
- a pick takes the oldest entry of its list, and the payload read returns that entry's connection and kind, so no entry is lost, sent twice or sent stale
- every index is exactly one of free, queued on a list, or popped and not yet returned, and an index returned twice stops the check
- W0 never writes a head from a link word that was not written since the index was allocated
- from every state, a state with all lists empty and no pop in flight can be reached

Operation choice model
----------------------

``model/choice.m`` follows the sequencer of the context pipeline (``txs_context``) as changed in release 1.1, before the waiting list's examination pass was added. The sequencer now also examines waiting heads while no entry is free, evicts for a head whose work can go, and lets the waiting list's next step go before the next eviction once after each eviction made for a cold append. APB requests still go before these steps, but the model has not been extended to them, so its results below hold for the release 1.1 sequencer only. The issue stage has changed since too: a cold update that finds its queue empty issues as it arrives (with a release of the same connection that arrives together, as one operation), a read takes the words that W writes for its connection in the same cycle instead of stalling, and an early read that a cold update kept from the slot goes one cycle after its append. The model keeps the release 1.1 issue stage, with the stall of two operations of the subject on their shared bank that the RTL no longer takes, and has not been run on the new one. In IDLE the release 1.1 sequencer starts an eviction, an APB access or a dequeue of the waiting head, in that order of priority, and a refill issues from the claim registers whenever the issue slot is free. Release 1.1 lets a waiting APB request go before an eviction, except that after each response (``cfg_done``) one eviction goes first (``evict_turn``, cleared by ``evict_close``). An eviction waits only while a request is pending, and no eviction starts while a request waits for a refill to end.

The model is cycle accurate for the sequencer. One rule is one ``clk`` cycle, and its parameters are the inputs of that cycle. It holds every sequencer state of the RTL, the issue, data and write stages with their forwarding and same-bank stalls, the two-cycle lookup through stage B, and the claim and refill registers (``claim_pending``, ``refill_busy``, the offer, ``refill_taken``) with the holds of the refill during an eviction and during an access. Every APB request is for one connection, the subject. The hot set is modelled for the subject only: its entry (free, filling or valid), the entry being evicted, the write-back, its words in the banks, its stage C append, its pops and its place on the waiting list.

Inputs, free in every cycle:

- an APB request for the subject (a CTX_STATE read or a CTX_QUANTUM write) when none is pending, also in the RESPOND cycle of the last one
- eviction demand, which stays until an eviction starts, with the subject's entry or another one as victim
- an append of the subject, which claims an entry when the subject has none, and a claim by another connection
- a pick of the subject
- a cold window or release update, or a speculative read, in a free issue slot
- whether a write in W stalls an issue (always for two operations of the subject, which share a bank)
- for another victim, up to 3 cycles of ``evict_quiet`` low and whether it joins the waiting list and behind whom
- for another waiting head, whether its lists are empty and whether its lookup claims, skips or finds it filling

A request arriving in the RESPOND cycle is faster than the handshake allows. The handshake presents the next ``cfg_valid`` more than 50 cycles after ``cfg_done`` (acknowledge, its synchronizer, ``response_valid``, ``apb_ready``, the next setup and access phases, and the request synchronizer), so the model covers it.

Two budgets bound what the RTL leaves to traffic:

- ``HOT_ENTRIES`` (32). While a dequeue waits in DEQUEUE_REFILL, every refill that is taken frees the fill registers, and a cold append can claim the next entry in the same cycle. Its ``claim_valid`` arrives with ``refill_taken`` and keeps ``claim_pending`` set, so DEQUEUE_REFILL waits for that refill too. Nothing frees an entry meanwhile, so at most ``HOT_ENTRIES`` - 1 claims are made during one dequeue.
- ``REFILL_STALLS`` (0). A same-bank write in W stalls a ready refill. The checked runs assume that no refill is stalled this way. The RTL does not ensure it, and the runs without this assumption miss the bound (see Release 1.1 and the APB bound).

The model is run three times, with ``CHECK`` selecting the properties:

.. list-table::
   :header-rows: 1

   * - run
     - ``CHECK``
     - checks
     - subject's context
   * - ``choice_wait``
     - 1
     - ``request_pending`` lasts at most 221 cycles
     - lists and quantum not kept, every choice that depends on them free, budgets applied
   * - ``choice_evict``
     - 2
     - an eviction starts at most 221 cycles after its demand
     - as ``choice_wait``
   * - ``choice_data``
     - 3
     - ownership, data and order
     - kept, budgets lifted, no wait counters

The wait counters only observe, so the data run takes the same cycles as a run with them. The timing runs leave free whatever the subject's lists decide, so they cover the cycles of the data run. A timing run takes only the CTX_QUANTUM write, whose bank path is never shorter than the CTX_STATE read. The data run checks that the subject's own eviction never keeps ``evict_quiet`` low for more than the 3 cycles the timing runs allow. The timing runs also show that no sequence hangs, because a request can arrive in any cycle and would then wait without bound.

Invariants:

- ``request_pending`` lasts at most 221 cycles (derivation below)
- an eviction starts at most 221 cycles after its demand. The specification sets no bound for evictions, and we hold them to the same budget as an APB access.
- no second entry is claimed for a connection that has one, and an append never lands on a freed entry
- the owner of the subject's lists (valid entry, entry being evicted, write-back, or bank) holds exactly the appends less the pops, in order of arrival. A refill that takes the bank's lists must find them current.
- a CTX_STATE read returns the current lists, from the entry when it is valid and from the bank otherwise, and never reads a filling entry
- the bank holds the last quantum written, and in IDLE a valid entry holds the bank's quantum
- the waiting bit is set exactly when the subject is on the waiting list, the subject never joins it twice, and a cold subject with work is on it

Sizes: a response list of at most two entries, quantum values 0 and 1, tags counted modulo 3 and renumbered at each pop, so that the head is always tag 0. The bank copy of the lists is marked stale while an entry owns them.

APB wait budget
~~~~~~~~~~~~~~~

Mirepoix-TXS interface, section APB registers, allows an access to the core at most 32 ``pclk`` cycles of wait, which we count from the edge where an access with no wait would end (the edge that raises the handshake request). That is 256 ns. The fixed part is:

.. list-table::
   :header-rows: 1

   * - step
     - ``clk``
     - ``pclk``
   * - request through its synchronizer (phase and two flops)
     - 2
     -
   * - ``cfg_valid``, then ``request_pending``
     - 2
     -
   * - access with no wait, IDLE to RESPOND
     - 9
     -
   * - ``acknowledge`` after ``cfg_done``
     - 1
     -
   * - acknowledge through its synchronizer (phase and two flops)
     -
     - 2
   * - ``response_valid``, ``apb_ready``, completing edge
     -
     - 3

With ``clk`` at 0.952 ns the fixed part is 14 cycles and 5 ``pclk`` cycles, 53.3 ns or 6.7 ``pclk`` cycles (6.9 with two issue stalls in REQUEST_BANK). An access whose ``request_pending`` lasts P cycles ends within (P + 5) x 0.952 ns + 40 ns, so P may be at most 221 cycles. The wait for a turn is P - 9, at most 212 cycles, or 210 when both issue stalls hit the access (200 ns, 25 ``pclk`` cycles).

The sequences take these cycles, from the IDLE cycle that starts them to the next IDLE cycle:

.. list-table::
   :header-rows: 1

   * - sequence
     - cycles
     - longer by
   * - eviction
     - 11
     - up to 3 of quiet wait, 4 for the link when the victim joins behind a waiting head, 2 link issue stalls (20 in all)
   * - access, bank path
     - 9
     - 2 issue stalls in REQUEST_BANK
   * - access, CTX_STATE read of a valid entry
     - 9
     -
   * - lookup of a filling entry
     - 5
     - repeated until the refill is taken
   * - dequeue, lists empty
     - 4
     - 2 issue stalls
   * - dequeue, head already hot
     - 11
     - 2 and 2 issue stalls
   * - dequeue with its refill
     - 13
     - 2 and 2 issue stalls, 4 per claim made while it waits (6 with two stalls)
   * - refill or speculative read
     - ``refill_busy`` 3 cycles after the issue
     - 2 issue stalls before the issue

Release 1.1 and the APB bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checked runs pass. We found the worst cases by bisecting ``RESPONSE_BOUND`` and ``EVICT_BOUND`` in the ``choice_wait`` and ``choice_evict`` configurations:

- ``request_pending`` lasts at most 192 cycles (192 passes, 191 fails), which is a turn wait of 183 cycles and at most 28 wait states. In the worst case a dequeue starts as the request arrives, claims an entry and waits 129 cycles in DEQUEUE_REFILL while 31 cold appends claim entries one after the other. The request then finds the subject filling twice, the eviction that has the turn runs 20 cycles, a refill holds IDLE for 3 cycles, two more lookups find the subject filling, and the access takes both issue stalls.
- an eviction starts at most 170 cycles after its demand (171 passes, 170 fails), again behind a dequeue held by chained claims.

The bound is met only under the ``REFILL_STALLS`` assumption and with at most 39 entries. The three known misses below lift one assumption each, and ``make model`` requires each to report the bound missed.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - sequence found
   * - ``choice_stalls``
     - ``REFILL_STALLS`` 2, the most a ready refill takes when nothing else holds it
     - a dequeue whose refill wait grows by 31 claims of 6 cycles each holds the sequencer for 184 cycles, and the access misses the bound after it
   * - ``choice_entries``
     - ``HOT_ENTRIES`` 40
     - as the worst case above with 39 claims, 161 cycles in DEQUEUE_REFILL
   * - ``choice_retry``
     - ``REFILL_STALLS`` 48, ``HOT_ENTRIES`` 2
     - the request looks up a filling subject every 5 cycles for 221 cycles. The refill it waits for can issue only in the IDLE cycle of each retry, because ``request_block`` holds it in the other four, and a cold update issued two cycles earlier to the same bank stalls it there.

One-off runs of the ``choice_wait`` configuration also missed the bound with ``REFILL_STALLS`` 1, and passed with ``HOT_ENTRIES`` 39. The planned 64 or 128 entries therefore need a change to the DEQUEUE_REFILL exit, which waits for ``claim_pending`` while each chained claim keeps it set.

``evict_turn`` matters for evictions only when a request can be pending in the IDLE cycle after a response, which the handshake never allows. With one cycle between a response and the next ``cfg_valid`` (``REQUEST_GAP`` 1), planted fault 2, which serves every request first and has no ``evict_turn``, passed the eviction bound in a one-off run (840,414 states), because the IDLE cycle after each response serves a waiting eviction. Against the handshake, the turn costs an access up to one eviction of its wait, 20 of the 192 cycles above.

Results
-------

Command: ``make -C model clean all`` (Rumur 2025.02.02, gcc 12.4, four threads for the models and the known misses, one for the planted faults). The whole target took 16 min 14 s.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ownership
     - 1,614,504
     - 7,193,976
     - 32 s
     - no error, liveness proved
   * - pipeline
     - 3,118,315
     - 16,072,395
     - 134 s
     - no error, liveness proved
   * - ``choice_wait``
     - 1,129,732
     - 4,859,144
     - 43 s
     - no error
   * - ``choice_evict``
     - 870,323
     - 4,123,761
     - 35 s
     - no error
   * - ``choice_data``
     - 821,348
     - 8,383,552
     - 42 s
     - no error
   * - ``choice_stalls``
     - 1,401,810
     - 5,703,307
     - 57 s
     - APB wait bound missed (known miss)
   * - ``choice_entries``
     - 1,377,288
     - 5,884,201
     - 52 s
     - APB wait bound missed (known miss)
   * - ``choice_retry``
     - 190,762
     - 734,233
     - 6 s
     - APB wait bound missed (known miss)

The choice faults took from under 1 s (fault 3) to 91 s (fault 7) each on one thread.

Planted faults
--------------

Each model holds a constant ``FAULT``, 0 in the checked runs. The Makefile writes a copy of the model with ``FAULT`` set under ``build/model`` for each fault and requires the checker to report an error. Each fault of the ownership and pipeline models removes one of the rules below, so each is also the counterexample that shows the rule is needed. Choice faults 1 and 2 break the wait bounds and run in ``choice_wait`` and ``choice_evict`` with two entries, so that their traces show the order of operations alone. The other choice faults run in ``choice_data``. All eighteen were caught in the run above.

.. list-table::
   :header-rows: 1

   * - fault
     - rule removed
     - reported error
   * - ownership 1
     - bank read forwarding from the write queue
     - owner value check
   * - ownership 2
     - O7, refill adds the bank credit (overwrites it instead)
     - owner value check
   * - ownership 3
     - O4, APB hold during fill and eviction
     - owner value check
   * - ownership 4
     - O1, refill held behind a cold update
     - owner value check
   * - ownership 5
     - O2, write-back held for a matched update
     - update lands on a freed entry
   * - ownership 6
     - O5, waiting FIFO joined when the write-back leaves the queue
     - cold connection with work not waiting
   * - pipeline 1
     - link read forwarding
     - W0 head from an unwritten link word
   * - pipeline 2
     - P1, popping flag
     - list order check
   * - pipeline 3
     - P2, same-cycle drop of W0
     - list order check
   * - pipeline 4
     - P3, index returned at the head write
     - link chain check
   * - pipeline 5
     - P4, five-cycle pick spacing
     - pick of a head that is not the oldest
   * - choice 1
     - the APB turn of release 1.1 (release 1.0 order, an eviction always first)
     - APB wait bound
   * - choice 2
     - ``evict_turn`` (a waiting request always first)
     - eviction wait bound
   * - choice 3
     - O4, an access to a filling entry goes back to IDLE
     - quantum written to an entry that is not valid
   * - choice 4
     - refill held during an eviction
     - refill takes a stale context
   * - choice 5
     - refill merges the waiting append behind the bank's lists (puts it ahead)
     - owner list check
   * - choice 6
     - a dequeue lookup claims only on a miss
     - second entry claimed for a connection
   * - choice 7
     - an evicted connection joins the waiting list only with its waiting bit clear
     - connection on the waiting list twice

Traces of the choice faults (one thread):

- Choice 1. The request finds the subject filling twice, and then an eviction starts in every IDLE cycle, one every 11 cycles, until ``request_pending`` passes 221 cycles.
- Choice 2. Each request arrives in the RESPOND cycle of the last, so ``request_pending`` never drops and the waiting eviction never starts.
- Choice 3. A CTX_QUANTUM write, and an append claims the subject's entry in REQUEST_LOOKUP. The lookup finds the entry filling, and the write goes to it.
- Choice 4. The subject is refilled and then evicted, and an append claims a new entry for it in EVICT_SETTLE. Its refill issues in EVICT_BLOCK and reads the bank before the write-back.
- Choice 5. The subject is evicted with one entry on its list, and an append claims a new entry for it while the write-back is in the pipeline. The refill takes the written-back entry by forwarding and places the new append ahead of it.
- Choice 6. The subject is evicted with work and joins the waiting list. An append claims an entry for it during the dequeue's bank read, and the dequeue lookup claims a second one.
- Choice 7. The subject is evicted with work and joins the waiting list, an append makes it hot again (its waiting bit stays set), and its second eviction with work joins it again.

Rules decided from the models
-----------------------------

The rules below were added to the models where the first reading of the plan left a hazard open. The checked models hold all of them, and the specification takes them as written.

Ownership:

- O1. A refill read of connection c is held while a cold read-modify-write of c is in flight, from the cycle the W1, W2 or APB request was matched as cold until its write has entered the bank write queue. The refill read then takes the queued write by forwarding. Without it, a grant or quantum write whose bank read came before the claim is written to a bank that is already stale.
- O2. The write-back of an evicting entry does not leave the bank write queue while a W1 or W2 update matched to that entry has not been applied. The entry is freed in the cycle its write-back leaves the queue (for the credit and context macros, when both have left).
- O3. An update is placed by the entry state in its apply cycle, not its match cycle: the entry fields until the read port has taken them, then the write-back register, then the queued write-back. Appends follow the same placement.
- O4. An APB context access to a connection whose entry is filling or evicting waits (``apb_ready`` low) until the entry is valid or freed.
- O5. A connection joins the waiting FIFO in the cycle its write-back leaves the bank write queue with non-empty lists and the waiting bit clear, and that write sets the bit. It does not join at victim choice, because an append can still land in the write-back of an entry evicted empty, and because the FIFO head could otherwise be found hot and dropped while its work is still being written back.
- O6. A FIFO head that is hot (claimed by an append since it joined) leaves the FIFO without a refill, and its waiting bit is cleared at its owner (entry, write-back register or queued write-back). A head whose entry is filling waits until it is valid. A connection evicted again with its waiting bit set does not join a second time.
- O7. The refill adds credit, deficit, R2T count and the lists into the entry, takes the quantum and R2T limit from the bank, and keeps the bank's waiting bit unless the claim came from the FIFO, in which case it clears it.

Pipeline:

- P1. The pick sets the popping flag of its list, seen by appends from t+1 through t+4 and cleared at the end of t+4. An append in that window that finds the tail equal to the popped index writes the new index as head (W3), writes no link word, and sets the head-taken flag. An append in the pick cycle itself sees the flag clear, writes the link word of the popped index, and relies on link read forwarding at t+2.
- P2. W0 at t+4 is dropped when the head-taken flag is set or when an append takes the head in the same cycle t+4, and that append's head write and non-empty flag win. Otherwise W0 empties the list when the tail equals the popped index and writes the registered next index as head in all other cases.
- P3. A popped CapsuleResp or C2HData index returns to the free pool at the head write (t+4), not at the payload read (t+2). An index returned at t+2 can be allocated at once to the same list and become its tail, and the compares of P1 and P2 then match the new entry instead of the popped one. Write-command indices are returned only by an accepted release, so this case cannot arise for them.
- P4. A list is not eligible from its pick through t+4, so the same list is picked at t+5 at the earliest.

Testbench cases
---------------

Each counterexample becomes a testbench case. Cycle offsets count from the edge of the first transfer (cycle 0), as in the latency table of the architecture, so an append lands one cycle after its transfer and a cold completion is picked at cycle 5. Every case ends by draining the block and checks that each PDU left exactly once, in order per list, and that the pool counts are back to zero.

- Popping a list of one (P1, P2, pipeline faults 1 to 3). Connection A is hot with credit open and its response list holds one CapsuleResp E. A second completion (or a C2H descriptor) F for A is transferred at each offset from one cycle before E's pick to five cycles after it, one run per offset, so that F's append lands at t to t+5. The offsets that land at t (link forwarding), t+3 (after the link read) and t+4 (same cycle as W0) are the ones the models failed. For the cycle t case, a pick of connection B in the cycle before keeps the link bank busy, so the link write of F is still queued at A's link read. E then F must leave, with F's header after E's.
- Index reuse (P3, pipeline fault 4). As above, with the whole pool of 1,024 indices held (completions, C2H descriptors and write commands outstanding on other connections kept at zero credit or at their R2T limit), so that the only index free after E's pop is E's and F takes it. F and a third completion G for A are transferred so that their appends land at t+3 and t+4. E, F and G must all leave, in that order.
- Pick spacing (P4, pipeline fault 5). Connection A alone with three completions queued and credit open. Headers of A must appear no closer than five cycles apart.
- Grant during refill (O1, ownership fault 4, DR-3). Connection C is cold. A window grant for C, or an APB write of CTX_QUANTUM for C, is offered at cycles -2 to +3 around a completion for C at cycle 0, one run per offset. After the run, CTX_CREDIT must equal the grants less the charges, and CTX_QUANTUM the value written.
- APB access during refill and eviction (O4, ownership fault 3, choice fault 3). An APB write of CTX_QUANTUM and a read of CTX_CREDIT for C reach the core at each cycle from 1 to 4 after C's completion while C is cold, and again during an eviction of C. The access must complete after the fill or eviction, the read must return the committed credit, and the written quantum must survive.
- Grant during eviction (O2, O3, ownership fault 5). ``HOT_ENTRIES`` connections are hot with work and credit at or below zero, and a completion for one more connection forces the eviction of connection C. Window grants and releases for C are offered on every cycle from the completion until C is refilled. CTX_CREDIT and the R2T count of C must account for every grant and release.
- Evicted with work (O5, O6, ownership fault 6). More busy connections than entries (``HOT_ENTRIES`` + 8), each with queued completions and credit granted in small steps so that victims are evicted with work and some of them receive appends while they wait. Every queued PDU must leave before the end of the run, and no connection may stall with work.

- APB wait under eviction churn (choice fault 1). ``HOT_ENTRIES`` connections hot with empty lists, and completions for other connections arriving every 11 cycles, so that an eviction is always needed. A CTX_STATE read of a connection whose entry is filling is issued among them. ``apb_ready`` must rise within 32 wait states. The eviction churn phase that release 1.1 adds to the apb run is this case.
- Evictions between accesses (choice fault 2). APB context reads as fast as the bus allows, while a cold completion waits for an entry and no entry is free. The completion must be taken within 221 cycles.
- Completion during the eviction of its connection (choice faults 4, 5). Connection C is hot with one completion queued and no credit, and a completion for a new connection forces C's eviction. A second completion for C arrives at each cycle from the eviction's start through its write-back, one run per offset. Both must leave in order, and a CTX_STATE read after the refill must show C's lists.
- Waiting connection made hot (choice faults 6, 7). C is evicted with work and waits. A completion for C arrives at each cycle of C's dequeue, one run per offset, and C is then evicted again with work. C must hold one entry and leave the waiting list once, and each PDU must leave once.
- Dequeue held by chained claims (choice misses ``choice_stalls``, ``choice_entries``). All entries free and one connection waiting. A CTX_STATE read starts with its dequeue, and 31 completions for other cold connections arrive so that each claims in the cycle the last refill is taken. In a second run, window grants for cold connections in the bank of each claimed connection issue in the two cycles before its refill. The wait states of the read are recorded. Release 1.1 is expected to exceed 32 in the second run.
- Lookup retries (choice miss ``choice_retry``). A CTX_STATE read of C just after a completion for C claims its entry, and a window grant for a cold connection in C's bank (the same ``conn[1:0]``) every 5 cycles, timed to issue in the second REQUEST_RESULT cycle. The wait of the read grows for as long as the grants go on.

What the models leave out
-------------------------

- The ownership model uses one message slot for W1 and W2, makes an append's match and apply one step, and makes an APB access one step when it is not held. The hold of O2 applies to a matched append as well, and the model does not show that case.
- The ownership model tracks list lengths, not list contents. The order of the refill merge (bank lists first, lists built while filling behind them, with one link write) is not checked. Deficit, the round bit, the R2T limit, the SQ head and the stale-release check are not modelled.
- Victim choice is free among the busy valid entries, which includes every order the design allows. The liveness property shows that draining is reachable, not that it happens under every schedule, so starvation of a waiting connection by a stream of appends to other connections is not excluded.
- One bank and one write queue stand for the credit and context macros. With two macros the entry is freed only when both write-backs have left their queues.
- The waiting FIFO is held as a list of connections with a waiting bit at the owner. Its links through the context banks are not modelled, and the next-connection field obeys the same ownership as the waiting bit (O6).
- The pipeline model has one payload bank and one link bank, response lists only, and no refill or eviction of entries. The R2T list uses the same pop path and is not modelled, and neither is the return of write-command indices by releases.
- Eligibility in the pipeline model depends only on the list state, so credit, deficit and the builder's ``pick_allow`` appear only as freedom to pick or not.
- A free index can be taken in the cycle it is returned, which is earlier than a registered free vector allows and so covers it.
- The choice model keeps only the subject's lists, quantum and waiting bit. Credit, deficit, the R2T count, the links of the waiting list and the subject's EVICT_LINK write are not modelled.
- The choice model takes every refill at its first offer. The hold behind cold updates of the refill's own connection (``claim_conflict``), a cancel and a refusal for link room would each hold the refill longer and lengthen the waits above. A speculative read is never taken.
- In the choice model a pop is taken whole at the pick, and the subject's ``evict_quiet`` waits for the pop and for its stage C append. Window and release applies, and an append held in stage C for link room, are not modelled. Appends of other connections do not use stage C, claims are limited by free entries only during a dequeue, and ``entry_free_any`` is always set.
- The choice model leaves out the CTX_QUANTUM read (it reads the bank, whose quantum is checked against the last write in every state), the DEFAULT and STALE_RELEASES accesses, zero writes, resets and the sweep. The timing runs check the bound for the bank path.
- The choice runs and known misses run on four threads, so their traces can differ between runs.
