module tdmap_seq
  import tdmap_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             reg_start,
  input  logic             reg_cancel,
  input  logic             reg_we,
  input  logic [9:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_done,
  output logic [31:0]      reg_rdata,
  output logic [5:0]       events,

  input  logic             det_valid_seen,
  input  logic             sym_start,
  input  logic             sym_in_done,
  input  logic             sel_idle,
  input  logic             err_first_early,
  input  logic             err_first_late,
  input  logic             err_tone_count,
  input  logic             err_mask_code,
  output logic             start_allow,
  output sym_cfg_t         next_cfg,

  output logic             mask_req,
  output logic             mask_we,
  output logic [7:0]       mask_addr,
  output logic [31:0]      mask_wdata,
  input  logic             mask_done,
  input  logic [31:0]      mask_rdata,

  output logic             wr_sym_start,
  output sym_cfg_t         wr_cfg,
  input  logic [LANES-1:0] wr_done,
  output logic             rd_sym_start,
  output sym_cfg_t         rd_cfg,
  input  logic [LANES-1:0] rd_done,

  input  logic             out_sym_done,
  input  logic             out_empty,

  input  logic             input_on,
  input  logic             bank0_on,
  input  logic             bank1_on,
  input  logic             output_on,
  output logic             input_en_next,
  output logic             bank0_en_next,
  output logic             bank1_en_next,
  output logic             output_en_next
);

  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_RU_CFG = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;

  localparam logic [2:0] INPUT_TAIL = 3'd7;
  localparam logic [2:0] BANK_TAIL = 3'd4;
  localparam logic [2:0] OUTPUT_TAIL = 3'd4;

  logic             ctrl_enable;
  logic [2:0]       ru_size;
  logic [3:0]       seg_mask;
  logic             cfg_invalid;
  logic [15:0]      sent_count;
  logic             reset_reported;

  logic             mask_access;
  logic             ru_cfg_ok;
  logic [31:0]      status_word;
  logic [31:0]      read_value;

  logic             mask_pending;
  logic             mask_issue;
  logic             mask_cancel;

  logic             in_busy;
  logic             wr_busy;
  logic [LANES-1:0] wr_lanes;
  logic [LANES-1:0] wr_seen;
  logic [LANES-1:0] wr_seen_next;
  logic             wr_complete;
  logic             rd_pending;
  sym_cfg_t         rd_pending_cfg;
  logic             rd_busy;
  logic [LANES-1:0] rd_lanes;
  logic [LANES-1:0] rd_seen;
  logic [LANES-1:0] rd_seen_next;
  logic             rd_complete;
  logic             rd_go;
  logic [2:0]       sym_count;
  logic [2:0]       out_count;

  logic             layout_valid;
  logic [2:0]       last_ru_size;
  logic [3:0]       last_seg_mask;
  logic             cfg_changed;
  logic             restart;
  logic [8:0]       chain_stride;
  sym_cfg_t         candidate;
  logic [2:0]       allow_history;
  logic             allow_quiet;
  logic             allow_raw;

  logic             mul_busy;
  logic             mul_phase;
  logic [2:0]       mul_count;
  logic [4:0]       mul_distance;
  logic [8:0]       mul_step;
  logic [9:0]       mul_modulus;
  logic [9:0]       mul_acc;
  logic [9:0]       mul_double;
  logic [9:0]       mul_sum;

  logic             input_busy;
  logic             bank_busy;
  logic             output_busy;
  logic [2:0]       input_tail;
  logic [2:0]       bank_tail;
  logic [2:0]       output_tail;

  // register decode
  assign mask_access = reg_addr[9:8] == 2'b01;
  assign ru_cfg_ok = ru_cfg_valid(reg_wdata[2:0], reg_wdata[7:4]);
  assign status_word = {sent_count, 14'd0, !in_busy, sym_count == 3'd0};

  always_comb begin
    case (reg_addr)
      ADDR_CTRL: read_value = {31'd0, ctrl_enable};
      ADDR_RU_CFG: read_value = {24'd0, seg_mask, 1'b0, ru_size};
      ADDR_STATUS: read_value = status_word;
      default: read_value = '0;
    endcase
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ru_size <= RU996;
      seg_mask <= 4'hF;
      cfg_invalid <= 1'b0;
    end else begin
      cfg_invalid <= 1'b0;
      if (reg_start && reg_we && reg_addr == ADDR_CTRL) begin
        ctrl_enable <= reg_wdata[0];
      end
      if (reg_start && reg_we && reg_addr == ADDR_RU_CFG && ru_cfg_ok) begin
        ru_size <= reg_wdata[2:0];
        seg_mask <= reg_wdata[7:4];
      end
      if (reg_start && reg_we && reg_addr == ADDR_RU_CFG && !ru_cfg_ok) begin
        cfg_invalid <= 1'b1;
      end
    end
  end

  // mask access
  // the access goes to the selector only after start_allow has been low for three cycles, so a
  // beat 0 that the input stage took on an older start_allow is already counted in in_busy
  assign mask_issue = mask_pending && !mask_req && !reg_cancel && sel_idle && !in_busy && !sym_start && allow_quiet && input_on;
  assign mask_cancel = mask_pending && !mask_req && reg_cancel;

  always_ff @(posedge clk) begin
    if (reg_start && mask_access) begin
      mask_we <= reg_we;
      mask_addr <= reg_addr[7:0];
      mask_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_pending <= 1'b0;
      mask_req <= 1'b0;
      reg_done <= 1'b0;
    end else begin
      reg_done <= 1'b0;
      if (reg_start && !mask_access) begin
        reg_done <= 1'b1;
      end
      if (reg_start && mask_access) begin
        mask_pending <= 1'b1;
      end
      if (mask_issue) begin
        mask_req <= 1'b1;
      end
      if (mask_req && mask_done) begin
        mask_req <= 1'b0;
        mask_pending <= 1'b0;
        reg_done <= 1'b1;
      end
      if (mask_cancel) begin
        mask_pending <= 1'b0;
        reg_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_start && !mask_access) begin
      reg_rdata <= reg_we ? '0 : read_value;
    end else if (mask_req && mask_done) begin
      reg_rdata <= mask_we ? '0 : mask_rdata;
    end else if (mask_cancel) begin
      reg_rdata <= '0;
    end
  end

  // error events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
      reset_reported <= 1'b0;
    end else begin
      events <= {!reset_reported, cfg_invalid, err_mask_code, err_tone_count, err_first_late, err_first_early};
      reset_reported <= 1'b1;
    end
  end

  // symbol tracking
  assign wr_lanes = {wr_cfg.seg_mask, wr_cfg.seg_mask};
  assign wr_seen_next = wr_seen | (wr_done & wr_lanes);
  assign wr_complete = wr_busy && wr_seen_next == wr_lanes && !mul_busy;
  assign rd_lanes = {rd_cfg.seg_mask, rd_cfg.seg_mask};
  assign rd_seen_next = rd_seen | (rd_done & rd_lanes);
  assign rd_complete = rd_busy && rd_seen_next == rd_lanes;
  assign rd_go = rd_pending && !rd_busy && bank0_on && bank1_on && output_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_busy <= 1'b0;
      wr_busy <= 1'b0;
      wr_seen <= '0;
      wr_sym_start <= 1'b0;
      wr_cfg <= '0;
      rd_pending <= 1'b0;
      rd_pending_cfg <= '0;
      rd_busy <= 1'b0;
      rd_seen <= '0;
      rd_sym_start <= 1'b0;
      rd_cfg <= '0;
      sym_count <= '0;
      out_count <= '0;
      sent_count <= '0;
    end else begin
      wr_sym_start <= sym_start;
      rd_sym_start <= rd_go;
      sym_count <= sym_count + 3'(sym_start) - 3'(out_sym_done);
      out_count <= out_count + 3'(rd_go) - 3'(out_sym_done);
      sent_count <= sent_count + 16'(out_sym_done);

      if (sym_start) begin
        in_busy <= 1'b1;
      end else if (sym_in_done) begin
        in_busy <= 1'b0;
      end

      if (sym_start) begin
        wr_busy <= 1'b1;
        wr_cfg <= next_cfg;
        wr_seen <= '0;
      end else if (wr_complete) begin
        wr_busy <= 1'b0;
        wr_seen <= '0;
      end else if (wr_busy) begin
        wr_seen <= wr_seen_next;
      end

      if (wr_complete) begin
        rd_pending <= 1'b1;
        rd_pending_cfg <= '{seg_mask: wr_cfg.seg_mask, ru_size: wr_cfg.ru_size, stride: chain_stride};
      end else if (rd_go) begin
        rd_pending <= 1'b0;
      end

      if (rd_go) begin
        rd_busy <= 1'b1;
        rd_cfg <= rd_pending_cfg;
        rd_seen <= '0;
      end else if (rd_complete) begin
        rd_busy <= 1'b0;
        rd_seen <= '0;
      end else if (rd_busy) begin
        rd_seen <= rd_seen_next;
      end
    end
  end

  // stride, one modular multiplication a symbol
  // each bit of D, from the top, takes two cycles, a doubling then a conditional add, both
  // reduced mod W-1
  assign mul_double = mul_acc << 1;
  assign mul_sum = mul_acc + 10'(mul_step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_busy <= 1'b0;
      mul_phase <= 1'b0;
      mul_count <= '0;
      chain_stride <= 9'd1;
    end else if (sym_start) begin
      mul_busy <= 1'b1;
      mul_phase <= 1'b0;
      mul_count <= 3'd4;
    end else if (mul_busy && mul_phase) begin
      mul_phase <= 1'b0;
      mul_count <= mul_count - 3'd1;
      if (mul_count == 3'd0) begin
        mul_busy <= 1'b0;
        chain_stride <= mul_distance[4] ? 9'(mul_sum >= mul_modulus ? mul_sum - mul_modulus : mul_sum) : 9'(mul_acc);
      end
    end else if (mul_busy) begin
      mul_phase <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (sym_start) begin
      mul_acc <= '0;
      mul_step <= next_cfg.stride;
      mul_distance <= ru_distance(next_cfg.ru_size);
      mul_modulus <= 10'(ru_words(next_cfg.ru_size)) - 10'd1;
    end else if (mul_busy && !mul_phase) begin
      mul_acc <= mul_double >= mul_modulus ? mul_double - mul_modulus : mul_double;
    end else if (mul_busy) begin
      mul_distance <= mul_distance << 1;
      if (mul_distance[4]) begin
        mul_acc <= mul_sum >= mul_modulus ? mul_sum - mul_modulus : mul_sum;
      end
    end
  end

  // next symbol's configuration
  assign cfg_changed = layout_valid && (seg_mask != last_seg_mask || ru_size != last_ru_size);
  assign restart = !layout_valid || cfg_changed;
  assign candidate = '{seg_mask: seg_mask, ru_size: ru_size, stride: restart ? 9'd1 : chain_stride};
  assign allow_quiet = !start_allow && allow_history == 3'd0;

  assign allow_raw = ctrl_enable
                  && !mask_pending
                  && !(reg_start && mask_access)
                  && !in_busy
                  && sel_idle
                  && !sym_start
                  && !wr_busy
                  && !rd_pending
                  && !mul_busy
                  && (!cfg_changed || sym_count == 3'd0)
                  && next_cfg == candidate;

  // next_cfg changes only after start_allow has been low for three cycles, so a beat 0 taken on
  // an older start_allow still finds the configuration it was offered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_allow <= 1'b0;
      allow_history <= '0;
      next_cfg <= '{seg_mask: 4'hF, ru_size: RU996, stride: 9'd1};
      layout_valid <= 1'b0;
      last_ru_size <= RU996;
      last_seg_mask <= 4'hF;
    end else begin
      start_allow <= allow_raw;
      allow_history <= {allow_history[1:0], start_allow};
      if (allow_quiet) begin
        next_cfg <= candidate;
      end
      if (sym_start) begin
        layout_valid <= 1'b1;
        last_ru_size <= next_cfg.ru_size;
        last_seg_mask <= next_cfg.seg_mask;
      end
    end
  end

  // regional clock enables, one cycle ahead of the enable registers
  // the input gate also stays open until the selector reports idle, because it primes its mask
  // word after reset and after every mask access on the gated clock
  assign input_busy = (det_valid_seen && start_allow) || sym_start || in_busy || mask_pending || !sel_idle;
  assign bank_busy = sym_start || wr_busy || rd_pending || rd_busy;
  assign output_busy = rd_pending || rd_busy || out_count != 3'd0 || !out_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_tail <= '0;
      bank_tail <= '0;
      output_tail <= '0;
    end else begin
      input_tail <= input_busy ? INPUT_TAIL : input_tail - 3'(input_tail != 3'd0);
      bank_tail <= bank_busy ? BANK_TAIL : bank_tail - 3'(bank_tail != 3'd0);
      output_tail <= output_busy ? OUTPUT_TAIL : output_tail - 3'(output_tail != 3'd0);
    end
  end

  assign input_en_next = input_busy || input_tail != 3'd0;
  assign bank0_en_next = bank_busy || bank_tail != 3'd0;
  assign bank1_en_next = bank_busy || bank_tail != 3'd0;
  assign output_en_next = output_busy || output_tail != 3'd0;

endmodule
