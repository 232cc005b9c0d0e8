module tdmap
  import tdmap_pkg::*;
#(
  parameter int TONE_LANES = 4
) (
  input  logic                core_clk,
  input  logic                cfg_clk,
  input  logic                scan_clk,
  input  logic                core_rst_n,
  input  logic                cfg_rst_n,
  input  logic                test_mode,
  input  logic                scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]         scan_out,
  input  logic                det_valid,
  output logic                det_ready,
  input  logic                det_first,
  input  logic [DET_BITS-1:0] det_data,
  output logic                dec_valid,
  input  logic                dec_ready,
  output logic [DEC_BITS-1:0] dec_data,
  output logic                dec_first,
  output logic                dec_last,
  output logic                dec_half,
  input  logic                cfg_req,
  input  logic                cfg_we,
  input  logic [9:0]          cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic                cfg_ack,
  output logic [31:0]         cfg_rdata,
  output logic                cfg_irq
);

  localparam int UNITS = 2 * TONE_LANES;

  // chains are stitched in the layout
  assign scan_out = '0;

  // handshake outputs
  // the units clear them from the synchronized reset, and the pin forces them low as well so
  // that they are 0 from power-up, before the synchronizer has seen a clock edge
  logic input_ready;
  logic output_valid;

  assign det_ready = input_ready && core_rst_n;
  assign dec_valid = output_valid && core_rst_n;

  // clocks and resets
  logic clk_core;
  logic clk_cfg;
  logic clk_input;
  logic clk_bank0;
  logic clk_bank1;
  logic clk_output;
  logic input_on;
  logic bank0_on;
  logic bank1_on;
  logic output_on;
  logic input_en_next;
  logic bank0_en_next;
  logic bank1_en_next;
  logic output_en_next;
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  tdmap_clocks u_clocks (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rst_n(core_rst_sync_n),
    .input_en_next(input_en_next),
    .bank0_en_next(bank0_en_next),
    .bank1_en_next(bank1_en_next),
    .output_en_next(output_en_next),
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .clk_input(clk_input),
    .clk_bank0(clk_bank0),
    .clk_bank1(clk_bank1),
    .clk_output(clk_output),
    .input_on(input_on),
    .bank0_on(bank0_on),
    .bank1_on(bank1_on),
    .output_on(output_on)
  );

  tdmap_rst_sync u_core_rst (
    .clk(clk_core),
    .arst_n(core_rst_n),
    .rst_n(core_rst_sync_n)
  );

  tdmap_rst_sync u_cfg_rst (
    .clk(clk_cfg),
    .arst_n(cfg_rst_n),
    .rst_n(cfg_rst_sync_n)
  );

  // input region
  logic                                 det_valid_seen;
  logic                                 start_allow;
  sym_cfg_t                             next_cfg;
  logic                                 sym_start;
  logic                                 sym_in_done;
  logic                                 sel_idle;
  logic                                 err_first_early;
  logic                                 err_first_late;
  logic                                 err_tone_count;
  logic                                 err_mask_code;
  logic [LANES-1:0]                     room;
  logic                                 beat_valid;
  logic                                 beat_start;
  logic                                 beat_zero;
  logic [9:0]                           beat_bin;
  logic [DET_BITS-1:0]                  beat_data;
  logic                                 input_quiet;
  logic                                 input_idle;
  logic                                 select_free;
  logic                                 beat_pop;
  logic                                 mask_req;
  logic                                 mask_we;
  logic [7:0]                           mask_addr;
  logic [31:0]                          mask_wdata;
  logic                                 mask_done;
  logic [31:0]                          mask_rdata;
  logic [UNITS-1:0][TONE_BITS-1:0]      weight_llr;
  logic [UNITS-1:0][WEIGHT_BITS-1:0]    weight_factor;
  logic [UNITS-1:0][TONE_BITS-1:0]      weight_result;
  logic                                 weight_clear;
  logic [LANES-1:0]                     tone_valid;
  logic [LANES-1:0][TONE_BITS-1:0]      tone_data;
  logic [LANES-1:0]                     tone_last;

  tdmap_input #(
    .TONE_LANES(TONE_LANES)
  ) u_input (
    .clk_free(clk_core),
    .clk(clk_input),
    .rst_n(core_rst_sync_n),
    .det_valid(det_valid),
    .det_first(det_first),
    .det_data(det_data),
    .det_ready(input_ready),
    .input_on(input_on),
    .input_en_next(input_en_next),
    .start_allow(start_allow),
    .mask_req(mask_req),
    .room(room),
    .det_valid_seen(det_valid_seen),
    .sym_start(sym_start),
    .err_first_early(err_first_early),
    .err_first_late(err_first_late),
    .beat_valid(beat_valid),
    .beat_start(beat_start),
    .beat_zero(beat_zero),
    .beat_bin(beat_bin),
    .beat_data(beat_data),
    .input_quiet(input_quiet),
    .input_idle(input_idle),
    .select_free(select_free),
    .beat_pop(beat_pop)
  );

  tdmap_select #(
    .TONE_LANES(TONE_LANES)
  ) u_select (
    .clk_free(clk_core),
    .clk(clk_input),
    .rst_n(core_rst_sync_n),
    .input_on(input_on),
    .next_cfg(next_cfg),
    .room(room),
    .beat_valid(beat_valid),
    .beat_start(beat_start),
    .beat_zero(beat_zero),
    .beat_bin(beat_bin),
    .beat_data(beat_data),
    .input_quiet(input_quiet),
    .input_idle(input_idle),
    .select_free(select_free),
    .beat_pop(beat_pop),
    .mask_req(mask_req),
    .mask_we(mask_we),
    .mask_addr(mask_addr),
    .mask_wdata(mask_wdata),
    .mask_done(mask_done),
    .mask_rdata(mask_rdata),
    .sel_idle(sel_idle),
    .sym_in_done(sym_in_done),
    .err_tone_count(err_tone_count),
    .err_mask_code(err_mask_code),
    .weight_llr(weight_llr),
    .weight_factor(weight_factor),
    .weight_result(weight_result),
    .weight_clear(weight_clear),
    .tone_valid(tone_valid),
    .tone_data(tone_data),
    .tone_last(tone_last)
  );

  tdmap_weight u_weight [UNITS-1:0] (
    .clk(clk_input),
    .llr_in(weight_llr),
    .weight_in(weight_factor),
    .clear(weight_clear),
    .llr_out(weight_result)
  );

  // banks, lanes 0 to 3 on the stream 0 branch and 4 to 7 on the stream 1 branch
  logic                                 wr_sym_start;
  sym_cfg_t                             wr_cfg;
  logic [LANES-1:0]                     wr_done;
  logic                                 rd_sym_start;
  sym_cfg_t                             rd_cfg;
  logic [LANES-1:0]                     rd_req;
  logic [LANES-1:0]                     rd_valid;
  logic [LANES-1:0][WORD_BITS-1:0]      rd_word;
  logic [LANES-1:0]                     rd_single;
  logic [LANES-1:0]                     rd_done;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    tdmap_bank #(
      .LANE(l)
    ) u_bank (
      .clk(l < SEGMENTS ? clk_bank0 : clk_bank1),
      .rst_n(core_rst_sync_n),
      .tone_valid(tone_valid[l]),
      .tone_data(tone_data[l]),
      .tone_last(tone_last[l]),
      .bank_room(room[l]),
      .wr_sym_start(wr_sym_start),
      .wr_cfg(wr_cfg),
      .wr_done(wr_done[l]),
      .rd_sym_start(rd_sym_start),
      .rd_cfg(rd_cfg),
      .rd_req(rd_req[l]),
      .rd_valid(rd_valid[l]),
      .rd_word(rd_word[l]),
      .rd_single(rd_single[l]),
      .rd_done(rd_done[l])
    );
  end

  // output region
  logic                                 out_beat_valid;
  logic [DEC_BITS-1:0]                  out_beat_data;
  logic                                 out_beat_first;
  logic                                 out_beat_last;
  logic                                 out_beat_half;
  logic                                 beat_taken;
  logic                                 port_stall;
  logic                                 xbar_busy;
  logic                                 out_empty;
  logic                                 out_sym_done;

  tdmap_deparse u_deparse (
    .clk(clk_output),
    .rst_n(core_rst_sync_n),
    .rd_sym_start(rd_sym_start),
    .rd_cfg(rd_cfg),
    .rd_req(rd_req),
    .rd_valid(rd_valid),
    .rd_word(rd_word),
    .rd_single(rd_single),
    .beat_valid(out_beat_valid),
    .beat_data(out_beat_data),
    .beat_first(out_beat_first),
    .beat_last(out_beat_last),
    .beat_half(out_beat_half),
    .beat_taken(beat_taken),
    .port_stall(port_stall),
    .xbar_busy(xbar_busy)
  );

  tdmap_output u_output (
    .clk(clk_output),
    .rst_n(core_rst_sync_n),
    .beat_valid(out_beat_valid),
    .beat_data(out_beat_data),
    .beat_first(out_beat_first),
    .beat_last(out_beat_last),
    .beat_half(out_beat_half),
    .beat_taken(beat_taken),
    .port_stall(port_stall),
    .xbar_busy(xbar_busy),
    .dec_valid(output_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .dec_first(dec_first),
    .dec_last(dec_last),
    .dec_half(dec_half),
    .out_empty(out_empty),
    .out_sym_done(out_sym_done)
  );

  // sequencer and register port
  logic        reg_start;
  logic        reg_cancel;
  logic        reg_we;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic [5:0]  core_events;
  logic [5:0]  cfg_events;
  logic        fwd_req;
  logic        fwd_we;
  logic [9:0]  fwd_addr;
  logic [31:0] fwd_wdata;
  logic        fwd_done;
  logic [31:0] fwd_rdata;

  tdmap_seq u_seq (
    .clk(clk_core),
    .rst_n(core_rst_sync_n),
    .reg_start(reg_start),
    .reg_cancel(reg_cancel),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .events(core_events),
    .det_valid_seen(det_valid_seen),
    .sym_start(sym_start),
    .sym_in_done(sym_in_done),
    .sel_idle(sel_idle),
    .err_first_early(err_first_early),
    .err_first_late(err_first_late),
    .err_tone_count(err_tone_count),
    .err_mask_code(err_mask_code),
    .start_allow(start_allow),
    .next_cfg(next_cfg),
    .mask_req(mask_req),
    .mask_we(mask_we),
    .mask_addr(mask_addr),
    .mask_wdata(mask_wdata),
    .mask_done(mask_done),
    .mask_rdata(mask_rdata),
    .wr_sym_start(wr_sym_start),
    .wr_cfg(wr_cfg),
    .wr_done(wr_done),
    .rd_sym_start(rd_sym_start),
    .rd_cfg(rd_cfg),
    .rd_done(rd_done),
    .out_sym_done(out_sym_done),
    .out_empty(out_empty),
    .input_on(input_on),
    .bank0_on(bank0_on),
    .bank1_on(bank1_on),
    .output_on(output_on),
    .input_en_next(input_en_next),
    .bank0_en_next(bank0_en_next),
    .bank1_en_next(bank1_en_next),
    .output_en_next(output_en_next)
  );

  tdmap_cfg_bridge u_bridge (
    .cfg_clk(clk_cfg),
    .cfg_rst_n(cfg_rst_sync_n),
    .fwd_req(fwd_req),
    .fwd_we(fwd_we),
    .fwd_addr(fwd_addr),
    .fwd_wdata(fwd_wdata),
    .fwd_done(fwd_done),
    .fwd_rdata(fwd_rdata),
    .cfg_events(cfg_events),
    .core_clk(clk_core),
    .core_rst_n(core_rst_sync_n),
    .reg_start(reg_start),
    .reg_cancel(reg_cancel),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .core_events(core_events)
  );

  tdmap_regs #(
    .TONE_LANES(TONE_LANES)
  ) u_regs (
    .clk(clk_cfg),
    .rst_n(cfg_rst_sync_n),
    .arst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_irq(cfg_irq),
    .fwd_req(fwd_req),
    .fwd_we(fwd_we),
    .fwd_addr(fwd_addr),
    .fwd_wdata(fwd_wdata),
    .fwd_done(fwd_done),
    .fwd_rdata(fwd_rdata),
    .events(cfg_events)
  );

endmodule
