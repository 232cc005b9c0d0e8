module tdmap_addrgen
  import tdmap_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       wr_load,
  input  logic [2:0] wr_ru_size,
  input  logic [8:0] wr_stride,
  input  logic       wr_step,
  output logic [7:0] wr_row,
  output logic       wr_bank,
  output logic       wr_last,

  input  logic       rd_load,
  input  logic [2:0] rd_ru_size,
  input  logic [8:0] rd_stride,
  input  logic       rd_step,
  output logic [7:0] rd_row,
  output logic       rd_bank,
  output logic       rd_last,
  output logic       rd_single
);

  // bank of physical word p is p[0] ^ p[1] ^ ... ^ p[8], its row is p[8:1]
  function automatic logic bank_of(input logic [8:0] addr);
    return ^addr;
  endfunction

  // (addr + stride) mod modulus, for addr and stride below modulus
  function automatic logic [8:0] add_mod(input logic [8:0] addr, input logic [8:0] stride, input logic [8:0] modulus);
    logic [9:0] sum;
    logic [9:0] wrapped;
    sum = {1'b0, addr} + {1'b0, stride};
    wrapped = sum - {1'b0, modulus};
    return wrapped[9] ? sum[8:0] : wrapped[8:0];
  endfunction

  // write order
  logic [8:0] wr_modulus;
  logic [8:0] wr_step_size;
  logic [8:0] wr_next;
  logic [8:0] wr_left;
  logic [8:0] wr_target;

  assign wr_target = (wr_left == 9'd1) ? wr_modulus : wr_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_modulus <= '0;
      wr_step_size <= '0;
      wr_next <= '0;
      wr_left <= '0;
      wr_row <= '0;
      wr_bank <= 1'b0;
      wr_last <= 1'b0;
    end else if (wr_load) begin
      wr_modulus <= ru_words(wr_ru_size) - 9'd1;
      wr_step_size <= wr_stride;
      wr_next <= wr_stride;
      wr_left <= ru_words(wr_ru_size) - 9'd1;
      wr_row <= '0;
      wr_bank <= 1'b0;
      wr_last <= 1'b0;
    end else if (wr_step) begin
      wr_next <= add_mod(wr_next, wr_step_size, wr_modulus);
      wr_left <= wr_left - 9'd1;
      wr_row <= wr_target[8:1];
      wr_bank <= bank_of(wr_target);
      wr_last <= (wr_left == 9'd1);
    end
  end

  // read order
  logic [8:0] rd_modulus;
  logic [8:0] rd_step_size;
  logic [8:0] rd_next;
  logic [8:0] rd_left;
  logic [8:0] rd_target;
  logic [4:0] rd_column;
  logic [4:0] rd_column_max;
  logic       rd_padded;

  assign rd_target = (rd_left == 9'd1) ? rd_modulus : rd_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_modulus <= '0;
      rd_step_size <= '0;
      rd_next <= '0;
      rd_left <= '0;
      rd_row <= '0;
      rd_bank <= 1'b0;
      rd_last <= 1'b0;
      rd_column <= '0;
      rd_column_max <= '0;
      rd_padded <= 1'b0;
      rd_single <= 1'b0;
    end else if (rd_load) begin
      rd_modulus <= ru_words(rd_ru_size) - 9'd1;
      rd_step_size <= rd_stride;
      rd_next <= rd_stride;
      rd_left <= ru_words(rd_ru_size) - 9'd1;
      rd_row <= '0;
      rd_bank <= 1'b0;
      rd_last <= 1'b0;
      rd_column <= '0;
      rd_column_max <= ru_word_columns(rd_ru_size) - 5'd1;
      rd_padded <= ru_columns(rd_ru_size) != {ru_word_columns(rd_ru_size), 1'b0};
      rd_single <= 1'b0;
    end else if (rd_step) begin
      rd_next <= add_mod(rd_next, rd_step_size, rd_modulus);
      rd_left <= rd_left - 9'd1;
      rd_row <= rd_target[8:1];
      rd_bank <= bank_of(rd_target);
      rd_last <= (rd_left == 9'd1);
      if (rd_column == rd_column_max) begin
        rd_column <= '0;
      end else begin
        rd_column <= rd_column + 5'd1;
      end
      rd_single <= rd_padded && (rd_column + 5'd1 == rd_column_max);
    end
  end

endmodule
