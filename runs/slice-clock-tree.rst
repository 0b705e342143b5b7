Slice clock tree: memories and scan order
=========================================

The first trees for ``clk`` followed the plan of taking the eight memories
off the clock before the tree is built and hanging each on the register tree
afterwards. Hung straight on the nearest register leaf, a memory's 25 fF sat
at the end of 40 to 80 um of wire behind a BUFx6f, and its clock came 77 ps
late at FF:

.. code-block:: text

   18.8  138.4 ^ clkbuf_leaf_24_clk/Y (BUFx6f_ASAP7_75t_L)
   77.4  215.8 ^ g_way[2].u_tag_ram.u_ram/clk (fakeram_256x64)
   50.0  267.2   library hold time
        -79.9   slack (VIOLATED)

Hold repair then stopped at its buffer limit (RSZ-0508) with 4,605 buffers
in and hold still failing. A buffer of its own beside each memory clock pin,
fed from the net above the nearest leaf, made hold close, but again only at
the limit. Most of those buffers were not on the memories at all: the scan
chains had been walked by location, so almost every shift path went from one
clock leaf to another, and the 5% early and late derates on the clock paths
beyond their common point cost about 20 ps of hold on each at FF.

We walk the chains again once the tree is built, leaf by leaf, keeping each
chain's flops, ports and synchronizer pairs (``flow/scan_reorder.tcl``). The
east memories were still 73 to 76 ps late at SS, because the ungated register
leaves all lie 80 to 90 um from them. Feeding their buffers from two levels
above the leaves and evening out the tree left five of them 37 to 40 ps late.

Left on ``clk`` while the tree is built, each memory gets a leaf buffer of its
own under the same branches as the register leaves next to it, and lands
within 6 ps of the registers' mean. That is the plan's aim, the memories on
the register tree, reached by the tree builder, so the flow keeps the
memories on the clock.

.. list-table::
   :header-rows: 1

   * - Memories and chains
     - Memory clock against register mean (SS)
     - Hold buffers
     - Worst hold (FF)
   * - Hung on the nearest leaf, chains by location
     - up to +77 ps at FF
     - 4,605 (limit)
     - -79.9 ps
   * - Own buffer from the leaf's net, chains by location
     - not measured
     - 4,481 (limit)
     - +3.5 ps
   * - Own buffer from the leaf's net, chains by leaf
     - +29 to +76 ps
     - 4,003
     - +8.4 ps
   * - Own buffer two levels up, tree evened out, chains by leaf
     - +12 to +40 ps
     - 2,937
     - +2.3 ps
   * - Sinks of the tree, chains by leaf
     - -0.4 to +6.1 ps
     - 2,095
     - +10.2 ps

All five runs were made on one placement, before the last change of the
per-flow machine. On the final flow the memories sit 0.3 to 4.5 ps after the
registers' mean at SS (up to 6.9 ps at FF), the registers of ``clk`` span
183.7 to 188.9 ps at SS after the tree, and the clock-pin slew is at most
32.3 ps at SS and 23.7 ps at TT. Hold repair at the tree added 2,296 buffers.
