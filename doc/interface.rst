Mirepoix-TXS interface
======================

Mirepoix-TXS takes work for 1,024 NVMe/TCP connections on five input ports and
sends one PDU header a cycle to the TCP transmit engine. Completions and C2H data
descriptors join one response list per connection, in arrival order. Write
commands join a second list, the R2T list. Each cycle the block picks one
connection by deficit round robin among those with open send-window credit and,
for an R2T, room below the connection's outstanding-R2T limit. The picked list's
head leaves as a CapsuleResp, C2HData or R2T header. Releases from the DMA engine
return the R2Ts, and window grants from the TCP engine return credit. Control and
per-connection context access are on APB.

This note gives what is seen at the ports and registers. The design behind it is
in the Mirepoix-TXS specification. Everything here is written so that a testbench can
check it from the ports, the APB registers and, where stated, the boundary signal
``pick_fire``.

Ports
-----

Every input goes into a register, and every output comes from a register. The
one exception is ``hdr_ready``, which drives the load enables of the output stage
directly, because the output register must advance on the edge where the
transfer happens.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 8 8 53

   * - port
     - dir
     - width
     - clock
     - edge
     - use
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 952 ps, shared with the TCP engine
   * - ``pclk``
     - in
     - 1
     -
     - north
     - APB clock, 8 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``presetn``
     - in
     - 1
     - async
     - north
     - APB reset, active low
   * - ``cpl_valid``, ``cpl_ready``
     - in, out
     - 1, 1
     - clk
     - west
     - completion entries from the back end
   * - ``cpl_data``
     - in
     - 144
     - clk
     - west
     - completion word
   * - ``c2h_valid``, ``c2h_ready``
     - in, out
     - 1, 1
     - clk
     - west
     - C2H data descriptors from the DMA engine
   * - ``c2h_data``
     - in
     - 128
     - clk
     - west
     - descriptor word
   * - ``wcmd_valid``, ``wcmd_ready``
     - in, out
     - 1, 1
     - clk
     - west
     - write commands awaiting host data, from the back end
   * - ``wcmd_data``
     - in
     - 96
     - clk
     - west
     - write command word
   * - ``rel_valid``, ``rel_ready``
     - in, out
     - 1, 1
     - clk
     - west
     - H2C-complete releases from the DMA engine
   * - ``rel_data``
     - in
     - 24
     - clk
     - west
     - release word
   * - ``win_valid``, ``win_ready``
     - in, out
     - 1, 1
     - clk
     - east
     - send-window grants from the TCP engine
   * - ``win_data``
     - in
     - 48
     - clk
     - east
     - grant word
   * - ``hdr_valid``, ``hdr_ready``
     - out, in
     - 1, 1
     - clk
     - east
     - PDU headers to the TCP engine
   * - ``hdr_data``
     - out
     - 224
     - clk
     - east
     - header word
   * - ``apb_addr``
     - in
     - 12
     - pclk
     - north
     - byte address, bits [1:0] ignored
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - pclk
     - north
     - APB control
   * - ``apb_wdata``, ``apb_rdata``
     - in, out
     - 32, 32
     - pclk
     - north
     - APB data
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1, 1
     - pclk
     - north
     - APB completion and error
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     - clk, pclk
     - north
     - chains 0 to 15 on ``clk``, chain 16 on ``pclk``

The external delays are 430 ps on the west ports, 380 ps on the east ports, and
4 ns on APB. In shift mode the scan ports have 4 ns of the 10 ns period.

Transfers
---------

All six streams use valid/ready. A transfer happens on a rising edge of ``clk``
where valid and ready are both high. The sender keeps valid and its data
unchanged from the cycle it raises valid until that transfer. Every ready comes
from a register and never depends on valid in the same cycle, and a ready may be
high while valid is low.

``hdr_valid`` follows the same rule, with one exception. A core reset clears
the register that drives ``hdr_valid`` on the first ``clk`` edge after ``rst_n``
is asserted. A header shown with ``hdr_ready`` high on that edge is transferred,
and the headers not yet shown are lost with the rest of the core state.

We count cycles by the edge that ends them. "A transfer in cycle 0" is a transfer
on the edge that ends cycle 0, and the first cycle in which the block can act on
it is cycle 1.

Input words
-----------

Bits not listed are reserved. The block ignores them.

.. list-table:: ``cpl_data``
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [127:0]
     - CQE
     - the 16-byte completion queue entry, sent back as the CapsuleResp's
       PDU-specific header. Its SQHD field is bits [79:64].
   * - [137:128]
     - connection
     - 0 to 1,023
   * - [143:138]
     - flags
     - copied into the CapsuleResp FLAGS byte, bits [5:0]

The SQHD of every accepted completion becomes its connection's SQ head when the
completion is appended to its list.

.. list-table:: ``c2h_data``
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [9:0]
     - connection
     -
   * - [25:10]
     - command identifier
     - CCCID of the C2HData
   * - [57:26]
     - data offset
     - DATAO
   * - [78:58]
     - data length
     - DATAL, 0 to 1,048,576 bytes
   * - [126:79]
     - DMA handle
     - passed to the TCP engine with the header
   * - [127]
     - last
     - sets LAST_PDU in the header

A data length above 1,048,576 is outside the interface. The block does not check
it, and its cost is then not defined. A length of 0 is accepted and costs 24.

.. list-table:: ``wcmd_data``
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [9:0]
     - connection
     -
   * - [25:10]
     - command identifier
     - CCCID of the R2T
   * - [57:26]
     - R2T offset
     - R2TO
   * - [89:58]
     - R2T length
     - R2TL
   * - [95:90]
     - reserved
     -

.. list-table:: ``win_data``
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [9:0]
     - connection
     -
   * - [33:10]
     - grant
     - bytes added to the connection's credit, unsigned
   * - [47:34]
     - reserved
     -

.. list-table:: ``rel_data``
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [9:0]
     - connection
     - the connection of the finished R2T
   * - [19:10]
     - tag index
     - TTAG bits [9:0] of that R2T
   * - [20]
     - tag generation
     - TTAG bit [10] of that R2T
   * - [23:21]
     - reserved
     -

Header word
-----------

.. list-table:: ``hdr_data``
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [1:0]
     - kind
     - 0 CapsuleResp, 1 C2HData, 2 R2T. The value 3 is never sent.
   * - [11:2]
     - connection
     -
   * - [19:12]
     - FLAGS
     - CapsuleResp: ``{2'b00, flags}`` of the completion. C2HData: ``8'h04``
       (LAST_PDU) when the descriptor's last bit is set, else 0. R2T: 0.
   * - [147:20]
     - header bytes 8 to 23
     - the PDU-specific header, byte 8 in [27:20], byte 23 in [147:140]
   * - [195:148]
     - DMA handle
     - C2HData only, 0 for the other kinds
   * - [223:196]
     - 0
     -

Bit k of the PDU-specific header is ``hdr_data[20+k]``. Its contents by kind:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - bits of [147:20]
     - CapsuleResp
     - C2HData
     - R2T
   * - [15:0]
     - CQE [15:0]
     - CCCID
     - CCCID
   * - [31:16]
     - CQE [31:16]
     - 0
     - TTAG
   * - [63:32]
     - CQE [63:32]
     - DATAO
     - R2TO
   * - [79:64]
     - SQ head of the connection
     - DATAL [15:0]
     - R2TL [15:0]
   * - [95:80]
     - CQE [95:80]
     - DATAL [31:16], zero-extended
     - R2TL [31:16]
   * - [127:96]
     - CQE [127:96]
     - 0
     - 0

TTAG is ``{5'b0, generation, index[9:0]}``, where the index is the buffer index
that the block gave the write command and the generation is ``STATUS[1]`` at the
time the R2T was picked.

The SQ head in a CapsuleResp is the connection's SQ head when the header's
context was read, one cycle after its pick. It is the SQHD of this completion or
of a later completion of the same connection transferred at least seven cycles
before ``hdr_valid`` rose for the header. Successive CapsuleResps of one
connection never carry the SQHD of an older completion than the one before them.

The common header bytes are implied by the kind and are not carried. The TCP
engine adds any digest lengths.

.. list-table::
   :header-rows: 1

   * - kind
     - PDU-Type
     - HLEN
     - PDO
     - PLEN
   * - CapsuleResp
     - 05h
     - 24
     - 0
     - 24
   * - C2HData
     - 07h
     - 24
     - 24
     - 24 + DATAL
   * - R2T
     - 09h
     - 24
     - 0
     - 24

Scheduling
----------

Costs
~~~~~

A header costs 24 bytes for a CapsuleResp or an R2T, and 24 plus DATAL for a
C2HData (at most 1,048,600). The cost is charged to the connection's credit and
deficit at the pick.

Order within a connection
~~~~~~~~~~~~~~~~~~~~~~~~~

- CapsuleResp and C2HData headers of one connection leave in the order their
  completions and descriptors were transferred. A descriptor and a completion of
  one connection transferred on the same edge count as descriptor first.
- R2T headers of one connection leave in the order of their write commands.
- R2Ts are independent of the response list. An R2T may pass or be passed by any
  CapsuleResp or C2HData.
- Every accepted completion, descriptor and write command leaves as exactly one
  header, unless a core reset intervenes. It leaves once its connection has
  positive credit, room below its R2T limit (for an R2T), and ``hdr_ready`` is
  high often enough.

Connection state
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - field
     - range
     - rule
   * - credit
     - 24-bit signed
     - saturates at +8,388,607 and -8,388,608
   * - deficit
     - 22-bit signed
     - a charge never takes it below -2,097,152, it stops there
   * - quantum
     - 1 to 262,143
     - set by the sweep from DEFAULT_QUANTUM, or by CTX_QUANTUM
   * - R2T count
     - 0 to 15
     - R2Ts sent and not yet released, never below 0
   * - R2T limit
     - 1 to 15
     - set by the sweep from DEFAULT_R2T_LIMIT, or by CTX_R2T_LIMIT
   * - SQ head
     - 16 bits
     - SQHD of the latest completion, 0 after a core reset

The block keeps the context of up to HOT_ENTRIES connections that have work in a
hot set, and the rest in memory. A connection is hot from the moment its first
append claims an entry (CTX_STATE[6]). Only hot connections can be picked, and
only hot connections take part in rounds.

Pick rules
~~~~~~~~~~

A hot connection is *ready* when its entry is valid (not filling and not
evicting), its credit is above 0, and one of its lists can go: the response list
has a head that is not being fetched, or the R2T list has a head that is not
being fetched and the R2T count is below the limit. A list picked in cycle p has
its next head fetched, and can be picked again from cycle p+5.

A ready connection is *in the round* when its deficit is above 0.

Each cycle that the output stage allows a pick, the block grants one
connection:

#. round robin over the connections in the round, or, when none is,
#. round robin over the ready connections (the fallback).

Each of the two searches goes in the order of the hot-set entries, starts after
the entry that it granted last and wraps around. A grant in the round never
moves the fallback search, nor the reverse, so ready connections of equal
quantum and equal load get equal shares of the fallback picks.

Both charge the cost: credit takes ``credit - cost`` and deficit takes
``deficit - cost``, with their saturation, and an R2T adds 1 to the R2T count.
Credit need only be above 0, not above the cost, so a header may take credit
below zero. When both lists of the granted connection can go, the two alternate
(a toggle per connection, flipped at each of its picks).

A hot connection *holds the round* when its entry is valid, its credit is above
0, its deficit is above 0, and it has work: a response head, or an R2T head with
the count below the limit, fetched or not. In a cycle in which no connection
holds the round, the round advances in the next cycle: every valid entry with
work and a deficit at or below 0 adds its quantum, all at once. An entry that is
filling adds nothing.

When a connection's entry is written back with both lists empty, a positive
deficit is cleared to 0. A deficit at or below 0 is kept, in the hot set and in
memory alike, and a cold connection never adds its quantum.

What a testbench can check
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pick of each header is in the cycle before its ``pick_fire`` pulse (Mirepoix-TXS
specification, section Unit boundaries). While the output stage is empty and
``hdr_ready`` is high, ``hdr_valid`` rises for a header exactly six cycles after
its pick. An input transferred in cycle g can affect a pick no earlier than cycle
g+2, so a header no earlier than cycle g+8. From these, the testbench checks at
every header of connection c, where t is the cycle in which ``hdr_valid`` first
shows the header:

- credit: the credit of c, from the power-on or reset value 0, all grants of c
  transferred up to cycle t-8 and the costs of all earlier headers of c, applied
  in order with saturation, is above 0. This is a necessary condition, because
  grants after the pick are counted too.
- R2T room (R2T headers only): the R2Ts of c sent before it, less the accepted
  releases of c transferred up to cycle t-8, are below the limit. Where the limit
  was written during that time, the larger of the old and new values is used.
- deficit: the rounds depend on hot-set timing that the ports do not show
  (entry fill, the list fetch), so the testbench checks the rate above and
  compares the bytes sent by each connection over a steady window with the
  reference model in ``model/``, which applies these rules at its own pick
  cycles. The tolerance is given in the Mirepoix-TXS specification,
  section Order.

Across connections, the order is free within these rules.

R2T tags and releases
~~~~~~~~~~~~~~~~~~~~~

The block gives each accepted write command a buffer index 0 to 1,023, which is
the TTAG index of its R2T. No two write commands hold one index at once, so no
two outstanding R2Ts carry the same TTAG. An index stays held until the release
of its R2T is accepted, or a core reset.

A release is accepted when all of these hold, and dropped otherwise:

- its generation equals ``STATUS[1]``,
- the R2T of its index has been picked and not yet released,
- the write command that holds the index belongs to the release's connection.

An accepted release takes 1 from the connection's R2T count and frees the index.
A dropped release has no effect other than adding 1 to STALE_RELEASES, which
stops at 65,535. A release whose R2T has been picked but not yet transferred on
``hdr`` is accepted, and one whose R2T has not been picked is dropped. The pick
is at most six cycles before ``hdr_valid`` rises, so a release of a tag not yet
seen on ``hdr`` has no fixed outcome, and the testbench sends none except a
release that is stale for another reason. ``rel_ready`` consumes every release,
accepted or not.

A dropped release is counted in STALE_RELEASES at most 17 cycles after its
transfer, except while a release check waits for its payload bank or an accepted
release waits to be applied (Known differences). The generation and index are
checked as the release leaves its port register, the connection only after a
payload read, and a release waits while one of the same index is checked, so
three releases of one tag in a row, each naming the wrong connection, take the
longest.

Latency and rate
~~~~~~~~~~~~~~~~

A completion for a cold connection with credit above 0 and no other work, with
the block idle (asleep or not) and ``hdr_ready`` high, gives ``hdr_valid`` for
its CapsuleResp at most 12 cycles after its transfer. This holds also when a
window grant for the same connection is transferred just before the completion.

With five or more hot connections that each have a header that may go, and
``hdr_ready`` high, the block sends one header every cycle. Deficit does not
lower the rate, because the fallback fills every cycle in which no connection of
the round can go. With four such connections it sends at most four headers in
five cycles when each has work on one list only, because of the list fetch.

Three events take a pick slot from the rate above:

- each eviction of a hot-set entry holds the pick for one cycle,
- each APB read of CTX_CREDIT, CTX_DEFICIT or CTX_STATE for a hot connection
  holds the pick for one cycle,
- a connection sits out the pick in the cycle before its window grant is
  applied, and in the cycle after a write of its R2T limit, so grants to one
  connection in every cycle can hold it out of every pick while they last.

Payload pool and readies
~~~~~~~~~~~~~~~~~~~~~~~~

Each kind has its own share of the 1,024-entry payload pool.

.. list-table::
   :header-rows: 1

   * - port
     - held
     - entries freed
     - ready low when
   * - ``cpl``
     - 512
     - when the header's payload has been read
     - 512 completions held
   * - ``c2h``
     - 256
     - when the header's payload has been read
     - 256 descriptors held
   * - ``wcmd``
     - 256
     - by the accepted release, or a core reset
     - 256 write commands held

A payload is read before its header enters the output stage, which holds at most
eight headers with the picks in flight. At the ports this means that the
completions transferred less the CapsuleResps transferred never exceed 520, the
descriptors less the C2HData headers never exceed 264, and the write commands
less the accepted releases never exceed 256.

Every core input ready is also low while the core is in reset or sweeping. A
``cpl``, ``c2h`` or ``wcmd`` transfer for a cold connection that finds no free
hot-set entry waits in the append stage that these three ports share, and an
entry is freed for it by eviction. It also waits while an entry is made for a
waiting connection whose work can go, and after each eviction made for a cold
append the waiting connections take the next step (Mirepoix-TXS specification,
section Waiting connections). Meanwhile the appends of all three ports wait
behind it. Each of these
ports takes at most four more transfers before its ready falls, and the three
together at most eight. The ``win`` and ``rel`` ports go on. Any ready may also
drop for a few cycles while an internal resource is busy, and the testbench must
accept that.

Back-pressure
~~~~~~~~~~~~~

While ``hdr_ready`` is low, ``hdr_valid`` and ``hdr_data`` hold. The output stage
stops the picks early enough that no header is lost or sent twice, and inputs
are still accepted until their pool shares fill. When ``hdr_ready`` returns, the
held headers leave at one a cycle and picks resume.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - meeting
     - outcome
   * - pick, window grant, release and append to one connection in one cycle
     - all take effect. The grant is applied in a cycle in which the connection
       is not picked, so credit takes the charge and the grant one after the
       other, each with saturation. The R2T count takes the pick and the release
       together.
   * - pop and append on one list, including a list of one entry
     - both take effect. The appended entry leaves after the popped one and is
       never lost.
   * - completion and descriptor of one connection on the same edge
     - descriptor first in the response list
   * - window grant or release while the connection's entry is filling
     - takes effect, applied after the values are read from memory
   * - window grant or release while the connection's entry is evicting
     - takes effect, carried into the written-back context
   * - window grant or release for a cold connection
     - takes effect in memory, seen by CTX reads and at the next refill
   * - grant that passes the credit range
     - credit saturates at +8,388,607, and the excess is lost
   * - release with a stale tag, the wrong connection, or an older generation
     - dropped and counted in STALE_RELEASES, no other effect
   * - APB read of a hot connection's context
     - values from one cycle between the start of the access and its end, all
       fields of one register from the same cycle. CTX_CREDIT, CTX_DEFICIT and
       CTX_STATE are read from the entry and cost one pick slot. CTX_QUANTUM and
       CTX_R2T_LIMIT are read from memory, which every write also reaches.
   * - APB write of quantum or R2T limit to a hot connection
     - written into the entry and into memory in one cycle. A pick or round
       advance in that cycle uses the old value, later ones the new. A limit
       write holds the connection out of the next pick.
   * - APB context access while the connection's entry is filling or evicting
     - waits, with ``apb_ready`` low, until the entry is valid or freed, and then
       takes effect. A written value wins over the one in memory.
   * - APB write of quantum or R2T limit while traffic runs
     - each pick and round advance uses either the old or the new value while
       the access is in progress, the new one after ``apb_ready``
   * - R2T limit written below the current R2T count
     - the count is kept, and no R2T of that connection is sent until releases
       bring the count below the new limit
   * - write of 0 to a quantum or an R2T limit
     - refused with ``apb_slverr``, no effect
   * - STALE_RELEASES clear and a dropped release in one core cycle
     - the order is free, the counter reads 0 or 1 after
   * - cold append with no free hot-set entry
     - waits in the append stage, see Payload pool and readies
   * - pool share of a kind full
     - that port's ready is low, the other ports go on

APB registers
-------------

APB transfers follow the usual setup and access phases. Addresses decode all of
bits [11:2]. An access to a local register completes in its access phase with no
wait state, except a DEFAULT write. That write waits for the core copy as a core
access does while STATUS[0] is set, and otherwise only while an earlier transfer
to the core is still in flight. An access that goes to the core holds
``apb_ready`` low until the core answers, which takes at most 32 ``pclk`` cycles.
The Mirepoix-TXS specification, section APB wait bound, lists the cases where
this does not hold: an access to a filling entry while a stream of cold grants
stalls its refill, which keeps it waiting as long as the stream lasts; a long
chain of claims whose refills meet bank stalls; a link write that waits for its
bank; and the first core access after ``presetn`` dropped one in progress.
While the core is in reset or sweeping, an access to the core ends with
``apb_slverr``, read data 0 and no effect.

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 12 50

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ID
     - RO
     - 0x54585301
     - block identifier and version
   * - 0x004
     - STATUS
     - RO
     -
     - [0] core ready, [1] generation, [2] regions awake
   * - 0x010
     - DEFAULT_QUANTUM
     - RW
     - 4096
     - [17:0] quantum given to every connection by the sweep
   * - 0x014
     - DEFAULT_R2T_LIMIT
     - RW
     - 4
     - [3:0] R2T limit given to every connection by the sweep
   * - 0x018
     - STALE_RELEASES
     - RO, write clears
     - 0
     - [15:0] dropped releases, in the core
   * - 0x020
     - CTX_CONN
     - RW
     - 0
     - [9:0] connection addressed by the CTX registers
   * - 0x024
     - CTX_QUANTUM
     - RW
     -
     - [17:0] quantum of CTX_CONN
   * - 0x028
     - CTX_R2T_LIMIT
     - RW
     -
     - [3:0] R2T limit of CTX_CONN
   * - 0x02C
     - CTX_CREDIT
     - RO
     -
     - [31:0] credit of CTX_CONN, sign-extended
   * - 0x030
     - CTX_DEFICIT
     - RO
     -
     - [31:0] deficit of CTX_CONN, sign-extended
   * - 0x034
     - CTX_STATE
     - RO
     -
     - [3:0] R2T count, [4] response list not empty, [5] R2T list not empty,
       [6] hot, [31:16] SQ head

Unlisted bits read 0. Other addresses read 0 and ignore writes, without
``apb_slverr``, and so do writes to the read-only registers other than
STALE_RELEASES, which any write clears.

- Local registers: ID, STATUS, DEFAULT_QUANTUM, DEFAULT_R2T_LIMIT and CTX_CONN.
  The core registers are STALE_RELEASES and the CTX registers other than
  CTX_CONN. Writes to CTX_CREDIT, CTX_DEFICIT and CTX_STATE stay local, so they
  never end with ``apb_slverr``, even while the core is in reset or sweeping. A
  CTX access uses the CTX_CONN value at its start.
- A write of 0 to bits [17:0] of DEFAULT_QUANTUM or CTX_QUANTUM, or to bits [3:0]
  of DEFAULT_R2T_LIMIT or CTX_R2T_LIMIT, is refused with ``apb_slverr`` in the
  access phase and has no effect. The upper bits of the written word are
  ignored.
- A DEFAULT write changes the value read back at once and is sent on to the
  core's own copy, which only the sweep after a core reset uses. Connections
  already swept keep their quantum and limit. A write made while STATUS[0] is
  clear reaches the core copy before STATUS[0] is set again, and so before any
  core access is served.
- STATUS[0] is set when the core is out of reset, its sweep is done and its copy
  of both DEFAULT values matches the APB copy. ``presetn`` alone does not clear
  it, even where the core copy then differs from the APB copy. STATUS bits reach
  ``pclk`` through synchronizers and lag the core by up to three ``pclk``
  cycles.
- CTX writes to a hot connection go to its entry and to memory, and to a cold
  one go to memory, with the same outcome. A new quantum is first used at the next round
  advance that adds one, and a new limit at the next pick.

Resets
------

Both resets are asserted asynchronously and released through two-flop
synchronizers, so each takes effect two cycles of its own clock after release.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - event
     - core (``clk``)
     - APB (``pclk``)
   * - ``rst_n`` alone
     - all connection state, lists, the payload pool, the hot set and
       STALE_RELEASES cleared. Readies and ``hdr_valid`` low from the first
       ``clk`` edge after assertion, and an input transfer on that edge is
       lost. After release, the generation flips and every connection is swept
       to credit 0, deficit 0, SQ head 0, R2T count 0, lists empty and the core
       copies of the DEFAULT values, in 256 cycles. Readies rise between 258 and
       270 cycles after ``rst_n`` rises.
     - keeps its registers. Core accesses end with ``apb_slverr`` and no effect
       until STATUS[0] is set again, including one waiting for the core when the
       reset arrived. Both DEFAULT values are sent to the core again before
       STATUS[0] is set.
   * - ``presetn`` alone
     - traffic goes on. The core keeps its copy of the DEFAULT values until a
       DEFAULT write reaches it.
     - APB registers to their reset values, ``apb_ready`` low while asserted. A
       core access in progress is dropped, and whether its write reached the core
       is free.
   * - both asserted together while ``clk`` runs
     - as ``rst_n`` alone, and also the core copy of the DEFAULT values returns
       to 4096 and 4, and the generation is 0 after release instead of flipping.
       The resets count as together when ``presetn`` is asserted no later than
       one ``clk`` cycle after ``rst_n`` rises, or ``rst_n`` no later than one
       cycle after ``presetn`` rises, and as apart when the gap is two cycles or
       more. In between, either outcome can occur, and the generation and both
       DEFAULT values take the same one.
     - as ``presetn`` alone

The core copy of the DEFAULT values and the generation are the only core state
that a core reset alone keeps. After ``presetn`` alone, DEFAULT_QUANTUM and
DEFAULT_R2T_LIMIT read 4096 and 4 while the core copy may still hold other
values, and the next core reset sweeps with the core copy before the APB copy is
sent to it.

No port accepts a transfer while the logic behind it is in reset: the core
readies and ``hdr_valid`` stay low until the sweep ends, and ``apb_ready`` stays
low while ``presetn`` is asserted and until its synchronizer releases.

First access after each reset:

- ``rst_n``: a transfer offered from the release on is taken on the first edge
  where its ready is high, and is handled as in normal operation. A completion
  for a connection then has the latency of a cold connection with credit 0, so
  it waits for a grant. An APB core access is served once STATUS[0] reads 1.
- ``presetn``: an access whose setup phase is in the first ``pclk`` cycle after
  release completes normally, with ``apb_ready`` delayed by up to two cycles
  while the synchronizer releases. Local registers read their reset values.

Idle and wake
-------------

The block stops the clocks of its gated regions 32 cycles after its work has
drained with no input valid and APB quiet, and wakes them in the cycle after any
input valid, APB core request or pending work. Whether it sleeps while the work
it holds waits only for credit or a release is free. Sleep is not seen at the
ports except in STATUS[2]. The readies keep their values while asleep, a
transfer on any port in the first cycle after sleep is taken whole, and a cold
completion after sleep has the latency given above.

Scan
----

In shift mode (``scan_en`` high, ``clk`` and ``pclk`` at 10 ns) chains 0 to 15
shift on ``clk`` from ``scan_in[i]`` to ``scan_out[i]``, and chain 16 on ``pclk``.
The memories are disabled while ``scan_en`` is high. The functional ports are not
defined in shift mode, and both resets must be applied before functional use.
In functional mode ``scan_out`` carries no meaning. Chain lengths follow from the
first synthesis and are recorded in the run records.

Known differences
-----------------

The RTL departs from this note in these cases, which the testbench runs do not
reach:

- A release check or a queued memory write can wait for as long as one memory
  bank is read in every cycle. A window grant or an accepted release waits while
  its connection takes an append in that cycle or the one before, so appends to
  one connection in at least every other cycle hold it. The grants and releases
  behind a held one can wait too, so ``win_ready`` and ``rel_ready`` can stay
  low for longer than a few cycles.
