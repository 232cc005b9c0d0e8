Release runs of 1.1 to 1.4 (sr1 to sr7, sp7, sp8)
=================================================

Release run of 1.1 (sr1)
------------------------

``make signoff SIGNOFF_CONFIGS=tdmap SIGNOFF_FLAGS="--release -j 8"`` ran in a clean
checkout of commit d093daa, whose build folder was the clean build of commit 9d71abd
(the same layout stages and inputs; make rebuilt nothing but the GDS merge). The
``final`` DEF is the one of the release 1.1 build, and the trunk report on it is that of
``runs/trunk-final.txt``. The configuration gave every tool five times its time-out
(``patience = 5`` in ``signoff/tdmap.design.toml``); the two release attempts before
it lost the timing audit of func at SS to the 60-minute default
(``runs/fourth-signoff.rst``).

::

    PASS  mutants      2 of 2 items passed, 2228 s
    PASS  slack        36 of 36 items passed, 3278 s
    PASS  power        4 of 4 items passed, 4457 s
    PASS  drc          3 of 3 items passed, 5375 s
    PASS  exceptions   3 of 3 items passed, 10030 s
    PASS  constrained  19 of 19 items passed, 10034 s
    PASS  clocks       19 of 19 items passed, 10034 s
    PASS  sdc          22 of 22 items passed, 10036 s
    PASS  routing      6 of 6 items passed, 10131 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tdmap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 169 minutes. The two timing audits (func and shift at SS, each one
single-threaded session) started after the timing checks at about 55 minutes and ran
about 100 minutes; the func audit had written 854 of its 1,096 ports after 90 minutes
and ended a few minutes inside the limit of 100. For that reason the configuration now
has ``patience = 10``, which changes no check. Its figures equal those of so4: setup
+12.9 ps (func SS), +147.7 ps (func FF); hold +8.8 ps (func FF), +10.8 ps (shift SS),
+8.8 ps (shift FF); power 71.84 mW; cell area 25,378 um2.

This closes the release verdict of 1.1: ``--release`` passes on the 1.1 database that
make rebuilds.

Record run of the downsized recovery (sp2)
------------------------------------------

``signoff run signoff/tdmap_power.toml --record --only power,slack,frozen,placement,size,routing -j 4``
judged the database of commit 306da44 (the downsizing stage, before the shift hold
guard). It wrote the figures of ``tdmap_power`` into ``runs/signoff.csv``:

::

    figures: cell_area_um2=24639 wire_length_um=1.2188e+06 power_mw=70.243 period_ns=0.694 setup_slack_ns=0.011869 hold_slack_ns=-0.006708
    FAIL  slack        35 of 36 items passed, 3233 s
            fail hold/shift/SS: -0.006708 ns (at least 0), scan_in[0] to u_bridge.hold_wdata[6]$_DFFE_PP_/SI; 1 of 87550 endpoints miss, by 0.006708 ns in all

Power met the goal of 70.4 mW (70.24 mW). Setup at func SS was +11.9 ps, where the
flow read 6.3 ps on a path whose nets the router had moved; the flow's reading is
the more pessimistic one here. The one shift hold miss led to the shift hold guard of
``recover_shift`` (``runs/power-recovery.rst``), which put one buffer in front of
that pin. The recorded ``hold_slack_ns`` of -6.7 ps is therefore that of the database
before the guard; the release run compares its own figure with it within the record's
tolerance of 2% of the period (13.9 ps).

Two starts of the release run of 1.2 were stopped: the first, beside the end of sr1,
lost its sign-off process to the machine's out-of-memory killer after 15 minutes (two
sign-off runs together need more than the 47 GB); the second was stopped after a minute,
because ``signoff/pending`` still held the four rows of the recovery, which the
sign-off reads at its start and ``--release`` counts as open.

Release run of 1.2 (sr2)
------------------------

``make signoff SIGNOFF_CONFIGS=tdmap_power SIGNOFF_FLAGS="--release -j 8"`` ran in a
checkout of commit ae51ec7. Its build folder was the clean build of commit 9d71abd up to
the ``recover`` stage, with ``recover_size``, ``recover_shift`` and ``recover_final``
built by make from the committed scripts; their DEFs are byte-identical to those of
the working build. The database is that of commit 306da44 with the one buffer of the
shift hold guard.

::

    PASS  mutants      2 of 2 items passed, 770 s
    PASS  frozen       7 of 7 items passed, 1058 s
    PASS  lvs          7 of 7 items passed, 2262 s
    FAIL  electrical   7 of 13 items passed, 4139 s
            fail slew/func/SS: 14072 pins over; worst rebuffer1499/A 0.7902 ns (at most 0.32), rebuffer1527/A 0.7898 ns (at most 0.32)
            fail slew/func/TT: 1160 pins over; worst rebuffer1499/A 0.5299 ns (at most 0.32), rebuffer1527/A 0.5292 ns (at most 0.32)
            fail slew/func/FF: 304 pins over; worst rebuffer1499/A 0.4063 ns (at most 0.32), rebuffer1527/A 0.4053 ns (at most 0.32)
            (the same three for shift)
    PASS  slack        36 of 36 items passed, 4160 s
    PASS  power        4 of 4 items passed, 4543 s
    PASS  ir           2 of 2 items passed, 5211 s
    PASS  drc          3 of 3 items passed, 5301 s

The run was stopped after about two hours, during its two timing audits (sdc,
exceptions, constrained and clocks wait on them; routing, goals and record were
still ahead), to free the machine for a run of the mended database. Its verdict could
only have been FAIL, because of electrical; no report.json was written.

The slew misses sit on the ``scan_en`` tree: ``rebuffer1499`` and its neighbours drive
the SE pins of bank flops, and the downsizing had stepped them from BUFx8 to BUFx3.
Case analysis holds ``scan_en`` constant in both modes, so the flow neither timed
these buffers (the downsizing took their missing slack for endless slack) nor
reported the slew of their nets, while sign-off checks slew on every net. Commit
12f016d keeps cells without slack out of the downsizing and applies sign-off's
320 ps limit in its limit pass (``runs/power-recovery.rst``). The rebuilt database
has not been signed off: a whole run takes close to three hours, and it did not fit
before this record was written.

Electrical and frozen on the mended database (sp3)
--------------------------------------------------

``signoff run signoff/tdmap_power.toml --only electrical,frozen -j 8`` judged the
database of commit 12f016d:

::

    PASS  frozen       7 of 7 items passed, 542 s
    FAIL  electrical
            fail slew/func/SS: 1 pins over; worst _097868_/Y 0.3392 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst _097868_/Y 0.3392 ns (at most 0.32)
    SIGNOFF FAIL tdmap_power (not signed off): 1 passed; failed: electrical

The ``scan_en`` tree is clean now, but one inverter that the downsizing stepped from
INVx2 to INVx1 drives its net at 339.2 ps at SS, 19.2 ps over the limit. The
downsizing's limit pass read 320 ps or less on the wires from before the reroute. A
scratch session after it had counted no pin over 320 ps, but that session extracted
without ``-for_timing``, so its timing saw no wires; read again with them, it gives
346.4 ps on this pin (``runs/power-recovery.rst``). The miss stood in
``signoff/pending`` until the mend below.

Electrical and frozen on the final database (sp4)
-------------------------------------------------

Commit c68dd66 runs the downsizing's limit pass a second time on the routed nets, at
310 ps; it took 9 cells back and routed their 17 nets again. ``signoff run
signoff/tdmap_power.toml --only electrical,frozen -j 6``, with the pending row still in
place, judged that database:

::

    PASS  frozen       7 of 7 items passed, 529 s
            note: placement: frozen.except allows 7131 changes
    FAIL  electrical   13 of 14 items passed, 2208 s
            fail pending/*: nothing fails under the pending row tdmap_power:electrical: remove the row
            note: neither Liberty nor the SDC limits fanout

Every slew, load and fanout item passed; the one failing item is the pending row
itself, which sign-off fails once nothing under it fails. Commit 966a44d took the row
out, and ``signoff/pending`` is empty.

A ``--record --release`` run in one (``make signoff SIGNOFF_FLAGS="--record
--release -j 8"``) stops at once with ``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``, so the record run and the release
run of 1.2 are two runs, below.

Record run of the final database (sp5)
---------------------------------------

``signoff run signoff/tdmap_power.toml --only slack,power,size --record -j 8`` on the
database of commit c68dd66 renewed the figures that the recovery had moved since sp2
(commit 6e28747)::

    PASS  size         2 of 2 items passed, 63 s
    PASS  slack        36 of 36 items passed, 2445 s
    PASS  power        4 of 4 items passed, 2797 s
    N/A   record       5 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=92130 power_mw=70.253 period_ns=0.694 setup_slack_ns=0.01211 hold_slack_ns=0.007772

The hold figure moved from -6.7 ps (sp2, before the shift hold guard) to +7.8 ps, more
than the record's 2% of the period, so a release run against the old row would have
failed.

Release run of 1.2 (sr3)
------------------------

``make signoff SIGNOFF_CONFIGS=tdmap_power SIGNOFF_FLAGS="--release -j 8"`` ran in a
clean checkout of commit 6e28747. Its build folder was the clean build used by sr2, in
which make rebuilt ``recover_size``, ``recover_shift``, ``recover_final``, the GDS and
the views from the committed scripts; the ``recover_final`` DEF is byte-identical to
that of the working build. The run took 163 minutes::

    PASS  lock, size, design, bench, structure, placement, coverage, grid, equiv,
          mutants, frozen, rtl, crossings, lvs, macros, electrical, parasitics,
          slack, corners, gatesim, power, ir, drc, routing, exceptions,
          constrained, clocks, sdc, goals
    FAIL  record       15 of 16 items passed, 0 s
            fail listed: 5 figures are not in runs/signoff.csv (--record writes them): die_aspect, excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
    SIGNOFF FAIL tdmap_power (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

After sign-off, the same ``make signoff`` ran the trunk report (TRUNK PASS, equal line
for line to ``runs/trunk-recover.txt``), the project checks (SLVT share 12.6%, 16
chains shifted and the cut chain caught, idle ratio 2.19%), the power report (equal to
pr5 but for its session times) and ``make recover-targets`` (PASS); make exited 1 on
the sign-off verdict alone, after 174 minutes in all.

Every check that judges the design passed. The record check failed because the
configuration's rows in ``runs/signoff.csv`` lack the five figures of the timing audits:
the record runs of the recovery (sp2, sp5) left those checks out, and the one run that
reached them (sr2) was stopped before it wrote figures. Every recorded figure lay within
its 2% band. The five figures equal those of release 1.1 (exceptions 14, excepted
endpoints 198, timed endpoints 176,142, max delays 15.694 ns, die aspect 1.3962).

Figures of sr3 against sr1 (release 1.1):

.. list-table:: Sign-off slack by mode and corner, ps
   :header-rows: 1

   * - mode, corner
     - setup, sr1
     - setup, sr3
     - hold, sr1
     - hold, sr3
   * - func SS
     - +12.9
     - +12.1 (-0.8)
     - +32.4
     - +32.5
   * - func TT
     - +103.3
     - +103.4
     - +19.9
     - +19.8 (-0.1)
   * - func FF
     - +147.7
     - +147.9
     - +8.8
     - +8.3 (-0.4)
   * - shift SS
     - +7,266.3
     - +7,086.2 (-180.1)
     - +10.8
     - +18.4
   * - shift TT
     - +7,495.7
     - +7,377.0 (-118.7)
     - +12.3
     - +17.3
   * - shift FF
     - +7,617.9
     - +7,536.6 (-81.3)
     - +8.8
     - +7.8 (-1.0)

.. list-table:: Other sign-off figures
   :header-rows: 1

   * - figure
     - sr1 (1.1)
     - sr3 (1.2)
   * - power at TT on the workload, mW (goal 70.4)
     - 71.84
     - 70.25
   * - internal / switching / leakage, mW
     - 30.47 / 8.94 / 3.14
     - 29.41 / 8.63 / 2.92
   * - clock / sequential / combinational / SRAM, mW
     - 6.09 / 9.52 / 8.59 / 47.65
     - 6.07 / 8.87 / 7.67 / 47.65
   * - IR drop VDD / VSS
     - 0.87% / 0.93%
     - 0.86% / 0.92%
   * - clock latency / skew / port skew, ps
     - 337.9 / 50.2 / 23.2
     - 336.3 / 49.4 / 22.3
   * - worst slew at SS, ps (limit 320)
     - not noted
     - 308.2 (``_098586_/Y``)
   * - placed cells / cell area, um2
     - 124,571 / 25,378
     - 117,444 / 24,710
   * - wire length, um / vias
     - 1,225,634 / 1,506,932
     - 1,219,369 / 1,505,381
   * - router violations / DRC violations / LVS
     - 0 / 0 / pass
     - 0 / 0 / pass
   * - frozen: added / removed / resized / moved / rerouted
     - (no frozen check on 1.1)
     - 4 / 7,131 / 61,746 / 0 / 24,105

The setup drops in shift are on scan paths at the 10 ns shift period and leave over
7 ns. Hold at FF fell by 0.4 ps in func and 1.0 ps in shift, to +8.3 and +7.8 ps: the
recovery took hold buffers out and made cells smaller where the flow read 16 ps or
more of hold, and sign-off reads the worst ends a few ps lower than the flow.

Record of the audit figures (sp6)
---------------------------------

``signoff run signoff/tdmap_power.toml --only exceptions,constrained,goals,placement
--record -j 4`` on the same database wrote the five missing rows and renewed the cell
area::

    PASS  placement    4 of 4 items passed, 133 s
    PASS  exceptions   3 of 3 items passed, 7868 s
    PASS  constrained  19 of 19 items passed, 7870 s
    ERROR goals        3 of 5 items passed, 0 s
    N/A   record       8 figures were written to runs/signoff.csv, not compared
    figures: die_area_um2=72849 core_area_um2=71671 cell_area_um2=24710 timed_endpoints=1.7614e+05 exceptions=14 excepted_endpoints=198 max_delays_ns=15.694 die_aspect=1.3962

The goals error is that run's own selection: the bench and power checks, whose figures
two goals judge, were left out of it (sr3 passed all five goals). With these rows
committed, the release run of 1.2 is still to be run again; it was not started, since
it takes about 175 minutes.

Release run of 1.2 (sr4): SIGNOFF PASS
--------------------------------------

``make signoff SIGNOFF_CONFIGS=tdmap_power SIGNOFF_FLAGS="--release -j 8"`` ran in a
clean checkout of commit a71225a, which holds sp6's rows, with the build folder of sr3.
Make rebuilt nothing but the two GDS merges (their rule followed dates, and the
checkout's files are new; since commit b669ebf it follows their content); every layout stage's content hash was unchanged, so the
database is that of sr3 (commit c68dd66). Sign-off took 155 minutes and make 166 in all::

    PASS  frozen       7 of 7 items passed, 1131 s
    PASS  lvs          7 of 7 items passed, 2105 s
    PASS  power        4 of 4 items passed, 3144 s
    PASS  ir           2 of 2 items passed, 4143 s
    PASS  electrical   13 of 13 items passed, 4270 s
    PASS  slack        36 of 36 items passed, 4297 s
    PASS  drc          3 of 3 items passed, 5241 s
    PASS  routing      6 of 6 items passed, 8975 s
    PASS  exceptions   3 of 3 items passed, 9264 s
    PASS  constrained  19 of 19 items passed, 9267 s
    PASS  sdc          22 of 22 items passed, 9268 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tdmap_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other 17 checks (lock, size, design, bench, structure, placement, coverage, grid,
crossings, mutants, equiv, rtl, macros, parasitics, corners, gatesim, clocks) passed
as well. Every figure equals sr3's (the table above): setup +12.1 ps (func SS), hold
+7.8 ps (shift FF) and +8.3 ps (func FF), power 70.253 mW, IR drop 0.92%, worst slew
308.2 ps at SS (``_098586_/Y``), frozen 4 / 7,131 / 61,746 / 0 / 24,105.

After sign-off the same make run passed the trunk report (TRUNK PASS, equal line for
line to ``runs/trunk-recover.txt``), the project checks (SLVT share 12.6%, 16 chains
shifted at their lengths, the cut chain 7 caught, idle ratio 2.19%), the power report
and ``make recover-targets`` (standard-cell leakage at SS 4.70 mW against 5.0, 6,219
hold buffers against 7,000), and make exited 0.

This is release 1.2.

Release run of the base configuration on the same commit (sr5): SIGNOFF PASS
-----------------------------------------------------------------------------

After sr4, ``make signoff SIGNOFF_CONFIGS=tdmap SIGNOFF_FLAGS="--release -j 12"`` ran in
the same checkout of commit a71225a and build folder, on the release 1.1 database
(``final``) that make rebuilds unchanged. Since sr1 none of the base configuration's
inputs had changed but its time-out factor (``patience`` 5 to 10) and
``signoff/pending``. Sign-off took 126 minutes, make 139::

    PASS  slack        36 of 36 items passed, 2611 s
    PASS  drc          3 of 3 items passed, 3020 s
    PASS  ir           2 of 2 items passed, 3512 s
    PASS  routing      6 of 6 items passed, 7414 s
    PASS  sdc          22 of 22 items passed, 7542 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tdmap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal sr1's (setup +12.9 ps, hold +8.8 ps, power 71.839 mW, cell area
25,378 um2). The trunk report (TRUNK PASS, 41,953 leaves of 41,953 expected, insertion
373.2 / 260.7 ps, skew 42.8 / 40.6 ps), the project checks (SLVT share 18.7%, 16 chains
shifted, the cut chain caught, idle ratio 2.34%) and the power report passed after it,
and make exited 0. Both configurations therefore pass ``--release`` on commit a71225a.


Record run of release 1.3 (sp7): SIGNOFF PASS
---------------------------------------------

Sign-off refuses ``--record`` and ``--release`` in one run (above), and
``tdmap_rev1`` had no rows in ``runs/signoff.csv``, so release 1.3 first needs a record
run of its own. ``make signoff SIGNOFF_CONFIGS=tdmap_rev1 SIGNOFF_FLAGS="--record -j
8"`` ran in a clean checkout of commit 6224e23 whose build folder was that of sr4 and
sr5. Make built the patched copy, its synthesis, the netlist difference, the four ECO
stages, the GDS merges and the views, and then ran sign-off (125 minutes) and the
scripts after it; 138 minutes in all, exit 0::

    PASS  equiv        6 of 6 items passed, 885 s
    PASS  frozen       6 of 6 items passed, 1117 s
    PASS  mutants      2 of 2 items passed, 1271 s
    PASS  lvs          7 of 7 items passed, 2106 s
    PASS  slack        36 of 36 items passed, 2799 s
    PASS  power        4 of 4 items passed, 4052 s
    PASS  drc          3 of 3 items passed, 4307 s
    PASS  ir           2 of 2 items passed, 4492 s
    PASS  routing      6 of 6 items passed, 7398 s
    PASS  sdc          22 of 22 items passed, 7451 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tdmap_rev1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The other checks (lock, size, design, bench, structure, placement, coverage,
crossings, rtl, grid, electrical, parasitics, corners, macros, gatesim, exceptions,
constrained, clocks) passed as well. The 19 rows it wrote are in ``runs/signoff.csv``.
It is not the release run: ``--release`` on ``tdmap_rev1`` is still to run, and compares
its figures with these rows.

The databases that the run's make rebuilt are byte-identical to the judged ones
(sha256 of the DEF):

.. list-table::
   :header-rows: 1

   * - database
     - DEF sha256
     - judged by
   * - ``final`` (1.1)
     - e3f5af4086c559cfb1529ba07d72b9b9cd09d41a12742ca981fb6738b6c89599
     - sr5 (``report.json`` inputs)
   * - ``trim`` (start of 1.2)
     - a21188694ce17e84c59c1783d04f485e584884cd4e4a9048f126cd142d7175c2
     - sr4
   * - ``recover_final`` (1.2, start of 1.3)
     - 79e0c8f505c2a13be09b52b42426534e99be9efc8142396322a7c29658dbf489
     - sr4, and sp7 as the frozen start
   * - ``eco_rev1`` (1.3)
     - 7cdd9a2c074478cec79860ee231bc8ec571dac45288ecd7a9adcc1cadf36b2be
     - sp7; equal to the ECO built in the working build folder (e4)

The 1.1 and 1.2 configurations therefore need no new run. Their GDS files were merged
again in this build folder, since their content stamps were new there; the bytes differ
in the file header, and KLayout's layout comparison finds the release 1.2 GDS identical
to the one merged before.

Figures of sp7 and the scripts after it, against release 1.2 (sr4):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (sr4)
     - release 1.3 (sp7)
   * - setup, func SS / TT / FF (ps)
     - +12.1 / +103.4 / +147.9
     - +12.7 / +103.6 / +147.8
   * - hold, func SS / TT / FF (ps)
     - +32.5 / +19.8 / +8.3
     - +32.5 / +19.9 / +8.3
   * - hold, shift SS / TT / FF (ps)
     - +18.4 / +17.3 / +7.8
     - +18.0 / +17.5 / +8.0
   * - power at TT on the workload
     - 70.25 mW
     - 70.37 mW (+0.16%, goal 70.6)
   * - IR drop, worst rail
     - 0.92%
     - 0.92% (0.924)
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0
   * - cell area, placed cells
     - 24,710 um2, 117,444
     - 24,810 um2, 118,591
   * - frozen: added, removed, resized, moved, nets rerouted
     - 4, 7,131, 61,746, 0, 24,105 (from ``trim``)
     - 1,147, 0, 0, 0, 1,945 (from ``recover_final``; goals 2,094, -, -, 0, 2,100)
   * - mutants caught, all and control; coverage of lines and branches
     - 93.3%, 80.0%; 100%, 99.8%
     - 93.3%, 80.0%; 100%, 99.8%
   * - trunk, slow: insertion, skew; gates input, bank0, bank1, output (ps)
     - 373.4, 42.8; 133.4, 143.6, 128.1, 137.8
     - 373.4, 42.8; 133.4, 143.6, 128.1, 137.8
   * - trunk, fast: insertion, skew (ps)
     - 260.7, 40.5
     - 260.7, 40.5
   * - leaves of ``core_clk``
     - 41,953
     - 41,964 (the 11 new core registers)
   * - gate enables, least setup / hold slack (ps)
     - 142.8 / 184.3
     - 135.5 / 184.4
   * - SLVT share, idle ratio
     - 12.6%, 2.19%
     - 12.5%, 2.18%
   * - scan shift
     - 16 of 16 chains, cut chain caught
     - 16 of 16 chains at their new lengths, cut chain caught
   * - standard-cell leakage at SS, hold buffers
     - 4.70 mW, 6,219
     - 4.70 mW, 6,220
   * - power report, busy window at TT
     - 156.64 mW
     - 157.15 mW

The trunk report per region at both corners is ``runs/trunk-rev1.txt`` (TRUNK PASS).
The input region gained 8 leaves (2,899) and the ungated branch 3 (385); their latest
leaves moved by 0.1 ps. The least setup slack of a gate enable fell from 142.8 to
135.5 ps, in the input region; that path was not traced.


Release run of 1.3 (sr6): SIGNOFF PASS with --release
------------------------------------------------------

``make signoff SIGNOFF_CONFIGS=tdmap_rev1 SIGNOFF_FLAGS="--release -j 8"`` ran in a
clean checkout of commit 093645c, whose build folder was that of sp7. Make rebuilt the
patched copy, since the bench patch had changed after sp7 (commit 611de53), and
nothing else: the synthesis of the copy follows its RTL alone, which had not changed.
Sign-off took 141 minutes and the run 152 minutes in all, with a mutant draw and the
bench's runs on 4 more cores beside it for part of the time; make exited 0::

    PASS  frozen       6 of 6 items passed, 960 s
    PASS  mutants      2 of 2 items passed, 1833 s
    PASS  lvs          7 of 7 items passed, 2106 s
    PASS  slack        36 of 36 items passed, 2939 s
    PASS  power        4 of 4 items passed, 3227 s
    PASS  gatesim      24 of 24 items passed, 3296 s
    PASS  ir           2 of 2 items passed, 3984 s
    PASS  drc          3 of 3 items passed, 4204 s
    PASS  routing      6 of 6 items passed, 8232 s
    PASS  sdc          22 of 22 items passed, 8446 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tdmap_rev1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``report.json`` gives verdict PASS, release true and nothing not run. Every other
check (lock, size, design, bench, structure, placement, coverage, crossings, equiv,
rtl, grid, electrical, parasitics, corners, macros, exceptions, constrained, clocks)
passed. The record check compared the main figures with the rows of sp7. After
sign-off, in the same make run, the trunk report gave TRUNK PASS with the figures of
``runs/trunk-rev1.txt`` (41,964 leaves, insertion 373.4 / 260.7 ps, skew 42.8 / 40.5 ps),
the project checks passed (SLVT share 12.5%, 16 of 16 chains shifted at their lengths,
the cut chain 7 caught, idle ratio 2.18%), the power report passed (157.15 mW at TT
in the busy window, worst func and shift hold at FF at the chain ends 6.4 ps in the
flow's extraction), and the recovery's targets passed (standard-cell leakage at SS
4.7015 mW against 5, 6,220 hold buffers against 7,000).

Every figure equals sp7's: setup func SS / TT / FF +12.7 / +103.6 / +147.8 ps, hold
func +32.5 / +19.9 / +8.3 ps, shift +18.0 / +17.5 / +8.0 ps, ``power_mw`` 70.37, IR
drop 0.92%, 0 DRC and router violations, cell area 24,810 um2, and the frozen check's
1,147 cells added, 0 removed, resized and moved, 1,945 nets rerouted. The DEF files
after the run (sha256):

.. list-table::
   :header-rows: 1

   * - database
     - DEF sha256
   * - ``final`` (1.1)
     - e3f5af4086c559cfb1529ba07d72b9b9cd09d41a12742ca981fb6738b6c89599
   * - ``trim`` (start of 1.2)
     - a21188694ce17e84c59c1783d04f485e584884cd4e4a9048f126cd142d7175c2
   * - ``recover_final`` (1.2, start of 1.3)
     - 79e0c8f505c2a13be09b52b42426534e99be9efc8142396322a7c29658dbf489
   * - ``eco_rev1`` (1.3)
     - 7cdd9a2c074478cec79860ee231bc8ec571dac45288ecd7a9adcc1cadf36b2be

They are those of sr5, sr4 and sp7, so the 1.1 and 1.2 configurations need no new run.
The GDS that sign-off read has sha256 b2ec1111c4cb5302c02fd821e338271704eaf5c44486face818754f005da230a.


Release run of 1.3 with the new bench (sr7): SIGNOFF PASS with --release
-------------------------------------------------------------------------

After sr6 the revision 1 bench gained three tests and a tighter latency bound (commits
bb3e674 and cb32431), and the interface's clip latency was corrected (commit 85e07f2).
None of these touches the RTL or the layout. The same command ran in a clean checkout
of commit 3bb330e with the same build folder. Make rebuilt the patched copy, for the
new bench patch, and nothing else::

    PASS  bench        17 of 17 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 437 s
    PASS  frozen       6 of 6 items passed, 772 s
    PASS  lvs          7 of 7 items passed, 1571 s
    PASS  power        4 of 4 items passed, 2404 s
    PASS  slack        36 of 36 items passed, 2613 s
    PASS  gatesim      24 of 24 items passed, 2780 s
    PASS  mutants      2 of 2 items passed, 2965 s
    PASS  ir           2 of 2 items passed, 3036 s
    PASS  drc          3 of 3 items passed, 3537 s
    PASS  routing      6 of 6 items passed, 6670 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tdmap_rev1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``report.json`` gives verdict PASS, release true and nothing not run. Against sr6's
report, the only input that differs is the patched testbench, and the only figure is
the RTL simulation time (5.0 s in sr6, 3.8 s in sr7). The default mutant draw caught
the same share (93.3%, control 80.0%). The DEF files are those listed for sr6.

After sign-off the same make run gave TRUNK PASS with the figures of sr6 (insertion
373.4 / 260.7 ps, skew 42.8 / 40.5 ps, 41,964 of 41,964 leaves), and the project checks
(SLVT share 12.5%, 16 of 16 chains shifted, the cut chain 7 caught, idle ratio 2.18%),
the power report (157.15 mW) and the recovery's targets (4.7015 mW, 6,220 hold
buffers) passed. The run took 121 minutes with nothing beside it, and make exited 0.


Record run of 1.4 (sp8): SIGNOFF PASS
-------------------------------------

``make signoff SIGNOFF_CONFIGS=tdmap_rev2 SIGNOFF_FLAGS="--record -j 8"`` ran in a clean
checkout of commit d6ad397, with a copy of the build folder in which make had rebuilt
every database from an empty folder at this session's commits and run ``make eco-rev2``
(``runs/eco-rev2.rst``). Make rebuilt nothing. The locked limits now plan 80,000 cells,
so the size bar is 120,000::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 93 s
    PASS  bench        17 of 17 items passed, 262 s
    PASS  coverage     3 of 3 items passed, 499 s
    PASS  equiv        6 of 6 items passed, 782 s
    PASS  frozen       5 of 5 items passed, 901 s
    PASS  lvs          7 of 7 items passed, 1642 s
    PASS  electrical   13 of 13 items passed, 2643 s
    PASS  slack        36 of 36 items passed, 2675 s
    PASS  mutants      2 of 2 items passed, 3006 s
    PASS  gatesim      24 of 24 items passed, 3205 s
    PASS  power        4 of 4 items passed, 3972 s
    PASS  ir           2 of 2 items passed, 4447 s
    PASS  drc          3 of 3 items passed, 4514 s
    PASS  sdc          22 of 22 items passed, 8411 s
    PASS  routing      6 of 6 items passed, 8915 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tdmap_rev2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``report.json`` gives verdict PASS and nothing not run. Its rows in ``runs/signoff.csv``
are those that a ``--release`` run of the configuration will compare.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (sr6)
     - release 1.4 (sp8)
   * - setup func SS / TT / FF (ps)
     - +12.7 / +103.6 / +147.8
     - +12.1 / +103.1 / +147.6
   * - hold func SS / TT / FF (ps)
     - +32.5 / +19.9 / +8.3
     - +32.5 / +19.9 / +8.4
   * - hold shift SS / TT / FF (ps)
     - +18.0 / +17.5 / +8.0
     - +18.2 / +17.3 / +7.8
   * - ``power_mw`` at TT
     - 70.37
     - 70.37 (70.373)
   * - IR drop VDD / VSS
     - 0.92% (worst rail)
     - 0.85% / 0.92%
   * - worst slew at SS
     - 308.2 ps
     - 308.2 ps
   * - synthesized cells, placed cells, cell area
     - 92,765, 118,591, 24,810 um2
     - 92,952 (92,797 without buffers and ties, bar 120,000), 118,782, 24,826 um2
   * - mutants, control; lines, branches
     - 93.3%, 80.0%
     - 93.3%, 80.0%; 100%, 99.8%
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 1,147, 0, 0, 0; 1,945
     - 191, 0, 0, 0; 300 (goals 302, 0 and 330)

The worst setup path at SS is again ``dec_ready`` to ``u_output.port_entry[337]``; the
ECO's ``ready_q`` path, at +7.5 ps in the flow's timing, is above it in sign-off's. The
sign-off run took 149 minutes, most of it in the two single-threaded timing audits
(``sdc``, ``exceptions``, ``constrained`` and ``clocks`` ended at 8,407 to 8,411 s).
The ``eco_rev2`` DEF has sha256
06e5cc4bf2355299154bafa3ca68ea5cfc7c93ebb9309404df43da4f077ff5c9 and its GDS
56898fa25c45845b81ddf3cb5573cf988e9bc6ae6ab8e82eab3b1849d24c9c84; the start, ``eco_rev1``,
is release 1.3's (7cdd9a2c).

After sign-off the same make run gave TRUNK PASS (``runs/trunk-rev2.txt``): insertion
373.4 ps (slow) and 260.7 ps (fast), skew 42.8 and 40.5 ps over 41,964 of 41,964
leaves, gate enables with at least 130.0 ps of setup (input) and 184.5 ps of hold
(bank0); the input gate's enable had 135.5 ps in release 1.3. The project checks passed
(SLVT share 12.5%, 16 of 16 chains shifted at their lengths and the cut chain 7
caught, idle ratio 2.18% with 88.38 mW busy and 1.93 mW idle), the power report gave
157.17 mW at TT (88.38 mW of standard cells, 68.79 mW of SRAM views), and the
recovery's targets passed (leakage at SS 4.7036 mW against 5, 6,221 hold buffers
against 7,000). Make exited 0 after 160 minutes in all, with nothing beside it.

A ``--release`` run of release 1.4 against these rows was not started in this session:
with the two timing audits it takes about two and a half hours.


Record run of 1.5 (sp9): SIGNOFF PASS
-------------------------------------

``make signoff SIGNOFF_CONFIGS=tdmap_rev3 SIGNOFF_FLAGS="--record -j 8"`` ran in a clean
checkout of commit a98d013, with sp8's build folder. Make built the revision 3 copy, its
synthesis, the netlist difference, the four ECO stages, the GDS merge and the views,
and then ran sign-off (about 139 minutes) and the scripts after it; 157 minutes in all,
exit 0. The ECO's DEF equals, byte for byte, the one built in the working folder for
run e6 (sha256 112fcb18, below)::

    PASS  bench        17 of 17 items passed, 184 s
    PASS  coverage     3 of 3 items passed, 449 s
    PASS  equiv        6 of 6 items passed, 638 s
    PASS  mutants      2 of 2 items passed, 731 s
    PASS  frozen       5 of 5 items passed, 810 s
    PASS  slack        36 of 36 items passed, 2572 s
    PASS  lvs          7 of 7 items passed, 2591 s
    PASS  power        4 of 4 items passed, 3156 s
    PASS  gatesim      24 of 24 items passed, 3251 s
    PASS  ir           2 of 2 items passed, 3714 s
    PASS  drc          3 of 3 items passed, 4096 s
    PASS  sdc          22 of 22 items passed, 7830 s
    PASS  routing      6 of 6 items passed, 8330 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tdmap_rev3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The other checks (lock, size, design, structure, placement, rtl, crossings, grid,
parasitics, electrical, corners, macros, exceptions, constrained, clocks) passed as
well, and ``report.json`` gives verdict PASS with nothing not run. Its 19 rows in
``runs/signoff.csv`` are those that a ``--release`` run of the configuration will
compare.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (sp8)
     - release 1.5 (sp9)
   * - setup func SS / TT / FF (ps)
     - +12.1 / +103.1 / +147.6
     - +12.0 / +103.1 / +147.6
   * - hold func SS / TT / FF (ps)
     - +32.5 / +19.9 / +8.4
     - +32.5 / +19.9 / +8.4
   * - hold shift SS / TT / FF (ps)
     - +18.2 / +17.3 / +7.8
     - +17.9 / +17.3 / +7.5
   * - ``power_mw`` at TT
     - 70.37 (70.373)
     - 70.37 (70.374)
   * - IR drop VDD / VSS
     - 0.85% / 0.92%
     - 0.85% / 0.92%
   * - worst slew at SS
     - 308.2 ps
     - 308.2 ps
   * - synthesized cells, placed cells, cell area
     - 92,952 (92,797 without buffers and ties), 118,782, 24,826 um2
     - 92,604 (92,434 without buffers and ties, bar 120,000), 118,832, 24,830 um2
   * - mutants, control; lines, branches
     - 93.3%, 80.0%; 100%, 99.8%
     - 93.3%, 80.0%; 100%, 99.8%
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 191, 0, 0, 0; 300 (goals 302, 0 and 330)
     - 50, 0, 0, 0; 89 (goals 82, 0 and 98)

The worst setup path at SS is again ``dec_ready`` to ``u_output.port_entry[337]``; the
ECO's paths from ``det_valid``, at +5.8 and +6.5 ps in the flow's timing, are above it
in sign-off's. The worst shift hold at FF is 0.3 ps below sp8's. The ``eco_rev3`` DEF
has sha256 112fcb188c5edcbf76011d57a8511f0518949c48edd4e891700eca2fe52d5a6f and its GDS
6764e9043c51f47c96922c191aa4e4dfe83cb49b5360ad20f07bc025b56b1fce; the start,
``eco_rev2``, is release 1.4's (06e5cc4b).

After sign-off the same make run gave TRUNK PASS (``runs/trunk-rev3.txt``): insertion
373.4 ps (slow) and 260.7 ps (fast), skew 42.8 and 40.5 ps over 41,964 of 41,964
leaves, gate enables with at least 124.3 ps of setup (input) and 184.5 ps of hold
(bank0). The input gate's enable had 130.0 ps in release 1.4; ``det_valid_seen`` now
also drives its own new input logic. The project checks passed (SLVT share 12.5%, 16 of
16 chains shifted at their lengths and the cut chain 7 caught, idle ratio 2.18% with
88.38 mW busy and 1.93 mW idle), the power report gave 157.17 mW at TT (88.38 mW of
standard cells, 68.79 mW of SRAM views) and read the design's worst setup at SS in its
own session as 1.4 ps (2.3 ps in sp8), and the recovery's targets passed (leakage at SS
4.7039 mW against 5, 6,221 hold buffers against 7,000).

A ``--release`` run of release 1.5 against these rows was not started in this session:
it takes about two and a half hours.

