module tdmap_regs #(
  parameter int TONE_LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        arst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_irq,
  output logic        fwd_req,
  output logic        fwd_we,
  output logic [9:0]  fwd_addr,
  output logic [31:0] fwd_wdata,
  input  logic        fwd_done,
  input  logic [31:0] fwd_rdata,
  input  logic [5:0]  events
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_ERROR = 10'h004;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h005;
  localparam logic [31:0] ID_VALUE = {28'h7D4A010, 4'(TONE_LANES)};

  typedef enum logic [1:0] {
    IDLE,
    FORWARD,
    ACK
  } state_t;

  state_t      state;
  logic        ack_q;
  logic        irq_q;
  logic        local_access;
  logic        error_write;
  logic [5:0]  error;
  logic [5:0]  irq_enable;
  logic [31:0] local_value;

  assign local_access = cfg_addr == ADDR_ID || cfg_addr == ADDR_ERROR || cfg_addr == ADDR_IRQ_ENABLE;
  assign error_write = state == IDLE && cfg_req && cfg_we && cfg_addr == ADDR_ERROR;

  always_comb begin
    case (cfg_addr)
      ADDR_ID: local_value = ID_VALUE;
      ADDR_ERROR: local_value = {26'd0, error};
      ADDR_IRQ_ENABLE: local_value = {26'd0, irq_enable};
      default: local_value = '0;
    endcase
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ack_q <= 1'b0;
      fwd_req <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (cfg_req && local_access) begin
            ack_q <= 1'b1;
            cfg_rdata <= cfg_we ? '0 : local_value;
            state <= ACK;
          end else if (cfg_req) begin
            fwd_req <= 1'b1;
            state <= FORWARD;
          end
        end
        FORWARD: begin
          if (fwd_done) begin
            fwd_req <= 1'b0;
            ack_q <= 1'b1;
            cfg_rdata <= cfg_we ? '0 : fwd_rdata;
            state <= ACK;
          end
        end
        default: begin
          if (!cfg_req) begin
            ack_q <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // the master holds these until cfg_ack, and the bridge samples them once
  assign fwd_we = cfg_we;
  assign fwd_addr = cfg_addr;
  assign fwd_wdata = cfg_wdata;

  // both outputs fall with the reset pin itself, not at the next edge, so that they are 0 also
  // when the pin is low from power-up and the synchronizer has not yet seen an edge
  assign cfg_ack = ack_q && rst_n && arst_n;
  assign cfg_irq = irq_q && arst_n;

  // local registers
  // an event in the same cycle as a write-one-to-clear of its bit leaves the bit set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
      irq_enable <= '0;
      irq_q <= 1'b0;
    end else begin
      error <= (error & ~(error_write ? cfg_wdata[5:0] : 6'd0)) | events;
      if (state == IDLE && cfg_req && cfg_we && cfg_addr == ADDR_IRQ_ENABLE) begin
        irq_enable <= cfg_wdata[5:0];
      end
      irq_q <= (error & irq_enable) != '0;
    end
  end

endmodule
