First synthesis
===============

The whole RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) against
the functional constraints, with LVT flops and clock cells and logic free to
take LVT, RVT or SLVT. Every register is kept by name, flops without a scan
twin are barred, and the regional gates, clock muxes and reset synchronizers
stay as instantiated. The netlist was made from the RTL of commit 63a4b5e
with later edits of the sequencer in the working tree.

Size
----

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells
     - 170,365
   * - macros
     - 16 ``fakeram_256x128``, 1 ``fakeram7_256x32``
   * - flops
     - 48,316 (48,158 ``DFFHQNx1``, 4 set/reset flops in the reset synchronizers)
   * - area with macros
     - 49,056 um2 (22,823 um2 of macros)
   * - standard-cell area with scan flops
     - 30,286 um2
   * - SLVT share
     - 4.1% (limit 28%)
   * - LVT and RVT share
     - 31.9% and 64.0%
   * - estimated setup miss
     - 221 ps, on ``u_output.port_valid`` to ``dec_data``

.. list-table:: Cells by kind
   :header-rows: 1

   * - kind
     - cells
   * - logic
     - 80,781
   * - flops
     - 48,316
   * - inverters
     - 38,816
   * - adder cells
     - 2,047
   * - buffers
     - 383
   * - tie cells
     - 18
   * - clock gates
     - 4

.. list-table:: Flops by unit
   :header-rows: 1

   * - unit
     - flops
   * - bank controllers, write queues (``body``)
     - 26,000
   * - bank controllers, pairing buffers
     - 9,600
   * - bank controllers, other
     - 3,536
   * - output stage
     - 3,399
   * - deparser
     - 2,033
   * - input stage
     - 1,619
   * - weighting (8 units)
     - 1,152
   * - sequencer, bridge, selector, registers and clocks
     - 648

Lane count
----------

The plan keeps ``TONE_LANES`` at 4 unless the count exceeds what one sign-off
level holds on this machine, about 110,000 cells. At 170,365 cells that bound
is passed by more than half. The lane count changes only the selector and the
weighting, which hold 1,277 of the 48,316 flops, so 2 lanes would save a few
thousand cells at most and leave the design far above the bound. The eight
bank controllers hold 39,136 flops, of which the write queues take 3,250 a
lane against the plan's estimate of about 2,500 flops for pairing buffer and
queue together. ``TONE_LANES`` therefore stays at 4, and the size has to come
down in the bank controllers' write queues. The plan's 80,000-cell estimate
does not hold.

Not checked
-----------

No equivalence check was run on this netlist. The RTL changed after this run
(the core reset now also forces ``det_ready`` and ``dec_valid`` low at the
pins), so the counts are those of the working tree at the time.
