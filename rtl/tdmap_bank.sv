module tdmap_bank
  import tdmap_pkg::*;
#(
  parameter int LANE = 0,
  parameter int QUEUE_DEPTH = 20
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 tone_valid,
  input  logic [TONE_BITS-1:0] tone_data,
  input  logic                 tone_last,
  output logic                 bank_room,

  input  logic                 wr_sym_start,
  input  sym_cfg_t             wr_cfg,
  output logic                 wr_done,

  input  logic                 rd_sym_start,
  input  sym_cfg_t             rd_cfg,
  input  logic                 rd_req,
  output logic                 rd_valid,
  output logic [WORD_BITS-1:0] rd_word,
  output logic                 rd_single,
  output logic                 rd_done
);

  localparam int SEGMENT = LANE % SEGMENTS;
  localparam int MAX_DISTANCE = 20;
  localparam int BODY_DEPTH = QUEUE_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(BODY_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  // Room is kept for the eight tones that may follow a falling bank_room, plus the
  // tone at the port and the one in the input register that the count does not see yet.
  // At the default depth of 20 bank_room is high up to 10 queued words, so a queue that
  // grows past 10 with neither port stalling holds det_ready low for a few cycles.
  localparam int ROOM_MARGIN = 10;

  typedef struct packed {
    logic                 last;
    logic                 bank;
    logic [7:0]           row;
    logic [WORD_BITS-1:0] data;
  } entry_t;

  // input register
  logic                 in_start;
  logic [2:0]           in_ru_size;
  logic [8:0]           in_stride;
  logic                 in_valid;
  logic                 in_last;
  logic [TONE_BITS-1:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_start <= 1'b0;
      in_ru_size <= '0;
      in_stride <= '0;
      in_valid <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_start <= wr_sym_start && wr_cfg.seg_mask[SEGMENT];
      if (wr_sym_start) begin
        in_ru_size <= wr_cfg.ru_size;
        in_stride <= wr_cfg.stride;
      end
      in_valid <= tone_valid;
      in_last <= tone_last;
    end
  end

  always_ff @(posedge clk) begin
    if (tone_valid) begin
      in_data <= tone_data;
    end
  end

  // tone position in the write symbol
  logic       wr_active;
  logic [4:0] row;
  logic [4:0] row_max;
  logic [5:0] column;
  logic [5:0] column_max;
  logic       take;
  logic       column_final;
  logic       hold_tone;
  logic       enqueue;

  assign take = in_valid && wr_active;
  assign column_final = (column == column_max);
  assign hold_tone = take && !column[0] && !column_final;
  assign enqueue = take && (column[0] || column_final);

  // A start in the same cycle as a tone belongs after that tone, which still closes
  // the previous symbol.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_active <= 1'b0;
      row <= '0;
      row_max <= '0;
      column <= '0;
      column_max <= '0;
    end else if (in_start) begin
      wr_active <= 1'b1;
      row <= '0;
      row_max <= ru_distance(in_ru_size) - 5'd1;
      column <= '0;
      column_max <= ru_columns(in_ru_size) - 6'd1;
    end else if (take) begin
      if (in_last) begin
        wr_active <= 1'b0;
      end
      if (row == row_max) begin
        row <= '0;
        column <= column + 6'd1;
      end else begin
        row <= row + 5'd1;
      end
    end
  end

  // pairing buffer
  logic [TONE_BITS-1:0] pair_buffer [MAX_DISTANCE];

  always_ff @(posedge clk) begin
    if (hold_tone) begin
      pair_buffer[row] <= in_data;
    end
  end

  // address generator
  logic [7:0] wr_row;
  logic       wr_bank;
  logic       wr_last;
  logic       rd_start;
  logic       read_issue;
  logic [7:0] rd_row;
  logic       rd_bank;
  logic       rd_last;
  logic       rd_word_single;

  assign rd_start = rd_sym_start && rd_cfg.seg_mask[SEGMENT];

  tdmap_addrgen u_addrgen (
    .clk(clk),
    .rst_n(rst_n),
    .wr_load(in_start),
    .wr_ru_size(in_ru_size),
    .wr_stride(in_stride),
    .wr_step(enqueue),
    .wr_row(wr_row),
    .wr_bank(wr_bank),
    .wr_last(wr_last),
    .rd_load(rd_start),
    .rd_ru_size(rd_cfg.ru_size),
    .rd_stride(rd_cfg.stride),
    .rd_step(read_issue),
    .rd_row(rd_row),
    .rd_bank(rd_bank),
    .rd_last(rd_last),
    .rd_single(rd_word_single)
  );

  // word for the queue, padding in the upper half of a single word
  entry_t new_entry;

  assign new_entry.last = wr_last;
  assign new_entry.bank = wr_bank;
  assign new_entry.row = wr_row;
  assign new_entry.data = column[0] ? {in_data, pair_buffer[row]} : {{TONE_BITS{1'b0}}, in_data};

  // write queue, head register in front of a ring
  entry_t                  head;
  logic                    head_valid;
  logic                    head_free;
  entry_t                  body [BODY_DEPTH];
  logic [POINTER_BITS-1:0] body_read;
  logic [POINTER_BITS-1:0] body_write;
  logic [COUNT_BITS-1:0]   body_count;
  logic                    body_empty;
  logic                    push;
  logic                    pop;
  logic                    write_issue;
  logic [COUNT_BITS-1:0]   occupancy;

  // A new word bypasses the ring only into an empty head, so that the write decision
  // does not reach the ring's write enables.
  assign body_empty = (body_count == '0);
  assign head_free = !head_valid || write_issue;
  assign pop = head_free && !body_empty;
  assign push = enqueue && (head_valid || !body_empty);
  assign occupancy = body_count + COUNT_BITS'(head_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      body_read <= '0;
      body_write <= '0;
      body_count <= '0;
      bank_room <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= !body_empty || (enqueue && !head_valid);
      end
      if (push) begin
        body_write <= (body_write == POINTER_BITS'(BODY_DEPTH - 1)) ? '0 : body_write + 1'b1;
      end
      if (pop) begin
        body_read <= (body_read == POINTER_BITS'(BODY_DEPTH - 1)) ? '0 : body_read + 1'b1;
      end
      if (push && !pop) begin
        body_count <= body_count + 1'b1;
      end else if (pop && !push) begin
        body_count <= body_count - 1'b1;
      end
      bank_room <= (occupancy <= COUNT_BITS'(QUEUE_DEPTH - ROOM_MARGIN));
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head <= body[body_read];
    end else if (enqueue && !head_valid) begin
      head <= new_entry;
    end
    if (push) begin
      body[body_write] <= new_entry;
    end
  end

  // symbol order
  logic       write_tag;
  logic       read_tag;
  logic [8:0] write_count;
  logic [9:0] read_count;
  logic       rd_active;
  logic       hazard_clear;
  logic       bank_busy;
  logic       write_closes;
  logic       read_closes;
  logic       ahead_same;
  logic       ahead_read;
  logic       ahead_write;
  logic       ahead_next;

  assign bank_busy = read_issue && (rd_bank == head.bank);
  assign write_issue = head_valid && !bank_busy && hazard_clear;
  assign read_issue = rd_req && rd_active;
  assign write_closes = write_issue && head.last;
  assign read_closes = read_issue && rd_last;

  // A write of the symbol after the one being read waits until that read has passed
  // its position, because both symbols use the same physical word there. The flag is
  // registered, so the three compares below cover each way the counts can step.
  assign ahead_same = read_count > {1'b0, write_count};
  assign ahead_read = read_count >= {1'b0, write_count};
  assign ahead_write = read_count > {1'b0, write_count} + 10'd1;

  always_comb begin
    if (write_closes) begin
      ahead_next = read_issue || (read_count != '0);
    end else if (read_issue && !write_issue) begin
      ahead_next = ahead_read;
    end else if (write_issue && !read_issue) begin
      ahead_next = ahead_write;
    end else begin
      ahead_next = ahead_same;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_tag <= 1'b0;
      write_count <= '0;
      wr_done <= 1'b0;
      read_tag <= 1'b0;
      read_count <= '0;
      rd_active <= 1'b0;
      rd_done <= 1'b0;
      hazard_clear <= 1'b1;
    end else begin
      if (write_issue) begin
        if (head.last) begin
          write_tag <= !write_tag;
          write_count <= '0;
        end else begin
          write_count <= write_count + 9'd1;
        end
      end
      wr_done <= write_closes;

      if (rd_start) begin
        rd_active <= 1'b1;
        read_count <= '0;
      end else if (read_issue) begin
        read_count <= read_count + 10'd1;
        if (rd_last) begin
          rd_active <= 1'b0;
          read_tag <= !read_tag;
        end
      end
      rd_done <= read_closes;

      if (rd_start) begin
        hazard_clear <= (write_tag ^ write_closes) == read_tag;
      end else begin
        hazard_clear <= ((write_tag ^ write_closes) == (read_tag ^ read_closes)) || (rd_active && !read_closes && ahead_next);
      end
    end
  end

  // bank ports
  logic                      read0;
  logic                      read1;
  logic                      write0;
  logic                      write1;
  logic [BANK_DATA_BITS-1:0] write_data;
  logic [BANK_DATA_BITS-1:0] rdata0;
  logic [BANK_DATA_BITS-1:0] rdata1;

  assign read0 = read_issue && !rd_bank;
  assign read1 = read_issue && rd_bank;
  assign write0 = write_issue && !head.bank;
  assign write1 = write_issue && head.bank;
  assign write_data = {{(BANK_DATA_BITS - WORD_BITS){1'b0}}, head.data};

  tdmap_sram_bank u_sram0 (
    .clk(clk),
    .ce(read0 || write0),
    .we(write0),
    .addr(read0 ? rd_row : head.row),
    .wdata(write_data),
    .rdata(rdata0)
  );

  tdmap_sram_bank u_sram1 (
    .clk(clk),
    .ce(read1 || write1),
    .we(write1),
    .addr(read1 ? rd_row : head.row),
    .wdata(write_data),
    .rdata(rdata1)
  );

  // read register
  logic read_pending;
  logic read_bank;
  logic read_single;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_bank <= 1'b0;
      read_single <= 1'b0;
      rd_valid <= 1'b0;
      rd_single <= 1'b0;
    end else begin
      read_pending <= read_issue;
      read_bank <= rd_bank;
      read_single <= read_issue && rd_word_single;
      rd_valid <= read_pending;
      rd_single <= read_single;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rd_word <= read_bank ? rdata1[WORD_BITS-1:0] : rdata0[WORD_BITS-1:0];
    end
  end

  // protocol checks
  hazard_rule: assert property (@(posedge clk) disable iff (!rst_n)
    (write0 || write1) |-> (write_tag == read_tag) || (rd_active && read_count > {1'b0, write_count}));

  read_after_write: assert property (@(posedge clk) disable iff (!rst_n)
    rd_start |-> !rd_active && (write_tag != read_tag));

  queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> (body_count < COUNT_BITS'(BODY_DEPTH)) || pop);

  last_tone: assert property (@(posedge clk) disable iff (!rst_n)
    take |-> in_last == ((row == row_max) && column_final));

endmodule
