module tdmap_cfg_bridge (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        fwd_req,
  input  logic        fwd_we,
  input  logic [9:0]  fwd_addr,
  input  logic [31:0] fwd_wdata,
  output logic        fwd_done,
  output logic [31:0] fwd_rdata,
  output logic [5:0]  cfg_events,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        reg_start,
  output logic        reg_cancel,
  output logic        reg_we,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic [5:0]  core_events
);

  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_REQ,
    CFG_RELEASE
  } cfg_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  cfg_state_t  cfg_state;
  logic        req_q;
  logic        hold_we;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_seen;
  logic        core_idle_seen;
  logic        event_req_seen;
  logic        event_ack_q;

  core_state_t core_state;
  logic        ack_q;
  logic        cancelled;
  logic        core_idle;
  logic [31:0] rdata_hold;
  logic        req_seen;
  logic        cfg_running;
  logic        cancel_now;
  logic        event_req_q;
  logic        event_ack_seen;
  logic [5:0]  event_pending;
  logic [5:0]  event_hold;
  logic        event_launch;
  logic        cfg_was_running;
  logic        cfg_reset_start;

  // cfg side, access request
  // hold_* have no reset, so a cfg reset in mid-access leaves them stable under a request that
  // the core side may still be sampling
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_state <= CFG_IDLE;
      req_q <= 1'b0;
      fwd_done <= 1'b0;
    end else begin
      fwd_done <= 1'b0;
      case (cfg_state)
        CFG_IDLE: begin
          if (fwd_req && !ack_seen && core_idle_seen) begin
            req_q <= 1'b1;
            cfg_state <= CFG_REQ;
          end
        end
        CFG_REQ: begin
          if (ack_seen) begin
            req_q <= 1'b0;
            fwd_done <= 1'b1;
            cfg_state <= CFG_RELEASE;
          end
        end
        default: begin
          if (!ack_seen) begin
            cfg_state <= CFG_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_state == CFG_IDLE && fwd_req && !ack_seen && core_idle_seen && cfg_rst_n) begin
      hold_we <= fwd_we;
      hold_addr <= fwd_addr;
      hold_wdata <= fwd_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_state == CFG_REQ && ack_seen) begin
      fwd_rdata <= rdata_hold;
    end
  end

  // cfg side, events
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      event_ack_q <= 1'b0;
      cfg_events <= '0;
    end else begin
      cfg_events <= '0;
      if (event_req_seen && !event_ack_q) begin
        event_ack_q <= 1'b1;
        cfg_events <= event_hold;
      end else if (!event_req_seen && event_ack_q) begin
        event_ack_q <= 1'b0;
      end
    end
  end

  // crossings into cfg_clk
  tdmap_sync #(
    .WIDTH(1)
  ) u_sync_ack (
    .clk(cfg_clk),
    .d(ack_q),
    .q(ack_seen)
  );

  tdmap_sync #(
    .WIDTH(1)
  ) u_sync_idle (
    .clk(cfg_clk),
    .d(core_idle),
    .q(core_idle_seen)
  );

  tdmap_sync #(
    .WIDTH(1)
  ) u_sync_event_req (
    .clk(cfg_clk),
    .d(event_req_q),
    .q(event_req_seen)
  );

  // crossings into core_clk
  tdmap_sync #(
    .WIDTH(1)
  ) u_sync_req (
    .clk(core_clk),
    .d(req_q),
    .q(req_seen)
  );

  tdmap_sync #(
    .WIDTH(1)
  ) u_sync_cfg_reset (
    .clk(core_clk),
    .d(cfg_rst_n),
    .q(cfg_running)
  );

  tdmap_sync #(
    .WIDTH(1)
  ) u_sync_event_ack (
    .clk(core_clk),
    .d(event_ack_q),
    .q(event_ack_seen)
  );

  // core side, access
  // a cfg reset or a withdrawn request cancels an access that the sequencer still holds; the
  // sequencer answers at once unless the mask access is already with the selector
  // One rising cfg_clk edge of cfg_rst_n, with core_clk running, is enough for this handshake.
  // The cfg synchronizer then holds the cfg side for two more edges, long enough for the core
  // side to see req_q and the event handshake fall and to report busy before any new request.
  assign cancel_now = !req_seen || !cfg_running;

  // idle goes through a register of its own, because a decode of the state could glitch
  // into the cfg synchronizer
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_idle <= 1'b1;
    end else begin
      core_idle <= core_state == CORE_IDLE;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      ack_q <= 1'b0;
      cancelled <= 1'b0;
      reg_start <= 1'b0;
    end else begin
      reg_start <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (req_seen && cfg_running) begin
            reg_start <= 1'b1;
            cancelled <= 1'b0;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (cancel_now) begin
            cancelled <= 1'b1;
          end
          if (reg_done && (cancelled || cancel_now)) begin
            core_state <= CORE_IDLE;
          end else if (reg_done) begin
            ack_q <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        default: begin
          if (cancel_now) begin
            ack_q <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  assign reg_cancel = cancelled;

  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && req_seen && cfg_running && core_rst_n) begin
      reg_we <= hold_we;
      reg_addr <= hold_addr;
      reg_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_state == CORE_BUSY && reg_done) begin
      rdata_hold <= reg_rdata;
    end
  end

  // core side, events
  // a cfg reset clears ERROR, so events pending or in flight when the core side sees it begin
  // are dropped, and those raised during it wait for its end; the cfg side leaves reset only
  // after the dropped request has reached it as 0
  assign cfg_reset_start = cfg_was_running && !cfg_running;
  assign event_launch = !event_req_q && !event_ack_seen && event_pending != '0 && cfg_running;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_was_running <= 1'b0;
    end else begin
      cfg_was_running <= cfg_running;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_req_q <= 1'b0;
      event_pending <= '0;
    end else if (cfg_reset_start || !cfg_running) begin
      event_req_q <= 1'b0;
      event_pending <= cfg_reset_start ? core_events : event_pending | core_events;
    end else begin
      if (event_launch) begin
        event_req_q <= 1'b1;
        event_pending <= core_events;
      end else begin
        event_pending <= event_pending | core_events;
      end
      if (event_req_q && event_ack_seen) begin
        event_req_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (event_launch && core_rst_n) begin
      event_hold <= event_pending;
    end
  end

endmodule
