Design review
=============

The plan was reviewed twice against the requirements, first as a whole (R1 to R12) and
then for the changes of the specification (S1 to S4).
Each row gives the failing case, its fix in the specification, and what covers it. A
test or run that does not exist yet is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The input handshake and the mask macro sit behind the closed input gate after
       idle: beat 0 is lost or the port deadlocks, a mask write is never acknowledged,
       and closing the output gate with ``dec_ready`` low repeats the last beat.
     - serious
     - Handshake registers on the ungated branch, ``det_ready`` only with the gate open,
       gate opened by ``det_valid_seen`` or a mask request, output gate closed after
       the registered ``out_empty``.
     - test=stalls, test=cfgchange (mask rewrite while idle), both passing in sign-off run so1
   * - R2
     - Control registers behind gates closed at power-on never see their synchronous
       reset, and a port can take a transfer in the first cycle of reset.
     - serious
     - Gate enables reset to 1, minimum reset lengths derived in edges, ``det_ready``,
       ``dec_valid`` and ``cfg_ack`` forced low from assertion.
     - test=resets, test=poweron (each reset alone from the start state),
       four-state power-on simulation (``make xcheck``), all passing
   * - R3
     - 4x996 back to back with a 25-cycle ``dec_ready`` stall: symbol ``n+1``
       overwrites words that symbol ``n`` has not read; a late ``det_valid`` gap lets
       reads overtake writes.
     - serious
     - Hazard rules 1 to 4 with the stride scheme, proved for every RU size; write queue
       of 20 words and ``bank_room`` to ``det_ready``.
     - ``model/hazard_proof.py`` (passes); hazard assertion in ``tdmap_bank``,
       test=stalls, test=protocol, hazard assertion, bank pair model (doc/models.rst), all passing
   * - R4
     - A 996-tone symbol followed by a 484-tone one is written over unread words and
       read with the wrong settings; a mask write at beat 600 corrupts the symbol.
     - serious
     - Configuration carried with each symbol, drain on a change, mask accesses only
       with the selector idle.
     - test=cfgchange, passing
   * - R5
     - One active segment: a tone reaches the port 7 or 8 cycles after its read,
       against 6.
     - serious
     - Whole words to the crossbar; an open beat completed by a read at most two cycles
       after its first, spare tones held for the next beat.
     - latency assertion in ``tdmap_deparse``, test=rusizes, passing
   * - R6
     - The 106- and 242-tone RUs in one segment end in half a beat that the port cannot
       mark.
     - serious
     - ``dec_half`` with ``dec_last``; beats per RU size in the interface.
     - test=rusizes (RU106 and RU242 back to back), passing
   * - R7
     - A regional gate placed in its region is 190 um of trunk from the pin and its
       output arrives at 171 to 201 ps.
     - serious
     - A trunk line per region; bank1 and output gates at taps at most 130 um of line
       from the root, the other gates and the enable registers at the trunk end in the
       channel.
     - trunk report on the released database (runs/fourth-signoff.rst); taps farther out
       put the input gate at 152.3 ps (runs/trunk-taps.rst, trial J1)
   * - R8
     - Pair channels of 11.6 um cannot hold a pairing buffer and write queue, and the
       cell estimate left out the scan flops.
     - serious
     - Widths derived from contents; pairing buffers in the centre band beside their
       pairs.
     - runs/first-placement.rst, runs/first-synthesis.rst, runs/clock-gating-synthesis.rst
   * - R9
     - The register-to-register budget left out clock to output, skew and clock
       derates.
     - minor
     - Budget derived again: about 440 ps.
     - runs/first-placement.rst; routed setup +21.6 ps at SS in sign-off run so1
   * - R10
     - SRAM power is counted twice in the IR analysis, and point feeds every 50 um drop
       about 4.6%.
     - minor
     - Kept as a conservative figure. Bump columns centred on the die, each bump on a
       crossing of its rail's M9 and M8 straps.
     - sign-off run so4: VDD 0.87%, VSS 0.93% (runs/fourth-signoff.rst); so3 had 0.93%
       and 1.00%, so2 VDD at 3.22% with the bump columns off centre
   * - R11
     - Three tone lanes cost nearly the area of four for the throughput of two.
     - minor
     - Throughput stated per lane count; ``TONE_LANES`` stays 4 unless synthesis
       exceeds one level.
     - runs/first-synthesis.rst
   * - R12
     - Padding words cost read slots: a 4x996 symbol leaves in 1,000 cycles, not 980.
     - minor
     - Stated; still under the 1,024 input cycles.
     - test=workload: 1038 cycles a symbol in sign-off run so1
   * - S1
     - SEG_MASK 1111 then 0011 back to back: the last beats of the first symbol are
       still in the crossbar when the second one's reads switch it to the 2-segment
       pattern, and leave packed wrongly.
     - serious
     - Any change of RU_SIZE or SEG_MASK holds beat 0 until the previous symbol has
       left the port; the layout restarts with step 1.
     - test=cfgchange, passing
   * - S2
     - Mask rewritten with ENABLE set: a symbol starting between two mask writes is
       selected with part of each mask and ends with fill or dropped tones.
     - minor
     - Update sequence; ENABLE holds the next beat 0, INPUT_IDLE only once the
       symbol's last tone, fill tones included, has been weighted, RU_CFG written
       whole.
     - test=cfgchange (update sequence), passing
   * - S3
     - ``cfg_rst_n`` during a bridge transfer: the acknowledge of the cancelled access
       is still high at release, so the next access ends at once with stale data.
     - serious
     - Core cancels on the falling request; minimum length covers the round trip
       (5 edges needed, 8 stated).
     - test=resets (cfg reset in each cycle of a transfer), test=protocol, bridge model, all passing
   * - S4
     - ``dec_ready`` falls with beats booked between the bank reads and the port; a
       two-entry skid buffer cannot hold them, and a stall cannot reach the banks in one
       cycle.
     - serious
     - Seven beat slots at the port; the deparser grants a read only for beats that
       fit.
     - test=decstall, latency assertion in ``tdmap_deparse``, passing

Revision 1
----------

The plan of revision 1 (doc/revision1.rst, the saturation event and the revision
field) was reviewed against the specification alone, before its RTL was written
(V1 to V8).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The stated latency left out the step from the pending register to the request
       and a late synchronizer, and "about" gave no bound that a test can check.
     - high
     - "Saturation" gives the request within 8 ``core_clk`` cycles of the beat, the bit
       at the fourth or fifth ``cfg_clk`` edge of the request, without "about". The
       text first gave the third or fourth edge, one edge early, which the bench's
       timing of the clips showed (``runs/eco-rev1.rst``).
     - revision 1 bench, test=regs: the bit read after a single clip has left the block, and every clip of the sweep of the 96 positions timed from its beat to ``cfg_irq`` against the bound
   * - V2
     - The bound started at an internal point, and ``cfg_irq`` lags the bit by one
       ``cfg_clk`` cycle without the text saying so.
     - medium
     - The bound starts at the edge that takes the beat and names ``cfg_irq``'s cycle.
     - revision 1 bench, test=regs: ``cfg_irq`` with ``IRQ_ENABLE[6]`` set, cleared and set again
   * - V3
     - With the channel busy, the latency and the window of a write of 1 were open.
     - medium
     - Worst case 16 ``core_clk`` plus 13 ``cfg_clk`` cycles (12 before the correction of V1's edge), and the write's window
       given in pin terms, order free in between.
     - revision 1 bench, test=regs: a write of 1 at beat 100 of clips, set again by beat 400, and a write in the cycle after ``cfg_irq`` rises for a single clip
   * - V4
     - A ``sat_stage2`` on an inferred gate, or a tag that holds through bubbles, would
       set the bit in a detector gap or when the input gate reopens.
     - medium
     - ``sat_stage2`` loads on every ``clk_input`` edge below ``u_cg_input``, with
       ``valid_stage1`` 0 in every cycle without a new tone; the tail cycles clear it.
     - revision 1 bench, test=regs: a clear inside a detector gap must read 0 and ``cfg_irq`` falls; the reopening of the input gate after a mask write is not tested alone
   * - V5
     - Dropped beats (FIRST_LATE), ``det_data`` without a transfer and held beats were
       not listed as never setting the bit, and no check put a clip on a dropped tone.
     - medium
     - Listed in "Saturation".
     - revision 1 bench, test=regs: clips on pilots, unused bins, tones beyond N_SD, segments outside ``SEG_MASK``, late beats and ``det_data`` with ``det_valid`` 0; test=framing: fill tones behind clipping dropped bins
   * - V6
     - ``x`` = -16 clips at unity weight, which the text did not say.
     - low
     - Stated in "Saturation", with the boundary weights of both signs.
     - revision 1 bench, test=regs: kept tones at exactly +15 and -15 (15 x 33, -16 x 31, -8 x 62, -15 x 33) and one clip of each sign
   * - V7
     - Unlisted register bits had no stated behaviour.
     - low
     - They read 0 and ignore writes, in both revisions.
     - revision 1 bench, test=regs: ``IRQ_ENABLE`` written with all ones reads 0x7F
   * - V8
     - No run of the test plan named the saturation cases.
     - low
     - The test plan names them.
     - the test plan in doc/spec.rst names the revision 1 cases
