Closure trees
=============

The RTL frozen at e87b742 (queue comment and bench changes aside) was synthesized with
clock gates inferred for enables of 32 registers or more, which gives 92,130 cells and
1,277 inferred gates in place of 96,633 and 4,605. The layout was built by ``make gds``
on 8 threads into ``build/tdmap`` at each step below, and judged by the trunk report
(routed, extracted, 5% derate), by a partial sign-off run (soB, slack and electrical, on the first layout
of this series) and by the whole run recorded in
`Third whole sign-off <third-signoff.rst>`_. Each stage of the flow took under five
minutes, the clock tree stage about three.

Clock trunk
-----------

The run Own clock trunk ended at an insertion of 422.0 ps and a skew of 65.8 ps at the
slow corner. Its inferred gates drove their flops with no tree of their own, and bank0
padded its direct flops to the depth of its gated branches.

The first attempt of this series listed every inferred gate's output for the tree
builder together with the trunk nets. The builder then built the regional trees first
and the gated trees after them, so it could not balance one against the other, and the
tree stage read 512.1 ps and 84.8 ps. The path to the latest leaf showed three more
causes::

    1.9   21.6   17.3  718.6 ^ port_buffer15750/Y (BUFx16f_ASAP7_75t_SL)
    1.9   22.4   31.8  750.4 ^ u_clocks.u_mux_core.u_cell/Y (AO22x2_ASAP7_75t_R)
   ...
   70.9  200.1   77.7 1101.8 ^ clkbuf_leaf_191__044162_/Y (BUFx4f_ASAP7_75t_SL)
  203.0   13.1 1114.9 ^ g_lane[1].u_bank.in_data[27]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

The last leaf buffer drove 28 pins and 70.9 fF with a slew of 200 ps, because the two
SRAM clock pins of lane 1 had been hung on that leaf net. The new clock port buffer
took 17 ps, and the RVT clock mux 32 ps. The second attempt built the gated trees in a
first call and the regional trees in a second, so that the builder knew the delay
behind each gate, gave each SRAM a copy of its nearest leaf buffer, driven from that
buffer's input net, and gave the muxes, the regional gates and the inferred gates their
SLVT cells. The third attempt bounded the tree's skew at 25 ps in place of 50.

.. list-table::
   :header-rows: 1

   * - slow corner, routed
     - Own clock trunk
     - gated trees first, SRAM leaf buffers, SLVT trunk cells
     - the same, skew bound 25 ps
     - target
   * - gate outputs (ps)
     - 125.0 to 137.4
     - 119.2 to 126.6
     - 121.4 to 137.1
     - 100 to 150
   * - latest leaf (ps)
     - 422.0
     - 395.9
     - 404.0
     - 380
   * - skew, slow (ps)
     - 65.8
     - 52.5
     - 50.0
     - 60
   * - skew, fast (ps)
     - 46.9
     - 34.6
     - 46.5
     - 60

The second structure is kept. On the final, filled database of the whole run
(``runs/trunk-final.txt``) the gates stand at 119.6 to 127.2 ps, the latest leaf at
395.6 ps and the skew at 52.0 ps (slow) and 33.4 ps (fast), so skew and the gate
window are met at both corners, and the latest leaf misses 380 ps by 16 ps. The latest leaves lie at the far ends of the bank
rows, about 390 um of wire from the ``core_clk`` pin at the south edge, and the mean
leaf of every region is 364 to 373 ps, so no padding of early trees can close it. It
stays in ``signoff/pending`` with this figure.

Scan and ports
--------------

Every port now gets a buffer beside its pin after the chains are stitched, and the
buffer is kept by later steps. In soB, before they were kept, the clock tree step had
removed the buffers of ``scan_clk`` and ``cfg_rst_n``. Repair frees ``scan_en`` and
``test_mode`` from case analysis at placement and global route, so that both get a
buffer tree; in soB the ``test_mode`` net had 128 pins over the slew limit (worst
0.457 ns), because global route's repair had seen it as a constant. Shift hold repair
keeps the functional margin of 10 ps, since soB still missed by 1.9 ps at FF on a chain
input with no margin.

The second stitch of the chains, by clock leaf after the tree, followed each link from
QN straight to the next SI pin. Placement repair had put buffers on some links, so six
chains forked and 8,496 flops were on no chain from the tree stage on. The stitch now
follows links through buffers and inverters, and stops when a chain does not hold the
flops that it was stitched with. In so3 slew, port buffers and every hold check
passed, shift hold at +1.1 ps and functional hold at +1.4 ps.

Power grid
----------

The M9 straps now stand under bump columns that are centred on the die: VDD columns at
3.2 um plus multiples of 50 um, VSS at 15.7 um plus multiples of 50 um, rows centred in
height and every other column staggered by 25 um. The easternmost VDD column had stood
49 um from the east edge, beside the worst drop of so2 (3.22% at 311.85, 14.31). A
first whole run on this layout then found VSS at 3.31%, because the VSS bump rows stood
6.9 um from the VSS M8 straps; with each bump on a crossing of its rail's M9 and M8
straps, so3 gave VDD 0.93% and VSS 1.00%.

DRC
---

The 310 markers of so2 (M4.S.2 and M4.W.5) all lay inside the bank and mask macros.
Sign-off run so3 judged 0 markers after the change. The
GDS merge kept the SRAMs' LEF pins and supply stripes in their cells, and the deck
checked them as drawn metal: every fourth signal pin stood 24 nm from a supply stripe,
and the eight unread ``rd_out`` pins of each bank are 24 nm squares. The kit has no
layout for these macros, so the merge now leaves their cells empty, as the stock flow
streams them, and sign-off draws their pins from the database.

Equivalence
-----------

The single proof of the gated netlist against the RTL ended with no answer after 10 min
54 s ("1287 registers have no partner"). The check now proves an ungated synthesis of
the same RTL equal to the RTL, and the netlist under test equal to the ungated one
register by register. On the routed database both steps passed in 58 s at 4 threads,
and a copy with one AND2 made an OR2 failed with the difference found.

Hold buffers
------------

``scripts/hold_buffers.py`` counts the hold buffers of a DEF by the pin their chain ends
on.

.. list-table::
   :header-rows: 1

   * - chain ends on
     - so2 layout
     - final layout of this series
   * - scan input (SI) of a flop
     - 4,200
     - 2,668
   * - logic input
     - 3,122
     - 2,372
   * - data input (D) of a flop
     - 2,857
     - 2,278
   * - SRAM input
     - 2,916
     - 1,715
   * - output port
     - 869
     - 0
   * - all
     - 13,964
     - 9,034

The SRAM leaf buffers clock each SRAM with its neighbouring flops, and the output ports
now start behind their own buffers. With every flop back on a chain stitched by clock
leaf, the scan links need 2,668 buffers, most of them where a chain crosses between
leaves of different arrival in the bank lanes. Most of the D-input buffers are on the
detector inputs (1,664 in ``u_input``), whose minimum input delay of 0 ps counts from
the mean clock arrival while the 5% derate on the clock paths widens the hold window.
The SRAM inputs keep the 50 ps of hold that the macro's model asks for. None of these
was changed further.
