Revision 2: detector handshake and STATUS.IDLE
==============================================

Release 1.4 is revision 2 of the block. ``det_ready`` is decided on transfers at the
detector port, ``STATUS.IDLE`` counts a symbol in the input region as a symbol in the
block, and ``ID[7:4]`` reads 2. Release 1.3's RTL, bench, model and layout scripts
stay as they are. The change is a second set of patches, applied after release 1.3's
to a copy, and the layout change is a functional ECO on the routed release 1.3
database.

What changes at the ports
-------------------------

.. list-table::
   :header-rows: 1

   * - item
     - revision 1
     - revision 2
   * - ``det_ready`` with ``TONE_LANES`` 2 or 3
     - 0 in every cycle after one with ``det_ready`` 1, whether a beat was taken or not
     - 0 only in the cycle after a beat is taken
   * - ``det_ready`` at beat 1023 when the next beat 0 is held
     - 0 after every cycle with ``det_ready`` 1, so beat 1023 can starve
     - 1 while every lane has room, until beat 1023 is taken, then 0 until beat 0 is
       allowed
   * - ``STATUS.IDLE``
     - no symbol counted in the block
     - no symbol counted in the block and ``STATUS.INPUT_IDLE`` 1
   * - ``ID``
     - 0x7D4A0114 (``[7:4]`` = 1)
     - 0x7D4A0124 (``[7:4]`` = 2), with ``TONE_LANES`` = 4

A detector that holds ``det_valid`` at 1 sees the same ``det_ready`` as before, so the
throughput is unchanged. No port, clock, memory, mode or timing constraint changes.
The rules are given in the specification ("Input, selection and weighting", "Sequencer").

Registers and cells
-------------------

No register is added. These registers get new input logic:

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - new input
   * - ``u_input.ready_q``
     - ``clk_core``
     - a 2:1 selection by the transfer (``det_valid`` and ``det_ready``) between the
       value after a beat is taken and the value without one
   * - ``u_input.paced``
     - ``clk_core``
     - set by the transfer in place of ``ready_q``
   * - ``u_seq.reg_rdata[0]``
     - ``clk_core``
     - ``STATUS.IDLE`` ANDed with the inverse of ``in_busy``
   * - ``u_regs.cfg_rdata[4]``, ``u_regs.cfg_rdata[5]``
     - ``cfg_clk``
     - the new constant of ``ID``

``det_valid`` reaches ``ready_q`` and ``paced`` through the AND that already forms the
transfer for ``port_valid`` and one more gate, because both inputs of the selection
come from registers. The change needs a few gates for each of these registers. They are
placed in free sites beside their loads, and no standing cell moves. The clock tree and
the scan chains are unchanged, since there is no new register.

Checks
------

The bench patch adds a detector that raises ``det_valid`` in alternate cycles against
``det_ready`` at the last beats of a symbol (ENABLE cleared, ``RU_CFG`` changed, a mask
write waiting) and with ``TONE_LANES`` = 2, a ``STATUS`` read between the last decoder
beat and beat 1023, and the new ``ID``. The model gives the new ``ID`` and ``STATUS``.
Sign-off runs the release 1.4 configuration (``signoff/tdmap_rev2.toml``) on the ECO's
database, with a frozen table that starts at the routed release 1.3 database.
