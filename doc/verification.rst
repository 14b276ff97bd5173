Mirepoix-TXS verification
=========================

Mirepoix-TXS is checked at its ports by one self-checking testbench,
``mirepoix_txs_tb`` (``tb/mirepoix_txs_tb.sv`` with the package
``tb/txs_tb_pkg.sv``). It is written from Mirepoix-TXS interface and the
Mirepoix-TXS specification, without reference to the RTL except in the cases of
section Hot-set entries and victims. The block stands once,
as ``dut``, with its default ``HOT_ENTRIES``. The testbench drives the five input
ports, the header port and APB, keeps its own reference state of every
connection, and checks every header and every APB answer against it. It reaches
nothing inside the block, uses no DPI and writes no files.

How the testbench works
-----------------------

Every testbench input changes on the falling edge of its clock, and every output
is sampled there. A transfer is therefore decided half a cycle before the rising
edge that makes it, and the testbench works the same on RTL and on a netlist
without delays. Cycles are counted as in Mirepoix-TXS interface, section
Transfers: a transfer in cycle g is the one on the edge that ends cycle g, and a
header is first seen in the first cycle in which ``hdr_valid`` is high for it.

The reference state holds, for each connection:

- the response list (completions and descriptors in transfer order, descriptor
  first on one edge) and the R2T list, as expected headers,
- the SQHD of every completion and the edge it arrived on,
- credit (grants applied and costs charged, with saturation) and the grants not
  yet old enough to count,
- R2Ts sent, accepted releases, quantum and R2T limit,
- the owner of every outstanding transfer tag, and the number of dropped releases.

Stimulus comes from small generators in the testbench: feeders that keep chosen
connections backlogged on each input port, a window keeper that grants credit
before it runs out, timed releases for every R2T seen, and explicit offers at
chosen edges. Random numbers come from the testbench's own generator, so a seed
gives the same traffic in every simulator.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - rule
   * - header bits
     - every ``hdr_data`` bit as Mirepoix-TXS interface, section Header word,
       gives it for the kind. The SQ head and TTAG fields are checked apart.
   * - order
     - CapsuleResp and C2HData of one connection in transfer order, a descriptor
       ahead of a completion of the same edge. R2Ts in write-command order.
   * - exactly once
     - a header that matches nothing pending fails. At the end of every run the
       testbench opens credit, releases every tag and waits until all accepted
       work has left.
   * - SQ head
     - the SQHD of this completion or of a later one of the same connection
       transferred at least seven cycles before the header is first seen, never
       older than the one in the connection's previous CapsuleResp.
   * - credit
     - at each header of a connection first seen in cycle t, the grants
       transferred up to cycle t-8 less the costs of its earlier headers, with
       saturation, are above 0.
   * - R2T room
     - at each R2T, the R2Ts sent before it less the accepted releases
       transferred up to cycle t-8 are below the limit. After a limit is
       lowered, the old limit counts until nothing is in flight.
   * - transfer tags
     - TTAG bits [15:11] are 0, bit 10 is the current generation, and the index
       is not held by another outstanding R2T.
   * - releases
     - each release is accepted or dropped by the three rules of Mirepoix-TXS
       interface, section R2T tags and releases. STALE_RELEASES must equal the
       dropped count at the end of every run.
   * - pool shares
     - completions transferred less CapsuleResps never above 520, descriptors
       less C2HData headers never above 264, write commands less accepted
       releases never above 256.
   * - header port
     - ``hdr_valid`` and ``hdr_data`` hold until ``hdr_ready``. No control
       output is unknown after the first reset.
   * - core reset
     - readies and ``hdr_valid`` low from the second rising edge in reset.
       Every ready first rises between 258 and 270 cycles after ``rst_n``
       rises, and ``hdr_valid`` stays low until then.
   * - APB reset
     - ``apb_ready`` low from the second ``pclk`` edge after ``presetn`` falls
       until it rises.
   * - APB
     - local registers answer with no wait state (two after ``presetn``), core
       registers within 32 ``pclk`` cycles. ``apb_slverr`` exactly on a zero
       quantum or limit and on a core register while the core is not ready,
       with read data 0. Read values, unused bits included, as the register map
       gives them.
   * - contexts
     - at the end of every run, CTX_CREDIT, CTX_STATE, CTX_QUANTUM and
       CTX_R2T_LIMIT of chosen connections equal the reference state.
   * - latency
     - at most 12 cycles from a timed completion's transfer to the first cycle
       of ``hdr_valid`` for its CapsuleResp.
   * - watchdog
     - every run ends by 60,000 cycles, and every wait for work to leave has its
       own limit.

Runs
----

Verilator builds the testbench with ``--binary --timing``. Each run is named by
its plusargs, and the sign-off command adds ``+period_ns=0.952`` last. APB runs
at 8 ns (``+pclk_ns`` changes it). ``+trace`` prints every transfer and header.
A run passes when its last line is ``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - plusargs
     - what it does
     - what it checks beyond the common checks
   * - ``+test=workload``
     - 16 connections with completions, descriptors and write commands, R2Ts
       released 16 to 64 cycles after they leave. The lists are filled with
       ``hdr_ready`` low, then a 4,000-cycle window runs with ``hdr_ready``
       high. The block then drains and stays idle for 2,000 cycles.
     - ``header_rate_pct`` must read 100, and appends must keep pace with the
       headers in the window. No activity in the idle window, and STATUS shows
       the regions asleep after it.
   * - ``+test=latency``
     - 20 single completions, 14 on connections never used and 6 on
       connections used before, each after 33 to 72 idle cycles with credit
       open. Then case A: a fresh cold connection with credit open is granted
       1,000 one, two or four cycles before its completion, once asleep and
       once awake. Case C: two grants of 1,000, three and one, two and one, or
       four and three cycles before. Case B: case A after 32 other connections
       have each sent one CapsuleResp and idled for 500 cycles, so that the
       claim takes the last free entry, and case C's first pair once more.
       Case D: four cold connections with one R2T out each get their release
       seven, eight or nine cycles before the completion with a grant one
       cycle before it, or the release alone eight cycles before.
     - every latency at most 12, and STATUS[2] low after 72 idle cycles. Each
       grant and completion must transfer on its planned edge. Case A and C
       need two free entries, and case B exactly 31 hot connections, before
       their trials.
   * - ``+test=streams``
     - a C2HData-only and a CapsuleResp-only stream on 8 connections, each with
       its lists filled first.
     - one header every cycle for 1,500 cycles.
   * - ``+test=order``
     - two entries for one connection, the second offered 0 to 13 cycles after
       the first, in five pairings (descriptor then completion, completion then
       descriptor, two descriptors, two completions, two write commands), on
       fresh connections and on one connection reused at once.
     - order across every offset around the pop of a list of one.
   * - ``+test=drr``
     - writes of 0 to quanta and limits. Six connections at quantum 40,960 and
       six at 4,096, all backlogged with 4,096-byte C2HData. Six connections at
       quantum 1,000 with PDUs of 1,524 and 2,524 bytes. Single PDUs above the
       quantum. A 512 KiB C2HData with 256 KiB of credit. A 1 MiB C2HData
       followed by completions. Three 1 MiB C2HData at quantum 1.
     - ``apb_slverr`` and no effect on the zero writes. Heavy to light headers
       between 9.0 and 11.2 over 3,000 cycles. Every connection with large PDUs
       gets at least 40% of an even byte share. The deficit after one PDU above
       the quantum is its cost less 0 or one quantum. Completion latency at
       most 12 after the 1 MiB C2HData. The deficit stops at -2,097,152, or one
       quantum above it when a round advance meets the last pick.
   * - ``+test=r2t``
     - limit 4 with 8 write commands, one release, stale releases (wrong
       connection, older generation, never sent, repeated), limit 2 with two
       write commands, limit 15, over 1,024 write commands through 16 other
       connections while 20 R2Ts stay out, 300 write commands with no release,
       and a core reset with about 150 R2Ts outstanding. Then the entry sweep
       below.
     - exact R2T counts after each step, STALE_RELEASES after each group,
       distinct tags whatever order the pool allocates in, exactly 256 write
       commands held, every old tag dropped after the reset, and the count
       starting again at 0. In every hot-set entry: both lists one cycle
       apart, CTX_CREDIT of -18, an R2T count of 0 at the end, and every
       repeated release dropped.
   * - ``+test=refill``
     - grants offered 2 cycles before to 7 cycles after the first completion of
       a cold connection, releases around the refill of a cold connection with
       an R2T out, grants and releases 0 to 9 cycles after a connection's last
       header, 200 connections each with six PDUs, and one cold connection
       while 128 connections stay busy. Then the victim order case and the
       waiting refill case below.
     - the exact credit and R2T count of each aimed connection at the end, and
       service of the cold connection within 3,000 cycles. The blocked entry is
       evicted first and the lowest entry out of the round second, seen in
       CTX_STATE[6]. A connection refilled from the waiting FIFO is seen
       evicted again before its first pick, each refill ends in a pick or an
       eviction within 12,000 cycles, and all work leaves within 8,000 cycles
       once the cold connections stop.
   * - ``+test=backpressure``
     - 12 busy connections with ``hdr_ready`` toggling, 30% random, low for
       1,200 cycles and 70% random.
     - the pool shares fill while the output is held, and the held headers then
       leave one a cycle.
   * - ``+test=wake``
     - a transfer on all five ports, and on each port alone, in the first cycle
       after 33 to 100 idle cycles, and an APB context write and read first
       after sleep. A completion with no credit, then a write command over the
       R2T limit, each left waiting for 200 cycles.
     - every one of those transfers is taken on its first edge, and the grant
       and release count. STATUS[2] high while work waits, and low 72 cycles
       after it has left.
   * - ``+test=apb``
     - reset values, unmapped addresses, read-only writes, field widths, cold
       and hot contexts, credit saturation of a cold and of a hot connection,
       grants that pass the range together while an entry fills, a limit raised
       and lowered under traffic, context accesses during a CapsuleResp stream,
       and the STALE_RELEASES clear.
     - every register value, and the R2Ts released by a limit change. Saturated
       credit reads +8,388,607, or 24 below it where the charge falls between
       the grants.
   * - ``+test=resets``
     - ``rst_n`` alone in mid-traffic with a core access waiting and transfers
       offered from its release, a DEFAULT write in core reset, ``presetn`` alone
       in mid-traffic with a core access waiting and an access in the first
       ``pclk`` cycle after it, a second core reset, and a C2HData larger than
       the credit.
     - the cut access ends with ``apb_slverr``, the sweep uses the core copy of
       the DEFAULT values, traffic goes on through ``presetn``, and the large
       C2HData leaves while the next one waits for credit.
   * - ``+test=random +seed=7``
     - 24 random connections in four phases of random depths, lengths, grants,
       release delays and ``hdr_ready`` rates, with random APB accesses and
       wrong-connection releases.
     - all common checks, and CTX_CREDIT never above the grants less costs.

The workload run prints ``FIGURE header_rate_pct`` and ``FIGURE append_rate_pct``
for its window, the window's start and end as ``load_start_ns`` and
``load_end_ns``, and the idle window as ``idle_start_ns`` and ``idle_end_ns``.
Only the latency run prints ``FIGURE cpl_latency_cycles``, the largest latency it
saw. The streams run prints ``c2h_stream_rate_pct`` and ``cpl_stream_rate_pct``,
the drr run ``drr_weight_ratio``, and the refill run ``cold_service_cycles``
and ``refilled_wait_cycles``, the longest time from a refill of the watched
connection to its first pick or its next eviction.
Every run prints ``FIGURE cycles``.

The weight ratio's bounds come from the tolerance in Mirepoix-TXS
specification, section Order: 5% of each group's bytes, around the 10.1 that the
reference model gives for the same backlogged input.

Hot-set entries and victims
---------------------------

Each of the 32 hot-set entries has its own credit, count and list logic, so a
check made on a few connections reaches only the entries that those happen to
take. Two cases therefore start from a core reset, when every entry is free. No
entry is evicted while one is free, so 32 fresh connections touched one after
the other each sit in an entry of their own, and with the first free entry
claimed (Mirepoix-TXS specification, section Cold completion) the n-th of them
takes entry n-1. Both cases were aimed at mutants that the sign-off command
found alive, with the RTL in view, and check only what the specification
states.

- Entry sweep, in the r2t run. DEFAULT_R2T_LIMIT is set to 15 before the reset.
  Each connection in turn gets a completion and 12 write commands with no
  credit, then a grant of 30 bytes. The first pick leaves 6 bytes, so the other
  list is ready in the next cycle and the two headers are first seen one cycle
  apart. The second charge leaves credit at -18, read as CTX_CREDIT. A grant of
  100,000 bytes then lets the R2T list go every five cycles. Each R2T is
  released 3 to 7 cycles after its header, stepping through the five cycles, so
  that some release is applied in the cycle of an R2T pick. Every release is
  sent again 20 cycles later and must be dropped, since no write command of the
  connection can take the freed index meanwhile. CTX_STATE must then show an
  R2T count of 0.
- Victim order, in the refill run. With ``hdr_ready`` low, one connection fills
  the output stage and holds the round, so nothing is picked and no round
  advance tops up a deficit. Entry 0 keeps a debt of about 200,000 bytes at
  quantum 1, entry 5 has no credit, and entries 2 to 31 are fresh with a
  deficit of 0, each with work. A cold append must then evict entry 5, the
  blocked one, and a second cold append entry 0, the lowest out of the round
  (Mirepoix-TXS specification, section Eviction). CTX_STATE[6] shows which
  connections went cold.
- Waiting refill, in the refill run, for review row S-3. DEFAULT_QUANTUM is 48
  before a core reset. Eight connections at quantum 2,400 claim entries 0 to 7
  before their credit arrives, so each takes its quantum, and they are kept
  backlogged with 24-byte PDUs, so the fallback does not run. 24 fillers with
  three C2HData of 100 to 200 bytes and a completion take entries 8 to 31.
  With ``hdr_ready`` high a fresh connection then gets two completions every
  200 cycles for 6,000 cycles, so each of its claims stalls and evicts the
  lowest entry out of the round. The first filler sits in entry 8, is evicted
  first and leads the FIFO. CTX_STATE of that connection is read without a
  break, and a reading of cold, then hot, then cold again with its work pending
  and no header of it between is a refill followed by a new eviction before its
  first pick. The run must see this at least once and checks the bound of
  Mirepoix-TXS specification, section Known weaknesses, from the start of the
  last cold reading before each refill.

Building and running
--------------------

We build with the file list of the design description and the macro models:

.. code-block:: sh

   verilator --binary --timing -j 4 --top-module mirepoix_txs_tb -Mdir build/tb \
       <RTL files of the design description> tb/models/*.v \
       tb/txs_tb_pkg.sv tb/mirepoix_txs_tb.sv
   build/tb/Vmirepoix_txs_tb +test=workload +period_ns=0.952

The clock gate wrapper instantiates the kit's ICG cell, which needs a cell model
for a standalone build. The sign-off command supplies its own, and runs every
entry with ``signoff run signoff/mirepoix_txs.toml --only design,bench``. The
build takes about five minutes, nearly all of it compiling C++, and the twelve
runs then take about six seconds together.

The four-state simulator runs the same files with the top
``mirepoix_txs_tb`` and the same plusargs. It compiles in under a second, and we
use it for quick turns and to see that no control output is unknown.

Verilator 5.046 loses a ``push_back`` made through a variable index into an
unpacked array of queues, so every per-connection queue in the testbench is an
object of the small FIFO class in the package.

Results
-------

Last runs, on the RTL of commit 4819939 (``HOT_ENTRIES`` of 32), from
``signoff run signoff/mirepoix_txs.toml --only bench,mutants,coverage``, whose
bench check passes all sixteen of its items. Times are the wall times in the sign-off
command's run logs. The twelve runs take 125,871 cycles and 6.3 seconds together.

.. list-table::
   :header-rows: 1
   :widths: 24 10 36 10 10

   * - run
     - result
     - figures
     - cycles
     - seconds
   * - ``+test=workload``
     - pass
     - header_rate_pct 100, append_rate_pct 99.30
     - 9,246
     - 0.48
   * - ``+test=latency``
     - pass
     - cpl_latency_cycles 11
     - 2,624
     - 0.13
   * - ``+test=streams``
     - pass
     - c2h_stream_rate_pct 100, cpl_stream_rate_pct 100
     - 6,330
     - 0.40
   * - ``+test=order``
     - pass
     -
     - 6,145
     - 0.22
   * - ``+test=drr``
     - pass
     - drr_weight_ratio 10.15
     - 11,591
     - 0.56
   * - ``+test=r2t``
     - pass
     -
     - 22,078
     - 1.29
   * - ``+test=refill``
     - pass
     - cold_service_cycles 86
     - 33,473
     - 1.41
   * - ``+test=backpressure``
     - pass
     -
     - 6,591
     - 0.41
   * - ``+test=wake``
     - pass
     -
     - 4,961
     - 0.19
   * - ``+test=apb``
     - pass
     -
     - 7,045
     - 0.16
   * - ``+test=resets``
     - pass
     -
     - 5,171
     - 0.26
   * - ``+test=random +seed=7``
     - pass
     -
     - 10,616
     - 0.76

Both simulators give the same figures and cycle counts on every run.

The same sign-off run measured coverage and mutants on these runs:

- lines 98.32% (1,698 of 1,727) and branches 97.37% (704 of 723), with no
  exclusion. What is left is mostly defensive: the core's own checks of a zero
  quantum or limit, which the APB side refuses before forwarding, the builder's
  branch for header kind 3, the context's default state, credit saturation at
  -8,388,608, and the wait arms of steps that finished in their first cycle.
  APB accesses cut by a core reset while waiting for the handshake, and an APB
  context access that meets a filling entry, are not reached.
- mutants: 28 of 30 caught, and 20 of 20 in control logic. The entry sweep
  catches three (negative credit saturated at once, a release lost when it
  meets an R2T pick, no credit seen after a charge) and the victim order case
  one (bit 1 of the out-of-round victim stuck at 1).

The two survivors change no port in any legal input sequence, and release 1.1
answers each with a check of its own (section Release 1.1):

- ``ENA`` of the hot set's root clock gate stuck at 1, which only adds clock
  edges while the regions sleep. Sleep begins 32 cycles after the last input
  valid, APB request and entry with work, so the hot set's inputs are still by
  then, and a transfer wakes the regions in time for its first edge. STATUS[2]
  comes from the idle controller's own enable, not from the gate, and the
  interface shows sleep nowhere else. The idle power check catches it.
- ``append`` stuck at 0 in the R2T list's ``work_next`` of entry 9. The term
  differs only for an append during a refill of a list whose pop is still in
  flight, and a list is refilled only after its entry was freed, which waits
  until no fetch is in flight. That case is proved unreachable, and the 1.1 RTL
  asserts it, so the mutant stays a survivor for that reason.

Every transfer and header, by cycle, of all twelve runs is the same with each of
the two mutants as without, in the sign-off command's mutant build.

The waiting refill case was added on the frozen RTL of commit 1f10e6f. The other
eleven runs gave the cycle counts above in both simulators. The refill run fails
there, in ``signoff run signoff/mirepoix_txs.toml --only lock,design,bench``
and in the four-state simulator alike. The case is seen (connection 108 is
refilled into entry 8 and evicted again before its first pick) and the bound
holds, with ``refilled_wait_cycles`` 354 against 12,000. The drain after the
cold connections stop then finds connections 141, 142, 145, 147, 149, 150, 151,
153 and more still holding work after 8,000 cycles, and the run ends at 49,390
cycles.

A scratch copy of the testbench that printed the hot set's claims, refills and
evictions showed the cause. In cycle 41337 the context reads the FIFO head,
connection 149, and waits in ``DEQUEUE_RESULT`` for its lookup. In cycle 41338
an append for connection 100 claims entry 0, and ``txs_context.sv`` line 792
(``claim_from_waiting <= (state == DEQUEUE_RESULT)``) marks that claim as the
head's. At its refill in cycle 41342 the head pointer takes connection 100's
next field, 102. The 18 connections from 149 to 104 drop out of the FIFO with
their waiting bits still set, among them 141, 142, 145 and 147, which had each
been refilled and evicted again before their first pick. In a scratch copy of the RTL with that line set from
``lookup_claimed`` instead, which the hot set raises only for the lookup's own
claim, the refill run passes with the same ``refilled_wait_cycles`` and 43,145
cycles. That failing run is the reason for the one RTL change after the freeze
(Mirepoix-TXS specification, section RTL freeze), which sets the flag from
``(state == DEQUEUE_RESULT) & lookup_claimed``. On the changed RTL all twelve
runs pass, the refill run in 43,145 cycles with ``refilled_wait_cycles`` 354.

With the waiting phase the twelve runs take 141,788 cycles. In the sign-off
command's Verilator build they took 4.5 seconds together, the refill run 0.93
seconds of them, and in the four-state simulator 14 seconds with each run's
compile included.

The RTL of commit 7b449f6 failed two runs, and both faults were fixed in
304a964:

- workload: with completions, descriptors and write commands offered on all
  three ports every cycle, the block took 3,603 of them in the 4,000-cycle
  window while it sent 3,998 headers, although no pool share was full, so the
  lists drained (``header_rate_pct`` 99.95, ``append_rate_pct`` 90.08).
- drr: after one C2HData of 1,500 or 2,500 bytes alone on a connection with
  quantum 1,000, the deficit read 476 or -524, its quantum added twice. The
  reference model gives -524 and -1,524.

Earlier RTL also gave a weight ratio of 6.75 for quanta of 40,960 and 4,096,
where the reference model gives 10.1 for the same backlogged input, and a
deficit of 0 for a hot connection blocked by credit, where the round advance
gives it its quantum.

Release 1.1
-----------

Release 1.1 changed the context pipeline's choice between an eviction and a
waiting APB request (Mirepoix-TXS specification, section APB wait bound). Its
RTL and testbench changes were patches on a copy of the frozen sources, and are
now part of the sources. The figures of this section were measured on the
release 1.1 database (run 022) unless another run is named, and ``make
check-apb-bound``, which compared the 1.0 and 1.1 sources, runs only at commit
275f803. The sign-off configurations now hold the bench's ``apb_wait_pclk`` to
32 as a goal.

APB wait bound
~~~~~~~~~~~~~~

The apb run ends with an eviction churn phase. DEFAULT_QUANTUM is set to 48 and
the core is reset, then connections 600 to 695 are fed one completion at a
time, so nearly every completion is a cold append whose entry empties after one
header and is evicted at once (about one eviction every 13 cycles). For 6,000
cycles CTX_STATE is read back to back, with CTX_CONN moved to the next
connection every eight reads, and the run then drains and checks the contexts
of connections 600, 647 and 695. Every core access in the run is held to the
32 ``pclk`` wait states of Mirepoix-TXS interface, section APB registers, and
the run prints the longest as ``FIGURE apb_wait_pclk``, which the 1.1
configuration bounds as a goal.

``make check-apb-bound`` runs the apb run in the four-state simulator twice. On
a copy of the release 1.0 RTL with only the testbench patch it must fail on a
wait above 32, and on the 1.1 sources it must pass.

.. list-table::
   :header-rows: 1

   * - sources
     - result
     - ``apb_wait_pclk``
   * - release 1.0 RTL, testbench patch only
     - fails, 7 accesses between 95 and 101 wait states
     - 101
   * - release 1.1 sources
     - passes
     - 8 (6 before the churn phase)

The check rejected 13 doctored logs (a missing, doubled or unparsed figure
line, no verdict, a crash or time-out status, no status file, a 1.1 wait of 33,
a 1.0 run that passes or fails for another reason, and the 1.0 log given as
1.1). The apb run grew from 7,045 to 14,666 cycles. In the sign-off command's
Verilator build the twelve runs take 4.4 seconds one after another, against the
40 seconds that the bench allows.

The harsher case's 109 wait states were not reproduced. The phase reaches 101
on the 1.0 RTL, completing only 9 reads in 6,000 cycles. The figure of 8 on 1.1
comes from one traffic pattern and one seed, so it does not prove the bound.
The operation choice model does (Protocol models, section Operation choice).
Inside the phase, CTX_STATE is only checked for bits [15:7] being 0.

Cases past the bound
~~~~~~~~~~~~~~~~~~~~

The apb run has two directed phases for the cases that the APB wait bound
leaves open in release 1.1 (Mirepoix-TXS specification, section APB wait
bound). They run only with ``+apb_miss=retry`` or ``+apb_miss=claims``, each
after a core reset, and print ``FIGURE apb_miss_retry_pclk`` or
``apb_miss_claims_pclk``. Without the plusargs all twelve runs give the same
logs, byte for byte, and the sign-off bench passes with the same figures.
``make check-apb-misses`` runs both on the 1.1 sources and records the longest
wait of each. It passes once both have measured their case, whatever the wait,
and fails on a crash, a time-out, the watchdog, a missing or unparsed figure or
a failure other than a wait.

.. list-table::
   :header-rows: 1

   * - phase
     - release 1.1
     - release 1.0 RTL
   * - retry
     - 3 accesses above 32, each waiting until the stream stops
     - 3 accesses above 32, each waiting until the stream stops
   * - claims
     - 8 wait states
     - 12 wait states

In the retry phase a stream of grants to cold connections runs through the
banks so that a same-bank write sits in the last stage in the IDLE cycle of
every retried lookup. Three of 24 trials (six completion offsets and four
stream rotations) locked, each access retried about 161 times, and each ended
only when the testbench stopped the stream at 96 ``pclk`` cycles of wait, short
of its own abort at 128. This miss is in the RTL as well as the model. The
claims phase fills the hot set with 32 connections without credit, adds cold
appends at random gaps and stalls refills with grants, but no claim chain
formed. A probe in a scratch copy saw at most one entry free while a connection
waited, DEQUEUE_REFILL held at most 6 cycles and ``request_pending`` at most 25
cycles, so that case stands on the model alone. The miss phases run only in the
four-state simulator, not in the sign-off command's Verilator build.

Refill invariant
~~~~~~~~~~~~~~~~

A refill of a list never meets a pop of that list in flight. Each list of each
hot-set entry asserts this in ``txs_hotset_list`` at every rising edge of
``clk_hot``, so every bench run in
both simulators checks it (``core_rst_n !== 1'b1 || !(refill && fetch_q)``,
so that it holds off while the four-state reset check starts from unknown
values). Synthesis drops the assertion, and the netlist of
the 1.1 RTL is the same as the one synthesized without it (86,878 cells,
14,744 registers). A copy of the RTL in which the assertion fires at every
refill failed all twelve runs in the sign-off command's Verilator build, and
the refill run in the four-state simulator exited with status 1.

``make check-r2t-invariant`` proves the invariant for entry 9 alone, from a
core reset. Its inputs are free except for the rules of the pick, the hot set
and the context:

- the pick grants only an entry that is ready or in the round,
- a claim takes only a free entry,
- a refill goes only to the entry claimed last, which is still filling,
  because only valid entries are offered as victims,
- an entry is released only while it is closed and has no fetch in flight.
  The context releases it with the eviction's readout, two cycles after the
  quiet flag showed no fetch, and a closed entry is never ready.

Under these rules, k-induction proves the invariant for both lists, and proves
that the R2T list's ``work_next`` without its append term equals the list's own
in every reachable state. One further property is proved with them: a free or
filling entry has no fetch in flight. A cover reaches an R2T append that meets
the refill of an entry that was picked, evicted and freed before, so the rules
do not make the case vacuous. Where a release is allowed while a fetch is in
flight, bounded model checking breaks both properties within 7 cycles (grant,
evict, release, claim, refill), and the target requires that failure. The rules
are read from the RTL, not proved on the whole hot set, and only entry 9 is
proved, though the others differ only in the pop index, which is a free input
here.

Hot set clock gate
~~~~~~~~~~~~~~~~~~

The gate's mutant changes no port, only the idle block's power.
``make check-gate-mutant`` plants it in the routed netlist: it follows each
clock gate through the clock tree to the registers it drives, takes the one
gate that clocks only the hot set (``u_gate_hot``, 6,699 registers), and ties
its enable high. The idle power check then runs on that netlist, and the target
passes only if the check measures both windows and fails on its ratio. On the
1.1 database it took 8.6 minutes at two simulator threads.

.. list-table::
   :header-rows: 1

   * - 1.1 netlist
     - load window (mW)
     - idle window (mW)
     - idle over load
   * - as routed
     - 42.393
     - 2.855
     - 6.7%, pass
   * - hot set's gate held open
     - 42.393
     - 15.332
     - 36.2%, fails against 15%

In the idle window, sequential power rose from 1.688 to 10.246 mW and clock
power from 1.063 to 4.982 mW. The idle power script takes its workload run from
the frozen testbench, which the 1.1 patches leave unchanged for that run.

Mends after release 1.1
-----------------------

Six RTL defects were found on the signed-off design by directed probes and
mended in the sources (Mirepoix-TXS design review, rows P-1 to P-6). Each has a
test that fails on the RTL before its mend and passes after it. Four are
phases of the twelve runs, and the two reset crossings have a check of their
own, because the sign-off testbench may not reach inside the block.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - defect
     - test
     - before the mend (RTL of commit e006c00 unless given)
   * - waiting connections (P-1)
     - refill run: cases A (every entry blocked by credit, then a grant to the
       evicted connection), B (every entry at its R2T limit, then a release),
       C (every other entry busy, then a grant) and D (review case R2-1, cold
       arrivals with credit, seeds 1 to 3), each after a core reset, each
       failing if the waiting connection sends nothing in 4,000 cycles; the
       waiting phase now fails if its watched connection is evicted again
       after a refill before its first pick
     - 7 failures: every case sent nothing in 4,000 cycles (case A with
       CTX_STATE ``...0010`` and credit 977), and connection 108 was evicted
       again before its first pick
   * - fallback picks (P-2)
     - drr run: the bytes of each connection over the last 3,000 cycles against
       the reference model, within the connection's own largest cost plus its
       own quantum, or 5%, on two cases (eight connections at quanta 40,960 and
       4,096, and twelve with mixed quanta and PDU sizes)
     - 14 failures, among them 2,138,280 and 238,960 bytes for equal
       connections against the model's 650,960
   * - presetn at an accept edge (P-3) and overlapping resets (P-4)
     - ``make check-reset-cross`` (below)
     - 78 of 722 runs failed
   * - DEFAULT write met by a core reset (P-5)
     - resets run: 62 trials, a DEFAULT_R2T_LIMIT write of 15 over 4 and a
       DEFAULT_QUANTUM write of 1,000 over 4,096, each met by a core reset of
       one to six cycles at 30 down to 0 cycles after its start; connections 0,
       513 and 1,023 must be swept with one value
     - 12 failures, such as connections swept with 4, 15 and 15
   * - cold latency behind a grant (P-6)
     - latency run, cases A and B above, each grant one, two and four cycles
       before the completion, case C's two grants, and case D's release and
       grant
     - RTL of commit 5f7ecc1: 12 failures, case A 15 cycles with the grant one
       cycle before and 14 with it two or four before, case B 22 for every
       gap. With the mend's first commit alone (374cff2) cases
       A and B pass and case C fails three times, 15 cycles with the grants
       three and one cycle before, 14 with them two and one before. With the
       second commit too (9441108) case D fails once, 14 cycles with the
       release seven cycles before, when both updates reach the context in
       one cycle

After the mends all twelve runs pass. The refill run reads
``waiting_service_cycles`` 487, the longest wait of a waiting connection from
the change that lets it go to its header, and ``refilled_wait_cycles`` 0. The
drr run's connections are within 0.0% of the model on the first case and 0.8%
on the second (``drr_two_quanta_off_pct``, ``drr_mixed_off_pct``), and
``drr_weight_ratio`` reads 10.11. The expected bytes are generated by
``model/drr_reference.py`` into ``tb/txs_drr_expected.svh``, and ``make
test-model`` fails when the model now gives other figures. The twelve runs
took 362,241 cycles together in the four-state simulator before the in-round
pairs phase below was added to the drr run.

The sign-off command's mutant run on run 024's layout left one new survivor:
``deficit_charged_positive`` stuck at 0 in the in-round term of one entry's
next state after its pick (entry 18). Such an entry leaves the round for the
cycle after each of its picks. Rates and byte shares hardly change, because the
entry's other list is still picked one cycle later, so the drr run's
comparison with the model passed. The drr run now ends with an in-round pairs
phase that asks for the pick rule itself (Mirepoix-TXS specification, section
Pick): after a core reset with a default quantum of 1, 32 connections hold
every entry; each in turn gets 12 completions and 12 write commands and the
largest quantum while the others keep 8,192-byte C2HData, whose cost keeps
them out of the round and ready for the fallback. The turn's work arrives with
``hdr_ready`` low, so both lists have a head when the picks resume and the
connection is alone in the round; its headers must then leave in pairs, at
least 10 of its 24 headers right after one of its own. On the current RTL every
turn gives 12. With the mutant planted in entry 18, entry 0 or entry 31
of a private copy of the RTL, the turn in that entry gives 0 and the run fails.
In run 025's mutant runs on both configurations the same mutant is drawn again
(number 104) and caught by the drr run; the survivors are the two of release
1.1 (28 of 30, 20 of 20 in control logic, lines 98.60%, branches 98.02%).
The drr run takes 45,767 cycles with the phase in the four-state simulator.

Reset crossings
~~~~~~~~~~~~~~~

Both resets are asserted asynchronously in every clock domain they reach, so a
flop that takes such a reset, or a signal formed from it, as data can see it in
the setup window of an edge and resolve either way, independently of its
neighbours. The block takes ``presetn``'s ``clk`` level through a two-flop
synchronizer before the handshake uses it, and takes the power-on condition
(both resets asserted) through a synchronizer once, so that only its registered
value moves the generation and the DEFAULT values. ``core_rst_n`` stays the
reset of the ``clk`` domain.

``make check-reset-cross`` checks this in the RTL with a directed testbench of
its own, ``reset_cross_tb`` (``tests/reset_cross/reset_cross_tb.sv``). Unlike the
sign-off testbench, it reaches inside the block: it reads and deposits
registers by hierarchical name, watches ``accept`` of the handshake and the
reset synchronizers to find the edge, and reads the context memories. It runs in
the four-state simulator on the RTL named by ``RTL`` (the design's by default),
with the macro models and the kit's clock gate model, and takes about a minute
and a half, of which about 20 seconds are the register list.

How the window is emulated
^^^^^^^^^^^^^^^^^^^^^^^^^^

A zero-delay simulation never meets a setup window, so each scenario is run
twice around its edge E:

- early: the reset is asserted 50 ps before E, so every flop sees it at E,
- late: the reset is asserted 50 ps after E, so no flop sees it at E.

At E + 200 ps every register of the block is read in both runs. The registers
that differ are exactly those that took the asynchronous signal, or a function
of it, as data at E. Each of them is then split alone: the late run is repeated
with that register deposited to its early value, and the early run with it
deposited to its late value, first the whole register and then each differing
bit. A bit that is unknown in the other run is deposited as the complement of
its own. Every run starts from both resets at a multiple of 952 ns, where both
clocks stand in the same phase, and the early run is repeated at the end of
each scenario and must read the same registers, so that the runs do not depend
on one another.

The register list is made at each run by ``scripts/reset_cross.py``: Yosys
(``read_slang``) elaborates the RTL, every flop is named after the variable it
drives, and every memory is taken word by word. The script writes a
SystemVerilog include under the build folder that reads all of them and
deposits any one of them by index (force and release, or a plain write for the
SRAM models). The include is generated and never committed.

Scenarios and outcomes
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - scenario
     - event at E
     - outcome checked
   * - ``access_read``
     - a CTX_STATE read is accepted on ``clk`` (``accept`` high for one
       cycle), and ``presetn`` is asserted at the edge that ends that cycle,
       held 30 ns and released. The core access before it was a write with
       other fields, to a connection that differs in every bit.
     - the first core access after the release ends within 200 ``pclk``
       cycles with the right quantum, the connection in flight keeps its limit,
       credit, deficit and state, a CTX_R2T_LIMIT write reaches only its
       register and connection, ID and STATUS answer, and no other word of the
       context memories changed
   * - ``access_write``
     - the same with a CTX_QUANTUM write in flight
     - as above, and the written quantum is either the new one or the old one
   * - ``overlap_release``
     - a core reset alone sets generation 1, DEFAULT_QUANTUM = 1000 and
       DEFAULT_R2T_LIMIT = 2 are written, then ``rst_n`` is asserted and released, and ``presetn`` is asserted at the edge
       where ``core_rst_n`` rises
     - after STATUS[0], connections 0, 1, 513 and 1023 have the same quantum and
       limit, and the pair is either 4096 and 4 with generation 0, or 1000 and 2
       with the generation flipped
   * - ``overlap_assert``
     - the same values, then ``presetn`` alone, and ``rst_n`` asserted at the
       edge where ``apb_rst_clk_n`` rises
     - as for ``overlap_release``

The late run of ``overlap_assert`` is a core reset alone, so its splits are
those of ``core_rst_n``'s own assertion: every ``clk`` register that resets on it
and does not already hold its reset value.

Results
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 18 34 16 16 16

   * - scenario
     - registers split before the mend
     - failed runs before
     - registers split after
     - failed runs after
   * - ``access_read``
     - 8 (``outstanding``, ``cfg_valid``, ``cfg_write``, ``cfg_address``,
       ``cfg_conn``, ``cfg_wdata``, ``owned``, ``stale``)
     - 2 of 49
     - 1
     - 0 of 5
   * - ``access_write``
     - 7 (the same but ``cfg_write``)
     - 24 of 57
     - 1
     - 0 of 5
   * - ``overlap_release``
     - 4 (``power_on_seen``, ``generation``, ``default_quantum``,
       ``default_limit``)
     - 26 of 29
     - 1
     - 0 of 5
   * - ``overlap_assert``
     - 87
     - 26 of 587
     - 84
     - 0 of 563

Before the mend the check failed 78 of 722 runs. A ``cfg_valid`` left low with
``outstanding`` set hung the core path (``read of 024 got no apb_ready in 200
pclk cycles``), a split ``cfg_conn`` or ``cfg_address`` sent the write in flight
to another connection or register, and a split DEFAULT value swept every
connection with a mix (limit 0, quantum 0, 5096 and others), or a pair with the
wrong generation. After the mend, the only registers that differ at the two
access edges and at the release edge are the first stages of the new
synchronizers (``u_handshake.u_apb_reset_level_sync.first_stage`` and
``u_context.power_on_first``), and every split of them passes.

At a core reset's own assertion (``overlap_assert``) the split registers are
those that reset on ``core_rst_n``, each of which is reset again at the next
edge, the first stages of the synchronizers, and ``reset_seen``, the shift of
``core_rst_n`` that finds the end of a core reset. Every split of them passes.

What is not covered
^^^^^^^^^^^^^^^^^^^

- One register is split at a time. At a core reset assertion about 84
  registers split together, and their combinations are not run.
- A split resolves at E + 200 ps to 0 or 1. A flop that resolves after the next
  edge, and glitches of the logic behind it, are not emulated.
- The block carries no traffic. The context answers a core access within a few
  cycles, long before the release, so a late ``cfg_done`` meeting a new access
  is not reached.
- Only the four edges above are split. The release edges, which pass through
  the synchronizers, and ``presetn``'s assertion in the ``pclk`` domain are not.
- The check runs on the RTL with ``HOT_ENTRIES`` of 32, not on a netlist. The
  clock gates' latches are inside the kit cell and are not in the register
  list.

Seen to fail
------------

A check is only trusted once it has failed on a bad input. We planted faults
one at a time in a scratch behavioural stand-in of the block, written from
Mirepoix-TXS interface for the purpose and not kept, and ran the run meant to
catch each. We also planted two wrong expectations in a scratch copy of the
testbench and ran them on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 42 14 44

   * - planted fault
     - run
     - first failure reported
   * - window grants dropped in one cycle of seven
     - refill
     - work still pending after a grant at refill
   * - CapsuleResp SQ head always 0
     - workload
     - SQ head is not the SQHD of its completion or a later one
   * - release accepted whatever its generation
     - r2t
     - R2T sent with 4 outstanding and limit 4
   * - sweep of 240 cycles
     - apb
     - ready rose 242 cycles after ``rst_n`` rose
   * - ``hdr_data`` follows the newest header while waiting
     - backpressure
     - ``hdr_data`` changed while waiting for ``hdr_ready``
   * - two more pipeline stages
     - latency
     - completion took 13 cycles to ``hdr_valid``
   * - pick allowed at credit 0
     - resets
     - header sent with credit 0
   * - R2T allowed at count equal to the limit
     - r2t
     - R2T sent with 4 outstanding and limit 4
   * - write-command index freed at the pick
     - r2t
     - TTAG index sent while outstanding for another connection
   * - ``apb_ready`` high in APB reset
     - resets
     - ``apb_ready`` high while ``presetn`` is asserted
   * - deficit ignored (plain round robin)
     - drr
     - 1,500 heavy and 1,500 light headers, not about 10:1
   * - one response in 97 sent twice
     - random
     - header differs from the expected one
   * - completion ahead of a descriptor of the same edge
     - workload
     - response order
   * - testbench copy expecting LAST_PDU as ``8'h08``, on the RTL
     - streams
     - C2HData header differs
   * - testbench copy with a latency limit of 10, on the RTL
     - latency
     - completion took 11 cycles

The checks added for the hot-set entries, the victims, sleep and saturation were
seen to fail on faults planted one at a time in a scratch copy of the RTL, run in
the four-state simulator, and on the sign-off command's mutants of the same
places, built with the testbench in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 42 14 44

   * - planted fault
     - run
     - first failure reported
   * - hot-set busy flag blind to entries with work
     - wake
     - STATUS reads 00000001 while a completion waits for credit
   * - outstanding bit of index 771 never cleared
     - r2t
     - words still waiting at port 2 (the repeated release was accepted and
       the index freed twice)
   * - grants saved during a fill summed without saturation
     - apb
     - CTX_CREDIT reads 80 after a completion and grants that pass the range
   * - no upper saturation in a hot entry
     - apb
     - CTX_CREDIT of a hot connection reads 007fffe6 after a grant past the range
   * - no deficit floor
     - drr
     - deficit 1048507 after three 1 MiB C2HData at quantum 1
   * - mutant: any negative credit saturated, entry 22
     - r2t
     - CTX_CREDIT of connection 982 reads ff800000, expected ffffffee
   * - mutant: release ignored when it meets an R2T pick, entry 27
     - r2t
     - connection 987: CTX_STATE shows an R2T count of 3, expected 0
   * - mutant: no credit after a charge, entry 26
     - r2t
     - connection 986: headers of both lists came 2 cycles apart
   * - mutant: bit 1 of the out-of-round victim stuck at 1
     - refill
     - connection 860 still hot, and 862 cold
   * - testbench copy with a refill wait limit of 100, on the RTL
     - refill
     - connection 108 waited 278 cycles from a refill to its first pick or
       next eviction
   * - testbench copy with the cold connections every 128 cycles, on the RTL
     - refill
     - connection 108 was never seen evicted again after a refill before its
       first pick

The fault "index freed at the pick" first passed, because the stand-in
allocates indices in turn and reused none within the run. The r2t run now pushes
over 1,024 write commands through other connections while R2Ts stay out, and
catches it.

What is not checked
-------------------

- Deficit values are checked only where the rules fix them: the weight ratio,
  a single PDU above the quantum, and a blocked hot connection after a round
  advance. The per-connection byte comparison with the reference model under the
  same input, which Mirepoix-TXS specification, section Order, describes, is not
  made in the testbench, because the input depends on the block's own output.
- The credit and R2T-room checks are necessary conditions, since grants and
  releases that came after the pick count too.
- No release is sent for a tag not yet seen on ``hdr``, so the outcome of a
  release that meets its own pick is not tested.
- Under traffic, context reads are checked only against bounds (CTX_CREDIT) or
  unused bits. Exact context values are compared with nothing in flight.
- Latency is measured only with the block idle and ``hdr_ready`` high.
- The random run uses one seed.
- Scan shift, the idle power figure and gate-level runs are outside this
  testbench. The sign-off command repeats these runs on netlists.
- The overlap of both resets is exercised only at power-on, so the accepted
  weakness of a generation restarting at 0 is not tested.
- A connection that claims an entry while still queued for one (review case
  S-1) is reached only by chance in the refill run's 200 busy connections.
- Victim order is checked for one blocked entry and for the out-of-round kind
  with its lowest entry at 0. The order within the blocked kind, and the order
  in which waiting connections take freed entries, are not checked.
- The 32-cycle sleep delay is not measured, because STATUS[2] lags the core by
  up to three ``pclk`` cycles. The runs check only that the regions are awake
  while work waits and asleep 72 cycles after the last activity.
- Where a charge and a grant that saturates meet around a refill, the order is
  free, so the apb run accepts either result and takes the value read into its
  reference state.
- Credit saturation at -8,388,608 is not reached, because a pick needs credit
  above 0 and a cost is at most 1,048,600.
- The waiting refill case reads CTX_STATE of one connection about every 30
  cycles, so a refill whose connection is evicted again within a few cycles is
  not seen. With cold connections every 128 cycles, connection 108 was refilled
  and evicted again 31 cycles later between two readings. Only the refills of
  that connection are timed against the bound.
- The time a connection evicted again spends in the FIFO is not bounded, and
  is not checked beyond the drain after the cold connections stop.
- On the release 1.0 RTL, with the waiting phase's traffic and cold
  connections every 160 cycles, a CTX_STATE read took 41 ``pclk`` wait states,
  above the 32 that Mirepoix-TXS interface allows, because the context serves a
  pending eviction before an APB request. The frozen testbench does not check
  this case. The apb run of release 1.1 does, and fails on the 1.0 RTL (section
  Release 1.1).
- In release 1.1, the churn phase checks only CTX_STATE bits [15:7] under
  churn, with no quantum or limit write and read-back and no STALE_RELEASES or
  DEFAULT access. No run checks a core access after ``presetn`` dropped one that
  waited in the core, or an access behind a link write that waits for its bank,
  both of which can exceed the bound (Mirepoix-TXS specification, section APB
  wait bound).
