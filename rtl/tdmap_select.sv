module tdmap_select
  import tdmap_pkg::*;
#(
  parameter int TONE_LANES = 4
) (
  input  logic                                     clk_free,
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     input_on,
  input  sym_cfg_t                                 next_cfg,
  input  logic [LANES-1:0]                         room,

  input  logic                                     beat_valid,
  input  logic                                     beat_start,
  input  logic                                     beat_zero,
  input  logic [9:0]                               beat_bin,
  input  logic [DET_BITS-1:0]                      beat_data,
  input  logic                                     input_quiet,
  input  logic                                     input_idle,
  output logic                                     select_free,
  output logic                                     beat_pop,

  input  logic                                     mask_req,
  input  logic                                     mask_we,
  input  logic [7:0]                               mask_addr,
  input  logic [31:0]                              mask_wdata,
  output logic                                     mask_done,
  output logic [31:0]                              mask_rdata,

  output logic                                     sel_idle,
  output logic                                     sym_in_done,
  output logic                                     err_tone_count,
  output logic                                     err_mask_code,

  output logic [2*TONE_LANES-1:0][TONE_BITS-1:0]   weight_llr,
  output logic [2*TONE_LANES-1:0][WEIGHT_BITS-1:0] weight_factor,
  output logic                                     weight_clear,
  input  logic [2*TONE_LANES-1:0][TONE_BITS-1:0]   weight_result,

  output logic [LANES-1:0]                         tone_valid,
  output logic [LANES-1:0][TONE_BITS-1:0]          tone_data,
  output logic [LANES-1:0]                         tone_last
);

  localparam int PHASES = (SEGMENTS + TONE_LANES - 1) / TONE_LANES;
  localparam int UNITS = STREAMS * TONE_LANES;
  localparam logic [9:0] LAST_BIN = 10'(BINS - 1);

  typedef enum logic [2:0] {
    PRIME_FIRST,
    PRIME_SECOND,
    IDLE,
    MASK_ISSUE,
    MASK_LOAD,
    MASK_DONE,
    RUN,
    TAIL
  } state_t;

  state_t                        state;
  state_t                        state_next;
  logic                          phase;
  logic                          phase_last;
  logic                          room_q;

  logic [SEGMENTS-1:0]           seg_mask_q;
  logic [9:0]                    tones_q;
  logic [9:0]                    tones_last_q;
  logic [SEGMENTS-1:0][9:0]      count;
  logic [SEGMENTS-1:0][9:0]      count_next;
  logic                          overflow_q;

  logic                          idle;
  logic                          starting;
  logic                          take;
  logic                          in_beat;
  logic                          in_tail;
  logic                          symbol_end;
  logic                          finish;
  logic [SEGMENTS-1:0]           active;
  logic [SEGMENTS-1:0][1:0]      code;
  logic [SEGMENTS-1:0]           in_phase;
  logic [SEGMENTS-1:0]           selected;
  logic [SEGMENTS-1:0]           data_bin;
  logic [SEGMENTS-1:0]           at_full;
  logic [SEGMENTS-1:0]           at_last;
  logic [SEGMENTS-1:0]           full;
  logic [SEGMENTS-1:0]           keep;
  logic [SEGMENTS-1:0]           extra;
  logic [SEGMENTS-1:0]           last;
  logic [SEGMENTS-1:0]           short;
  logic [SEGMENTS-1:0]           reserved;
  logic [TONE_LANES-1:0]         slot_valid;
  logic [TONE_LANES-1:0]         slot_last;

  logic                          prefetch;
  logic                          mask_ce;
  logic                          mask_write;
  logic [7:0]                    mask_word_addr;
  logic [31:0]                   mask_word;
  logic [31:0]                   current_word;

  logic [TONE_LANES-1:0]         valid_stage1;
  logic [TONE_LANES-1:0]         valid_stage2;
  logic [TONE_LANES-1:0]         last_stage1;
  logic [TONE_LANES-1:0]         last_stage2;
  logic                          phase_stage1;
  logic                          phase_stage2;
  logic                          done_stage1;
  logic                          done_stage2;
  logic                          tone_count_q;
  logic                          mask_code_q;

  // beat sequencing
  assign phase_last = (PHASES == 1) | phase;
  assign idle = state == IDLE;
  assign starting = idle & beat_valid & beat_start;
  assign take = starting | ((state == RUN) & beat_valid & ~phase);
  assign in_beat = take | ((state == RUN) & phase);
  assign beat_pop = in_beat & phase_last;
  assign in_tail = (state == TAIL) & room_q;
  assign select_free = idle;
  assign symbol_end = (state == RUN) & beat_pop & (beat_bin == LAST_BIN);
  assign active = idle ? next_cfg.seg_mask : seg_mask_q;

  // tone selection per segment
  always_comb begin
    for (int g = 0; g < SEGMENTS; g++) begin
      code[g] = current_word[2 * (4 * g + int'(beat_bin[1:0])) +: 2];
      in_phase[g] = (g / TONE_LANES) == int'(phase);
      selected[g] = in_beat & in_phase[g] & active[g];
      data_bin[g] = selected[g] & (code[g] == 2'd1);
      reserved[g] = selected[g] & (code[g] == 2'd3);
      at_full[g] = count[g] == tones_q;
      at_last[g] = count[g] == tones_last_q;
      full[g] = ~idle & at_full[g];
      extra[g] = data_bin[g] & full[g];
      keep[g] = (data_bin[g] & ~full[g]) | (in_tail & in_phase[g] & seg_mask_q[g] & ~at_full[g]);
      last[g] = keep[g] & ~idle & at_last[g];
      count_next[g] = (idle ? 10'd0 : count[g]) + 10'(keep[g]);
      short[g] = seg_mask_q[g] & ~at_full[g] & ~(at_last[g] & keep[g]);
    end
  end

  assign finish = (symbol_end | in_tail) & ~|short;

  always_comb begin
    slot_valid = '0;
    slot_last = '0;
    for (int g = 0; g < SEGMENTS; g++) begin
      slot_valid[g % TONE_LANES] = slot_valid[g % TONE_LANES] | keep[g];
      slot_last[g % TONE_LANES] = slot_last[g % TONE_LANES] | last[g];
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      PRIME_FIRST: state_next = PRIME_SECOND;
      PRIME_SECOND: state_next = IDLE;
      IDLE: begin
        if (starting) begin
          state_next = RUN;
        end else if (mask_req & input_quiet) begin
          state_next = MASK_ISSUE;
        end
      end
      MASK_ISSUE: state_next = MASK_LOAD;
      MASK_LOAD: state_next = MASK_DONE;
      MASK_DONE: state_next = PRIME_FIRST;
      RUN: begin
        if (symbol_end) begin
          state_next = |short ? TAIL : IDLE;
        end
      end
      default: begin
        if (finish) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PRIME_FIRST;
      phase <= 1'b0;
      room_q <= 1'b0;
      seg_mask_q <= '0;
      tones_q <= 10'd0;
      tones_last_q <= 10'd0;
      count <= '0;
      overflow_q <= 1'b0;
      tone_count_q <= 1'b0;
      mask_code_q <= 1'b0;
    end else begin
      state <= state_next;
      if (finish) begin
        phase <= 1'b0;
      end else if ((in_beat | in_tail) & (PHASES > 1)) begin
        phase <= ~phase;
      end
      room_q <= &room;
      if (idle) begin
        seg_mask_q <= next_cfg.seg_mask;
        tones_q <= ru_data_tones(next_cfg.ru_size);
        tones_last_q <= ru_data_tones(next_cfg.ru_size) - 10'd1;
      end
      count <= count_next;
      overflow_q <= (overflow_q & ~idle) | |extra;
      tone_count_q <= symbol_end & (|short | overflow_q | |extra);
      mask_code_q <= |reserved;
    end
  end

  assign err_tone_count = tone_count_q & input_on;
  assign err_mask_code = mask_code_q & input_on;

  // mask word prefetch
  // Word w+2 is read while the last beat of word w is selected, so the
  // macro output holds the next word and every symbol starts with word 0.
  assign prefetch = beat_pop & (beat_bin[1:0] == 2'd3);
  assign mask_ce = (state == PRIME_FIRST) | (state == PRIME_SECOND) | (state == MASK_ISSUE) | prefetch;
  assign mask_write = (state == MASK_ISSUE) & mask_we;

  always_comb begin
    case (state)
      MASK_ISSUE: mask_word_addr = mask_addr;
      PRIME_FIRST: mask_word_addr = 8'd0;
      PRIME_SECOND: mask_word_addr = 8'd1;
      default: mask_word_addr = beat_bin[9:2] + 8'd2;
    endcase
  end

  tdmap_sram_mask u_mask (
    .clk   (clk),
    .ce    (mask_ce),
    .we    (mask_write),
    .addr  (mask_word_addr),
    .wdata (mask_wdata),
    .rdata (mask_word)
  );

  always_ff @(posedge clk) begin
    if ((state == PRIME_SECOND) | (state == MASK_LOAD) | prefetch) begin
      current_word <= mask_word;
    end
  end

  assign mask_done = (state == MASK_DONE) & input_on;
  assign mask_rdata = current_word;

  // weighting unit inputs
  // With fewer than four lanes, unit slot j takes segment j in phase 0 and
  // segment j + TONE_LANES in phase 1. Fill and tail tones are cleared in the
  // units' first stage, which keeps the clear off the multiplier inputs.
  assign weight_clear = beat_zero | (state == TAIL);

  for (genvar i = 0; i < UNITS; i++) begin : g_unit
    localparam int STREAM = i / TONE_LANES;
    localparam int SLOT = i % TONE_LANES;
    localparam int FIRST = IN_TONE_BITS * (SEGMENTS * STREAM + SLOT);
    localparam int SECOND = (SLOT + TONE_LANES < SEGMENTS) ? FIRST + IN_TONE_BITS * TONE_LANES : FIRST;
    logic [IN_TONE_BITS-1:0] tone;
    assign tone = phase ? beat_data[SECOND +: IN_TONE_BITS] : beat_data[FIRST +: IN_TONE_BITS];
    assign weight_llr[i] = tone[TONE_BITS-1:0];
    assign weight_factor[i] = tone[TONE_BITS +: WEIGHT_BITS];
  end

  // tags beside the two weighting stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage1 <= '0;
      valid_stage2 <= '0;
      last_stage1 <= '0;
      last_stage2 <= '0;
      phase_stage1 <= 1'b0;
      phase_stage2 <= 1'b0;
      done_stage1 <= 1'b0;
      done_stage2 <= 1'b0;
    end else begin
      valid_stage1 <= slot_valid;
      valid_stage2 <= valid_stage1;
      last_stage1 <= slot_last;
      last_stage2 <= last_stage1;
      phase_stage1 <= phase;
      phase_stage2 <= phase_stage1;
      done_stage1 <= finish;
      done_stage2 <= done_stage1;
    end
  end

  // lane outputs
  // Lanes that share a unit share its result wires, and the phase tag picks
  // the lane. Every output to another clock region is qualified by input_on,
  // so a tone is seen exactly once while the input clock is stopped.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int SEGMENT = l % SEGMENTS;
    localparam int SLOT = SEGMENT % TONE_LANES;
    localparam int UNIT = (l / SEGMENTS) * TONE_LANES + SLOT;
    localparam logic LANE_PHASE = SEGMENT >= TONE_LANES;
    assign tone_valid[l] = valid_stage2[SLOT] & (phase_stage2 == LANE_PHASE) & input_on;
    assign tone_last[l] = last_stage2[SLOT] & (phase_stage2 == LANE_PHASE) & input_on;
    assign tone_data[l] = weight_result[UNIT];
  end

  assign sym_in_done = done_stage2 & input_on;

  // idle flag on the free-running clock, valid while the input clock is stopped
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      sel_idle <= 1'b0;
    end else begin
      sel_idle <= (state == IDLE) & input_idle & ~|valid_stage1 & ~|valid_stage2 & ~done_stage1 & ~done_stage2;
    end
  end

endmodule
