Release 1.3: core reset at the top's ports
==========================================

Releases 1.0 to 1.2 let ``pkt_tready``, ``cpl_ready`` and ``evt_tvalid`` stay
high for three ``clk`` edges after ``rst_n`` fell. Up to three beats and two
completions were taken, and up to three records handed out, with ``rst_n``
low, and then lost to the reset, so the sources counted them as delivered.
This record covers the repair, the tests that show it, the layouts that it
took and the release run. The grade's hand-off set, which carried the
released slice's shift constraints, is mended in the same release.

Cause and repair
----------------

The core synchronizer asserts at once, but the top logic takes its reset
after two more register stages, and the three handshake flops had a
synchronous reset on that staged signal. The assertion reached them two
edges late and took effect one edge after that. The slices take the first
stage, so they entered reset one cycle before the top logic, which the
documents had described as leaving reset together.

Each of the three flops now also clears asynchronously from the core
synchronizer's output (``arst_n`` of the ingress, the completion intake and
the event FIFO). The staged reset still holds them low until the rest of the
top leaves reset, so nothing changes at the release. They are the only flops
besides the synchronizers' with an asynchronous clear, so they stay plain
flops off the scan chains, and the top's three ``clk`` chains are one flop
shorter each (2,053, 2,051 and 2,052).

Tests
-----

* The new unit bench ``tb_top_reset`` runs the whole top with beats,
  completions and waiting records offered in every cycle, drops ``rst_n``
  between two edges and fails on any transfer at an edge with ``rst_n`` low.
  On the RTL before the repair it fails for seeds 1 and 2::

     transfers at clk edges with rst_n low: 3 beats, 2 completions, 3 records
     FATAL: tests/unit/top/tb_top_reset.sv:274: FAIL tb_top_reset: 8 errors, 8 transfers with rst_n low

  and after it both seeds pass with no transfer (``make unit``, 30 of 30).
* The testbench's reset check holds the three signals low from the first
  edge of every core reset after power-up, as the locked bench now does. With
  the repair, the bench group passed at all six levels (sign-off runs with
  ``--only bench``).

Layouts
-------

Every level was laid out again from its sources. The slices' layouts are
unchanged, since their RTL is. The frozen top is new, and the ECO top is the
frozen top's layout with the ECO slice, as before.

The speed grade's top then failed the sign-off clock check: 142 of its 952
registers on port paths were clocked more than 5% of the period (41.7 ps)
before the mean at SS, the worst 63.7 ps early. Most were the ``evt_tdata``
output registers on one branch of the tree, and the worst was the tail of
top chain 17, which drives ``scan_out[17]``. Release 1.2's tree had met the
check on the same floorplan, so the difference comes from the new placement,
not from a rule. The top's tree stage now times every port register after
the tree and puts a buffer of the leaf driver's size in front of those more
than 30 ps early, in up to three rounds, before timing repair.
