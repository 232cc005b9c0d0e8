Clock tree
==========

The tree is built by the layout tool's tree builder from the scan mux at the
``core_clk`` pin, through the four regional gates placed at the trunk end and
the 4,605 gates that synthesis inferred. The SRAM clock pins are taken off
before the tree and each is hung on the leaf net of the nearest flop of its own
region afterwards, so that the banks land with their flops.

Modes in one session
--------------------

The first attempt repaired functional timing, then read the shift flow
constraints for shift hold, then the functional constraints again. The tool's
``read_sdc`` adds to what is loaded, so the last repair timed the functional
and shift constraints together and began at -2,601 ps on ``scan_out[5]``.
Shift hold now runs in a stage of its own (``flow/shift_hold.tcl``), on the
database that the clock tree stage wrote.

Tree settings
-------------

Figures are the tree builder's own (CTS-0901, slow corner, estimated wires)
and the latency report after the tree.

.. list-table::
   :header-rows: 1

   * - settings
     - leaf latency (ps)
     - levels
     - result
   * - ``-max_skew 30 -max_slew 60``
     - 433.2 to 452.1
     - 16
     - 5,917 buffers; a bank leaf passes 8 buffers below its gate
   * - as above, clusters of 30 within 50 um
     - 450.2 to 477.3
     - 14
     - worse
   * - ``-max_skew 50 -max_slew 80``
     - 394.0 to 431.1
     - 13
     - kept
   * - as above, ``-no_insertion_delay``
     - 209.7 to 562.5
     - 15
     - skew 352.8 ps, dropped

With the kept settings the gate outputs arrive (early to late, with the 5%
derate) at 144.5 to 174.0 ps for ``u_cg_bank0``, 143.6 to 173.0 for
``u_cg_bank1``, 163.1 to 195.4 for ``u_cg_output`` and 192.6 to 228.9 for
``u_cg_input``. The bank gates are near the plan's 130 ps, while the tree
builder puts buffers ahead of the input and output gates so that their smaller
regions end with the banks. Below the gates, each region reaches its inferred
gates and the flops beside them, and the direct flops get buffers to match the
inferred gates' delay. Both misses stand in ``signoff/pending``.

The cure that follows from this is a trunk of the flow's own: the four gates'
clock nets fixed as built, regional trees built by net list from the gate
outputs, and the inferred gates' own trees balanced under them. It was not
tried in this run.

Hold
----

The flops' scan inputs are timed in functional mode too, since the case
analysis on ``scan_en`` does not disable the scan flop's scan-input checks.
Functional hold repair after the tree took 24,240 buffers (+4.0% area), most
on chain links between leaf clusters. Shift hold then needed 886 more, on 84
endpoints, mostly bridge paths from the ``cfg_clk`` side, whose tree is about
250 ps shorter than the core tree when ``scan_clk`` runs both. Delaying the
``cfg_clk`` tree to match was tried; measuring the arrival pin by pin after
each buffer did not finish in minutes, and the step was dropped.
