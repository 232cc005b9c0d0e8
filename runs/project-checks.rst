Project checks on the first route
=================================

The idle ratio, the scan shift and the SLVT share were measured on the
databases of the `First route <first-route.rst>`_ run (the clock-gated netlist
of commit c69a501): its placed DEF, and its detailed-routed DEF before fill.
Sign-off measures none of the three. The commands are the make targets in
``tools/checks.mk`` (``idle-ratio``, ``scan-shift``, ``scan-shift-cut`` and
``slvt-share``), each given the DEF of one stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - database
     - figure
     - limit
     - result
   * - idle ratio
     - routed, parasitics extracted by OpenROAD
     - 1.83%
     - at most 15%
     - pass
   * - idle ratio
     - routed, parasitics estimated from placement
     - 1.83% (estimate)
     - at most 15%
     - pass
   * - idle ratio
     - placed, parasitics estimated (no clock tree)
     - 0.79% (estimate, not usable)
     - at most 15%
     - pass
   * - scan shift
     - placed and routed
     - 16 of 16 chains at their lengths
     - every chain
     - pass
   * - scan shift, chain 7 cut
     - routed
     - chain 7 alone fails
     - must fail
     - pass
   * - SLVT share
     - routed (141,474 standard cells)
     - 12.7%
     - at most 28%
     - pass
   * - SLVT share
     - placed (107,284 standard cells)
     - 12.2%
     - at most 28%
     - pass

Idle ratio
----------

The workload run of the testbench is run three times on the netlist in the
simulator. The first run gives the windows from the bench's figures, and each
of the others records the activity of one window and ends at its close. The
busy window runs from the last output beat of the first symbol to that of the
second-to-last (14,433.466 to 17,313.566 ns, about 4,150 cycles), and the idle
window covers 4,000 cycles that start 400 cycles after the last output beat
(18,312.232 to 21,088.232 ns), with ``core_clk`` toggling 7,999 times at the
pin. Power is OpenROAD's ``report_power`` at the typical corner with the
functional SDC's loads and drivers and propagated clocks. Standard-cell power
is the sum of the sequential, combinational and clock groups, so the clock
tree is counted and the 17 macros are not.

Routed database, extracted parasitics, typical corner:

.. list-table::
   :header-rows: 1

   * - group
     - busy (mW)
     - idle (mW)
   * - sequential
     - 37.450
     - 0.721
   * - combinational
     - 33.927
     - 0.256
   * - clock
     - 26.094
     - 0.803
   * - standard cells
     - 97.470
     - 1.779
   * - macros (left out)
     - 68.317
     - 2.191

.. code-block:: text

   workload on the netlist: BENCH PASS in 14 s, busy_start_ns 14433.466, busy_end_ns 17313.566, idle_start_ns 18312.232, idle_end_ns 21088.232
   busy window 14433.466 to 17313.566 ns: 145272 nets recorded in 115 s, 587901 pins written, 0 nets without activity
   idle window 18312.232 to 21088.232 ns: 145272 nets recorded in 109 s, 587901 pins written, 0 nets without activity
   idle ratio 1.83% at corner TT
   idle_ratio: PASS: 1.83% against at most 15%

Every one of the 587,901 connected pins got the activity of its net, and the
13 other pins of the 587,914 that OpenROAD counts have no net in the netlist,
so 100.0% are annotated against the 95% that the check requires. In the idle
window the standard cells draw 0.71 mW of leakage, 0.79 mW of internal power
in flops and clock cells and 0.28 mW of clock net switching, and no
combinational net toggles. The whole run took 16.5 minutes on 2 threads, most
of it in the two power reports.

The placed netlist has no clock tree, so each clock branch reaches its flops
over one unbuffered net. Its busy sequential power came out at 145 mW against
35 mW after routing, and its macros at 3.7 mW against 68 mW, so its ratio
says nothing about the routed design and is not used. It was also taken
before the parasitics fix below.

Scan shift
----------

Each chain is traced in the netlist from ``scan_in[i]`` through its flops to
its ``test_mode`` gate and ``scan_out[i]``, through any buffers and inverters
that repair added, and must hold as many flops as the flow's chain report. A
random pattern is then shifted through all 16 chains at once in four states,
with ``test_mode`` and ``scan_en`` at 1, ``scan_clk`` at 10 ns and both
functional clocks and resets held inactive. Every chain must return its
pattern after exactly its length, inverted where the trace found an odd
number of inversions. Each SDFH stage inverts, and hold repair added inverter
pairs on some chains of the routed netlist.

.. list-table::
   :header-rows: 1

   * - chains
     - branch
     - flops each
     - inversions, placed
     - inversions, routed
     - pattern out
   * - 0
     - cfg
     - 138
     - 138
     - 138
     - as sent
   * - 1 to 4
     - bank0
     - 3,324
     - 3,324
     - 3,324 to 3,358
     - as sent
   * - 5
     - bank0
     - 3,320
     - 3,320
     - 3,320
     - as sent
   * - 6 to 10
     - bank1
     - 2,770
     - 2,770
     - 2,772 to 2,778
     - as sent
   * - 11
     - bank1
     - 2,766
     - 2,766
     - 2,782
     - as sent
   * - 12
     - core
     - 377
     - 377
     - 379
     - inverted
   * - 13, 14
     - output
     - 2,716
     - 2,716
     - 2,720 and 2,736
     - as sent
   * - 15
     - input
     - 2,890
     - 2,890
     - 2,924
     - as sent

With the scan input of flop 1,386 of chain 7
(``g_lane[6].u_bank.body[2][59]$_DFFE_PP_``) left open, chain 7 alone failed:

.. code-block:: text

   SCAN chain 7 FAIL: length 2770 expected, the pattern never came out
   SCAN FAIL: 1 of 16 chains

On the netlist of an older clock tree database, a chain table with chain 0
one flop too long and chain 12 given the wrong polarity failed both chains,
and the harness reported where each pattern did come out (after 138 cycles,
and after 377 cycles inverted).

SLVT share
----------

The share counts the cells of the three threshold flavours by name and takes
fill, decap and tap cells (LEF classes ``CORE SPACER`` and ``CORE WELLTAP``)
out of the count. They hold no logic, the flow picks their flavour by name
(the final DEF fills with all three), and sign-off also leaves them out of its
cell count. Counted in, they would lower the routed share to 11.8% before fill
and to 8.1% in the final DEF, whose standard cells give the same 12.7%.

.. code-block:: text

   standard cells 141474, macros 17, fill, decap and tap cells 10876 (not judged)
   LVT     53161  37.6%   fill, decap and tap 10876
   RVT     70378  49.7%   fill, decap and tap 0
   SLVT    17935  12.7%   fill, decap and tap 0
   slvt_share: PASS: 12.7% against at most 28%

Failures on the way
-------------------

The simulator's activity file names nets, not cell pins, and OpenROAD's
``read_saif`` annotates only pins, so it first annotated just the 1,133 port
pins. The script now gives each pin the activity of its net.

From all-unknown registers, both the placed and the routed netlist failed the
bench at 1.042 ns ("decoder data or sideband not 0 after the first edge of
core reset"), which the RTL passes in four states. The power runs therefore
start the registers from random values, as sign-off's gate simulation does.
The scan shift keeps four states, so that a stage that never loads shows as
unknown.

A first run on an older clock tree database failed the same way and was
dropped.

The first routed runs gave 2.03% with extraction and 1.75% with estimates,
and the same clock switching power in both (11.760 mW busy). A look at the
nets showed why: OpenROAD's extraction fills only the database, so power saw
no wire on any net, and the estimate was made before the clocks were
propagated, which left the clock nets without wires (0 against 4.8 fF on
``clknet_leaf_0__044162_``). The script now reads the extraction back through
a SPEF, propagates the clocks first, and fails when ``core_clk`` has no wire
capacitance. Both routed figures moved to 1.83%.

.. list-table::
   :header-rows: 1

   * - routed run
     - busy (mW)
     - idle (mW)
     - ratio
   * - extracted, before the fix (no wires)
     - 81.493
     - 1.653
     - 2.03%
   * - estimated, before the fix (no clock wires)
     - 94.366
     - 1.653
     - 1.75%
   * - extracted
     - 97.470
     - 1.779
     - 1.83%
   * - estimated
     - 99.145
     - 1.815
     - 1.83%

Not checked
-----------

The extraction is OpenROAD's with the platform's rules, not sign-off's, and no
SPEF of the flow was used. Only the typical corner was run, with zero-delay models, so
glitches are not counted. The bench windows come from the testbench of the
working tree at commit 47f56a3.
