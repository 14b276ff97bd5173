Mirepoix-TXS integration
========================

Mirepoix-TXS is handed to chip integration as one flat hard block, ``mirepoix_txs``, in ASAP7.
The NIC holds two instances, one for each 200 Gb/s port. Both take the same views, since the
block has no parameter beyond the default ``HOT_ENTRIES`` of 32, and nothing in the views
depends on which port an instance serves. Each instance drew 153.0 mW on the workload at TT
in run 027 (ECO database), 108.6 mW of it in its SRAMs, whose power is an estimate from their
Liberty and the specification's figure for each macro. These notes give what the top level needs to place,
clock, reset, time and supply an instance.

Outline
-------

The outline is fixed at RTL freeze (Mirepoix-TXS specification, section RTL freeze). The die
is the block's boundary in its abstract, and the core sits 3.24 um inside it on the east and
west and 2.16 um on the north and south.

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 267.30
     - 178.20
     - 47,633
   * - core
     - 260.82
     - 173.88
     - 45,351

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - clock
     - period
     - use
   * - ``clk``
     - 952 ps (1.05 GHz)
     - core clock, shared with the TCP engine
   * - ``pclk``
     - 8 ns
     - APB clock, asynchronous to ``clk``
   * - both, in shift mode
     - 10 ns (100 MHz)
     - scan shift with ``scan_en`` high

``clk`` enters on the north edge over the hot set and drives the block's own tree, with root
gates for four gated regions (Mirepoix-TXS specification, section Clocks, gating and idle
power). The timing models give its insertion delay as the clock pin's minimum and maximum
clock tree paths. For a sharp edge at the pin they read
218 to 240 ps at SS, 166 to 186 ps at TT and 138 to 160 ps at FF on the frozen database of run
027. The ECO database, extracted with the kit update's
10% more wire capacitance on M1 to M7, reads 222 to 245, 169 to 192 and 140 to 165 ps:
integration takes the ECO database's views. Because ``clk`` is shared with the TCP
engine, the east ports close between this tree and the engine's, and the top must balance the
engine's registers against the block's insertion, not against its clock pin.

Every crossing between ``clk`` and ``pclk`` lies inside the block, through a two-flop
synchronizer or a handshake, and each port belongs to one clock only (Mirepoix-TXS interface,
section Ports). The top needs no phase relation between the two clocks.

In shift mode chains 0 to 15 shift on ``clk`` and chain 16 on ``pclk``, and the memories are
disabled while ``scan_en`` is high (Mirepoix-TXS interface, section Scan).

Resets
------

``rst_n`` resets the core (``clk``) and ``presetn`` the APB side (``pclk``). Both are active
low, asserted asynchronously and released through a two-flop synchronizer in their own domain
inside the block, so the top feeds them unsynchronized. Each takes effect two cycles of its own
clock after release. A reset of one domain alone leaves the other running (Mirepoix-TXS
specification, section Resets). What is seen at the ports is given in Mirepoix-TXS interface,
section Resets, and summarized here.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_n`` alone
     - All connection state, lists, the payload pool, the hot set and STALE_RELEASES are
       cleared. The core readies and ``hdr_valid`` are low from the first ``clk`` edge after
       assertion, and a transfer on that edge is lost. After release the block sweeps every
       connection in 256 cycles, and the readies rise 258 to 270 cycles after ``rst_n`` rises.
       The APB registers are kept, and core accesses end with ``apb_slverr`` until STATUS[0]
       is set again.
   * - ``presetn`` alone
     - The APB registers return to their reset values, ``apb_ready`` is low while it is
       asserted, and a core access in progress is dropped. Traffic goes on, and the core keeps
       its copy of the DEFAULT values until a DEFAULT write reaches it.
   * - both together
     - As ``rst_n`` alone, and the core copy of the DEFAULT values also returns to 4096 and 4.

The constraints bound the wire from each reset port to its synchronizer to one core period
(952 ps) and check no hold on it. Both resets must be applied after scan shift before
functional use.

Port budgets, drivers and loads
-------------------------------

Each port group has a fixed share of the cycle outside the block (Mirepoix-TXS specification,
section Timing budgets). The budgets count from the mean clock arrival at the block's
registers, not from the clock pin, and the written constraints name a register near that mean
as their reference pin. Every minimum delay is 0, so no input may change before the clock edge at
that register.

.. list-table::
   :header-rows: 1
   :widths: 40 10 25 25

   * - ports
     - clock
     - input delay, max
     - output delay, max
   * - back end and DMA (``cpl_*``, ``c2h_*``, ``wcmd_*``, ``rel_*``)
     - ``clk``
     - 430 ps
     - 430 ps
   * - TCP engine (``win_*``, ``hdr_*``)
     - ``clk``
     - 380 ps
     - 380 ps
   * - APB (``apb_*``)
     - ``pclk``
     - 4 ns of 8 ns
     - 4 ns of 8 ns
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]`` in ``func``
     - ``clk``
     - 381 ps (40%)
     - 381 ps (40%)
   * - ``scan_in[16]``, ``scan_out[16]`` in ``func``
     - ``pclk``
     - 3.2 ns (40%)
     - 3.2 ns (40%)
   * - every scan and data port in ``shift``
     - ``clk``, or ``pclk`` for APB and chain 16
     - 4 ns of 10 ns
     - 4 ns of 10 ns

The block is closed with every input driven by a ``BUFx4_ASAP7_75t_R`` and with 5 fF on every
input and output, as the block's constraints and the specification's port limits give them. A
weaker driver or a larger load at the top takes time from the budgets above.

Pins
----

Pins stand on three edges, and the pins of each group alternate between the two layers of
their edge.

- West: back end and DMA, on M4 and M6, spread evenly from 2 um above the core's south edge to
  2 um below its north edge.
- East: TCP engine, on M4 and M6, spread the same way.
- North: APB, scan, clocks and resets, on M5 and M7. The clocks, resets, scan enable, APB and
  chain 16 stand together at a pitch of 0.5 um over the middle of the hot set. Chains 0 to 7
  are spread over the edge to their west and chains 8 to 15 to their east, in chain order.

The pin order is committed as ``flow/pin_order.csv``, one row for each port bit with its edge,
layer, position (um along the edge from the die's south or west end, at the centre of its
track) and die edge coordinate (0 for the west edge, 267.300 for the east, 178.200 for the
north). ``make pin-order`` writes it from the lists in ``flow/pin_order.tcl``, and the
floorplan places every pin from it. Each pin shape reaches 84 nm into the die on M4 and M5,
24 nm wide, and 70 nm on M6 and M7, 32 nm wide. The table gives each bus or group in the order of its
edge, with the positions of its first and last bit.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 23 23

   * - port
     - width
     - edge
     - layers
     - from (um)
     - to (um)
   * - ``rel_valid``, ``rel_ready``
     - 1, 1
     - west
     - M4, M6
     - 4.380
     - 4.816
   * - ``rel_data``
     - 24
     - west
     - M4, M6
     - 5.244
     - 14.992
   * - ``wcmd_valid``, ``wcmd_ready``
     - 1, 1
     - west
     - M4, M6
     - 15.420
     - 15.824
   * - ``wcmd_data``
     - 96
     - west
     - M4, M6
     - 16.284
     - 56.592
   * - ``c2h_valid``, ``c2h_ready``
     - 1, 1
     - west
     - M4, M6
     - 57.036
     - 57.488
   * - ``c2h_data``
     - 128
     - west
     - M4, M6
     - 57.900
     - 111.824
   * - ``cpl_valid``, ``cpl_ready``
     - 1, 1
     - west
     - M4, M6
     - 112.236
     - 112.656
   * - ``cpl_data``
     - 144
     - west
     - M4, M6
     - 113.100
     - 173.840
   * - ``win_valid``, ``win_ready``
     - 1, 1
     - east
     - M4, M6
     - 4.476
     - 5.072
   * - ``win_data``
     - 48
     - east
     - M4, M6
     - 5.676
     - 34.640
   * - ``hdr_valid``, ``hdr_ready``
     - 1, 1
     - east
     - M4, M6
     - 35.244
     - 35.856
   * - ``hdr_data``
     - 224
     - east
     - M4, M6
     - 36.492
     - 173.712
   * - ``scan_in[0]`` to ``scan_out[7]``, in pairs
     - 8, 8
     - north
     - M5 (in), M7 (out)
     - 11.724
     - 145.744
   * - ``scan_in[16]``, ``scan_out[16]``
     - 1, 1
     - north
     - M5, M7
     - 154.476
     - 154.960
   * - ``presetn``, ``pclk``
     - 1, 1
     - north
     - M5, M7
     - 155.484
     - 155.984
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - 1, 1, 1
     - north
     - M5, M7, M5
     - 156.492
     - 157.500
   * - ``apb_addr``
     - 12
     - north
     - M5, M7
     - 157.968
     - 163.500
   * - ``apb_wdata``
     - 32
     - north
     - M5, M7
     - 163.984
     - 179.484
   * - ``apb_rdata``
     - 32
     - north
     - M5, M7
     - 179.984
     - 195.468
   * - ``apb_ready``, ``apb_slverr``
     - 1, 1
     - north
     - M7, M5
     - 195.984
     - 196.476
   * - ``clk``, ``rst_n``, ``scan_en``
     - 1, 1, 1
     - north
     - M7, M5, M7
     - 197.008
     - 197.968
   * - ``scan_in[8]`` to ``scan_out[15]``, in pairs
     - 8, 8
     - north
     - M5 (in), M7 (out)
     - 204.060
     - 258.256

Supply pins
-----------

``VDD`` and ``VSS`` are pins on the block's M9 straps, which run north to south over the core's
height (y 2.15 to 176.05 um). Each strap is 1.6 um wide, a ``VSS`` strap and a ``VDD`` strap
stand 1.0 um apart, and the pairs repeat every 10.8 um: 24 straps of each net, from the first
``VSS`` strap at 4.44 to 6.04 um to the last ``VDD`` strap at 255.44 to 257.04 um east of the
die's west edge. Below them the block has its own M8 mesh at twice that pitch, M5 and M6
straps, M5 grids over each SRAM, and M1 and M2 rails (Mirepoix-TXS specification, section
Power grid). The top meets the supplies on M9 or through V9 from above, and no other metal of
the block is open to it. Each strap carries about 9 mA, so the top must join each one along
its length, not at its ends only: fed at its two ends alone, a strap's own resistance would
drop about 50 mV.

Static IR drop
--------------

The specification limits the static drop to 3% a rail (Mirepoix-TXS specification, section
Floorplan). Sign-off measures the block alone, fed over its M9 straps as ideal supplies. In
the chip the drop of the top, from its bumps to those straps, adds to the block's own at every
cell, so the 3% is shared between the levels. The block's share is its own measured drop, and
the top keeps the rest of the 3% for its bumps and grid.

The block's measured drop on the ECO database, which integration takes, is 1.723% (12.1 mV)
on ``VDD`` and 1.542% (10.8 mV) on ``VSS`` (sign-off ``ir`` of run 027, commit aea8eb4), which
leaves the top 1.27% of the supply for its own drop to the straps on ``VDD`` and 1.45% on
``VSS``. The frozen database reads 1.645% and 1.511%. The ECO changed no cell and does not
change the grid; its drop is read with the kit update's extraction rules. The worst ``VDD``
node is a buffer by the payload wall (x 34.3, y 89.4 um) and the worst ``VSS`` node a clock
buffer (x 136.2, y 144.7 um), on both databases. The grid is designed from the
SRAMs' currents (Mirepoix-TXS specification, section Power grid), since they draw most of the
block's power.

Views
-----

``make views`` writes the views of a routed layout into ``build/views/frozen/`` and reads each
one back. ``VIEWS_LAYOUT`` names another layout's folder, which must hold ``final.odb``,
``final.def`` and ``final/final.v``. The ECO database is taken with
``make views VIEWS_LAYOUT=build/eco``, and its views go to ``build/views/eco/``. The release
1.1 database is taken with ``make views VIEWS_LAYOUT=build/eco_apb`` (``build/views/eco_apb/``).
No view is committed.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - file
     - corners or modes
     - contents
   * - ``mirepoix_txs.gds``
     - 
     - the flow's GDS, copied, with the SRAMs as black boxes
   * - ``mirepoix_txs.lef``
     - 
     - abstract: signal pins, ``VDD`` and ``VSS`` on M9, and every layer from M1 to M9
       closed over the die
   * - ``mirepoix_txs.v``
     - 
     - routed netlist
   * - ``mirepoix_txs_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - SS, TT, FF
     - timing model of the block in ``func``, each corner from a session of its own
   * - ``mirepoix_txs_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - SS, TT, FF
     - extracted parasitics, the same in all three
   * - ``mirepoix_txs_func.sdc``, ``_shift.sdc``
     - ``func``, ``shift``
     - the block's constraints as read on the routed block with the clock tree built

The models give the kit's corners: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C and FF at
0.77 V and 0 C. The kit's extraction rules hold one corner only, so the three SPEF files
are identical and only the models differ between corners. Each model is written from the
functional constraints without their port drivers, since the model would otherwise count the
clock port's driver into every arc.

Each view must exist, be non-empty and be read back: the GDS by KLayout with its top cell, the
abstract, models, netlist, SPEF and constraints by the timer, with every port of the netlist
found in the abstract and in each model, the supplies on M9 alone, every driver annotated and
both clocks defined. The target fails otherwise. It also plants five faults in a copy of the
views (a cut GDS, an abstract without ``VSS``, a cut TT model, an empty FF SPEF and no
``shift`` constraints) and fails unless the check finds exactly those.

On the frozen and the ECO database of run 027 (commit aea8eb4) ``make views`` took
about 5 minutes each and passed, with 11 views and no failure, and rejected the planted faults.
The ECO database's views are of the same sizes but for the SPEF files (187,375,171 bytes each)
and the models (1,984,534, 1,961,754 and 1,964,792 bytes). The
frozen database's views measure:

.. list-table::
   :header-rows: 1

   * - file
     - size (bytes)
   * - ``mirepoix_txs.gds``
     - 193,991,190
   * - ``mirepoix_txs.lef``
     - 124,725
   * - ``mirepoix_txs.v``
     - 38,875,286
   * - ``mirepoix_txs_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 1,988,033, 1,956,312, 1,956,864
   * - ``mirepoix_txs_SS.spef``, each corner
     - 182,545,539
   * - ``mirepoix_txs_func.sdc``, ``_shift.sdc``
     - 409,109, 409,538

Release 1.1
-----------

Release 1.1 changes one choice in the context pipeline by a functional ECO on the release 1.0
database: a waiting APB access to the core goes before an eviction, and after each answer one
eviction goes first (Mirepoix-TXS specification, section APB wait bound). The ECO added seven
cells and routed 17 nets again (``runs/eco_apb_record.rst``), and run 022 signed the database
off with its own configuration (``signoff/mirepoix_txs_eco_apb.toml``).

For integration nothing changes but the wait of a core access:

- ports, pins, pin order, outline and abstract are those of 1.0. The LEF of the 1.1 views is
  byte for byte the 1.0 ECO database's, and so are both modes' constraints.
- the timing models differ by rounding only. ``make compare-models`` found the same
  structure in every model and changed values of at most 0.021 ps at SS, 0.010 ps at TT and
  0.012 ps at FF (the minimum period of ``clk`` and one ``win_ready`` arc), and the cell area
  grew by 0.85 um2.
- an APB access to the core waits at most 32 ``pclk`` cycles where no same-bank stall delays
  a refill, no grant stream stalls the refill that an access waits for, no link write waits
  for its bank and no access was dropped by ``presetn``. The testbench's churn case gives 8
  wait states on 1.1 against 101 on 1.0, and the specification's model gives at most 28.
  The cases outside those conditions are open (section Limitations and open items).

The views of the 1.1 database measure the same as the 1.0 ECO database's within 0.1%
(``mirepoix_txs.gds`` 195,647,928 bytes, ``mirepoix_txs.v`` 38,882,086, each SPEF
183,680,391).

Limitations and open items
--------------------------

- The current sources, with release 1.1's change and the mends of Mirepoix-TXS design review,
  rows P-1 to P-6, were laid out and signed off in run 027 (commit aea8eb4): SIGNOFF PASS on
  the frozen database, and on the ECO database every check passing but the ``frozen`` one,
  which the sign-off command cannot judge when the kit update's ECO changes nothing, as here
  (the row is in ``signoff/pending``). Every own check passed on both. Integration takes the
  ECO database. The figures of these notes are of run 027 unless a release is named. Run 027
  keeps the outline, pins and pin order. For integration the mends change only behaviour at
  the ports: waiting connections are served, fallback picks are round robin, the reset
  crossings of Mirepoix-TXS interface, section Resets, hold at any phase of the two resets,
  and a cold completion leaves within 12 cycles also after a grant or release of its own
  connection. The frozen configuration of run 024's layout passed the release bars
  (``--release``) in run 026 (commit 15fd497); they have not been run on run 027's, and the
  ECO configuration cannot pass them while its ``frozen`` row is open.
- Release 1.0 is commit 467b57b: both configurations passed under the sign-off command's
  release bars in run 021.
- The release 1.1 database is signed off in run 022 (commit df15976), and passed under the
  release bars in run 023 (commit c59c8c6). The release runs of the two 1.0 configurations
  on that commit are still to come.
- The sign-off DRC runs the deck on 98 of the die's 486 windows of 9.9 um, drawn by seed.
  On release 1.0, eleven more draws on the frozen database (run 020) passed 342 windows; 110
  windows elsewhere, and the 34 wholly over SRAMs, were never checked. On run 024's layout
  the sign-off draw and eight more (run 025) passed 329 windows; 127 windows outside the SRAMs
  and 30 wholly over them were never checked. On run 027's layout the sign-off draw and four
  more passed 277 windows; 178 windows outside the SRAMs and 31 wholly over them were never
  checked.
- The timing models cover ``func`` only. The written constraints are the way to time
  ``shift``.
- The models leave out the exceptions between ``clk`` and ``pclk``, so they can be tighter
  than the block on a port path that crosses the clocks.
- The models were written with the block's 5% derate in force. It is in their input setup and
  hold checks but not in their clock-to-output arcs, so the top must not derate the input
  checks again.
- Each clock-to-output arc appears twice in a model, once with early and once with late
  times.
- The three SPEF files are the same extraction, so the parasitics do not follow the corner.
- The abstract gives no SYMMETRY, so a placer may refuse to mirror an instance. It also closes
  the implant layers over the die.
- The SRAMs have no layout in the kit, so the GDS holds them as empty black boxes, and their
  power and drop are estimates from their timing views.
- The reference register of the port budgets is chosen on each layout, so the constraints
  name a different one after each routing.
- The pin order file is written for the frozen outline. A new outline needs it written again,
  and the floorplan stops on a pin whose die edge is not the die's own.
- Release 1.0: an APB access to the core can wait longer than the 32 ``pclk`` cycles that
  Mirepoix-TXS interface states. A CTX_STATE read took 41 wait states under eviction churn,
  and 101 in the churn case of release 1.1's testbench, because the context serves a pending
  eviction before an APB request. A bridge with a time-out of 32 ``pclk`` cycles would cut
  such an access. Release 1.1 fixes the common case.
- Release 1.1: the wait is still unbounded when refills of a chain of cold claims take
  same-bank stalls, when a grant stream stalls the refill of an entry that an access waits
  for, when a link write waits for its bank, or for the first core access after ``presetn``
  dropped one that waited in the core (Mirepoix-TXS specification, section APB wait bound).
  Software that polls context registers under heavy cold traffic should allow for a cut
  access.
