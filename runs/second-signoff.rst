Second whole sign-off (so2)
===========================

The second whole ``signoff run signoff/tdmap.toml`` judged the layout of the Own clock
trunk flow, rebuilt from synthesis in ``build/flow3/ci`` from the RTL of commit 2669199
(96,633 synthesized cells), with the IR feeds at the bump sites of that die. It ran on 6
cores in both modes at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - check
     - so1
     - so2
   * - gatesim
     - fail (bench and netlist out of step)
     - pass, 20 of 20
   * - crossings
     - fail, reset pins at 2,460 registers, 2 unlisted crossings
     - fail, reset pins at 2,458 registers (fixed in commit e87b742, run cross)
   * - slack, shift hold
     - -203.6 ps on 32 endpoints
     - -7.8 ps on 2 endpoints (``scan_in[3]`` to an SI pin)
   * - electrical, slew
     - 30 pins, worst 0.374 ns
     - 33 pins, worst 0.435 ns on a clock gate's SE pin
   * - electrical, port buffers
     - 64 ports
     - 21 ports
   * - clocks, clock pin slew at TT
     - 144.4 ps on 322 pins
     - 89.9 ps on 230 pins
   * - ir
     - error (stale feeds)
     - VSS pass, VDD 3.22% against 3%
   * - drc
     - 292 markers
     - 310 markers (M4.S.2, M4.W.5) in 154 of 768 windows

Every other check that passed in so1 passed again. The figures of the remaining misses,
with their causes, stand in ``signoff/pending``.

The VDD drop peaks at the south-east corner (311.85, 14.31), 49 um from the easternmost
VDD bump column, so the next step there is the grid over that corner, sized from this
drop map. The scan_en net reaches the 4,609 inferred clock gates with no buffer tree,
which gives both the SE slew misses and the chain-input hold misses. The clock pin slew
comes from the inferred gates, which drive their flops without a tree. The DRC markers
stand on vertical lines at x = 109.97 um and 218.96 um and were not diagnosed.
