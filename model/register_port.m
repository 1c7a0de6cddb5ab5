const
  HOLD_CYCLES : 24;      -- in-reset level outlasts the core reset
  ARM_IN_HOLD : false;   -- core arms on a low request seen in its hold
  RDATA_RESET : false;   -- core reset clears the read-data register
  WAIT_ACK_LOW : true;   -- port raises no request while it sees ack high
  SAMPLE_AT_RELEASE : true;  -- fields also sampled at the edge that releases done
  ACK_NEEDS_REQUEST : true;  -- reg_ack needs reg_req high at the edge
  ACK_HIDE_TICKS : 4;    -- reg_clk edges after the in-reset level rises
  WAIT_LIMIT : 8;        -- reg_clk edges an access may wait with no reset
  CLK_EDGES : 6;         -- clk edges between two reg_clk edges, or one more

type
  access_t : 0..2;                   -- access number modulo 3
  data_t : 0..3;                     -- access number, or 3 after a reset
  hold_t : 0..HOLD_CYCLES;
  phase_t : 0..CLK_EDGES + 1;
  age_t : 0..ACK_HIDE_TICKS;
  wait_t : 0..WAIT_LIMIT;
  master_state_t : enum { MASTER_IDLE, MASTER_REQUEST, MASTER_HOLD, MASTER_DONE };

var
  -- clocks
  core_phase : phase_t;              -- clk edges since the last reg_clk edge

  -- master on the register port
  master : master_state_t;
  master_access : access_t;
  reg_req : boolean;

  -- register-port domain
  register_reset : boolean;          -- synchronized reg_rst_n, asserted
  request_sample : boolean;          -- reg_req at the last edge
  pending : boolean;                 -- access taken, not yet acknowledged
  done : boolean;                    -- acknowledged, reg_req still seen high
  request : boolean;                 -- request to the core
  reg_ack : boolean;
  sample_address : access_t;         -- master's fields, sampled with reg_req
  address : access_t;                -- held for the core, qualified
  reg_rdata : data_t;
  ack_stage1 : boolean;
  ack_stage2 : boolean;
  in_reset_stage1 : boolean;
  in_reset_stage2 : boolean;

  -- core domain
  core_reset : boolean;              -- synchronized rst_n, asserted
  hold : hold_t;
  in_reset : boolean;                -- level sent to the port
  request_stage1 : boolean;
  request_stage2 : boolean;
  armed : boolean;                   -- request seen low since reset or access
  core_ack : boolean;
  read_data : data_t;                -- held for the port, qualified

  -- settle windows of the crossings
  request_fresh : boolean;
  address_fresh : boolean;
  ack_fresh : boolean;
  in_reset_fresh : boolean;
  read_data_fresh : boolean;

  -- checks
  performed : 0..2;                  -- performances of the current access, 2 for more
  performed_since_reset : 0..1;
  core_reset_cut : boolean;          -- a core reset met the current access
  abandoned : boolean;               -- an access cut by reg_rst_n may still run
  abandoned_access : access_t;
  recovering : boolean;              -- after reg_rst_n, until ack is seen low
  reset_age : age_t;                 -- reg_clk edges since in_reset rose
  waited : wait_t;                   -- reg_clk edges the master has waited

startstate "both domains just out of reset"
begin
  core_phase := 0;
  master := MASTER_IDLE;
  master_access := 0;
  reg_req := false;
  register_reset := false;
  request_sample := false;
  pending := false;
  done := false;
  request := false;
  reg_ack := false;
  sample_address := 0;
  address := 0;
  undefine reg_rdata;
  ack_stage1 := false;
  ack_stage2 := false;
  in_reset_stage1 := false;
  in_reset_stage2 := false;
  core_reset := false;
  hold := 0;
  in_reset := false;
  request_stage1 := false;
  request_stage2 := false;
  armed := true;
  core_ack := false;
  read_data := 3;
  request_fresh := false;
  address_fresh := false;
  ack_fresh := false;
  in_reset_fresh := false;
  read_data_fresh := false;
  performed := 0;
  performed_since_reset := 0;
  core_reset_cut := false;
  abandoned := false;
  undefine abandoned_access;
  recovering := false;
  undefine reset_age;
  undefine waited;
end;

-- CORE CLOCK EDGE
-- Six or seven clk edges fall between two reg_clk edges (0.7407 ns against
-- 5.0 ns). A synchronizer's first stage may settle either way when its input
-- changed in the last source period before the edge, so each crossing takes
-- one to two receiving cycles and may lose a shorter pulse.
ruleset settle : boolean; reset_next : boolean do
rule "clk edge"
  core_phase < CLK_EDGES + 1
==>
var
  next_stage1 : boolean;
  next_ack : boolean;
  next_armed : boolean;
  next_hold : hold_t;
  next_in_reset : boolean;
  next_read_data : data_t;
begin
  -- request synchronizer
  if request_fresh then
    next_stage1 := settle;
  else
    next_stage1 := request;
  endif;

  next_ack := core_ack;
  next_armed := armed;
  next_hold := hold;
  next_read_data := read_data;

  if core_reset then
    next_ack := false;
    next_armed := false;
    next_hold := HOLD_CYCLES;
    if RDATA_RESET then
      next_read_data := 3;
    endif;
  elsif hold > 0 then
    next_hold := hold - 1;
    if ARM_IN_HOLD & !request_stage2 then
      next_armed := true;
    endif;
  elsif core_ack then
    if !request_stage2 then
      next_ack := false;
      next_armed := true;
    endif;
  elsif !request_stage2 then
    next_armed := true;
  elsif armed then
    -- access takes effect
    assert !address_fresh "core sampled the address while it changed";
    if master = MASTER_REQUEST & address = master_access then
      assert performed_since_reset = 0 "access took effect twice between core resets";
      assert core_reset_cut | performed = 0 "access repeated without a reset";
      if performed < 2 then
        performed := performed + 1;
      endif;
      performed_since_reset := 1;
    elsif abandoned & address = abandoned_access then
      abandoned := false;
      undefine abandoned_access;
    else
      error "core performed an access that is not outstanding";
    endif;
    next_ack := true;
    next_armed := false;
    next_read_data := address;
  endif;

  next_in_reset := core_reset | hold > 0;

  -- settle windows seen by reg_clk
  ack_fresh := next_ack != core_ack;
  in_reset_fresh := next_in_reset != in_reset;
  read_data_fresh := next_read_data != read_data;
  request_fresh := false;
  address_fresh := false;

  if next_in_reset & !in_reset then
    reset_age := 0;
  elsif !next_in_reset then
    undefine reset_age;
  endif;

  if core_reset & master = MASTER_REQUEST then
    core_reset_cut := true;
  endif;
  if core_reset then
    performed_since_reset := 0;
  endif;

  request_stage2 := request_stage1;
  request_stage1 := next_stage1;
  core_ack := next_ack;
  armed := next_armed;
  hold := next_hold;
  read_data := next_read_data;
  in_reset := next_in_reset;
  core_reset := reset_next;
  core_phase := core_phase + 1;
end;
endruleset;

-- REGISTER CLOCK EDGE
-- The port follows the RTL register by register. The master acts between two
-- edges on what the port shows after the first, so it can raise its next
-- access at the first edge after it sees reg_ack low. It may keep reg_req
-- high one edge after reg_ack, and for as long as a core reset hides reg_ack.
procedure begin_access();
begin
  master_access := (master_access + 1) % 3;
  master := MASTER_REQUEST;
  reg_req := true;
  performed := 0;
  performed_since_reset := 0;
  core_reset_cut := false;
  waited := 0;
end;

ruleset ack_settle : boolean; in_reset_settle : boolean; start : boolean; reset_next : boolean do
rule "reg_clk edge"
  core_phase >= CLK_EDGES
==>
var
  next_ack1 : boolean;
  next_in_reset1 : boolean;
  port_start : boolean;
  finish : boolean;
  release_ack : boolean;
  next_pending : boolean;
  next_done : boolean;
  next_request : boolean;
  next_address : access_t;
  next_reg_ack : boolean;
begin
  -- acknowledge and in-reset synchronizers
  if ack_fresh then
    next_ack1 := ack_settle;
  else
    next_ack1 := core_ack;
  endif;
  if in_reset_fresh then
    next_in_reset1 := in_reset_settle;
  else
    next_in_reset1 := in_reset;
  endif;

  next_request := request;
  next_address := address;

  port_start := !pending & !done & request_sample & !in_reset_stage2 & (!ack_stage2 | !WAIT_ACK_LOW);
  finish := pending & request & ack_stage2 & !in_reset_stage2;
  release_ack := done & !request_sample;
  next_pending := port_start | (pending & !finish);
  next_done := finish | (done & !release_ack);

  -- fields, with no reset
  if port_start then
    next_address := sample_address;
  endif;
  if reg_req & !pending & (!done | (release_ack & SAMPLE_AT_RELEASE)) then
    sample_address := master_access;
  endif;

  if register_reset then
    request_sample := false;
    pending := false;
    done := false;
    next_request := false;
    reg_ack := false;
    recovering := true;
    undefine reg_rdata;
  else
    assert recovering | pending | done | !(ack_stage1 & !ack_stage2) "acknowledge rose while the port was idle";
    assert !(pending & !request & !in_reset_stage2 & ack_stage2) "acknowledge while the access waits out a core reset";
    assert !(done & ack_stage1 & !ack_stage2) "acknowledge rose again after the access";
    if port_start then
      recovering := false;
      abandoned := false;
      undefine abandoned_access;
    endif;
    if finish then
      assert !read_data_fresh "port sampled read data while it changed";
      reg_rdata := read_data;
    endif;
    if release_ack then
      undefine reg_rdata;
    endif;
    request_sample := reg_req;
    pending := next_pending;
    done := next_done;
    next_request := next_pending & !in_reset_stage2;
    next_reg_ack := next_done & !in_reset_stage2 & (reg_req | !ACK_NEEDS_REQUEST);
    assert reg_ack | !next_reg_ack | reg_req "reg_ack rose without a request";
    reg_ack := next_reg_ack;
  endif;

  -- MASTER
  if register_reset then
    if master = MASTER_REQUEST then
      abandoned := true;
      abandoned_access := master_access;
    endif;
    master := MASTER_IDLE;
    reg_req := false;
    performed := 0;
    performed_since_reset := 0;
    core_reset_cut := false;
    undefine waited;
  else
    switch master
    case MASTER_IDLE:
      if start then
        begin_access();
      endif;
    case MASTER_REQUEST:
      if reg_ack then
        assert reg_rdata = master_access "read data belongs to another access";
        assert performed >= 1 "acknowledge for an access that never took effect";
        assert core_reset_cut | performed = 1 "access took effect twice";
        if start then
          master := MASTER_DONE;
          reg_req := false;
        else
          master := MASTER_HOLD;
        endif;
      endif;
    case MASTER_HOLD:
      if reg_ack | start then
        master := MASTER_DONE;
        reg_req := false;
      endif;
    case MASTER_DONE:
      if !reg_ack then
        if start then
          begin_access();
        else
          master := MASTER_IDLE;
          undefine waited;
        endif;
      endif;
    endswitch;
  endif;

  -- bounded wait, counted only while neither domain is in reset
  if master != MASTER_IDLE then
    if core_reset | in_reset then
      waited := 0;
    else
      assert waited < WAIT_LIMIT "access not finished in time";
      waited := waited + 1;
    endif;
  endif;

  if in_reset & !isundefined(reset_age) & reset_age < ACK_HIDE_TICKS then
    reset_age := reset_age + 1;
  endif;

  -- settle windows seen by clk
  request_fresh := next_request != request;
  address_fresh := next_address != address;
  ack_fresh := false;
  in_reset_fresh := false;
  read_data_fresh := false;

  ack_stage2 := ack_stage1;
  ack_stage1 := next_ack1;
  in_reset_stage2 := in_reset_stage1;
  in_reset_stage1 := next_in_reset1;
  request := next_request;
  address := next_address;
  register_reset := reset_next;
  core_phase := 0;
end;
endruleset;

invariant "reg_ack low while the core is in reset"
  in_reset & !isundefined(reset_age) & reset_age >= ACK_HIDE_TICKS -> !reg_ack;
