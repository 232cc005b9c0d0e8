Microarchitecture
=================

The block is one flat level. Its units are instantiated in ``tdmap`` and talk over the
signals below, all on ``core_clk`` (ungated or one of its four gated branches) except
the register port. Lane ``l`` = 4 x stream + segment numbers the eight bank
controllers and their tone streams.

Units and clocks
----------------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
   * - ``u_clocks``
     - ``tdmap_clocks`` (``u_mux_core``, ``u_mux_cfg``, ``u_cg_input``,
       ``u_cg_bank0``, ``u_cg_bank1``, ``u_cg_output``, enable registers)
     - all
   * - ``u_core_rst``, ``u_cfg_rst``
     - ``tdmap_rst_sync``
     - ungated, ``cfg_clk``
   * - ``u_input``
     - ``tdmap_input``
     - ungated (handshake) and input
   * - ``u_select``
     - ``tdmap_select`` with ``u_mask`` (``tdmap_sram_mask``)
     - input
   * - ``u_weight[i]``
     - ``tdmap_weight``, 2 x ``TONE_LANES``
     - input
   * - ``u_addrgen[l]``
     - ``tdmap_addrgen``, inside ``u_bank[l]``
     - bank0 for lanes 0 to 3, bank1 for 4 to 7
   * - ``u_bank[l]``
     - ``tdmap_bank`` with ``u_sram0``, ``u_sram1`` (``tdmap_sram_bank``)
     - bank0 or bank1
   * - ``u_deparse``
     - ``tdmap_deparse``
     - output
   * - ``u_output``
     - ``tdmap_output``
     - output
   * - ``u_seq``
     - ``tdmap_seq``
     - ungated
   * - ``u_bridge``
     - ``tdmap_cfg_bridge``
     - ungated and ``cfg_clk``
   * - ``u_regs``
     - ``tdmap_regs``
     - ``cfg_clk``

Control registers take a synchronous reset from their domain's synchronizer output,
which samples the pin like any other asynchronous input. Datapath registers have no reset. The clock gate
enables reset to 1.

Per-symbol configuration
------------------------

``tdmap_pkg::sym_cfg_t`` holds ``seg_mask``, ``ru_size`` and ``stride``. The package
functions give N_SD, D, M, ceil(M/2) and W for an RU size. The sequencer offers the
next symbol's configuration on ``next_cfg`` while ``start_allow`` is 1, and every unit
that needs it takes it when beat 0 is accepted.

Write side
----------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``det_valid_seen``
     - input
     - seq
     - ungated register of an offer on ``det_valid``, held until the taken beat
       reaches the input clock, wakes the input branch
   * - ``start_allow``
     - seq
     - input
     - beat 0 of a new symbol may be taken
   * - ``input_on``
     - clocks
     - input, seq
     - the input gate's enable register
   * - ``room``
     - banks
     - input
     - ``bank_room[l]`` of every controller, registered: room for eight more tones
   * - ``sym_start``
     - input
     - seq, select
     - pulse, beat 0 was taken
   * - ``sym_in_done``
     - select
     - seq
     - pulse, the last tone of the symbol (fill tones included) left the selector
   * - ``sel_idle``
     - select
     - seq
     - registered on the ungated branch: selector idle, weighting stages empty, and
       no beat on its way from the port except a beat 0 held after an early
       ``det_first``
   * - ``mask_req``, ``mask_we``, ``mask_addr[7:0]``, ``mask_wdata[31:0]``
     - seq
     - select
     - mask access, held until ``mask_done``
   * - ``mask_done``, ``mask_rdata[31:0]``
     - select
     - seq
     - pulse, access done; read data with it
   * - ``err_first_early``, ``err_first_late``, ``err_tone_count``, ``err_mask_code``
     - input, select
     - seq
     - event pulses
   * - ``tone_valid[l]``, ``tone_data[l][59:0]``, ``tone_last[l]``
     - weight
     - bank ``l``
     - weighted data tone of lane ``l``, at most one a cycle; ``tone_last`` marks the
       N_SD-th tone of the symbol

Banks
-----

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``wr_sym_start``, ``wr_cfg``
     - seq
     - banks
     - pulse before the first tone of a symbol arrives, with its configuration
   * - ``wr_done[l]``
     - bank
     - seq
     - pulse, every word of the write symbol is in the SRAM
   * - ``rd_sym_start``, ``rd_cfg``
     - seq
     - banks, deparse
     - pulse, the oldest written symbol may be read
   * - ``rd_req[l]``
     - deparse
     - bank
     - registered, read the next word in codeword order
   * - ``rd_valid[l]``, ``rd_word[l][119:0]``, ``rd_single[l]``
     - bank
     - deparse
     - two cycles after ``rd_req``: tone ``(a, 2c)`` in ``[59:0]``, tone
       ``(a, 2c+1)`` in ``[119:60]``; ``rd_single`` marks a word whose upper half
       is padding
   * - ``rd_done[l]``
     - bank
     - seq
     - pulse, the last word of the read symbol was read

Only the lanes that ``seg_mask`` names take part in a symbol. A bank holds at most
two symbols: one being read and the next being written. Write ``q`` of a symbol is
issued only after the read count of the previous symbol has passed ``q``, and the
controller asserts this on every write.

Read side
---------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``out_sym_done``
     - output
     - seq
     - pulse, the decoder took the last beat of a symbol
   * - ``out_empty``
     - output
     - seq
     - registered: nothing buffered and no read in flight

The deparser issues a read only when the space for its tones is reserved, so the
decoder port's back-pressure never has to reach a bank within a cycle. A bank read
reaches the decoder port in at most 6 cycles while ``dec_ready`` is 1, and the
deparser asserts this.

Register bridge
---------------

``tdmap_regs`` decodes ``ID``, ``ERROR`` and ``IRQ_ENABLE`` itself and passes every
other access to ``tdmap_cfg_bridge``. The bridge carries each access to the core
domain with a four-phase request and acknowledge through ``tdmap_sync``, the address,
write flag and data held stable under the request, and returns the read data held
stable under the acknowledge. A second handshake carries error events from the core
domain to ``ERROR``. The core side keeps ``CTRL`` and ``RU_CFG`` in ``tdmap_seq``.
