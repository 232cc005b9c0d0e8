Third whole sign-off (so3)
==========================

``make signoff SIGNOFF_FLAGS="--record -j 4"`` ran in a clean checkout of commit 01d6089
beside the locked limits, with the layout of the `Closure trees <closure.rst>`_ run
(synthesis, flow and GDS rebuilt by the same command on 8 threads). The sign-off took
107 minutes and wrote ``runs/signoff.csv``.

::

    SIGNOFF PASS tdmap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

An earlier attempt on the same layout (commit 5a517cc) was stopped after its IR check
failed VSS at 3.31% (23.2 mV at 112.4, 9.7), with 12 to 23 mV over the whole die: the
VSS bump rows stood 6.9 um from the nearest VSS M8 strap, and only the thin M9 joined
them. Commit 01d6089 puts each bump on a crossing of its rail's M9 and M8 straps and
leaves the layout as it was.

.. list-table::
   :header-rows: 1

   * - check
     - so2
     - so3
   * - setup, func SS
     - +0.06 ps
     - +15.2 ps (``dec_ready`` to ``u_output.port_entry[333]``)
   * - hold, func FF
     - +6.1 ps
     - +1.4 ps (a bank's ``head[100]`` to its SRAM's ``wd_in[100]``)
   * - hold, shift
     - -7.8 ps on 2 endpoints
     - +1.1 ps at SS (``scan_in[9]`` to an SI pin)
   * - slew
     - 33 pins over, worst 0.435 ns
     - 0 pins over, worst 0.296 ns at SS
   * - port buffers
     - 21 ports without one
     - pass
   * - clock pin slew at TT
     - 89.9 ps on 230 pins
     - 54.0 ps, 0 pins over 60
   * - IR drop
     - VDD 3.22%, VSS 1.95%
     - VDD 0.93%, VSS 1.00%
   * - DRC markers judged
     - 310 (M4.S.2, M4.W.5)
     - 0 (111,648 in the rules that stock blocks break too)
   * - router violations
     - 0
     - 0
   * - mutants
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - coverage
     - 100% lines, 99.5% branches
     - 100% lines, 99.8% branches

The bench ran 12 runs, among them the two poweron runs, and the gate-level runs passed
on the synthesized and the final netlist from three random starts and from ones.
Crossings, equivalence, rtl, structure, LVS against the GDS's traced metal and the goals
(1,038 cycles a symbol) passed. The SRAM timing and power rest on typical-only models,
so the slack through the SRAMs and the IR figures are estimates.

The project's own checks of ``make signoff`` then ran on the same database. The trunk
report failed on insertion (395.6 ps against 380, ``runs/trunk-final.txt``), and the scan
shift check failed because it read the chain report of placement rather than that of
the second stitch. Run again with the second stitch's report (``CHECK_CHAINS``, made
the default in commit 0bf1d72), all 16 chains shifted at their lengths and the cut
chain was caught, the idle ratio was 2.22% at TT (busy window 14,433 to 17,314 ns,
idle window 18,312 to 21,088 ns of the workload run, extracted parasitics), and the
SLVT share was 18.0% of the standard cells.

``signoff run --release`` was not run: the trunk's insertion stays open.
