Integration notes
=================

``tdmap`` is handed to chip integration as one flat hardened block on ASAP7. It routes
its signals on M1 to M7 and carries the chip's M8 and M9 power grid over its whole
area. Pins, registers and the behaviour at the ports are specified in "Interface". The
deliverables are those of release 1.5, a functional ECO on the routed database of
release 1.4 (``runs/eco-rev3.rst``). Releases 1.4 and 1.3 were functional ECOs in the
same way (``runs/eco-rev2.rst``, ``runs/eco-rev1.rst``), on top of release 1.2, the
power and area recovery of release 1.1 (``runs/power-recovery.rst``). The clock
network, the placement of every standing cell, the pins and the outline are those of
1.1 to 1.4. The README gives the sign-off state of each release.

Changes in release 1.5
----------------------

Release 1.5 is revision 3 of the block. The ports, clocks, modes, constraints, pins,
outline, registers and scan chains do not change.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - release 1.4 (revision 2)
     - release 1.5 (revision 3)
   * - ``ID``
     - 0x7D4A0124
     - 0x7D4A0134, ``ID[7:4]`` = 3
   * - ``det_ready`` from an idle input
     - 1 for eight cycles after each cycle with ``det_valid`` 1, so a beat 0 offered
       for one cycle in every 10 or more cycles can starve
     - 1 from the second cycle after ``det_valid`` is first 1 until a beat is taken,
       while beat 0 is allowed

A detector that holds ``det_valid`` at 1 until a transfer sees the same ``det_ready``
in both revisions, and the throughput is unchanged. On a revision 2 part, a detector
must hold ``det_valid`` at 1 until its beat 0 is taken. On revision 3 the input region stays clocked after an offer that is
withdrawn and not repeated, until a beat is taken or ENABLE is cleared.

Changes in release 1.4
----------------------

Release 1.4 is revision 2 of the block. The ports, clocks, modes, constraints, pins,
outline, registers and scan chains do not change.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - release 1.3 (revision 1)
     - release 1.4 (revision 2)
   * - ``ID``
     - 0x7D4A0114
     - 0x7D4A0124, ``ID[7:4]`` = 2
   * - ``STATUS.IDLE``
     - can read 1 while ``STATUS.INPUT_IDLE`` reads 0
     - 0 while ``STATUS.INPUT_IDLE`` is 0
   * - ``det_ready``
     - paced by its own value, so a detector that raises ``det_valid`` in alternate
       cycles can starve at beat 1023 when the next beat 0 is held, and with 2 or 3
       tone lanes at any beat
     - decided on transfers; a beat offered in alternate cycles is taken at its first
       or second offer when the block can take it

A detector that holds ``det_valid`` at 1 until a transfer sees the same ``det_ready``
in both revisions, and the throughput is unchanged. On a revision 1 part, software
that waits for ``STATUS.IDLE`` also waits for ``STATUS.INPUT_IDLE``, and a detector
must hold ``det_valid`` until its beat is taken.

Changes in release 1.3
----------------------

Release 1.3 is revision 1 of the block. The ports, clocks, modes, constraints, pins
and outline do not change. At the registers:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - register
     - release 1.2 (revision 0)
     - release 1.3 (revision 1)
   * - ``ID``
     - 0x7D4A0104
     - 0x7D4A0114, ``ID[7:4]`` = 1
   * - ``ERROR``
     - bits 0 to 5, bit 6 reads 0
     - bit 6 SATURATION: an LLR of a kept data tone was clipped
   * - ``IRQ_ENABLE``
     - bits 0 to 5, bit 6 reads 0
     - bit 6 enables ``cfg_irq`` for SATURATION

Driver software tells the revisions apart by ``ID[7:4]``. The saturation event takes
the register bridge's event channel like the other error events, so it reaches
``ERROR`` in at most 16 ``core_clk`` and 13 ``cfg_clk`` cycles after the beat that
holds the clip ("Interface", Saturation). The 14 new registers are in the scan chains
of their clock regions, which grow by 8 (chain 15, input region), 3 (chain 12) and
3 (chain 0).

Deliverables
------------

``make gds views`` builds the deliverables from the checkout into the flow's build
folder (``FLOW_BUILD``, by default ``build/tdmap``). Release 1.1's database stays in
``final``, release 1.2's in ``recover_final``, release 1.3's in ``eco_rev1``, release
1.4's in ``eco_rev2`` and release 1.5's in ``eco_rev3``, from which the views are
written.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - file
     - folder
     - contents
   * - ``tdmap.odb``
     - ``eco_rev3``
     - routed and filled database
   * - ``tdmap.def``
     - ``eco_rev3``
     - DEF of the same database
   * - ``tdmap.gds``
     - ``eco_rev3``
     - layout with the standard cells merged. The SRAM cells are empty because the kit
       has no layout for them.
   * - ``tdmap.lef``
     - ``views``
     - abstract with pins and every occupied layer blocked
   * - ``tdmap.v``
     - ``views``
     - netlist without fill cells
   * - ``tdmap_func.sdc``, ``tdmap_shift.sdc``
     - ``views``
     - constraints of both modes, written back against the layout
   * - ``tdmap_slow.spef``, ``tdmap_fast.spef``, ``tdmap_typical.spef``
     - ``views``
     - parasitics
   * - ``tdmap_slow.lib``, ``tdmap_fast.lib``, ``tdmap_typical.lib``
     - ``views``
     - timing models of the functional mode at SS 0.63 V 100 C, FF 0.77 V 0 C and
       TT 0.70 V 25 C
   * - ``tdmap.sha256``
     - ``views``
     - checksums of the views

The views are written in one session per corner, because with several corners loaded
the fast model gets the slow clock-to-output. The kit has one set of extraction rules,
so the three SPEF files come from the same extraction. The Liberty models are written
from a copy of the functional constraints without ``set_driving_cell``, which would
otherwise add the input driver's delay to every arc. Their clocks are propagated, so
the arcs contain the block's own clock latency. Scan shift has no model.

The constraints of the two modes are ``constraints/tdmap_func.sdc`` and
``constraints/tdmap_shift.sdc``. They take the reference register of each port budget
from the sign-off command's SDC helpers. The copies in ``views`` are plain SDC with that
register written out as ``-reference_pin``.

Outline and pins
----------------

The outline is frozen. The die is 318.924 x 228.42 um with a core margin of 1.08 um on
every side, which leaves a core of 316.764 x 226.26 um. Its derivation is in
"Specification", Floorplan. The detector abuts the west edge and the decoder the east
edge. The register port, clocks, resets, mode pins and scan pins are placed on the
south edge within 40 um of the spine between the bank pairs. ``core_clk`` is placed at
the spine's centre, 5 um east of the die's centre line, because the west column is
10 um wider than the east one.

Pin positions are centres in um from the lower left corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 44 14 12 30

   * - pins
     - edge
     - layers
     - span
   * - ``det_data[527:0]``
     - west, x = 0
     - M4, M6
     - y 51.660 to 214.544, none from 91.2 to 137.2 beside the mask macro
   * - ``det_valid``, ``det_first``, ``det_ready``
     - west, x = 0
     - M4, M6
     - y 83.820 to 85.520
   * - ``dec_data[479:0]``
     - east, x = 318.924
     - M4, M6
     - y 8.336 to 146.576
   * - ``dec_valid``, ``dec_first``, ``dec_last``, ``dec_half``, ``dec_ready``
     - east, x = 318.924
     - M4, M6
     - y 86.316 to 90.128
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr[9:0]``, ``cfg_wdata[31:0]``, ``cfg_ack``,
       ``cfg_rdata[31:0]``, ``cfg_irq``, ``cfg_rst_n``
     - south, y = 0
     - M5, M7
     - x 114.540 to 121.932
   * - ``cfg_clk``, ``test_mode``, ``scan_clk``, ``scan_en``
     - south, y = 0
     - M5
     - x 131.436 to 133.644
   * - ``scan_out[15:0]``
     - south, y = 0
     - M5, M7
     - x 159.948 to 164.364
   * - ``core_clk``
     - south, y = 0
     - M7
     - x 164.432
   * - ``scan_in[15:0]``
     - south, y = 0
     - M5, M7
     - x 212.940 to 213.900
   * - ``core_rst_n``
     - south, y = 0
     - M7
     - x 214.416
   * - ``VDD``, ``VSS``
     - whole area
     - M9
     - see `Power`_

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``core_clk``
     - 694 ps
     - baseband PLL divider, synchronous with the detector and the decoder
   * - ``cfg_clk``
     - 5.0 ns
     - peripheral clock of the CPU subsystem, asynchronous to ``core_clk``
   * - ``scan_clk``
     - 10 ns
     - tester, selected ahead of both clock trees when ``test_mode`` is 1

Every crossing between ``cfg_clk`` and ``core_clk`` passes the register bridge. The
functional constraints bound those paths to 694 ps without clock latency and do not
check their hold.

The ``core_clk`` arrivals below are from the trunk report on the release 1.5 database
(``runs/trunk-rev3.txt``, run sp9), with extracted parasitics. Release 1.4's report
(``runs/trunk-rev2.txt``, run sp8) gives the same arrivals. They are late rising
arrivals from the ``core_clk`` pin with the 5% derate. The mean over all 41,964 leaves
(the register and SRAM clock pins) weights the mean of each region by its leaf count.

.. list-table::
   :header-rows: 1

   * - arrival from the ``core_clk`` pin (ps)
     - slow
     - fast
   * - regional gate outputs
     - 128.1 to 143.6
     - 85.2 to 95.0
   * - leaves, earliest to latest
     - 330.7 to 373.4
     - 220.3 to 260.7
   * - mean leaf arrival of each region
     - 343.7 to 354.1
     - 229.4 to 239.2
   * - mean leaf arrival over all leaves
     - 349.3
     - 232.3
   * - skew
     - 42.8
     - 40.5

The detector and decoder budgets in ``constraints/tdmap_func.sdc`` count from the mean
arrival of ``core_clk`` at the block's registers. The chip must therefore clock the
detector's and decoder's port registers at the block's mean leaf arrival of each
corner, 349.3 ps slow and 232.3 ps fast. The latest leaf, 373.4 ps at the slow corner,
is within the specification's 380 ps insertion limit. Release 1.2 had its mean leaf at
349.2 ps slow and 232.2 ps fast, and release 1.1 at 348.9 ps and 232.1 ps (41,970 pins
counted, the SRAM pins twice), so a chip balanced to 1.1 needs no change beyond 0.4 ps. Release 1.0 had its mean leaf at 367.7 ps slow and
239.6 ps fast; a chip balanced to those figures must move the detector's and
decoder's port clocks 18.9 ps and 7.6 ps earlier.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 10 28 32 30

   * - mode
     - constraints
     - clocks
     - case analysis
   * - ``func``
     - ``constraints/tdmap_func.sdc``
     - ``core_clk``, ``cfg_clk``, and ``core_clk_input``, ``core_clk_bank0``,
       ``core_clk_bank1`` and ``core_clk_output`` at the regional gates
     - ``test_mode`` 0, ``scan_en`` 0, ``scan_in[*]`` 0
   * - ``shift``
     - ``constraints/tdmap_shift.sdc``
     - ``scan_clk``
     - ``test_mode`` 1, ``scan_en`` 1

In ``func``, ``test_mode`` selects ``core_clk`` and ``cfg_clk`` at the two clock muxes
and every clock gate follows its enable register. The chip must hold ``scan_in`` at 0
outside scan. The clocks generated at the regional gates carry ``core_clk`` unchanged,
so that each branch can be reported alone. In ``shift``, ``scan_clk`` drives both trees
and every clock gate is open. Capture with ``scan_en`` at 0 is not a constrained mode.

Both modes use a setup uncertainty of 20 ps and a hold uncertainty of 8 ps, a derate
of 5% on cells and nets, and 10% on the SRAM macros, whose model is typical only.

Port timing
-----------

Every port budget counts from the mean arrival of its clock at the block's registers.
Inputs are driven by ``BUFx2_ASAP7_75t_R``.

Mode ``func``:

.. list-table::
   :header-rows: 1
   :widths: 32 10 10 10 8 30

   * - ports
     - clock
     - input max/min (ps)
     - output max/min (ps)
     - load (fF)
     - note
   * - ``det_valid``, ``det_first``, ``det_data``
     - ``core_clk``
     - 280 / 0
     -
     -
     - the detector abuts the west edge
   * - ``det_ready``
     - ``core_clk``
     -
     - 280 / 0
     - 4
     -
   * - ``dec_ready``
     - ``core_clk``
     - 310 / 0
     -
     -
     -
   * - ``dec_valid``, ``dec_data``, ``dec_first``, ``dec_last``, ``dec_half``
     - ``core_clk``
     -
     - 310 / 0
     - 4
     -
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``cfg_clk``
     - 2000 / 0
     -
     -
     - the CPU subsystem takes 2.0 ns of the 5.0 ns period
   * - ``cfg_ack``, ``cfg_rdata``, ``cfg_irq``
     - ``cfg_clk``
     -
     - 2000 / 0
     - 10
     -
   * - ``core_rst_n``
     - ``core_clk``
     - 0
     -
     -
     - asynchronous, bounded to 694 ps from the pin, no hold check
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 0
     -
     -
     - asynchronous, bounded to 5000 ps from the pin, no hold check
   * - ``scan_out``
     -
     -
     -
     - 4
     - constant 0
   * - ``test_mode``, ``scan_en``, ``scan_in``
     -
     -
     -
     -
     - constant 0

The bounds on the resets keep ``det_ready`` and ``dec_valid``, or ``cfg_ack`` and
``cfg_irq``, low within one period of the reset's own clock after the pin falls.

Mode ``shift``:

.. list-table::
   :header-rows: 1
   :widths: 32 10 10 10 8 30

   * - ports
     - clock
     - input max/min (ps)
     - output max/min (ps)
     - load (fF)
     - note
   * - ``scan_in``, ``det_valid``, ``det_first``, ``det_data``, ``dec_ready``,
       ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``scan_clk``
     - 2000 / 0
     -
     -
     - the tester drives at a fifth of the period
   * - every output
     - ``scan_clk``
     -
     - 2000 / 0
     - 10
     - the tester samples at a fifth of the period
   * - ``core_rst_n``, ``cfg_rst_n``
     -
     -
     -
     -
     - held high by the tester, bounded to 10,000 ps, no hold check
   * - ``test_mode``, ``scan_en``
     -
     -
     -
     -
     - constant 1

Power
-----

The block has one supply net, ``VDD``, and one ground net, ``VSS``. Rails on M1 and M2
and straps on M5 to M7 serve the block alone. The M8 and M9 straps belong to the chip's
grid and are part of the block database. The pins ``VDD`` and ``VSS`` are the M9 straps,
so the chip's M9 grid must continue them.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch per rail
     - ``VDD``
     - ``VSS``
   * - M8
     - horizontal, x 2.412 to 317.924
     - 1.6 um
     - 25 um
     - y = 12.93 to 212.93 (9 straps)
     - y = 7.33 to 207.33 (9 straps)
   * - M9
     - vertical, y 1.071 to 227.349
     - 1.6 um
     - 25 um
     - x = 3.212 to 303.212 (13 straps)
     - x = 15.712 to 315.712 (13 straps)

The static IR analysis feeds the grid at 32 assumed bump sites for each rail, and its
result holds only for bumps at exactly these sites. The bump columns lie on M9 straps of
their rail, 50 um apart and centred on the die, with ``VDD`` an eighth of the pitch
(6.25 um) west of the centre line and ``VSS`` an eighth east of it. The rows are 50 um
apart and centred in height, with every other column staggered by half a pitch. Each
bump is then moved to the nearest M8 strap of its rail, so that it stands on a crossing
of its rail's M8 and M9 straps. An earlier layout with the ``VSS`` bumps 6.9 um from
the M8 straps gave a drop of 3.31% on ``VSS``.

.. list-table:: Bump sites of the IR analysis
   :header-rows: 1

   * - rail
     - columns x (um)
     - rows y in each of these columns (um)
   * - ``VDD``
     - 3.212, 103.212, 203.212, 303.212
     - 12.930, 62.930, 112.930, 162.930, 212.930
   * - ``VDD``
     - 53.212, 153.212, 253.212
     - 37.930, 87.930, 137.930, 187.930
   * - ``VSS``
     - 15.712, 115.712, 215.712, 315.712
     - 7.330, 57.330, 107.330, 157.330, 207.330
   * - ``VSS``
     - 65.712, 165.712, 265.712
     - 32.330, 82.330, 132.330, 182.330

The table is the output of ``python3 scripts/bump_sites.py
build/tdmap/recover_final/tdmap.def`` on the release 1.2 database (commit c68dd66). It
equals, site for site, the ``[power]`` sources in ``signoff/tdmap.design.toml``, with
which release run sr4 of commit a71225a passed the IR check at 0.86% on ``VDD`` and
0.92% on ``VSS``. The ``final`` DEF of release 1.1 gives the same sites.

A chip may place a bump anywhere along its M9 strap. The farthest place from the M8
straps of its rail is half an M8 strap pitch (12.5 um) from a crossing, midway between
two of them. ``make ir-offset`` moves every bump there
(``scripts/bump_sites.py --offset``) and runs sign-off's power and IR checks. On
release 1.3's database, whose grid and standing cells releases 1.4 and 1.5 keep, the
drop was 2.69% on ``VDD`` (18.8 mV) and 2.58% on ``VSS`` (18.1 mV), both at the south
edge beside the clock trunk's root (run ir1, ``runs/ir-offset.rst``). Both sets of sites pass the limit
of 3%, and a drop between the two readings is expected for bumps on the same M9 straps
within 12.5 um of the sites above, which was not analysed point by point. Bumps on
other straps or at another pitch must be analysed again at the chip's sites.

The SRAM Liberty views are typical-only models. On top of the power that they give,
sign-off adds 1.8 mW for each of the 16 bank macros and 0.5 mW for the mask macro,
29.3 mW in all. The IR drop, like the timing of every path through an SRAM, is
therefore an estimate. The limit of 3% per rail holds for the block alone, from its
bump sites. The chip's own drop up to those sites adds to it and must fit in what is
left of the chip's budget.

Two power figures are reported for each database, and they measure different
things. Sign-off's ``power_mw`` is the average over the whole workload run of the
testbench, 21,211 ns from power-on to the end of the idle tail. Most of that run is
reset, configuration over the register port, the first symbol and idle time, so the
figure lies far below the sustained load. The power report (``make power-report``)
covers only the busy window of the same test, from the last output beat of the first
symbol to that of the second-to-last, where symbols follow back to back.

.. list-table:: Power of release 1.5 at TT
   :header-rows: 1
   :widths: 28 36 36

   * -
     - sign-off ``power_mw``, run sp9
     - power report, after sign-off in sp9's make run
   * - window
     - whole workload run, 0 to 21,211 ns
     - busy window, 14,433.5 to 17,313.6 ns (about 4,150 cycles)
   * - activity
     - sign-off's own zero-delay simulation of the final netlist
     - the simulator's run of the same netlist, registers starting from random values
   * - corner and parasitics
     - TT, extracted
     - TT, extracted, and SS for leakage
   * - standard cells, leakage included
     - 22.72 mW, of which 0.72 mW leakage
     - 88.38 mW, of which 0.68 mW leakage (4.70 mW at SS)
   * - SRAM macros
     - 47.65 mW (18.35 mW from the views, 29.3 mW added)
     - 68.79 mW, from the views alone
   * - total
     - 70.37 mW
     - 157.17 mW

Release 1.4 read the same figures to the digits given (sp8; 70.373 mW in sign-off
against 70.374 mW in sp9). Budget the block from the power report, since it is the block
at full load: 88.38 mW of standard cells at TT, plus 4.0 mW for the rise of leakage at
SS. In the idle window of the same simulation the standard cells draw 1.93 mW, which
is the idle ratio of 2.18% that the project check passed after sp9. Both SRAM figures
rest on the typical-only views and are estimates. The SRAM share should come from the
real macros at the busy window's access rate, and until then the power report's
68.79 mW (157.17 mW in all) is the figure to budget. Sign-off's ``power_mw`` is the
figure that the goals of releases 1.2 to 1.5 (at most 70.4, 70.6, 70.72 and 70.72 mW)
judge,
and it serves to compare databases, not to budget.

Resets
------

Both resets are active low. Each passes a two-stage synchronizer of its own clock, for
assertion as for release, so its clock must run while it is held. Only ``det_ready`` and
``dec_valid`` (``cfg_ack`` and ``cfg_irq``) follow the pin at once. The minimum lengths
and the behaviour at the pins are specified in "Interface", sections Pins and Resets:

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - reset
     - minimum length
     - at the ports
     - seen by the other domain
   * - ``core_rst_n``
     - 8 rising edges of ``core_clk`` and 3 rising edges of ``cfg_clk``
     - ``det_ready`` and ``dec_valid`` fall with the pin, ``dec_first``, ``dec_last``
       and ``dec_half`` at the second rising ``core_clk`` edge, ``dec_data`` at the
       third, or by the fourth when the block starts from an unknown state (power-up,
       after scan shift)
     - an access to a core register waits and completes after release, and
       ``ERROR.CORE_RESET`` is set
   * - ``cfg_rst_n``
     - 8 rising edges of ``cfg_clk``, with ``core_clk`` running
     - ``cfg_ack`` and ``cfg_irq`` fall with the pin
     - a mask or register access waiting in the core domain is cancelled, and symbols
       keep flowing

At power-on both resets are asserted together, and both clocks must run while each is
held for its minimum length. The port of a domain in reset takes no transfer. The first
access may come in the first cycle after release. The mask contents survive both
resets. Software clears ``ERROR`` after a reset, because ``ERROR.CORE_RESET`` can be
lost when ``cfg_rst_n`` falls shortly before the release of ``core_rst_n`` ("Interface",
Resets).

Scan
----

Every flop but the first stage of each of the eight synchronizers is a scan flop. The
flops are stitched during placement into 16 chains, each within one clock region, and
chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. A shift runs as follows:

* ``test_mode`` is 1, which selects ``scan_clk`` at both clock muxes.
* ``scan_en`` is 1, which opens every clock gate, the four regional ones and the 1,277
  that synthesis inferred.
* ``core_rst_n`` and ``cfg_rst_n`` are held high.
* Each rising ``scan_clk`` edge moves every chain by one flop.

Each ``scan_out`` passes an AND with ``test_mode``, so it is 0 in functional mode. The
kit's scan flop has only a QN output, so every flop passes on the complement of what it
holds. A chain with an odd count of flops and inverters delivers ``scan_in`` inverted,
and the scan shift simulation reports the polarity of each chain.

.. list-table::
   :header-rows: 1

   * - chain
     - clock region
     - flops per chain
   * - 0
     - ``cfg_clk``
     - 139
   * - 1 to 4
     - ``bank0``
     - 3,324
   * - 5
     - ``bank0``
     - 3,320
   * - 6 to 10
     - ``bank1``
     - 2,770
   * - 11
     - ``bank1``
     - 2,766
   * - 12
     - ungated ``core_clk``
     - 378
   * - 13, 14
     - ``output``
     - 2,716
   * - 15
     - ``input``
     - 2,890

The regions differ in size and no chain crosses between them, so the chain lengths
are unequal, from 139 to 3,324 flops. The shift time follows the longest chain, which
takes 3,324 cycles (33.2 us at 100 MHz) a load.

The chains are stitched by location after placement and stitched again by clock leaf
once the tree stands, keeping each chain's flops and ports. The second stitch checks
that every chain still holds the flops of the first, and the scan shift simulation of
``make project-checks`` shifts a pattern through every chain of the final netlist.
