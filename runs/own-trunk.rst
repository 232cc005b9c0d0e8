Own clock trunk
===============

The RTL of commit 2669199 and later (plain reset synchronizers, registered
bridge idle flag, 20-word queues, registered decoder data) was synthesized to
96,633 cells and taken from placement to a routed, filled DEF and GDS in
``build/flow3/tdmap``. The clock tree stage now builds the trunk itself, and
the trees below it by net. Floorplan to detailed route took about three
minutes on 8 threads, the clock tree stage about one.

Trunk
-----

The scan mux stays at the ``core_clk`` pin. A ``BUFx16f`` beside it drives an
M7 wire north to a second ``BUFx16f`` at the trunk end, beside the four
regional gates and their enable flops, and that buffer drives only the four
gates and the root buffer of the ungated branch. The tree builder is then
given the nets below these cells (the four gate outputs, the ungated root and
the ``cfg_clk`` mux output), so it has no way to delay one gate against
another.

Three further changes came from reading the trees of the first attempts:

* The 4,605 gates that synthesis inferred drive about eight flops each. As
  ``ICGx1`` the ones with scattered flops gave slews of 376 ps and ended the
  bank trees 150 ps late. Each is now moved to the centre of its flops and
  sized by their spread (2,793 stay x1, 1,567 become x2, 172 x3, 73 x4).
* Built apart, the trees end at different times. A chain of ``BUFx2`` cells
  at the root of each early tree, measured as it is added, brings its mean
  leaf within 6 ps of the latest region (bank0): 7 for the ungated branch,
  5 for input, 2 each for bank1 and output.
* The ``cfg_clk`` tree gets the same chain (13 cells), so that under
  ``scan_clk`` its leaves end with the core leaves and not 176 ps before them.

Listing every inferred gate's net for the tree builder as well, which is how
the builder would balance behind them, ran out of memory (22.6 GB, killed)
while another sign-off was running, and was dropped.

Trunk report (``runs/trunk-own.txt``), slow corner, first run of the stage
after the tree and after routing:

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - tree, no delays
     - tree, with delays
     - routed
     - target
   * - gate outputs (ps)
     - 164.8 to 218.8
     - 140.0 to 141.8
     - 127.8 to 140.0
     - 125.0 to 137.4
     - 100 to 150
   * - latest leaf (ps)
     - 478.0
     - 460.5
     - 460.5
     - 422.0
     - 380
   * - skew, slow (ps)
     - 96.7
     - 187.0
     - 71.2
     - 65.8
     - 60
   * - skew, fast (ps)
     - 62.7
     - 127.9
     - 59.5
     - 46.9
     - 60

The tree figures use placement estimates. The gates now land in their window,
and fast-corner skew passes. Insertion and slow skew still miss. The latest
leaves are in bank0 (north row), whose tree pads flops that hang straight on
it to the depth of its gated branches, so the cure lies below the gates:
trees behind the inferred gates or fewer, larger inferred gates.

Fewer inferred gates
--------------------

Synthesis with ``-min_bits 32`` in place of 8 was run for its counts only
(``build/flow3/mb32``): 91,785 cells against 96,633, with 1,277 clock gates
against 4,609 for the same 35,246 gated bits, about 28 flops a gate. Such gates
need a tree of their own behind them, which the flow does not yet build, so
the netlist was not placed.

Scan chains and hold
--------------------

The scan input of ``SDFHx1`` has an unconditional hold arc besides the ones
under ``SE``, so case analysis on ``scan_en`` does not remove it, and every
chain link is held in functional mode too. In the first route the chains
followed a serpentine over the placement, so neighbours in a chain often sat
under different gates and leaf buffers, up to 97 ps apart. After the tree,
each chain is now stitched again with the flops of one leaf net side by side,
the leaf nets in a serpentine over their centres (5,055 leaf nets over the 16
chains). Chains keep their flops, ports and branch; the new order is written
to ``cts/scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - this run
   * - hold buffers in the routed DEF
     - 29,847
     - 14,229
   * - added by hold repair after the tree
     - 24,240
     - 10,812
   * - added by shift hold repair
     - 886 (84 endpoints)
     - 494 (11 endpoints)
   * - clock tree buffers
     - 3,696
     - 1,049
   * - cell area (um2)
     - 49,985
     - 47,814

Routing
-------

Every ``cfg_`` port now gets a ``BUFx4f`` beside its pin before global route
(72 ports), and repair at global route keeps 15% of the slew limit in hand.

.. code-block:: text

   grt: slow worst setup slack -15.7 ps, worst hold slack 11.7 ps
   route: slow worst setup slack 9.6 ps, worst hold slack 10.4 ps
   route: fast worst setup slack 148.7 ps, worst hold slack 7.2 ps

The detailed route ended with 0 violations, and the flow's check found no
unrouted net, no unconnected supply pin and no wiring fault.

CI targets
----------

The first ``make ci-flow`` from a clean folder (``build/flow3/ci``) failed the
flow's check on 2 unconstrained endpoints, the first stages of the two reset
synchronizers, which now sample the pins. The reset pins now have an input
delay of 0 on their own clock. From synthesis on, ``make ci-flow`` then took
4 min 49 s and passed (setup 5.1 ps slow and 142.7 fast, hold 11.7 ps slow and
6.9 fast). A second ``make ci-flow`` redid nothing (1.3 s), and ``make check``
passed in 5 s. ``make early`` was not run, since it starts a sign-off.

Not checked
-----------

Sign-off was not run on this layout, because a whole sign-off of another build
held the memory for the rest of the session. Shift hold, the slew limit and
the port buffers are therefore judged only by the flow's own timing, and
their rows stay in ``signoff/pending``. No equivalence check was run on the
restitched chains or the moved and resized gates.
