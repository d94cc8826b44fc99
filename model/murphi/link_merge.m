const
  LINKS: 2;
  DEPTH: 2;               -- hit FIFO entries
  SPAN: 12;               -- time wraps here
  HALF: 6;
  BINS: 3;                -- open bins, one time unit wide
  MARGIN: 1;              -- largest time offset, in bins
  AHEAD: 3;               -- no word later than start + AHEAD
  BEHIND: 1;              -- no word earlier than start - BEHIND
  LIMIT: 2;               -- watchdog limit
  RESULT_CREDITS: 1;
  CONFIG_CREDITS: 1;
  CONFIG_LINK: 1;         -- the link that carries configuration
  FIRST_TIME: 10;         -- first words arrive here, close to the wrap

type
  time_t: 0..SPAN-1;
  link_t: 0..LINKS-1;
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  watchdog_t: 0..LIMIT;
  result_t: 0..RESULT_CREDITS;
  config_t: 0..CONFIG_CREDITS;

  word_t: enum {
    IDLE,
    HIT_SAME, HIT_NEXT,
    MARK_SAME, MARK_NEXT,
    START,
    HEAD_TOP, DATA
  };

  entry_t: record
    time: time_t;
    clean: boolean;                   -- link was in the frontier at acceptance
  end;

  link_state_t: record
    fifo: array [slot_t] of entry_t;
    count: count_t;
    latest: time_t;
    has_latest: boolean;
    dropped: boolean;
    watchdog: watchdog_t;
    packet_open: boolean;
    write_waiting: boolean;           -- completed packet not yet carried out
    held: boolean;                    -- header parked in the skid register
    needs_time_word: boolean;         -- link rule, hit or marker before a header
    outside: boolean;                 -- out of the frontier once since the start
  end;

var
  links: array [link_t] of link_state_t;
  live: boolean;
  start: time_t;
  estimate: time_t;                   -- only while no link gives a bound
  result_credits: result_t;
  result_queue: result_t;
  result_return: boolean;
  config_credits: config_t;
  config_queue: config_t;
  config_return: boolean;
  allowed: array [link_t] of array [word_t] of boolean;  -- legal words, kept to make the guards cheap

-- TIME ARITHMETIC

function plus(t: time_t; d: 0..SPAN): time_t;
begin
  return (t + d) % SPAN;
end;

function distance(a: time_t; b: time_t): time_t;
begin
  return (b + SPAN - a) % SPAN;
end;

-- a strictly before b, modulo SPAN
function before(a: time_t; b: time_t): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) <= HALF - 1;
end;

function anchor(): time_t;
begin
  if live then return start; end;
  return FIRST_TIME;
end;

-- words before the start stay close to the common start time
function within(t: time_t; slack: 0..1): boolean;
begin
  if !live then return distance(FIRST_TIME, t) <= 1; end;
  return distance(plus(start, SPAN - BEHIND - slack), t) <= BEHIND + slack + AHEAD;
end;

function in_window(t: time_t): boolean;
begin
  return within(t, 0);
end;

-- FRONTIER

function in_frontier(l: link_t): boolean;
begin
  return !links[l].dropped & links[l].has_latest;
end;

function gives_bound(l: link_t): boolean;
begin
  return links[l].count > 0 | in_frontier(l);
end;

function bound(l: link_t): time_t;
begin
  if links[l].count > 0 then return links[l].fifo[0].time; end;
  return links[l].latest;
end;

function any_bound(): boolean;
begin
  for l: link_t do
    if gives_bound(l) then return true; end;
  end;
  return false;
end;

function newest_latest(): time_t;
var newest: time_t;
var found: boolean;
begin
  found := false;
  for l: link_t do
    if links[l].has_latest then
      if !found | before(newest, links[l].latest) then
        newest := links[l].latest;
        found := true;
      end;
    end;
  end;
  return newest;
end;

function frontier(): time_t;
var best: time_t;
var found: boolean;
begin
  found := false;
  for l: link_t do
    if gives_bound(l) then
      if !found | before(bound(l), best) then
        best := bound(l);
        found := true;
      end;
    end;
  end;
  if found then return best; end;
  return estimate;
end;

-- issue order by time, link and FIFO position
function precedes(t1: time_t; l1: link_t; s1: slot_t; t2: time_t; l2: link_t; s2: slot_t): boolean;
begin
  if before(t1, t2) then return true; end;
  if before(t2, t1) then return false; end;
  if l1 != l2 then return l1 < l2; end;
  return s1 < s2;
end;

-- LINK HELPERS

procedure pop_head(l: link_t);
begin
  if links[l].count = 2 then
    links[l].fifo[0] := links[l].fifo[1];
  end;
  links[l].count := links[l].count - 1;
  undefine links[l].fifo[links[l].count];
end;

function word_time(l: link_t; w: word_t): time_t;
var base: time_t;
begin
  if links[l].has_latest then
    base := links[l].latest;
  else
    base := anchor();
  end;
  switch w
  case HIT_SAME, MARK_SAME, START: return base;
  else return plus(base, 1);
  end;
end;

function carries_time(w: word_t): boolean;
begin
  return w = HIT_SAME | w = HIT_NEXT | w = MARK_SAME | w = MARK_NEXT | w = START;
end;

function is_hit(w: word_t): boolean;
begin
  return w = HIT_SAME | w = HIT_NEXT;
end;

function ready(l: link_t): boolean;
begin
  return links[l].count < DEPTH & !links[l].held;
end;

-- environment rules of a link
function legal(l: link_t; w: word_t): boolean;
var t: time_t;
begin
  if !ready(l) then return w = IDLE; end;
  if w = IDLE then return true; end;
  if carries_time(w) then
    if w = START & live then return false; end;
    t := word_time(l, w);
    if links[l].has_latest & before(t, links[l].latest) then return false; end;
    return in_window(t);
  end;
  if w = HEAD_TOP then
    return l = CONFIG_LINK & !links[l].needs_time_word & !links[l].packet_open;
  end;
  return links[l].packet_open;
end;

procedure update_allowed();
begin
  for l: link_t do
    for w: word_t do
      allowed[l][w] := legal(l, w);
    end;
  end;
end;

-- Every rule of the sector is modular, so a shift of all times is a symmetry. We keep the oldest bin at time 0
-- after every cycle, and times before it sit just below the wrap.
procedure normalize();
var d: time_t;
begin
  d := (SPAN - start) % SPAN;
  for l: link_t do
    for s: slot_t do
      if s < links[l].count then
        links[l].fifo[s].time := plus(links[l].fifo[s].time, d);
      end;
    end;
    if links[l].has_latest then
      links[l].latest := plus(links[l].latest, d);
    end;
  end;
  if !isundefined(estimate) then
    estimate := plus(estimate, d);
  end;
  start := 0;
end;

-- up to two hits
procedure merge();
var t: time_t;
var picked_link: array [0..1] of link_t;
var picked_slot: array [0..1] of slot_t;
var picked: 0..2;
var searching: boolean;
var best_found: boolean;
var best_link: link_t;
var best_slot: slot_t;
var best_time: time_t;
var ok: boolean;
begin
  if !live then return; end;
  picked := 0;
  searching := true;
  while searching & picked < 2 do
    best_found := false;
    for l: link_t do
      for s: slot_t do
        if s < links[l].count then
          if !(picked = 1 & picked_link[0] = l & picked_slot[0] = s) then
            t := links[l].fifo[s].time;
            if !best_found | precedes(t, l, s, best_time, best_link, best_slot) then
              best_found := true;
              best_time := t;
              best_link := l;
              best_slot := s;
            end;
          end;
        end;
      end;
    end;

    -- issue rules
    ok := best_found;
    if ok then
      ok := before(best_time, plus(start, BINS));
      for m: link_t do
        if m != best_link then
          if picked = 1 & picked_link[0] = m then
            if links[m].count = 2 then
              if before(links[m].fifo[1].time, best_time) then ok := false; end;
            elsif in_frontier(m) then
              if before(links[m].latest, best_time) then ok := false; end;
            end;
          elsif gives_bound(m) then
            if before(bound(m), best_time) then ok := false; end;
          end;
        end;
      end;
    end;

    if !ok then
      searching := false;
    else
      -- ownership
      if best_slot = 1 then
        assert picked = 1 & picked_link[0] = best_link & picked_slot[0] = 0 "second entry issued before its head";
      end;

      -- order and data
      if links[best_link].fifo[best_slot].clean then
        assert distance(start, best_time) >= MARGIN & distance(start, best_time) < HALF "hit of a live link issued late";
      end;
      for m: link_t do
        for s: slot_t do
          if s < links[m].count & !(m = best_link & s <= best_slot)
             & !(picked = 1 & picked_link[0] = m & picked_slot[0] = s) then
            assert !(links[m].fifo[s].clean & before(links[m].fifo[s].time, best_time)) "hit issued ahead of an earlier one";
          end;
        end;
      end;

      picked_link[picked] := best_link;
      picked_slot[picked] := best_slot;
      picked := picked + 1;
    end;
  end;

  -- leave the FIFOs
  for p := 0 to 1 do
    if p < picked then
      pop_head(picked_link[p]);
    end;
  end;
end;

-- CYCLE

ruleset w0: word_t; w1: word_t; pop_result: boolean; pop_config: boolean do
rule "clock"
  (!pop_result | result_queue > 0)
  & (!pop_config | config_queue > 0)
  & allowed[0][w0] & allowed[1][w1]
==>
var words: array [link_t] of word_t;
var bounded: array [link_t] of boolean;
var taking: array [link_t] of boolean;
var f: time_t;
var close: boolean;
var t: time_t;
var was_live: boolean;
begin
  was_live := live;
  words[0] := w0;
  words[1] := w1;
  for l: link_t do
    bounded[l] := in_frontier(l);
    taking[l] := ready(l);
  end;

  -- close decision on this cycle's frontier
  close := false;
  if live then
    f := frontier();
    close := result_credits > 0 & distance(start, f) >= MARGIN + 1 & distance(start, f) < HALF;
  end;

  -- merge, issue from the FIFOs
  merge();

  if close then
    start := plus(start, 1);
    result_credits := result_credits - 1;
    assert result_queue < RESULT_CREDITS "result FIFO overflow";
    result_queue := result_queue + 1;
  end;

  -- credits back from the top
  if result_return then
    result_credits := result_credits + 1;
    result_return := false;
  end;
  if pop_result then
    result_queue := result_queue - 1;
    result_return := true;
  end;
  if config_return then
    config_credits := config_credits + 1;
    config_return := false;
  end;
  if pop_config then
    config_queue := config_queue - 1;
    config_return := true;
  end;

  -- writes for the top
  for l: link_t do
    if links[l].write_waiting & config_credits > 0 then
      config_credits := config_credits - 1;
      assert config_queue < CONFIG_CREDITS "configuration FIFO overflow";
      config_queue := config_queue + 1;
      links[l].write_waiting := false;
    end;
  end;

  -- parked headers follow once the write is out
  for l: link_t do
    if links[l].held & !links[l].write_waiting then
      links[l].held := false;
      links[l].packet_open := true;
    end;
  end;

  -- link words
  for l: link_t do
    -- link_ready is a register, so the cycle's issues and releases show only next cycle
    if !taking[l] then
    elsif words[l] = IDLE then
      if links[l].watchdog < LIMIT then
        links[l].watchdog := links[l].watchdog + 1;
      end;
      if links[l].watchdog = LIMIT then
        links[l].dropped := true;
        links[l].outside := true;
      end;
    else
      links[l].watchdog := 0;
      if carries_time(words[l]) then
        t := word_time(l, words[l]);
        links[l].packet_open := false;
        links[l].needs_time_word := false;
        if is_hit(words[l]) & was_live then
          assert links[l].count < DEPTH "hit FIFO overflow";
          links[l].fifo[links[l].count].time := t;
          -- hits of the first bins after the start may be late
          links[l].fifo[links[l].count].clean :=
            bounded[l] & !links[l].outside & distance(start, t) >= MARGIN & distance(start, t) < HALF;
          links[l].count := links[l].count + 1;
        end;
        if was_live | !is_hit(words[l]) then
          links[l].latest := t;
          links[l].has_latest := true;
          links[l].dropped := false;
        end;
        if words[l] = START & !live then
          live := true;
          start := t;
        end;
      elsif words[l] = HEAD_TOP then
        if links[l].packet_open | links[l].held then
          error "header inside a packet";
        end;
        if links[l].write_waiting then
          links[l].held := true;
        else
          links[l].packet_open := true;
        end;
      else
        if !links[l].packet_open then
          error "data word without a header";
        end;
        if links[l].write_waiting then
          error "second write while one waits";
        end;
        links[l].needs_time_word := true;
        links[l].write_waiting := true;
        links[l].packet_open := false;
      end;
    end;
  end;

  -- A link without a time at the start gives no bound, so its first hits may be late.
  if live & !was_live then
    for l: link_t do
      if !in_frontier(l) then
        links[l].outside := true;
      end;
    end;
  end;

  -- local time estimate
  if !live | any_bound() then
    undefine estimate;
  elsif isundefined(estimate) then
    estimate := newest_latest();
  elsif in_window(plus(estimate, 1)) then
    estimate := plus(estimate, 1);
  end;

  if live then
    normalize();
  end;
  update_allowed();
end;
end;

-- RESET

startstate "reset"
begin
  undefine links;
  for l: link_t do
    links[l].count := 0;
    links[l].has_latest := false;
    links[l].dropped := false;
    links[l].watchdog := 0;
    links[l].packet_open := false;
    links[l].write_waiting := false;
    links[l].held := false;
    links[l].needs_time_word := false;
    links[l].outside := false;
  end;
  live := false;
  undefine start;
  undefine estimate;
  result_credits := RESULT_CREDITS;
  result_queue := 0;
  result_return := false;
  config_credits := CONFIG_CREDITS;
  config_queue := 0;
  config_return := false;
  update_allowed();
end;

-- PROPERTIES

invariant "result credits conserved"
  result_credits + result_queue + (result_return ? 1 : 0) = RESULT_CREDITS;

invariant "configuration credits conserved"
  config_credits + config_queue + (config_return ? 1 : 0) = CONFIG_CREDITS;

invariant "queued hits inside the window"
  forall l: link_t do forall s: slot_t do
    s < links[l].count -> within(links[l].fifo[s].time, 1)
  end end;

liveness "hits, writes and results drain"
  result_queue = 0 & result_credits = RESULT_CREDITS
  & forall l: link_t do links[l].count = 0 & !links[l].write_waiting & !links[l].held end;
