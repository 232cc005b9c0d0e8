Fourth whole sign-off (so4)
===========================

``make signoff SIGNOFF_FLAGS="--record -j 4"`` ran in a clean checkout of commit 9462b01
beside the locked limits, at the default of 8 threads, with the trunk of
`Trunk taps <trunk-taps.rst>`_ (synthesis, flow, GDS and views rebuilt by the same
command). The build reproduced trial K1c of that record exactly: the same trim log and
the same trunk report. The sign-off took 110 minutes (the mutants 108 of them) and
wrote ``runs/signoff.csv``; ``make`` ended with status 0.

::

    SIGNOFF PASS tdmap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - so3 (release 1.0)
     - so4
   * - setup, func SS / FF
     - +15.2 ps / +163.3 ps
     - +12.9 ps / +147.7 ps
   * - hold, func FF
     - +1.4 ps
     - +8.8 ps
   * - hold, shift SS / FF
     - +1.1 ps / not recorded
     - +10.8 ps / +8.8 ps
   * - slew, func SS
     - 0 pins over, worst 0.296 ns
     - 0 pins over, worst 0.267 ns (at most 0.32)
   * - clock pin slew at TT
     - 54.0 ps
     - 49.6 ps (at most 60), 0 of 42,079 pins over
   * - port registers off their clock's mean, func SS
     - pass
     - at most 7.9 ps on the core_clk regions (``core_clk_output``, at most 34.7),
       9.7 ps on cfg_clk (at most 250); 0 of 1,119 over
   * - IR drop
     - VDD 0.93%, VSS 1.00%
     - VDD 0.87%, VSS 0.93%
   * - DRC markers judged
     - 0
     - 0 (114,282 in the 16 rules that stock blocks break too)
   * - routing
     - 0 violations, opens, shorts
     - 0 violations, opens and shorts, no net above M7
   * - mutants
     - 28 of 30, 16 of 20
     - 28 of 30 (one more proved equivalent), 16 of 20
   * - coverage
     - 100% lines, 99.8% branches
     - 100% lines, 99.8% branches
   * - wire length
     - 1,230,070 um
     - 1,225,634 um (M6 218,152 um, M7 87,250 um)

Excerpts of ``build/tdmap/signoff/report.json``::

    clocks port_skew/func/SS/core_clk_output | 0.007891 ns (at most 0.0347), u_output.port_entry[47]$_DFFE_PP_/CLK at 0.3264, mean 0.3185; 0 of 494 port registers over
    clocks port_skew/func/SS/core_clk_input | 0.0061988 ns (at most 0.0347), u_input.port_data[369]$_DFF_P_/CLK at 0.3362, mean 0.33; 0 of 528 port registers over
    clocks slew/func/TT | 49.569 ps (at most 60), g_lane[1].u_bank.in_data[21]$_DFFE_PP_/CLK; 0 of 42079 pins over
    ir drop/VDD | 0.87029 % (at most 3), 6.09 mV at clkbuf_3_5__f__044160_ (172.368, 213.03)
    ir drop/VSS | 0.931 % (at most 3), 6.52 mV at clkbuf_3_5__f__044160_ (172.368, 213.3)

Signoff's own clock skew figure is 50.2 ps and its port skew figure 23.2 ps.

The project's own checks of ``make signoff`` then ran on the same final database:

* trunk report (``runs/trunk-final.txt``): TRUNK PASS; insertion 373.2 ps slow and
  260.7 ps fast, skew 42.8 ps and 40.6 ps, gates 127.7 to 143.2 ps slow, every gate
  enable check met (setup at least 172.5 ps, hold at least 176.1 ps);
* scan shift: all 16 chains shifted at their lengths (139 to 3,324 flops), and the
  chain cut open (chain 7) was caught alone;
* idle ratio 2.34% at TT (busy 93.515 mW, idle 2.185 mW of standard cells; windows
  14,433 to 17,314 ns and 18,312 to 21,088 ns of the workload run, extracted
  parasitics), now with the power read by the layout tool;
* SLVT share 18.7% of the standard cells (at most 28%).

Trunk report, final database, slow corner::

    region       gate earliest   latest     mean  leaves
    input       133.0    342.9    363.7    352.0    2892
    bank0       143.2    339.1    370.5    352.3   16632
    bank1       127.7    334.5    365.2    346.7   16632
    output      137.3    330.4    373.2    343.3    5432
    ungated         -    346.6    360.2    353.7     382
    insertion 373.2 ps (limit 380), skew 42.8 ps (limit 60) over 41970 leaves

Fast corner::

    input        90.3    233.1    245.7    238.6    2892
    bank0        94.8    224.6    251.1    234.3   16632
    bank1        85.0    220.8    242.0    229.3   16632
    output       93.4    220.1    260.7    230.3    5432
    ungated         -    231.1    240.9    234.8     382
    insertion 260.7 ps (limit 380), skew 40.6 ps (limit 60) over 41970 leaves

``signoff run --release`` was started afterwards (commit 9d99e29, in the same checkout)
and stopped after its first checks (lock, size, design and structure passed): it is a
whole run of about 110 minutes, which would not have ended within the working session.

A second attempt, ``make signoff SIGNOFF_FLAGS="--release -j 4"`` in a clean checkout of
commit f0fd78e (the release 1.1 layout, rebuilt with a byte-identical trim DEF), ran
while the power recovery was developed beside it on the same machine. It passed lock,
design, size, structure, placement, coverage, bench, crossings, grid, equiv, rtl, lvs,
electrical, parasitics, slack, corners, macros, power, ir and gatesim. The timing audit
that sdc, exceptions, clocks and constrained share did not finish within its 60 minutes
(``openroad had not finished after 60 minutes``) after 143 minutes of the run, because
the machine was loaded by the other runs; these four count as failed. The run was then
stopped during drc, routing and mutants, so release 1.1 still has no ``--release``
verdict. Release 1.2 keeps the 1.1 database unchanged as its start.
