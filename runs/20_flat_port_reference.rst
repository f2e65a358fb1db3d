Flat timing: ports against the top's own registers
==================================================

Flat timing of the A0 candidate (record "A0 candidate") missed setup at SS
on one top input path, where the top's sign-off gave +13.7 ps:

.. code-block:: text

   FAIL setup func SS pwc: worst -7.59 ps, limit 0

Cause
-----

The port budgets in every SDC count from the mean clock arrival at the
registers (``at_mean_arrival``). At the top's sign-off the partitions are
hardened blocks, and the mean is that of the top's own registers. Read
flat, the partitions' registers are plain cells and enter the mean too;
they are clocked about 15 ps later at SS, so every top input was timed
against a reference 15 ps later than the one that its budget was derived
and signed off against. The failing path, ``m_axi_wready`` into the W
buffer's count register, lost exactly that.

Fix
---

``scripts/flat_timing.tcl`` reads the SDC with ``at_mean_arrival`` taken as
the top's own register nearest the mean clock arrival of the top's own
registers (clock gates and macros left out, as the sign-off leaves them
out), wherever the design holds partitions (commit e7ffd40). It prints the
register and the mean that it took:

.. code-block:: text

   port reference of core_clk: u_drain.candidate_q[3][114]$_DFF_P_/CLK, 0.05 ps from the mean of 8811 registers of the top's own (469.85 ps)
   port reference of ring_clk: u_ring_node.u_out.g_entry[1].data[3]$_DFF_P_/CLK, 0.01 ps from the mean of 245 registers of the top's own (86.05 ps)

The budgets themselves, the SDCs and the layouts did not change. An SDC
without ``at_mean_arrival`` now stops the flat check
(``check-targets-bad``, case ``flat_no_reference``).

.. list-table::
   :header-rows: 1

   * - figure, flat
     - A0 candidate, all registers' mean
     - A0 candidate, top's own mean
     - top laid out again on the cut abstracts, top's own mean
   * - setup func SS, worst
     - -7.59 ps (top)
     - +6.56 ps (top)
     - +32.33 ps (``u_epoch``; top +64.07 ps)
   * - hold func FF, worst
     - +5.65 ps (top)
     - not run
     - +6.66 ps (top)

The third column is the top of record "Partition supply straps as pieces in
their abstracts", before the release run; both shift-mode corners passed
there too (setup +804.8 ps, hold +6.66 ps at FF). The release run's figures
are in record "Release sign-off".

What this leaves
----------------

The hold side moves the other way: with the earlier reference, inputs
arrive earlier, and the flat hold at the top's inputs reads the top's own
sign-off's reference too. A chip that times the top against the mean of
every register would read the ports 15 ps tighter at SS than the budgets;
``doc/integration.rst`` gives the reference.
