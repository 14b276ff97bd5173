Protocol models
===============

The hot set caches the context of the connections that have work, while window grants, releases, appends and APB accesses keep arriving for the same connections. Two Murphi models check the two places where an update can be lost: the ownership of a context between the banks and the hot set, and the context pipeline that pops and appends the lists. Both are checked with Rumur, whose generated checker is compiled with ``-O2 -mcx16`` and runs on four threads.

``make model`` generates, compiles and runs both models in ``build/model`` and then runs each planted fault (see below). It fails when a model reports an error, when a planted fault is not caught, when Rumur or the compiler is missing, or when a checker runs longer than 300 s.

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

Results
-------

Command: ``make -C model all`` (Rumur 2025.02.02, gcc 12.4, four threads for the models, one for the planted faults). The whole target took 4 min 15 s.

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
     - 34 s
     - no error, liveness proved
   * - pipeline
     - 3,118,315
     - 16,072,395
     - 151 s
     - no error, liveness proved

Planted faults
--------------

Each model holds a constant ``FAULT``, 0 in the checked runs. The Makefile writes a copy of the model with ``FAULT`` set under ``build/model`` for each fault and requires the checker to report an error. Each fault removes one of the rules below, so each is also the counterexample that shows the rule is needed. All eleven were caught in the run above.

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
- APB access during refill and eviction (O4, ownership fault 3). An APB write of CTX_QUANTUM and a read of CTX_CREDIT for C reach the core at each cycle from 1 to 4 after C's completion while C is cold, and again during an eviction of C. The access must complete after the fill or eviction, the read must return the committed credit, and the written quantum must survive.
- Grant during eviction (O2, O3, ownership fault 5). ``HOT_ENTRIES`` connections are hot with work and credit at or below zero, and a completion for one more connection forces the eviction of connection C. Window grants and releases for C are offered on every cycle from the completion until C is refilled. CTX_CREDIT and the R2T count of C must account for every grant and release.
- Evicted with work (O5, O6, ownership fault 6). More busy connections than entries (``HOT_ENTRIES`` + 8), each with queued completions and credit granted in small steps so that victims are evicted with work and some of them receive appends while they wait. Every queued PDU must leave before the end of the run, and no connection may stall with work.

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
