module tdmap_deparse
  import tdmap_pkg::*;
#(
  parameter int BEAT_SLOTS = 7
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              rd_sym_start,
  input  sym_cfg_t                          rd_cfg,
  output logic [LANES-1:0]                  rd_req,
  input  logic [LANES-1:0]                  rd_valid,
  input  logic [LANES-1:0][WORD_BITS-1:0]   rd_word,
  input  logic [LANES-1:0]                  rd_single,

  output logic                              beat_valid,
  output logic [DEC_BITS-1:0]               beat_data,
  output logic                              beat_first,
  output logic                              beat_last,
  output logic                              beat_half,
  input  logic                              beat_taken,
  input  logic                              port_stall,
  output logic                              xbar_busy
);

  localparam int HALF_BITS = TONE_BITS / 2;
  localparam int BLOCKS = DEC_LLRS / 6;
  localparam int HOLD_SLOTS = 3;

  // symbol start and configuration
  logic       busy;
  logic       start_pending;
  sym_cfg_t   pending_cfg;
  logic       start_now;

  logic [3:0] seg_mask;
  logic [2:0] tones_per_beat;
  logic [4:0] row_words;
  logic       odd_columns;
  logic [2:0] last_beat_tones;
  logic       half_symbol;

  logic [2:0] start_tones_per_beat;
  logic [9:0] start_tones;
  logic [9:0] start_beats;

  // The configuration is parked for a cycle even when the crossbar is idle, which keeps the
  // table lookups off the start decision.
  assign start_now = !busy && start_pending;

  always_comb begin
    start_tones = ru_data_tones(pending_cfg.ru_size);
    case (pending_cfg.seg_mask)
      4'b1111: start_tones_per_beat = 3'd1;
      4'b0011, 4'b1100: start_tones_per_beat = 3'd2;
      default: start_tones_per_beat = 3'd4;
    endcase
    case (start_tones_per_beat)
      3'd1: start_beats = start_tones;
      3'd2: start_beats = {1'b0, start_tones[9:1]};
      default: start_beats = {2'b00, start_tones[9:2]} + {9'd0, start_tones[1]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else if (rd_sym_start) begin
      start_pending <= 1'b1;
    end else if (start_now) begin
      start_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_sym_start) begin
      pending_cfg <= rd_cfg;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_mask <= 4'd0;
      tones_per_beat <= 3'd1;
      row_words <= 5'd0;
      odd_columns <= 1'b0;
      last_beat_tones <= 3'd1;
      half_symbol <= 1'b0;
    end else if (start_now) begin
      seg_mask <= pending_cfg.seg_mask;
      tones_per_beat <= start_tones_per_beat;
      row_words <= ru_word_columns(pending_cfg.ru_size);
      odd_columns <= ru_columns(pending_cfg.ru_size)[0];
      last_beat_tones <= (start_tones_per_beat == 3'd4 && start_tones[1]) ? 3'd2 : start_tones_per_beat;
      half_symbol <= start_tones_per_beat == 3'd4 && start_tones[1];
    end
  end

  // read issue
  logic [8:0] words_left;
  logic       words_remain;
  logic [4:0] column;
  logic       column_last;
  logic [1:0] open_tones;
  logic [1:0] open_age;
  logic [3:0] booked;
  logic       issued;

  logic       next_single;
  logic [1:0] next_tones;
  logic [1:0] open_mask;
  logic [2:0] missing;
  logic [2:0] needed_words;
  logic       must_read;
  logic       opens_beat;
  logic [1:0] new_beats;
  logic [4:0] booked_after;
  logic [4:0] next_booked;
  logic [2:0] room;
  logic       credit;
  logic       grant;
  logic [4:0] next_column;

  // The symbol's short last beat is left out of the open beat's size. A read never passes the
  // symbol's last tone, so the beats booked stay exact and a must read at most comes early.
  assign next_single = odd_columns && column_last;
  assign next_tones = next_single ? 2'd1 : 2'd2;
  assign open_mask = tones_per_beat[1:0] - 2'd1;
  assign missing = tones_per_beat - {1'b0, open_tones};
  assign needed_words = (missing + {2'd0, next_single} + 3'd1) >> 1;

  // A beat whose first tone is already read must be completed by a read issued at most
  // two cycles after that first read, else its oldest word misses the port latency.
  assign must_read = (open_tones != 2'd0) && (open_age != 2'd0 || needed_words > 3'd1);

  assign opens_beat = (open_tones == 2'd0) || ({1'b0, open_tones} + {1'b0, next_tones} > tones_per_beat);
  assign new_beats = (tones_per_beat == 3'd1) ? next_tones : {1'b0, opens_beat};
  assign booked_after = {1'b0, booked} - {4'd0, beat_taken} + {3'd0, new_beats};

  // room[k] is set while k more beats fit without the beat taken in this cycle
  always_comb begin
    case (new_beats)
      2'd0: credit = 1'b1;
      2'd1: credit = room[1] || (beat_taken && room[0]);
      default: credit = room[2] || (beat_taken && room[1]);
    endcase
  end

  assign grant = busy && words_remain && credit && (must_read || (open_tones == 2'd0 && !issued));

  assign next_column = column_last ? 5'd0 : column + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_left <= 9'd0;
      words_remain <= 1'b0;
      column <= 5'd0;
      column_last <= 1'b0;
      open_tones <= 2'd0;
      open_age <= 2'd0;
    end else if (start_now) begin
      words_left <= ru_words(pending_cfg.ru_size);
      words_remain <= 1'b1;
      column <= 5'd0;
      column_last <= 1'b0;
      open_tones <= 2'd0;
      open_age <= 2'd0;
    end else begin
      if (grant) begin
        words_left <= words_left - 9'd1;
        words_remain <= words_left != 9'd1;
        column <= next_column;
        column_last <= next_column == row_words - 5'd1;
        open_tones <= (open_tones + next_tones) & open_mask;
      end
      if (grant && opens_beat) begin
        open_age <= 2'd0;
      end else if (open_age != 2'd3) begin
        open_age <= open_age + 2'd1;
      end
    end
  end

  logic [4:0] booked_kept;

  assign booked_kept = {1'b0, booked} - {4'd0, beat_taken};
  assign next_booked = grant ? booked_after : booked_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      booked <= 4'd0;
      room <= 3'b111;
    end else begin
      booked <= next_booked[3:0];
      for (int k = 0; k < 3; k++) begin
        room[k] <= grant ? booked_after + 5'(k) <= 5'(BEAT_SLOTS) : booked_kept + 5'(k) <= 5'(BEAT_SLOTS);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req <= '0;
      issued <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        rd_req[l] <= grant && seg_mask[l % SEGMENTS];
      end
      issued <= grant;
    end
  end

  // word arrival, two cycles after the read
  logic issued_single;
  logic flight_valid;
  logic flight_single;
  logic arrive_valid;
  logic arrive_single;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_single <= 1'b0;
      flight_valid <= 1'b0;
      flight_single <= 1'b0;
      arrive_valid <= 1'b0;
      arrive_single <= 1'b0;
    end else begin
      issued_single <= grant && next_single;
      flight_valid <= issued;
      flight_single <= issued_single;
      arrive_valid <= flight_valid;
      arrive_single <= flight_single;
    end
  end

  // realignment control, shared by every lane
  logic [1:0] held;
  logic       at_first;
  logic [9:0] beats_left;
  logic       two_left;
  logic       beat_is_last;
  logic [1:0] arrive_tones;
  logic [2:0] available;
  logic [2:0] beat_tones;
  logic       emit;
  logic       leftover;

  assign arrive_tones = !arrive_valid ? 2'd0 : (arrive_single ? 2'd1 : 2'd2);
  assign available = {1'b0, held} + {1'b0, arrive_tones};
  assign beat_tones = beat_is_last ? last_beat_tones : tones_per_beat;

  // The buffer selects fan out to every lane, so they are decided a cycle ahead from the
  // word in flight and come straight from registers.
  logic [1:0] next_held;
  logic       next_busy;
  logic       next_last;
  logic [1:0] next_arrive;
  logic [2:0] next_available;
  logic [2:0] next_beat_tones;
  logic       next_emit;
  logic       next_leftover;

  assign next_held = start_now ? 2'd0 : (emit ? {1'b0, leftover} : available[1:0]);
  assign next_busy = start_now || (busy && !(emit && beat_is_last));
  assign next_last = !start_now && (emit ? two_left : beat_is_last);
  assign next_arrive = !flight_valid ? 2'd0 : (flight_single ? 2'd1 : 2'd2);
  assign next_available = {1'b0, next_held} + {1'b0, next_arrive};
  assign next_beat_tones = next_last ? last_beat_tones : tones_per_beat;
  assign next_emit = next_busy && next_available >= next_beat_tones;
  assign next_leftover = next_emit && next_available > next_beat_tones;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      held <= 2'd0;
      at_first <= 1'b0;
      beats_left <= 10'd0;
      two_left <= 1'b0;
      beat_is_last <= 1'b0;
      emit <= 1'b0;
      leftover <= 1'b0;
    end else begin
      busy <= next_busy;
      held <= next_held;
      beat_is_last <= next_last;
      emit <= next_emit;
      leftover <= next_leftover;
      if (start_now) begin
        at_first <= 1'b1;
        beats_left <= start_beats;
        two_left <= start_beats == 10'd2;
      end else if (emit) begin
        at_first <= 1'b0;
        beats_left <= beats_left - 10'd1;
        two_left <= beats_left == 10'd3;
      end
    end
  end

  // slot selects
  logic [3:0] take_held;
  logic [3:0] take_low;
  logic [3:0] take_high;
  logic [HOLD_SLOTS-1:0] load_low;
  logic [HOLD_SLOTS-1:0] load_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_held <= '0;
      take_low <= '0;
      take_high <= '0;
      load_low <= '0;
      load_high <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        take_held[j] <= j < next_held && j < next_beat_tones && next_emit;
        take_low[j] <= j == next_held && next_arrive != 2'd0 && j < next_beat_tones && next_emit;
        take_high[j] <= j == next_held + 1 && next_arrive == 2'd2 && j < next_beat_tones && next_emit;
      end
      for (int i = 0; i < HOLD_SLOTS; i++) begin
        load_low[i] <= !next_emit && i == next_held && next_arrive != 2'd0;
        load_high[i] <= (!next_emit && i == next_held + 1 && next_arrive == 2'd2) || (next_leftover && i == 0);
      end
    end
  end

  // realignment buffer and beat tones
  logic [LANES-1:0][HOLD_SLOTS-1:0][TONE_BITS-1:0] hold_tone;
  logic [LANES-1:0][3:0][TONE_BITS-1:0] slot_tone;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < HOLD_SLOTS; i++) begin
        if (load_low[i]) begin
          hold_tone[l][i] <= rd_word[l][TONE_BITS-1:0];
        end else if (load_high[i]) begin
          hold_tone[l][i] <= rd_word[l][WORD_BITS-1:TONE_BITS];
        end
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar j = 0; j < 4; j++) begin : g_slot
      logic [TONE_BITS-1:0] from_word;
      assign from_word = {TONE_BITS{take_low[j]}} & rd_word[l][TONE_BITS-1:0]
                       | {TONE_BITS{take_high[j]}} & rd_word[l][WORD_BITS-1:TONE_BITS];
      if (j < HOLD_SLOTS) begin : g_held
        assign slot_tone[l][j] = from_word | {TONE_BITS{take_held[j]}} & hold_tone[l][j];
      end else begin : g_word
        assign slot_tone[l][j] = from_word;
      end
    end
  end

  // segment and stream parser order
  logic       four_segments;
  logic       two_low;
  logic       two_high;
  logic [3:0] one_segment;
  logic [DEC_BITS-1:0] packed_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      four_segments <= 1'b0;
      two_low <= 1'b0;
      two_high <= 1'b0;
      one_segment <= 4'b0000;
    end else if (start_now) begin
      four_segments <= pending_cfg.seg_mask == 4'b1111;
      two_low <= pending_cfg.seg_mask == 4'b0011;
      two_high <= pending_cfg.seg_mask == 4'b1100;
      one_segment <= start_tones_per_beat == 3'd4 ? pending_cfg.seg_mask : 4'b0000;
    end
  end

  always_comb begin
    for (int n = 0; n < BLOCKS; n++) begin
      int s;
      int i;
      int base;
      s = n % 2;
      i = n / 2;
      base = SEGMENTS * s;
      packed_beat[HALF_BITS*n +: HALF_BITS] =
          {HALF_BITS{four_segments}} & slot_tone[base + i % 4][0][HALF_BITS*(i / 4) +: HALF_BITS]
        | {HALF_BITS{two_low}} & slot_tone[base + i % 2][i / 4][HALF_BITS*((i / 2) % 2) +: HALF_BITS]
        | {HALF_BITS{two_high}} & slot_tone[base + 2 + i % 2][i / 4][HALF_BITS*((i / 2) % 2) +: HALF_BITS];
      for (int g = 0; g < SEGMENTS; g++) begin
        packed_beat[HALF_BITS*n +: HALF_BITS] = packed_beat[HALF_BITS*n +: HALF_BITS]
          | {HALF_BITS{one_segment[g]}} & slot_tone[base + g][i / 2][HALF_BITS*(i % 2) +: HALF_BITS];
      end
    end
  end

  // beat register
  logic beat_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_load <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      beat_load <= next_emit;
      beat_valid <= emit;
    end
  end

  // beat_load is a copy of emit that carries the load enable of the beat register, which
  // keeps that fanout off the realignment control
  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_data <= packed_beat;
      beat_first <= at_first;
      beat_last <= beat_is_last;
      beat_half <= beat_is_last && half_symbol;
    end
  end

  assign xbar_busy = busy || start_pending || booked != 4'd0;

  // read-to-port latency: the last beat that a read touches must leave the port within six
  // cycles of the read, unless the port stalled meanwhile
  localparam int CHECK_AGE = 8;
  logic [31:0] booked_total;
  logic [31:0] taken_total;
  logic [CHECK_AGE:0] track_valid;
  logic [CHECK_AGE:0] track_stall;
  logic [CHECK_AGE:0][31:0] track_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      booked_total <= 32'd0;
      taken_total <= 32'd0;
      track_valid <= '0;
      track_stall <= '0;
      track_end <= '0;
    end else begin
      if (grant) begin
        booked_total <= booked_total + 32'(new_beats);
      end
      if (beat_taken) begin
        taken_total <= taken_total + 32'd1;
      end
      track_valid[0] <= grant;
      track_stall[0] <= 1'b0;
      track_end[0] <= booked_total + 32'(new_beats);
      for (int k = 0; k < CHECK_AGE; k++) begin
        track_valid[k + 1] <= track_valid[k];
        track_stall[k + 1] <= track_stall[k] || (k != 0 && port_stall);
        track_end[k + 1] <= track_end[k];
      end
    end
  end

  read_to_port: assert property (@(posedge clk) disable iff (!rst_n)
    track_valid[CHECK_AGE] && !track_stall[CHECK_AGE] |-> taken_total - track_end[CHECK_AGE] < 32'h8000_0000);

  // bank answers
  for (genvar l = 0; l < LANES; l++) begin : g_lane_check
    bank_answer: assert property (@(posedge clk) disable iff (!rst_n)
      seg_mask[l % SEGMENTS] && busy |-> rd_valid[l] == arrive_valid && (!rd_valid[l] || rd_single[l] == arrive_single));
  end

  // scheduling assumptions of the realignment buffer
  leftover_high: assert property (@(posedge clk) disable iff (!rst_n)
    leftover |-> held < beat_tones && arrive_tones == 2'd2 && available == beat_tones + 3'd1);
  hold_room: assert property (@(posedge clk) disable iff (!rst_n)
    busy && !emit |-> available <= 3'(HOLD_SLOTS));
  arrive_in_symbol: assert property (@(posedge clk) disable iff (!rst_n)
    arrive_valid |-> busy);
  booked_room: assert property (@(posedge clk) disable iff (!rst_n)
    booked <= 4'(BEAT_SLOTS));
  start_room: assert property (@(posedge clk) disable iff (!rst_n)
    !(rd_sym_start && start_pending));

endmodule
