-- ----------------------------------------------------------------------------
-- framing_clear.m
-- FRAMING_ERROR clear through the configuration transfer
-- ----------------------------------------------------------------------------

type
  write_t : enum { NO_WRITE, WRITE_CLEAR, WRITE_CTRL };

var
  -- Control side (axil_clk)
  control_reset    : boolean;
  core_ready_stage : boolean;
  core_ready       : boolean;
  ack_stage        : boolean;
  ack_sync         : boolean;
  dirty            : boolean;
  pending_clear    : boolean;
  loaded           : boolean;
  request          : boolean;
  hold_clear       : boolean;

  -- Core side (clk)
  core_reset       : boolean;
  core_alive       : boolean;
  request_stage    : boolean;
  request_sync     : boolean;
  acknowledge      : boolean;
  cfg_valid        : boolean;
  framing_error    : boolean;

  -- Checker state, kept from the events that the specification names
  clear_unloaded   : boolean;  -- accepted clear not yet in a loaded transfer
  transfer_open    : boolean;  -- a loaded transfer, not completed or abandoned
  transfer_carries : boolean;  -- that transfer must carry a clear
  transfer_captured : boolean;
  first_after_ready : boolean; -- next load is the first since CORE_READY rose
  clear_since_ready : boolean;
  error_protected  : boolean;  -- set error that no written clear may reach

  -- Environment: no writes, detections or reset assertions while quiet
  quiet            : boolean;

function cfg_busy() : boolean;
begin
  return dirty | loaded | request | ack_sync;
end;

function clear_in_flight() : boolean;
begin
  return clear_unloaded | (transfer_open & transfer_carries & !transfer_captured);
end;

function settled() : boolean;
begin
  return !control_reset & !core_reset & cfg_valid & !cfg_busy() & !clear_in_flight();
end;

-- Control side reset values
procedure reset_control();
begin
  core_ready_stage := false;
  core_ready := false;
  ack_stage := false;
  ack_sync := false;
  dirty := true;
  pending_clear := false;
  loaded := false;
  request := false;

  clear_unloaded := false;
  clear_since_ready := false;
  first_after_ready := false;
end;

-- Core side reset values
procedure reset_core();
begin
  core_alive := false;
  request_stage := false;
  request_sync := false;
  acknowledge := false;
  cfg_valid := false;
  framing_error := false;

  error_protected := false;
end;

-- Both resets asserted at power-up. The held bit has no reset.
startstate "power-up"
begin
  control_reset := true;
  core_reset := true;
  reset_control();
  reset_core();
  undefine hold_clear;

  transfer_open := false;
  transfer_carries := false;
  transfer_captured := false;
  quiet := false;
end;

-- ----------------------------------------------------------------------------
-- Control side clock edge
-- ----------------------------------------------------------------------------

-- A write takes effect on the edge. A clear is a STATUS write with wstrb[0]
-- and wdata[2] set, and a CTRL or THRESH write stands for both registers.
ruleset w : write_t do
  rule "axil_clk edge"
    !control_reset & (w = NO_WRITE | !quiet)
  ==>
  var start_load   : boolean;
      clear_write  : boolean;
      config_write : boolean;
      old_ack_sync : boolean;
  begin
    start_load := core_ready & dirty & !loaded & !request & !ack_sync;
    clear_write := w = WRITE_CLEAR;
    config_write := w != NO_WRITE;
    old_ack_sync := ack_sync;

    -- checker, before the edge
    if start_load then
      if request_stage | request_sync | acknowledge then
        error "held data loaded while the core may still capture it";
      end;
      if transfer_open then
        error "held data loaded while a transfer is open";
      end;
      if first_after_ready & pending_clear & !clear_since_ready then
        error "first transfer after a core reset carries an older clear";
      end;
      transfer_open := true;
      transfer_carries := clear_unloaded;
      transfer_captured := false;
      first_after_ready := false;
      clear_unloaded := false;
    end;
    if core_ready & clear_write then
      clear_unloaded := true;
      clear_since_ready := true;
      error_protected := false;
    end;
    if !core_ready then
      clear_unloaded := false;
      clear_since_ready := false;
      first_after_ready := true;
      transfer_open := false;
    end;

    -- held data
    if start_load then
      hold_clear := pending_clear;
    end;

    -- handshake
    if !core_ready then
      dirty := true;
      pending_clear := false;
      loaded := false;
      request := false;
    else
      if config_write then
        dirty := true;
      elsif start_load then
        dirty := false;
      end;

      if clear_write then
        pending_clear := true;
      elsif start_load then
        pending_clear := false;
      end;

      if loaded then
        request := true;
      elsif ack_sync then
        request := false;
      end;
      loaded := start_load;
    end;

    -- synchronizers
    core_ready := core_ready_stage;
    core_ready_stage := core_alive;
    ack_sync := ack_stage;
    ack_stage := acknowledge;

    -- the four-phase handshake completes when the acknowledge is seen to fall
    if old_ack_sync & !ack_sync & !request & !loaded & transfer_open then
      transfer_open := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Core side clock edge
-- ----------------------------------------------------------------------------

-- The clock runs in reset, and every core flop then holds its reset value.
ruleset detect : boolean do
  rule "clk edge"
    !detect | !quiet
  ==>
  var capture : boolean;
  begin
    capture := request_sync & !acknowledge;

    if core_reset then
      if capture & hold_clear then
        error "clear applied in core reset";
      end;
    elsif capture then
      if !transfer_open then
        error "core captures a transfer that was not loaded";
      end;
      if transfer_captured then
        error "one transfer captured twice";
      end;
      if hold_clear & !transfer_carries then
        error "clear applied without a write before its transfer's load";
      end;
      if !hold_clear & transfer_carries then
        error "clear written before the load is not carried";
      end;
      transfer_captured := true;

      cfg_valid := true;
      if hold_clear & !detect then
        framing_error := false;
      end;
    end;

    if !core_reset then
      -- set wins over a clear in the same cycle
      if detect then
        framing_error := true;
        error_protected := !clear_in_flight();
      end;

      acknowledge := request_sync;
      request_sync := request_stage;
      request_stage := request;
      core_alive := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

-- Each reset is asserted at any time and released only when the far side
-- has seen it, which is what the minimum reset length guarantees.
rule "control reset asserted"
  !control_reset & !quiet
==>
begin
  control_reset := true;
  reset_control();
  if transfer_open & !transfer_captured & !request_stage & !request_sync then
    transfer_open := false;
  end;
end;

rule "control reset released"
  control_reset & !request_stage & !request_sync & !acknowledge
==>
begin
  control_reset := false;
  transfer_open := false;
end;

rule "core reset asserted"
  !core_reset & !quiet
==>
begin
  core_reset := true;
  reset_core();
end;

rule "core reset released"
  core_reset & !core_ready_stage & !core_ready & !ack_stage & !ack_sync
  & !request & !loaded & !pending_clear
==>
begin
  core_reset := false;
end;

-- ----------------------------------------------------------------------------
-- Quiet environment
-- ----------------------------------------------------------------------------

-- The environment may fall quiet in any state and resumes only once the
-- transfer has settled. A handshake that cannot finish on its own then
-- stutters, which the deadlock check reports.
rule "environment falls quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "environment resumes"
  quiet & settled()
==>
begin
  quiet := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "error detected after the clear's capture stays set"
  error_protected -> framing_error;

invariant "CFG_BUSY from the clear until its transfer completes"
  !control_reset & (clear_unloaded | (transfer_open & transfer_carries)) -> cfg_busy();

liveness "transfer settles with the core configured"
  settled();
