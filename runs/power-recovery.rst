Power and area recovery (release 1.2)
=====================================

Release 1.1 meets every target with setup slack to spare on most paths, so much of its
logic sits on faster threshold flavours and behind more hold buffers than its timing
needs. The recovery is an ECO on the routed, trimmed 1.1 database, with no RTL change
and the clock network untouched. It runs as five layout stages after ``trim``
(``make recover``): ``recover_vt`` (threshold swaps), ``recover`` (the shift hold table,
then hold buffer removal and routing of the changed nets), ``recover_size``
(downsizing, added as the second attempt at the power goal), ``recover_shift`` (the
shift hold guard) and ``recover_final`` (antenna check, fill and reports). ``make`` rebuilds
the 1.1 database exactly first: the trim DEF of the rebuild is byte-identical to that of
the release build, and its trunk report equals ``runs/trunk-final.txt``.

Measurements
------------

The power reports come from ``make power-report`` (``scripts/power_report.tcl``) on the
busy window of the sustained workload, simulated on each database's own netlist, with
extracted parasitics. Run pr1 is the 1.1 database (stage ``final``, rebuilt from commit
f0fd78e); run pr2 is the first recovered database (stage ``recover_final`` of commit
9d71abd, threshold swaps and hold buffer removal); run pr4 is the final database of
release 1.2 (commit 12f016d, downsized, with the four buffers of the shift hold
guard). Run pr3, on the database of commit 306da44 that downsized the untimed
``scan_en`` buffers too, gave 156.60 mW in all and 87.81 mW in standard cells. Run
pr5 is the final database of commit c68dd66, where the downsizing takes 9 of pr4's
steps back (below): no group moves by more than 0.002 mW from pr4 (156.637 mW in all,
87.851 mW in standard cells, leakage at SS 4.700 mW), and the tables keep pr4's figures. The SRAM figures rest on typical-only
views and do not change.

.. list-table:: Power at TT by group, mW (internal / switching / leakage = total)
   :header-rows: 1

   * - group
     - pr1 (1.1)
     - pr2 (first attempt)
     - pr4 (1.2, downsized)
   * - clock network (8,327 cells and their nets)
     - 11.24 / 10.25 / 0.571 = 22.06
     - 11.25 / 10.17 / 0.571 = 21.99
     - 11.26 / 10.19 / 0.571 = 22.02
   * - registers (42,079)
     - 32.71 / 5.06 / 0.122 = 37.88
     - 30.51 / 5.02 / 0.018 = 35.54
     - 30.49 / 4.87 / 0.018 = 35.38
   * - combinational logic
     - 9.26 / 20.63 / 0.194 = 30.08
     - 8.43 / 20.39 / 0.093 = 28.92
     - 8.28 / 20.05 / 0.092 = 28.42
   * - hold buffers
     - 2.30 / 1.18 / 0.001 = 3.48 (13,346 cells)
     - 1.44 / 0.84 / 0.001 = 2.28 (6,215 cells)
     - 1.21 / 0.82 / 0.001 = 2.03 (6,219 cells)
   * - SRAM macros (17)
     - 68.79
     - 68.79
     - 68.79
   * - total
     - 162.30
     - 157.52 (-2.9%); standard cells 93.52 to 88.73 (-5.1%)
     - 156.64 (-3.5%); standard cells 87.85 (-6.1%)

.. list-table:: Leakage at SS, mW
   :header-rows: 1

   * - group
     - pr1
     - pr2
     - pr4
   * - clock network
     - 3.866
     - 3.866
     - 3.866
   * - registers
     - 1.150
     - 0.213
     - 0.213
   * - combinational logic
     - 1.234
     - 0.625
     - 0.615
   * - hold buffers
     - 0.016
     - 0.008
     - 0.007
   * - standard cells
     - 6.266
     - 4.712 (-24.8%)
     - 4.700 (-25.0%)

.. list-table:: Standard cells by flavour (fill and taps left out)
   :header-rows: 1

   * - flavour
     - pr1 cells (area um2)
     - pr2 cells (area um2)
     - pr4 cells (area um2)
   * - LVT
     - 52,481 (16,618)
     - 8,292 (1,392)
     - 8,292 (1,386)
   * - RVT
     - 48,834 (4,945)
     - 94,294 (20,471)
     - 94,298 (20,356)
   * - SLVT
     - 23,256 (3,815), 18.7%
     - 14,854 (2,973), 12.6%
     - 14,854 (2,968), 12.6%
   * - total
     - 124,571 (25,378)
     - 117,440 (24,836)
     - 117,444 (24,710)

Hold buffers by the pin that their chain ends on (``scripts/hold_buffers.py``): flop SI
5,857 to 2,106, logic inputs 3,384 to 1,913, flop D 2,331 to 1,314, SRAM inputs 1,774
to 882.

Setup slack at SS in pr1 lay above 100 ps for 97,296 of the 118,934 timed data cells
and flops, and below 20 ps for 1,319. The hold slack at FF at the ends of the hold
buffer chains lay between 20 and 50 ps for 7,714 of 9,161 pins in func and 7,811 in
shift, well above the flow's 10 ps margin: the buffers were placed at the clock tree
stage on estimated wires, before the trim took padding off the trees.

Targets
-------

62% of the standard-cell leakage at SS (3.87 of 6.27 mW) is in the clock network, whose
SLVT buffers and gates the recovery must not touch, so less than the usual half can go.
Registers, logic and hold buffers hold 2.40 mW. Swapping by slack removed about half of
such leakage on this kit, which gives about 5.07 mW; the target is 5.0 mW, a fifth off.
A third off (4.18 mW) would need 87% of the reachable leakage, more than a slack-bounded
swap reaches with the flops on the trunk's leaves.

The hold buffer target is half of 13,346, rounded to 7,000, since most chain ends had
over twice the margin that they need. Total power at TT is set as a goal on sign-off's
own ``power_mw`` figure, 2% under release 1.1's (71.84 mW in so4): the buffers that go
and the slower flops cut internal power by about that much.

The standard-cell leakage and hold buffer targets are judged by ``make recover-targets``
on the power report, and ``power_mw`` by sign-off's goals in
``signoff/tdmap_power.toml``.

The recovery
------------

``recover_vt`` swaps in rounds at setup slack thresholds of 300, 200, 120, 80, 50 and
25 ps: each round moves every data cell and flop with at least that slack to its next
slower flavour (SLVT to LVT, LVT to RVT), then takes back every other swap whose cell
fell under the guard band of 25 ps, until none is under it. The guard is taken at SS
with the 5% derate and the 20 ps setup uncertainty of the constraints. It keeps the
extraction difference between the flow and sign-off (0.3 ps on the worst func path of
so4, 12.6 against 12.9 ps) and the change that rerouting neighbours brings to a path
(a few ps) well inside the slack, and it leaves every cell of the paths under 25 ps as
it was, so the worst paths keep their cells. The clock network (every cell from the
clock pins to the leaves, found by tracing) and the synchronizer stages are never
swapped. The twins share the footprint and pins, so no cell moves and no wire changes.

``recover`` then takes hold buffers out where hold after the buffer, less its own delay,
keeps 16 ps at both corners in both modes. Func slack is read live; shift slack comes
from a table written in a shift session on the swapped database, less the delay of each
buffer taken out above or below. A round takes no two buffers whose fanout cones meet,
so a path loses one buffer at most per round; six rounds took out 7,131 buffers (6,024,
757, 275, 51, 18 and 6). The
margin of 16 ps covers the estimate's error on the joined nets: at 12 ps the routed
worst func hold came out 4 ps under the estimate (8.2 ps at FF, on an SRAM data pin).
444 buffers that the removal refuses (it keeps a buffer between a port and its
neighbour) stay. Only the nets that lost a buffer
are routed again.

``recover_size`` is the second attempt at the power goal, after sp1 read 70.51 mW
against 70.4. It steps data cells one drive down to the next smaller cell of their own
function and flavour (INVx2 to INVx1, BUFx4 to BUFx2, SDFHx2 to SDFHx1), in rounds at
setup slack thresholds of 150, 80, 40 and 25 ps, and takes back every other step that
breaks its guards until none does. A step counts the slack at the cell's outputs and at
the outputs of the cells that drive it, since a smaller cell is slower itself but loads
its drivers less: setup at SS must keep the 25 ps guard before and after the step, and
hold (func, both corners) may not fall under 16 ps or, where it already lay under,
not fall at all. A cell that timing does not reach (the buffers of the ``scan_en`` and
``test_mode`` trees, which case analysis holds constant in both modes) takes no step.
A twin may be no wider than its cell, so every cell keeps its origin, and a step that
leaves a slew or load limit broken, with sign-off's slew limit of 320 ps, goes back. The clock network, the
synchronizer stages, dont_touch cells and the cells on port nets keep their size; only
the nets of resized cells are routed again.

Three trials on the way shaped these rules. Without a hold guard, BUFx4 hold buffers
became BUFx2, which is faster into a light load, and the worst func hold at FF fell
from 11.5 to 3.9 ps on ``det_data[7]``. Without the width rule, XOR2x1, which is wider
than XOR2x2, overlapped its neighbours and ``check_placement`` failed. And a step next to
a path under the guard (setup there was allowed not to fall) rerouted that path's nets
and took the worst setup at SS from 12.4 to 7.7 ps. The version of commit 306da44
had every rule above but the one on untimed cells and sign-off's slew limit. It made
7,914 cells smaller; the router rerouted 13,034 nets and moved some of their
neighbours, and the flow's worst setup at SS went from 12.3 ps on the estimate to
6.3 ps, on a path of ``u_deparse`` whose cells were not resized (sign-off's worst
setup: 11.9 ps, sp2). Untimed, the buffers of the ``scan_en`` tree counted as having
endless slack and stepped down in every round (``rebuffer1499`` from BUFx8 to BUFx3),
and the release run sr2 failed sign-off's electrical check with 14,072 pins over the
320 ps slew limit at SS (``runs/release-runs.rst``). The flow's own limit check had
not seen them, because case analysis hides the slew of a constant net.

With the rule on untimed cells (commit 12f016d), 5,812 cells became smaller:
1,743 hold buffers, 392 flops, 3,381 other buffers and inverters and 296 logic cells
(BUFx4 to BUFx2 1,613, INVx2 to INVx1 1,582, BUFx3 to BUFx2 574, SDFHx2 to SDFHx1 311,
INVx3 to INVx2 248, BUFx4 to BUFx3 231, INVx3 to INVx1 182, and smaller classes). The
router rerouted 11,014 nets, and the flow's worst setup at SS came out at 12.0 ps.
Sign-off's electrical check (sp3) then found one pin over the slew limit at SS:
``_097868_/Y``, an inverter stepped from INVx2 to INVx1 that drives two SRAM data
pins, at 339.2 ps. The limit pass had judged it on the wires from before the reroute.
A scratch session had counted no pin over 320 ps on this database, but it extracted
without ``-for_timing``, so its timing saw no wires at all; the count of 7,206 pins
it gave on the database of 306da44 came from pin loads alone. With wires, the same
session reads 346.4 ps on ``_097868_/Y`` and three more pins between 321 and 324 ps
(``hold26381/A``, ``rebuffer3255/Y``, ``_097802_/Y``), which sign-off read under the
limit.

So the limit pass now runs a second time on the routed, extracted nets (commit
c68dd66), at 310 ps, 10 ps under sign-off's limit for the spread between the flow's
extraction and sign-off's (7.2 ps on ``_097868_/Y``): it took 9 cells back to their
first size, and the router routed their 17 nets again; a second round found nothing
over the limit. 5,803 cells stay smaller, and the flow's timing did not move (setup
SS 12.0 ps, hold FF 11.5 ps, shift 22.1 / 10.3 ps). The scratch session, now with
wires, counts no pin over 320 ps; it is a scratch reading, not a project check.
Sign-off's electrical check on this database (sp4, ``runs/release-runs.rst``) passed.

``recover_shift`` first repaired shift hold only if an end missed, and found none. Two faults
of earlier versions showed there. Lowering the table's shift slack only for buffers
below a removed one left a miss of 10.8 ps at SS, and the repair then added 609
buffers; the buffers above now count too. And the constraints, which place the port
budgets at the register of mean clock arrival when they are read, were read before the
extraction, so port paths were timed against another register: an output port in shift
came out at 4.0 ps at FF in the power report's own session. Every recovery session now
extracts first and reads the constraints after.

After the downsizing, sign-off (sp2) missed shift hold at SS by 6.7 ps on
``scan_in[0]`` into ``u_bridge.hold_wdata[6]`` SI, where the flow read +2.0 ps: the
downsizing is judged in func only, and the port's reference register moves with the
clock arrivals. ``recover_shift`` now puts one BUFx2 hold buffer in front of every shift
end under the flow's hold margin of 10 ps, legalizes only the new buffers and routes
only their nets, until no end is under it. On the database of 306da44 it added one
buffer (``hold43988``), and the end went to +22.3 ps at SS in the flow. On the final
database it added four, before that SI pin and the D pins of
``u_input.port_data[402]``, ``[414]`` and ``[433]`` (worst shift hold 0.2 ps at SS
before, 22.1 after, 10.3 ps at FF). The flow's own hold repair, tried first
with the same margin, put in 1,274 buffers for that one end and was not kept.

Results
-------

.. list-table:: Flow's own timing on extracted wires, ps
   :header-rows: 1

   * - stage
     - setup SS
     - setup FF
     - hold SS
     - hold FF
     - shift hold SS / FF
   * - trim (1.1)
     - 12.6
     - 146.6
     - 32.5
     - 12.1
     - 24.0 / 11.5 (recover_scan, on recover_vt)
   * - recover_vt
     - 12.5
     - 148.1
     - 33.0
     - 11.5
     -
   * - recover (first attempt's final)
     - 12.4
     - 148.1
     - 33.0
     - 11.5
     - 7.6 / 11.5 (recover_shift of 9d71abd)
   * - recover_size (306da44)
     - 6.3
     - 147.8
     - 32.9
     - 11.5
     - 2.0 / 10.5 (recover_shift, before the guard)
   * - recover_final (12f016d)
     - 12.0
     - 148.3
     - 32.9
     - 11.5
     - 22.1 / 10.3 (recover_shift, after the guard)
   * - recover_final (1.2, c68dd66)
     - 12.0
     - 148.3
     - 32.9
     - 11.5
     - 22.1 / 10.3 (recover_shift, after the guard)

The worst shift end at SS after the recovery is ``scan_in[0]`` into
``u_bridge.hold_wdata[6]`` SI, whose hold buffer went: the input's reference register
moved with the swaps, which the table cannot foresee. The power report reads the worst
shift hold at FF as 9.7 ps (11.0 ps in pr1), and the func hold at FF as 11.5 ps (11.0).

The swaps changed 57,236 cells: 40,278 flops from LVT to RVT, 8,556 logic cells from
LVT to RVT, 4,645 from SLVT to LVT and 3,757 from SLVT to RVT; the downsizing changed
7,914, some of them swapped too. The frozen check of sign-off passed in sp2 with
``cells_added`` 0, ``cells_removed`` 7,131 (all hold buffers), ``cells_resized`` 63,853,
``cells_moved`` 0 and ``nets_rerouted`` 26,271 (sp1, before the downsizing: 57,236
resized, 13,710 rerouted). On the final database of commit c68dd66, which resizes
fewer cells and adds the four buffers of the shift hold guard, the frozen check (sp4)
passed with ``cells_added`` 4 (the guard's buffers), ``cells_removed`` 7,131,
``cells_resized`` 61,746, ``cells_moved`` 0 and ``nets_rerouted`` 24,105, and no
change in logic, clock tree, placement, pins, pin order or outline.
Cell area fell from 25,378 to 24,710 um2 (24,836 after the first attempt, 24,639 in
the database of 306da44).

The trunk report on the first attempt's ``recover_final`` gave TRUNK PASS with the
same insertion (373.2 ps slow, 260.7 ps fast) and skew (42.8, 40.6 ps) as 1.1; some
leaves came up to 0.1 ps earlier, since RVT flops load their clock pins 3% less, and
the gate enables kept setup slack of 139.6 ps or more (172.5 ps in 1.1, since the
enable logic is slower) and hold slack of 184.4 ps or more. ``runs/trunk-recover.txt``
now holds the report on the final database of release 1.2 (``make trunk
TRUNK_STAGE=recover_final`` on commit 12f016d, and the same report, line for line,
on commit c68dd66): TRUNK PASS, gates 128.1 to 143.6 ps
slow (0.4 to 0.5 ps later than in 1.1, as the router moved clock wires beside rerouted
nets), insertion 373.4 and 260.7 ps, skew 42.8 and 40.5 ps, the mean leaf 349.2 and
232.2 ps (348.9 and 232.1 in 1.1), and gate enables with setup slack of 142.8 ps or
more and hold slack of 184.3 ps or more.

``make recover-targets`` passes on the final database (pr4, and pr5 on c68dd66 with the same figures): standard-cell leakage at SS
4.700 mW (at most 5.0) and 6,219 hold buffers (at most 7,000). The power report's own
setup session reads the worst data cell at 7.5 ps at SS, and the worst hold at FF at
the ends of the hold buffer chains at 6.3 ps in func and in shift. The idle ratio is
2.19% (2.34% in 1.1, 2.17% after the first attempt),
the SLVT share 12.6% (18.7%), all 16 chains shift at their lengths and the cut chain is
caught.

Sign-off
--------

Two partial runs of ``signoff/tdmap_power.toml`` judged the recovered database of
commit b126a37. Run sp1 (``--record``) passed lock, size, structure, bench, placement,
frozen, power, slack and routing and wrote the figures of ``tdmap_power`` into
``runs/signoff.csv``; its sdc, exceptions and constrained failed, because the timing
audit of func at SS did not finish within 60 minutes while other runs loaded the machine
for its first part. Run sp1b passed grid, crossings, equiv, lvs, macros, electrical,
parasitics, corners and ir (VDD 0.86%, VSS 0.92%) and was stopped by its own time limit
during drc.

::

    SIGNOFF FAIL tdmap_power (not signed off): 9 passed; failed: sdc, constrained, exceptions; not applicable: record; ...
    pass total: 70.51 mW on the run test=workload, mode func, corner TT
    pass hold/shift/SS: 0.000806 ns (at least 0), scan_in[0] to u_bridge.hold_wdata[6]$_DFFE_PP_/SI

.. list-table:: Sign-off slack, ps
   :header-rows: 1

   * - check
     - so4 / sr1 (1.1)
     - sp1 (first attempt)
     - sp2 (downsized, before the guard)
     - sr2 (306da44 and the guard)
     - sp5 and sr3 (1.2, c68dd66)
   * - setup, func SS / FF
     - +12.9 / +147.7
     - +12.1 / +147.8
     - +11.9 / +147.6
     - +11.9 / +147.6
     - +12.1 / +147.9
   * - hold, func FF
     - +8.8
     - +11.3
     - +11.0
     - +11.0
     - +8.3
   * - hold, shift SS / TT / FF
     - +10.8 / +12.3 / +8.8
     - +0.8 / +10.4 / +9.0
     - -6.7 / +4.2 / +7.2
     - +17.0 / +16.2 / +7.2
     - +18.4 / +17.3 / +7.8
   * - power at TT on the workload
     - 71.84 mW
     - 70.51 mW (goal 70.4, missed)
     - 70.24 mW (met)
     - power check passed; the run was stopped before it wrote its figures
     - 70.25 mW (met)

Shift hold at SS fell by 10 ps in sp1 on the chain input ``scan_in[0]``, whose hold
buffer went on the flow's reading of its slack, and missed by 6.7 ps in sp2 after the
downsizing, which the shift hold guard then mended (above). The power figure fell 1.85%
in sp1, short of the 2% goal; with the downsizing it fell 2.2% in sp2 (70.24 mW), and
the goal and the audit rows left ``signoff/pending``. ``runs/release-runs.rst`` holds
sp2 and the release run sr2.

The release run sr2 judged the database of 306da44 with the guard's one buffer and
failed the electrical check (slew on the untimed ``scan_en`` tree, above). Its slack
comes from its timing reports. The database of commit 12f016d failed the electrical
check on one pin (sp3). The final database, of commit c68dd66, passed every check of
the release run sr3 but record, which missed five audit figures that no record run had
written; its slack equals sp5's column above, and the table of sr3 against sr1 by mode
and corner is in ``runs/release-runs.rst``.

Not done and unchecked
----------------------

No hold chain was rebuilt with fewer, slower delay cells, so a scan link between
neighbouring flops can still hold two or three buffers: the kit's delay cells (HB*xp67)
are on the flow's do-not-use list, and this was not tried. Most data cells already sit
at the smallest size that the flow allows, so the downsizing reached 7,914 cells. The
guard bands and the hold margin were set once each and not swept. The router moves neighbours of the
rerouted nets, which no rule of the recovery bounds: on the database of 306da44 the
flow's worst setup at SS fell from 12.4 to 6.3 ps on a path without a resized cell,
which the power report's own session (one corner, the DEF and its own extraction)
read at -0.6 ps, while sign-off put its worst setup path at 11.9 ps (sp2). That spread
between the readings was not explained. On the final database the flow reads 12.0 ps,
the power report 7.5 ps and sign-off 12.1 ps (sp5).
