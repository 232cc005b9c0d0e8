Power and area recovery (release 1.2)
=====================================

Release 1.1 meets every target with setup slack to spare on most paths, so much of its
logic sits on faster threshold flavours and behind more hold buffers than its timing
needs. The recovery is an ECO on the routed, trimmed 1.1 database, with no RTL change
and the clock network untouched. It runs as four layout stages after ``trim``
(``make recover``): ``recover_vt`` (threshold swaps), ``recover`` (the shift hold table,
then hold buffer removal and routing of the changed nets), ``recover_shift`` (the shift
hold check) and ``recover_final`` (antenna check, fill and reports). ``make`` rebuilds
the 1.1 database exactly first: the trim DEF of the rebuild is byte-identical to that of
the release build, and its trunk report equals ``runs/trunk-final.txt``.

Measurements
------------

Both power reports come from ``make power-report`` (``scripts/power_report.tcl``) on the
busy window of the sustained workload, simulated on each database's own netlist, with
extracted parasitics. Run pr1 is the 1.1 database (stage ``final``, rebuilt from commit
f0fd78e); run pr2 is the recovered database (stage ``recover_final``) of the commit that
adds this record. The SRAM figures rest on typical-only views and do not change.

.. list-table:: Power at TT by group, mW (internal / switching / leakage = total)
   :header-rows: 1

   * - group
     - pr1 (1.1)
     - pr2 (1.2)
   * - clock network (8,327 cells and their nets)
     - 11.24 / 10.25 / 0.571 = 22.06
     - 11.25 / 10.17 / 0.571 = 21.99
   * - registers (42,079)
     - 32.71 / 5.06 / 0.122 = 37.88
     - 30.51 / 5.02 / 0.018 = 35.54
   * - combinational logic
     - 9.26 / 20.63 / 0.194 = 30.08
     - 8.43 / 20.39 / 0.093 = 28.92
   * - hold buffers
     - 2.30 / 1.18 / 0.001 = 3.48 (13,346 cells)
     - 1.44 / 0.84 / 0.001 = 2.28 (6,215 cells)
   * - SRAM macros (17)
     - 68.79
     - 68.79
   * - total
     - 162.30
     - 157.52 (-2.9%); standard cells 93.52 to 88.73 (-5.1%)

.. list-table:: Leakage at SS, mW
   :header-rows: 1

   * - group
     - pr1
     - pr2
   * - clock network
     - 3.866
     - 3.866
   * - registers
     - 1.150
     - 0.213
   * - combinational logic
     - 1.234
     - 0.625
   * - hold buffers
     - 0.016
     - 0.008
   * - standard cells
     - 6.266
     - 4.712 (-24.8%)

.. list-table:: Standard cells by flavour (fill and taps left out)
   :header-rows: 1

   * - flavour
     - pr1 cells (area um2)
     - pr2 cells (area um2)
   * - LVT
     - 52,481 (16,618)
     - 8,292 (1,392)
   * - RVT
     - 48,834 (4,945)
     - 94,294 (20,471)
   * - SLVT
     - 23,256 (3,815), 18.7%
     - 14,854 (2,973), 12.6%
   * - total
     - 124,571 (25,378)
     - 117,440 (24,836)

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

``recover_shift`` repairs shift hold only if an end misses, and found none. Two faults
of earlier versions showed there. Lowering the table's shift slack only for buffers
below a removed one left a miss of 10.8 ps at SS, and the repair then added 609
buffers; the buffers above now count too. And the constraints, which place the port
budgets at the register of mean clock arrival when they are read, were read before the
extraction, so port paths were timed against another register: an output port in shift
came out at 4.0 ps at FF in the power report's own session. Every recovery session now
extracts first and reads the constraints after.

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
   * - recover_final
     - 12.4
     - 148.1
     - 33.0
     - 11.5
     - 7.6 / 11.5 (recover_shift)

The worst shift end at SS after the recovery is ``scan_in[0]`` into
``u_bridge.hold_wdata[6]`` SI, whose hold buffer went: the input's reference register
moved with the swaps, which the table cannot foresee. The power report reads the worst
shift hold at FF as 9.7 ps (11.0 ps in pr1), and the func hold at FF as 11.5 ps (11.0).

The swaps changed 57,236 cells: 40,278 flops from LVT to RVT, 8,556 logic cells from
LVT to RVT, 4,645 from SLVT to LVT and 3,757 from SLVT to RVT. The frozen check of
sign-off passed with ``cells_added`` 0, ``cells_removed`` 7,131 (all hold buffers),
``cells_resized`` 57,236 and ``cells_moved`` 0; cell area fell from 25,378 to
24,836 um2.

The trunk report on ``recover_final`` (``runs/trunk-recover.txt``, a copy of what
``make trunk TRUNK_STAGE=recover_final`` wrote) gives TRUNK PASS with
the same insertion (373.2 ps slow, 260.7 ps fast) and skew (42.8, 40.6 ps) as 1.1; some
leaves come up to 0.1 ps earlier, since RVT flops load their clock pins 3% less. The
gate enables keep setup slack of 139.6 ps or more (172.5 ps in 1.1, since the enable
logic is slower now) and hold slack of 184.4 ps or more.

``make recover-targets`` passes: standard-cell leakage at SS 4.712 mW (at most 5.0) and
6,215 hold buffers (at most 7,000). The idle ratio is 2.17% (2.34% in 1.1), the SLVT
share 12.6% (18.7%), all 16 chains shift at their lengths and the cut chain is caught.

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
     - so4 (1.1)
     - sp1 (1.2)
   * - setup, func SS / FF
     - +12.9 / +147.7
     - +12.1 / +147.8
   * - hold, func FF
     - +8.8
     - +11.3
   * - hold, shift SS / FF
     - +10.8 / +8.8
     - +0.8 / +9.0
   * - power at TT on the workload
     - 71.84 mW
     - 70.51 mW (goal 70.4, missed)

Shift hold at SS fell by 10 ps on the chain input ``scan_in[0]``, whose hold buffer went
on the flow's reading of its slack. The power figure fell 1.85%, short of the 2% goal,
which stays open in ``signoff/pending``; so do the three audit checks. Drc, clocks,
mutants, gatesim, rtl, coverage and goals were not run on the recovered database, and
there is no whole run and no ``--release`` run.

Not done and unchecked
----------------------

Downsizing was not tried: most data cells already sit at the smallest size that the
flow allows (the smaller ones are on its do-not-use list), and the time went to the hold
recovery. No hold chain was rebuilt with fewer, slower delay cells, so a scan link
between neighbouring flops can still hold two or three buffers. The guard band and the
hold margin were set once each and not swept.
