Full adders in the slice's syndrome trees
=========================================

The first placement of the slice missed setup in the decode cycle: memory read,
SEC-DED syndrome, correction and four-way compare into the registered way
results. Synthesis had mapped parts of the 128-bit syndrome XOR trees onto the
kit's full-adder cell FAx1, whose sum output is slow at SS, and the decode
cycle came out 28 ps short after placement.

FAx1 was added to the dont-use list of synthesis and repair. The syndrome trees
then map to XOR and XNOR gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - FAx1 allowed
     - FAx1 barred
   * - Decode cycle slack after placement
     - -28 ps
     - +18 ps
   * - Standard-cell area
     - 1.00
     - 1.01

The figures are those of the placement stage at SS with ideal clocks, 5% OCV,
10% on the memories and 28 ps setup uncertainty, at ``DESC_DEPTH`` 4.
