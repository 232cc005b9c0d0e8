Protocol models
===============

Two Murphi models check the parts of ``tdmap`` whose ordering rules cannot be seen
whole from a testbench: one bank pair with its write queue, cycle by cycle
(``models/bank_pair.m``), and the register bridge with both resets
(``models/bridge.m``). They are checked exhaustively with rumur. Each state that a model
does not expect is an error, and every counterexample below is a case that the
testbench must run.

``make model`` builds and runs both and fails when either reports an error, cannot be
built or runs past 300 s. The constants at the top of each model set its size and a
seeded fault, and can be changed from make without editing the model, for example::

   make model-bank-pair BANK_PAIR_SET="FAULT=1"
   make model-bridge BRIDGE_SET="CORE_RST_CFG=2 RATIO=7"

The verifier is generated with two threads and compiled with ``-O2 -mcx16``. Output,
traces and the generated C stay in ``build/models``.

Results of the committed models, rumur 2025.02.02 (Debian package), two threads:

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time
     - result
   * - bank pair
     - D = 2, M = 5, W = 6, queue 5, room 4, two pipeline stages
     - 2,330
     - 9,320
     - under 1 s
     - no error
   * - bridge
     - ratio 7, resets of 8 own edges, ``core_rst_n`` over 3 ``cfg_clk`` edges
     - 388,566
     - 1,955,202
     - 19 to 32 s
     - no error

Bank pair
---------

The model is one lane (one stream and segment) with its two banks. Every cycle it
decides, from registered state only, whether the deparser requests a read, whether
the head of the write queue may write, and whether a read symbol starts. A tone may
arrive in any cycle in which ``det_ready`` allows it, and a read may be requested in
any cycle, so both ports pause arbitrarily.

It holds these tables and registers:

* the input stage with the symbol counter, the registered ``bank_room`` and
  ``det_ready``, and two pipeline stages of tones;
* the pairing buffer, one slot per row, which turns tone ``(a, 2c)`` and tone
  ``(a, 2c+1)`` into word ``(a, c)`` and passes padding tones of an odd M straight on;
* the in-order write queue with the write position ``q``, the logical word ``j`` and
  the physical address, which the write address generator steps by the write step;
* both banks, each word holding the symbol and logical word that was written into it;
* the read symbol, read count and read address, stepped by the read step;
* the number of the last symbol written and of the last symbol read.

Symbols are numbered modulo 4, which covers every step of the cycle when ``D^4 = 1``
modulo ``W-1``. Symbol 0 writes with step 1 and reads with step D, and each later
symbol writes with the read step of the one before. The bank is the parity of the
physical word number. A read wins its bank. The queue head writes when its bank is
free and the hazard rule allows it ("Specification", Hazard rule), and a symbol is read
only after its last write. Beat 0 of a symbol is taken only when at most one symbol is
in the pair.

Checks:

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - ownership
     - a write finds its word already read (or never written)
   * - data
     - a read finds the current read symbol in its word
   * - order
     - the logical word read equals the read count, so words leave in codeword order
   * - queue
     - no word is pushed into a full queue
   * - pair
     - at most two symbols are in the pair
   * - drain
     - from every reachable state some path empties the pair (rumur ``liveness``),
       with no state stuck in itself
   * - full rate
     - with ``STALLS = 0`` (tones every cycle, reads every cycle) ``bank_room`` never
       falls

Results at the committed size and with single changes:

.. list-table::
   :header-rows: 1

   * - setting
     - states
     - result
   * - as committed
     - 2,330
     - no error
   * - ``FAULT=1`` (no hazard check)
     - 334
     - ownership fails
   * - ``FAULT=2`` (read starts when the first word of the symbol is written)
     - 64
     - data fails
   * - ``ROOM=3``
     - 924
     - queue overflows
   * - ``PIPE=3 ROOM=4``
     - 4,386
     - no error (at most 4 words from 5 tones with D = 2)
   * - ``D=4 M=5 IDS=5 PIPE=3 ROOM=4 QDEPTH=6``
     - 3,118
     - queue overflows
   * - ``D=4 M=5 IDS=5 PIPE=3 ROOM=5 QDEPTH=6``
     - 20,933
     - no error
   * - ``STALLS=0``, queue 5
     - 30
     - ``bank_room`` falls at full rate
   * - ``STALLS=0``, queue 6
     - 90
     - no error
   * - ``D=3 M=3 STALLS=0``, queue 6 and 7
     - 47, 59
     - falls at 6, no error at 7

Findings:

* ``bank_room`` must stay 1 only while the free entries cover every tone that can still
  arrive after it falls: the tones in the pipeline plus one for the ``bank_room``
  register and one for ``det_ready``. With two stages that is 4, and 3 overflows. A
  tone does not always make a word, but the last odd column followed by the padding
  column of an odd M makes a word from each of 2D tones in a row, so the count must be
  taken in tones. The specification's 10 entries for 8 tones in flight, the port tone
  and the input register follow this rule.
* With neither port stalling, the queue still holds words while a read and a write meet
  in one bank. At this size the depth needed is the room above plus 2 words for D = 2
  and plus 3 for D = 3. The depth at full size (20 words with the room threshold at 10,
  "Specification", Write queue) rests on the reference model's full-rate runs, since
  a model of this size cannot reach it.
* The write step of a symbol is the read step of the previous one, and equals its own
  read step times ``ceil(M/2)`` modulo ``W-1``, because ``D * ceil(M/2) = W`` is 1
  modulo ``W-1``.

The model leaves out the other lanes and the deparser's packing, the two-cycle read
latency, the read register and the output buffer (a read is taken as accepted in its
cycle), changes of RU size or segment mask (each starts a new step cycle at 1 after a
drain and is a bench case), and every RU size above the modelled one. Its size was
chosen as the smallest with an odd M, so that padding words take part, whose step cycle
visits every step modulo ``W-1``.

Register bridge
---------------

The model holds both sides of both handshakes and both reset synchronizers. Each
``core_clk`` and ``cfg_clk`` edge is one step, and at least 7 ``core_clk`` edges come
between two ``cfg_clk`` edges (the clocks run at 1.44 GHz and 200 MHz). The two-flop
synchronizers are plain two-edge delays. Each reset pin is asserted at any moment
between edges, takes the domain's synchronizer at once, and may be released once it
has been low for its minimum length. Power-on starts with both resets asserted and
every control flop and synchronizer flop at any value. A rule that stops all further
resets lets the drain check see the protocol alone after the last one.

On the ``cfg_clk`` side the register block may issue an access at any edge at which
the bridge is idle and out of reset, with a new token as address and data. On the
core side the access waits any number of edges, as a mask access does while a symbol
is in the input region, and error events arrive at any edge.

Checks:

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - data
     - the core side finds the address and data it sampled still held when it carries
       out the access, and the ``cfg_clk`` side ends an access with its own read data
   * - once
     - an access is carried out at most once between core resets, and is acknowledged
       only after it has been carried out
   * - cancel
     - no access cancelled by ``cfg_rst_n`` is carried out after the register port
       leaves reset
   * - phantom
     - the core side carries out only accesses that were issued
   * - unexpected
     - an idle requester never sees an acknowledge, on either channel
   * - drain
     - after the last reset every access and event ends and both sides return to idle

Results:

.. list-table::
   :header-rows: 1

   * - setting
     - states
     - result
   * - as committed
     - 388,566
     - no error, 19 s and 32 s in two runs
   * - ``CORE_RST_CFG=0``
     - 59,005
     - phantom access at power-on
   * - ``CORE_RST_CFG=1`` and ``2``
     - 82,574 and 80,745
     - unexpected event acknowledge
   * - ``CFG_RST=0`` and ``CFG_RST=4``
     - 442,602 and 331,870
     - no error
   * - ``CORE_RST=0``
     - 268,650
     - no error
   * - ``FAULT=1`` (``cfg_clk`` side may issue before the acknowledge falls)
     - 92,952
     - unexpected acknowledge
   * - ``FAULT=3`` (core side ignores a request that falls while it waits)
     - 177,987
     - cancelled access carried out
   * - ``FAULT=4`` (core event side resets to idle)
     - 71,971
     - unexpected event acknowledge
   * - ``FAULT=2`` (synchronizers cleared by reset, ``cfg_clk`` side resets to idle),
       ``CFG_RST=0`` and ``8``
     - 351,292 and 280,740
     - no error
   * - ``RATIO=3 CFG_RST=0``
     - 349,092
     - no error
   * - ``RATIO=2 CFG_RST=0``, and ``1``
     - 137,309 and 271,382
     - unexpected acknowledge, no error
   * - ``RATIO=2 FAULT=2 CFG_RST=0``
     - 295,680
     - no error
   * - ``RATIO=1 CFG_RST=0``, ``1`` and ``2``
     - 118,752, 84,832 and 282,936
     - cancelled access carried out, unexpected acknowledge, no error
   * - ``RATIO=1 FAULT=2 CFG_RST=0`` and ``1``
     - 118,919 and 238,524
     - cancelled access carried out, no error

Decisions taken for the model, which the RTL must follow:

* The synchronizer flops have no reset and keep sampling through a reset.
* The ``cfg_clk`` side of the access channel and the core side of the event channel
  leave reset waiting for the other side's acknowledge to be seen low, not idle.
* The core side drops an access that is still waiting when it sees the request fall.
  One that has started completes and may be acknowledged into a reset port.
* A core reset clears the count of accesses carried out, so an access whose
  acknowledge was lost is carried out again after release, and it leaves CORE_RESET
  pending, so the event is sent once after release.
* ``core_rst_n`` must stay low over at least 3 rising edges of ``cfg_clk`` as well as
  its 8 ``core_clk`` edges. With 2 or fewer, a core reset in the middle of an event
  transfer withdraws the request after the ``cfg_clk`` side has sampled it. The core
  side then sees the acknowledge go low and becomes idle, and the ``cfg_clk`` side
  acknowledges the withdrawn request a few edges later. The next event would take
  that stale acknowledge as its own and be lost. With no ``cfg_clk`` edge, a core
  reset at power-on can end before the ``cfg_clk`` side has cleared its request flop,
  and the core carries out an access nobody issued. "Interface", Resets states only
  ``core_clk`` edges and should add this.
* ``cfg_rst_n`` needs no length beyond its synchronizer's two release edges while
  ``core_clk`` is at least 3 times as fast. At twice as fast it needs 1 edge, and at
  equal clocks 2. A shorter pulse lets the core side start the cancelled access after
  the ``cfg_clk`` side has already seen the acknowledge low, so the acknowledge rises
  again while the port is idle, or lets the cancelled access run after release. The
  8 edges stated leave a wide margin at the real ratio of 7.2. The other reset style
  (``FAULT=2``) passes at the same lengths or shorter.

The model leaves out the register decode, the ``cfg_req`` and ``cfg_ack`` pins
themselves (the register block is taken to start and end accesses at bridge edges),
metastability beyond a two-edge delay, the contents of the event bits, and the
difference between reads and writes, since every access carries one token both ways.

Testbench cases
---------------

Each counterexample is a sequence that the testbench must drive and check at the pins.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - case
     - sequence
     - expected at the pins
   * - in-place overwrite
     - symbol n fully written, symbol n+1 starts at once, ``dec_ready`` low from the
       first beat of symbol n; the first word of n+1 is ready for the word that n has
       not yet read
     - every decoder beat of n and n+1 correct; a write waits for its read
   * - read before last write
     - symbol with ``det_valid`` low after the first word is written, ``dec_ready``
       high throughout
     - no decoder beat of the symbol before its last tone has been written
   * - room one short
     - ``dec_ready`` low from the first beat of symbol n, detector sending symbol n+1
       back to back without pause
     - ``det_ready`` falls in time, no tone lost or repeated
   * - bank meeting at full rate
     - three or more back-to-back symbols with neither port stalling; the last read of
       symbol n and a write of n+1 meet in one bank
     - ``det_ready`` may fall for a few cycles only in the modes the specification
       names, all beats correct
   * - stale acknowledge
     - register access completes, the master issues the next in the first ``cfg_clk``
       cycle after ``cfg_ack`` falls
     - second access returns its own read data
   * - ``cfg_rst_n`` during a waiting mask access
     - mask write issued while a symbol is in the input region, ``cfg_rst_n`` pulsed at
       its minimum length before the symbol's last beat, first access in the first
       cycle after release
     - the cancelled write is never carried out after release; the new access completes
       with its own data
   * - ``core_rst_n`` during an event transfer
     - error event raised (for example FIRST_LATE), ``core_rst_n`` asserted one or two
       ``cfg_clk`` cycles later for the minimum length, then a second error event
     - ``ERROR.CORE_RESET`` and the second event's bit both set in ``ERROR``
   * - ``core_rst_n`` during an access
     - core register write issued, ``core_rst_n`` asserted in each core cycle of the
       transfer
     - ``cfg_ack`` exactly once, read data of that access, CORE_RESET set once
   * - power-on
     - both resets asserted from a random start state, ``core_rst_n`` released first by
       one ``cfg_clk`` cycle and by none
     - no register access is carried out that was not issued; ``CTRL`` and ``RU_CFG``
       at reset values
