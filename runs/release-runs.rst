Release runs of 1.1 and 1.2 (sr1, sp2, sr2)
============================================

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
downsizing's limit pass read 320 ps or less on the parasitics from before the
reroute, and the scratch reading after it (its own extraction) found no pin over
320 ps; sign-off's extraction and the rerouted net put it over. The miss stands in
``signoff/pending``. The mend is a margin in the limit pass, or a reading after the
reroute that takes such steps back; neither was made before this record.
