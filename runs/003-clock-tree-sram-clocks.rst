Clock tree and the SRAM clock pins
==================================

The clock tree stage was first written as the stock tree builder needs it: the 16 SRAM clock
pins were taken off the gated nets before the tree was built and joined to it afterwards. These
trials ran the stage script under development on the placed database of commit 466b342 (the
script itself was not yet committed), with SS, TT and FF loaded and the root gates moved under
the clk pin.

Leaf nets
---------

Each SRAM was joined to the leaf net whose driver stood nearest its clock pin. Some leaves of a
region were far from its SRAMs (77.6 um for ``u_ctx3``), and the SRAM's 25 fF load on a leaf
clocked it 100 to 150 ps after the registers that write it. Hold at the SRAM inputs then failed
everywhere:

.. code-block:: text

   u_context.u_ctx3.u_macro/wd_in[111] (fakeram_256x128)  358.05  259.46  -98.59 (VIOLATED)
   leaf: hold misses at FF: macro pins 1557 worst -149.0, others 1962 (SI 941) worst -59.7
   [INFO RSZ-0032] Inserted 16872 hold buffers.

Taps of their own
-----------------

Each SRAM then got a buffer of its own, tapped from the tree where the clock runs about 60 ps
ahead of the leaves, so that the SRAM would see its clock before the registers and its 50 ps
hold time would be covered by the tree. The SRAMs came out between 187 and 300 ps against leaves
at 284 to 292 ps, so the aim was missed both ways, and the taps loaded the trunk of the context
region. Its registers moved about 40 ps behind the other regions, which is what the skew check
read on the placed database:

.. code-block:: text

   SS           14007     259.5     333.9    74.3
       earliest u_builder.entries[5][32]$_DFFE_PP_/CLK
       latest   u_context.window_queue_grant_held[0]$_SDFFE_PP0P_/CLK
   FAIL skew at SS is 74.3 ps, over 60 ps

With the port registers 45 ps ahead of the mean arrival, the input paths from ``wcmd_valid``
missed by 129 ps after repair on global routes, and the route stage stopped there.

SRAMs on the tree
-----------------

Built with the SRAMs left on their gated nets, the tree put them among the registers of their
region: SRAMs at 281 to 297 ps and registers at 279 to 297 ps (SS, late). This tree builder,
unlike the stock one, does not give the SRAMs a tree of their own, so the stage keeps them on
the nets and takes their hold time with buffers.

.. list-table:: Register clock arrival at SS (late, estimated wires), before repair
   :header-rows: 1

   * - SRAM clocks
     - registers (ps)
     - SRAMs (ps)
     - hold buffers after repair
   * - joined to the nearest leaf
     - 170 to 470 (all corners)
     - up to 470
     - 16,872
   * - own taps
     - 259.5 to 333.9 (early to late)
     - 187 to 300
     - 12,126
   * - left on the gated nets
     - 279 to 297
     - 281 to 297
     - see run 004

What was not checked: the slew at TT and the skew at TT and FF were read only for the kept
version (run 004).
