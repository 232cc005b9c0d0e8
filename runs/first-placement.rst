First placement
===============

The first synthesized netlist was floorplanned, given its power grid, scan
flops and chains, and placed. The core is 343.60 x 245.43 um (aspect 1.400)
at a start utilization of 63.4%, with pair slots of 68.40 um and channels of
33.96 um between the two banks of each lane. Detailed placement ended at
65.1% utilization, with 48,307 scan flops in 16 chains and 10 flops left out
(4 set/reset flops of the reset synchronizers and 6 first synchronizer
stages). The floorplan check passed.

.. image:: tdmap_placed.png

Reset bypass merged into the core logic
---------------------------------------

In the first attempt the worst bank paths started at ``core_rst_n``, through
an ``OA222`` into controller registers such as
``g_lane[4].u_bank.body_count[0]`` (-58.0 ps). Synthesis had merged the
``test_mode`` bypass mux of the reset synchronizer into the reset logic of
every controller, so case analysis on ``test_mode`` no longer cut the raw pin
from the registers. The reset synchronizers are now kept as instantiated, and
those paths are gone.

Timing
------

.. code-block:: text

   worst slack max -118.6
   worst slack min -7.1
   tns max -27741.5

.. list-table:: Worst setup paths
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - cause
   * - ``core_rst_n``
     - ``dec_data[138]``
     - -95.6
     - reset pin to 485 output gates across the die, 14 stages, 364 ps after the 310 ps output delay
   * - ``u_deparse.rd_req[0]``
     - ``g_lane[0].u_bank.head[8]``
     - -107.1
     - read request from the centre band to the far west channel, 15 stages with a fan-out of 23 twice
   * - ``g_lane[7].u_bank.u_addrgen.rd_next[0]``
     - ``g_lane[7].u_bank.u_addrgen.rd_next[4]``
     - about -38 (first attempt)
     - modular address step within a lane

No timing repair has run yet; placement only buffers for slew and fan-out.

Early sign-off
--------------

The early sign-off run on the placed DEF first failed two checks. The scan
inputs had no input delay in functional mode, and the early check derate of
0.90 on the SRAMs made their hold checks optimistic. The chain inputs are now
held at 0 by case analysis in functional mode, and only the late check derate
remains. The second run gave SIGNOFF PARTIAL with lock, placement (taps),
exceptions, constrained and sdc passing.

Not checked
-----------

Routing, the clock tree and hold repair are not part of this run, and
congestion was judged only by the global placement overflow (0.098).
