Functional ECO of release 1.4 (e5)
===================================

Release 1.4 is revision 2 of the block (``doc/revision2.rst``): ``det_ready`` is decided
on transfers, ``STATUS.IDLE`` is 0 while the input region holds a symbol, and ``ID[7:4]``
reads 2. Release 1.3 starved a detector that raised ``det_valid`` in alternate cycles
against ``det_ready``'s own pace, at beat 1023 with the next beat 0 held and, with 2 or
3 tone lanes, whenever the input was open; and ``STATUS.IDLE`` read 1 while
``INPUT_IDLE`` read 0 for a symbol whose data tones came early. The RTL, model and bench
changes are patches in ``eco/rev2/`` that make applies after those of ``eco/``, and
``make eco-rev2`` runs the layout change on the routed release 1.3 database
(``eco_rev1``) with the stages of release 1.3's ECO, now shared as ``flow/eco_edit.tcl``,
``eco_route.tcl``, ``eco_shift.tcl`` and ``eco_fill.tcl``.

Rebuilt from an empty build folder on this machine, at commit dc59e62, the ``final``,
``trim``, ``recover_final`` and ``eco_rev1`` DEFs were byte-identical to release 1.3's
(sha256 e3f5af40, a2118869, 79e0c8f5 and 7cdd9a2c), with the shared ECO scripts.

Netlist difference
------------------

The patched copy synthesizes to 92,952 cells (release 1.3: 92,765). Against the
revision 1 netlist, ``scripts/eco_diff.py`` compared 44,888 sinks: 28,188 by structure,
3,492 on every input pattern and 13,208 by the solver, none undecided. Four differ:

.. list-table::
   :header-rows: 1

   * - sink
     - change
   * - ``u_input.ready_q``
     - the next ``det_ready``, chosen by the transfer
   * - ``u_seq.reg_rdata[0]``
     - ``STATUS.IDLE`` with ``in_busy``
   * - ``u_regs.cfg_rdata[4]``, ``cfg_rdata[5]``
     - the revision field

``u_input.paced``, whose input also changes, serves only the two-cycle pace of 2 and 3
tone lanes, so at four lanes neither netlist has it. The copied cones hold 151 gates. No register is added, and 20 gates of
release 1.3 that served only the changed sinks stay in place without load.

Layout change
-------------

``eco_rev2_edit`` adds the 151 gates at the mean place of the cells that they connect
to and legalizes them alone, with every standing cell locked: 14 moved more than 12
rows for a free site, by 8.9 um at most. 39 standing drivers with under 150 ps of setup
slack feed the new logic through a BUFx2 of their own. The edit touched 276 nets.

.. list-table::
   :header-rows: 1

   * - step (e5, flow timing, ps)
     - setup SS
     - hold SS
     - hold FF
   * - release 1.3 (``eco_rev1``)
     - +8.5
     - +32.9
     - +11.6
   * - after the first route
     - -122.5
     - +32.9
     - +11.6
   * - after repair (15 threshold swaps, 3 upsized, 1 hold buffer) and the second route
     - +7.5
     - +32.9
     - +11.6

The path after the first route ran from ``u_input.index[2]`` through its isolation
buffer and twelve copied gates (the comparison of the next beat index with 1023, which
the repair no longer masks with ``ready_q``) to ``u_input.ready_q``, with the copied
gates at their synthesized RVT masters. After repair it is still the worst path of the
flow, at +7.5 ps. ``eco_rev2_shift`` found every shift end above the flow's 10 ps
margin (+22.7 ps SS, +10.7 ps FF) and added no buffer. The router reported no
violation.

From the DEFs of ``eco_rev1`` and ``eco_rev2``: 191 cells added (151 copied gates: 40
INVx1, 11 AND2x2, 8 OR2x2 and others; 39 BUFx2 isolation buffers; 1 hold buffer), none
removed, moved or resized among the standing ones. 300 nets carry new wires: the 191 new
nets and 109 standing ones. These counts set the goals of ``signoff/tdmap_rev2.toml``:
302 cells (twice the copied gates), 0 moved, 330 nets (a tenth above the 300).

Checks on the database
----------------------

``make route-check ROUTE_CHECK_STAGE=eco_rev2`` (func and shift at both corners, with
the router report of ``eco_rev2_route``)::

    FLOW PASS build/tdmap/eco_rev2

with shift setup +7,054.5 ps (SS) and hold +22.7 ps (SS), +10.7 ps (FF) in the flow's
timing. The same check on the trimmed release 1.1 database read shift hold +15.2 ps
(SS) and +12.1 ps (FF), and failed on a copy of its figures with shift hold at -7.8 ps,
and on one without a figure.

Sign-off's timing alone on the ECO's database (run q3, ``signoff run
signoff/tdmap_rev2.toml --only slack``)::

    PASS  slack        36 of 36 items passed, 1653 s
    figures: period_ns=0.694 setup_slack_ns=0.012052 hold_slack_ns=0.007832

Release 1.3 read +12.7 ps and +8.3 ps in sr6. The whole sign-off of release 1.4 is
run sp8 (``runs/release-runs.rst``).

Function
--------

The revision 2 bench (``eco/rev2/bench.patch``) fails on release 1.3 in the runs
cfgchange, protocol, regs, resets and poweron seed 1, and passes on revision 2. The
same three runs at 2 and 3 tone lanes (``make -f tools/sim.mk bench-paced``) pass on
revision 2 and fail on release 1.3, for example::

    BENCH FAIL at 56507.216 ns: beat 1016 of symbol 12 (a last beat) not taken in 8 cycles with det_ready 1 (det_valid once in 2 cycles)

A throwaway simulation of the register port, outside the repository, measured on both
revisions the same ``cfg_ack`` edges (1 for ``ID``, ``ERROR`` and ``IRQ_ENABLE``, 6 for
the other registers, 7 for the mask) over 20 phases of ``cfg_clk`` against ``core_clk``
at periods of 4.858 to 5.05 ns, and beat 0 released 2.57 to 2.80 ``cfg_clk`` cycles
before the ``cfg_ack`` of a waiting mask write. Without a model of metastability it
never saw a synchronizer resolve late. In the same simulation, started from unknown
values, two assertions of the deparser (``booked_room``, ``start_room``) fire once
during the power-up reset, on both revisions.
