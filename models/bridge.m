const
  -- fewest core_clk edges between two cfg_clk edges
  RATIO: 7;

  -- shortest reset pulses, in edges of their own clock
  CFG_RST: 8;
  CORE_RST: 8;

  -- core_rst_n must also span this many cfg_clk edges
  CORE_RST_CFG: 3;

  -- 0 none, 1 cfg side reissues before the acknowledge falls,
  -- 2 cfg side synchronizers cleared by reset and the cfg side resets to idle,
  -- 3 core side ignores a request that falls while it waits,
  -- 4 core event side resets to idle
  FAULT: 0;

type
  token_t: 0..2;
  cfg_state_t: enum { CFG_IDLE, CFG_REQ, CFG_DROP };
  core_state_t: enum { CORE_IDLE, CORE_WAIT, CORE_ACK };
  event_state_t: enum { EVENT_IDLE, EVENT_REQ, EVENT_DROP };

var
  -- clocks and reset pins
  core_edges: 0..RATIO;
  cfg_pin: boolean;
  cfg_held: 0..CFG_RST;
  cfg_rst_s1: boolean;
  cfg_rst_s2: boolean;
  core_pin: boolean;
  core_held: 0..CORE_RST;
  core_held_cfg: 0..CORE_RST_CFG;
  core_rst_s1: boolean;
  core_rst_s2: boolean;
  resets_done: boolean;

  -- cfg side
  cfg_state: cfg_state_t;
  bridge_data: token_t;
  ack_s1: boolean;
  ack_s2: boolean;
  event_req_s1: boolean;
  event_req_s2: boolean;
  event_ack: boolean;

  -- core side
  core_state: core_state_t;
  read_data: token_t;
  req_s1: boolean;
  req_s2: boolean;
  event_state: event_state_t;
  event_pending: boolean;
  event_ack_s1: boolean;
  event_ack_s2: boolean;

  -- access bookkeeping, not hardware
  token: token_t;
  issued: boolean;
  core_token: token_t;
  performed: boolean;
  performed_since_reset: 0..2;
  cancelled: boolean;

function next_token(t: token_t): token_t;
begin
  return (t + 1) % 3;
end;

-- power-on: both resets asserted, every flop at any value
ruleset
  cfg_start: cfg_state_t; core_start: core_state_t; event_start: event_state_t;
  acks: 0..3; reqs: 0..3; event_acks: 0..7; event_reqs: 0..3; pending: boolean
do
startstate "power on"
begin
  core_edges := 0;
  cfg_pin := true;
  cfg_held := 0;
  cfg_rst_s1 := true;
  cfg_rst_s2 := true;
  core_pin := true;
  core_held := 0;
  core_held_cfg := 0;
  core_rst_s1 := true;
  core_rst_s2 := true;
  resets_done := false;

  cfg_state := cfg_start;
  bridge_data := 0;
  ack_s1 := acks % 2 = 1;
  ack_s2 := acks / 2 = 1;
  event_req_s1 := event_reqs % 2 = 1;
  event_req_s2 := event_reqs / 2 = 1;
  event_ack := event_acks / 4 = 1;

  core_state := core_start;
  read_data := 0;
  req_s1 := reqs % 2 = 1;
  req_s2 := reqs / 2 = 1;
  event_state := event_start;
  event_pending := pending;
  event_ack_s1 := event_acks % 2 = 1;
  event_ack_s2 := (event_acks / 2) % 2 = 1;

  token := 0;
  issued := false;
  undefine core_token;
  performed := false;
  performed_since_reset := 0;
  cancelled := false;
end;
end;

-- core_clk edge; allow says the core register or mask access may go ahead this cycle
ruleset allow: boolean; new_error: boolean do
rule "core_clk edge"
  true
==>
var
  request: boolean;
  event_ack_seen: boolean;
  in_reset: boolean;
begin
  request := req_s2;
  event_ack_seen := event_ack_s2;
  in_reset := core_rst_s2;

  -- register access
  if in_reset then
    core_state := CORE_IDLE;
    undefine core_token;
    performed_since_reset := 0;
  else
    switch core_state
    case CORE_IDLE:
      if request then
        core_state := CORE_WAIT;
        core_token := bridge_data;
      end;
    case CORE_WAIT:
      if !request & FAULT != 3 then
        core_state := CORE_IDLE;
        undefine core_token;
      elsif allow then
        assert issued "phantom: core performs an access that was never issued";
        assert bridge_data = core_token "data: address or data changed under the request";
        assert !cancelled | cfg_rst_s2 | cfg_pin "cancel: core performs an access that a cfg reset cancelled";
        read_data := bridge_data;
        if bridge_data = token then
          performed := true;
          assert performed_since_reset = 0 "once: access performed twice";
          performed_since_reset := performed_since_reset + 1;
        end;
        core_state := CORE_ACK;
      end;
    case CORE_ACK:
      if !request then
        core_state := CORE_IDLE;
        undefine core_token;
      end;
    end;
  end;

  -- error event handshake; reset leaves the CORE_RESET event pending
  if in_reset then
    event_state := FAULT = 4 ? EVENT_IDLE : EVENT_DROP;
    event_pending := true;
  else
    switch event_state
    case EVENT_IDLE:
      assert !event_ack_seen "unexpected: event acknowledge while idle";
      if event_pending then
        event_state := EVENT_REQ;
        event_pending := false;
      end;
    case EVENT_REQ:
      if event_ack_seen then
        event_state := EVENT_DROP;
      end;
    case EVENT_DROP:
      if !event_ack_seen then
        event_state := EVENT_IDLE;
      end;
    end;
    if new_error then
      event_pending := true;
    end;
  end;

  -- synchronizers
  req_s2 := req_s1;
  req_s1 := cfg_state = CFG_REQ;
  event_ack_s2 := event_ack_s1;
  event_ack_s1 := event_ack;
  core_rst_s2 := core_rst_s1;
  core_rst_s1 := core_pin;
  if core_pin & core_held < CORE_RST then
    core_held := core_held + 1;
  end;
  if core_edges < RATIO then
    core_edges := core_edges + 1;
  end;
end;
end;

-- cfg_clk edge; issue says the register block starts a core access
ruleset issue: boolean do
rule "cfg_clk edge"
  core_edges = RATIO
==>
var
  ack: boolean;
  event_request: boolean;
  in_reset: boolean;
begin
  ack := ack_s2;
  event_request := event_req_s2;
  in_reset := cfg_rst_s2;
  core_edges := 0;

  -- register access
  if in_reset then
    if cfg_state = CFG_REQ then
      cancelled := true;
    end;
    cfg_state := FAULT = 2 ? CFG_IDLE : CFG_DROP;
  else
    switch cfg_state
    case CFG_IDLE:
      assert !ack "unexpected: acknowledge while idle";
      if issue then
        token := next_token(token);
        issued := true;
        bridge_data := token;
        performed := false;
        performed_since_reset := 0;
        cancelled := false;
        cfg_state := CFG_REQ;
      end;
    case CFG_REQ:
      if ack then
        assert read_data = token "data: access ends with another access's read data";
        assert performed "once: access acknowledged but never performed";
        cfg_state := FAULT = 1 ? CFG_IDLE : CFG_DROP;
      end;
    case CFG_DROP:
      if !ack then
        cfg_state := CFG_IDLE;
      end;
    end;
  end;

  -- error events
  if in_reset then
    event_ack := false;
  elsif event_request & !event_ack then
    event_ack := true;
  elsif !event_request & event_ack then
    event_ack := false;
  end;

  -- synchronizers
  ack_s2 := ack_s1;
  ack_s1 := core_state = CORE_ACK;
  event_req_s2 := event_req_s1;
  event_req_s1 := event_state = EVENT_REQ;
  if FAULT = 2 & in_reset then
    ack_s1 := false;
    ack_s2 := false;
    event_req_s1 := false;
    event_req_s2 := false;
  end;
  cfg_rst_s2 := cfg_rst_s1;
  cfg_rst_s1 := cfg_pin;
  if cfg_pin & cfg_held < CFG_RST then
    cfg_held := cfg_held + 1;
  end;
  if core_pin & core_held_cfg < CORE_RST_CFG then
    core_held_cfg := core_held_cfg + 1;
  end;
end;
end;

-- resets at any moment, asserted asynchronously
rule "cfg_rst_n asserted"
  !cfg_pin & !resets_done
==>
begin
  cfg_pin := true;
  cfg_held := 0;
  cfg_rst_s1 := true;
  cfg_rst_s2 := true;
end;

rule "cfg_rst_n released"
  cfg_pin & cfg_held = CFG_RST
==>
begin
  cfg_pin := false;
  cfg_held := 0;
end;

rule "core_rst_n asserted"
  !core_pin & !resets_done
==>
begin
  core_pin := true;
  core_held := 0;
  core_held_cfg := 0;
  core_rst_s1 := true;
  core_rst_s2 := true;
end;

rule "core_rst_n released"
  core_pin & core_held = CORE_RST & core_held_cfg = CORE_RST_CFG
==>
begin
  core_pin := false;
  core_held := 0;
  core_held_cfg := 0;
end;

-- from here on no reset is asserted, so the drain check sees the protocol alone
rule "no further resets"
  !resets_done
==>
begin
  resets_done := true;
end;

liveness "every access and event drains after the last reset"
  resets_done & !cfg_pin & !core_pin & !cfg_rst_s2 & !core_rst_s2
  & cfg_state = CFG_IDLE & core_state = CORE_IDLE
  & event_state = EVENT_IDLE & !event_pending & !event_ack;
