`timescale 1ns / 1ps

module tdmap_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 8192;
  localparam int PATTERN = 128;
  localparam real SCAN_PERIOD = 10.0;

  // pins
  logic scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire det_ready;
  wire dec_valid;
  wire [479:0] dec_data;
  wire dec_first;
  wire dec_last;
  wire dec_half;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire cfg_irq;

  // Both functional clocks stay low and both resets inactive, as the tester
  // holds them, so that scan_clk alone clocks the chains through the muxes.
  tdmap dut (
    .core_clk(1'b0),
    .cfg_clk(1'b0),
    .scan_clk(scan_clk),
    .core_rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .det_valid(1'b0),
    .det_ready(det_ready),
    .det_first(1'b0),
    .det_data(528'b0),
    .dec_valid(dec_valid),
    .dec_ready(1'b0),
    .dec_data(dec_data),
    .dec_first(dec_first),
    .dec_last(dec_last),
    .dec_half(dec_half),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(10'b0),
    .cfg_wdata(32'b0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_irq(cfg_irq)
  );

  // chain table: one line a chain, index, length and whether the chain inverts
  int length [CHAINS];
  bit invert [CHAINS];
  bit listed [CHAINS];
  bit sent [CHAINS][MAX_LENGTH + PATTERN];
  logic seen [CHAINS][MAX_LENGTH + PATTERN];

  function automatic bit fits(int chain, int delay, bit flip, int cycles);
    for (int cycle = delay; cycle < cycles; cycle++)
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ flip))
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    string table_file;
    int file;
    int index;
    int chain_length;
    int chain_invert;
    int longest = 0;
    int cycles;
    int failures = 0;
    int seed = 1;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FAIL: no +chains table given");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %s", table_file);
      $finish;
    end
    while ($fscanf(file, "%d %d %d", index, chain_length, chain_invert) == 3) begin
      if (index < 0 || index >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH) begin
        $display("SCAN FAIL: bad table line for chain %0d, length %0d", index, chain_length);
        $finish;
      end
      length[index] = chain_length;
      invert[index] = chain_invert[0];
      listed[index] = 1'b1;
      if (chain_length > longest)
        longest = chain_length;
    end
    $fclose(file);

    // shift
    cycles = longest + PATTERN;
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = $urandom_range(1);
        scan_in[chain] = sent[chain][cycle];
      end
      #(SCAN_PERIOD / 2.0 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = scan_out[chain];
      #1.0 scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
    end

    // Each chain must give back what it was sent after exactly its length,
    // inverted or not as its table line says. Where it does not, the delay
    // and polarity that do fit are searched for the report.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      bit found_flip;
      found = -1;
      found_flip = 1'b0;
      if (!listed[chain]) begin
        $display("SCAN chain %0d FAIL: not in the table", chain);
        failures++;
        continue;
      end
      if (fits(chain, length[chain], invert[chain], cycles)) begin
        $display("SCAN chain %0d PASS: length %0d, inverted %0d", chain, length[chain], invert[chain]);
        continue;
      end
      for (int delay = 0; delay <= cycles - PATTERN && found < 0; delay++)
        for (int flip = 0; flip < 2 && found < 0; flip++)
          if (fits(chain, delay, flip[0], delay + PATTERN)) begin
            found = delay;
            found_flip = flip[0];
          end
      if (found < 0)
        $display("SCAN chain %0d FAIL: length %0d expected, the pattern never came out", chain, length[chain]);
      else
        $display("SCAN chain %0d FAIL: length %0d, inverted %0d expected, came out after %0d cycles, inverted %0d",
                 chain, length[chain], invert[chain], found, found_flip);
      failures++;
    end
    if (failures == 0)
      $display("SCAN PASS: %0d chains, %0d cycles", CHAINS, cycles);
    else
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
