First synthesis of every level
==============================

Commit 68c4b1d, the first full RTL of every level. Each level was
synthesized on its own at SS with LVT, SLVT and RVT offered and the register
files as macros. The top was built with both partitions as black boxes, so its
count holds the top's own logic only. The log excerpts are in
``tools/logs/synthesis_68c4b1d.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - estimate
     - registers
     - SLVT share
     - slack by the synthesis estimate
   * - ``pwc`` (own logic)
     - 25,377
     - 11,000
     - 8,970
     - 1.2%
     - 0 ps
   * - ``pwc_bank``
     - 35,802
     - 21,000
     - 9,205
     - 4.5%
     - +4 ps
   * - ``pwc_epoch``
     - 15,263
     - 19,000
     - 2,900
     - 7.8%
     - +4 ps

The bank and the top were well over their estimates. About 7,900 of the
bank's cells and 5,600 of the top's were multiplexers that hold wide queue
and buffer registers under an enable. We took that to the RTL as clock gating
(run 02) rather than to ``LINES``, which sets only the per-line flops and the
drain selection.

The three netlists, and the bank and epoch netlists after scan insertion and
global placement, were proved equal to the RTL. A netlist with one XOR2
changed to an XNOR2 was reported as not equivalent, as it must be.

The equivalence check warned that the bank's in-flight list can be read past
its 48th entry (``rtl/pwc_bank_inflight.sv``), where simulation gives X and
the netlist any value. That is listed as open in the README.
