module tdmap_input
  import tdmap_pkg::*;
#(
  parameter int TONE_LANES = 4
) (
  input  logic                clk_free,
  input  logic                clk,
  input  logic                rst_n,

  input  logic                det_valid,
  input  logic                det_first,
  input  logic [DET_BITS-1:0] det_data,
  output logic                det_ready,

  input  logic                input_on,
  input  logic                input_en_next,
  input  logic                start_allow,
  input  logic                mask_req,
  input  logic [LANES-1:0]    room,
  output logic                det_valid_seen,
  output logic                sym_start,
  output logic                err_first_early,
  output logic                err_first_late,

  output logic                beat_valid,
  output logic                beat_start,
  output logic                beat_zero,
  output logic [9:0]          beat_bin,
  output logic [DET_BITS-1:0] beat_data,
  output logic                input_quiet,
  output logic                input_idle,
  input  logic                select_free,
  input  logic                beat_pop
);

  localparam int PHASES = (SEGMENTS + TONE_LANES - 1) / TONE_LANES;
  localparam logic [9:0] LAST_BIN = 10'(BINS - 1);

  logic                ready_q;
  logic                ready_next;
  logic                paced;
  logic                take;
  logic                port_valid;
  logic                port_first;
  logic                room_q;
  logic [DET_BITS-1:0] port_data;

  logic                run;
  logic                run_next;
  logic [9:0]          index;
  logic [9:0]          index_next;
  logic                late_now;
  logic                early_now;
  logic                push;
  logic                next_start;
  logic                hold;

  logic [1:0]          queue_count;
  logic [DET_BITS-1:0] queue_data0;
  logic [DET_BITS-1:0] queue_data1;
  logic                queue_start0;
  logic                queue_start1;
  logic                queue_checked0;
  logic                queue_checked1;
  logic                queue_pop;
  logic                load0_port;
  logic                load0_next;
  logic                load1_port;

  logic                symbol_open;
  logic [9:0]          next_bin;
  logic                head_valid;
  logic                kind_start;
  logic                kind_fill;
  logic                kind_normal;
  logic                start_ok;
  logic                held;
  logic                unchecked;
  logic                early_q;
  logic                late_q;

  // port handshake on the free-running clock
  assign det_ready = ready_q & rst_n;
  assign take = det_valid & det_ready;

  // a captured beat waits here while the input clock is stopped
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      paced <= 1'b0;
      port_valid <= 1'b0;
      port_first <= 1'b0;
      det_valid_seen <= 1'b0;
      room_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      paced <= ready_q | (paced & ~input_on);
      port_valid <= take | (port_valid & ~input_on);
      if (take) begin
        port_first <= det_first;
      end
      det_valid_seen <= det_valid | held;
      room_q <= &room;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= det_data;
  end

  // framing of captured beats
  assign late_now = port_valid & ~run & ~port_first;
  assign early_now = port_valid & run & port_first;
  assign push = port_valid & (run | port_first);

  always_comb begin
    run_next = run;
    index_next = index;
    if (port_valid & port_first) begin
      run_next = 1'b1;
      index_next = 10'd1;
    end else if (port_valid & run) begin
      if (index == LAST_BIN) begin
        run_next = 1'b0;
        index_next = 10'd0;
      end else begin
        index_next = index + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      index <= 10'd0;
      early_q <= 1'b0;
      late_q <= 1'b0;
    end else begin
      run <= run_next;
      index <= index_next;
      early_q <= early_now;
      late_q <= late_now;
    end
  end

  assign err_first_early = early_q & input_on;
  assign err_first_late = late_q & input_on;

  // ready for the next beat
  // The beat taken at this edge is not known yet, so the index of the next
  // one is taken as its upper bound. A late beat 0 only costs a cycle.
  assign next_start = ~run_next | (ready_q & (index_next == LAST_BIN));
  assign unchecked = (queue_count != 2'd0 & queue_start0 & ~queue_checked0)
                   | (queue_count == 2'd2 & queue_start1 & ~queue_checked1);
  assign hold = early_now | unchecked;

  always_comb begin
    ready_next = input_en_next & ~hold;
    // with two phases a beat is taken at most every second input clock
    if (PHASES > 1) begin
      ready_next = ready_next & ~ready_q & ~(paced & ~input_on);
    end
    if (next_start) begin
      ready_next = ready_next & start_allow & select_free & ~mask_req;
    end else begin
      ready_next = ready_next & room_q;
    end
  end

  // two-beat queue
  // It holds beat 0 and beat 1 of a symbol whose det_first came early,
  // because both can be taken before det_ready falls.
  assign head_valid = queue_count != 2'd0;
  assign kind_start = head_valid & queue_start0 & ~symbol_open;
  assign kind_fill = head_valid & queue_start0 & symbol_open;
  assign kind_normal = head_valid & ~queue_start0;
  assign queue_pop = beat_pop & ~kind_fill;

  assign load0_port = push & ((queue_count == 2'd0) | (queue_count == 2'd1 & queue_pop));
  assign load0_next = queue_pop & (queue_count == 2'd2);
  assign load1_port = push & ((queue_count == 2'd1 & ~queue_pop) | (queue_count == 2'd2 & queue_pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_start0 <= 1'b0;
      queue_start1 <= 1'b0;
      queue_checked0 <= 1'b0;
      queue_checked1 <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(queue_pop);
      if (load0_port) begin
        queue_start0 <= port_first;
        queue_checked0 <= ~run;
      end else if (load0_next) begin
        queue_start0 <= queue_start1;
        queue_checked0 <= queue_checked1;
      end
      if (load1_port) begin
        queue_start1 <= port_first;
        queue_checked1 <= ~run;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load0_port) begin
      queue_data0 <= port_data;
    end else if (load0_next) begin
      queue_data0 <= queue_data1;
    end
    if (load1_port) begin
      queue_data1 <= port_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push & ~queue_pop & queue_count == 2'd2));
    end
  end

  // beats to the selector
  // Beat 0 taken after an early det_first waits for start_allow, and the
  // symbol before it is first filled up to bin 1023 with zero beats.
  assign start_ok = queue_checked0 | (start_allow & ~mask_req);
  assign held = kind_start & ~queue_checked0;

  assign beat_valid = kind_normal | (kind_fill & room_q) | (kind_start & select_free & start_ok);
  assign beat_start = kind_start;
  assign beat_zero = kind_fill;
  assign beat_bin = next_bin;
  assign beat_data = queue_data0;
  assign sym_start = kind_start & select_free & start_ok & input_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_open <= 1'b0;
      next_bin <= 10'd0;
    end else if (beat_pop) begin
      if (kind_start) begin
        symbol_open <= 1'b1;
        next_bin <= 10'd1;
      end else if (next_bin == LAST_BIN) begin
        symbol_open <= 1'b0;
        next_bin <= 10'd0;
      end else begin
        next_bin <= next_bin + 10'd1;
      end
    end
  end

  assign input_quiet = ~ready_q & ~port_valid & ~symbol_open & (~head_valid | held);
  assign input_idle = ~symbol_open & ((~head_valid & ~port_valid) | held);

endmodule
