Top clock tree: event memories and scan chains
==============================================

The top's tree serves 6,165 registers, 31 clock gates, the four event memories
and the four slices, whose Liberty views from the routed slice give 183 ps of
clock latency at SS. Two choices came from trial runs, each pair on one
placement.

Event memories
--------------

The slice's flow keeps its memories on the tree while it is built. We tried
the other way at the top, on the earlier netlist (5,642 registers) and the
placed slice's views: the memories' clock pins taken off before the tree and
hung on the nearest register leaf afterwards. Hung on afterwards, they came
later than the registers that write them, and more write data pins needed
hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Hung on afterwards
     - Kept on the tree
   * - Hold buffers at the clock tree stage
     - 2,339
     - 2,117
   * - Worst setup slack after repair (SS, estimated wires)
     - +50.0 ps
     - +12.7 ps

Both met setup after repair, so the memories stay on the tree. The routed top
clocks them within 4 ps of the registers' mean at FF (224.0 to 226.9 ps
against 223.0 ps).

Scan chains by clock leaf
-------------------------

The top's chains were stitched by location after the first placement. With
a bounded-skew tree of 20 ps and the 5% derates, a shift path between two
flops on different leaves misses hold at FF, and 242 of ``u_event_merge``'s
and 86 of ``u_event_fifo``'s scan inputs missed before repair. The chains are
now walked again by clock leaf after the tree, with the slice's script.

.. list-table::
   :header-rows: 1

   * - Figure
     - Walked by location
     - Walked by leaf
   * - Hold buffers at the clock tree stage
     - 5,239
     - 3,010
   * - Hold buffers at global route
     - 1,620
     - 1,512
   * - Setup slack at the clock tree stage (SS)
     - -51.6 ps
     - -27.8 ps
   * - Setup slack at global route after repair (SS)
     - +12.5 ps
     - +36.9 ps

The leaves per chain went to 92, 142, 136 and 21 for chains 16 to 19. About
4,500 hold buffers remain, mostly on the memories' write data (256 pins,
50 ps of hold each), the packet and completion input registers (368 missed
before repair, since a port's path shares no clock path with the reference
pin of its budget) and the shift paths.
The setup miss after the tree is on the slices' scan outputs, which reach
``scan_out`` on the south edge across the spine, and global route repair
closes it.
