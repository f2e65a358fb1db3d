Standalone hand-off constraints and their read back
===================================================

Review findings H1 and H2: every hand-off SDC sourced the sign-off command's
SDC procedures from the machine's installation (``source
/opt/signoff/sdc.tcl`` and ``at_mean_arrival``), so an integrator's timer
could not read it, and no hand-off view had ever been read back.

Constraints
-----------

``flow/handoff_sdc.tcl`` reads each level's committed constraints on its
routed database, sets the clocks propagated and writes the constraints back
with every port budget resolved: each input and output delay counts from
its clock's arrival at one named register (``-reference_pin``). Up to
commit a17c5fc it did so once a mode, with every corner loaded, taking the
register nearest the mean clock arrival at all three corners; since commit
118e038 it writes one file for each mode and corner, with that corner alone
loaded, so that the register is the one nearest that corner's mean
(section "One file for each corner" below). The script then mends what the writer
leaves unreadable elsewhere (a driving cell tied to the SS library, and no
units beside the register files' ns and pF), checks that every command of
the source, every clock's uncertainty and propagation, and every port's
budget, drive and load came through, and refuses any ``source`` or
variable.

Read back
---------

``scripts/handoff_timing.tcl`` runs in OpenSTA's ``sta``, which reads only
Liberty, Verilog, SPEF and SDC, as an integrator's timer does. For each
level, mode and corner it reads the hand-off folder alone and the kit's
cell and register-file Liberty; the top takes its partitions' hand-off LEF
and Liberty, whose signal pins it first compares. It runs the SDC in a Tcl
interpreter that knows only SDC commands and object queries, checks that
every clock is propagated, every loaded net annotated and every endpoint
constrained, and compares worst setup and hold with the sign-off's
``report.json`` within 2% of the figure or 1 ps, whichever is larger.

The first read back, on the release build with the router's extraction as
the hand-off SPEF, missed ten of 72 figures, for example::

    bank func slow    setup 50.43 ps read back, 59.29 at sign-off (-8.86)
    epoch func slow   setup 34.16 ps read back, 38.01 at sign-off (-3.84)
    top func fast     hold   6.66 ps read back,  7.76 at sign-off (-1.10)

The constraints were not the cause. The router's extraction carries 8.2%
more net capacitance than the sign-off's own in the partitions (bank
58.27 pF against 53.83 pF) and 6.5% more at the top. With the sign-off's
SPEF every partition figure came within 0.9 ps, and the top's hold matched
exactly. The hand-off now takes the sign-off run's extraction
(``build/signoff/CONFIGURATION/parasitics/SS.spef``, which serves every
corner) and writes its constraints on it; the release build's A0 epoch
partition then matched within 0.1 ps at SS and FF, the top's func setup
at SS within 0.74 ps (1.40 ps allowed).

In shift mode OpenSTA disables a clock gate's clock arc when case analysis
holds its test enable at 1 through ``scan_en``, and leaves the registers
behind the gate unclocked: in the bank 6,939 registers and 9,019
endpoints. The read back holds the gates' ``SE`` pins at 0 and says so in a
``note:`` line; the integration notes tell a timer of that kind to do the
same.

``make handoff-timing-bad`` fails a committed SDC that sources the
procedures (``FAIL standalone``), constraints without propagated clocks
(``FAIL clocks``, slacks 9.7 to 11.6 ps off), a folder without its SPEF
(``missing input``) and a sign-off report whose hold figure lies 5 ps from
the one read back (``FAIL hold func fast pwc_epoch``).

Release 1.1
-----------

In the clean ``make signoff`` of release 1.1 (record "Release 1.1") each
stepping's hand-off was gathered after its top's sign-off run and read back
at every level, mode and corner, 36 figures a stepping:

.. list-table::
   :header-rows: 1

   * - stepping
     - figures within tolerance
     - largest difference
   * - A0
     - 36 of 36
     - +3.58 ps of 132.60 ps allowed (epoch setup, shift, SS); the largest
       against 1 ps allowed is the bank's hold at TT, -0.74 ps
   * - C0
     - 33 of 36
     - the top's func setup at SS, 108.92 ps read back against 111.74 ps
       (-2.82 ps, 2.23 ps allowed), and the bank's hold at TT in both
       modes, 12.14 ps against 13.17 ps (-1.03 ps, 1.00 ps allowed)
   * - B0
     - 36 of 36
     - the top's func setup at SS, +0.69 ps of 1.40 ps allowed; the bank's
       hold at TT -0.40 ps of 1.00 ps

C0's three misses are listed in ``signoff/pending`` as
``handoff-timing-c0``. The worst path of the top's read back runs from
``m_axi_wready`` into ``u_drain.u_send_queue.u_w_buffer.read_pointer[13]``,
an input budget. Each hand-off SDC serves all three corners with one
reference register per clock, the one nearest the mean arrival at all of
them (``u_drain.u_tokens.g_entry[3].data[0]`` at C0's top), while the
sign-off resolves its budgets for each corner on its own: its SS run takes
``u_drain.candidate_q[0][109]``, its FF run a register of
``u_drain.u_send_queue.u_fifo``, and in the bank's TT run ``in_data[128]``
where the hand-off has ``u_inflight.g_entry[30]``. On C0's top the two
references differ by 2.8 ps at SS on this path. The fix is a hand-off SDC
for each mode and corner, each with the reference that its corner gives.

One file for each corner
------------------------

Since commit 118e038, ``make handoff-STEPPING`` writes
``LEVEL_MODE_CORNER.sdc`` (``_b0`` or ``_c0`` after it), 18 files a
stepping, each in a session with only that corner loaded, and the read back
of a corner reads that corner's file. The three steppings' hand-offs were
written again and read back on the release-1.1 build of commit 44725b9
(the layouts, the views and the sign-off reports of the run above; only
the SDCs are new), with ``make handoff-a0``, ``handoff-b0``, ``handoff-c0``,
then ``make handoff-timing-a0``, ``-b0``, ``-c0`` from commit 118e038:

.. list-table::
   :header-rows: 1

   * - stepping
     - figures within tolerance
     - largest difference against what is allowed
   * - A0
     - 36 of 36
     - epoch hold, shift, SS: 20.95 ps read back against 21.31 ps
       (-0.36 ps, 1.00 ps allowed)
   * - B0
     - 36 of 36
     - bank hold at TT in both modes: 10.77 ps against 11.39 ps (-0.61 ps,
       1.00 ps allowed)
   * - C0
     - 36 of 36
     - bank hold at FF in both modes: 5.94 ps against 6.77 ps (-0.83 ps,
       1.00 ps allowed); the top's func setup at SS now reads 112.01 ps
       against 111.74 ps (+0.27 ps, 2.23 ps allowed), where the single
       file read 108.92 ps

The read back prints each reference's distance from its corner's mean
arrival in its own session: the core clock's lie within 0.17 ps of it, the
ring clock's within 0.65 ps (A0's and B0's top, 245 registers on that
clock). The registers are not always the sign-off's own: of the 24 files
of C0's top and bank, A0's top and B0's bank compared by hand with the
sign-off's resolved constraints (``timing/MODE/CORNER/effective.sdc`` of
each sign-off run), 4 name the same registers and 20 others. The
sign-off's sessions reach a slightly different mean; its
timing folder reads its own copy of the kit's sequential Liberty, whose
clock-gate arcs carry no ``when`` condition, while the hand-off sessions
and an integrator's timer read the kit's. That copy is a likely cause of
the remaining differences, up to 0.83 ps, but it was not tested. The
C0 bank's hold at FF, 0.83 ps off with 1.00 ps allowed, is the figure
nearest its tolerance and is listed as a weakness in the README.

``make handoff-timing-bad`` was run again with the new file names on the
same build: each of its four cases failed as it should (``FAIL
standalone``, ``FAIL clocks``, ``missing input``, ``FAIL hold func fast
pwc_epoch``).
