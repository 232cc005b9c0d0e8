Revision 1: saturation event and revision field
===============================================

This is the plan of the first functional change after release 1.2: what the block
does differently, how the event reaches the register file, which registers are new,
and where their cells go in the routed release 1.2 layout. The specification's text
of the change stands in doc/spec.rst ("Errors", "Register bridge") and
doc/interface.rst ("Registers", "Requests on one resource"). Release 1.2's RTL, bench,
model and layout scripts are not edited: the change is a set of patches in eco/ that
make applies to a copy, and the layout change is an ECO on the routed, recovered
release 1.2 database.

What changes at the ports
-------------------------

- ``ERROR[6]`` SATURATION, RW1C. Set when ``sat15`` clips an LLR of a kept data tone:
  the LLR ``x`` with weight ``w`` gives ``floor((x * w + 16) / 32)`` outside -15 to
  +15. A result of exactly -15 or +15 does not set it. Fill tones (every LLR 0) and
  dropped tones never set it.
- ``IRQ_ENABLE[6]``: its enable. ``cfg_irq`` is 1 while ``ERROR & IRQ_ENABLE`` is not
  zero, as for the other bits.
- ``ID[7:4]`` is the revision: 0 up to release 1.2, 1 from release 1.3. ``ID`` reads
  0x7D4A0114 with ``TONE_LANES`` = 4; ``ID[31:8]`` stays 0x7D4A01 and ``ID[3:0]`` the
  number of tone lanes.
- A revision 0 part lacks bit 6 of both registers: it reads 0 and ignores writes.
  Software tells the parts apart by ``ID[7:4]``.
- No port, clock, memory, mode or timing constraint changes.

Event path
----------

The saturation event takes the existing event channel, as one more error event, so
that ``ERROR[6]`` follows every rule that ``ERROR[5:0]`` follow (merge, resets, write
of 1 meeting an event, read meeting an event).

1. Weighting, first stage: each of the eight units holds ``scaled[j]`` =
   ``floor(x * w / 16)`` for its twelve LLRs (7 bits, signed). The rounded result is
   ``floor((scaled + 1) / 2)``, so an LLR clips exactly when ``scaled`` >= 31 or
   ``scaled`` <= -32. Each unit gains an output ``clip``, the OR of this test over its
   twelve LLRs, from its first-stage registers.
2. Selector, second stage (``clk_input``): ``sat_stage2[i]`` <= ``valid_stage1[slot]
   & clip[i]``, one register per unit, reset by the core reset. ``valid_stage1`` is the
   tag of a selected tone in that slot beside the first stage, so dropped tones do not
   count; fill and tail tones are cleared to 0 in the first stage and cannot clip.
   The selector's new output ``err_saturation`` = ``|sat_stage2 & input_on``, qualified
   by ``input_on`` like every other output of the input region, so that a flag held
   while the input clock is stopped is seen once.
3. Sequencer (``clk_core``): ``events[6]`` <= ``err_saturation``, a one-cycle pulse
   for each cycle that has at least one clipped LLR, beside the six existing events.
4. Bridge: ``event_pending``, ``event_hold`` and ``cfg_events`` grow from 6 to 7 bits.
   Events that come faster than the four-phase handshake merge by OR in
   ``event_pending``; one transfer then sets the bit once, however many LLRs clipped.
5. Register file (``cfg_clk``): ``error[6]`` and ``irq_enable[6]``, with the same
   write, clear and reset rules as bits 0 to 5; ``cfg_irq`` and the read data take
   bit 6; ``ID`` reads the revision.

Latency, the write of 1 and the resets are given in "Saturation" of the interface
notes. With room in every lane, the request rises within 8 ``core_clk`` cycles of the
edge that takes the beat, and the bit is set at the fourth or fifth ``cfg_clk`` edge
of the request.

``sat_stage2`` loads on every edge of ``clk_input``, directly below ``u_cg_input``;
it has no enable, so synthesis infers no gate for it, and ``valid_stage1`` is 0 in
every cycle without a newly selected tone. The input region's tail cycles therefore
clear it before the gate stops, and ``input_on`` hides it while the clock is stopped.

Registers and cells
-------------------

New registers (names as in the synthesized netlist):

.. list-table::
   :header-rows: 1

   * - register
     - clock, region
     - function
   * - ``u_select.sat_stage2[0..7]``
     - ``clk_input``, input region
     - unit ``i`` clipped a selected tone's LLR in the cycle before
   * - ``u_seq.events[6]``
     - ``clk_core``, ungated
     - the saturation pulse into the event channel
   * - ``u_bridge.event_pending[6]``, ``u_bridge.event_hold[6]``
     - ``clk_core``, ungated
     - pending and held copies of the event
   * - ``u_bridge.cfg_events[6]``, ``u_regs.error[6]``, ``u_regs.irq_enable[6]``
     - ``cfg_clk``
     - the event on the register side, ``ERROR[6]``, ``IRQ_ENABLE[6]``

Registers whose input logic changes: the bridge's event request, pending and held
registers (the launch condition now reads bit 6), ``u_regs.irq_q``, and the read data
register ``cfg_rdata`` in bits 4 (revision) and 6. The clip tests read only the first
stage's registers, so the multipliers are untouched.

Layout:

- The change is made on the routed release 1.2 database, which holds no spare cells,
  so new cells go into free sites (filler sites) of the base layers. No standing cell
  moves; cells whose output no longer drives a load after the change stay where they
  are and are listed in the run record.
- Each unit's clip test and ``sat_stage2`` register stand beside that unit's
  first-stage registers, in the input region; their clocks join a leaf net of the
  input region's tree, and the registers join the input region's scan chain beside a
  neighbour.
- ``u_seq.events[6]`` and the bridge's core-side registers stand beside their
  neighbours of the same names, on an ungated ``clk_core`` leaf net; the register side
  beside ``u_regs``, on a ``cfg_clk`` leaf net. Each joins the scan chain of its
  neighbour.
- Every new register is a scan flop, as in the rest of the layout.

Which part could have been made in metal alone: none with this layout, since it has no
spare cells. With spare gates, the revision field needs one OR in the read data of bit
4, which a spare gate could give; the saturation event needs new registers and, in the
layout as built, new gates, so it needs base layers in any case.

Checks
------

- Bench (a patch of the released bench): a symbol with one clipped LLR sets the bit,
  one whose largest result is exactly +15 or -15 does not; ``cfg_irq`` with the enable
  set and cleared; a write of 1 clearing the bit while clips keep coming; each reset
  alone in the middle of an event and an access in the first cycle after it; ``ID``.
  The workload still measures 1,100 cycles a symbol or fewer.
- Model: the reference model gains the flag and the field.
- Sign-off: signoff/tdmap_rev1.toml on the ECO's database, with a frozen table that
  starts at the routed release 1.2 database.
