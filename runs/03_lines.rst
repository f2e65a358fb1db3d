Lines per bank
==============

``LINES`` sets the per-line flops and the drain selection of every bank. We
built the bank at both ends of the allowed range on the clock-gated RTL
(commit 9259afe with the bench of that time) and ran the workload, which
writes scattered addresses with a B latency of 120 cycles.

.. list-table::
   :header-rows: 1

   * - ``LINES``
     - bank cells
     - all levels (top, 4 banks, epoch)
     - ``ingress_gbps``
     - ``drain_gbps``
   * - 64
     - 22,459
     - 121,800
     - 62.64
     - 62.66
   * - 128
     - 27,550
     - 142,100
     - 63.67
     - 63.62

The goal is 63.4 GB/s each way. At 64 lines a scattered write finds its
four-way set full often enough to stall the in-order ingress, so the rate
falls below the goal. ``LINES`` below 128 is taken only if the workload keeps
full rate, so we keep 128. The bank stays 31% over its estimate of 21,000
cells, and all levels together 25% over 114,000.
