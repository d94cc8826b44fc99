const
  SPAN: 16;               -- time wraps here
  HALF: 8;
  BINS: 4;                -- open bins, one time unit wide
  TAGS: 8;                -- ring index with its wrap bit
  MARGIN: 2;              -- largest offset within the specification, in bins
  CREDITS: 2;
  CHOICES: 7;             -- per lane: none, or frontier or one later, with offset 0, MARGIN or MARGIN + 1

type
  time_t: 0..SPAN-1;
  tag_t: 0..TAGS-1;
  lane_t: 0..1;
  choice_t: 0..CHOICES-1;
  credit_t: 0..CREDITS;

  read_t: record            -- between issue and tagger
    valid: boolean;
    time: time_t;           -- corrected time
  end;

  tagged_t: record          -- between tagger and add
    valid: boolean;
    late: boolean;
    tag: tag_t;
    time: time_t;           -- corrected time, kept for the check
  end;

var
  frontier: time_t;
  merge_start: time_t;
  credits: credit_t;
  read: array [lane_t] of read_t;
  read_close: boolean;
  tagger_start: time_t;
  tagger_index: tag_t;
  tagged: array [lane_t] of tagged_t;
  tagged_close: boolean;
  ring_start: time_t;       -- oldest open bin at the counters, always 0 after a cycle
  ring_index: tag_t;
  results: credit_t;        -- results held at the top
  credit_return: boolean;

-- TIME ARITHMETIC

function plus(t: time_t; d: 0..SPAN): time_t;
begin
  return (t + d) % SPAN;
end;

function distance(a: time_t; b: time_t): time_t;
begin
  return (b + SPAN - a) % SPAN;
end;

function before(a: time_t; b: time_t): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) <= HALF - 1;
end;

function choice_time(c: choice_t): time_t;
begin
  return plus(frontier, (c - 1) / 3);
end;

function choice_offset(c: choice_t): 0..MARGIN + 1;
begin
  switch (c - 1) % 3
  case 0: return 0;
  case 1: return MARGIN;
  else return MARGIN + 1;
  end;
end;

-- Hits issue before the end of the newest open bin, counted before a close of the same cycle.
function issuable(c: choice_t): boolean;
begin
  return c = 0 | before(choice_time(c), plus(merge_start, BINS));
end;

-- Every rule is modular, so a shift of all times is a symmetry. The counters' oldest bin stays at time 0.
procedure normalize();
var d: time_t;
begin
  d := (SPAN - ring_start) % SPAN;
  frontier := plus(frontier, d);
  merge_start := plus(merge_start, d);
  tagger_start := plus(tagger_start, d);
  for l: lane_t do
    if read[l].valid then read[l].time := plus(read[l].time, d); end;
    if tagged[l].valid then tagged[l].time := plus(tagged[l].time, d); end;
  end;
  ring_start := 0;
end;

-- CYCLE

ruleset c0: choice_t; c1: choice_t; advance: boolean; pop: boolean do
rule "clock"
  (!pop | results > 0)
  & (!advance | distance(merge_start, frontier) < BINS)
  & (c0 != 0 | c1 = 0)
  & issuable(c0) & issuable(c1)
  & (c1 = 0 | !before(choice_time(c1), choice_time(c0)))
==>
var closing: boolean;
var truth: tag_t;
var target: tag_t;
var slot_owner: tag_t;
var k: time_t;
var issue_close: boolean;
var choice: array [lane_t] of choice_t;
begin
  choice[0] := c0;
  choice[1] := c1;

  -- VOTE ADD
  closing := tagged_close;
  for l: lane_t do
    if tagged[l].valid then
      if tagged[l].late then
        assert before(tagged[l].time, ring_start) "hit counted late while its bin is open";
      else
        assert !before(tagged[l].time, ring_start) "hit of a closed bin added";
        assert distance(ring_start, tagged[l].time) < BINS "hit beyond the newest bin";
        truth := (ring_index + distance(ring_start, tagged[l].time)) % TAGS;
        assert (tagged[l].tag + TAGS - ring_index) % TAGS < BINS "tag names no open bin";

        -- A hit for the closing bin goes into the result, since its slot is cleared for the next bin.
        if closing & tagged[l].tag = ring_index then
          target := ring_index;
        else
          slot_owner := tagged[l].tag;
          if closing & tagged[l].tag % BINS = ring_index % BINS then
            slot_owner := (ring_index + BINS) % TAGS;
          end;
          target := slot_owner;
        end;
        assert target = truth "hit added to the wrong bin";
      end;
    end;
  end;

  -- result leaves
  if closing then
    assert results < CREDITS "result FIFO overflow";
    results := results + 1;
    ring_start := plus(ring_start, 1);
    ring_index := (ring_index + 1) % TAGS;
  end;

  -- TAGGER
  for l: lane_t do
    if read[l].valid then
      tagged[l].valid := true;
      tagged[l].time := read[l].time;
      if before(read[l].time, tagger_start) then
        tagged[l].late := true;
        undefine tagged[l].tag;
      else
        k := distance(tagger_start, read[l].time);
        assert k < BINS "tag beyond the newest bin";
        tagged[l].late := false;
        tagged[l].tag := (tagger_index + k) % TAGS;
      end;
    else
      undefine tagged[l];
      tagged[l].valid := false;
    end;
  end;
  tagged_close := read_close;
  if read_close then
    tagger_start := plus(tagger_start, 1);
    tagger_index := (tagger_index + 1) % TAGS;
  end;

  -- MERGE
  issue_close := credits > 0 & distance(merge_start, frontier) >= MARGIN + 1
                 & distance(merge_start, frontier) < HALF;
  for l: lane_t do
    if choice[l] = 0 then
      undefine read[l];
      read[l].valid := false;
    else
      read[l].valid := true;
      read[l].time := plus(choice_time(choice[l]), SPAN - choice_offset(choice[l]));
    end;
  end;
  read_close := issue_close;
  if issue_close then
    credits := credits - 1;
    merge_start := plus(merge_start, 1);
  end;

  -- TOP
  if credit_return then
    credits := credits + 1;
    credit_return := false;
  end;
  if pop then
    results := results - 1;
    credit_return := true;
  end;

  if advance then
    frontier := plus(frontier, 1);
  end;
  normalize();
end;
end;

-- RESET

startstate "start marker"
begin
  frontier := 0;
  merge_start := 0;
  credits := CREDITS;
  undefine read;
  undefine tagged;
  for l: lane_t do
    read[l].valid := false;
    tagged[l].valid := false;
  end;
  read_close := false;
  tagged_close := false;
  tagger_start := 0;
  tagger_index := 0;
  ring_start := 0;
  ring_index := 0;
  results := 0;
  credit_return := false;
end;

-- PROPERTIES

invariant "credits conserved"
  credits + (read_close ? 1 : 0) + (tagged_close ? 1 : 0) + results + (credit_return ? 1 : 0) = CREDITS;

invariant "one close at a time per stage"
  distance(ring_start, merge_start) = (read_close ? 1 : 0) + (tagged_close ? 1 : 0);

liveness "pipeline and results drain"
  !read[0].valid & !read[1].valid & !tagged[0].valid & !tagged[1].valid
  & !read_close & !tagged_close & results = 0 & credits = CREDITS;
