Mutants
=======

The sign-off draws 30 mutants over every module and 20 more in control logic
from the top's RTL, and the bench must catch 85% and 70% of them. At commit
42a6798 it caught 22 of 30 and passed the control draw. The survivors pointed
at states that no run reached: a line or an in-flight entry that is never
freed, chains of three lines on one address, a full pending table released
at the six-cycle bound, back-to-back B responses while flushes read the same
count macro, flushes naming epochs that writes just ahead of them open, and
ERROR_CLEAR of a connection followed by a flush.

Commit d4f0d22 folds tests for these into the existing runs, so the bench
still has twelve runs. Each new check was seen to fail, most of them on the
netlist of the exact mutant, three on a scratch copy of the RTL with the
fault made by hand (a line that is never freed, every named epoch taken as
open), and the ERROR_CLEAR check only in a first version with too short a
time-out.

.. list-table::
   :header-rows: 1

   * - commit
     - general draw
     - control draw
     - simulation time of the bench
   * - 42a6798
     - 22 of 30 (73.3%)
     - passed
     - 7.5 s
   * - d4f0d22
     - 28 of 30 (93.3%)
     - 17 of 20 (85%)
     - 8.1 s

Survivors:

- General draw 1 and 2 (a line's grant that leaves its wait link set, and the
  write pipe's guard on ``has_next`` removed) change no output on their own:
  a stale link on a freed way is read only when that way is allocated, where
  the guard masks it. The sign-off's proof of that did not finish, so they
  count as survivors.
- Control 93 needs a flush that waited in the input buffer with writes ahead
  of it still uncounted and an increment landing in its check cycle. No run
  reaches it.
- Control 98 only makes a flush wait for more writes that were all accepted
  before it, which changes timing only under contention, where the
  specification gives no bound.
- Control 102 stops bank 0 from combining. The interface specification
  leaves combining free, so no check from it can require it.

Two caught mutants depend on timing (an in-flight link bit that toggles, and
one extra cycle of release latency). The tests run them twice and at both
cycle parities, but a later change of timing could let them through.
