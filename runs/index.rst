Runs
====

Each row is one run of the flow at full size. Slack is at the slow corner with
5% OCV, the uncertainties and ideal clocks until the clock tree is built. The
SRAM timing rests on a typical-only model, so every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC count
     - area (um2)
   * - `First synthesis <first-synthesis.rst>`_
     - synthesis
     - -221 (estimate)
     -
     -
     -
     -
     - 49,056
   * - `First placement <first-placement.rst>`_
     - detailed placement
     - -118.6
     - -27,742
     - -7.1
     - 0.098 (global placement)
     - not run
     - 54,729
   * - `Clock gating in synthesis <clock-gating-synthesis.rst>`_
     - detailed placement
     - -138.7
     - -46,321
     - -7.1
     - 0.100 (global placement)
     - not run
     - 46,362
   * - `Clock tree <clock-tree.rst>`_
     - clock tree and repair
     - -8.3
     - -719.3
     - 9.5 (fast)
     -
     - not run
     - 49,443
   * - `First route <first-route.rst>`_
     - detailed route and fill
     - 25.5 (slow), 158.4 (fast)
     - 0
     - 11.5 (slow), 7.2 (fast)
     - 53 edges over adjusted capacity, none over tracks
     - 0
     - 49,985
   * - `Project checks <project-checks.rst>`_
     - first route: idle ratio 1.83%, 16 chains shifted, SLVT 12.7%
     -
     -
     -
     -
     -
     -
   * - `Own clock trunk <own-trunk.rst>`_
     - detailed route and fill
     - 9.6 (slow), 148.7 (fast)
     - 0
     - 10.4 (slow), 7.2 (fast)
     - not counted
     - 0
     - 47,814
   * - `First whole sign-off (so1) <first-signoff.rst>`_
     - sign-off of the First route layout, SIGNOFF FAIL
     - 21.6 (func SS), shift hold -203.6
     -
     - 7.2 (func FF)
     -
     - 292 DRC markers, 0 router violations
     - 26,845 cells, 72,849 die
   * - `Equivalence <equivalence.rst>`_
     - routed netlist against the RTL: no answer
     -
     -
     -
     -
     -
     -
   * - `Second whole sign-off (so2) <second-signoff.rst>`_
     - sign-off of the Own clock trunk layout, SIGNOFF FAIL, 22 checks passed
     - 0.06 (func SS), shift hold -7.8
     -
     - 6.1 (func FF)
     -
     - 310 DRC markers, 0 router violations
     - 24,698 cells, 72,849 die
   * - `Reset crossings (cross) <crossings-fix.rst>`_
     - flow rerun from commit e87b742 through routing, crossings pass
     - 17.2 (slow, flow)
     -
     - 6.9 (fast, flow)
     -
     -
     -
   * - `Closure trees <closure.rst>`_
     - detailed route and fill, three clock tree structures, trunk on the final database
     - 11.0 (slow, flow)
     -
     - 3.8 (fast, flow)
     - 269 gcell edges over the adjusted capacity, none over tracks
     - 0
     - 119,617 cells, 72,849 die
   * - `Third whole sign-off (so3) <third-signoff.rst>`_
     - sign-off of the Closure trees layout, SIGNOFF PASS, 28 checks passed
     - 15.2 (func SS), shift hold 1.1
     -
     - 1.4 (func FF)
     -
     - 0 DRC markers judged, 0 router violations
     - 119,617 cells, 72,849 die
   * - `Trunk taps <trunk-taps.rst>`_
     - fourth trunk structure: trials from the release-1.0 placement to the tree stage,
       routed, and trimmed; trial K1c at final: TRUNK PASS
     - 12.6 (slow, flow, K1 trim)
     -
     - 10.3 (fast, flow, K1 trim)
     -
     -
     - 72,849 die
   * - `Fourth whole sign-off (so4) <fourth-signoff.rst>`_
     - sign-off of the Trunk taps layout, SIGNOFF PASS, 28 checks passed, TRUNK PASS
     - 12.9 (func SS), shift hold 10.8
     -
     - 8.8 (func FF)
     -
     - 0 DRC markers judged, 0 router violations
     - 25,378 um2 cells, 72,849 die
   * - `Leaf check <trunk-leaf-check.rst>`_
     - trunk report and trim with every core_clk leaf traced, on copies of the
       release 1.1 build: final TRUNK PASS (41,953 leaves), broken copies fail
     - 12.6 (slow, flow, trim)
     -
     - 12.1 (fast, flow, trim)
     -
     -
     -
   * - `Power recovery <power-recovery.rst>`_
     - release 1.2 recovery of the rebuilt release 1.1 database through
       ``recover_final`` (commit c68dd66): 57,236 cells on slower flavours, 7,131 of
       13,346 hold buffers taken out, 5,803 cells one drive smaller, four shift hold
       buffers; standard-cell leakage at SS 6.27 to 4.70 mW (pr5), TRUNK PASS
     - 12.0 (slow, flow); 12.1 (sign-off, sr3)
     -
     - 11.5 (fast, flow), shift 22.1 (slow, flow)
     -
     - 0 router violations
     - 24,710 um2 cells (sr3)
   * - `Release runs <release-runs.rst>`_
     - ``--release`` of 1.1 (sr1: SIGNOFF PASS); of 1.2: sr2 on 306da44 (electrical
       failed), sp3 and sp4 (electrical mended in c68dd66), record run sp5, sr3 on
       c68dd66 (29 checks passed, record failed on five audit figures never recorded),
       sp6 (recorded them), and sr4 on commit a71225a: SIGNOFF PASS, 30 checks; the
       base configuration on the same commit, sr5: SIGNOFF PASS
     - 12.1 (sr4)
     -
     - func 8.3 (FF), shift 18.4 (SS), 7.8 (FF), sr4
     -
     - 0 router violations, 0 DRC violations (sr4)
     - 24,710 um2 cells (sr4)
   * - `Hold spread at FF <hold-spread.rst>`_
     - timing of ``recover_final`` at FF, from the flow's extraction (hs1) and from
       sign-off's SPEF of sr4 (hs2)
     -
     -
     - func 11.55 (hs1), 8.33 (hs2)
     -
     -
     -
   * - `Functional ECO of release 1.3 <eco-rev1.rst>`_
     - ``eco_rev1`` on ``recover_final``: 14 registers, 1,033 copied gates, 99 isolation
       buffers and 1 hold buffer added, no standing cell moved; e1 at -74.9 ps after
       repair, e4 closed in the flow
     - 8.5 (slow, flow, e4); -74.9 (e1)
     -
     - 11.6 (fast, flow), shift 10.7 (fast, flow), e4
     -
     - 0 router violations (e4)
     - 1,147 cells added (e4)
   * - `Record run of release 1.3 <release-runs.rst>`_
     - sp7, commit 6224e23: ``make signoff`` of ``tdmap_rev1`` with ``--record`` from a
       clean checkout, SIGNOFF PASS (29 checks), TRUNK PASS, project checks and the
       recovery's targets passed; 1.1 and 1.2 DEFs byte-identical to sr5 and sr4
     - 12.7 (sp7)
     -
     - func 8.3 (FF), shift 18.0 (SS), 8.0 (FF), sp7
     -
     - 0 router violations, 0 DRC violations (sp7)
     - 24,810 um2 cells (sp7)
   * - `Release run of 1.3 <release-runs.rst>`_
     - sr6, commit 093645c: ``make signoff`` of ``tdmap_rev1`` with ``--release`` from a
       clean checkout, SIGNOFF PASS (30 checks, record compared with sp7), TRUNK PASS,
       project checks and the recovery's targets passed; every DEF byte-identical to sp7's
     - 12.7 (sr6)
     -
     - func 8.3 (FF), shift 18.0 (SS), 8.0 (FF), sr6
     -
     - 0 router violations, 0 DRC violations (sr6)
     - 24,810 um2 cells (sr6)
   * - `Release run of 1.3 with the new bench <release-runs.rst>`_
     - sr7, commit 3bb330e: as sr6, with the bench of commits bb3e674 and cb32431;
       SIGNOFF PASS (30 checks), every sign-off figure but the RTL simulation time
       equal to sr6's
     - 12.7 (sr7)
     -
     - func 8.3 (FF), shift 18.0 (SS), 8.0 (FF), sr7
     -
     - 0 router violations, 0 DRC violations (sr7)
     - 24,810 um2 cells (sr7)
   * - `Functional ECO of release 1.4 <eco-rev2.rst>`_
     - e5, commit 85431e2: ``eco_rev2`` on ``eco_rev1``: 151 copied gates, 39 isolation
       buffers and 1 hold buffer added, no standing cell moved; -122.5 ps after the first
       route, closed in the flow after repair; route check of both modes passed
     - 7.5 (slow, flow, e5); -122.5 (first route)
     -
     - 11.6 (fast, flow), shift 10.7 (fast, flow), e5
     -
     - 0 router violations (e5)
     - 191 cells added (e5)
   * - `Sign-off timing of release 1.4 <eco-rev2.rst>`_
     - q3, commit 85431e2: ``signoff run signoff/tdmap_rev2.toml --only slack``, 36 of 36
       items passed
     - 12.1 (q3)
     -
     - 7.8 (q3)
     -
     -
     -
   * - `IR drop with the bumps off their crossings <ir-offset.rst>`_
     - ir1, commit dc59e62: sign-off's power and ir checks on release 1.3's database with
       every bump half an M8 pitch along its M9 strap: 2.69% (VDD), 2.58% (VSS)
     -
     -
     -
     -
     -
     -
   * - `Record run of release 1.4 <release-runs.rst>`_
     - sp8, commit d6ad397: ``make signoff`` of ``tdmap_rev2`` with ``--record`` from a
       clean checkout, SIGNOFF PASS (29 checks), TRUNK PASS, project checks and the
       recovery's targets passed
     - 12.1 (sp8)
     -
     - func 8.4 (FF), shift 18.2 (SS), 7.8 (FF), sp8
     -
     - 0 router violations, 0 DRC violations (sp8)
     - 24,826 um2 cells (sp8)
   * - CI of release 1.4 (README)
     - ct3, commit 0a15e66: ``.ci/run`` from an empty build folder and an empty ``HOME``,
       7 of 7 steps passed in 1,002 s; function checks of ``tdmap_rev2``, the bench at 2
       and 3 tone lanes, route check of func and shift on the trim
     - flow check passed (trim)
     -
     - shift 15.2 (SS), 12.1 (FF), flow, ct3
     -
     - 0 router violations (ct3)
     -
   * - `Functional ECO of release 1.5 <eco-rev3.rst>`_
     - e6, commit fe675b0: ``eco_rev3`` on ``eco_rev2``: 41 copied gates and 9 isolation
       buffers added, no standing cell moved; -13.4 ps after the first route, closed in
       the flow by one threshold swap; route check of both modes passed
     - 5.8 (slow, flow, e6); -13.4 (first route)
     -
     - 11.6 (fast, flow), shift 10.7 (fast, flow), e6
     -
     - 0 router violations (e6)
     - 50 cells added (e6)
   * - `Sign-off timing of the first form of release 1.5 <eco-rev3.rst>`_
     - q4, commit 4c696b4: ``signoff run signoff/tdmap_rev3.toml --only slack,frozen`` on
       the ECO of the first form (flag cleared at the transfer), 36 and 5 items passed
     - 11.7 (q4)
     -
     - 7.5 (q4)
     -
     -
     - 51 cells added (q4)
   * - `Function checks of release 1.5 <eco-rev3.rst>`_
     - f1, commit a98d013: ``signoff run signoff/tdmap_rev3.toml --only
       lock,design,bench,coverage,mutants``: all passed; mutants 93.3% and 80.0%, lines
       100%, branches 99.8%
     -
     -
     -
     -
     -
     -
   * - CI of release 1.5 (README)
     - ct4, commit 2f11a1c: ``.ci/run`` from an empty build folder and an empty ``HOME``,
       7 of 7 steps passed in 1,078 s beside sp9's last timing audits; function checks
       of ``tdmap_rev3``, the bench at 2 and 3 tone lanes, route check of func and shift
       on the trim
     - flow check passed (trim)
     -
     - shift 15.2 (SS), 12.1 (FF), flow, ct4
     -
     - 0 router violations (ct4)
     -
   * - `Record run of release 1.5 <release-runs.rst>`_
     - sp9, commit a98d013: ``make signoff`` of ``tdmap_rev3`` with ``--record`` from a
       clean checkout, SIGNOFF PASS (29 checks), TRUNK PASS, project checks and the
       recovery's targets passed
     - 12.0 (sp9)
     -
     - func 8.4 (FF), shift 17.9 (SS), 7.5 (FF), sp9
     -
     - 0 router violations, 0 DRC violations (sp9)
     - 24,830 um2 cells (sp9)
   * - Timing ECO stage (README)
     - g1, commit ab8b275: ``make eco`` on the release 1.1 database, which no release
       uses: repair, route and fill ran to the end; it had stopped in its repair step
       before this commit
     - 12.6 (slow, flow, g1)
     -
     - 12.1 (fast, flow, g1)
     -
     - 0 router violations (g1)
     -
