Specification
=============

``tdmap`` takes the equalized tones of both spatial streams of a 320 MHz link from the
MIMO detector, keeps the user's data tones, weights and saturates their LLRs, undoes the
LDPC tone mapping of each 80 MHz segment in sixteen single-port banks, and gives the LDPC
decoder 96 LLRs a cycle in codeword order. It runs on ``core_clk`` with a gated trunk of
four regions and is one flat level.

Pins, registers, beat formats, RU sizes, framing and the reset behaviour at the pins are
given in "Interface", and unit boundaries with the signals between units in
"Microarchitecture". A reference such as ("Interface", RU sizes) names a section of
another document. Figures marked *estimate* rest on the abstract or typical-only SRAM
models.

Data flow
---------

A symbol enters as 1,024 detector beats ("Interface", Detector beat). The input stage
captures each beat, the selector drops every bin that is not a data tone of an active
segment, and the weighting units scale the kept tones. Each of the eight lanes (stream
and segment) then writes its tones, two to a word, into its own pair of banks in data
tone order, and reads them back in codeword order. The deparser gathers the words of the
active lanes and packs decoder beats ("Interface", Decoder beat), and the output stage
drives the decoder port. A symbol is written while the previous one is being read, in
the same words.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - job
   * - input
     - handshake registers for ``det_valid``, ``det_first`` and ``det_ready`` on the
       ungated branch, port registers that capture ``det_data`` every cycle without an
       enable, the beat counter and the framing check ("Interface", Framing)
   * - selector
     - reads mask word ``k/4`` in the cycle of beat ``k`` when ``k`` is a multiple of 4
       and holds it for four beats, keeps the code 1 tones of active segments, counts
       tones per segment, appends fill tones or drops extra ones ("Interface", Tone
       selection and weighting), and flags code 3
   * - weighting
     - 2 x ``TONE_LANES`` units, each multiplying 12 LLRs by the weight, adding 16,
       shifting right by 5 and saturating, in two register stages
   * - address generator
     - one per lane, giving the write and read word addresses of the stride scheme with
       one modular addition a cycle
   * - bank controller
     - one per lane, with the pairing buffer, write queue, read and write arbitration,
       two bank wrappers, read register and hazard assertion
   * - deparser
     - read schedule of the active lanes, realignment after padding words, crossbar to
       96-LLR beats, reservation of output space, latency assertion
   * - output
     - seven beat slots (the port register and a six-entry queue) that drive ``dec_*``
       from registers, and the registered ``out_empty``
   * - sequencer
     - symbol tracking, symbol start, per-symbol configuration, stride update, read start,
       regional clock enables, error events
   * - register port and bridge
     - ``cfg_clk`` register file, handshake bridge to ``core_clk``, event channel
   * - clocks and resets
     - clock muxes, four regional gates and their enable registers, two reset
       synchronizers

Input, selection and weighting
------------------------------

With ``TONE_LANES`` = L each stream has L weighting units, and a beat is taken over
ceil(4 / L) cycles, segment ``g`` of a beat going to unit ``g mod L`` in cycle
``floor(g / L)``. The selector runs at the same pace, and the banks see at most one
tone a cycle per lane at every L.

``det_ready`` is decided on transfers. With two cycles a beat it is 0 in the cycle
after each beat is taken and rises in the next one when the input can take a beat.
While no beat is taken it stays 1, also after ``det_valid`` falls, so neither the
phase nor the interval at which the detector raises ``det_valid`` matters. Beat 1023 is treated like any beat of the run.
``det_ready`` stays 1 for it while every lane has room, and is 0 in the cycle after it
is taken if the next beat 0 is not allowed (ENABLE 0, a changed RU_CFG that waits for
the drain, or a mask access waiting). It then stays 0 until beat 0 is allowed
("Symbols and configuration").

.. list-table::
   :header-rows: 1

   * - ``TONE_LANES``
     - cycles per beat
     - input cycles per symbol
     - cycles per 4x996 symbol, back to back
   * - 4
     - 1
     - 1,024
     - 1,024 (the output takes 1,000)
   * - 3
     - 2
     - 2,048
     - 2,048
   * - 2
     - 2
     - 2,048
     - 2,048

Three lanes therefore give the throughput of two. Feeding the lanes continuously across
beat boundaries would need a tone buffer ahead of the weighting, and is not done. Only 4
lanes meet the throughput requirement. The other values exist for the sizing rule in
"Floorplan".

The input stage holds each beat in its port registers for one cycle. The selector,
the two weighting stages and the pairing logic follow, so a tone reaches its bank
controller 5 cycles after its beat is taken.

Bank layout
-----------

Each lane writes a symbol of N_SD tones ("Interface", RU sizes) into a bank pair of 512
words (two ``fakeram_256x128`` macros, 120 of 128 bits used). Tone ``(a, b)`` is row
``a`` < D and column ``b`` < M of the tone mapper ("Interface", Decoder beat), and it
arrives as data tone ``t = D*b + a``.

Pairing
  A word holds tones ``(a, 2c)`` in bits ``[59:0]`` and ``(a, 2c+1)`` in ``[119:60]``,
  for ``c`` < H = ceil(M/2). Even-column tones wait in a pairing buffer of D tones
  (slot ``a``) until the odd-column tone of the same row arrives, D tones later. When
  M is odd, column ``M-1`` has no partner. Its word is written with the tone alone and
  the upper half zero, and ``rd_single`` marks it when read (a padding word). A symbol
  takes W = D*H words.

Write order
  Words complete in the order ``q = c*D + a``, which is the write position of word
  ``(a, c)``.

Read order
  Codeword order is ``j = a*H + c``, the logical word number of word ``(a, c)``.

The layout is one permutation of words per symbol, described by a step. Symbol ``n``
has a write step ``w`` and a read step ``r = w*D mod (W-1)``:

* write position ``q`` < W-1 goes to physical word ``q*w mod (W-1)``;
* logical word ``j`` < W-1 is read from physical word ``j*r mod (W-1)``;
* word W-1 is written and read at physical word W-1 (``q = j = W-1`` is word
  ``(D-1, H-1)``, last in both orders);
* the write step of symbol ``n+1`` is the read step of symbol ``n``, and ``w = 1`` for
  the first symbol after the layout restarts (reset, or a symbol started after a
  configuration drain, see "Symbols and configuration").

The sequencer multiplies once a symbol to get the next step. The address generators
add the step modulo W-1 once per access.

Consistency
  For word ``(a, c)``, ``j*D = a*H*D + c*D = a*W + c*D``, and ``W = 1 (mod W-1)``,
  so ``j*D = a + c*D = q (mod W-1)``. Then ``j*r = j*w*D = q*w (mod W-1)``, so the
  read of logical word ``j`` finds the word that write position ``q`` stored, for every
  word but the last, which is fixed in both maps.

  Note that the identity is ``q = j*D``, not ``q*D = j``. For the 996-tone RU, word
  ``(0, 1)`` has ``j`` = 1 and ``q`` = 20: ``j*D`` = 20 = ``q``, while ``q*D`` = 400.

Permutation
  A multiplication by ``s`` is a permutation of the residues modulo W-1 when
  gcd(s, W-1) = 1. Any common divisor of D and W-1 = D*H - 1 divides D*H - (D*H - 1) = 1,
  so gcd(D, W-1) = 1 for every size. Every step is a power of D modulo W-1 and is
  coprime to W-1 as well.

In place
  Write ``q`` of symbol ``n+1`` goes to ``q*r_n``, the physical word of read ``q`` of
  symbol ``n``. Symbol ``n+1`` therefore fills the words in exactly the order in which
  symbol ``n`` frees them.

.. list-table::
   :header-rows: 1

   * - RU
     - W-1
     - steps in the cycle (order of D modulo W-1)
   * - 26
     - 11
     - 1 (D = 1, the layout never changes)
   * - 52
     - 23
     - 11
   * - 106
     - 53
     - 26
   * - 242
     - 116
     - 14
   * - 484
     - 239
     - 119
   * - 996
     - 499
     - 249

The step register is 9 bits wide.

Bank and row
  Physical word ``p`` is in bank ``parity(p)`` (the exclusive-or of its nine bits), at
  row ``p >> 1``. Since ``parity(p) = p[0] xor parity(p >> 1)``, the row gives
  ``p >> 1`` and the bank then gives ``p[0]``, so the pair (bank, row) is unique for
  every ``p``. The largest row is 249. Words ``2i`` and ``2i+1`` share a row in
  different banks. With the bank taken from ``p[0]`` alone, the model's worst write
  queue in 4-segment mode with the standard mask grows from 11 to 17 words.

Hazard rule
-----------

A bank controller keeps four rules:

1. write ``q`` of symbol ``n+1`` is issued only when the read count of symbol ``n``
   (words whose last read is done) is greater than ``q``, or symbol ``n`` has been read;
2. the first read of a symbol is issued only after its last write (``wr_done`` of every
   active lane, then ``rd_sym_start``);
3. a bank pair holds at most two symbols, one being read and one being written;
4. beat 0 of symbol ``n+1`` is taken only after symbol ``n-1`` has been read
   (``rd_done`` of every active lane).

Proof
  By "In place", the word that write ``q`` of symbol ``n+1`` overwrites is the one
  that read ``q`` of symbol ``n`` frees, and rule 1 orders the two. By rule 4 no word
  of symbol ``n-1`` is unread when symbol ``n+1`` starts, so rule 3 follows, and only
  symbol ``n`` can hold the word. By rule 2 every read of symbol ``n+1`` finds its own
  data. The argument uses only gcd(D, W-1) = 1 and the step update, so it holds for every
  RU size, for 2x996 and 4x996 (each lane keeps it alone), and under any stall of
  either port.

Progress
  Writes wait only for reads of the previous symbol. Those depend only on their own
  symbol's writes, which are complete before they start, and on the decoder. No wait
  is circular, so the banks cannot deadlock. A stalled decoder stops reads, and the
  write queue then fills and ``det_ready`` falls.

Write queue
  Each controller has an in-order write queue of 20 words. A word enters it when its
  second tone (or its padding tone) arrives and leaves when rule 1 and the bank allow;
  a read has the bank first. The address generator steps when a write issues, so
  entries hold data only. ``bank_room[l]`` is 1 while at most 10 words are queued, and
  the other 10 entries take the eight tones that can follow a falling ``bank_room``,
  the tone at the port and the one in the input register.

``model/hazard_proof.py`` checks, for every RU size and every step of its cycle, that
both maps are permutations, that write and read of each word meet, and that (bank, row)
is unique. It then runs a bank pair through the whole step cycle with both ports never
stalling, 4 lanes, the issue rules above and the read schedule of "Read schedule", and
checks that no write lands on an unread word, that every symbol leaves in codeword
order, and rules 2 to 4. Masks tried are the standard 996-tone positions (data tones
at subcarriers -500 to -3 and 3 to 500 less the 16 pilots at ±24, ±92, ±158, ±226,
±266, ±334, ±400 and ±468, bin ``k`` being subcarrier ``k - 512``), dense at the
start or the end of the bins, spread, random, and a late mask followed by an early one.
The script exits with status 1 on any failure. It fails, as it must, on a wrong D
(``--distance 996=10``), on a step never updated (``--fault keep``) and on a read step
not multiplied by D (``--fault read``).

.. list-table:: Worst case over every step and mask, 4 lanes, no port stall
   :header-rows: 1

   * - RU
     - active segments
     - write queue, words
     - with the standard 996 mask
     - cycles from a read to the write of its word, fewest
   * - 26
     - 1
     - 2
     -
     - 1
   * - 52
     - 1
     - 2
     -
     - 1
   * - 106
     - 1
     - 5
     -
     - 1
   * - 242
     - 1
     - 5
     -
     - 1
   * - 484
     - 1
     - 17
     -
     - 1
   * - 996
     - 1
     - 19
     - 18
     - 1
   * - 996
     - 2
     - 15
     - 11
     - 1
   * - 996
     - 4
     - 15
     - 11
     - 1

Rule 1 holds a write back only for the 26-tone RU with a late mask followed by an
early one. Beat 0 never waits for rule 4 at back-to-back rate. ``bank_room`` falls once
more than 10 words are queued, so it can fall for the 484-tone RU and for the 996-tone
RU in one, two and four segments, in the 2- and 4-segment modes with the standard mask
as well (11 words). ``det_ready`` is then held low for some cycles and the symbol takes
longer at the input. The testbench's workload run (4x996 symbols back to back, each
segment with 980 data tones and 16 pilots at random bins, the mask ``ALL_996`` of
``model/gen_cases.py``) measures the throughput with this loss included and gave 1,038 cycles a symbol in
sign-off run so2, within the required 1,100.

Read schedule
-------------

The deparser reads each active lane in codeword order, all active lanes in step, one
word per lane and cycle at most. A read request (``rd_req``) is answered two cycles later
by the read register (``rd_valid``). Every word is read once. A beat is *open* once some
of its tones have been read and more are needed. Per lane a beat takes 1 tone in
4-segment mode, 2 in 2-segment mode and 4 in 1-segment mode. One rule serves every mode:

* while no beat is open, a word is read every other cycle;
* an open beat is completed by reads on the following cycles, the last of them at most
  two cycles after the read that opened it;
* tones of a word beyond the beat it completes are held for the next beat (at most three
  per lane).

In 4-segment mode no beat stays open, so a word is read every other cycle and serves
two beats; a padding word serves one, and the next beat cycle is empty (``dec_valid``
0). In 2-segment mode a word fills a beat until a padding word leaves the lane one tone
behind; each beat then takes the held tone and the first tone of the next word, until
the next padding word realigns the lane. In 1-segment mode a beat needs two words, or
three when it starts or ends inside a word or holds a padding word.

A 4x996 symbol and a 2x996 symbol each take 999 read cycles (980 and 490 beats), and a
996-tone symbol in one segment about 740. A bank pair thus sees at most one read every
other cycle in 2- and 4-segment modes, and runs of consecutive reads only while a
1-segment beat is open. Reading a word every cycle in 1-segment mode would leave each
write only the other bank for the whole read, and the model's worst queue then reaches
81 words (``--dense-one-segment``).

Crossbar
--------

Stage 1 takes the read registers of the active lanes and forms each lane's tones for
the beat from word halves and held tones. Stage 2 places them by the
mode's fixed pattern. Block ``n`` (LLRs ``6n`` to ``6n+5``) of a beat comes from stream
``n mod 2``, and with ``m = floor(n / 2)`` its source is:

.. list-table::
   :header-rows: 1

   * - segments
     - lane (active segment number)
     - tone of the lane in this beat
     - LLRs of the tone
   * - 4
     - ``m mod 4``
     - 0
     - 0 to 5 if ``m`` < 4, else 6 to 11
   * - 2
     - ``m mod 2``
     - ``floor(m / 4)``
     - 0 to 5 if ``floor(m / 2)`` is even, else 6 to 11
   * - 1
     - the one active segment
     - ``floor(m / 2)``
     - 0 to 5 if ``m`` is even, else 6 to 11

This is the parser rule of "Interface", Decoder beat, for one beat. The last beat of a
106- or 242-tone symbol in one segment holds 2 tones per stream. Blocks 0 to 7 are
filled, LLRs 48 to 95 are 0, and ``dec_last`` and ``dec_half`` are 1.

Read-to-port latency
  The latency is counted from the clock edge at which the SRAM takes the read address
  (the edge that ends the ``rd_req`` cycle) to the first cycle in which the tone is on
  ``dec_data`` with ``dec_valid`` 1. The read register, stage 1, stage 2 and the port
  register take 4 cycles. A tone can also wait for the rest of its beat, at most two
  cycles, because an open beat is completed within two cycles of its first read. The
  bound is therefore 6 cycles in every mode while ``dec_ready`` is 1, and
  ``tdmap_deparse`` asserts it on every tone (at most 5 cycles counted from
  ``rd_valid``).

Back-pressure
  The output stage has seven beat slots: the port register and a six-entry queue. The
  deparser counts the beats it has booked and the decoder has not taken, and grants a
  read only when the beats that it opens still fit in seven. A fall of ``dec_ready`` in
  any cycle of the schedule therefore never finds a beat with nowhere to go, and no
  stall has to reach a bank within a cycle. ``dec_ready`` drives only the output
  stage's read side. Whether seven slots keep the 4-segment rate is measured by the
  workload run.

Symbols and configuration
-------------------------

``sym_cfg_t`` holds SEG_MASK, RU_SIZE and a step: the write step in ``wr_cfg`` and the
read step in ``rd_cfg``. The sequencer builds it for the next symbol and every unit
takes it with beat 0 ("Interface", Configuration and symbol boundaries). The read step,
found by a shift-and-add multiplication modulo W-1 while the symbol is written, is also
the next symbol's write step. It travels with the symbol. The bank controllers keep a
copy for the write symbol and one for the read symbol, and the deparser takes the read
copy with ``rd_sym_start``. A symbol is read with the settings it was written with.

Beat 0 is taken (``start_allow``) when all of these hold:

* ``CTRL.ENABLE`` is 1;
* no mask access is waiting or in progress;
* the input gate has been open for a cycle;
* symbol ``n-1`` has been read from the banks (rule 4);
* ``bank_room`` of every active lane;
* if SEG_MASK or RU_SIZE differ from the previous symbol's, the previous symbol has
  left the decoder port.

Drain on a configuration change
  The deparser and the output stage hold one packing pattern at a time. With 1111
  followed by 0011 (RU 996) back to back, the new symbol's reads would start while the
  last beats of the previous one are still in the crossbar stages, and those beats
  would leave packed for two segments. Every change of RU_SIZE or SEG_MASK therefore
  holds beat 0 until the previous symbol has left the decoder port. Every bank pair is
  then empty, and the new symbol restarts the layout with ``w = 1``, which a change of
  W needs anyway. Symbols with an unchanged configuration keep the step sequence. A
  lane that sat out the previous symbol holds nothing unread by rule 4, so any step
  suits it.

Update sequence
  Mask and RU changes follow the sequence in "Interface", Configuration and symbol
  boundaries. Clearing ENABLE holds the next beat 0. ``STATUS.INPUT_IDLE`` is the
  inverse of the sequencer's ``in_busy`` (see "Sequencer"), so it reads 1 once the
  last tone of the symbol, fill tones included, has left the weighting stages. A mask
  access waits until ``in_busy`` is 0 and the selector is idle. RU_CFG is one register
  written whole, so a symbol never sees half of a change. Mask writes with ENABLE set
  reach a symbol that starts between two of them, which the software sequence avoids.

Sequencer
---------

``tdmap_seq`` has no state register. It follows each symbol with flags that are set and
cleared by pulses from the other units, and with three counters. Every one of them is 0
after reset.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - register
     - set (counters: up)
     - cleared (counters: down)
     - meaning
   * - ``in_busy``
     - the cycle after ``sym_start``
     - the cycle after ``sym_in_done``
     - symbol in the input stage, selector or weighting
   * - ``wr_busy``
     - ``sym_start``, which loads ``wr_cfg`` from ``next_cfg``
     - ``wr_complete``: ``wr_done`` seen from every lane that ``wr_cfg`` names in both
       streams, and ``mul_busy`` 0
     - symbol being written
   * - ``mul_busy``
     - ``sym_start``
     - ten cycles later, when ``chain_stride`` is loaded
     - step multiplication
   * - ``rd_pending``
     - ``wr_complete``, which loads ``rd_pending_cfg`` with ``chain_stride`` as its step
     - ``rd_go``
     - written symbol waiting to be read
   * - ``rd_busy``
     - ``rd_go``: ``rd_pending`` 1, ``rd_busy`` 0, and ``bank0_on``, ``bank1_on`` and
       ``output_on`` 1
     - ``rd_complete``: ``rd_done`` seen from every lane that ``rd_cfg`` names
     - symbol being read
   * - ``mask_pending``
     - register access in the mask window
     - ``mask_done``, or ``reg_cancel`` before ``mask_req`` is raised
     - mask access waiting or in progress
   * - ``mask_req``
     - ``mask_issue``, see the input side below
     - ``mask_done``
     - mask access presented to the selector
   * - ``sym_count``
     - ``sym_start``
     - ``out_sym_done``
     - symbols in the block. ``STATUS.IDLE`` is 1 while it is 0 and ``in_busy`` is 0,
       because the count falls with the last decoder beat, which can come before the
       input region has taken beat 1023
   * - ``out_count``
     - ``rd_go``
     - ``out_sym_done``
     - symbols read and not yet through the decoder port
   * - ``sent_count``
     - ``out_sym_done``
     -
     - ``STATUS[31:16]``

``wr_sym_start`` and ``rd_sym_start`` are ``sym_start`` and ``rd_go`` one cycle later.
Because ``start_allow`` needs ``wr_busy`` and ``rd_pending`` at 0, the banks hold at most
one symbol being written and one being read.

On the input side the sequencer flags combine with the framing registers of
``tdmap_input`` (``run``, set by beat 0 and cleared when beat 1023 is taken, and the
beat index) into the phases below. ``det_ready`` is registered. The terms in its
column are those of the cycle before, in the phase that the transfer of that cycle
leads to, so a beat 1023 that is offered and not taken keeps the terms of the run
phase.

.. list-table::
   :header-rows: 1
   :widths: 12 22 20 46

   * - phase
     - signals
     - ``det_ready``
     - leaves
   * - closed
     - ``input_en_next`` 0
     - 0
     - when ``input_busy`` rises on ``det_valid_seen`` while ``start_allow`` is 1, or on
       ``mask_pending``
   * - mask access
     - ``mask_pending`` 1, ``in_busy`` 0
     - 0
     - on ``mask_done``. ``mask_req`` is raised once ``sel_idle`` and ``input_on`` are 1,
       ``sym_start`` and ``reg_cancel`` are 0, and ``start_allow`` has been 0 for four
       cycles (``allow_quiet``).
   * - beat 0
     - ``start_allow`` 1, ``run`` 0
     - ``start_allow``, ``select_free`` and no ``mask_req``
     - to run when beat 0 is taken. It reaches the selector with ``sym_start``. A beat
       with ``det_first`` 0 is dropped with FIRST_LATE, and the phase stays. Without
       ``det_valid_seen`` the gate closes as given in "Clocks".
   * - run
     - ``run`` 1, ``in_busy`` 1
     - ``room`` (``bank_room`` of every lane)
     - to drain when beat 1023 is taken, or to fill with FIRST_EARLY when ``det_first``
       is 1 at beat ``k`` > 0
   * - fill
     - beat 0 of the next symbol held in the input queue
     - 0
     - to drain once bins ``k`` to 1023 are given to the selector as zero beats
       (``beat_zero``). The held beat starts its symbol at the next ``start_allow``,
       and the run phase goes on from beat 1.
   * - drain
     - ``in_busy`` 1, ``run`` 0
     - 0
     - when ``sym_in_done`` clears ``in_busy``, after the selector's fill tones

Errors are events and never stop the flow of symbols:

.. list-table::
   :header-rows: 1

   * - case
     - action
   * - ``det_first`` early, late
     - as in "Interface", Framing, with FIRST_EARLY or FIRST_LATE
   * - ``det_first`` twice (beat 0, then again at beat 1)
     - the second is early, so beat 0 is completed with fill beats and the beat then
       starts the next symbol, with FIRST_EARLY
   * - fewer or more data tones than N_SD
     - fill or drop per segment ("Interface", Tone selection and weighting), with
       TONE_COUNT once per symbol
   * - mask code 3
     - tone dropped, with MASK_CODE
   * - RU_CFG write outside "Interface", RU sizes
     - write dropped in the core with CFG_INVALID, and the symbol keeps the old value
   * - an LLR of a kept data tone clipped by ``sat15`` (revision 1 only)
     - the LLR is limited as before, with SATURATION ("Interface", Saturation). Each
       weighting unit ORs the clip test of its twelve first-stage results
       (``scaled`` >= 31 or <= -32). On every edge of ``clk_input``, directly below
       ``u_cg_input`` with no enable of its own, the selector loads ``sat_stage2`` with
       that test ANDed with the slot's tone tag ``valid_stage1``, which is 0 in every
       cycle without a newly selected tone. It ORs the eight units, qualified by
       ``input_on``, and the sequencer sends the result as event bit 6. The input
       region's tail cycles clear ``sat_stage2`` before its gate stops.

The events leave as one-cycle pulses and reach ``ERROR`` through the event channel of
the bridge.

Clocks
------

``core_clk`` enters at the centre of the south edge. ``u_mux_core`` at the pin selects
``scan_clk`` when ``test_mode`` is 1. A BUFx24 root beside the mux drives one trunk line
for each region and one for the ungated branch, each with a BUFx16f repeater, on M6
and M7 at double width and spacing. The lines of ``bank1`` and ``output`` end at their
own taps, at most 130 um of line from the root (``bank1`` at about (156, 63) um,
``output`` at about (204, 92) um); those of ``bank0``, ``input`` and the ungated branch
end at the trunk end in the channel between the SRAM rows, about 100 um north of the
pin, where most of the bank logic lies. Each regional gate (ICGx5) stands at the end
of its line; the enable registers stay on the ungated branch. A tap at ``bank0``'s own
centre stands among the north SRAM columns and made its tree later, and taps farther
than 130 um put the gate outside its window (``runs/trunk-taps.rst``).
``u_mux_cfg`` does the same for ``cfg_clk`` beside the register port.

.. list-table::
   :header-rows: 1

   * - gate
     - region
     - enable register set
     - cleared
   * - ``u_cg_input``
     - input registers, selector, mask macro, weighting
     - ``input_busy``: ``det_valid_seen`` with ``start_allow``, ``sym_start``,
       ``in_busy``, ``mask_pending``, or ``sel_idle`` 0
     - 7 cycles after ``input_busy`` falls (``input_tail``)
   * - ``u_cg_bank0``, ``u_cg_bank1``
     - stream 0 or 1 bank controllers and banks
     - ``bank_busy``: ``sym_start``, ``wr_busy``, ``rd_pending`` or ``rd_busy``
     - 4 cycles after ``bank_busy`` falls (``bank_tail``)
   * - ``u_cg_output``
     - deparser, output buffer
     - ``output_busy``: ``rd_pending``, ``rd_busy``, ``out_count`` above 0, or
       ``out_empty`` 0
     - 4 cycles after ``output_busy`` falls (``output_tail``)

Enables
  Each enable register drives its gate directly, with no logic between, because the
  gate sees the clock about 250 ps before the leaves. The sequencer computes each
  enable one cycle ahead. The register is set at edge ``e``, the gate's latch passes
  it in the low phase after ``e``, and the region's first edge is ``e+1``. The
  sequencer sets it at the latest one cycle before the region needs that edge.

Open and close
  ``det_ready`` is 1 only in a cycle whose input enable was 1 in the cycle before, so
  the edge that takes a beat always clocks the input region. ``det_valid`` is seen by
  the ungated ``det_valid_seen`` register, which is set by ``det_valid`` and held until
  a beat has been taken and has reached the input region's clock. From an idle input, ``det_ready`` is therefore 1 from the second
  cycle after ``det_valid`` is first 1 and stays 1 until a beat is taken while beat 0
  is allowed, however long ``det_valid`` stays 1.
  If ``det_valid`` rises in the cycle in which the input gate closes, the next cycle
  reopens the gate and the beat waits with ``det_ready`` 0. An offer that is never
  taken keeps the input gate open while beat 0 is allowed.
  The output gate closes only after the registered ``out_empty`` has been 1, so
  ``dec_valid`` is 0 when it stops. A mask access opens the input gate like a symbol.
  The input gate also stays open until ``sel_idle`` is 1, because the selector primes
  its mask word on the gated clock after reset and after every mask access.

Test
  The gates' test enable is ``scan_en``. In mode ``shift`` every gate is open and both
  trees run from ``scan_clk``. The enable registers reset to 1.

Resets
------

Each reset pin is sampled by a two-stage synchronizer of its own clock, which asserts
and releases the domain's reset two edges after the pin. No ASAP7 scan flop has an
asynchronous clear, so control registers take the synchronizer output as a synchronous
reset, and a clear on the synchronizer itself would carry the raw pin into every control
register. Datapath registers, the banks and the mask are not reset. ``det_ready`` and
``dec_valid`` are ANDed with the core reset pin and its synchronizer output, and
``cfg_ack`` and ``cfg_irq`` with the cfg ones, so each is 0 from the assertion of its
domain's reset. In scan shift the synchronizers run on ``scan_clk`` like the other
registers, and the tester holds both pins high.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - this domain
     - other domain
   * - ``core_rst_n``
     - symbols lost, sequencer flags and counters to 0, ``CTRL`` and ``RU_CFG`` to
       reset, layout restarts with ``w = 1``, gate enables to 1 and back to 0 once idle
       after release
     - a request waiting in the bridge is taken after release, and an access in flight
       whose acknowledge was lost is carried out again (every core access can be
       repeated). CORE_RESET is sent once after release.
   * - ``cfg_rst_n``
     - ``ERROR``, ``IRQ_ENABLE``, request and acknowledge registers, ``cfg_irq`` 0
     - the core side sees the request fall, cancels an access that has not started,
       finishes one that has (at most 3 cycles) and drops its acknowledge. Symbols
       keep flowing.
   * - both
     - each as above
     - nothing crosses until both are released

Minimum lengths, in rising edges of the domain's clock while the pin is low:

.. list-table::
   :header-rows: 1

   * - step
     - ``core_rst_n``
     - ``cfg_rst_n``
   * - assertion too close to an edge to be taken by it
     - 1
     - 1
   * - two-stage synchronizer asserts the domain's reset
     - 2
     - 2
   * - ungated control registers and gate enable registers take reset
     - 1
     - 1
   * - gate latch passes the enable, gated control registers clear at the first gated
       edge
     - 1
     -
   * - request low reaches the core (2 synchronizer edges and 1 register edge,
       2.1 ns), core cancels and drops its acknowledge (3 more edges, 2.1 ns)
     -
     - 1
   * - acknowledge low through the ``cfg_clk`` synchronizer
     -
     - 2
   * - needed
     - 5
     - 7
   * - stated ("Interface", Resets)
     - 8
     - 8

The ``cfg_rst_n`` cancel round trip needs ``core_clk`` running. It must end before the
register port leaves reset, or the first request after release could see the
acknowledge of a cancelled one. After release the synchronizer adds two edges, and an
access may start in the next cycle.

Register bridge
---------------

``tdmap_regs`` handles ``ID``, ``ERROR`` and ``IRQ_ENABLE`` in ``cfg_clk`` and hands
every other address to ``tdmap_cfg_bridge``.

Access channel
  The ``cfg_clk`` side raises a request level with address, write flag and write data
  already held in registers, and holds them until it sees the acknowledge. The core
  side synchronizes the request with two flops, carries out the access (mask accesses
  through the sequencer and selector), holds the read data in a register and then
  raises the acknowledge. The ``cfg_clk`` side synchronizes it, raises ``cfg_ack`` with
  the read data, lowers the request, and the core lowers the acknowledge once it sees
  the request low. A new request starts only after the acknowledge is seen low. Data
  crosses only while its request or acknowledge is stable, so it needs no synchronizer.

Event channel
  The core ORs error events (six in revision 0, seven with SATURATION in revision 1)
  into a pending register. When no transfer is in progress
  it copies them into a held register and raises a request. The ``cfg_clk`` side ORs
  them into ``ERROR`` and acknowledges, and the four phases end as above. Events raised
  meanwhile wait in the pending register, so none is lost outside a reset. When the
  core side sees ``cfg_rst_n`` (two ``cfg_clk`` edges, then two ``core_clk`` edges),
  it withdraws the request in flight and drops the pending events, because the reset
  clears ``ERROR`` anyway. Events raised from that cycle until release wait in the
  pending register and are set in ``ERROR`` after release. A ``core_rst_n`` clears the
  pending events, and an event in flight then reaches ``ERROR`` or is lost.

Floorplan
---------

The core is a rectangle 1.4 times as wide as tall. Data flows from west to east. The
stream 0 banks form the north row and the stream 1 banks the south row, each row holding
segments 0 and 1 west of the spine and 2 and 3 east of it.

Outline
  The outline was fixed at RTL freeze from the netlist of that time, whose standard
  cells took 22,244 um2 with every flop counted as its scan twin, beside 22,823 um2 of
  macros. At 63% utilization the core needs (22,244 + 22,823) / 0.63 = 71,535 um2,
  which at 1.4:1 is 226.04 um tall. Rounded up to 838 rows of 0.27 um, the core is
  226.26 um tall and 226.26 x 1.4 = 316.764 um (5,866 sites) wide. A margin of 1.08 um
  on every side gives a die of 318.924 x 228.42 um (72,848 um2, aspect 1.396). The
  current netlist fills the core to 61.6%, with 21,319 um2 of cells.

The figures below come from synthesis of the RTL at commit fdcd32e, with clock gates
inferred for enables of 32 registers or more. A logic cell is counted with the unit
whose registers it feeds, and split equally where it feeds several. Areas count every
flop as its scan twin. The cells include 1,281 clock gates, the four regional ones and
1,277 inferred.

.. list-table::
   :header-rows: 1
   :widths: 16 36 10 10 12 16

   * - area
     - contents
     - cells
     - flops
     - cell area, um2
     - size, um
   * - west column
     - ``det_`` port registers, handshake, selector, weighting, mask macro
       (8.36 x 42.0)
     - 14,114
     - 2,896
     - 2,281
     - 30 x 226.26
   * - pair channel (8)
     - write queue (20 x 130 bits), read register, address generator, controller
     - 6,331 each
     - 2,954 each
     - 1,501 each
     - 27.25 x 84
   * - bank pair (8)
     - two ``fakeram_256x128`` (16.72 x 84.0), MY west of the channel and R0 east of it
     -
     -
     -
     - 61.69 x 84 with the channel
   * - centre band
     - pairing buffers (8 x 20 x 60) beside their pairs' channels, crossbar, read and
       write buses
     - 18,629
     - 11,633
     - 5,115
     - 246.76 x 58.26, split by the spine
   * - spine
     - trunk lines, the trunk end with three gates and the enable registers, sequencer, bridge, register
       port, ``cfg_`` and scan pins at its south end
     - 1,752
     - 519
     - 295
     - 20 x 226.26
   * - east column
     - output stage (7 x 483), ``dec_`` pins
     - 6,985
     - 3,399
     - 1,618
     - 20 x 226.26
   * - core
     - 17 macros of 22,823 um2
     - 92,130
     - 42,079
     - 21,319
     - 316.764 x 226.26

The rows are 84 + 84 um tall, which leaves 58.26 um for the centre band. Across, the
west column, the spine and the east column take 30, 20 and 20 um, as in the first
placement, and the four pair slots share the remaining 246.76 um at 61.69 um each. The
banks stand 0.5 um inside their slot, so the channel between them is 27.25 um wide. A
controller fills its channel to 66%, or to 77% of the rows left between the banks' 2 um
keep-outs, which makes the channels the densest areas. The west column is 36% full
beside the mask macro's keep-out, the centre band 36%, the east column 36% and the spine
7%. The pairing buffers (1,200 flops and 453 um2 a lane) would take a channel to 85%, so
they sit in the centre band, and the write bus from each buffer to its pair is 120 bits.

The netlist has 92,130 cells against the planned size of about 80,000. That is within
what one sign-off level holds on this machine (about 110,000 cells), so ``TONE_LANES``
stays at 4, the only value that meets the throughput ("Input, selection and
weighting"). The lane count would go below 4 only for a netlist larger than one level.

Macros are never rotated by 90 degrees, because their M4 pins would leave the preferred
direction. Banks use R0 (pins west) and MY (pins east) only, and the mask macro is MY
with its pins facing the selector. Macros block M1 to M4, so buses cross them on M5 to
M7 and are repeated in the channels and the centre band.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layers
   * - ``det_*``
     - west
     - M4, M6
   * - ``dec_*``
     - east
     - M4, M6
   * - ``core_clk`` (centre), ``cfg_*``, ``scan_*``, ``test_mode``, clocks and resets
     - south
     - M5, M7

Power grid
  The grid has rails on M1 and M2, straps on M5, M6 and M7, macro grids on M5 over the
  banks, and the chip grid on M8 and M9 in the block's database. The static drop limit
  of 3% per rail is shared as 1% for M9 and M8 from the bumps, 1% for M7 to M5 and 1%
  for the vias and rails down to the cells. Sign-off feeds each rail at the chip's bump
  sites on M9, taken as a 50 um pitch for each supply. Each bump footprint is given as
  the M9 strap points under it, not as a feed at every strap. The analysis carries each
  bank at about 5.7 mW (Liberty's clock energy plus the specification's 1.8 mW) and the
  mask at the Liberty figure plus 0.5 mW. The strap pitch is set from the first drop map
  of the first full sign-off run.

Timing budgets
--------------

At the slow corner, with 5% derates on cells and nets:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 694
   * - setup uncertainty
     - 20
   * - skew, worst pair of registers
     - 60
   * - derate on the unshared clock paths (2 x 5% of about 250 ps)
     - 25
   * - scan flop clock to output, derated
     - 100
   * - setup, derated
     - 25
   * - left for register-to-register logic and wire, derated
     - 464, about 440 before derate

Every unit is pipelined to that figure. Bank arbitration and the address step decide
in one cycle from registered requests. Gate enables come straight from their registers.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - path
     - outside
     - inside
   * - ``det_*`` inputs
     - 280 ps
     - input buffer and wire to the port register beside the west edge, in 414 ps less
       uncertainty, skew to the detector's port registers and setup
   * - ``det_ready``
     - 280 ps
     - registered, output buffer only
   * - ``dec_*`` outputs
     - 310 ps
     - clock to output and output buffer in 384 ps less uncertainty and skew
   * - ``dec_ready``
     - 310 ps
     - only the output buffer's read side
   * - ``cfg_*``
     - 2.0 ns of 5.0 ns
     - 3.0 ns, both directions
   * - scan ports
     - 20% of the ``scan_clk`` period
     - the rest
   * - bank read
     - 218 ps clock to output, typical view only, plus 10% (240 ps) and the 5% derate
     - read register beside its bank, about 250 ps of 694 ps used (*estimate*)
   * - bank inputs
     - 50 ps setup plus 10%
     - arbitration and address step from registered requests in the rest

The port paths are register to register across the boundary because the detector's
and decoder's port registers have the same insertion delay as this block's.

Clock trunk targets, judged at the slow corner and reported at every corner:

.. list-table::
   :header-rows: 1

   * - item
     - target
     - plan
   * - gate outputs from the pin
     - 100 to 150 ps
     - about 130 to 145 ps (mux and root 72 ps, lines of 77 to 130 um at 39 ps per
       100 um with their repeater, gate 30 ps)
   * - insertion, every leaf
     - at most 380 ps
     - regional trees below the gates; early trees padded at their roots to the
       latest leaf, and the padding trimmed on the routed wires (``trim`` stage)
   * - skew
     - at most 60 ps
     - every ``core_clk`` flop and SRAM clock pin, ungated ones included
   * - idle power
     - at most 15% of full load
     - all four gates closed between symbols; only the ungated branch toggles

Verification
------------

``tdmap_bank`` asserts rule 1 on every write, and ``tdmap_deparse`` asserts the
read-to-port bound on every tone while ``dec_ready`` is 1. "Design review" lists the
testbench and flow runs that cover each reviewed case.

The testbench ``tdmap_tb`` checks every decoder beat against the reference model and
the pin rules of "Interface" in every cycle. Each run is selected by ``+test=NAME``, and
the symbols of each run come from the model, one case file a run. The RTL assertions
are held off until the first core reset has reached the control registers, because
until then their disable input is the unknown synchronizer output.

.. list-table:: Test plan
   :header-rows: 1
   :widths: 14 58 28

   * - run
     - covers
     - rule
   * - workload
     - six 4x996 symbols back to back with both ports at full rate, cycles per symbol,
       and an idle window for the power figures
     - ("Interface", Decoder beat), throughput
   * - stalls, seed 1 and 2
     - random stalls on both ports, a 200-cycle decoder stall at beat 0 while the next
       symbol is written, a 100-cycle detector gap at beat 951, ``det_valid`` rising 0
       to 11 (seed 1) or 12 to 23 (seed 2) cycles after the last beat of a symbol, and
       stall runs of up to 40 cycles in every segment mode
     - ("Interface", Pins), "Hazard rule"
   * - rusizes
     - every RU size, segment and mask group, back to back
     - ("Interface", RU sizes and Decoder beat)
   * - cfgchange
     - ``RU_CFG`` changes at symbol boundaries, a mask rewrite during a symbol, and
       ENABLE cleared while a symbol is on offer
     - ("Interface", Configuration and symbol boundaries)
   * - framing
     - late and early ``det_first``, too few, too many and reserved mask codes,
       unsupported ``RU_CFG`` values, ``cfg_irq``
     - ("Interface", Framing, Tone selection and weighting)
   * - resets
     - both resets and each alone, in traffic and while idle, and a reset in each cycle
       of a register transfer (see below)
     - ("Interface", Resets and Requests on one resource)
   * - decstall
     - ``dec_ready`` falling at every phase of the read schedule
     - "Read schedule"
   * - regs
     - reset values, read and write of every register, ``ERROR`` cleared one bit at a
       time, unlisted addresses, the whole mask, ``STATUS`` through a symbol
     - ("Interface", Registers)
   * - protocol
     - the counterexamples of "Protocol models", and the reset cases below
     - ("Interface", Requests on one resource)
   * - poweron, seed 1 and 2
     - each reset alone at its minimum length from the start state, while the other
       domain has not been reset yet (see below)
     - ("Interface", Resets)
   * - regs, resets and framing of the revision 1 bench (``eco/bench.patch``)
     - ``ID`` 0x7D4A0114; SATURATION from one clip of each sign, from each of the 96
       lane and LLR positions alone, never from exactly +15 or -15 or from dropped or
       fill tones; ``cfg_irq`` with its enable; a write of 1 while clips keep coming and
       in the cycle after ``cfg_irq`` rises; each reset alone in the middle of clips with
       an access in the first cycle after it. regs times every single clip from the
       ``core_clk`` edge that takes its beat to the rise of ``cfg_irq``, in ``cfg_clk``
       edges at phases spread over a ``cfg_clk`` period, against the latency bound, and
       sends a clean symbol through the input gate after a mask write with the bit held.
       resets raises a read of ``STATUS`` in each ``cfg_clk`` cycle of a cfg reset that
       follows an invalid ``RU_CFG`` write, and expects ``ERROR`` 0 after release.
     - ("Interface", Saturation, Resets)
   * - cfgchange, protocol and regs of the revision 2 bench (``eco/rev2/bench.patch``)
     - a detector that raises ``det_valid`` once in 2 or once in 4 cycles, against
       ``det_ready`` at the last beats of a symbol (ENABLE cleared, ``RU_CFG`` changed, a
       mask write waiting) and with the input open; ``STATUS`` read between the last
       decoder beat and beat 1023; ``ID`` 0x7D4A0124
     - ("Interface", Pins, Configuration and symbol boundaries)
   * - protocol of the revision 3 bench (``eco/rev3/bench.patch``)
     - beat 0 offered for one cycle in every ``P`` cycles, for each ``P`` from 2 to 32
       at two phases and for 37, 48, 64, 200 (twice) and 250, first offered 1 to about
       1,100 cycles after the last beat before. A first offer 24 or more cycles after
       that beat meets an idle input and must be taken by its second offer. After an
       earlier one ``det_ready`` must rise by 24 cycles after the last beat, and once 1
       it must not fall before the beat is taken. ``ID`` 0x7D4A0134
     - ("Interface", Pins)

The reset cases are covered by these runs and tasks of the testbench:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - run and task
   * - each reset alone in traffic
     - resets, ``test_resets``: a core reset at beat 300 of a symbol with a ``CTRL``
       write waiting through it, and a cfg reset at beat 200 with ``cfg_irq`` set
   * - an access in the first cycle after a reset
     - resets, ``test_resets``: ``STATUS`` after the core reset while idle, with a
       symbol on offer, ``ERROR`` after the cfg reset in traffic and ``RU_CFG`` after the
       cfg reset while idle, and ``ID`` after both. protocol, ``test_protocol``: a mask
       write after a cfg reset and ``CTRL`` after both resets. poweron: ``STATUS``
       after the second reset.
   * - both resets together at their minimum length
     - resets, ``power_on`` from the start state with random inputs, and again while
       idle. protocol, ``both_resets``: from random inputs, released together and with
       the core one ``cfg_clk`` cycle ahead.
   * - each reset alone at its minimum length from the start state
     - poweron, ``test_poweron``: seed 1 resets the core domain first, while the
       register port is still in its start state and its inputs are random, and then
       the cfg domain. Seed 2 resets the cfg domain first, while the core domain runs
       from its start state with random inputs, and then the core domain. Both then
       write the mask and send two symbols.
   * - a reset in each cycle of a transfer between the clocks
     - resets, ``access_with_cfg_reset``: a cfg reset in each ``cfg_clk`` cycle of a
       write of ``RU_CFG``, a read of ``STATUS`` and a mask write, and in each step of
       an error event. protocol, ``test_protocol``: a core reset in each ``core_clk``
       cycle of a write and of a read of ``RU_CFG``, and after a detector event.

The start state is the one the simulator gives. The sign-off runs start from zeros,
its gate-level runs from random values and from ones, and tools/ has a target that
runs poweron and resets from random two-state starts. From any start, the ports of a
domain are judged only from its first reset on.

Surviving mutants
~~~~~~~~~~~~~~~~~

Six mutants of the sign-off's draw survive every run, the same six on the revision 1
and revision 2 copies (runs sr6 and sp8), and the draw with seed 7 on the revision 1
copy leaves seven, one of them in the first row below. The seed 7 draw was not repeated
on revision 2. Each was worked
through against the RTL, without a proof, and tried against the testbench's runs. None
but the last can change a port, for these reasons. The last can, and has no test in the
testbench:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - reason
   * - ``wr_active`` reset value stuck at 1, ``wr_active`` stuck at 1 (seed 7), ``take``
       ignoring ``wr_active`` (``tdmap_bank``), ``tone_last`` ignoring the lane phase
       (``tdmap_select``)
     - the selector sends a lane tones only between that lane's symbol start and its
       last tone, and the start reaches the bank about three cycles before the first
       tone and sets ``wr_active`` itself
   * - the ``rd_start`` term of ``hazard_clear`` inverted
     - the sequencer starts symbol n+1 only once the read of symbol n has started, so
       no write of n+1 can be queued in the one cycle that the term decides
   * - ``read_count != 0`` stuck at 0 in ``ahead_next``
     - when the last write of n+1 closes during the read of n the two tags become
       equal and ``hazard_clear`` is already 1, and when the read closes in the same
       cycle ``!read_closes`` masks the term
   * - ``read_count[9]`` stuck at 0 in ``ahead_same`` (``tdmap_bank``, seed 7)
     - ``read_count`` restarts at every read start and stops at the symbol's last word,
       so it never passes W = 500 and bit 9 is always 0
   * - ``bank_tail != 0`` stuck at 0 in the stream 1 bank enable (``tdmap_seq``), and
       ``bank0_on`` stuck at 1 (``tdmap_clocks``), both seed 7
     - both change only the bank edges after ``bank_busy`` falls. Without the tail the
       stream 1 gate passes its last edge three cycles after the last write or read
       issues, and the last bank registers to move (``wr_done``, ``rd_valid``) have
       settled by then. With ``bank0_on`` stuck the read start still waits for
       ``bank1_on``, which the same enable drives, and the extra stream 0 edges find
       every bank register at rest
   * - bank macro write enable stuck at 1 (``tdmap_sram_bank``, lane 1, seed 7)
     - a read then also writes the queue head into the word being read. The macro
       returns the old word, and the next symbol writes that word before reading it,
       since every word is read once, so the written value is never read
   * - ``port_valid`` left out of ``input_idle`` (``tdmap_input``, seed 7)
     - ``sel_idle`` stays 1 for one more cycle after a beat is captured. For beat 0 that
       cycle is the one with ``sym_start``, which masks ``sel_idle`` in the start
       permission, the mask access and the input gate. For a beat dropped with
       FIRST_LATE the input tail keeps the gate open, and only the cycle in which
       ``det_ready`` returns for beat 0 moves, which the interface leaves free
   * - ``test_mode`` stuck at 0 at the ``core_clk`` mux cell (``tdmap_clock_mux``, seed 7)
     - it shows at the ports in scan mode with ``scan_clk`` running, which no run of
       the testbench drives. ``design.json`` gives ``scan_clk`` no period (its target is
       10 ns), and sign-off's bench check fails a run that toggles a clock without one.
       A regs task that read ``RU_CFG`` through the bridge with ``test_mode`` at 1 and
       ``core_clk`` stopped caught the mutant, and failed that check, so it is not in
       the testbench. The project's scan shift check drives every chain of the
       layout netlist through this mux from ``scan_clk``.

Hazard checks made looser by one (``ahead_write`` without its +1, ``ahead_same`` with
``>=``) were tried by hand and fail stalls and decstall with wrong beats. Checks made
stricter by one cycle only move the cycle in which ``det_ready`` falls during stalls,
which the interface leaves free.
