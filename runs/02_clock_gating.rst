Clock gating of the wide registers
==================================

Commits 73bea1d, ee4eb1e and 9259afe put every wide register that loads
under an enable behind the ``pwc_clock_gate`` wrapper (an ICG with its test
enable on ``scan_en``), one gate per queue slot or payload register. The
registers and their behaviour are unchanged.

.. list-table::
   :header-rows: 1

   * - level
     - cells before
     - cells after
     - registers with an enable multiplexer
     - clock gates
   * - ``pwc_bank``
     - 35,789
     - 27,550
     - 7,865 to 2,202
     - 55
   * - ``pwc`` (own logic)
     - 25,372
     - 16,676
     - 5,581 to 183
     - 40

All twelve bench runs gave identical results before and after. The module by
module equivalence of the old RTL with a synthesis of the new one passed for
the eight modules that gained gates, and a deliberately broken input queue
failed the same check. A whole-bank comparison of old against new ended with
no answer after 15 minutes, so it counts as not run.

The gate enables come from registers or a short decode of them, with over
300 ps of slack at synthesis before the clock tree.
