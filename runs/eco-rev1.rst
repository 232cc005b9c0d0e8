Functional ECO of release 1.3 (e1 to e4)
========================================

Release 1.3 adds ``ERROR[6]`` SATURATION with its enable and the revision field
``ID[7:4]`` (doc/revision1.rst, "Saturation" in doc/interface.rst) as an ECO on the
routed release 1.2 database, ``recover_final``. The RTL, model and bench changes are
patches in ``eco/``, which make applies to a copy in ``build/tdmap/rev1/src``. The copy
is synthesized with the base's script and settings, and ``make eco-rev1`` runs the
layout change in four stages: ``eco_rev1_edit``, ``eco_rev1_route``,
``eco_rev1_shift`` and ``eco_rev1``.

Netlist difference
------------------

``scripts/eco_diff.py`` compares the base netlist with the patched copy's, sink by
sink (register inputs, macro inputs, output ports). Synthesis does not keep the shape
of unchanged logic: 20,163 sinks had a different structure in the two netlists, so
structure alone cannot find the change. A sink is unchanged when its two cones have
the same gates on the same registers and ports (24,711 sinks), when they agree on
every input pattern (7,481 sinks with at most 16 inputs), or when the solver proves
the two cones equal (12,682 sinks). None stayed undecided. A first version that
compared random patterns over the whole netlist missed ``cfg_rdata[4]`` and
``[6]``, whose change needs one address out of 1,024, and some of the
``event_hold`` bits.

The result, in ``build/tdmap/eco_rev1_edit/changes.json``:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
   * - new registers: ``u_select.sat_stage2[0..7]``, ``u_seq.events[6]``,
       ``u_bridge.event_pending[6]``, ``event_hold[6]``, ``cfg_events[6]``,
       ``u_regs.error[6]``, ``irq_enable[6]``
     - 14
   * - registers whose input logic changed: ``u_bridge.event_hold[0..5]``,
       ``event_req_q``, ``u_regs.cfg_rdata[4]``, ``cfg_rdata[6]``, ``irq_q``
     - 10
   * - gates of the changed netlist behind these 24 sinks
     - 1,033
   * - estimate of cells added (gates and registers)
     - 1,047

``event_pending[0..5]`` do not change: with only bit 6 pending, the base keeps
``pending | events`` and the change launches with ``events``, which is the same
value. 18 gates of the base served only the changed registers. They stay in place
without load, since the frozen placement keeps every standing cell.

Layout change
-------------

``eco_rev1_edit`` creates the 14 registers as scan flops (SDFHx1) and the 1,033 gates
with the synthesized masters, and connects their inputs by name to the standing
registers' outputs, the port buffers' outputs and the new nets. The ten changed
registers' D pins move to the new logic. Each new register joins the leaf net of the
nearest register on its clock and enters that register's chain just ahead of it:

.. list-table::
   :header-rows: 1

   * - registers
     - leaf nets
     - chain
   * - ``u_select.sat_stage2[0..7]``
     - input region (``clknet_leaf_31``, ``40``, ``44``, ``46``, ``47`` of the
       ``u_cg_input`` tree)
     - 15 (input region)
   * - ``u_seq.events[6]``, ``u_bridge.event_pending[6]``, ``event_hold[6]``
     - ungated ``core_clk`` (``clknet_leaf_4`` and ``6_ungated_root_net``)
     - 12
   * - ``u_bridge.cfg_events[6]``, ``u_regs.error[6]``, ``irq_enable[6]``
     - ``cfg_clk`` (``clknet_leaf_2`` and ``3_u_cfg_rst_clk``)
     - 0

Every new cell starts at the mean place of the cells that it connects to, a register
of an existing name beside its neighbour (``error[5]`` for ``error[6]``), and only
the new cells are legalized, with every standing cell locked: 22 moved more than 12
rows for a free site, by 18.4 um at most. The sat_stage2 registers stand in the
input region between x = 68 and 128 um, y = 97 and 138 um, the event registers beside
the bridge, and the register-side ones beside ``u_regs`` at the south edge.

In the first trial (e1) the new loads slowed the paths through the standing drivers
that they joined: ``u_bridge.event_pending[0]`` to ``event_pending[4]`` at -74.9 ps
(the SDFHx1's QN at 224 ps of slew), and ``u_clocks.input_on`` to ``u_seq.mul_acc``
at -36.9 ps. Repair, limited to the new cells, stopped at -74.9 ps (RSZ-0062), and the
tool's repair priced area too high for the last steps (RSZ-9933). Two changes
followed (e2): a standing driver with under 150 ps of setup slack feeds the new logic
through a BUFx2 of its own beside it (99 drivers), and the repair of the ECO takes
the layout tool's setting in ``tools/layout_eco.tcl``. In e2 the 17 macros came out PLACED, not fixed, because the locked
legalization set every standing cell back to PLACED; e3 restores each cell's own
status. In e3 the new registers carried their synthesized names with plain brackets,
while the database keeps them escaped (``u_regs.error\[5\]``), so the DEF wrote them
as bus bits and sign-off's power session found none of their pins in its SPEF (run
q2, STA-1648 and STA-1650). e4 names them in the escaped form; its layout is
otherwise that of e3, with the same figures.

Repair and routing
------------------

``eco_rev1_route`` destroys the wires of the 1,913 nets that the edit touched, routes
them globally and in detail, extracts, and repairs. Every standing cell and every
untouched net is ``dont_touch``, so repair changes only the new cells and the nets
that they joined. The hold margin is the flow's 10 ps, above the 3.2 ps by which the
flow's extraction reads fast-corner hold better than sign-off's
(``runs/hold-spread.rst``).

.. list-table::
   :header-rows: 1

   * - step (e4, flow timing)
     - setup SS
     - hold SS
     - hold FF
   * - release 1.2 (``recover_final``)
     - +12.0
     - +32.9
     - +11.5
   * - after the first route
     - -56.4
     - +26.1
     - +3.0
   * - after repair (12 threshold swaps, 1 hold buffer) and the second route
     - +8.5
     - +32.9
     - +11.6

``eco_rev1_shift`` found every shift end above the 10 ps margin (+22.7 ps SS,
+10.7 ps FF) and added no buffer. ``eco_rev1`` fills and writes the database. The
router reported no violation, and no net is left unrouted.

Cells added, by kind
--------------------

From the DEFs of ``recover_final`` and ``eco_rev1`` (e4): 1,147 cells added, none
removed, moved or resized among the standing ones. 798 standing nets carry new wires,
beside the 1,147 new nets.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - copied logic (INVx1 219, AND4x1 111, AND2x2 106, AO21x1 98, OAI21x1 83,
       OR2x2 82, OR3x1 79, NOR2x1 78, NAND2x1 77, AND5x1 34, other 66)
     - 1,033
   * - isolation buffers (BUFx2)
     - 99
   * - registers (SDFHx1)
     - 14
   * - hold buffer
     - 1

By threshold: 1,117 RVT, 27 LVT, 3 SLVT.

Metal alone
-----------

None of the change could have been made in metal on this layout, which has no spare
cells. With spare gates, the revision field would have needed one OR gate in the read
data of bit 4. The saturation event needs registers and about a thousand gates in any
case.

Goals of the configuration
--------------------------

``signoff/tdmap_rev1.toml`` sets four goals beside the limits:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - derivation
   * - ``cells_added``
     - at most 2,094
     - twice the 1,047 cells of the netlist difference (1,033 gates, 14 registers)
   * - ``cells_moved``
     - 0
     - every standing cell keeps its place
   * - ``nets_rerouted``
     - at most 2,100
     - the 1,913 nets that the edit touched and the repair's new net, with a tenth more
       for nets that the repair and the router change beside them
   * - ``power_mw``
     - at most 70.6 mW
     - release 1.2's 70.25 mW (sr4) and 0.5%

Sign-off's record run sp7 (``runs/release-runs.rst``) measured on e4:
``cells_added`` 1,147, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0,
``nets_rerouted`` 1,945 (the 798 standing nets with new wires and the 1,147 new nets),
and ``power_mw`` 70.37 mW; the goals check passed (8 of 8 items). Its before-and-after
table of every release 1.2 figure is in ``runs/release-runs.rst``.

The frozen check passed on e3 in run q2 (6 of 6 items) with the except patterns of the
configuration; the first patterns, written with ``?`` for the brackets, matched
nothing (run q1), since sign-off matches the escaped names. The equivalence of e3's
netlist with the patched copy's synthesized netlist passed in run q1 (6 of 6 items).

Failed or unchecked
-------------------

- e1: setup at SS -74.9 ps after repair (above).
- The 18 base gates left without load are not taken out; they cost leakage and
  area only.
- The isolation threshold of 150 ps was set from e1's two late paths, not derived
  from a margin analysis; 99 drivers fell under it.
- The hold margin of the ECO's repair is the flow's 10 ps at FF. Sign-off read func
  hold at FF as +8.3 ps and shift hold at FF as +8.0 ps on e4 (sp7), the same as on
  release 1.2.
- A mutant draw with another seed (``--seed 7``) on the patched copy caught 24 of 30
  in all (the bar is 85%). Its survivor in the event channel (the cfg side's
  acknowledge falling while the request is still seen) got a test afterwards (commit
  611de53), which sp7 did not yet run.

The same draw was repeated on the bench of commit bb3e674 in run m1-seed7, which
ended ``FAIL mutants 1 of 2 items passed``:

.. list-table::
   :header-rows: 1

   * - draw
     - all (bar 85%)
     - control (bar 70%)
   * - seed 7, bench of commit 093645c (run out)
     - 24 of 30, 80%
     - 18 of 20, 90%
   * - seed 7, bench of commit bb3e674 (run m1-seed7)
     - 24 of 30, 80%
     - 19 of 20, 95%

The bridge starting an access with ``cfg_running`` stuck at 1 (mutant 104) is now
caught by the resets run. A read of ``STATUS`` raised during a cfg reset makes the
mutant repeat the bridge's previous access, an invalid ``RU_CFG`` write, and
``ERROR`` then reads 0x10 after release where 0 is expected. The other seven stay,
with their reasons in the specification's "Surviving mutants": the stream 1 bank tail
(0) and ``bank0_on`` stuck at 1 (15) change only bank edges after every bank register
has settled, ``read_count[9]`` (1) is always 0, the lane 1 write enable stuck at 1
(16) writes only words already read, ``port_valid`` in ``input_idle`` (23) is masked
by ``sym_start`` or the input tail, and ``wr_active`` stuck at 1 (102) is the case of
the first row. The ``core_clk`` mux select (13) was caught by a regs task in scan
mode, but that task toggles ``scan_clk``, which design.json declares unused, so the
bench check failed and the task was taken out. The seed-7 draw therefore still misses
its bar for all modules. The default draw on the same bench passed with the bench and
coverage in run m1-default (``PASS mutants 2 of 2 items passed``: 28 of 30 in all,
16 of 20 in control). The bench on the netlists of the first try (run m1-gatesim) was
stopped before it ended. On the bench of commit cb32431, with the tightened latency
bound, run m2-gatesim passed the bench (``PASS bench 17 of 17 items passed``) and the
synthesized and final netlists (``PASS gatesim 24 of 24 items passed``).

The regs run now times each single clip from the edge that takes its beat to the rise
of ``cfg_irq``. Over 97 clips, taken 0.12 to 4.89 ns after a ``cfg_clk`` edge, it rose
5 to 6 ``cfg_clk`` edges after the beat, within the interface's bound. A copy of the
bench with a probe on the event request, not committed, showed the request 6
``core_clk`` cycles after the beat and the bit set at the fourth ``cfg_clk`` edge that
saw it, in every case. The interface gave the third edge, and the fourth only for a
synchronizer that resolves late, so a late synchronizer would have set the bit one
``cfg_clk`` cycle after the stated worst case. The text was one edge early: the request
passes two synchronizer stages and the bridge's event register (``cfg_events``) before the register file
takes it. The interface, the plan, the integration notes and review row V1 now give
the fourth edge, or the fifth for a late synchronizer, and a worst case of 16
``core_clk`` plus 13 ``cfg_clk`` cycles. The check allows 5 edges at least and the
request's edges plus 5 at most, leaving out the late edge, which the simulator's
synchronizers never take.
