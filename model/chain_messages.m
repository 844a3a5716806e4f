-- Depth 2 is the smallest at which a word can reach a buffer that already
-- holds one while a local word waits at the same merge.
const
  DEPTH: 2;
  INSTANCES: 2;

type
  count_t: 0..DEPTH;
  slot_t: 0..DEPTH-1;

  -- link k runs from node k to node k+1, node 0 is the source and node
  -- INSTANCES+1 the sink
  link_t: 0..INSTANCES;
  instance_t: 1..INSTANCES;
  origin_t: 0..INSTANCES;
  seq_t: 0..(INSTANCES+1)*DEPTH;

  -- origin 0 is the source, origin k the lane of instance k
  word_t: record
    origin: origin_t;
    seq: seq_t;
  end;

  queue_t: record
    count: count_t;
    entry: array[slot_t] of word_t;
  end;

  lane_t: record
    valid: boolean;
    word: word_t;
  end;

var
  -- wire and credits stand for the registers between a merge and the next
  -- input buffer
  counter: array[link_t] of count_t;
  wire: array[link_t] of queue_t;
  credits: array[link_t] of count_t;
  buffer: array[link_t] of queue_t;
  lane: array[instance_t] of lane_t;

  -- words of each origin not yet consumed by the sink
  issued: array[origin_t] of seq_t;

-- A word's seq counts from the oldest word of its origin that the sink has
-- not consumed, so the sink always expects seq 0 and the state does not grow
-- with the number of words already delivered.

procedure issue(origin: origin_t; var word: word_t);
begin
  word.origin := origin;
  word.seq := issued[origin];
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

procedure send(k: link_t; word: word_t);
begin
  if counter[k] = 0 then
    error "word sent without a credit";
  end;
  if wire[k].count = DEPTH then
    error "more words in flight than buffer slots";
  end;
  counter[k] := counter[k] - 1;
  append(wire[k], word);
end;

procedure release(k: link_t);
begin
  if credits[k] = DEPTH then
    error "more credits in flight than buffer slots";
  end;
  credits[k] := credits[k] + 1;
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
  for k: link_t do
    renumber_queue(wire[k], word.origin);
    renumber_queue(buffer[k], word.origin);
  end;
  for k: instance_t do
    if lane[k].valid then
      renumber(lane[k].word, word.origin);
    end;
  end;
end;

function copies(origin: origin_t; seq: seq_t): 0..255;
var
  total: 0..255;
begin
  total := 0;
  for k: link_t do
    for i: slot_t do
      if i < wire[k].count & wire[k].entry[i].origin = origin & wire[k].entry[i].seq = seq then
        total := total + 1;
      end;
      if i < buffer[k].count & buffer[k].entry[i].origin = origin & buffer[k].entry[i].seq = seq then
        total := total + 1;
      end;
    end;
  end;
  for k: instance_t do
    if lane[k].valid & lane[k].word.origin = origin & lane[k].word.seq = seq then
      total := total + 1;
    end;
  end;
  return total;
end;

startstate "reset"
begin
  for k: link_t do
    counter[k] := DEPTH;
    credits[k] := 0;
    wire[k].count := 0;
    undefine wire[k].entry;
    buffer[k].count := 0;
    undefine buffer[k].entry;
  end;
  for k: instance_t do
    lane[k].valid := false;
    undefine lane[k].word;
  end;
  for o: origin_t do
    issued[o] := 0;
  end;
end;

rule "source sends"
  counter[0] > 0
==>
var
  word: word_t;
begin
  issue(0, word);
  send(0, word);
end;

ruleset k: instance_t do

  rule "lane offers a word"
    !lane[k].valid
  ==>
  begin
    lane[k].valid := true;
    issue(k, lane[k].word);
  end;

  -- upstream first, local word only when no upstream word waits
  rule "merge commits"
    counter[k] > 0 & (buffer[k-1].count > 0 | lane[k].valid)
  ==>
  begin
    if buffer[k-1].count > 0 then
      send(k, buffer[k-1].entry[0]);
      remove_head(buffer[k-1]);
      release(k-1);
    else
      send(k, lane[k].word);
      lane[k].valid := false;
      undefine lane[k].word;
    end;
  end;

end;

ruleset k: link_t do

  -- the west register cannot refuse a word: it bypasses or enters the buffer
  rule "word arrives"
    wire[k].count > 0
  ==>
  var
    word: word_t;
    bypass: boolean;
  begin
    word := wire[k].entry[0];
    remove_head(wire[k]);
    bypass := false;
    if k < INSTANCES then
      if buffer[k].count = 0 & counter[k+1] > 0 then
        bypass := true;
      end;
    end;
    if bypass then
      send(k+1, word);
      release(k);
    else
      if buffer[k].count = DEPTH then
        error "word arrives at a full buffer";
      end;
      append(buffer[k], word);
    end;
  end;

  rule "credit arrives"
    credits[k] > 0
  ==>
  begin
    credits[k] := credits[k] - 1;
    if counter[k] = DEPTH then
      error "credit beyond the initial count";
    end;
    counter[k] := counter[k] + 1;
  end;

end;

rule "sink consumes"
  buffer[INSTANCES].count > 0
==>
var
  word: word_t;
begin
  word := buffer[INSTANCES].entry[0];
  remove_head(buffer[INSTANCES]);
  release(INSTANCES);
  consume(word);
end;

invariant "each buffer slot owned once"
  forall k: link_t do
    counter[k] + wire[k].count + buffer[k].count + credits[k] = DEPTH
  end;

invariant "every word present exactly once"
  forall o: origin_t do
    forall s: seq_t do
      copies(o, s) = (s < issued[o] ? 1 : 0)
    end
  end;

liveness "row drains with every credit home"
  (forall k: link_t do counter[k] = DEPTH end)
  & (forall k: instance_t do !lane[k].valid end);
