Spread between the flow's and sign-off's hold at FF (hs1, hs2)
==============================================================

On the final database of release 1.2 (``recover_final``, commit c68dd66) the flow reads
func hold at FF as +11.5 ps and sign-off as +8.3 ps (release run sr3, and again in the
release run sr4 of commit a71225a). This record traces that spread of 3.2 ps.

What was run
------------

``scripts/spread/hold_ff_check.tcl`` opens the database in the layout tool's timing
session with only the FF libraries loaded, reads ``constraints/tdmap_func.sdc`` with
propagated clocks, and prints the worst hold slack and the worst hold path through one
pin. It ran twice, at 2 threads each, on ``recover_final/tdmap.odb``:

- hs1: parasitics from the flow's own extraction (``extract_parasitics -for_timing``
  with the kit's ``rcx_patterns.rules``, as ``flow/recover_final.tcl`` does);
- hs2: parasitics from sign-off's SPEF of the same database, the ``FF.spef`` that sign-off
  wrote in its release run sr4 (copied out of its log folder before the run ended).

``scripts/spread/spef_totals.py`` then compared that SPEF with one that the flow's
extraction wrote without ``-for_timing`` (the form sign-off uses), over all nets and on
the nets of the capture clock branch. That second SPEF was written with sign-off's
cut resistances set, and read back into the same session it gave the same worst hold
as hs1 (11.55 ps, scratch run).

Results
-------

::

    hs1  HOLD_FF worst 11.55 ps, parasitics flow extraction
    hs2  HOLD_FF worst 8.33 ps, parasitics sign-off's FF.spef (sr4)

With sign-off's parasitics, the flow's timing session reads the same worst hold as
sign-off (+8.33 ps, at ``u_select.u_mask.u_macro/wd_in[4]``, launched by
``u_seq.mask_wdata[4]``). The libraries, the constraints and the corner set-up
therefore do not cause the spread; the parasitics alone do. On that path:

.. list-table:: Worst func hold path at FF, ps
   :header-rows: 1

   * - point
     - flow extraction (hs1)
     - sign-off SPEF (hs2)
   * - data arrival at ``wd_in[4]``
     - 310.58
     - 309.08 (-1.50)
   * - capture clock at the SRAM's ``clk``
     - 248.11
     - 250.76 (+2.65)
   * - slack
     - +12.47
     - +8.33 (-4.14)

The capture clock runs from the ``input`` region's gate through four tree levels and
``sram_clock_16`` to the mask SRAM. Sign-off's extraction gives those nets up to 4.7%
more capacitance (coupling counted as grounded) and 0.6 to 1.7% more resistance::

    all shared nets: ground pF 98.1179 / 158.2063, coupling pF 93.0545 / 52.1243, ohms 51230233.0 / 50296493.2, resistors 1346599 / 1517547
    clkbuf_1_0_0__044160_/Y (clknet_1_0_0__044160_): ground pF 0.0227 / 0.0236, coupling pF 0.0087 / 0.0064, ohms 3301.9 / 3282.0, resistors 33 / 76
    clkbuf_2_1_0__044160_/Y (clknet_2_1_0__044160_): ground pF 0.0195 / 0.0200, coupling pF 0.0047 / 0.0035, ohms 2927.0 / 2907.0, resistors 31 / 71
    clkbuf_3_2__f__044160_/Y (clknet_3_2__f__044160_): ground pF 0.0206 / 0.0219, coupling pF 0.0051 / 0.0033, ohms 3839.7 / 3783.4, resistors 80 / 96
    sram_clock_16/Y (sram_clock_net_16): ground pF 0.0018 / 0.0020, coupling pF 0.0004 / 0.0002, ohms 338.3 / 332.8, resistors 7 / 8

(first figure sign-off's SPEF, second the flow's extraction). Over the whole layout
sign-off's SPEF holds 9% less capacitance in all (191.2 against 210.3 pF, each coupling
capacitor counted under both its nets) but nearly twice the coupling share, and 1.9%
more resistance. Sign-off's SPEF comes from another build of the extractor than the
router's own (its header names another program and version), with the same rules file; it also sets the cut layers' resistance
(17.2 ohm for V1 to V3, down to 6.3 ohm for V8 and V9) before it extracts. Setting
those same cut resistances in the flow's session before its extraction changed no
figure (worst hold 11.55 ps with and without, in two scratch runs), so the difference
lies in the extractor build, not in the via resistance.

What follows
------------

The flow's hold figures at FF run above sign-off's: by 3.2 ps at the worst end of the
layout and by 4.1 ps on the path that sign-off reads worst, whose capture clock runs
through long, coupled tree nets. The hold buffer recovery kept 16 ps of hold in the
flow's reading (``runs/power-recovery.rst``), which covers this spread; sign-off's worst
func hold at FF is +8.3 ps. Setup at SS is not affected in the same direction: there the
flow reads 12.0 ps and sign-off 12.1 ps. The flow does not read sign-off's SPEF in any
stage, and no stage was changed by this trace.

Not run: the same comparison at SS and TT, and in shift mode.
