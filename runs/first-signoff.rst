First whole sign-off (so1)
==========================

The first whole ``signoff run signoff/tdmap.toml`` ran on the routed and filled layout of
the First route run (database of the RTL at commit 8b51c9a, with the clock trunk built by
the stock tree builder), in both modes and at the SS, TT and FF corners, with 4 cores. It
took 96 minutes and ended in SIGNOFF FAIL with 21 checks passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or first line
   * - lock, design, size, structure, bench, coverage, mutants
     - pass
     - 95,946 synthesized cells, lines 100%, branches 99.5%, mutants 90% and 75% (control)
   * - equiv, rtl
     - pass
     - compared with scan_en at 0
   * - placement, macros, grid, routing, parasitics, corners
     - pass
     - 0 router violations, utilisation 69.7%
   * - power
     - pass
     - 72.4 mW on the workload, 47.6 mW of it in the macros
   * - sdc, constrained, exceptions, goals
     - pass
     - 14 exceptions, ``bench_cycles_per_symbol`` 1038
   * - slack
     - fail
     - func setup +21.6 ps (SS), func hold +7.2 ps (FF); shift hold -203.6 ps on 32 endpoints
   * - crossings
     - fail
     - the reset pins reached 2,460 control registers through the synchronizers' clear
   * - electrical
     - fail
     - 30 pins over the 0.32 ns slew limit, 64 ``cfg_`` ports without a buffer
   * - clocks
     - fail
     - clock pin slew 144.4 ps at TT against 60, on 322 of 42,079 pins
   * - gatesim
     - fail
     - every run: ``decoder data or sideband not 0 after the first edge of core reset``
   * - ir
     - error
     - the bump sites were those of an earlier, larger die
   * - drc
     - fail
     - 260 markers of M4.S.2 and 32 of M4.W.5, all near x = 218.96 um
   * - record
     - error
     - no row in runs/signoff.csv yet

Causes and fixes
----------------

The crossing search follows an asynchronous clear into the register it clears. The
control registers take the reset synchronously, so the clear on the reset synchronizer
carried the pin into all of them. The synchronizers now sample the pins as plain two-stage
synchronizers (commit 2669199), the idle flag and the synchronized cfg reset that cross to
the other domain are listed, and the pins still gate the four port outputs at once.

Gate-level simulation ran the testbench of that moment, which checked the decoder data from
the first edge of a core reset, against a netlist older than the change that made the data
register clear at that edge. The bench now checks from the third edge, as the interface
states for the new synchronizers, so the next run judges matching sources.

The shift hold misses came from the cfg_clk tree ending about 250 ps before the core tree
when scan_clk drives both, the slew and port-buffer misses from the repair settings, and the
clock slew from the inferred clock gates driving their flops without a tree. The Own clock
trunk run addresses each of these (runs/own-trunk.rst); the IR sources now follow the die.

The DRC markers lie on one vertical line through a bank pair's pin edge and have not been
diagnosed yet.
