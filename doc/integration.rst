Integration notes
=================

``tdmap`` is delivered as one hardened block with its routed database, GDS, LEF,
netlist, the SPEF and Liberty model of each corner, and the constraints of both modes
(``make gds views`` in ``build/tdmap``). Pins, registers and port behaviour are in
"Interface".

Placement at the chip level
---------------------------

The detector abuts the west edge, where the ``det_`` pins stand on M4 and M6, and the
decoder the east edge, with the ``dec_`` pins on the same layers. The register port,
the clocks, the resets and the scan pins are on the south edge on M5 and M7, with
``core_clk`` at its centre. The block routes signals on M1 to M7 only. M8 and M9 hold
the chip grid over the block and are part of its database, so the chip's M9 grid must
be aligned with the block's M9 straps and fed at bumps over them (the IR analysis
assumes bump sites 50 um apart for each rail, staggered by half a pitch between VDD and
VSS).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
   * - ``core_clk``
     - 694 ps
     - synchronous with the detector and decoder, insertion to the port registers as the
       trunk report gives (about 420 ps at the slow corner, run Own clock trunk)
   * - ``cfg_clk``
     - 5.0 ns
     - asynchronous to ``core_clk``; all crossings pass the register bridge
   * - ``scan_clk``
     - 10 ns
     - scan shift only, selected by ``test_mode``

The detector and decoder port budgets (280 ps and 310 ps outside the block) are taken
from the mean clock arrival at the block's port registers, so the chip clock must reach
the detector's and decoder's port registers at the same mean arrival.

Resets and modes
----------------

Both resets are active low and asynchronous at the pins. Their minimum lengths are in
"Interface" (Resets): ``core_rst_n`` for 8 ``core_clk`` and 3 ``cfg_clk`` edges,
``cfg_rst_n`` for 8 ``cfg_clk`` edges with ``core_clk`` running. In mode ``func``
``test_mode`` and ``scan_en`` are 0. In mode ``shift`` both are 1, ``scan_clk`` drives
both clock trees, every clock gate is open, both reset pins are held high, and the 16
chains run from ``scan_in[i]`` to ``scan_out[i]``. The chain lengths and the flops kept
off the chains (the first stages of the synchronizers) are written by the flow beside
the placed database.

Power
-----

The block has one supply, VDD, and one ground, VSS. The SRAM macros are abstract views
with typical timing only and no power model beyond their Liberty, so their power and the
IR drop rest on the figures that sign-off adds (1.8 mW for each bank macro, 0.5 mW for
the mask macro) and are estimates.
