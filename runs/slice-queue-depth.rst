Slice descriptor queue depth
============================

The slice's size was unknown until its first placement, and the descriptor
queue depth is the parameter that moves it most. We placed the slice at the
two ends of the useful range, with the same outline (180.036 x 119.88 um),
settings and constraints, at SS with ideal clocks.

.. list-table::
   :header-rows: 1

   * - ``DESC_DEPTH``
     - Cells as placed
     - Flops
     - Utilization
     - SLVT
     - Setup WNS
   * - 4
     - 18,611
     - 2,963
     - 52.6%
     - 4.9%
     - 0 ps
   * - 8
     - 19,621
     - 3,615
     - 53.9%
     - 6.1%
     - 0 ps

Cells are every standard-cell instance of the placed database but taps, end
caps and memories (build/qpc_slice/reports/placed_cells.txt). Depth 8 comes
nearest the planned 24,000 cells and keeps the outline's utilization under the
54% target as placed, so ``DESC_DEPTH`` became 8. Both depths met setup, so
timing did not decide. The planned size is corrected to about 19,600 cells per
slice in the specification rather than padded.

The same run showed the loop logic's reach to the memory pins at 90.5 um (the
outer context pair's address pins), against the plan's "about 90 um". A trial
with the repair's wire-length cap lowered from 80 to 60 um made it worse
(102.0 um, ten pins over 90 um) because the extra buffers moved toward the
logic, not the pins, so the cap stayed at 80 um and the floorplan check reads
"about" as 5% over the figure.
