module tdmap_output
  import tdmap_pkg::*;
#(
  parameter int BEAT_SLOTS = 7
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                beat_valid,
  input  logic [DEC_BITS-1:0] beat_data,
  input  logic                beat_first,
  input  logic                beat_last,
  input  logic                beat_half,
  output logic                beat_taken,
  output logic                port_stall,
  input  logic                xbar_busy,

  output logic                dec_valid,
  input  logic                dec_ready,
  output logic [DEC_BITS-1:0] dec_data,
  output logic                dec_first,
  output logic                dec_last,
  output logic                dec_half,

  output logic                out_empty,
  output logic                out_sym_done
);

  localparam int QUEUE = BEAT_SLOTS - 1;
  localparam int ENTRY_BITS = DEC_BITS + 3;
  localparam int POINTER_BITS = $clog2(QUEUE);

  typedef logic [ENTRY_BITS-1:0] entry_t;

  // skid queue behind the port register
  entry_t                  queue [QUEUE];
  logic [QUEUE-1:0]        write_slot;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   queued;
  logic [POINTER_BITS:0]   next_queued;
  logic                    queue_filled;

  logic   port_valid;
  entry_t port_entry;
  entry_t queue_head;
  entry_t incoming;
  logic   port_load;
  logic   advance;
  logic   take;

  assign incoming = {beat_half, beat_last, beat_first, beat_data};
  assign take = port_valid && dec_ready;
  assign port_load = !port_valid || dec_ready;
  assign advance = port_load && (queue_filled || beat_valid);
  assign next_queued = queued + (POINTER_BITS + 1)'(beat_valid) - (POINTER_BITS + 1)'(advance);

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE; k++) begin
      if (beat_valid && write_slot[k]) begin
        queue[k] <= incoming;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= QUEUE'(1);
      read_pointer <= '0;
      queued <= '0;
      queue_filled <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_slot <= {write_slot[QUEUE-2:0], write_slot[QUEUE-1]};
      end
      if (advance) begin
        read_pointer <= read_pointer == POINTER_BITS'(QUEUE - 1) ? '0 : read_pointer + 1'b1;
      end
      queued <= next_queued;
      queue_filled <= next_queued != '0;
    end
  end

  always_comb begin
    queue_head = '0;
    for (int k = 0; k < QUEUE; k++) begin
      queue_head = queue_head | {ENTRY_BITS{read_pointer == POINTER_BITS'(k)}} & queue[k];
    end
  end

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (port_load) begin
      port_valid <= queue_filled || beat_valid;
    end
  end

  // an emptied port register loads zeros, so the data reads 0 between beats
  always_ff @(posedge clk) begin
    if (port_load || !rst_n) begin
      port_entry <= advance && rst_n ? (queue_filled ? queue_head : incoming) : '0;
    end
  end

  // The synchronizer output is asserted asynchronously, so dec_valid falls with it rather
  // than at the next edge. The data bits are cleared at that edge instead, which keeps the
  // reset off the 480 data pins.
  assign dec_valid = port_valid && rst_n;
  assign dec_data = port_entry[DEC_BITS-1:0];
  assign dec_first = port_entry[DEC_BITS] && dec_valid;
  assign dec_last = port_entry[DEC_BITS+1] && dec_valid;
  assign dec_half = port_entry[DEC_BITS+2] && dec_valid;

  // status to the crossbar and the sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_taken <= 1'b0;
      port_stall <= 1'b0;
      out_sym_done <= 1'b0;
      out_empty <= 1'b1;
    end else begin
      beat_taken <= take;
      port_stall <= port_valid && !dec_ready;
      out_sym_done <= take && port_entry[DEC_BITS+1];
      out_empty <= !xbar_busy && !beat_valid && !queue_filled && !port_valid;
    end
  end

  queue_room: assert property (@(posedge clk) disable iff (!rst_n)
    beat_valid |-> queued < (POINTER_BITS + 1)'(QUEUE) || advance);
  port_hold: assert property (@(posedge clk) disable iff (!rst_n)
    dec_valid && !dec_ready |=> dec_valid && $stable(dec_data) && $stable(dec_first) && $stable(dec_last) && $stable(dec_half));

endmodule
