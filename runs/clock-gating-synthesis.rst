Clock gating in synthesis
=========================

The first synthesis gave 170,365 cells, far more than one sign-off level holds
on this machine (about 110,000). Most of the surplus was the enable
multiplexer in front of every write queue and pairing buffer flop. Synthesis
now turns register enables of 8 bits or more into ``ICGx1_ASAP7_75t_R`` clock
gates. The RTL at commit c69a501 also has the bank write queues cut from 26 to
20 words.

.. list-table::
   :header-rows: 1

   * - figure
     - first synthesis
     - with clock gating (c69a501)
   * - standard cells
     - 170,365
     - 95,946
   * - flops
     - 48,316
     - 42,079
   * - clock gates
     - 4
     - 4,609 (4 regional, 4,605 inferred)
   * - logic, inverters, adders, buffers
     - 122,027
     - 49,240
   * - SLVT share
     - 4.1%
     - 4.5%
   * - estimated setup miss
     - 221 ps
     - 211.7 ps, ``u_input.queue_data0[260]`` to ``u_weight[3].scaled[33]``

Each inferred gate has its test enable tied low in the synthesized netlist.
The scan step joins all 4,605 of them to ``scan_en`` (found by cell type, and
checked that none is left apart), so that scan shift clocks every flop.
The placed design stitches them into the same branches as the regional gate
above them.

Synthesis warns that two reads can pass the end of a 20-entry and a 19-entry
array in ``rtl/tdmap_bank.sv`` (lines 171 and 223, ``pair_buffer`` and
``body``). The netlist may give any value there where simulation gives x.

Placement of this netlist ended at 64.8% utilization with a worst slack of
-138.7 ps and a TNS of -46,321 ps at the slow corner, before any timing
repair. No equivalence check was run on this netlist.
