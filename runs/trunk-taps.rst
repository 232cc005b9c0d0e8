Trunk taps (fourth trunk attempt)
=================================

Release 1.0 (sign-off run so3) left the clock trunk's latest leaf at 395.6 ps
against the specification's 380 ps (Requirements, Targets). This record covers
the fourth structure: one trunk line for each region, regional gates at taps,
the upper clock levels on M6 and M7, and a trim of the tree delays on the
routed wires. Every trial below started from the same placed database of
release 1.0's flow (``make place`` at 8 threads), and each ran the committed
scripts of its commit with the settings named in its row, at 8 threads (7 or
5 in some tree-stage trials; V3 at 5 threads and the same settings at 7 gave
the same latest leaves). Figures are late rising arrivals at the
slow corner with the 5% derate.

Before the run: the buffered line
---------------------------------

The line of the ungated tree in trial K1 (routed, extracted, slow, late)
runs 100 um of M7 from the root buffer to a BUFx16f repeater and on to the
next cell: 10.6 ps of wire to the repeater, 24.1 ps in the repeater and 4.4 ps
of wire after it, so **39 ps per 100 um** of buffered trunk line. The
clock reaches the trunk root (port buffer, scan mux, BUFx24 root) at 72.0 ps.
The farthest clock pin of bank0 lies 373.7 um of Manhattan wire from the root.
A buffered line all the way there, with the three cells that the clock must
pass (the regional gate, an inferred gate and a leaf driver, about 30, 30 and
25 ps), would arrive at about **303 ps** (72.0 + 146 + 85). That is the least
that this floorplan allows bank0's far corners; of the 380 ps it leaves about
77 ps for the fan-out to bank0's 16,632 leaves.

Diagnosis
---------

The path to bank0's latest leaf in release 1.0's flow, at the tree stage
(estimated wires), spends 129.7 ps to the gate and then six levels of the tree
builder at 40 to 57 ps each::

    1    4.3   26.3   23.2  129.7 ^ u_clocks.u_cg_bank0.u_cell/GCLK (ICGx2_ASAP7_75t_SL)
    1   18.9   16.1   24.6  154.2 ^ clkbuf_0__044162_/Y (BUFx16f_ASAP7_75t_SL)
    4   45.7   50.9   50.3  204.5 ^ clkbuf_1_0_0__044162_/Y (BUFx12f_ASAP7_75t_SL)
    3   23.1   30.4   53.7  258.2 ^ clkbuf_2_1__f__044162_/Y (BUFx12f_ASAP7_75t_SL)
   17   45.3   50.8   39.9  298.0 ^ clkbuf_leaf_2__044162_/Y (BUFx12f_ASAP7_75t_SL)
   12   43.3   50.1   43.1  341.2 ^ clkbuf_leaf_18__044162_/Y (BUFx12f_ASAP7_75t_SL)
   59   55.9   62.2   57.4  398.6 ^ clkbuf_leaf_67__044162_/Y (BUFx12f_ASAP7_75t_SL)

bank1, output and input were padded at their roots to bank0's *mean* leaf,
so each ended at bank0's mean plus its own spread: bank1's path to its
latest leaf, an SRAM clock pin, ran through two delay buffers (30 ps) and a
BUFx4f copy of a leaf buffer driving the 25 fF SRAM clock pin (46.7 ps, 72 ps
slew).

What the trials found:

1. **A tap of bank0's own is later, not earlier.** bank0's clock pins span
   16 to 281 um in x; most of its flops lie in the channel between the SRAM
   rows and between the SRAM columns. The point nearest its farthest pin,
   (147, 184) um, stands among the north SRAM columns, 200 um of line from the
   root. There the tree builder's upper levels ran 85 and 65 ps, and bank0's
   latest leaf came 76 ps later than with its gate at the trunk end (V1
   against V3). Taps for the other regions cut their own trees by 16 to 31 ps
   (H1 against V3), but those regions are padded up to bank0 anyway.
2. **Balancing on estimated wires is not enough.** Between the tree stage and
   the routed, extracted database the trees moved apart: bank0's latest leaf
   by -13 and -25 ps (H4, I2), output's by -2 and +9 ps (I2, J1). Every routed trial
   therefore had a padded tree or a tree with a near tap ending over the
   latest unpadded one (C1 output 418.2, H4 bank1 391.7, I2 output 387.1,
   J1 output 406.1).
3. **The SRAM clock pins were the latest leaves** of bank0, bank1 and input
   in V3 and E1: their BUFx4f copies, placed at the pins on the die's edge,
   drove 25 fF each.
4. **A tap at the region's far side misses the gate window.** input's tap at
   193.8 um of line put its gate at 152.3 ps and output's at 151.2 um at
   151.9 ps after the trim (J1), against 100 to 150.
5. The tree builder's result moves by about 20 ps with small changes of the
   root: sharing one line to the trunk end (E1) moved bank0's latest leaf
   from 393.3 to 426.8 ps, with its gate within a few um of V3's.

Fixes, all in one structure (commits 3da9875 and 9462b01)
---------------------------------------------------------

* One line for each region and the ungated tree from a BUFx24 root, each with
  a BUFx16f repeater, double width and spacing on M5 to M7, and an ICGx5 gate
  at its end (``flow/cts.tcl``, trunk).
* bank1 and output end at their own taps, at most 130 um of line from the
  root (``trunk_tap_regions``, ``trunk_tap_reach``); bank0, input and the
  ungated tree end at the trunk end, 100 um north of the root in the channel.
* Clock nets that reach no register or macro are routed on M6 and M7, and the
  tree builder's wire estimate uses those layers (``clock_layers``,
  ``clock_wire_layers``; the released DEF had most clock wire on M2 and M3
  against an M5 estimate).
* Each SRAM clock pin is driven by a BUFx16f beside its nearest leaf buffer.
* The gated trees are clustered within 20 um, and long clock wires are
  buffered after the trees (``gate_tree_options``, ``clock_repair_wire``).
* Early trees are padded until their latest leaf meets the latest of all, not
  their mean, with a strong first delay buffer.
* A new stage, ``trim``, measures each core_clk tree on the routed, extracted
  database and removes delay buffers from every padded tree that ends more
  than 3 ps after the latest unpadded tree, routes the touched nets again and
  repairs hold (``flow/trim.tcl``). The cfg_clk tree loses as many small
  delay buffers as the ungated tree, because in shift both run on scan_clk
  and the register bridge's synchronizers time one against the other: a
  partial sign-off (``--only clocks,slack,electrical``, run soK1) of K1 with
  the ungated tree trimmed alone failed shift hold at SS by 2.2 ps, from
  ``u_bridge.event_req_q`` to ``u_bridge.u_sync_event_req.stage_q[0]`` (3
  endpoints, 3.6 ps in all), and passed electrical. The same database
  trimmed with the cfg_clk tree (K1c, commit 9462b01) passed ``--only slack``
  (run soK1c): setup +12.9 ps, hold +8.8 ps. The clocks part of soK1 was
  stopped after 40 minutes to leave the memory to the release run.

Trials
------

Tree stage, estimated wires: latest leaf of each tree before padding (ps).

.. list-table::
   :header-rows: 1

   * - trial
     - structure
     - input
     - bank0
     - bank1
     - output
     - ungated
   * - V1
     - a tap for every region, ICGx5 gates
     - 317.1
     - 469.2
     - 353.1
     - 356.6
     - 274.3
   * - V2
     - V1, bank0 and bank1 split into halves
     - 330.4
     - 440.4
     - 398.5
     - 355.4
     - 271.9
   * - V3
     - every line to the trunk end
     - 337.9
     - 393.3
     - 392.2
     - 381.5
     - 284.7
   * - H1
     - bank0 to the trunk end, the others at taps
     - 322.2
     - 407.8
     - 360.9
     - 355.6
     - 271.4
   * - H2
     - H1 with bank0's tap at (147, 120) in the channel
     - 344.1
     - 404.9
     - 359.0
     - 359.6
     - 274.0
   * - H3
     - H1 with bank0's halves at y = 120 um
     - 329.8
     - 418.3
     - 369.0
     - 354.9
     - 273.8
   * - E1
     - V3 with one shared line to the trunk end
     - 342.6
     - 426.8
     - 376.3
     - 372.8
     - 283.8
   * - H4
     - V3 with BUFx16f SRAM clock buffers
     - 333.0
     - 387.4
     - 391.1
     - 381.5
     - 284.7
   * - I2
     - H4, gated trees within 20 um, long clock wires buffered
     - 372.2
     - 391.1
     - 372.6
     - 389.5
     - 283.8
   * - K1
     - I2 with bank1 and output at taps (130 um reach)
     - 361.3
     - 393.1
     - 363.8
     - 363.1
     - 284.8

Routed trials, extracted, trunk report (``make trunk``):

.. list-table::
   :header-rows: 1

   * - trial
     - stage
     - insertion (ps)
     - latest tree
     - skew slow (ps)
     - gates (ps)
   * - C1 (V3, latest-leaf padding before the strong first buffer)
     - route
     - 418.2
     - output (padded)
     - 80.3
     - 131.8 to 141.3
   * - C2 (H1, the same padding)
     - route
     - 417.6
     - output (padded)
     - 75.3
     - 128.9 to 152.6
   * - H4
     - route
     - 391.7
     - bank1
     - 56.0
     - 131.4 to 140.3
   * - I2
     - route
     - 387.1
     - output
     - 50.5
     - 131.2 to 140.7
   * - J1 (taps for input, bank1 and output, no reach limit)
     - trim
     - 386.7
     - output
     - 53.9
     - 130.9 to 152.3
   * - K1
     - route
     - 392.4
     - output
     - 53.5
     - 125.5 to 143.1
   * - K1
     - trim
     - **373.2**
     - output
     - 42.8
     - 127.7 to 143.2

K1's trim removed two of the ungated tree's seven delay buffers and one each
of bank1's and output's two; bank0, the latest unpadded tree at 370.3 ps, set
the target. K1c, the same trim with two of the cfg_clk tree's sixteen delay
buffers removed as well, gave the same trunk report at its final, filled
database. K1 at trim, slow corner::

    region       gate earliest   latest     mean  leaves
    input       133.0    342.9    363.7    352.0    2892
    bank0       143.2    339.1    370.5    352.3   16632
    bank1       127.7    334.5    365.2    346.7   16632
    output      137.3    330.4    373.2    343.3    5432
    ungated         -    346.6    360.2    353.7     382
    insertion 373.2 ps (limit 380), skew 42.8 ps (limit 60) over 41970 leaves
  TRUNK PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - slow corner, extracted
     - so3 (release 1.0): one M7 trunk to four gates at the die centre
     - K1 at trim: a line per region, bank1 and output at taps, trim
     - target
   * - gate outputs (ps)
     - 119.6 to 127.2
     - 127.7 to 143.2
     - 100 to 150
   * - latest leaf (ps)
     - 395.6 (bank1)
     - 373.2 (output)
     - 380
   * - skew slow / fast (ps)
     - 52.0 / 33.4
     - 42.8 / 40.6
     - 60
   * - flow setup, slow (ps)
     - 11.0 (route)
     - 12.6 (trim)
     -
   * - flow hold, fast (ps)
     - 3.8 (route)
     - 10.3 (trim)
     -

The release run from a clean checkout is recorded in
`Fourth whole sign-off <fourth-signoff.rst>`_.
