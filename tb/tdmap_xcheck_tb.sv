`timescale 1ns / 1ps

module tdmap_xcheck_tb;

  localparam int MIN_RESET_EDGES = 8;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic det_valid = 1'b0;
  logic det_first = 1'b0;
  logic [527:0] det_data = '0;
  wire det_ready;
  wire dec_valid;
  logic dec_ready = 1'b1;
  wire [479:0] dec_data;
  wire dec_first;
  wire dec_last;
  wire dec_half;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [9:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire cfg_irq;

  tdmap dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .det_valid(det_valid),
    .det_ready(det_ready),
    .det_first(det_first),
    .det_data(det_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .dec_first(dec_first),
    .dec_last(dec_last),
    .dec_half(dec_half),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_irq(cfg_irq)
  );

  // +reset_edges=0 applies no reset, which the check must catch; one edge already suffices
  // because the synchronizers hold their output low for two more edges
  int reset_edges = MIN_RESET_EDGES;
  int unknown_count = 0;
  bit core_checked = 1'b0;
  bit cfg_checked = 1'b0;

  initial void'($value$plusargs("reset_edges=%d", reset_edges));

  initial begin
    #0.1;
    forever #0.347 core_clk = ~core_clk;
  end

  initial begin
    #1.2381;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // The RTL assertions wait until the core reset has reached the control registers, because
  // before that their disable input is unknown.
  initial begin
    $assertoff;
    wait (core_rst_n === 1'b0);
    repeat (3) @(posedge core_clk);
    $asserton;
  end

  // resets from power-on, each for its own count of rising edges
  // core_rst_n also spans three cfg_clk edges at its minimum length
  initial begin
    if (reset_edges > 0) begin
      core_rst_n = 1'b0;
      fork
        repeat (reset_edges) @(posedge core_clk);
        repeat (reset_edges < 3 ? reset_edges : 3) @(posedge cfg_clk);
      join
      #0.1;
      core_rst_n = 1'b1;
    end
  end

  initial begin
    if (reset_edges > 0) begin
      cfg_rst_n = 1'b0;
      repeat (reset_edges) @(posedge cfg_clk);
      #0.4;
      cfg_rst_n = 1'b1;
    end
  end

  // checks start once the reset has had its minimum length, or at a shorter release
  initial begin
    repeat (reset_edges < MIN_RESET_EDGES ? reset_edges : MIN_RESET_EDGES) @(posedge core_clk);
    core_checked = 1'b1;
  end

  initial begin
    repeat (reset_edges < MIN_RESET_EDGES ? reset_edges : MIN_RESET_EDGES) @(posedge cfg_clk);
    cfg_checked = 1'b1;
  end

  always @(negedge core_clk)
    if (core_checked && $isunknown({det_ready, dec_valid, dec_first, dec_last, dec_half, scan_out})) begin
      unknown_count++;
      if (unknown_count <= 5)
        $error("core outputs unknown at %0.3f ns: det_ready %b dec_valid %b first/last/half %b%b%b scan_out %h",
               $realtime, det_ready, dec_valid, dec_first, dec_last, dec_half, scan_out);
    end

  always @(negedge cfg_clk)
    if (cfg_checked && $isunknown({cfg_ack, cfg_irq})) begin
      unknown_count++;
      if (unknown_count <= 5)
        $error("cfg outputs unknown at %0.3f ns: cfg_ack %b cfg_irq %b", $realtime, cfg_ack, cfg_irq);
    end

  task automatic access(input bit we, input logic [9:0] addr, input logic [31:0] wdata);
    int waited = 0;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    while (cfg_ack !== 1'b1 && waited < 200) begin
      @(negedge cfg_clk);
      waited++;
    end
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0 && waited < 400) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (waited >= 200)
      $error("no complete handshake for address %03h", addr);
  endtask

  // idle cycles and a few accesses in both domains, no symbols because the mask is unknown
  initial begin
    wait (core_checked && cfg_checked);
    wait (core_rst_n === 1'b1 && cfg_rst_n === 1'b1);
    access(1'b0, 10'h000, '0);
    access(1'b1, 10'h005, 32'h3F);
    access(1'b0, 10'h003, '0);
    access(1'b1, 10'h001, 32'h1);
    access(1'b1, 10'h001, 32'h0);
    repeat (400) @(posedge core_clk);
    if (unknown_count == 0)
      $display("XCHECK PASS: no control output unknown after %0d reset edges", reset_edges);
    else
      $display("XCHECK FAIL: %0d unknown samples after %0d reset edges", unknown_count, reset_edges);
    $finish;
  end

endmodule
