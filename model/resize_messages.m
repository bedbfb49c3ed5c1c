-- LCR and BWR messages between a G.7044 source and the sink of resize_ctrl.
-- Time moves in events: frames, the once-a-period LCR and period boundaries.

const
  FRAMES_PER_PERIOD: 2;
  QUEUE_DEPTH: 2;
  MASK_COUNT: 3;

type
  lcr_t: enum { LCR_IDLE, LCR_ADD, LCR_REMOVE, LCR_NORM };

  sink_t: enum { IDLE, ADD, SWITCH_UP, WAIT_RAMP_UP, RAMP_UP, WAIT_IDLE,
                 RAMP_DOWN, WAIT_REMOVE, REMOVE, SWITCH_DOWN };

  step_t: enum { S_IDLE, S_ADD, S_NORM_UP, S_POST_UP, S_RAMP_UP, S_END_UP,
                 S_RAMP_DOWN, S_END_DOWN, S_REMOVE, S_NORM_DOWN, S_POST_DOWN };

  mask_t: 0..MASK_COUNT-1;

  frame_t: record
    bwr_ind: boolean;
    late: boolean;
  end;

var
  faulty: boolean;

  -- source
  step: step_t;
  step_sent: boolean;
  source_mask: mask_t;
  target_mask: mask_t;

  -- channel
  queue: array [0..QUEUE_DEPTH-1] of frame_t;
  queue_count: 0..QUEUE_DEPTH;
  frames_sent: 0..FRAMES_PER_PERIOD;
  lcr_delivered: boolean;

  -- sink and demapper
  state: sink_t;
  ts_mask_new: mask_t;
  pending_valid: boolean;
  pending_mask: mask_t;
  active_mask: mask_t;

  -- checks
  norm_accepted: boolean;
  switch_count: 0..2;

-- messages of the source
function step_lcr(s: step_t): lcr_t;
begin
  switch s
  case S_IDLE, S_RAMP_DOWN, S_END_DOWN: return LCR_IDLE;
  case S_ADD: return LCR_ADD;
  case S_REMOVE: return LCR_REMOVE;
  else return LCR_NORM;
  endswitch;
end;

function step_bwr(s: step_t): boolean;
begin
  return s = S_RAMP_UP | s = S_RAMP_DOWN;
end;

-- steps that change BWR_IND must be carried by a sent frame before the next
function bwr_step(s: step_t): boolean;
begin
  return s = S_RAMP_UP | s = S_END_UP | s = S_RAMP_DOWN | s = S_END_DOWN;
end;

-- G.7044 order of an increase and a decrease
function source_may(s: step_t; n: step_t; sent: boolean): boolean;
begin
  if s = n then
    return s != S_NORM_UP & s != S_NORM_DOWN;
  endif;
  if bwr_step(s) & !sent then
    return false;
  endif;
  switch s
  case S_IDLE: return n = S_ADD | n = S_RAMP_DOWN;
  case S_ADD: return n = S_NORM_UP;
  case S_NORM_UP: return n = S_POST_UP | n = S_RAMP_UP;
  case S_POST_UP: return n = S_RAMP_UP;
  case S_RAMP_UP: return n = S_END_UP;
  case S_END_UP: return n = S_IDLE;
  case S_RAMP_DOWN: return n = S_END_DOWN;
  case S_END_DOWN: return n = S_REMOVE;
  case S_REMOVE: return n = S_NORM_DOWN;
  case S_NORM_DOWN: return n = S_POST_DOWN | n = S_IDLE;
  case S_POST_DOWN: return n = S_IDLE;
  endswitch;
  return false;
end;

-- the message that each sink state expects to see repeated
function repeat_lcr(s: sink_t): lcr_t;
begin
  switch s
  case IDLE, RAMP_DOWN, WAIT_REMOVE: return LCR_IDLE;
  case ADD: return LCR_ADD;
  case REMOVE: return LCR_REMOVE;
  else return LCR_NORM;
  endswitch;
end;

function repeat_bwr(s: sink_t): boolean;
begin
  return s = RAMP_UP | s = RAMP_DOWN;
end;

procedure unexpected();
begin
  assert faulty "unexpected message from a well-behaved source";
  state := IDLE;
end;

-- the controller's table, one message at a time
procedure sink_lcr(value: lcr_t);
var
  before_active: mask_t;
  before_valid: boolean;
begin
  before_active := active_mask;
  before_valid := pending_valid;
  if value = repeat_lcr(state) then
    return;
  endif;
  if state = IDLE & value = LCR_ADD then
    state := ADD;
  elsif state = WAIT_IDLE & value = LCR_IDLE then
    state := IDLE;
  elsif state = WAIT_REMOVE & value = LCR_REMOVE then
    state := REMOVE;
  elsif (state = ADD | state = REMOVE) & value = LCR_NORM then
    assert !pending_valid "NORM finds the pending flag set";
    pending_mask := ts_mask_new;
    pending_valid := true;
    norm_accepted := true;
    if state = ADD then
      state := SWITCH_UP;
    else
      state := SWITCH_DOWN;
    endif;
  else
    unexpected();
    assert state = IDLE & active_mask = before_active & pending_valid = before_valid
      "an unexpected LCR message changed the slot set";
  endif;
end;

procedure sink_bwr(value: boolean);
var
  before_active: mask_t;
  before_valid: boolean;
begin
  before_active := active_mask;
  before_valid := pending_valid;
  if value = repeat_bwr(state) then
    return;
  endif;
  if state = IDLE & value then
    state := RAMP_DOWN;
  elsif state = WAIT_RAMP_UP & value then
    state := RAMP_UP;
  elsif state = RAMP_UP & !value then
    state := WAIT_IDLE;
  elsif state = RAMP_DOWN & !value then
    state := WAIT_REMOVE;
  else
    unexpected();
    assert state = IDLE & active_mask = before_active & pending_valid = before_valid
      "an unexpected BWR message changed the slot set";
  endif;
end;

procedure send_frame(value: boolean);
begin
  queue[queue_count].bwr_ind := value;
  queue[queue_count].late := false;
  queue_count := queue_count + 1;
  frames_sent := frames_sent + 1;
end;

startstate "well-behaved source"
begin
  faulty := false;
  step := S_IDLE;
  step_sent := false;
  source_mask := 0;
  undefine target_mask;
  undefine queue;
  queue_count := 0;
  frames_sent := 0;
  lcr_delivered := false;
  state := IDLE;
  ts_mask_new := 0;
  pending_valid := false;
  undefine pending_mask;
  active_mask := 0;
  norm_accepted := false;
  switch_count := 0;
end;

startstate "faulty source"
begin
  faulty := true;
  step := S_IDLE;
  step_sent := false;
  source_mask := 0;
  undefine target_mask;
  undefine queue;
  queue_count := 0;
  frames_sent := 0;
  lcr_delivered := false;
  state := IDLE;
  ts_mask_new := 0;
  pending_valid := false;
  undefine pending_mask;
  active_mask := 0;
  norm_accepted := false;
  switch_count := 0;
end;

-- frames carry the source's BWR_IND, a faulty source sends either value
ruleset value: boolean do
  rule "send frame"
    frames_sent < FRAMES_PER_PERIOD & queue_count < QUEUE_DEPTH
    & (faulty | value = step_bwr(step))
  ==>
  begin
    send_frame(value);
    if !faulty then
      step_sent := true;
    endif;
  end;
end;

rule "deliver frame"
  queue_count > 0
==>
begin
  sink_bwr(queue[0].bwr_ind);
  for i: 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i + 1];
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- frames of the last period arrive before this period's LCR
ruleset value: lcr_t do
  rule "deliver LCR"
    !lcr_delivered & (queue_count = 0 | !queue[0].late)
    & (faulty | value = step_lcr(step))
  ==>
  begin
    sink_lcr(value);
    lcr_delivered := true;
  end;
end;

ruleset value: mask_t do
  rule "faulty software writes TS_MASK_NEW"
    faulty & value != ts_mask_new
  ==>
  begin
    ts_mask_new := value;
  end;
end;

ruleset next: step_t; target: mask_t do
  rule "period boundary"
    lcr_delivered
    & (faulty -> (next = S_IDLE & target = 0))
    & (!faulty -> source_may(step, next, step_sent))
    & ((!faulty & step = S_IDLE & next != S_IDLE) -> target != source_mask)
    & (!(!faulty & step = S_IDLE & next != S_IDLE) -> target = 0)
  ==>
  begin
    -- demapper
    if pending_valid then
      assert norm_accepted "the slot set changed without a NORM";
      active_mask := pending_mask;
      pending_valid := false;
      undefine pending_mask;
      if state = SWITCH_UP then
        state := WAIT_RAMP_UP;
      elsif state = SWITCH_DOWN then
        state := WAIT_IDLE;
      endif;
      if switch_count < 2 then
        switch_count := switch_count + 1;
      endif;
    endif;
    norm_accepted := false;

    -- source
    if !faulty then
      if step = S_NORM_UP | step = S_NORM_DOWN then
        source_mask := target_mask;
      endif;
      if step = S_IDLE & next != S_IDLE then
        target_mask := target;
        ts_mask_new := target;
        switch_count := 0;
      endif;
      if next = S_IDLE & step != S_IDLE then
        assert switch_count = 1 "the slot set did not change exactly once in a resize";
        undefine target_mask;
      endif;
      if next != step then
        step_sent := false;
      endif;
      step := next;
      assert active_mask = source_mask "sink and source use different slot sets";
    endif;

    -- channel
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue_count then
        queue[i].late := true;
      endif;
    end;
    frames_sent := 0;
    lcr_delivered := false;
  end;
end;

invariant "no switch pending outside the switch states of a well-behaved resize"
  (!faulty & pending_valid) -> (state = SWITCH_UP | state = SWITCH_DOWN);

liveness "the sink returns to IDLE"
  state = IDLE;
