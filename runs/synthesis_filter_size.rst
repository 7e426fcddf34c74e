Synthesis and the filter size
=============================

The first synthesis of the full RTL at 1,111 ps decided ``FILTER_ENTRIES``.
The statement of work allows 128 to 512 entries a filter and asks for the
size whose placed count comes nearest the planned 50,000 cells.

.. list-table::
   :header-rows: 1

   * - run
     - ``FILTER_ENTRIES``
     - synthesized cells
     - flops
   * - first synthesis, 16-entry tracker, LRU in flops
     - 256
     - 78,141
     - 17,162
   * - same RTL
     - 128
     - 67,870
     - 14,832
   * - commit 91ea310, 24-entry tracker, LRU in flops
     - 128
     - 74,972
     - 16,810

Even the smallest filter places above 50,000 cells, because the bank
queues, the tracker and the filters hold far more flops than the first
estimate allowed. The block is built with 128 entries, and the planned
size was corrected rather than function cut. The 24-entry tracker, which
the reference model needs to keep the fill port from stalling, added about
4,700 cells, and the LRU bits in flops about 2,000.

Not checked: the 256-entry build was synthesized only, never placed.
