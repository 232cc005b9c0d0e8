Interface
=========

The tone demapper ``tdmap`` has four ports: the detector port on the west edge, the
decoder port on the east edge, the register port on the south edge, and the clock,
reset and scan pins, also on the south edge. Everything that a testbench needs to
verify the block from its pins is given here.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 12 56

   * - pin
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - datapath clock, 1.44 GHz (694 ps)
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 200 MHz, asynchronous to ``core_clk``
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - ``core_clk`` domain reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - ``cfg_clk`` domain reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift: ``scan_clk`` drives both clock trees; both reset pins
       are held high
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 1 in scan shift, forces every clock gate on
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - chain outputs, 0 in functional mode
   * - ``det_valid``
     - in
     - 1
     - ``core_clk``
     - detector beat valid
   * - ``det_ready``
     - out
     - 1
     - ``core_clk``
     - block takes the beat
   * - ``det_first``
     - in
     - 1
     - ``core_clk``
     - the beat is bin 0 of a symbol
   * - ``det_data``
     - in
     - 528
     - ``core_clk``
     - eight tones, see `Detector beat`_
   * - ``dec_valid``
     - out
     - 1
     - ``core_clk``
     - decoder beat valid
   * - ``dec_ready``
     - in
     - 1
     - ``core_clk``
     - decoder takes the beat
   * - ``dec_data``
     - out
     - 480
     - ``core_clk``
     - 96 LLRs in codeword order, see `Decoder beat`_
   * - ``dec_first``
     - out
     - 1
     - ``core_clk``
     - first beat of a symbol
   * - ``dec_last``
     - out
     - 1
     - ``core_clk``
     - last beat of a symbol
   * - ``dec_half``
     - out
     - 1
     - ``core_clk``
     - with ``dec_last``: only LLRs 0 to 47 are valid, LLRs 48 to 95 are 0
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - register access request
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - 1 write, 0 read
   * - ``cfg_addr``
     - in
     - 10
     - ``cfg_clk``
     - word address, see `Registers`_
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - access done
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid while ``cfg_ack`` is 1 after a read
   * - ``cfg_irq``
     - out
     - 1
     - ``cfg_clk``
     - level interrupt, ``ERROR`` and ``IRQ_ENABLE`` not zero

Both handshake ports transfer a beat on every rising ``core_clk`` edge at which valid
and ready are both 1. ``det_valid`` may fall without a transfer. While ``det_valid`` is
1 without a transfer, ``det_first`` and ``det_data`` may change, and the block takes
their values at the transfer edge.

``det_ready`` depends only on transfers and on the state of the block, never on its
own value in the cycle before. With ``TONE_LANES`` = 4 it stays 1 while the block can
take a beat. With 2 or 3 tone lanes a beat takes two cycles, so ``det_ready`` is 0 in
the cycle after each transfer and 1 again in the next cycle when the block can take a
beat.

An offer is remembered until a beat is taken. From an idle input (no symbol in the
input region), ``det_ready`` is 1 from the second cycle after ``det_valid`` is first 1
until a beat is taken, in every cycle in which the block can take the beat, whether
``det_valid`` is still 1 or not. A beat that the detector offers for one cycle in every
``P`` cycles, for any ``P`` of 2 or more and in any phase, is therefore taken at its
first or second offer whenever the block can take it, and one offered in alternate
cycles is taken the same way inside a symbol.

Once ``dec_valid`` is 1 it stays 1, with data unchanged, until the beat is taken. The
block drives ``dec_data`` and the three sideband bits only while ``dec_valid`` is 1.
They are 0 otherwise, except at the start of a core reset. There ``dec_valid`` falls
with ``core_rst_n``, while ``dec_first``, ``dec_last`` and ``dec_half`` fall at the
second rising ``core_clk`` edge of the reset. ``dec_data`` clears at the third, or by
the fourth when the block starts from an unknown state (power-up, after scan shift).

Detector beat
-------------

A symbol is 1,024 beats, beat ``k`` (0 to 1023) carrying bin ``k`` of each of the four
80 MHz segments of both streams. Beat 0 comes with ``det_first`` = 1.

.. list-table::
   :header-rows: 1

   * - field
     - bits of ``det_data``
   * - tone ``i`` = 4 x stream + segment (0 to 7)
     - ``[66*i +: 66]``
   * - LLR ``j`` of a tone (0 to 11), signed 5 bit
     - ``[5*j +: 5]`` of the tone
   * - weight of a tone, unsigned 6 bit
     - ``[60 +: 6]`` of the tone

Bin ``k`` of a segment is its subcarrier ``k - 512``. Bin ``k`` of segment ``g`` is
mask bin ``1024*g + k``.

Tone selection and weighting
----------------------------

The mask holds a 2-bit code for every bin of every segment.

.. list-table::
   :header-rows: 1

   * - code
     - meaning
     - action
   * - 0
     - unused
     - dropped
   * - 1
     - data
     - kept
   * - 2
     - pilot
     - dropped
   * - 3
     - reserved
     - dropped, ``ERROR.MASK_CODE`` set only in segments named in ``SEG_MASK``, zero
       beats after an early ``det_first`` included

Only segments named in ``RU_CFG.SEG_MASK`` are kept. The data tones of segment ``g``
are numbered ``t`` = 0, 1, 2, ... in rising bin order. A segment keeps at most N_SD
data tones. If the mask gives fewer, the block appends zero tones (every LLR 0) after
beat 1023 until the segment holds N_SD, and sets ``ERROR.TONE_COUNT``; it also sets
it when the mask gives more, and drops the extra ones.

Each LLR ``x`` of a kept tone with weight ``w`` becomes

    ``y = sat15( floor( (x * w + 16) / 32 ) )``

where ``sat15`` limits to the range -15 to +15. A weight of 32 is unity.

Saturation (revision 1 and later)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From revision 1 (``ID[7:4]`` = 1) on, ``ERROR.SATURATION`` (bit 6) is set when ``sat15``
clips an LLR of a kept data tone, that is, when ``floor((x * w + 16) / 32)`` lies
outside -15 to +15. A result of exactly -15 or +15 does not set it. Note that with
``w`` of 31 or less no LLR clips, while ``x`` = -16 clips from ``w`` = 32 (unity) on and
``x`` = +15 from ``w`` = 34 on. Only tones that the selector keeps count. Fill tones
(every LLR 0) never set the bit, nor do dropped tones (mask codes 0, 2 and 3,
segments outside ``SEG_MASK``, tones beyond N_SD), beats dropped with FIRST_LATE, or
``det_data`` in a cycle without a transfer. A beat held after an early ``det_first``
counts once it is taken as beat 0 of its symbol. The bit tells software that the
detector's scaling or the weights drive the LLRs into the limit. The LLRs themselves
are limited as in revision 0.

The clip is an error event like the others, and reaches ``ERROR`` through the event
channel of the register bridge (``cfg_clk`` side), so every rule for ``ERROR`` bits
holds for it:

- Clips that come faster than the channel carries them merge: the event is held
  pending and sets the bit once. The bit does not count clips.
- Latency. With room in every lane, the channel's request for a clip rises within 8
  ``core_clk`` cycles of the ``core_clk`` edge that takes the beat. The bit is set at
  the fourth rising ``cfg_clk`` edge at which the request is 1, or the fifth when a
  synchronizer resolves late, and ``cfg_irq`` follows one ``cfg_clk`` cycle later.
  While the channel carries an earlier event, the request waits for the end of that
  transfer, at most 8 ``cfg_clk`` and 8 ``core_clk`` cycles. The worst case from the
  beat to the bit is therefore 16 ``core_clk`` plus 13 ``cfg_clk`` cycles, and stalls
  of the selector for lack of room add to it.
- A write of 1 clears the bit. A clip in a beat taken after the write's ``cfg_ack``
  rises sets it again, and one in a beat taken more than the worst case above before
  the write's ``cfg_req`` rises is cleared by the write. For a clip in between, the
  order is free. A write of 1 in the ``cfg_clk`` cycle in which the event sets the
  bit leaves it 1 ("Requests on one resource", ``ERROR`` rows). A write of 0 leaves
  it as it is.
- A read of ``ERROR`` does not clear it; a read and the event in one cycle are in
  free order.
- ``cfg_rst_n`` clears it and ``IRQ_ENABLE[6]``; ``core_rst_n`` does not clear it.
  Clips pending or in flight at either reset follow the ``ERROR`` rows of "Requests
  on one resource". An access in the first cycle after either reset ends reads and
  writes the bit as at any other time.
- ``cfg_irq`` is 1 while any bit of ``ERROR & IRQ_ENABLE`` is 1, bit 6 included.

A revision 0 part (up to release 1.2) lacks bit 6 of ``ERROR`` and ``IRQ_ENABLE``:
it reads 0, a write to it has no effect, and no clip raises ``cfg_irq``. In every
revision, register bits that the table does not list read 0 and ignore writes.

RU sizes
--------

.. list-table::
   :header-rows: 1

   * - ``RU_SIZE``
     - RU
     - N_SD
     - D
     - M = N_SD / D
     - words W = D x ceil(M/2)
     - beats per symbol and segment
   * - 0
     - 26
     - 24
     - 1
     - 24
     - 12
     - 6
   * - 1
     - 52
     - 48
     - 3
     - 16
     - 24
     - 12
   * - 2
     - 106
     - 102
     - 6
     - 17
     - 54
     - 25.5
   * - 3
     - 242
     - 234
     - 9
     - 26
     - 117
     - 58.5
   * - 4
     - 484
     - 468
     - 12
     - 39
     - 240
     - 117
   * - 5
     - 996
     - 980
     - 20
     - 49
     - 500
     - 245

A symbol gives ``N_seg x N_SD / 4`` decoder beats, ``N_seg`` being the number of
active segments: 6, 12, 26 (last one half), 59 (last one half), 117 or 245 beats in
one segment, 490 beats for 2x996 and 980 for 4x996.

Supported ``SEG_MASK`` values are one segment (``0001``, ``0010``, ``0100``,
``1000``) with any RU size, and ``0011``, ``1100`` and ``1111`` with RU 996.

Decoder beat
------------

The tone mapper of the transmitter put codeword tone ``k = a*M + b`` (row ``a`` < D,
column ``b`` < M) on data tone ``t = D*b + a``. The block undoes this per stream and
segment, giving each the tone sequence ``T[s][g][k]``, ``k`` = 0 to N_SD - 1, and
then undoes the segment and stream parsers, both of which work in blocks of six LLRs
(four-bit pairs of 4096-QAM, one encoder, equal segments):

* the block sequence of segment ``g`` of stream ``s`` is LLRs 0 to 5 of
  ``T[s][g][0]``, LLRs 6 to 11 of ``T[s][g][0]``, LLRs 0 to 5 of ``T[s][g][1]``,
  and so on;
* block ``m`` of stream ``s`` is block ``floor(m / N_seg)`` of the
  ``(m mod N_seg)``-th active segment, counting active segments from segment 0
  upwards;
* block ``n`` of the output is block ``floor(n / 2)`` of stream ``n mod 2``.

A decoder beat is 16 consecutive blocks, LLR ``i`` (0 to 95) at ``dec_data[5*i +: 5]``,
the first in codeword order at bit 0. The last beat of a symbol is half full when
``N_seg x N_SD`` is not a multiple of 4, and then has ``dec_half`` = 1.

A symbol's decoder beats can start before its last detector beat, once each active
segment holds N_SD tones.

Registers
---------

Accesses are four-phase. The master raises ``cfg_req`` with ``cfg_we``, ``cfg_addr``
and ``cfg_wdata`` and holds them until ``cfg_ack`` rises, then lowers ``cfg_req``; the
block lowers ``cfg_ack`` in a later cycle, and a new request may start once
``cfg_ack`` is 0. A read of an address not listed returns 0, and a write to it is
dropped; both are acknowledged.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - with 4 tone lanes, revision 0: 0x7D4A0104, revision 1: 0x7D4A0114, revision 2:
       0x7D4A0124, revision 3: 0x7D4A0134
     - ``[31:8]`` 0x7D4A01, ``[7:4]`` revision (0 up to release 1.2, 1 in release 1.3,
       2 in release 1.4, 3 from release 1.5), ``[3:0]`` tone lanes
   * - 0x001
     - ``CTRL``
     - RW
     - 0
     - ``[0]`` ENABLE: symbols are accepted
   * - 0x002
     - ``RU_CFG``
     - RW
     - 0x000000F5
     - ``[2:0]`` RU_SIZE, ``[7:4]`` SEG_MASK
   * - 0x003
     - ``STATUS``
     - RO
     - 0x00000003
     - ``[0]`` IDLE: no symbol in the block, the input region included, so IDLE is 0
       while INPUT_IDLE is 0; ``[1]`` INPUT_IDLE: no symbol in the input region, 0
       from the start of a symbol (the second rising ``core_clk`` edge after its beat
       0 is taken, or later after an early ``det_first``) until its last tone, fill
       tones included, has been selected and weighted; ``[31:16]`` symbols sent to the
       decoder, wrapping. Beats held after an early ``det_first`` are no symbol for
       IDLE and INPUT_IDLE until their symbol starts.
   * - 0x004
     - ``ERROR``
     - RW1C
     - 0
     - ``[0]`` FIRST_EARLY, ``[1]`` FIRST_LATE, ``[2]`` TONE_COUNT, ``[3]``
       MASK_CODE, ``[4]`` CFG_INVALID, ``[5]`` CORE_RESET: the core domain left reset;
       from revision 1: ``[6]`` SATURATION, an LLR was clipped (see "Saturation").
       In revision 0, bit 6 reads 0 and ignores writes.
   * - 0x005
     - ``IRQ_ENABLE``
     - RW
     - 0
     - revision 0: ``[5:0]``, from revision 1: ``[6:0]``, one enable per ``ERROR`` bit.
       In revision 0, bit 6 reads 0 and ignores writes.
   * - 0x100 to 0x1FF
     - ``MASK[w]``
     - RW
     - not reset
     - word ``w`` of the mask, see below

``ID``, ``ERROR`` and ``IRQ_ENABLE`` live in the ``cfg_clk`` domain. ``CTRL``,
``RU_CFG``, ``STATUS`` and the mask live in the ``core_clk`` domain and are reached
through the register bridge, so their accesses take longer. ``cfg_ack`` rises at the
rising ``cfg_clk`` edge given below, counting only edges at which ``cfg_req`` is 1.
The counts hold also for a request that follows the previous access as early as the
four phases allow.

.. list-table::
   :header-rows: 1

   * - address
     - ``cfg_ack`` rises at edge
   * - ``ID``, ``ERROR``, ``IRQ_ENABLE``
     - 1
   * - ``CTRL``, ``RU_CFG``, ``STATUS``, addresses not listed
     - 6, or 7 when a synchronizer resolves late
   * - ``MASK[w]``
     - 7, or 8 when a synchronizer resolves late, plus the time that the access waits
       for a symbol in the input region
       (`Requests on one resource`_)

A core reset delays an access to the ``core_clk`` domain by at most the time from its
assertion until the domain runs again, at the third rising ``core_clk`` edge after
release.

Mask word ``w`` holds bins ``4w`` to ``4w+3`` of all four segments: the code of bin
``k`` of segment ``g`` is at bits ``[2*(4*g + k - 4*w) +: 2]``.

A write of ``RU_CFG`` with an unsupported combination is dropped and sets
``ERROR.CFG_INVALID``. CFG_INVALID reaches ``ERROR`` through the event channel, with
the latency given in "Saturation", and can be set after the write's ``cfg_ack``.

Configuration and symbol boundaries
-----------------------------------

The block takes ``RU_CFG`` when it accepts beat 0 of a symbol, and that symbol keeps
these settings until its last decoder beat, whatever is written later. When
``SEG_MASK`` or ``RU_SIZE`` differs from the previous symbol's, ``det_ready`` stays 0
at beat 0 until the previous symbol has left the decoder port.

Clearing ``CTRL.ENABLE`` lets the symbol in progress finish and holds ``det_ready`` at
0 before the next beat 0. A mask access waits until no symbol is in the input region;
an access that is waiting holds off the next beat 0 until it is done. To change the
RU, software clears ENABLE, waits for ``STATUS.INPUT_IDLE``, writes the mask and
``RU_CFG``, and sets ENABLE again. Mask writes with ENABLE set are allowed, but a
symbol can then start between two of them. `Requests on one resource`_ gives the
outcome where a register access meets a symbol.

In each of these cases ``det_ready`` stays 1 for beat 1023 while every lane has room,
until the beat is taken, and is 0 from the next cycle until beat 0 is allowed.

Framing
-------

.. list-table::
   :header-rows: 1

   * - case
     - action
   * - beat 0 expected, ``det_first`` = 0
     - beat taken and dropped, ``ERROR.FIRST_LATE`` set. The pace at which dropped
       beats are taken is free.
   * - beat ``k`` > 0 expected, ``det_first`` = 1
     - the beat is taken at once as beat 0 of the next symbol, ``ERROR.FIRST_EARLY``
       set. ``det_ready`` is then 0 while the block fills beats ``k`` to 1023 with zero
       LLRs, and stays 0 until the new symbol starts under the rules for any beat 0
       (`Configuration and symbol boundaries`_). With ``TONE_LANES`` = 4 the beat after
       the early one can also be taken before ``det_ready`` falls.

Resets
------

Each reset acts at the pins at once: ``det_ready`` and ``dec_valid`` fall with
``core_rst_n``, and ``cfg_ack`` and ``cfg_irq`` with ``cfg_rst_n``, whatever the clocks
do. Inside, each reset passes a two-stage synchronizer of its own clock, for assertion
as for release, so the control registers are cleared from the third rising edge of the
reset and run again from the third rising edge after release.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - seen by the other domain
   * - ``core_rst_n``
     - 8 rising edges of ``core_clk`` and 3 rising edges of ``cfg_clk``
     - every core-domain control register, ``CTRL`` and ``RU_CFG`` to reset values,
       symbols in flight are lost; ``det_ready`` and ``dec_valid`` are 0 from
       assertion
     - a register access to a core register waits and completes after release;
       ``ERROR.CORE_RESET`` is set after release
   * - ``cfg_rst_n``
     - 8 rising edges of ``cfg_clk``, with ``core_clk`` running
     - ``ERROR``, ``IRQ_ENABLE``, the register port; ``cfg_ack`` is 0 from assertion;
       a mask or register access waiting in the core domain is cancelled
     - nothing else: symbols keep flowing with the core registers unchanged

During either reset the port of that domain takes no transfer. The mask contents
survive both resets. The ``cfg_clk`` edges of ``core_rst_n`` let the register port's
side of an error event in flight see the core side withdraw it, so that no stale
acknowledge ends the next event. The first access after a reset may come in the first
cycle after release.

``ERROR.CORE_RESET`` is an error event that the core domain raises when it runs again
after ``core_rst_n``. It can be lost only when ``cfg_rst_n`` falls while the event is
in flight, that is less than 2 ``cfg_clk`` and 2 ``core_clk`` edges before
``core_rst_n`` is released, or while the event crosses after release. In every other
overlap of the two resets it reads 1. Software clears ``ERROR`` after a reset.

Requests on one resource
------------------------

Where two requests meet on one register, memory or port, the outcome is as below. The
clocks are asynchronous, so a case given as "order is free" can end either way, and
a testbench must accept both. A register access has taken effect in the block by the
time its ``cfg_ack`` rises, except for the CFG_INVALID event of an ``RU_CFG`` write
(`Registers`_).

.. list-table::
   :header-rows: 1
   :widths: 14 32 54

   * - resource
     - requests
     - outcome
   * - ``ERROR``
     - write of 1 to a bit and an event that sets it, in one ``cfg_clk`` cycle
     - the bit stays 1. An event that the core raised shortly before the write can
       also set the bit after the write's ``cfg_ack``.
   * - ``ERROR``
     - read and an event
     - order is free: the read data may or may not show the event, and the bit is set
       after the read in either case
   * - ``cfg_irq``
     - write of ``ERROR`` or ``IRQ_ENABLE``
     - ``cfg_irq`` follows the new values one ``cfg_clk`` cycle after ``cfg_ack`` rises
   * - ``CTRL.ENABLE``
     - write and beat 0 of a new symbol
     - order is free until the write's ``cfg_ack`` rises. After it, no beat 0 is taken
       while ENABLE is 0, except after an early ``det_first`` (next row). The symbol in
       progress always finishes.
   * - ``CTRL.ENABLE``
     - write of 0 and a ``det_first`` that comes early ("Framing")
     - the early beat and the beat after it can still be taken. They wait inside the
       block, with ``det_ready`` 0, until ENABLE is 1 again, and their symbol then gets
       the ``RU_CFG`` and mask in force at that time.
   * - ``RU_CFG``
     - write and beat 0 in the same cycle
     - order is free: the symbol gets either the old or the new value, never a mix
   * - ``RU_CFG``
     - write during a symbol
     - taken by the next symbol. A read returns the new value at once.
   * - ``STATUS``
     - read and a symbol that starts, ends or leaves the decoder port
     - order is free: the read returns the value of one ``core_clk`` cycle between the
       request and ``cfg_ack``
   * - mask
     - access and beat 0 of a symbol
     - the access reaches the core domain at the third rising ``core_clk`` edge after
       the second rising ``cfg_clk`` edge at which ``cfg_req`` is 1, or at the fourth
       when a synchronizer resolves late. It comes later when the bridge is still
       closing the previous access. A beat 0 transferred at the next edge or the
       one after it goes first, and the access then waits for its symbol (next row).
       From the edge after those two, ``det_ready`` stays 0 at beat 0 until the access
       is done in the core domain, up to 5 ``cfg_clk`` cycles before its ``cfg_ack``
       rises. A beat 0 that waits inside the block after an early ``det_first``
       ("Framing") goes first only if its symbol starts at the next edge.
   * - mask
     - access and a symbol in the input region
     - the access waits until the symbol's last tone, fill tones included, has been
       selected and weighted, so fill tones after beat 1023 delay its ``cfg_ack``
   * - bank
     - bank read and bank write of one word
     - the block orders them; not visible at the pins
   * - bank
     - read and write of one bank macro in one cycle
     - the read goes first and the write waits in the lane's write queue; not visible
       at the pins
   * - detector port
     - ``core_rst_n`` and ``det_valid``
     - no beat is taken while ``core_rst_n`` is 0, and symbols already taken are
       lost. After release ``det_ready`` stays 0 at least until ``CTRL.ENABLE`` is
       written 1.
   * - decoder port
     - ``core_rst_n`` and a beat on the port
     - the beat is withdrawn without a transfer, whatever ``dec_ready`` is, so a symbol
       cut short never shows ``dec_last``. The next beat after release is the first
       beat of a new symbol, with ``dec_first`` 1.
   * - register bridge
     - ``core_rst_n`` and an access to ``CTRL``, ``RU_CFG``, ``STATUS`` or the mask
     - order is free for an access in flight: its ``cfg_ack`` rises either during the
       reset, and a ``CTRL`` or ``RU_CFG`` write is then replaced by the reset value, or
       after release, once the access has been carried out again. The mask keeps every
       write.
   * - register bridge
     - ``cfg_rst_n`` and an access to ``CTRL``, ``RU_CFG``, ``STATUS`` or the mask
     - no ``cfg_ack``, and order is free: the access is either carried out or
       dropped
   * - ``ERROR``
     - ``cfg_rst_n`` and error events
     - an event raised before the core domain has seen the reset (2 rising edges of
       ``cfg_clk``, then 2 of ``core_clk``) may be lost. A later event, raised while
       ``cfg_rst_n`` is still 0, is set in ``ERROR`` after release.
   * - ``ERROR``
     - ``core_rst_n`` and an event in flight
     - order is free: the event is set or lost. ``CORE_RESET`` is set after release.
