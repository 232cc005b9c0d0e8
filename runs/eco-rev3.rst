Functional ECO of release 1.5 (e6)
==================================

Release 1.5 is revision 3 of the block (``doc/revision3.rst``): an offer on the
detector port is kept until a beat is taken, and ``ID[7:4]`` reads 3. Release 1.4
starved a detector that offered beat 0 for one cycle in every 10 or more cycles after
the input had gone idle. ``det_valid_seen`` was set only by ``det_valid`` of the cycle
before, and it alone opened the input gate between symbols. ``det_ready`` then rose two
cycles after each offer, stayed 1 for the gate's tail of eight cycles, and was 0 again
exactly when the next offer came. The RTL, model and bench changes are patches in
``eco/rev3/`` that make applies after those of ``eco/`` and ``eco/rev2/``, and ``make
eco-rev3`` runs the layout change on the routed release 1.4 database (``eco_rev2``) with
the shared ECO stages (``flow/eco_edit.tcl``, ``eco_route.tcl``, ``eco_shift.tcl``,
``eco_fill.tcl``).

Cause and repair
----------------

``det_valid_seen`` is now set by ``det_valid`` and held until a taken beat is clocked
into the input region (``det_valid | held | (det_valid_seen & ~(port_valid &
input_on))``), so the input gate stays open from the first offer until a beat is taken
while beat 0 is allowed. Inside a symbol ``in_busy`` already
kept the gate open and ``det_ready`` was decided on transfers (release 1.4). The other
terms of the input enable (``sym_start``, ``in_busy``, ``mask_pending``, ``sel_idle``
0) and of ``det_ready`` (``start_allow``, ``select_free``, ``mask_req``, room in every
lane) are states in which the block cannot take the beat, so ``input_tail`` was the
only timer that could drop ``det_ready`` under an offered beat.

Two other forms were not kept. ``det_valid | held | (det_valid_seen & ~take)`` reduces
to ``det_valid | held | det_valid_seen``, since a transfer needs ``det_valid`` 1: the
flag would stay 1 after the first symbol and keep the input region clocked between
symbols. ``held | (~take & (det_valid | det_valid_seen))`` clears the flag at the
transfer. A beat 0 taken in the last cycle of the input gate's tail then waits in
``port_valid`` with the gate closed until the detector offers beat 1. With that form the
revision 3 bench saw ``det_ready`` 0 for two cycles at beat 1 (4 tone lanes, first offer
13 cycles after the last beat before). Release 1.4 kept the flag set in the cycle after
a transfer, which reopened the gate at once. The form in the RTL keeps the flag until
the taken beat has reached the input clock, and drops it from the next cycle unless
``det_valid`` is 1.

Netlist difference
------------------

The patched copy synthesizes to 92,604 cells (release 1.4: 92,952). Against the
revision 2 netlist, ``scripts/eco_diff.py`` compared 44,888 sinks: 28,230 by structure,
3,436 on every input pattern and 13,222 by the solver, none undecided. Two differ,
``u_input.det_valid_seen`` and ``u_regs.cfg_rdata[4]`` (the revision field). The
copied cones hold 41 gates. No register is added, and 4 gates of release 1.4 that
served only the changed sinks stay in place without load.

Layout change
-------------

``eco_rev3_edit`` adds the 41 gates at the mean place of the cells that they connect to
and legalizes them alone, with every standing cell locked: 3 moved more than 12 rows
for a free site, by 4.8 um at most. 9 standing drivers with under 150 ps of setup
slack feed the new logic through a BUFx2 of their own. The edit touched 82 nets.

.. list-table::
   :header-rows: 1

   * - step (e6, flow timing, ps)
     - setup SS
     - hold SS
     - hold FF
   * - release 1.4 (``eco_rev2``)
     - +7.5
     - +32.9
     - +11.6
   * - after the first route
     - -13.4
     - +32.9
     - +11.6
   * - after repair (1 threshold swap) and the second route
     - +5.8
     - +32.9
     - +11.6

The path after the first route ran from ``det_valid`` through its port buffer, the new
isolation buffer ``eco_rev3_iso6`` and four copied gates to ``u_input.det_valid_seen``
(-13.4 ps). The isolation buffer stands beside the port and drives 11 fF of wire to the
copied gates. The repair swapped one copied gate to a faster threshold, which left
that path at +6.5 ps. The worst path of the flow is then ``det_valid`` to
``u_input.ready_q`` at +5.8 ps (+7.5 ps in release 1.4), through release 1.4's
isolation buffer ``eco_rev2_iso36``, whose port buffer now also drives
``eco_rev3_iso6``. ``eco_rev3_shift`` found every shift end above the flow's margin
(+22.7 ps SS, +10.7 ps FF) and added no buffer. The router reported no violation.

From the DEFs of ``eco_rev2`` and ``eco_rev3``, fill aside: 50 cells added (41 copied
gates: 17 inverters, 5 OR2x2, 4 OR4x1 and others; 9 BUFx2 isolation buffers),
none removed, moved or resized among the standing ones. 89 nets carry new wires: the
50 new nets and 39 standing ones. These counts set the goals of
``signoff/tdmap_rev3.toml``: 82 cells (twice the copied gates), 0 moved, 98 nets (a
tenth above the 89).

Checks on the database
----------------------

``make route-check ROUTE_CHECK_STAGE=eco_rev3`` (func and shift at both corners, with
the router report of ``eco_rev3_route``)::

    FLOW PASS build/tdmap/eco_rev3

with shift setup +7,052.0 ps (SS) and hold +22.7 ps (SS), +10.7 ps (FF) in the flow's
timing.

Sign-off's timing and frozen checks on the first form of the ECO (run q4, ``signoff run
signoff/tdmap_rev3.toml --only slack,frozen``, the form that clears the flag at the
transfer, 51 cells and 89 nets) passed with setup +11.7 ps (func SS) and hold +7.5 ps
(shift FF). The whole sign-off of release 1.5 is run sp9 (``runs/release-runs.rst``),
on the form in the RTL.

Function
--------

The revision 3 bench (``eco/rev3/bench.patch``, written from the specification apart
from the RTL) adds 68 trials to the protocol run. In each, beat 0 is offered for one
cycle in every ``P`` cycles, for each ``P`` from 2 to 32 at two phases and for 37, 48,
64, 200 (twice) and 250, with the first offer 1 to about 1,100 cycles after the last
beat of the symbol before. A first offer 24 or more cycles after that beat meets an
idle input and must be taken by its second offer. After an earlier one ``det_ready``
must rise by 24 cycles after the last beat, and once 1 must not fall before the beat is
taken.

.. list-table::
   :header-rows: 1

   * - protocol run (``make -f tools/sim.mk bench-lanes TEST=protocol``)
     - 2 tone lanes
     - 3 tone lanes
     - 4 tone lanes
   * - release 1.4 RTL with the revision 3 bench
     - fail
     - fail
     - fail
   * - revision 3
     - pass
     - pass
     - pass

On release 1.4 every trial with ``P`` of 10 or more failed, and the early-phase trial
with ``P`` = 9, at all three lane counts, for example::

    BENCH FAIL at 47272.158 ns: beat 0 of symbol 14 not taken at its first 2 offers from an idle input (trial 17, det_valid once in 10 cycles from 54 cycles after the last beat before)

On revision 3 (4 tone lanes) beat 0 was taken at its first offer once, at its second
66 times and later once (a first offer 1 to 23 cycles after the last beat), and for an
early offer ``det_ready`` rose at most 13 cycles after the last beat. Every other run
of the bench passed at 4 tone lanes, and cfgchange and regs at 2 and 3. The workload
run measured 1,038 cycles a 4x996 symbol back to back at 4 tone lanes and 2,059 at 2,
as before. Sign-off's function checks on the revision 3 copy (run f1, ``--only
lock,design,bench,coverage,mutants``) passed::

    PASS  bench        17 of 17 items passed, 316 s
    PASS  coverage     3 of 3 items passed, 317 s
    PASS  mutants      2 of 2 items passed, 1013 s

with 28 of 30 mutants caught (93.3%), 16 of 20 in the control logic (80.0%), the same
six survivors as release 1.4, 100% of lines and 99.8% of branches.

A mutant made by hand outside the repository, with the flag never cleared
(``det_valid | held | det_valid_seen``), failed the workload, regs and protocol runs at
4 tone lanes on the bench's existing check::

    BENCH FAIL at 17382.272 ns: det_ready 1 in 64 cycles with det_valid 0

The new trials turn off the bench's full-rate check of ``det_ready`` inside a symbol.
With gaps between symbols, the write queues can lower ``det_ready`` inside a 4x996
symbol (beats 297, 554, 680 and 720 were seen), which the specification's "Hazard
rule" allows, but the check allows it only for single-segment RU 484 and RU 996
symbols. The check stays on in every other run. The interface gives no bound for when
beat 0 can be taken after beat 1023 with the decoder ready. The bench's 24 cycles
come from the 5-cycle path to the banks and at most 15 queued words, and 13 were
measured at every lane count.
