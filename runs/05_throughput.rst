Workload rate: ID loop and candidate queue depth
================================================

The workload run writes scattered addresses at one write per cycle with a B
latency of 120 cycles from the W handshake, and the goal is 63.4 GB/s each
way over its timed window. At commit 0beb9dc it gave between 63.35 and 63.67
GB/s, below the goal on some seeds.

Two limits were found by counting, in the bench, the cycles in which a grant
or an ingress write could not go:

- The AXI ID loop. A token was needed at the grant, so an ID was busy for
  about eight cycles beyond its B. Commit 83f9025 takes the ID where the line
  moves into the output buffers, and a token is used in the cycle it arrives.
  B to the ID's next AW fell from 8 to 4 cycles. With a B latency spread over
  112 to 128 cycles the 18-seed mean of the drain rate rose from 62.05 to
  63.39 GB/s, but the timed window at 120 cycles barely moved, because IDs
  stopped a grant in at most 2 cycles of 5,000 there.
- Bank credits. A write held at a bank's queue head by a full set stalls the
  in-order ingress, and the drain then runs out of candidates. With two
  candidate entries a bank offers at most two lines per six-cycle grant
  loop, so a burst into one bank leaves its lines open and fills sets.

The candidate queue depth was then tried at 2, 3 and 4 on commit 83f9025
(``make bench`` in a scratch clone, workload seeds 1 to 3):

.. list-table::
   :header-rows: 1

   * - ``CAND_DEPTH``
     - seed 1 ingress / drain
     - seed 2
     - seed 3
     - bank cells
   * - 2
     - 63.05 / 63.30
     - 62.95 / 63.16
     - 63.78 / 63.77
     - 27,550
   * - 3
     - 63.33 / 63.90
     - 63.97 / 63.88
     - 63.97 / 63.99
     - not built
   * - 4
     - 63.87 / 63.97
     - 63.87 / 64.00
     - 63.99 / 64.00
     - 30,121

We took 4 (commit after 83f9025), which meets the goal on every seed tried,
at a cost of 2,600 cells per bank. All twelve bench runs pass with it. The
bank is now 43% over its estimate of 21,000 cells.
