Mirepoix-TXS specification
==========================

Mirepoix-TXS is the NVMe/TCP target transmit scheduler of the storage-offload
NIC. One instance serves one 200 Gb/s port and 1,024 connections, and the NIC
has two. The back end hands it completions and write commands that await host
data, the DMA engine hands it C2H data descriptors and H2C-complete releases, and
the TCP engine hands it send-window grants. Each cycle the block can send one PDU
header (CapsuleResp, C2HData or R2T) with its routing to the TCP transmit engine.
Connections are chosen by deficit round robin, within each connection's
send-window credit and, for an R2T, below its outstanding-R2T limit.

The block is one flat level in ASAP7 with 16 SRAM macros and, at its default of
32 hot-set entries, about 80,000 synthesized standard cells (section Size of the
hot set). It closes at 1.05 GHz at SS (0.63 V, 100 C), with hold also closed at
FF. What is seen at the ports and registers is given in Mirepoix-TXS interface,
and this note does not repeat it.

.. list-table:: Names
   :header-rows: 1

   * - item
     - name
   * - top module
     - ``mirepoix_txs``
   * - sign-off configurations
     - ``signoff/mirepoix_txs.toml``, and ``signoff/mirepoix_txs_eco.toml`` for
       the kit update, both with the locked limits
   * - corners
     - SS (setup), TT (power and IR drop), FF (hold)
   * - clocks
     - ``clk`` 952 ps, shared with the TCP engine, and ``pclk`` 8 ns,
       asynchronous to ``clk``
   * - modes
     - ``func``, and ``shift`` with ``scan_en`` high and both clocks at 10 ns
   * - resets
     - ``rst_n`` (core) and ``presetn`` (APB), both active low
   * - sizing parameter
     - ``HOT_ENTRIES`` of the top, default 32, below the planned range of 64 to
       160 for the reason given in section Size of the hot set

Work and lists
--------------

Every connection has two FIFO lists of payload entries:

- the response list, holding completions and C2H descriptors together in arrival
  order,
- the R2T list, holding write commands that wait for their R2T.

Because completions and descriptors share a list, a CapsuleResp can never pass
an earlier C2HData of its connection, which NVMe/TCP requires for a read. It also
keeps a C2HData behind an earlier CapsuleResp, which the protocol allows. No
arrival stamps are needed. R2Ts are independent of the response list.

A PDU costs its length in bytes: 24 for a CapsuleResp or an R2T, and 24 plus the
data length for a C2HData. A C2HData carries at most 1 MiB, so a cost is at most
1,048,600 and fits in 21 bits. The link word of an entry holds the index, kind
and cost of the next entry, so a pop learns the new head's cost and kind without
reading the payload.

Scheduling
----------

Connection state
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - field
     - width
     - rule
   * - credit
     - 24 bits, signed
     - a grant adds, a pick subtracts the cost. Saturates at +(2^23 - 1) and
       -2^23.
   * - deficit
     - 22 bits, signed
     - a pick subtracts the cost, down to -2^21 at most. A round advance adds the
       quantum.
   * - quantum
     - 18 bits
     - never 0
   * - R2T count
     - 4 bits
     - R2Ts sent and not released, never below 0
   * - R2T limit
     - 4 bits
     - 1 to 15, never 0

The ranges follow from the costs. A pick needs credit above 0, so it leaves the
credit above -1,048,600, far from -2^23. The deficit is positive only after a
round advance, so it stays below the largest quantum (262,143), and the floor of
-2^21 is twice the largest cost.

Pick
~~~~

An entry of the hot set is *ready* when it is valid (neither filling nor
evicting), its credit is above 0, and either its response list has a head that
is not being fetched, or its R2T list has a head that is not being fetched and
its R2T count is below its limit. A ready entry is *in the round* when its
deficit is above 0.

Each cycle that ``pick_allow`` is high, the pick grants round robin over the
entries in the round. When none is in the round, it grants round robin over the
ready entries instead, which we call the fallback. The two searches keep
separate pointers. The search in the round starts at the entry after the last
grant in the round, and the fallback starts at the entry after the last fallback
grant. Each wraps from the highest entry to entry 0, and after a core reset both
start at entry 0. A grant of one kind never moves the other pointer, so ready
entries of equal quantum and load get equal shares of the fallback.

Both kinds of grant charge the cost to credit and deficit, and an R2T adds 1 to
the count. When both lists of the granted entry may go, a toggle in the entry
picks between them and flips at each of its picks.

The pick loop closes in one cycle: the registered ready and in-round vectors,
the arbiter with its two pointers, and the next state of the granted entry. The
granted entry's credit and deficit after the charge decide its eligibility for
the next cycle's pick, and its eligibility is false while the popped list's next
head is fetched. No pick uses stale credit or deficit.

Rounds
~~~~~~

An entry *holds the round* when it is valid, its credit and deficit are above 0,
and it has work: a response head, or an R2T head with the count below the limit,
whether fetched or not. When no entry holds the round, the round advances as a
registered event in the next cycle: every valid entry with work and a deficit at
or below 0 adds its quantum, all in parallel. An entry joins the round only once
its deficit is above 0, so a PDU larger than several quanta waits several rounds
for its in-round turn, as in plain deficit round robin, but never forever. When
an entry is written back with both lists empty, a positive deficit is cleared to
0, and debt is kept.

These rules come from four failures of simpler ones:

- Adding the quantum only at a pick lets a deficit below 0 after a large PDU
  stop its connection for good (quantum 4,096, an 8,192-byte C2HData leaves
  -24). Every advance therefore tops up every entry with work and no deficit.
- Requiring credit of at least the cost blocks a C2HData larger than the peer's
  window for good (256 KiB of credit, 512 KiB of data, nothing in flight, so no
  grant comes). Credit above 0 is enough, and the TCP engine segments within the
  real window.
- Letting the round end while a member only fetches its next head makes quanta
  meaningless, because every fetch gap starts a new round. Fetching members keep
  the round open, and the fallback fills the gaps.
- Without the fallback, deficit debt costs whole cycles. Sixteen connections
  sending 8,192-byte PDUs with a quantum of 4,096 need two advances a round, and
  each costs a cycle without a pick. The reference model gives 80.0% of one
  header a cycle for that case without the fallback and 100% with it (test
  ``test_r2_5_deficit_debt_keeps_rate``). The same debt would also delay a cold
  completion: after a 1 MiB C2HData with a quantum of 65,536 the deficit is
  -1,048,600 and needs 17 advances, and the model gives 43 cycles of latency
  without the fallback and 11 with it (``test_r2_5_deficit_debt_keeps_latency``).

Rate
~~~~

A popped list's next head is written back five cycles after its pick (grant,
read port, link read, link registered, head written), so a list can be picked
again every five cycles. Five hot connections with work therefore sustain one
header a cycle, and four give at most four headers in five cycles. The workload
keeps 16 connections busy. With more busy connections than entries, refills
stall the pick now and then.

Order
~~~~~

Headers of one list leave in arrival order. A completion and a descriptor of one
connection transferred on the same edge enter the response list descriptor first.
Across connections the order is free within the rules above. For the testbench,
the drr run compares the bytes sent by each connection over its steady window,
with at least six connections backlogged and credit open, with the reference
model under the same input. The tolerance is the connection's own largest cost
plus its own quantum, or 5% of its bytes, whichever is larger. We set it by
reasoning about the model's timing, which differs from the RTL's by a cycle or
two at a refill or a memory conflict. The drr run checks every connection of its
two cases in this way.

Transfer tags and releases
--------------------------

Each accepted write command takes a payload index, and that index is the R2T's
transfer tag with the reset generation: TTAG is ``{5'b0, generation,
index[9:0]}``. The index is freed only by the accepted release of its R2T or by
a core reset, never at the pick, because a second R2T with the same tag could
otherwise go out while the first is outstanding. An outstanding bit per index is
set when the R2T is picked and cleared by its accepted release.

A release is accepted when its generation is current, the outstanding bit of its
index is set, and the connection stored in that index's write command equals the
release's connection. The stored connection is read from the payload pool, so a
release competes with header-path reads for a bank and ``rel_ready`` can drop for
a cycle. An accepted release takes 1 from the count and frees the index. Any
other release is dropped and counted in STALE_RELEASES, which saturates at
65,535. ``rel_ready`` consumes every release.

The generation flips at the end of each core reset. While ``rst_n`` and
``presetn`` are both asserted, the generation is set to 0 and stays 0 after
release (section Resets).

Two weaknesses remain, and we accept both:

- A core reset that overlaps an APB reset restarts the generation at 0. If it was
  0 before, a release from before the reset matches, and it is accepted if a new
  R2T of the same connection now holds the same index.
- The generation is one bit, so a release that outlives two core resets matches
  in the same way.

Hot set, ownership and eviction
-------------------------------

The hot set is a write-back cache of the context of up to ``HOT_ENTRIES``
connections with work. An entry holds the pick fields (connection, credit,
deficit, R2T count, list flags, head kind and cost, toggle) and the side fields
(SQ head, quantum, R2T limit). The head and tail of each of its two lists are
kept in a list module of the entry's own (``txs_hotset_list``), and the append
stage reads the tail from there, so an append never needs the one read port.
While a connection is hot its banks are stale for credit, deficit, count and
lists, and every update of those goes to its entry.

Four write ports reach every entry:

- W0, pick: charges credit and deficit, counts an R2T out, and later writes the
  popped list's new head, kind and cost.
- W1, window: adds a grant to credit.
- W2, release: takes one from the R2T count.
- W3, work: an append and the SQ head of a hot connection, refill insertion,
  eviction, and APB access to a hot context, one operation a cycle.

All four can hit one entry in one cycle, except that a grant and a charge never
meet: an entry whose grant applies in the next cycle sits out that pick, so one
adder serves both. The append, window and release ports each find their entry
by comparing the connection against every claimed entry. W0 and the context
name the entry directly.

Claim and refill
~~~~~~~~~~~~~~~~

An entry is free, filling, valid or evicting. On a miss, an append claims a free
entry at once in the filling state, and from then on W1, W2 and W3 match it.
Nothing matched while the entry fills is lost or overwritten by the refill:

- grants and releases are held beside the hot set, summed, and applied in the
  cycles after the refill,
- an append waits in the append stage and the refill writes it behind the
  bank's list in the same cycle, with one link write,
- an APB context access waits until the entry is valid.

The refill itself waits behind any cold update of its connection that was
queued before the claim, and reads what that update wrote.

Eviction
~~~~~~~~

An entry is evicted only when an entry is needed: for a cold append that waits,
or for the waiting head whose work can go. An entry whose lists are both empty
stays hot until then, and counts as idle, so the block can still sleep. The
victim is, in this order:

#. an entry with both lists empty, when an entry is needed, or when no entry is
   free and the claim that took the last one has been refilled,
#. an entry that is blocked (credit at or below 0, or only R2T work at its
   limit), when an entry is needed,
#. an entry whose deficit is at or below 0, which is out of the round, and which
   has been picked since its refill, when an entry is needed.

A refilled entry often has a deficit of 0, so without the last condition the
next stalled claim could take it again before it ever sends. Within each kind the
lowest-numbered entry is taken. No update to an evicting entry is lost. One
matched before the entry closes lands in the entry and is read out with it, and
one after the close goes to the banks as a cold update, which is ordered behind
the write-back.

Waiting connections
~~~~~~~~~~~~~~~~~~~

A connection evicted with work waits in a FIFO kept as a linked list through the
context banks (the waiting bit and next field of the context word). It joins the
tail in its own write-back. When an entry is free, the head takes it. When none
is free, the heads are examined in turn, each with one read of its words: a head
whose lists have emptied leaves, a head whose work can go (credit above 0, and a
response head or an R2T head below its limit) gets an entry by eviction, and any
other head moves to the tail. While an entry is made for the head, cold appends
may not claim a free entry. A pass examines as many heads as the FIFO holds, and
a new pass starts whenever a connection joins, or a window grant, a release or a
limit write reaches a waiting connection, since only these can let a waiting
connection go. A head that cannot go is never given an entry by eviction,
because it would only hold it. A cold append that finds no free entry waits in
the append stage until an eviction frees one, and does not join the FIFO. After
each eviction made for a cold append, the FIFO's next step goes before the next
eviction. One claim and one eviction are in progress at a time.

A waiting connection whose work can go therefore gets an entry within one pass.
Each head ahead of it costs at most about 12 cycles of the context if it cannot
go, and one eviction and one refill (about 40 cycles) once a victim exists if it
can. A victim exists once an entry empties, blocks, or has been picked and is
out of the round, which with ``hdr_ready`` high takes at most one round of
picks. APB accesses to the core go before both. With W connections waiting,
the bound is W times these costs.

Without the eviction of entries out of the round, a cold connection could wait
forever: with every entry held by connections that each keep two or more
completions refilled before they drain, one more connection never gets an
entry. The reference model shows it with four entries (test
``test_r2_1_connection_outside_hot_set_gets_an_entry``).

The linked FIFO needs four rules:

- A connection is in the FIFO at most once. Its waiting bit is set when it
  joins and cleared only when it leaves the head.
- A connection that claimed an entry through an append while still in the FIFO
  keeps its place and is skipped when it reaches the head.
- A head that moves to the tail keeps its waiting bit, and the old tail's next
  field is written with it. Its own next field is written when the next
  connection joins behind it.
- The waiting bit and next field are never written back from a hot entry's copy.
  The eviction write-back keeps them from the bank, together with the quantum
  and R2T limit.

Pop and append on one list
~~~~~~~~~~~~~~~~~~~~~~~~~~

A list of one entry can be popped while an entry is appended to it. The pick
sets a popping flag on that list, and an append that finds the flag set and the
tail equal to the popped entry writes the new entry as the list's next head
itself. W0's later head write for that list is then dropped. A read of an
address with a write still queued takes the queued data, so the walk never reads
a stale link. The cycles are given in section Core microarchitecture.

Payload pool
------------

The four 256x128 payload macros form one pool of 1,024 entries. The index's bits
[9:8] select the bank and bits [7:0] the address. A PDU costs one write at
arrival and one read at its pick, so a kind kept in one single-port macro could
reach only half a header a cycle, and one C2H macro with two 4 KiB C2HData and a
CapsuleResp per read gives at most three quarters. Each kind keeps its capacity
through its own count: at most 512 completions, 256 C2H descriptors and 256 write
commands held. A port's ready is low while its kind is at its count.

- CapsuleResp and C2HData entries are freed when their payload has been read for
  the header.
- A write command's entry is freed only by its accepted release or a core reset.

A new entry is written into a bank that no header-path read uses in that cycle,
and its link word lives in the link macro of the same number.

Memories
--------

All 16 macros are the kit's single-port SRAMs. They take one read or one write a
cycle, and give read data 218 ps after the clock edge in the typical view, which
sign-off derates by 10%. Connection state is banked by ``conn[1:0]`` and addressed
by ``conn[9:2]``.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - instance
     - macro
     - contents
   * - ``u_crd0..3``
     - fakeram_256x64
     - credit, deficit and quantum of one connection bank
   * - ``u_ctx0..3``
     - fakeram_256x128
     - SQ head, R2T count and limit, list heads and tails, waiting FIFO link
   * - ``u_pay0..3``
     - fakeram_256x128
     - the payload pool
   * - ``u_lnk0..3``
     - fakeram7_256x32
     - list links of the payload bank of the same number

.. list-table:: Word layouts
   :header-rows: 1
   :widths: 14 16 70

   * - memory
     - bits
     - field
   * - u_crd
     - [23:0]
     - credit
   * -
     - [45:24]
     - deficit
   * -
     - [63:46]
     - quantum
   * - u_ctx
     - [15:0]
     - SQ head
   * -
     - [19:16]
     - R2T count
   * -
     - [23:20]
     - R2T limit
   * -
     - [24]
     - response list not empty
   * -
     - [34:25]
     - response head
   * -
     - [44:35]
     - response tail
   * -
     - [45]
     - response head kind (0 CapsuleResp, 1 C2HData)
   * -
     - [66:46]
     - response head cost
   * -
     - [67]
     - R2T list not empty
   * -
     - [77:68]
     - R2T head
   * -
     - [87:78]
     - R2T tail
   * -
     - [88]
     - waiting
   * -
     - [98:89]
     - next waiting connection
   * -
     - [127:99]
     - 0
   * - u_lnk
     - [9:0]
     - next index
   * -
     - [10]
     - next kind (0 CapsuleResp, 1 C2HData, 0 on the R2T list)
   * -
     - [31:11]
     - next cost
   * - u_pay
     - [127:0]
     - the port word: a CQE with the six flags over [69:64], a C2H descriptor
       as received, or a write command as ``{32'b0, wcmd_data}``

The CQE's SQHD field is replaced when the header is built, so the flags can sit
over it. Every macro has an arbiter in its owner. Header-path reads go first,
writes wait in a two-entry queue, and a read of an address with a write still
queued takes the queued data.

Each macro sits behind a wrapper (``txs_sram_256x128``, ``txs_sram_256x64``,
``txs_sram_256x32``) with the ports ``clk``, ``scan_en``, ``enable``, ``write``,
``address[7:0]``, ``write_data`` and ``read_data``. Read data appears in the cycle
after the access, and chip enable is held low while ``scan_en`` is high. The
kit's Verilog models of these macros OR the written data into the word, so they
cannot clear a bit. The testbench and sign-off use the project's own behavioural
model of each macro, which drives read data to X while chip enable is low.

Core microarchitecture
----------------------

Cold completion
~~~~~~~~~~~~~~~

A completion for a cold connection, with credit open, no contention and the
block idle, goes through these steps. A step happens in the cycle shown and is
registered at its end.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - step
   * - 0
     - transfer at the port
   * - 1
     - gated regions wake. Port register, arbitration and pool allocation into
       the hot set's append buffer, payload write registered. The idle context
       latches the connection for an early bank read.
   * - 2
     - stage B: the connection is compared with every claimed entry, and on a
       miss the first free entry is claimed (filling). Early read of ``u_crd``
       and ``u_ctx`` issued.
   * - 3
     - stage C: the append is written as head and tail. The context confirms the
       early read.
   * - 4
     - W3 refill: entry valid, eligibility from the bank data
   * - 5
     - pick
   * - 6
     - read port gives the head index and SQ head, ``pick_fire`` high
   * - 7
     - payload and link reads
   * - 8
     - macro data, with forwarding from the write queues
   * - 9
     - ``bld_valid`` high at the builder. W0 writes the popped list's new head.
   * - 10
     - the same list can be picked again. The builder registers the header.
   * - 11
     - ``hdr_valid`` high

The limit is 12 cycles. Two conditions keep the table:

- The regions must take the edge that ends cycle 1, so the wake enable is formed
  from the registered port valids without a further register.
- The fallback picks a fresh entry whose deficit is at or below 0 in cycle 5.

A cold update takes the context's issue slot ahead of the early read. A window
grant of the same connection transferred one cycle before the completion reaches
the context in cycle 2 and issues as it arrives, together with a release of the
connection that arrives in the same cycle. The early read then issues in cycle
3, behind the update, and ``hdr_valid`` rises in cycle 12.

For a hot connection the append is written in stage C, in cycle 3, so the pick
can follow in cycle 4.

Pick loop
~~~~~~~~~

The loop runs from the registered ready and in-round vectors through a
four-tier arbiter (in the round above the round pointer, in the round, ready
above the fallback pointer, ready) to the next eligibility of every entry. Each
pointer is a mask of the entries above its last grant. The OR prefix of the
winning tier, which the arbiter forms to find its first request, already marks
the entries above the grant, so the mask of that kind of grant is loaded from it
in the grant cycle. The next cycle's search therefore starts after this cycle's
grant, and no logic follows the grant on the way to the masks. The eligibility after a
pick compares credit and deficit with the cost (credit above the cost, deficit
above the cost), so no adder sits in the loop. A window grant and a pick share
the credit adder and never meet, because an entry whose grant applies in the next
cycle sits out that pick. The round advance is registered, and an entry picked
in the advance cycle gets its quantum one cycle later. The cycle after an
advance never advances again.

Claims and refill
~~~~~~~~~~~~~~~~~

Every claim, by an append miss or by the waiting FIFO's head, queues a refill in
the context. A refill waits behind any cold update already queued for its
connection. A cold update that finds its queue empty issues in the cycle it
arrives, and a grant and a release of one connection that arrive together then
issue as one read-modify-write. A read of a connection whose words the last
stage writes in the same cycle takes the written words, where a read of another
connection in that bank waits a cycle. A cold update that arrives in the cycle
of the refill read cancels the refill, which is then read again behind the
update. Grants and releases that
match a filling entry are saved beside the hot set and applied in the cycles
after the refill. If the bank's list is not empty, the claimed append goes
behind it with one link write. A grant or release for a connection whose append
entered the hot set in this cycle or the last one waits a cycle, until that
append has claimed its entry.

Eviction steps
~~~~~~~~~~~~~~

The context does one operation at a time. An eviction goes through these steps:

#. The victim is chosen as in section Eviction, and the entry closes one cycle
   after the request. It is no longer matched, and later updates go to the banks
   as cold updates.
#. Updates matched before the close are applied within two more cycles, and the
   context waits until no fetch, append, grant or release of the entry is in
   flight.
#. The pick is held for one cycle, and the entry is read out through the read
   port in that slot.
#. Both banks are written by read-modify-write, keeping the quantum, R2T limit
   and waiting fields from the bank. A positive deficit is cleared when both
   lists are empty.
#. A connection that still has work, and is not in the FIFO, joins its tail in
   the same write, and a second write links it behind the old tail. A FIFO head
   found hot is skipped when it comes up.

Popping flag
~~~~~~~~~~~~

With the pick in cycle t:

- The pick sets the list's popping flag, and notes whether the popped entry is
  the tail.
- An append in cycle t itself links behind the old tail. The link read of cycle
  t+2 takes its queued link write by forwarding.
- An append from t+1 to t+4 that finds the popped entry still the tail writes
  itself as the list's head, writes no link word, and marks the head as taken.
- W0 in t+4 clears the flag. Its head write is dropped when the head was taken
  or an append takes it in the same cycle. Otherwise W0 empties the list when
  the popped entry was the tail, and writes the next index as head in all other
  cases.
- A popped CapsuleResp or C2HData index returns to the pool at the head write,
  not at the payload read.

These are rules P1 to P4 of Protocol models, section Rules decided from the
models.

Where updates meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - meeting
     - outcome
   * - window grant and a pick of one entry
     - never in one cycle, the entry sits out the pick
   * - release and an R2T pick of one entry
     - combined in the count, which never goes below 0
   * - W3 and W0 on one list
     - W3 wins
   * - grant or release while the entry fills
     - saved, applied after the refill
   * - grant or release matched before the claim
     - a cold update, and the refill waits behind it
   * - grant or release while the entry is evicted
     - before the close into the entry, after it a cold update applied to the
       written-back word
   * - APB read of CTX_CREDIT, CTX_DEFICIT or CTX_STATE, hot connection
     - found through stage B, read through the read port, which holds the pick
       for one cycle
   * - APB read of CTX_QUANTUM or CTX_R2T_LIMIT
     - read from the bank, hot or cold
   * - APB write of a quantum or limit, hot connection
     - written to the entry and the bank. A limit write holds the entry out of
       the next pick.
   * - APB access while the entry fills or is evicted
     - waits until the entry is valid or freed
   * - release with a wrong generation, an index not outstanding, or a wrong
       connection in the payload
     - consumed, dropped and counted
   * - release whose tag is already in the check pipeline
     - waits until the first one is decided

Known weaknesses
~~~~~~~~~~~~~~~~

These are known in the built core and are not fixed:

- An entry costs far more than planned (section Size of the hot set).
- Deficit round robin is approximate, because the fallback fills the gaps, so
  unequal quanta set the byte shares only roughly.
- An entry cannot be picked in the cycle its grant applies.
- Every eviction and every hot APB read of credit, deficit or state costs a pick
  slot.
- Window and release stages stall while their target fills or takes an append
  in that cycle or the one before, and appends stall behind an append to a
  filling entry.
- The context reads both banks for every append while it is idle.
- A release check or a queued bank write can starve if one bank is read every
  cycle.
- The victim encoder is fixed-priority, so low-numbered entries are evicted
  first.
- A bank is not allocated from in two cycles running, so the append rate halves
  when only one bank has free entries.
- Overlapping core and APB resets restart the generation at 0 (section Transfer
  tags and releases).
- Release 1.1 bounds an APB access to the core only where no same-bank stall
  delays a refill of a claim chain, no grant stream stalls the refill of an
  entry that an access waits for, no link write waits for its bank, and no
  access was dropped by ``presetn`` (section APB wait bound).

Output stage and back-pressure
------------------------------

The builder keeps a FIFO of eight headers on the free-running clock and drives
``hdr_valid`` and ``hdr_data`` from its registers. It counts the picks in flight
(from ``pick_fire`` to the FIFO) and holds ``pick_allow`` low early enough that no
header is lost while ``hdr_ready`` is low. ``hdr_ready`` drives only the load
enables of the output stage and its read pointer, because the output register
must advance on the edge where a transfer happens.

Eight entries is the least that keeps the full rate. A grant in cycle p reaches
the FIFO at the end of cycle p+5, and ``pick_allow`` is registered, so when the
builder decides about a pick in cycle t+1, the picks of cycles t-5 to t are still
on their way (six), one header sits in the FIFO leaving, and the pick being
allowed makes eight. Every further cycle of lag in counting the picks needs one
more entry.

APB and context access
----------------------

The APB registers live on ``pclk``. Accesses to the core (STALE_RELEASES and the
CTX registers other than CTX_CONN) cross to ``clk`` through a four-phase
handshake (``txs_handshake``), and ``apb_ready`` stays low until the core answers.
The zero checks on quantum and limit are made on the APB side before forwarding.
In the core, a hot context is read from and written to its entry through W3, and
a cold one through the context pipeline to the banks. W3 arbitration must give an
APB access a turn within the 32 ``pclk`` cycles that the interface allows, even
while appends use W3 every cycle.

DEFAULT_QUANTUM and DEFAULT_R2T_LIMIT are also kept as a copy in the core, which
the sweep uses. The APB side sends both again after every core reset, and
STATUS[0] is set only once both have arrived, so that the core copy matches the
APB copy before any context access is served.

APB wait bound
--------------

An access to the core must end within the 32 ``pclk`` cycles of wait that
Mirepoix-TXS interface, section APB registers, allows, which is 256 ns counted
from the edge where an access with no wait would end. The wait has a fixed part
and a wait for a turn in the context pipeline.

.. list-table::
   :header-rows: 1

   * - step
     - ``clk``
     - ``pclk``
   * - request synchronizer, phase and two flops
     - 2
     -
   * - ``cfg_valid``, then ``request_pending``
     - 2
     -
   * - lookup, bank read or entry readout, response (IDLE to RESPOND)
     - 9
     -
   * - ``acknowledge`` after ``cfg_done``
     - 1
     -
   * - acknowledge synchronizer, phase and two flops
     -
     - 2
   * - ``response_valid``, ``apb_ready`` and the completing edge
     -
     - 3

The fixed part is 14 ``clk`` and 5 ``pclk`` cycles, 53.3 ns or 6.7 ``pclk``
cycles (6.9 with two issue stalls of the bank read). An access whose
``request_pending`` lasts P core cycles ends within (P + 5) x 0.952 ns + 40 ns,
so P may be at most 221 cycles. That leaves at most 210 core cycles, about 25
``pclk`` cycles, for the wait for a turn.

Were a needed eviction served before a waiting request, every eviction would go
first under eviction churn, each taking 11 to 20 cycles, and the wait for a turn
would have no bound (101 ``pclk`` wait states in the apb run's churn phase on
release 1.0, which had that order). The choice in IDLE is therefore:

- a waiting request goes before an eviction and before a step of the waiting
  list,
- after each response (``cfg_done``) one eviction goes first, even before a
  request that arrives meanwhile (``evict_turn``, cleared when an eviction
  closes its entry),
- apart from that one, no eviction starts while a request waits, also while it
  waits for a refill to end,
- after each eviction made for a cold append, the waiting list's next step goes
  before the next eviction (section Waiting connections).

An eviction start clears the turn, and only a response sets it again, so at
most one eviction precedes a request: either the one in progress when it
arrives, or the one that has the turn. Evictions cannot starve either, because
the handshake allows one request at a time and the IDLE cycles after each
response serve a waiting eviction.

The operation choice model (Protocol models, section Operation choice model)
counts the cycles of ``request_pending`` against the 221, for the sequencer as
it was before the waiting list's examination steps. A request can also find one
such step in progress (a read of the head and a link write, about 12 cycles),
which the model does not cover. With no same-bank
stall of a refill, the worst case is 192 cycles, at most 28 wait states: a
dequeue that waits in DEQUEUE_REFILL while 31 cold appends claim entries one
after the other, two lookups that find the entry filling, the eviction that has
the turn, a refill and the access with both issue stalls. An eviction starts at
most 170 cycles after it is needed. The 1.0 order, planted in the model, misses
the bound.

The bound does not hold without that assumption, and these cases stay open:

- An access to a filling entry looks it up again every 5 cycles.
  ``request_block`` holds the refill in four of them, and a cold update to the
  same bank issued two cycles earlier can stall it in the fifth, so a grant
  stream in that phase keeps the access waiting. The apb run's retry phase
  reaches it in the RTL. Holding a retried lookup in IDLE until the refill is
  taken would end it.
- In the model, each refill of a claim chain can take up to two same-bank issue
  stalls, and with 31 chained claims DEQUEUE_REFILL then holds the sequencer
  for 184 cycles, because it waits for ``claim_pending``, which each chained
  claim keeps set. With 40 or more entries the model misses the bound even
  without stalls. The model lets other connections claim without counting free
  entries. In the RTL an entry is freed only by an eviction, which starts only
  when no entry is free, so the chain may not be reachable once the hot set has
  filled: the apb run's claims phase found at most one entry free while a
  connection waited, and a longest wait of 8. Leaving DEQUEUE_REFILL when its
  own refill is taken would end the case either way.
- A link write waits while its bank is read every cycle (section Known
  weaknesses). An append to the victim held for link room keeps the eviction's
  quiet wait open, and a refill that needs a link place waits too, so an access
  behind either can wait past the bound.
- ``presetn`` resets only the APB side, so an access dropped while it waits in
  the core runs on there. A core access in the first ``pclk`` cycle after
  release is taken only after the dropped one answers, and can wait for both.

Resets
------

Each domain's reset alone resets that domain, and the other keeps running. Both
are asserted asynchronously and released through a two-flop synchronizer in each
domain (``txs_reset_sync``, flops with asynchronous clear, kept off the scan
chains). Every other flop takes the synchronized reset synchronously, because no
ASAP7 scan flop has an asynchronous reset. A flop that sees ``core_rst_n`` fall
in its setup window may miss it for one cycle, which is harmless because every
core flop it feeds is reset at the next edge.

``presetn`` also reaches ``clk`` through a ``txs_reset_sync`` (``apb_rst_clk_n``),
whose output falls at any time relative to ``clk``. No ``clk`` flop takes it as
data directly. The handshake takes it through a two-flop synchronizer before it
gates the acceptance of a core access and resets the acknowledge, so that the
access registers all see one cycle. The power-on condition, both synchronized
resets asserted, is taken through a two-flop synchronizer once, and only that
registered value sets the generation and the core copy of the DEFAULT values.
Its last pulse arrives two cycles after ``core_rst_n`` rises, so the sweep holds
at address 0 and the generation flips three cycles after ``core_rst_n`` rises.

After ``rst_n`` the context pipeline sweeps the 256 addresses of ``u_crd0..3`` and
``u_ctx0..3`` in 256 cycles: credit 0, deficit 0, quantum and limit from the core
copy of the DEFAULT values, lists empty, not waiting. The pool and its counts are
cleared, and the generation flips. Every core input ready and ``hdr_valid`` stay
low until the sweep ends. The core copy of the DEFAULT values and the generation
survive a core reset alone, and return to 4096, 4 and 0 only while both resets are
asserted together. The core takes a DEFAULT write only while it is ready, so the
sweep writes one value to every address, and the APB side sends a write that
arrives during a core reset or its sweep again once the core is ready. After ``presetn`` the APB registers return to their defaults,
``apb_ready`` is low while it is asserted, and a request in flight is dropped.
What each reset does at the ports, and what an access in the first cycle after
each sees, is in Mirepoix-TXS interface, section Resets.

Clocks, gating and idle power
-----------------------------

The clock enters on the north edge near the middle. Root clock gates (the kit's
ICG, behind ``txs_clock_gate``) drive four regions: the hot set with the pick,
the context pipeline, the builder's header assembly, and the ingress payload path
(allocation, tail table, payload write queues). The port registers, valid and
data, the idle controller, the output skid control and the reset synchronizers
stay on the free-running clock, so a transfer in the first cycle after sleep is
captured whole. The idle controller (``txs_idle``) wakes every region in the cycle
after any input valid register is set, an APB core request is pending or the core
reports work, and stops them 32 cycles after the core reports idle with no input
valid. Synthesis adds finer gating on register enables. Every gate's test enable
is ``scan_en``.

The core skew target is 60 ps over all ``clk`` registers with the gates in, at
every corner and with the 5% derate. Branches below different root gates share
no clock path, so the derate alone adds 5% late on one and 5% early on the other,
about a tenth of the insertion delay. At 300 ps of insertion that is 30 ps, which
leaves 30 ps for the tree itself, so insertion must stay near 300 ps or less. The
skew check's own readings put the derate's share at about 37 ps at SS (late over
early arrival about 1.155 a pin, since the early and late slews differ too),
which leaves about 23 ps for the tree at SS.

The ingress and builder bands are placement regions, and the legalizer keeps
cells of no group out of them. The clock tree is therefore built with the
regions' groups detached, and each clock buffer that lies inside a band then
joins its group. Every clock buffer is held in place from then on, because the
repairs on global routes otherwise push the leaf buffers out of the payload
wall's gap, away from the west port registers that they drive.

The tree is balanced on wires as they will be routed. From placement on, the
layout tool's wire estimates come from the extraction rules that the routed block
and sign-off use, every stage aims at the same 150 ps slew, and the repair on
global routes runs at placement, before the tree. The repair after the tree then
adds about 2,600 cells (run 017) where it added 14,600 (run 013), and no register
moves more than 2 um from where the tree found it. The placement holds cells east
of the payload wall's gap to half the room, since the payload registers that serve
both sides of the wall otherwise pack at the gap's mouth.

Idle power
~~~~~~~~~~

The idle target is standard-cell power with no pending work and APB quiet, at
most 15% of full-load power on the sustained workload. At idle the gated regions
take no clock, the macros are not enabled, and the data is still. What remains
is:

- leakage of every cell, which does not fall at idle,
- the free-running flops and their clock pins: the input port registers
  (440 data bits and five valids, doubled where a port keeps a second register
  behind its registered ready), the output register (225 bits), the readies, the
  idle controller and the synchronizers, about 1,000 flops,
- the clock trunk from the root to the gates.

We budget the 15% as at most 8% for leakage, 4% for the free-running flops and
3% for the trunk. The flop share scales with the 1,000 flops that keep their
clock against the block's whole flop count, 14,743 in the synthesis of commit
bdb935e. Leakage is the share most at risk, because SLVT may take up to 25% of
the instances, so SLVT is placed only where a path needs it. The measured figures
come from one gate-level run of the workload on the routed netlist, split into
its load and idle windows (``make check-idle-power``). On the layout of run 010
the idle window took 3.3 mW of standard-cell power against 43.7 mW under load,
7.6%, with 0.25 mW of leakage at TT, 1.7 mW in the free-running flops and 1.4 mW
in the clock.

Scan
----

There are 17 chains. Chains 0 to 15 run on ``clk`` from ``scan_in[15:0]`` to
``scan_out[15:0]``, each with a sixteenth of the core flops to within a few
flops, stitched by location. Chain 16 runs on ``pclk``. One clock a chain means no
lockup latches. Reset synchronizer flops stay off the chains, and no chain ends
on a synchronizer's first stage. The RTL top declares the scan ports with the
outputs tied low until stitching. In the placement of commit bdb935e the clk
chains held 911 or 912 flops each and the pclk chain 145.

Size of the hot set
-------------------

``HOT_ENTRIES`` is 32 by default, set from the trial syntheses. The planned 128
entries gave far more cells than the plan allowed, and 64 still more than
sign-off fits on this machine, which is about 110,000 synthesized cells:

.. list-table::
   :header-rows: 1

   * - ``HOT_ENTRIES``
     - synthesized cells
     - run
   * - 128
     - 228,227
     - run 001, commit 7469937
   * - 64
     - 125,281
     - run 001, trial at commit 996fda7
   * - 32
     - 78,335 and 78,674
     - run 001 trial at 996fda7, run 002 at commit bba1fa9

The requirements allow the parameter below its range when 64 entries exceed
what sign-off fits, and 32 comes nearest the planned 80,000 cells. The workload
keeps 16 connections busy, which 32 entries hold. The whole sign-off of run 006
(commit 6dd0997) counted 80,407 synthesized cells, and the synthesis of the
reworked core at commit bdb935e gave 86,554.

At 128 entries an entry cost about 1,430 cells, against the plan's 420 to 470.
Most of it is the entry's own state and its write ports:

- about 160 flops, each with an inverter, because the kit's scan flop has only
  an inverted output,
- the adders for credit and deficit, with the precomputed charge,
- the compare of the connection at the append, window and release ports,
- the write muxes that select among the write ports and the refill.

The read port and its readout muxes add about 260 cells an entry. At commit
bdb935e the hot set held 50,561 of the 86,554 cells and 6,699 of the 14,743
flops.

Floorplan
---------

The outline is a 3:2 rectangle fixed at RTL freeze. Its area is the synthesized
cell area, scan flops included, plus the 15,449 um2 of macros, over the starting
utilization of 62%:

- macros: 8 x (16.72 x 84.0) + 4 x (16.72 x 42.0) + 4 x (8.36 x 42.0) =
  11,236 + 2,809 + 1,404 = 15,449 um2,
- core area A = (cells + 15,449) / 0.62, width = sqrt(1.5 A), height = width / 1.5.

Utilization counts cells and macros over the core, as sign-off's figure does. At
32 entries the CI placement of commit bdb935e, from 11,576 um2 of synthesized
cells, derived a core of 260.8 x 173.9 um, and the floorplan check read a
utilization of 61.96% there (63.92% after placement). The band widths are
derived from the same synthesis.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 1f10e6f. From then on an RTL change needs a reason
from a report, a review or a failing test, and each such change is listed with
its run in the run table. The frozen synthesis has 86,554 cells and 14,743 flops,
and 12,649 um2 of cells once the flops are swapped for scan flops. With the
15,449 um2 of macros at 62% and 3:2 it gives this outline, which the floorplan
stage holds from then on and the floorplan check checks. The die is the outline handed to
integration, so it is the 3:2 rectangle. It leaves 2.16 um north and south of the
core, a common multiple of the row height and the M4 and M5 track pitches, and
3.24 um east and west, a whole number of site pairs, so that the core keeps the M1
and site grids of the die's origin. The die area is within the specification's
limit of 47,650 um2.

One RTL change followed the freeze. The waiting phase of the refill run failed
on the frozen RTL: an append's claim that arrived while the context waited for
the lookup of the waiting FIFO's head was taken for the head's own claim, and
the connections queued behind the head dropped out of the FIFO with their work
unsent (section Known weaknesses gave the trace before the change). The context
now takes a claim for the head's only when the hot set marks it as the lookup's
own (``lookup_claimed``). The synthesis of the changed RTL has 86,324 cells,
and the outline stays as frozen.

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - core
     - 260.82
     - 173.88
     - 45,351
   * - die
     - 267.30
     - 178.20
     - 47,633

The 84-um macros stand in pairs, one flush with the south edge and one with the
north, so each pair is a wall with a gap of the height less 168 um. We planned
for a gap of at least 8 um, which needs a height of 176 um. At 32 entries the
height is 173.9 um and the gap about 5.9 um, narrower than the two halos, so the
gap holds only the few rows between the two halos, where repair buffers can
stand. Wires pass it on M2 to M7. The floorplan check passed on this
outline at commit bdb935e, and the router left no violations in runs 006 and
007. The fakeram views
block M1 to M4 only, so signals cross the walls on M5 to M7 (M6 runs horizontal)
and through the gap. No macro is rotated, and each faces its pins toward the
logic it serves.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - band, west to east
     - contents
   * - ingress
     - port registers, pool allocation, release check, append arbitration
   * - payload wall
     - ``u_pay0`` (south) and ``u_pay1`` (north) in R0, facing ingress.
       ``u_pay2`` (south) and ``u_pay3`` (north) in MY, facing east.
   * - list zone
     - payload read mux, write queues, list walk. ``u_lnk0..3``, two on each
       edge, each beside its payload bank.
   * - context wall west
     - ``u_ctx0`` (south) and ``u_ctx1`` (north) in MY, facing the hot set
   * - hot set
     - entries, pick, context pipeline. ``u_crd0`` (south) and ``u_crd1`` (north)
       at its west end in MY, ``u_crd2`` (south) and ``u_crd3`` (north) at its
       east end in R0.
   * - context wall east
     - ``u_ctx2`` (south) and ``u_ctx3`` (north) in R0, facing the hot set
   * - builder
     - builder, output stage, window port registers

Band widths are set from each unit's synthesized area at one target density of
about 55%, not by eye. The hot set holds most of the cells, so it takes about
half the width. A floorplan script checks that the walls, halos and pin channels
fit the height before placement.

The APB registers, the idle controller and the root gates sit at the north edge
near the middle, beside the clock pins. Pins are on the west (back end and DMA)
and east (TCP engine) edges on M4 and M6, and on the north edge (APB, scan,
clocks and resets) on M5 and M7. Signals route on M2 to M7. M8 and M9 carry only
the power grid, which also has M1 and M2 rails and M5 and M6 straps. Static IR
drop stays within 3% a rail, with the macros at 5 mW for each 256x128, 3 mW for
each 256x64 and 2 mW for each 256x32.

Power grid
~~~~~~~~~~

The grid is sized from the current it carries. The limit is the specification's
static IR drop of 3% a rail at TT, which is 21 mV of the 0.7 V supply. The IR
reading of run 015 takes every instance at its power in the sign-off power reading
of the same layout (TT libraries at 0.7 V) and adds to each macro the
specification's IR figure: 5 mW for each 256x128, 3 mW for each 256x64 and 2 mW
for each 256x32. The macro figures rest on the specification, not on a macro
model, since the macros' Liberty is typical only. We take every current as power
over 0.7 V, the supply voltage of that reading.

.. list-table:: Loads of each rail in run 015
   :header-rows: 1

   * - load
     - power (mW)
     - current (mA)
   * - ``u_pay0..3``, ``u_ctx0..3`` (fakeram_256x128)
     - 3.0 to 3.3 read, plus 5
     - 11.4 to 11.9 each
   * - ``u_crd0..3`` (fakeram_256x64)
     - 3.0 read, plus 3
     - 8.5 each
   * - ``u_lnk0..3`` (fakeram7_256x32)
     - 3.0 read, plus 2
     - 7.1 to 7.2 each
   * - standard cells
     - 45.2
     - 64.6
   * - block
     - 154.0
     - 220

The standard cells draw 64.6 mA over the 29,902 um2 of core outside the macros,
2.16 uA/um2 on average. The densest square of one M8 pitch (21.6 um) lies in the
list zone just east of the payload wall, from x 59.4 and y 91.8 um, with 5.65
uA/um2. Per area the link macros draw most (7.2 mA on 351 um2). The worst macro is
therefore a ``u_lnk`` macro with only two M8 straps of the net above it, which is
the case of ``u_lnk0`` and ``u_lnk2`` on the south edge. ``u_lnk1`` on the north
edge, the worst spot before the north-edge pair was added, now has three.

The grid script builds these layers:

- M1 and M2 rails on every row, 0.018 um wide, each net every 0.54 um, joined by
  V1 along their length.
- Core M5 straps, 0.12 um wide, in VDD and VSS pairs every 5.4 um, and M6 straps,
  0.288 um wide, every 5.4 um. An M5 strap meets every rail of its net through a
  V2, V3 and V4 stack (3, 2 and 2 cuts) and every M6 strap of its net through two
  V5 cuts.
- M8 straps, 1.6 um wide, VDD and VSS in neighbouring gaps between M6 pairs, each
  net every 21.6 um, and one more pair near the north edge (VDD at y 172.3 um,
  VSS at y 166.9 um).
- M9 straps, 1.6 um wide, each net every 10.8 um, which are the block's supply
  pins (24 a net). Each M8 and M9 crossing has 14 x 14 V8 cuts.
- A stack from each M5 strap to each M8 strap of its net, with four rows of V5,
  V6 and V7 cuts at a cut pitch of 0.114 x 0.128 um.
- Over each macro, M5 straps of its own in place of the core's M5 and M6, 0.12 um
  wide, each net every 1.08 um over the 256x32 and 256x64 macros and every
  2.16 um over the 256x128 payload and context macros. They reach the macro's M4
  supply pins through two V4 cuts at every crossing and every M8 strap above
  through the same four-row stacks.

The kit's technology LEF gives no resistance at all, neither RESISTANCE RPERSQ on
a layer nor RESISTANCE on a cut. The platform's RC table gives kOhm per um of a
minimum-width wire on M1 to M7 and kOhm a cut on V1 to V8. At the LEF's minimum
widths these are 1.268 (M1), 0.832 (M2), 0.463 (M5) and 0.380 ohm/sq (M6), and a
cut has 17.2 ohm on V1 to V3, 11.8 ohm on V4 and V5, 8.2 ohm on V6 and V7 and 6.3
ohm on V8. The kit gives M8 and M9 nothing. The flow sets 8.4e-3 and 8.9e-3 kOhm
per um at their 0.04 um minimum width (0.336 and 0.356 ohm/sq), and the IR reading
took M7's 0.401 ohm/sq for both. We use the reading's figures, so that estimate
and reading rest on the same resistances. The flow's would lower the M8 share by
16%, well under 0.5 mV.

We estimate the drop of one net from an M9 pin down to two kinds of spot. At a
cell spot each M5-M8 stack carries the load of one M5 pitch by one M8 pitch (5.4 x
21.6 um). The M5 strap between two stacks is fed from both ends, so its drop is an
eighth of that current times its resistance, and the M8 strap between two M9
straps and the rails between two M5 straps are taken the same way. The reading
treats all supply pins of a macro as one node, so a macro's current divides over
its stacks (its own M5 straps of the net times the M8 straps of the net above it).
The M8 strap brings the macro's share from the M9 straps 5.4 um on either side,
and about a third of each stack's current enters the pins through the V4 cuts at
its foot. The table below is printed for VDD by the budget script
(``scripts/grid_budget.py`` with ``--rst``), from the kit's LEF, the platform's RC
table with the reading's M8 and M9 figures, the grid script, the grid DEF and the
power reading of run 015. The worst macro is ``u_lnk2``. All its drops are
estimates.

.. list-table::
   :header-rows: 1

   * - element
     - width (um)
     - pitch (um)
     - cuts
     - resistance
     - densest cells (mA)
     - drop (mV)
     - worst macro (mA)
     - drop (mV)
   * - M1 and M2 rail
     - 0.018
     - 0.54
     -
     - 27.9 ohm/um
     - 0.0165
     - 0.31
     -
     -
   * - M2-M5 stack
     -
     - 5.4
     - 3/2/2
     - 20.2 ohm
     - 0.0165
     - 0.33
     -
     -
   * - M5 strap
     - 0.12
     - 5.4
     -
     - 3.86 ohm/um
     - 0.658
     - 6.86
     -
     -
   * - M6 strap
     - 0.288
     - 5.4
     - 2 to M5
     - 1.32 ohm/um
     -
     -
     -
     -
   * - M5-M8 stack
     -
     -
     - 4/4/4
     - 7.05 ohm
     - 0.658
     - 4.64
     - 0.513
     - 3.61
   * - M8 strap
     - 1.6
     - 21.6
     -
     - 0.251 ohm/um
     - 1.32
     - 0.45
     - 3.59
     - 2.43
   * - M8-M9 via
     -
     -
     - 196
     - 0.0321 ohm
     - 1.32
     - 0.04
     - 3.59
     - 0.12
   * - M9 strap (pin)
     - 1.6
     - 10.8
     -
     - 0.251 ohm/um
     -
     -
     -
     -
   * - M4-M5 via to pins
     -
     -
     - 2
     - 5.9 ohm
     -
     -
     - 0.171
     - 1.01
   * - total
     -
     -
     -
     -
     -
     - 12.64
     -
     - 7.17

The M5 straps and the M5-M8 stacks take nine tenths of the drop at a cell spot,
which is why the stacks have four rows of cuts. The average cell spot estimates
4.8 mV (0.69%), the densest 12.6 mV (1.81%) and the worst macro, ``u_lnk2``, 7.2
mV (1.02%). ``u_lnk1`` estimates 4.4 mV with its three M8 straps.

The rows in the walls' gaps are the one case that is not a plain cell spot. The
gap between a wall's south and north macros is 5.86 um tall and holds four VDD
rails, but no VDD M8 strap runs between y 75.1 and 96.7 um, while the VSS M8 strap
at y 91.3 um crosses every gap. VDD reaches these rows along the M6 strap at y
89.46 um from the wall's ends, and from it through short M5 stubs. The payload
wall's gap is 33.9 um long and its repair buffers draw 0.52 mA, so the M6 strap
adds about 2.9 mV and the stubs and rails about 0.9 mV to the drop at the wall's
end. Taking the wall's east end, beside the densest square, at the densest cell
spot's drop, the gap estimates 16.4 mV (2.35%), 4.6 mV under the limit. The
context walls' gaps estimate 13.5 mV (``u_ctx0`` and ``u_ctx1``) and 15.0 mV
(``u_ctx2`` and ``u_ctx3``) the same way.

Run 015's static reading, with ideal supplies on the 24 M9 pins of each net, gave
14.15 mV (2.02%) on VDD and 10.97 mV (1.57%) on VSS. The worst VDD node is a
repair buffer in the payload wall's gap, at x 43.8 and y 88.83 um, between
``u_pay2`` and ``u_pay3``. The worst VSS node is in the list zone at x 60.1 and y
105.3 um, midway between two VSS M5 straps and 7.6 um below the M8 strap at y
112.9 um, inside the densest square. Half the cells read about 4.2 mV or less on
either net. The worst macro reads 6.65 mV on VDD and 7.33 mV on VSS, both
``u_lnk2``, and ``u_lnk1`` reads 4.23 and 4.86 mV. The reading gives node voltages
only at the M1 pins of the cells and at each macro's joined pin node, so we take
the drop of the upper layers as the reading's current through an element times the
element's resistance, and the rest by difference.

.. list-table:: Estimate and reading of run 015 on the worst paths (mV)
   :header-rows: 1

   * - element
     - VDD gap, estimate
     - VDD gap, reading
     - VSS list zone, estimate
     - VSS list zone, reading
     - ``u_lnk2`` VDD, estimate
     - ``u_lnk2`` VDD, reading
   * - M9 pin
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - M5-M8 stack
     - 4.6
     - 3.6
     - 4.6
     - 3.5
     - 3.6
     - 4.3
   * - M5 strap
     - 6.9
     - 5.6
     - 6.9
     - 5.5
     - 
     - 
   * - M6 strap in the gap
     - 2.9
     - 2.8
     - 
     - 
     - 
     - 
   * - M8, other vias and rails (reading by difference)
     - 2.0
     - 2.1
     - 1.1
     - 2.0
     - 3.6
     - 2.3
   * - total
     - 16.4
     - 14.15
     - 12.6
     - 10.97
     - 7.2
     - 6.65

The estimate lies 15 to 16% above the reading at the cell spots and 8% above it at
the macro, and it names the same worst spots. It is high on the M5 straps and
stacks because the densest load is narrower than the square that the estimate
spreads it over, and the M6 straps share it with the neighbouring M5 straps and
stacks, which the estimate leaves out. It is low on the rails at the VSS spot,
where the worst cell lies midway between two M5 straps and the rails take 1.1 mV
from the cell under the strap to the worst cell. At the macro the reading's stacks
nearest the macro's centre carry 0.615 mA, a fifth over the even share of 0.51 mA,
while the macro's load on M8 is spread wider than the estimate assumes. The
reading has no model of a macro's own supply grid, so its macro figure is that of
the joined pin node.

The reading holds every M9 pin at the supply along its whole length, so all drop
above the pins is the top level's. On VDD the block takes 2.02% of the 3%, which
leaves the top level 6.85 mV (0.98%) from its supply to the pins, and on VSS it
leaves 10.0 mV (1.43%). The estimate would leave 4.6 mV (0.65%) on VDD. Each pin
carries 9.2 mA (220 mA over 24 pins), 52.7 uA per um of its 173.9 um. Where the
top level reaches a pin at points P um apart, the pin's own M9 takes 52.7 uA/um x
0.251 ohm/um x P^2 / 8, which is 2.6 mV at P = 40 um and about 50 mV if the pin
were fed at its two ends only, so the top level straps onto the pins along their
length.

On the handed-off layout, whose grid is the same but whose cells moved with the later flow
steps (run 017), sign-off's reading in runs 019 and 020 gave 11.7 mV (1.673%) on VDD, at a
repair buffer in the payload wall's gap (x 39.0, y 88.83 um), and 10.1 mV (1.442%) on VSS, at a
clock buffer by the north edge (x 124.8, y 176.04 um). The ECO database, read with the kit
update's extraction rules in run 020, gave 12.3 mV (1.755%) and 10.3 mV (1.475%) at the same
two places. That leaves the top level 1.24% on VDD and 1.52% on VSS. The split by element
above was not worked out again for this layout.

Neither a reading with the macros at the specification's figures alone nor a
dynamic reading was run. At the specification's figures alone the macro currents
fall to 40 to 63% of the table's, and the macro drops with them.

Timing budgets
--------------

- Period 952 ps, less 30 ps of setup uncertainty, leaves 922 ps, and the 5% late
  derate on the data path leaves about 878 ps of cell and wire delay. Hold
  uncertainty is 8 ps.
- Inputs: 430 ps outside on the west leaves 952 - 430 - 30 = 492 ps, about
  490 ps, to the port register. 380 ps on the east leaves 542 ps, about 540 ps.
  After the derate that is about 469 ps and 516 ps of delay. The capture clock's
  insertion delay is not counted, and is margin.
- Outputs: the launch clock's insertion counts against the same 492 and 542 ps.
  At 300 ps of insertion, 315 ps derated, about 177 ps on the west and 227 ps on
  the east remain for clock-to-output and the wire, so every output register
  stands at its pin on a short clock branch.
- SRAM reads: 218 ps clock-to-data, derated by 10% to 240 ps. Each macro's read
  data is registered within about 60 um of its pins, because the macro drives a
  long wire poorly and its view is typical only, so the long wires start from
  flops.
- The pick loop is planned at 600 ps after placement, leaving about 280 ps of the
  878 ps for wire and repair.
- Crossings between ``clk`` and ``pclk`` are bounded at 952 ps.

Kit-update ECO budget
---------------------

The late kit update bans FA, HA, XOR2xp5 and XNOR2xp5 in all three Vt and raises
the wire capacitance per unit length by 10% on M1 to M7, in the layer RC and the
extraction rules. It is applied by script at build time, as an ECO on the frozen,
signed-off routed database, under the same limits. At most 10% of standard-cell
instances may be changed or moved, about 8,000 at 80,000 placed.

Synthesis bars ``FAx1`` as well as the kit platform's usual don't-use list of the
weak xp and x1p cells, which already holds HAxp5, XOR2xp5 and XNOR2xp5. The
frozen netlist therefore holds none of the four banned cells, and the whole
budget of about 8,000 is left for the repair of the capacitance increase
(resizing and buffering on the long routes). The synthesis report of the CI run
at commit bdb935e counts 0 of each. Barring ``FAx1`` has a cost: at 64 entries
it raised the cells from 130,186 to 135,422 and the estimated worst slack from
-360 to -525 ps (run 001, commit 20cd61d), because the adders are then built
from slower gates. The long routes keep setup slack for 10% more wire
capacitance.

The budget is counted between the frozen and the ECO DEF by the own check
``check-eco-budget``. Every logic cell counts, tie cells and clock buffers
included, as one change if it is added, removed, resized or swapped to another
master, or moved or turned. A cell that is resized and moved counts once.
Fillers and decaps are not counted, because they carry no logic and the ECO
takes them out and fills the rows again. Taps and macros are not counted either,
and a change to any of them fails the check, since the ECO never needs to touch
them. At the 111,130 logic cells of the frozen database of run 018 the limit is 11,113.

Unit boundaries
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - module
     - side
     - role
   * - ``txs_ingress``
     - core
     - input port registers (cpl, c2h, wcmd, rel, win), arbitration, pool
       allocation and free vectors, release check, appends to the hot set
   * - ``txs_context``
     - core
     - refill and eviction, waiting FIFO, updates to cold connections, APB
       context access, reset sweep
   * - ``txs_hotset``, ``txs_hotset_entry``, ``txs_pick``
     - core
     - ``HOT_ENTRIES`` entries, one read port, four write ports, the pick
   * - ``txs_hotset_list``
     - core
     - head, tail and popping flags of one list of one entry
   * - ``txs_bank_port``
     - core
     - one macro's port: reads first, a write queue, forwarding of queued writes
   * - ``txs_skid``
     - core
     - two-register buffer with a registered ready
   * - ``txs_list_walk``
     - core
     - pops the picked list, fetches the next head and its cost
   * - ``txs_builder``
     - periphery
     - header assembly, output FIFO, ``pick_allow``
   * - ``txs_apb``, ``txs_handshake``
     - periphery
     - APB registers on ``pclk`` and the crossing to the core
   * - ``txs_idle``
     - periphery
     - wake and sleep of the gated regions
   * - ``txs_sync``, ``txs_reset_sync``, ``txs_clock_gate``
     - periphery
     - synchronizers and clock gates
   * - ``txs_sram_256x128``, ``txs_sram_256x64``, ``txs_sram_256x32``
     - periphery
     - macro wrappers
   * - ``mirepoix_txs``
     - periphery
     - top, clock and reset generation

The core side may add modules (one a file, ``txs_`` prefix) where that helps, and
they are listed here. The signals between core and periphery are all registered
on the driving side.

.. list-table:: Clocks and resets, made by the top
   :header-rows: 1
   :widths: 26 74

   * - signal
     - use
   * - ``clk``
     - free-running core clock
   * - ``clk_hot``, ``clk_ctx``, ``clk_bld``, ``clk_ing``
     - gated region clocks
   * - ``pclk``
     - APB clock
   * - ``core_rst_n``
     - ``rst_n`` through ``txs_reset_sync`` on ``clk``, active low, used
       synchronously
   * - ``apb_rst_n``
     - ``presetn`` through ``txs_reset_sync`` on ``pclk``
   * - ``apb_rst_clk_n``
     - ``presetn`` through ``txs_reset_sync`` on ``clk``, taken only through a
       further two-flop synchronizer in the handshake and in the power-on
       condition ``!core_rst_n && !apb_rst_clk_n``
   * - ``scan_en``
     - to every macro wrapper and clock gate

.. list-table:: Builder boundary
   :header-rows: 1
   :widths: 30 12 58

   * - signal
     - direction
     - meaning
   * - ``pick_fire``
     - core to builder
     - one cycle high in the cycle after each grant (cycle 6)
   * - ``bld_valid``
     - core to builder
     - exactly one per pick, three cycles after its ``pick_fire`` (cycle 9)
   * - ``bld_kind[1:0]``, ``bld_conn[9:0]``
     - core to builder
     - kind and connection of the header
   * - ``bld_sq_head[15:0]``
     - core to builder
     - SQ head read in cycle 6
   * - ``bld_index[9:0]``, ``bld_generation``
     - core to builder
     - payload index and generation, the R2T's tag
   * - ``bld_payload[127:0]``
     - core to builder
     - the stored port word
   * - ``pick_allow``
     - builder to core
     - registered on ``clk``, the pick may grant in this cycle

``hdr_valid`` stays low while the core is not ready.

.. list-table:: Configuration boundary (``clk`` side of the handshake)
   :header-rows: 1
   :widths: 36 14 50

   * - signal
     - direction
     - meaning
   * - ``cfg_valid``
     - APB to core
     - one-cycle pulse per request
   * - ``cfg_write``, ``cfg_address[5:0]``
     - APB to core
     - write, and the APB byte address [7:2]
   * - ``cfg_conn[9:0]``, ``cfg_wdata[31:0]``
     - APB to core
     - CTX_CONN and the written data
   * - ``cfg_done``
     - core to APB
     - one-cycle pulse, exactly one per ``cfg_valid`` unless a core reset
       intervenes
   * - ``cfg_rdata[31:0]``
     - core to APB
     - read data
   * - ``cfg_error``
     - core to APB
     - the core was not ready, or a zero quantum or limit reached it
   * - ``core_ready``, ``generation``
     - core to APB
     - through ``txs_sync``

.. list-table:: Idle boundary
   :header-rows: 1
   :widths: 30 20 50

   * - signal
     - direction
     - meaning
   * - ``port_valid_any``
     - ingress to idle
     - OR of the registered input valids, free clock
   * - ``core_busy``
     - core to idle
     - any hot entry valid, any pipeline stage active, any write queue not
       empty, sweep running, or a configuration request in progress
   * - ``cfg_pending``
     - APB to idle
     - a configuration request is pending, ``clk`` side
   * - region enables
     - idle to top
     - one per root gate, all four wake together

Verification
------------

The reference model (``model/txs_model.py``) applies the rules of this note at
the transaction level. Given the offers on each port, grants, releases, context
writes and core resets by cycle, it produces one sequence of headers that may
leave, with their pick cycles and exact ``hdr_data``. Its timing follows the
latency table to within a cycle or two, and it models neither memory conflicts
nor W3 contention. Its checker takes the port transfers and the headers seen at
``hdr`` (from the model or a testbench trace in JSON) and checks order within each
list, every header bit, the SQ head's source, the credit and R2T-room conditions
at each pick, tag uniqueness, the release outcomes and STALE_RELEASES, and that
nothing is lost when the run drains. It refuses a release whose outcome the
interface leaves open. Its self-test runs the cases above with the decided rules
and with the rule each replaced, and shows the checker failing on planted faults
(a swapped pair, a flipped bit, a dropped header, a missing grant, a lower R2T
limit, a reused tag).

A testbench trace for the checker is one JSON object with ``transfers`` (lists of
cycle, port name and the port word in hex), ``headers`` (the cycle ``hdr_valid``
rose, the transfer cycle and ``hdr_data`` in hex), ``context_writes`` (cycle,
connection, ``quantum`` or ``r2t_limit``, value), ``core_resets`` (cycles) and
``drained`` (true when every accepted input should have left).
``python3 model/txs_model.py TRACE`` checks it and exits 1 on a violation and 2 on
a release with no fixed outcome.

The self-checking testbench is written from Mirepoix-TXS interface, apart from
the RTL. Its runs are workload, latency, streams, order, drr, r2t, refill,
backpressure, wake, apb, resets and random. Their checks and cases are in
Mirepoix-TXS verification, and the figures of the last sign-off run are in the
README's results table.

Because the hot set caches context while grants, releases and appends keep
arriving, the ownership between banks and hot set, and the pipeline that pops
and appends, are model-checked in Murphi (``model/ownership.m`` and
``model/pipeline.m``). Both pass, and each of their eleven planted faults is
caught (Protocol models, section Results).
