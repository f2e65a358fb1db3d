Top repair buffers against neighbour noise
==========================================

The top's placed cell count (55,943 at commit 4102add) is most of the gap to
the size estimate. Counting the placed cells by name showed 14,540 setup
repair buffers and 9,418 slew and load repair buffers at the top, against
7,287 cells of synthesized logic. The slew repair at global routing reported
33 slew violations, yet inserted 6,408 buffers:

.. code-block:: text

   [INFO RSZ-0034] Found 33 slew violations.
   [INFO RSZ-9972] Found 7670 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0039] Resized 6686 instances.
   [INFO RSZ-0038] Inserted 6408 buffers in 6337 nets.

The router's timing aim, which the flow sets from global placement on, also
cures nets that switching neighbours may disturb: nets into the partitions and
wires over them. No limit of ours asks for that, and the sign-off times
extracted wires without coupling, as the same hook already notes for the
aim's crosstalk delays. The hook now turns that part off at every stage where
it sets the aim (commit d22f738).

We reran the top from its floorplan on the same partition views, judged at
global routing.

.. list-table::
   :header-rows: 1

   * - top at global routing
     - before
     - noise cures off
   * - buffers of the slew repair at global routing
     - 6,408
     - 65
   * - repair buffers (all kinds, hold included)
     - 27,637
     - 20,537
   * - cells
     - 58,646
     - 51,366
   * - setup WNS at SS / hold WNS at FF (ps)
     - +46.7 / +2.8 (routed)
     - +43.6 / +1.9
   * - gcell edges over capacity
     - 0
     - 1 (one track, with free tracks)

The hold buffers did not change (about 12,400 at global routing). A second
try with the setup repair at global routing cut to a few cells at a time
(``repair_timing -few_cells``) left the same 320 hold endpoints and 6,051 hold
buffers at that stage, so the hold buffers added there come from the global
routes' parasitics, not from the sizing. The top was not routed with this
change alone; the partitions pick it up at their next layout.
