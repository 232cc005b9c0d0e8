Revision 3: offers kept at the detector port
============================================

Release 1.5 is revision 3 of the block. An offer on the detector port is kept until a
beat is taken, so ``det_ready`` no longer falls on a timer of its own while a beat that
the block can take is offered, and ``ID[7:4]`` reads 3. The RTL, bench, model and
layout scripts of the earlier releases stay as they are. The change is a third set of
patches, applied after those of releases 1.3 and 1.4 to a copy, and the layout change
is a functional ECO on the routed release 1.4 database.

What changes at the ports
-------------------------

.. list-table::
   :header-rows: 1

   * - item
     - revision 2
     - revision 3
   * - ``det_ready`` from an idle input
     - 1 for eight cycles from the second cycle after each cycle with ``det_valid`` 1,
       so a beat 0 offered for one cycle in every 10 or more cycles is never taken
     - 1 from the second cycle after ``det_valid`` is first 1 until a beat is taken,
       while beat 0 is allowed
   * - ``ID``
     - 0x7D4A0124 (``[7:4]`` = 2)
     - 0x7D4A0134 (``[7:4]`` = 3), with ``TONE_LANES`` = 4

A detector that holds ``det_valid`` at 1 until a transfer sees the same ``det_ready`` as
before, so the throughput is unchanged. Inside a symbol ``det_ready`` was already
decided on transfers. No port, clock, memory, mode or timing constraint changes. The
rules are given in "Interface" (Pins) and in the specification ("Input, selection and
weighting", "Clock gating").

Registers and cells
-------------------

No register is added. These registers get new input logic:

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - new input
   * - ``u_input.det_valid_seen``
     - ``clk_core``
     - held at 1 from ``det_valid`` until a taken beat is clocked into the input
       region (``port_valid`` with ``input_on``)
   * - ``u_regs.cfg_rdata[4]``
     - ``cfg_clk``
     - the new constant of ``ID``

``det_valid_seen`` feeds only the input region's clock enable, so the input gate now
stays open from the first offer until a beat is taken while beat 0 is allowed. An offer
that the detector withdraws for good keeps the input region clocked until ENABLE is
cleared or a beat is taken. The synthesized cones of the two registers are copied as 41
gates, placed in free sites beside their loads, and no standing cell moves. The clock
tree and the scan chains are unchanged, since there is no new register.

Checks
------

The bench patch (``eco/rev3/bench.patch``) adds to the protocol run a detector that
offers beat 0 for one cycle in every ``P`` cycles after the symbol before, in 68 trials
(the specification's test plan gives them), and the new ``ID``. The model gives the new
``ID``. Sign-off runs the release 1.5 configuration
(``signoff/tdmap_rev3.toml``) on the ECO's database, with a frozen table that starts at
the routed release 1.4 database.
