-- Pending mask path from resize_ctrl to the active mask of gmp_demap, cycle by cycle.
-- Every register of that path is a state variable and one rule is one core cycle.

const
  PERIOD_CYCLES: 6;
  MASK_COUNT: 3;
  SETUP_CYCLES: 4;

type
  mask_t: 0..MASK_COUNT-1;
  cycle_t: 0..PERIOD_CYCLES-1;
  age_t: 0..SETUP_CYCLES;

  -- controller states, grouped by what the path sees of them
  state_t: enum { IDLE, ARMED, SWITCHING, BUSY };

  -- a message keeps the state, takes the transition the state waits for, or is unexpected
  kind_t: enum { KEEP, ADVANCE, ALARM };

  -- software: nothing, a write of TS_MASK_NEW, or a write of CONTROL.apply_mask
  write_t: 0..MASK_COUNT+1;

var
  cycle: cycle_t;
  lcr_this_period: boolean;

  -- register file
  ts_mask_new: mask_t;
  apply_mask: boolean;

  -- resize_ctrl
  lcr_q: boolean;
  lcr_kind_q: kind_t;
  bwr_q: boolean;
  bwr_kind_q: kind_t;
  state: state_t;
  apply_queued: boolean;
  apply_written: boolean;
  pending_valid: boolean;
  pending_mask: mask_t;

  -- gmp_demap
  active_mask: mask_t;
  acknowledge_q: boolean;

  -- checks
  norm_due: boolean;
  norm_mask: mask_t;
  apply_outstanding: boolean;
  apply_age: age_t;
  apply_clean: boolean;
  mask_written: boolean;
  period_idle: boolean;
  apply_at_start: boolean;

function next_state(s: state_t; k: kind_t; lcr: boolean): state_t;
begin
  if k = ALARM then
    return IDLE;
  endif;
  if k = KEEP then
    return s;
  endif;
  switch s
  case IDLE:
    if lcr then
      return ARMED;
    else
      return BUSY;
    endif;
  case ARMED:
    if lcr then
      return SWITCHING;
    else
      return ARMED;
    endif;
  case SWITCHING:
    return SWITCHING;
  case BUSY:
    if lcr then
      return IDLE;
    else
      return BUSY;
    endif;
  endswitch;
  return s;
end;

startstate
begin
  cycle := 0;
  lcr_this_period := false;
  ts_mask_new := 0;
  apply_mask := false;
  lcr_q := false;
  undefine lcr_kind_q;
  bwr_q := false;
  undefine bwr_kind_q;
  state := IDLE;
  apply_queued := false;
  apply_written := false;
  pending_valid := false;
  undefine pending_mask;
  active_mask := 0;
  acknowledge_q := false;
  norm_due := false;
  undefine norm_mask;
  apply_outstanding := false;
  undefine apply_age;
  undefine apply_clean;
  undefine mask_written;
  period_idle := true;
  apply_at_start := false;
end;

ruleset lcr_in: boolean; lcr_kind: kind_t; bwr_in: boolean; bwr_kind: kind_t; write: write_t do
  rule "core cycle"
    (lcr_in -> (cycle >= 1 & cycle <= PERIOD_CYCLES-2 & !lcr_this_period))
    & (!lcr_in -> lcr_kind = KEEP)
    & (bwr_in -> !(bwr_q & lcr_q))
    & (!bwr_in -> bwr_kind = KEEP)
    & (write = MASK_COUNT+1 -> !apply_outstanding)
  ==>
  var
    boundary: boolean;
    copy: boolean;
    acknowledge: boolean;
    effective: state_t;
    new_state: state_t;
    norm_write: boolean;
    apply_write: boolean;
    new_mask: mask_t;
  begin
    -- demapper: copy at the boundary, acknowledge from a register a cycle later
    boundary := cycle = 0;
    copy := boundary & pending_valid;
    acknowledge := acknowledge_q;

    -- controller: the boundary comes before the message of the same cycle
    effective := state;
    if acknowledge & state = SWITCHING then
      effective := BUSY;
    endif;
    norm_write := false;
    new_state := effective;
    if lcr_q then
      new_state := next_state(effective, lcr_kind_q, true);
      norm_write := effective = ARMED & new_state = SWITCHING;
    elsif bwr_q then
      new_state := next_state(effective, bwr_kind_q, false);
    endif;
    apply_write := apply_queued & state = IDLE & !pending_valid;

    -- checks on this cycle
    assert !(norm_write & pending_valid) "NORM finds the pending flag set";
    assert !(norm_write & apply_write) "two writes of the pending mask in one cycle";
    assert !(norm_write & boundary) "NORM handled after the boundary of its period";
    if copy then
      assert norm_due | apply_written "a mask applied without a request";
      assert !(norm_due & apply_written) "one mask taken for two requests";
    endif;
    if boundary & norm_due then
      assert copy & pending_mask = norm_mask "NORM mask not applied at the next boundary";
    endif;
    if boundary & apply_outstanding & apply_clean & apply_age >= SETUP_CYCLES then
      assert copy & apply_written "apply_mask not taken at the boundary 4 cycles after it";
    endif;
    if boundary & apply_at_start & period_idle then
      assert copy & apply_written "apply_mask waited a whole idle period";
    endif;
    if copy & apply_written & !mask_written then
      assert pending_mask = ts_mask_new "apply_mask took a stale TS_MASK_NEW";
    endif;

    -- checks of the next cycle
    if boundary then
      norm_due := false;
      undefine norm_mask;
      period_idle := true;
      apply_at_start := apply_outstanding & !(copy & apply_written);
    endif;
    if norm_write then
      norm_due := true;
      norm_mask := ts_mask_new;
    endif;
    if acknowledge & apply_written then
      apply_outstanding := false;
      undefine apply_age;
      undefine apply_clean;
      undefine mask_written;
      apply_at_start := false;
    endif;
    if apply_outstanding then
      if apply_age < SETUP_CYCLES then
        apply_age := apply_age + 1;
      endif;
      apply_clean := apply_clean & state = IDLE;
      if write >= 1 & write <= MASK_COUNT then
        mask_written := true;
      endif;
    endif;
    if write = MASK_COUNT+1 then
      apply_outstanding := true;
      apply_age := 0;
      apply_clean := state = IDLE & !pending_valid & !apply_queued & !apply_written;
      mask_written := false;
    endif;
    period_idle := period_idle & new_state = IDLE & state = IDLE;

    -- gmp_demap registers
    if copy then
      active_mask := pending_mask;
    endif;
    acknowledge_q := copy;

    -- resize_ctrl registers
    new_mask := ts_mask_new;
    if norm_write | apply_write then
      pending_mask := new_mask;
    elsif acknowledge then
      undefine pending_mask;
    endif;
    pending_valid := (pending_valid & !acknowledge) | norm_write | apply_write;
    apply_written := (apply_written & !acknowledge) | apply_write;
    apply_queued := (apply_queued & !apply_write) | apply_mask;
    state := new_state;
    bwr_q := bwr_in | (bwr_q & lcr_q);
    if bwr_in then
      bwr_kind_q := bwr_kind;
    elsif !bwr_q then
      undefine bwr_kind_q;
    endif;
    lcr_q := lcr_in;
    if lcr_in then
      lcr_kind_q := lcr_kind;
    else
      undefine lcr_kind_q;
    endif;

    -- register file
    if write >= 1 & write <= MASK_COUNT then
      ts_mask_new := write - 1;
    endif;
    apply_mask := write = MASK_COUNT+1;

    -- period counter
    lcr_this_period := lcr_this_period | lcr_in;
    if cycle = PERIOD_CYCLES-1 then
      cycle := 0;
      lcr_this_period := false;
    else
      cycle := cycle + 1;
    endif;
  end;
end;

invariant "CONTROL.apply_mask reads 1 until applied"
  (apply_outstanding & apply_age >= 2) -> (apply_queued | apply_written);

invariant "CONTROL.apply_mask reads 0 once applied"
  !apply_outstanding -> !(apply_queued | apply_written);

invariant "pending mask defined while flagged"
  pending_valid -> !isundefined(pending_mask);

liveness "apply_mask is served"
  !apply_outstanding;

liveness "the pending flag clears"
  !pending_valid;
