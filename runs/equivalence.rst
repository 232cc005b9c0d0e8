Equivalence of the routed netlist
=================================

``make equivalence`` takes the final database of the flow in ``FLOW_BUILD``
(or that of ``EQUIV_STAGE``, such as ``route``) and proves its netlist equal to the RTL of ``design.json``. The netlist is
written from the database without fill and tap cells. The scan outputs are
removed from both designs, because the layout drives each one through an AND
with ``test_mode`` where the RTL ties it to 0. ``scan_en`` is held at 0, all
three clocks are listed, and the glitch rule is off because the design has
several clocks. The reset holds both reset pins low and ``test_mode`` at 0, so
that the synchronizers clear from their functional clocks. The inferred and
the regional clock gates are read as register enables, and the 17 SRAM macros
are compared at their pins. Only a proof passes. A missing database, a refused
input, a time-out or an undecided proof fails the target. The commands and the
log lines of the runs below are in ``tools/``.

Result
------

The routed database is not proved. No run below ended in a proof, so the
target fails on the current flow build. The check did find a real difference
once.

.. list-table::
   :header-rows: 1

   * - netlist
     - RTL
     - settings
     - outcome
     - wall time
   * - routed
     - 2669199
     - no reset named
     - undecided
     - 16 min 8 s
   * - routed
     - 2669199
     - reset, gates as enables
     - undecided
     - 11 min 51 s
   * - synthesized
     - 2669199
     - reset, gates as enables
     - different
     - 3 min 47 s
   * - synthesized
     - 8b51c9a
     - reset, gates as enables
     - undecided
     - 10 min 24 s
   * - synthesized
     - 8b51c9a
     - registers paired by name
     - undecided, 75,451 registers unpaired
     - 6 min 53 s
   * - synthesized
     - 8b51c9a
     - registers free, no reset
     - undecided, 1,200 s budget spent
     - 16 min 38 s

Every run used 4 threads. The two peaks that were read were 4.4 and 4.7 GB.

Stale flow build
----------------

The flow build in ``build/flow/tdmap`` was made from the sources of 8b51c9a
(its synthesis stamp matches those files). Commit 2669199 later replaced the
asynchronously cleared reset synchronizers with plain two-stage ones. Against
that RTL the synthesized netlist differs at ``u_select.u_mask.u_macro.ce_in``
in frame 25 of the trace, and the check names
``u_core_rst.u_sync.stage_q[0]`` as the suspect. The difference is real. The
routed netlist must be compared with the RTL that built it, so the target is
meant to run right after the flow in the same checkout. The flow of every
landing stops at detailed routing, so there it runs with
``EQUIV_STAGE=route``.

Undecided proofs
----------------

Against its own sources (8b51c9a) the synthesized netlist is still not
proved. The netlist holds 42,079 flops and 4,609 clock gates, against 42,093
register bits in the reference. The check pairs none of the 4,609 gates and
finds no relation between the registers of the two designs, with or without a
reset, with registers free or paired by name. Synthesis was run again with
its hints written beside the netlist. The netlist came out byte-identical,
and the hints add nothing that the job lacked. Two small designs were proved
in under a second with the same settings, one with inferred gates behind a
regional gate and one with the clock muxes, the reset synchronizer and three
clocks. The settings alone are therefore not the cause. The size of the
design and the gated clocks together are the likely cause. Neither was
narrowed further.

Not checked
-----------

- The failure on a netlist with one gate changed (``make equivalence-bad``)
  was not run. It cannot show anything while the unchanged netlist is
  undecided.
- No run reached the routed netlist against the RTL that built it with the
  reset named and the gates read as enables, after the stale build was found.
- With the glitch rule off, pulses on clocks and resets and the clock domain
  crossings are not examined by this check.
