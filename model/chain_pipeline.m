const
  DEPTH: 7;

  -- the first upstream word after reset is committed at the merge in cycle 3
  WARMUP: 4;

type
  count_t: 0..DEPTH;
  slot_t: 0..DEPTH-1;
  origin_t: enum { upstream, local };
  seq_t: 0..2*DEPTH;

  word_t: record
    origin: origin_t;
    seq: seq_t;
  end;

  stage_t: record
    valid: boolean;
    word: word_t;
  end;

  queue_t: record
    count: count_t;
    entry: array[slot_t] of word_t;
  end;

var
  -- upstream neighbor, east side
  up_counter: count_t;
  up_merge: stage_t;
  up_east: stage_t;
  up_credit: boolean;

  -- instance
  west: stage_t;
  buffer: queue_t;
  merge: stage_t;
  east: stage_t;
  east_credit: boolean;
  west_credit: boolean;
  counter: count_t;
  lane: stage_t;

  -- downstream neighbor, west side
  down_west: stage_t;
  down_buffer: queue_t;
  down_credit: boolean;

  -- checkers
  issued: array[origin_t] of seq_t;
  arrived: 0..DEPTH+1;
  full_rate: boolean;
  cycle: 0..WARMUP;

-- A word's seq counts from the oldest word of its origin that the downstream
-- neighbor has not taken, so it always expects seq 0. arrived counts upstream
-- words sampled at the west pin and not yet committed at the merge.

procedure invalidate(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.word;
end;

procedure load(var stage: stage_t; word: word_t);
begin
  stage.valid := true;
  stage.word := word;
end;

procedure issue(origin: origin_t; var stage: stage_t);
begin
  stage.valid := true;
  stage.word.origin := origin;
  stage.word.seq := issued[origin];
  issued[origin] := issued[origin] + 1;
end;

procedure append(var queue: queue_t; word: word_t);
begin
  queue.entry[queue.count] := word;
  queue.count := queue.count + 1;
end;

procedure remove_head(var queue: queue_t);
begin
  for i: slot_t do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure renumber(var word: word_t; origin: origin_t);
begin
  if word.origin = origin then
    if word.seq = 0 then
      error "word duplicated";
    end;
    word.seq := word.seq - 1;
  end;
end;

procedure renumber_stage(var stage: stage_t; origin: origin_t);
begin
  if stage.valid then
    renumber(stage.word, origin);
  end;
end;

procedure renumber_queue(var queue: queue_t; origin: origin_t);
begin
  for i: slot_t do
    if i < queue.count then
      renumber(queue.entry[i], origin);
    end;
  end;
end;

procedure consume(word: word_t);
begin
  if word.seq != 0 then
    error "word lost or out of order";
  end;
  issued[word.origin] := issued[word.origin] - 1;
  renumber_stage(up_merge, word.origin);
  renumber_stage(up_east, word.origin);
  renumber_stage(west, word.origin);
  renumber_queue(buffer, word.origin);
  renumber_stage(merge, word.origin);
  renumber_stage(east, word.origin);
  renumber_stage(lane, word.origin);
  renumber_stage(down_west, word.origin);
  renumber_queue(down_buffer, word.origin);
end;

function stage_copies(stage: stage_t; origin: origin_t; seq: seq_t): 0..1;
begin
  return (stage.valid & stage.word.origin = origin & stage.word.seq = seq) ? 1 : 0;
end;

function queue_copies(queue: queue_t; origin: origin_t; seq: seq_t): count_t;
var
  total: count_t;
begin
  total := 0;
  for i: slot_t do
    if i < queue.count & queue.entry[i].origin = origin & queue.entry[i].seq = seq then
      total := total + 1;
    end;
  end;
  return total;
end;

function copies(origin: origin_t; seq: seq_t): 0..255;
begin
  return stage_copies(up_merge, origin, seq)
    + stage_copies(up_east, origin, seq)
    + stage_copies(west, origin, seq)
    + queue_copies(buffer, origin, seq)
    + stage_copies(merge, origin, seq)
    + stage_copies(east, origin, seq)
    + stage_copies(lane, origin, seq)
    + stage_copies(down_west, origin, seq)
    + queue_copies(down_buffer, origin, seq);
end;

function bit(value: boolean): 0..1;
begin
  return value ? 1 : 0;
end;

ruleset run: boolean do
  startstate "reset"
  begin
    up_counter := DEPTH;
    invalidate(up_merge);
    invalidate(up_east);
    up_credit := false;

    invalidate(west);
    buffer.count := 0;
    undefine buffer.entry;
    invalidate(merge);
    invalidate(east);
    east_credit := false;
    west_credit := false;
    counter := DEPTH;
    invalidate(lane);

    invalidate(down_west);
    down_buffer.count := 0;
    undefine down_buffer.entry;
    down_credit := false;

    for o: origin_t do
      issued[o] := 0;
    end;
    arrived := 0;
    full_rate := run;
    cycle := 0;
  end;
end;

-- One firing is one clock cycle, and every register takes its next value from
-- the previous cycle's values. The full-load run holds send and drain high.
-- send: the upstream neighbor commits a word if it holds a credit
-- offer: the lane loads a new word when its register is free
-- drain: the downstream merge can send this cycle
ruleset send: boolean; offer: boolean; drain: boolean do
  rule "clock"
    !full_rate | (send & drain)
  ==>
  var
    old_up_credit: boolean;
    old_west_credit: boolean;
    old_east_credit: boolean;
    old_down_credit: boolean;
    taken: stage_t;
    down_taken: stage_t;
    pop: boolean;
    bypass: boolean;
    lane_taken: boolean;
    credit_total: 0..DEPTH+1;
  begin
    old_up_credit := up_credit;
    old_west_credit := west_credit;
    old_east_credit := east_credit;
    old_down_credit := down_credit;

    -- downstream west side
    if down_west.valid & down_buffer.count = DEPTH then
      error "word in the downstream west register while its buffer is full";
    end;
    invalidate(down_taken);
    if drain & down_buffer.count > 0 then
      load(down_taken, down_buffer.entry[0]);
      remove_head(down_buffer);
    elsif drain & down_west.valid then
      load(down_taken, down_west.word);
      invalidate(down_west);
    end;
    if down_west.valid then
      append(down_buffer, down_west.word);
    end;
    down_credit := down_taken.valid;
    if down_taken.valid then
      consume(down_taken.word);
    end;
    down_west := east;

    -- instance merge, upstream first
    if west.valid & buffer.count = DEPTH then
      error "word in the west register while the buffer is full";
    end;
    invalidate(taken);
    pop := false;
    bypass := false;
    lane_taken := false;
    if counter != 0 then
      if buffer.count > 0 then
        load(taken, buffer.entry[0]);
        remove_head(buffer);
        pop := true;
      elsif west.valid then
        load(taken, west.word);
        bypass := true;
      elsif lane.valid then
        if arrived != 0 then
          error "local word taken while an upstream word waits";
        end;
        load(taken, lane.word);
        lane_taken := true;
      end;
    end;
    if west.valid & !bypass then
      append(buffer, west.word);
    end;
    arrived := arrived - bit(pop | bypass) + bit(up_east.valid);

    -- instance registers
    east := merge;
    merge := taken;
    credit_total := counter - bit(taken.valid) + bit(old_east_credit);
    if credit_total > DEPTH then
      error "credit beyond the initial count";
    end;
    counter := credit_total;
    east_credit := old_down_credit;
    west_credit := pop | bypass;
    west := up_east;
    if lane_taken | !lane.valid then
      invalidate(lane);
      if offer then
        issue(local, lane);
      end;
    end;

    -- upstream east side
    up_east := up_merge;
    invalidate(up_merge);
    if send & up_counter != 0 then
      issue(upstream, up_merge);
    end;
    credit_total := up_counter - bit(up_merge.valid) + bit(old_up_credit);
    if credit_total > DEPTH then
      error "credit beyond the initial count upstream";
    end;
    up_counter := credit_total;
    up_credit := old_west_credit;

    if cycle < WARMUP then
      cycle := cycle + 1;
    end;
  end;
end;

invariant "west link slots owned once"
  up_counter + bit(up_merge.valid) + bit(up_east.valid) + bit(west.valid)
    + buffer.count + bit(west_credit) + bit(up_credit) = DEPTH;

invariant "east link slots owned once"
  counter + bit(merge.valid) + bit(east.valid) + bit(down_west.valid)
    + down_buffer.count + bit(down_credit) + bit(east_credit) = DEPTH;

invariant "every word present exactly once"
  forall o: origin_t do
    forall s: seq_t do
      copies(o, s) = (s < issued[o] ? 1 : 0)
    end
  end;

invariant "one word per cycle at full load"
  full_rate & cycle = WARMUP -> merge.valid & west.valid;

liveness "link drains with every credit home"
  full_rate | (up_counter = DEPTH & counter = DEPTH & !lane.valid);
