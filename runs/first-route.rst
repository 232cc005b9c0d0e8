First route
===========

The clock-gated netlist of commit c69a501 (95,946 cells) was taken from
placement through the clock tree, functional and shift hold repair, global
route, detailed route and fill, to a DEF and a GDS merged with the kit's cell
layouts. Each stage ran with 8 threads and took under five minutes, the
detailed route about two.

Results
-------

Slack is from the flow's own extraction, in the functional mode with 5% OCV.

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow (ps)
     - hold slow (ps)
     - setup fast (ps)
     - hold fast (ps)
     - area (um2)
   * - placement (no repair)
     - -138.7
     - -7.1
     -
     -
     - 46,362
   * - clock tree and repair
     - -8.3
     - 11.7
     - 127.2
     - 9.5
     - 49,443
   * - shift hold (shift mode)
     - 6,780.7
     - 12.7
     - 7,339.7
     - 9.5
     - 49,530
   * - global route and repair
     - -10.1
     - 15.3
     - 147.3
     - 9.3
     - 49,985
   * - detailed route, extracted
     - 25.5
     - 11.5
     - 158.4
     - 7.2
     - 49,985

The global route left 53 gcell edges over the adjusted capacity, all with free
tracks (GRT-9010), the tightest spot at (208.6, 6.8) um among the south-edge
pins at 110% of what detailed routing can fill. The detailed route ended with
0 violations, and the flow's check found no unrouted net, no unconnected
supply pin and no wiring fault. The only negative slack at global route was
one endpoint (TNS -10.1 ps), and setup came out 35 ps better after extraction.

The flow's check first counted 8 macros as misplaced: the north-row banks end
36 nm above the core edge after the macro snap, though inside the die. The
check now holds macros to the die, as sign-off does, and its figure for this
run was recounted by hand from the same boxes.

Clock trunk
-----------

The trunk report on the routed database (``runs/trunk-route.txt``) fails:

.. code-block:: text

   corner slow
     region       gate earliest   latest     mean  leaves
     input       218.8    381.3    411.2    394.5    2892
     bank0       166.0    383.0    478.0    412.2   16632
     bank1       164.8    381.4    431.5    403.1   16632
     output      187.4    383.1    432.5    409.2    5432
     ungated         -    385.0    405.4    392.6     382
     insertion 478.0 ps (limit 380), skew 96.7 ps (limit 60) over 41970 leaves

The gate enables close with over 175 ps of slack at both corners. The cause of
the gate and insertion misses is in the clock tree record. The same report run
on a database with no tree was not tried, so its failure on a missing section
has not been seen.

Not checked
-----------

The GDS was not run through the DRC or LVS decks, and its pin shapes lie on
datatype 251 (the platform's layer map), not on 16. No equivalence check was
run. The ECO stage was written but not run.

Sign-off timing
---------------

``signoff run --only slack,electrical,clocks`` on the final DEF (out folder
build/flow2/so_timing) passed setup and hold in mode ``func`` at SS, TT and
FF, and failed these items:

.. code-block:: text

   fail hold/shift/SS: -0.20356 ns (at least 0), u_cfg_rst.u_sync.stage_q[1]$_DFF_PN0_/QN to u_bridge.u_sync_cfg_reset.stage_q[0]$_DFF_P_/D; 32 of 90876 endpoints miss
   fail output_hold/shift/SS: -0.05054 ns (at least 0), u_cfg_rst.u_sync.stage_q[1]$_DFF_PN0_/QN to cfg_ack
   fail slew/func/SS: 30 pins over; worst load_slew111887/A 0.3736 ns (at most 0.32)
   fail port_buffers: 64 ports meet logic with no buffer or pad between: cfg_ack, cfg_addr[0], ...

The shift hold misses all start at the ``cfg_clk`` reset synchronizer, whose
tree ends about 250 ps before the core tree when ``scan_clk`` runs both. The
fix is to bring the ``cfg_clk`` tree level with the core tree, or to repair
shift hold with sign-off's case analysis on ``scan_en`` for these paths. Sign-off's
figures were a worst setup slack of 21.6 ps and a worst hold slack of
-203.6 ps (the shift misses above). The clocks group had run 34 minutes, its
two timing sessions 20 minutes on one thread each, when the run was stopped
by hand, so clock slew and port skew are unchecked.
