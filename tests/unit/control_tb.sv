module control_tb;
  import tdmap_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_HALF = 347;
  localparam int CFG_HALF = 2500;
  localparam int RESET_EDGES = 8;
  localparam int SWEEP = 64;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [9:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_irq;

  int unsigned seed;
  int          errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0t ps: %s", $time, message);
  endtask

  // clocks, cfg_clk at a random phase
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #($urandom_range(1, 2 * CFG_HALF));
    forever #CFG_HALF cfg_clk = !cfg_clk;
  end

  always #CORE_HALF core_clk = !core_clk;

  // units under test
  logic        clk_core;
  logic        clk_cfg;
  logic        clk_input;
  logic        clk_bank0;
  logic        clk_bank1;
  logic        clk_output;
  logic        input_on;
  logic        bank0_on;
  logic        bank1_on;
  logic        output_on;
  logic        input_en_next;
  logic        bank0_en_next;
  logic        bank1_en_next;
  logic        output_en_next;
  logic        core_rst_sync_n;
  logic        cfg_rst_sync_n;

  logic        fwd_req;
  logic        fwd_we;
  logic [9:0]  fwd_addr;
  logic [31:0] fwd_wdata;
  logic        fwd_done;
  logic [31:0] fwd_rdata;
  logic [5:0]  cfg_events;
  logic        reg_start;
  logic        reg_cancel;
  logic        reg_we;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic [5:0]  core_events;

  logic        sel_idle = 1'b1;
  logic [3:0]  errors_in = '0;
  logic        start_allow;
  sym_cfg_t    next_cfg;
  logic        mask_req;
  logic        mask_we;
  logic [7:0]  mask_addr;
  logic [31:0] mask_wdata;
  logic        mask_done;
  logic [31:0] mask_rdata;
  logic        wr_sym_start;
  sym_cfg_t    wr_cfg;
  logic        rd_sym_start;
  sym_cfg_t    rd_cfg;

  tdmap_clocks u_clocks (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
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
    .test_mode(1'b0),
    .rst_n(core_rst_sync_n)
  );

  tdmap_rst_sync u_cfg_rst (
    .clk(clk_cfg),
    .arst_n(cfg_rst_n),
    .test_mode(1'b0),
    .rst_n(cfg_rst_sync_n)
  );

  tdmap_regs #(
    .TONE_LANES(4)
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
    .det_valid_seen(1'b0),
    .sym_start(1'b0),
    .sym_in_done(1'b0),
    .sel_idle(sel_idle),
    .err_first_early(errors_in[0]),
    .err_first_late(errors_in[1]),
    .err_tone_count(errors_in[2]),
    .err_mask_code(errors_in[3]),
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
    .wr_done('0),
    .rd_sym_start(rd_sym_start),
    .rd_cfg(rd_cfg),
    .rd_done('0),
    .out_sym_done(1'b0),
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

  // selector stand-in on the gated input clock
  logic [31:0] mask_memory [256];
  logic [1:0]  mask_wait;
  logic        mask_finished;
  int          mask_writes = 0;

  always_ff @(posedge clk_input) begin
    mask_done <= 1'b0;
    if (!core_rst_sync_n) begin
      mask_wait <= '0;
      mask_finished <= 1'b0;
    end else if (mask_req && !mask_finished) begin
      if (!sel_idle) begin
        fail("mask access issued while the selector is busy");
      end
      mask_wait <= mask_wait + 2'd1;
      if (mask_wait == 2'd2) begin
        mask_done <= 1'b1;
        mask_finished <= 1'b1;
        mask_wait <= '0;
        mask_rdata <= mask_memory[mask_addr];
        if (mask_we) begin
          mask_memory[mask_addr] <= mask_wdata;
          mask_writes <= mask_writes + 1;
        end
      end
    end else if (!mask_req) begin
      mask_finished <= 1'b0;
    end
  end

  // pin rules
  logic ack_before = 1'b0;
  logic req_before = 1'b0;

  always @(negedge cfg_rst_n) begin
    #1;
    if (cfg_ack) begin
      fail("cfg_ack high after cfg_rst_n fell");
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n && cfg_ack) begin
      fail("cfg_ack high in cfg reset");
    end
    if (cfg_rst_n && cfg_ack && !ack_before && !req_before) begin
      fail("cfg_ack rose without a request");
    end
    if (cfg_rst_n && !cfg_ack && ack_before && req_before) begin
      fail("cfg_ack fell under a request");
    end
    ack_before <= cfg_ack;
    req_before <= cfg_req;
  end

  // master, driven and sampled on the falling cfg_clk edge
  // an access ends early when cfg_rst_n falls, as a master in the same reset would
  task automatic access(input logic we, input logic [9:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic done);
    int cycles;
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    done = 1'b0;
    rdata = 'x;
    cycles = 0;
    while (!done && cfg_rst_n && cycles < 4000) begin
      @(negedge cfg_clk);
      cycles++;
      if (cfg_ack && cfg_rst_n) begin
        done = 1'b1;
        rdata = cfg_rdata;
      end
    end
    cfg_req = 1'b0;
    if (cycles >= 4000) begin
      fail($sformatf("no acknowledge for address 0x%03x", addr));
    end
    while (cfg_ack && cfg_rst_n) begin
      @(negedge cfg_clk);
    end
  endtask

  task automatic write_reg(input logic [9:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        done;
    access(1'b1, addr, wdata, rdata, done);
    if (!done) begin
      fail($sformatf("write of 0x%03x cut short", addr));
    end
  endtask

  task automatic expect_reg(input logic [9:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    logic        done;
    access(1'b0, addr, '0, rdata, done);
    if (!done || rdata !== expected) begin
      fail($sformatf("read of 0x%03x gave 0x%08x, expected 0x%08x", addr, rdata, expected));
    end
  endtask

  task automatic pulse_cfg_reset();
    cfg_rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic raise_error(input int index);
    @(posedge clk_core);
    errors_in[index] <= 1'b1;
    @(posedge clk_core);
    errors_in[index] <= 1'b0;
  endtask

  logic [31:0] value;
  logic        finished;
  int          writes_before;

  // both resets are low from time 0, with no edge for the asynchronous clears to see
  initial begin
    repeat (100) begin
      #(CORE_HALF);
      if (cfg_ack !== 1'b0 || cfg_irq !== 1'b0) begin
        fail("cfg_ack or cfg_irq not 0 in the power-on reset");
      end
    end

    // power-on, both resets together, first access in the first cycle after release
    fork
      pulse_core_reset();
      pulse_cfg_reset();
    join
    expect_reg(10'h000, 32'h7D4A0104);
    expect_reg(10'h001, 32'h0);
    expect_reg(10'h002, 32'hF5);
    expect_reg(10'h003, 32'h3);

    // CORE_RESET is dropped when the core side leaves reset first, as the cfg reset clears it
    access(1'b0, 10'h004, '0, value, finished);
    if (!finished || (value !== 32'h0 && value !== 32'h20)) begin
      fail($sformatf("ERROR after power-on reads 0x%08x", value));
    end
    write_reg(10'h004, 32'h20);
    expect_reg(10'h004, 32'h0);
    if (cfg_irq) begin
      fail("cfg_irq after reset");
    end

    // core registers
    write_reg(10'h001, 32'h1);
    expect_reg(10'h001, 32'h1);
    write_reg(10'h002, 32'h12);
    expect_reg(10'h002, 32'h12);
    write_reg(10'h002, 32'h34);
    expect_reg(10'h002, 32'h12);
    expect_reg(10'h004, 32'h10);
    write_reg(10'h002, 32'h0F5);
    expect_reg(10'h002, 32'hF5);
    expect_reg(10'h006, 32'h0);
    write_reg(10'h3FF, 32'hFFFF_FFFF);
    expect_reg(10'h3FF, 32'h0);
    write_reg(10'h003, 32'hFFFF_FFFF);
    expect_reg(10'h003, 32'h3);

    // error events and the interrupt
    raise_error(0);
    raise_error(1);
    raise_error(2);
    raise_error(3);
    repeat (200) @(posedge core_clk);
    expect_reg(10'h004, 32'h1F);
    write_reg(10'h005, 32'h04);
    repeat (2) @(negedge cfg_clk);
    if (!cfg_irq) begin
      fail("cfg_irq low with ERROR.TONE_COUNT enabled");
    end
    write_reg(10'h004, 32'h04);
    repeat (2) @(negedge cfg_clk);
    if (cfg_irq) begin
      fail("cfg_irq high after ERROR.TONE_COUNT was cleared");
    end
    write_reg(10'h004, 32'h3F);
    write_reg(10'h005, 32'h00);

    // mask, idle and while the selector is busy
    write_reg(10'h105, 32'hA5A5_1234);
    expect_reg(10'h105, 32'hA5A5_1234);
    write_reg(10'h1FF, 32'h0F0F_F0F0);
    expect_reg(10'h1FF, 32'h0F0F_F0F0);
    expect_reg(10'h105, 32'hA5A5_1234);
    sel_idle = 1'b0;
    fork
      write_reg(10'h106, 32'h6);
      begin
        repeat (20) @(negedge cfg_clk);
        if (mask_writes != 2) begin
          fail("mask write did not wait for the selector");
        end
        sel_idle = 1'b1;
      end
    join
    expect_reg(10'h106, 32'h6);

    // cfg reset in every core cycle of a transfer
    for (int offset = 0; offset < SWEEP; offset++) begin
      @(negedge cfg_clk);
      writes_before = mask_writes;
      sel_idle = offset % 3 != 2;
      fork
        begin
          case (offset % 3)
            0: access(1'b1, 10'h001, 32'(offset % 2), value, finished);
            1: access(1'b0, 10'h002, '0, value, finished);
            default: access(1'b1, 10'h110, 32'hDEAD_0000 + offset, value, finished);
          endcase
        end
        begin
          repeat (offset) @(posedge core_clk);
          #($urandom_range(0, 2 * CORE_HALF - 1));
          pulse_cfg_reset();
        end
      join
      write_reg(10'h001, 32'(offset % 2));
      expect_reg(10'h001, 32'(offset % 2));
      expect_reg(10'h004, 32'h0);
      if (offset % 3 == 2) begin
        sel_idle = 1'b1;
        repeat (40) @(posedge core_clk);
        if (mask_writes != writes_before) begin
          fail($sformatf("mask write waiting at a cfg reset went ahead (offset %0d)", offset));
        end
      end
    end
    sel_idle = 1'b1;
    write_reg(10'h110, 32'h1234_5678);
    expect_reg(10'h110, 32'h1234_5678);

    // core reset in every core cycle of a transfer
    for (int offset = 0; offset < SWEEP; offset++) begin
      write_reg(10'h002, 32'h15);
      fork
        access(1'b0, 10'h002, '0, value, finished);
        begin
          repeat (offset) @(posedge core_clk);
          #($urandom_range(0, 2 * CORE_HALF - 1));
          pulse_core_reset();
        end
      join
      if (!finished || (value !== 32'h15 && value !== 32'hF5)) begin
        fail($sformatf("access across a core reset gave 0x%08x (offset %0d)", value, offset));
      end
      expect_reg(10'h002, 32'hF5);
      expect_reg(10'h001, 32'h0);
      expect_reg(10'h004, 32'h20);
      write_reg(10'h004, 32'h20);
    end

    // an access in the first cycle after a core reset
    fork
      pulse_core_reset();
      begin
        @(posedge core_rst_n);
        @(negedge cfg_clk);
        expect_reg(10'h001, 32'h0);
      end
    join
    expect_reg(10'h105, 32'hA5A5_1234);

    if (errors == 0) begin
      $display("PASS control_tb seed %0d", seed);
    end else begin
      $display("FAIL control_tb seed %0d: %0d errors", seed, errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #(50_000_000);
    $display("FAIL control_tb: watchdog");
    $fatal(1);
  end

endmodule
