module control_seq_tb;
  import tdmap_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #347 clk = !clk;

  int errors = 0;

  localparam int SYMBOLS = 14;
  int started = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0t ps: %s", $time, message);
  endtask

  logic             reg_start = 1'b0;
  logic             reg_we = 1'b0;
  logic [9:0]       reg_addr = '0;
  logic [31:0]      reg_wdata = '0;
  logic             reg_done;
  logic [31:0]      reg_rdata;
  logic [5:0]       events;
  logic             sym_start = 1'b0;
  logic             sym_in_done = 1'b0;
  logic [LANES-1:0] wr_done = '0;
  logic [LANES-1:0] rd_done = '0;
  logic             out_sym_done = 1'b0;
  logic             start_allow;
  sym_cfg_t         next_cfg;
  logic             mask_req;
  logic             mask_we;
  logic [7:0]       mask_addr;
  logic [31:0]      mask_wdata;
  logic             wr_sym_start;
  sym_cfg_t         wr_cfg;
  logic             rd_sym_start;
  sym_cfg_t         rd_cfg;
  logic             input_on;
  logic             bank0_on;
  logic             bank1_on;
  logic             output_on;
  logic             input_en_next;
  logic             bank0_en_next;
  logic             bank1_en_next;
  logic             output_en_next;

  tdmap_seq u_seq (
    .clk(clk),
    .rst_n(rst_n),
    .reg_start(reg_start),
    .reg_cancel(1'b0),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .events(events),
    .det_valid_seen(started < SYMBOLS),
    .sym_start(sym_start),
    .sym_in_done(sym_in_done),
    .sel_idle(1'b1),
    .err_first_early(1'b0),
    .err_first_late(1'b0),
    .err_tone_count(1'b0),
    .err_mask_code(1'b0),
    .start_allow(start_allow),
    .next_cfg(next_cfg),
    .mask_req(mask_req),
    .mask_we(mask_we),
    .mask_addr(mask_addr),
    .mask_wdata(mask_wdata),
    .mask_done(1'b0),
    .mask_rdata('0),
    .wr_sym_start(wr_sym_start),
    .wr_cfg(wr_cfg),
    .wr_done(wr_done),
    .rd_sym_start(rd_sym_start),
    .rd_cfg(rd_cfg),
    .rd_done(rd_done),
    .out_sym_done(out_sym_done),
    .out_empty(1'b1),
    .input_on(input_on),
    .bank0_on(bank0_on),
    .bank1_on(bank1_on),
    .output_on(output_on),
    .input_en_next(input_en_next),
    .bank0_en_next(bank0_en_next),
    .bank1_en_next(bank1_en_next),
    .output_en_next(output_en_next)
  );

  // enable registers as the clock unit has them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_on <= 1'b1;
      bank0_on <= 1'b1;
      bank1_on <= 1'b1;
      output_on <= 1'b1;
    end else begin
      input_on <= input_en_next;
      bank0_on <= bank0_en_next;
      bank1_on <= bank1_en_next;
      output_on <= output_en_next;
    end
  end

  task automatic write_reg(input logic [9:0] addr, input logic [31:0] wdata);
    @(negedge clk);
    reg_start = 1'b1;
    reg_we = 1'b1;
    reg_addr = addr;
    reg_wdata = wdata;
    @(negedge clk);
    reg_start = 1'b0;
  endtask

  // symbol programme and expected strides
  logic [7:0] programme [SYMBOLS] = '{8'hF5, 8'hF5, 8'hF5, 8'h15, 8'h15, 8'h85, 8'h14, 8'h14, 8'h14,
                                      8'h13, 8'h12, 8'h11, 8'h10, 8'h10};
  int         write_stride [SYMBOLS];
  int         read_stride [SYMBOLS];
  int         written = 0;
  int         read_started = 0;
  int         read_done = 0;
  int         sent = 0;

  function automatic int modulus_of(input logic [2:0] ru);
    return int'(ru_words(ru)) - 1;
  endfunction

  initial begin
    for (int n = 0; n < SYMBOLS; n++) begin
      logic [2:0] ru;
      ru = programme[n][2:0];
      if (n == 0 || programme[n] != programme[n - 1]) begin
        write_stride[n] = 1;
      end else begin
        write_stride[n] = read_stride[n - 1];
      end
      read_stride[n] = (write_stride[n] * int'(ru_distance(ru))) % modulus_of(ru);
    end
  end

  // input side
  initial begin
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    write_reg(10'h001, 32'h1);
    for (int n = 0; n < SYMBOLS; n++) begin
      if (n == 0 || programme[n] != programme[n - 1]) begin
        write_reg(10'h002, {24'd0, programme[n]});
        repeat (2) @(negedge clk);
      end
      while (!start_allow) @(negedge clk);
      if (n > 0 && programme[n] != programme[n - 1] && sent != n) begin
        fail($sformatf("symbol %0d may start with %0d of %0d symbols sent after a change", n, sent, n));
      end
      if (n > 1 && read_done < n - 1) begin
        fail($sformatf("symbol %0d may start before symbol %0d was read", n, n - 2));
      end
      if (next_cfg.stride != 9'(write_stride[n]) || {next_cfg.seg_mask, 1'b0, next_cfg.ru_size} != programme[n]) begin
        fail($sformatf("symbol %0d offered %h/%0d, expected %h/%0d", n, {next_cfg.seg_mask, 1'b0, next_cfg.ru_size},
                       next_cfg.stride, programme[n], write_stride[n]));
      end
      repeat (2) @(negedge clk);
      sym_start = 1'b1;
      @(negedge clk);
      sym_start = 1'b0;
      started++;
      if (!wr_sym_start || wr_cfg.stride != 9'(write_stride[n])) begin
        fail($sformatf("symbol %0d: no wr_sym_start or wrong write stride %0d", n, wr_cfg.stride));
      end
      repeat ($urandom_range(20, 60)) @(negedge clk);
      sym_in_done = 1'b1;
      @(negedge clk);
      sym_in_done = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (wr_cfg.seg_mask[l % SEGMENTS]) begin
          repeat ($urandom_range(0, 5)) @(negedge clk);
          wr_done[l] = 1'b1;
          @(negedge clk);
          wr_done[l] = 1'b0;
        end
      end
      written++;
    end
  end

  // read side
  initial begin
    @(posedge rst_n);
    for (int n = 0; n < SYMBOLS; n++) begin
      while (!rd_sym_start) @(negedge clk);
      if (written <= n) begin
        fail($sformatf("symbol %0d read before its writes were done", n));
      end
      if (read_done != n) begin
        fail($sformatf("symbol %0d read before symbol %0d was read", n, n - 1));
      end
      if (rd_cfg.stride != 9'(read_stride[n]) || {rd_cfg.seg_mask, 1'b0, rd_cfg.ru_size} != programme[n]) begin
        fail($sformatf("symbol %0d read with %h/%0d, expected %h/%0d", n, {rd_cfg.seg_mask, 1'b0, rd_cfg.ru_size},
                       rd_cfg.stride, programme[n], read_stride[n]));
      end
      read_started++;
      repeat ($urandom_range(30, 120)) @(negedge clk);
      for (int l = 0; l < LANES; l++) begin
        if (rd_cfg.seg_mask[l % SEGMENTS]) begin
          rd_done[l] = 1'b1;
        end
      end
      @(negedge clk);
      rd_done = '0;
      read_done++;
      fork
        begin
          repeat ($urandom_range(3, 40)) @(negedge clk);
          out_sym_done = 1'b1;
          @(negedge clk);
          out_sym_done = 1'b0;
          sent++;
        end
      join_none
    end
    repeat (100) @(negedge clk);
    if (input_on || bank0_on || bank1_on || output_on) begin
      fail($sformatf("regional clocks on between symbols: %b", {input_on, bank0_on, bank1_on, output_on}));
    end
    if (errors == 0 && sent == SYMBOLS) begin
      $display("PASS control_seq_tb");
    end else begin
      $display("FAIL control_seq_tb: %0d errors, %0d of %0d symbols sent", errors, sent, SYMBOLS);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #(20_000_000);
    $display("FAIL control_seq_tb: watchdog, %0d started, %0d read", started, read_done);
    $fatal(1);
  end

endmodule
