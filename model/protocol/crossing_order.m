const
  PARTS: 2;
  OUTPUTS: 2;
  CROSSINGS: 2;                 -- crossings fed on every lane
  STUBS: 1;                     -- most stubs of one lane in one crossing
  FIFO_DEPTH: 2;                -- partition FIFO
  QUEUE_DEPTH: 2;               -- one partition's queue at one output
  END_DEPTH: 1;                 -- crossing-end table of one partition at one output
  SKID_DEPTH: 1;                -- output skid, counting the queue read in flight
  RETURN_STAGES: 1;             -- pop to the top's return register
  TOKEN: 4;                     -- lane choices: 0 nothing, 1 to 3 a stub with that mask

type
  part_t: 0..PARTS-1;
  output_t: 0..OUTPUTS-1;
  crossing_t: 0..CROSSINGS-1;
  crossing_count_t: 0..CROSSINGS;
  seq_t: 0..STUBS-1;
  choice_t: 0..TOKEN;
  pull_t: 0..OUTPUTS;           -- 0 no pop, else pop FIFO pull-1
  read_t: 0..PARTS;             -- 0 no queue read, else read the queue of partition read-1

  word_t: record
    marker: boolean;
    crossing: crossing_t;
    seq: seq_t;                 -- undefined in a marker
  end;

  item_t: enum { EMPTY, STUB, END_TOKEN };

  lane_t: record
    crossing: crossing_count_t; -- crossing being fed, CROSSINGS when finished
    sent: 0..STUBS;             -- stubs of it granted so far
    head: item_t;
    mask: array [output_t] of boolean;
  end;

  fifo_t: record
    count: 0..FIFO_DEPTH;
    words: array [0..FIFO_DEPTH-1] of word_t;
    staged: boolean;            -- write stage holds a word, xfer_push is high
    stage: word_t;
  end;

  -- what the top knows of one partition FIFO from xfer_push and xfer_mark
  view_t: record
    count: 0..FIFO_DEPTH;
    known: boolean;             -- kind of the oldest word, known when it was pushed into an empty FIFO
    marker: boolean;
  end;

  slot_t: record
    valid: boolean;
    output: output_t;
    unknown: boolean;           -- pulled without knowing its kind
    word: word_t;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    words: array [0..QUEUE_DEPTH-1] of word_t;
    credit: 0..QUEUE_DEPTH;     -- free places less stubs in flight
    open: 0..QUEUE_DEPTH;       -- queued stubs of the partition's open crossing
    ends: 0..END_DEPTH;         -- closed crossings not yet finished at the output
    remaining: array [0..END_DEPTH-1] of 0..QUEUE_DEPTH;
    end_credit: 0..END_DEPTH;   -- free table entries less markers in flight
  end;

  merge_t: record
    queues: array [part_t] of queue_t;
    current: crossing_count_t;  -- crossing being read
    reading: boolean;           -- queue read or trailer on its way to the skid
    skid_count: 0..SKID_DEPTH;
  end;

  pulls_t: array [part_t] of pull_t;
  reads_t: array [output_t] of read_t;
  choices_t: array [part_t] of choice_t;
  ready_t: array [output_t] of boolean;

var
  lanes: array [part_t] of lane_t;
  fifos: array [part_t] of array [output_t] of fifo_t;
  views: array [part_t] of array [output_t] of view_t;
  returns: array [part_t] of array [1..RETURN_STAGES] of slot_t;
  merges: array [output_t] of merge_t;
  outstanding: array [output_t] of array [crossing_t] of 0..PARTS*STUBS;
  arbitrated: boolean;          -- pops and reads of this cycle are chosen
  pulls: pulls_t;
  reads: reads_t;

-- ALLOCATOR

function full(p: part_t; m: output_t): boolean;
begin
  return fifos[p][m].count + (fifos[p][m].staged ? 1 : 0) = FIFO_DEPTH;
end;

function stub_granted(p: part_t): boolean;
begin
  if lanes[p].head != STUB then
    return false;
  endif;
  for m: output_t do
    if lanes[p].mask[m] & full(p, m) then
      return false;
    endif;
  endfor;
  return true;
end;

function marker_written(p: part_t): boolean;
begin
  if lanes[p].head != END_TOKEN then
    return false;
  endif;
  for m: output_t do
    if full(p, m) then
      return false;
    endif;
  endfor;
  return true;
end;

-- LANE INPUT

function choice_allowed(p: part_t; choice: choice_t): boolean;
var crossing: crossing_count_t;
var sent: 0..STUBS;
begin
  crossing := lanes[p].crossing;
  sent := lanes[p].sent;
  if stub_granted(p) then
    sent := sent + 1;
  elsif marker_written(p) then
    crossing := crossing + 1;
    sent := 0;
  elsif lanes[p].head != EMPTY then
    return choice = 0;
  endif;

  if crossing = CROSSINGS then
    return choice = 0;
  endif;
  -- A lane may hold back only before the first item of a crossing. Holding
  -- back between items as well takes the runs past their time limit.
  if choice = 0 then
    return sent = 0;
  endif;
  return choice = TOKEN | sent < STUBS;
end;

-- PULL ARBITER

-- A stub pulled without knowing its kind hands its crossing end back to the
-- decision of the cycle in which it returns.
function end_open(p: part_t; m: output_t): boolean;
begin
  if merges[m].queues[p].end_credit > 0 then
    return true;
  endif;
  alias slot: returns[p][RETURN_STAGES] do
    return slot.valid & slot.output = m & slot.unknown & !slot.word.marker;
  endalias;
end;

-- A word of unknown kind goes as a stub and holds a queue place and a
-- crossing end until it returns.
function stub_pullable(p: part_t; m: output_t): boolean;
begin
  alias view: views[p][m] do
    if view.count = 0 | merges[m].queues[p].credit = 0 then
      return false;
    endif;
    if view.known then
      return !view.marker;
    endif;
    return end_open(p, m);
  endalias;
end;

function marker_pullable(p: part_t; m: output_t): boolean;
begin
  alias view: views[p][m] do
    if view.count = 0 | !view.known then
      return false;
    endif;
    return view.marker & end_open(p, m);
  endalias;
end;

-- One pop per partition bus, at most one stub per output, and a bus takes a
-- marker or stays idle only when none of its stubs can go.
function pulls_allowed(pull0: pull_t; pull1: pull_t): boolean;
var chosen: array [part_t] of pull_t;
var stub_taken: array [output_t] of boolean;
begin
  chosen[0] := pull0;
  chosen[1] := pull1;

  for m: output_t do
    stub_taken[m] := false;
  endfor;
  for p: part_t do
    if chosen[p] != 0 then
      if stub_pullable(p, chosen[p] - 1) then
        if stub_taken[chosen[p] - 1] then
          return false;
        endif;
        stub_taken[chosen[p] - 1] := true;
      elsif !marker_pullable(p, chosen[p] - 1) then
        return false;
      endif;
    endif;
  endfor;

  for p: part_t do
    if chosen[p] = 0 | !stub_pullable(p, chosen[p] - 1) then
      for m: output_t do
        if stub_pullable(p, m) & !stub_taken[m] then
          return false;
        endif;
        if chosen[p] = 0 & marker_pullable(p, m) then
          return false;
        endif;
      endfor;
    endif;
  endfor;
  return true;
end;

-- READ SIDE

function ready_stubs(m: output_t; p: part_t): 0..QUEUE_DEPTH;
begin
  if merges[m].current = CROSSINGS then
    return 0;
  endif;
  if merges[m].queues[p].ends > 0 then
    return merges[m].queues[p].remaining[0];
  endif;
  return merges[m].queues[p].open;
end;

function skid_room(m: output_t): boolean;
begin
  return merges[m].skid_count + (merges[m].reading ? 1 : 0) < SKID_DEPTH;
end;

function read_allowed(m: output_t; read: read_t): boolean;
begin
  if read != 0 then
    return skid_room(m) & ready_stubs(m, read - 1) > 0;
  endif;
  if !skid_room(m) then
    return true;
  endif;
  for p: part_t do
    if ready_stubs(m, p) > 0 then
      return false;
    endif;
  endfor;
  return true;
end;

function trailer_due(m: output_t): boolean;
begin
  if merges[m].current = CROSSINGS | !skid_room(m) then
    return false;
  endif;
  for p: part_t do
    if merges[m].queues[p].ends = 0 | merges[m].queues[p].remaining[0] != 0 then
      return false;
    endif;
  endfor;
  return true;
end;

-- CHECKS

-- copies of one stub for one output that are anywhere between grant and queue read
function copies(m: output_t; p: part_t; crossing: crossing_t; seq: seq_t): 0..4*(FIFO_DEPTH+QUEUE_DEPTH+RETURN_STAGES);
var count: 0..4*(FIFO_DEPTH+QUEUE_DEPTH+RETURN_STAGES);
begin
  count := 0;
  alias fifo: fifos[p][m] do
    if fifo.staged & !fifo.stage.marker & fifo.stage.crossing = crossing & fifo.stage.seq = seq then
      count := count + 1;
    endif;
    for i: 0..FIFO_DEPTH-1 do
      if i < fifo.count & !fifo.words[i].marker & fifo.words[i].crossing = crossing & fifo.words[i].seq = seq then
        count := count + 1;
      endif;
    endfor;
  endalias;
  for stage: 1..RETURN_STAGES do
    alias slot: returns[p][stage] do
      if slot.valid & slot.output = m & !slot.word.marker & slot.word.crossing = crossing & slot.word.seq = seq then
        count := count + 1;
      endif;
    endalias;
  endfor;
  alias queue: merges[m].queues[p] do
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue.count & queue.words[i].crossing = crossing & queue.words[i].seq = seq then
        count := count + 1;
      endif;
    endfor;
  endalias;
  return count;
end;

function finished(): boolean;
begin
  for p: part_t do
    if lanes[p].crossing != CROSSINGS | lanes[p].head != EMPTY then
      return false;
    endif;
    for m: output_t do
      if fifos[p][m].count != 0 | fifos[p][m].staged then
        return false;
      endif;
    endfor;
    for stage: 1..RETURN_STAGES do
      if returns[p][stage].valid then
        return false;
      endif;
    endfor;
  endfor;
  for m: output_t do
    if merges[m].current != CROSSINGS | merges[m].reading | merges[m].skid_count != 0 then
      return false;
    endif;
  endfor;
  return true;
end;

-- CLOCK EDGE

procedure clock(choices: choices_t; ready: ready_t);
var grants: array [part_t] of boolean;
var markers: array [part_t] of boolean;
var trailers: array [output_t] of boolean;
var written: array [output_t] of boolean;
var popped: word_t;
var output: output_t;
var source: part_t;
var crossing: crossing_t;
begin

  -- decisions from the registers at the start of the cycle
  for p: part_t do
    grants[p] := stub_granted(p);
    markers[p] := marker_written(p);
  endfor;
  for m: output_t do
    trailers[m] := reads[m] = 0 & trailer_due(m);
  endfor;

  -- OUTPUT LINK AND SKID
  for m: output_t do
    alias merge: merges[m] do
      if ready[m] & merge.skid_count > 0 then
        merge.skid_count := merge.skid_count - 1;
      endif;
      if merge.reading then
        assert merge.skid_count < SKID_DEPTH "skid overflow";
        merge.skid_count := merge.skid_count + 1;
      endif;
    endalias;
  endfor;

  -- READ SIDE
  for m: output_t do
    alias merge: merges[m] do
      if reads[m] != 0 then
        source := reads[m] - 1;
        alias queue: merge.queues[source] do
          assert queue.count > 0 "read of an empty queue";
          popped := queue.words[0];
          assert !popped.marker "marker in a queue";
          assert popped.crossing = merge.current "stub read in another crossing";
          for i: 0..QUEUE_DEPTH-1 do
            if i + 1 < queue.count then
              queue.words[i] := queue.words[i+1];
            endif;
          endfor;
          undefine queue.words[queue.count - 1];
          queue.count := queue.count - 1;
          queue.credit := queue.credit + 1;
          if queue.ends > 0 then
            queue.remaining[0] := queue.remaining[0] - 1;
          else
            queue.open := queue.open - 1;
          endif;
        endalias;
        assert copies(m, source, popped.crossing, popped.seq) = 0 "stub duplicated";
        assert outstanding[m][popped.crossing] > 0 "stub read more often than granted";
        outstanding[m][popped.crossing] := outstanding[m][popped.crossing] - 1;
        merge.reading := true;
      elsif trailers[m] then
        crossing := merge.current;
        assert outstanding[m][crossing] = 0 "stub lost: trailer before it";
        for p: part_t do
          assert lanes[p].crossing > crossing "trailer before every partition closed the crossing";
          for k: seq_t do
            assert copies(m, p, crossing, k) = 0 "stub left behind its trailer";
          endfor;
          alias queue: merge.queues[p] do
            for i: 0..END_DEPTH-1 do
              if i + 1 < queue.ends then
                queue.remaining[i] := queue.remaining[i+1];
              endif;
            endfor;
            undefine queue.remaining[queue.ends - 1];
            queue.ends := queue.ends - 1;
            queue.end_credit := queue.end_credit + 1;
          endalias;
        endfor;
        merge.current := merge.current + 1;
        merge.reading := true;
      else
        merge.reading := false;
      endif;
    endalias;
  endfor;

  -- TOP RETURN REGISTER
  for m: output_t do
    written[m] := false;
  endfor;
  for p: part_t do
    if returns[p][RETURN_STAGES].valid then
      output := returns[p][RETURN_STAGES].output;
      popped := returns[p][RETURN_STAGES].word;
      alias queue: merges[output].queues[p] do
        if returns[p][RETURN_STAGES].unknown then
          if popped.marker then
            queue.credit := queue.credit + 1;
          else
            queue.end_credit := queue.end_credit + 1;
          endif;
        endif;
        if popped.marker then
          assert queue.ends < END_DEPTH "marker with no free crossing end";
          queue.remaining[queue.ends] := queue.open;
          queue.ends := queue.ends + 1;
          queue.open := 0;
        else
          assert !written[output] "two stubs into one queue in a cycle";
          written[output] := true;
          assert queue.count < QUEUE_DEPTH "stub into a full queue";
          queue.words[queue.count] := popped;
          queue.count := queue.count + 1;
          queue.open := queue.open + 1;
        endif;
      endalias;
    endif;
  endfor;

  -- RETURN BUSES
  for p: part_t do
    for stage: 1..RETURN_STAGES do
      if stage < RETURN_STAGES then
        returns[p][RETURN_STAGES + 1 - stage] := returns[p][RETURN_STAGES - stage];
      endif;
    endfor;
    returns[p][1].valid := false;
    undefine returns[p][1].output;
    undefine returns[p][1].unknown;
    undefine returns[p][1].word;
  endfor;

  -- POPS
  for p: part_t do
    if pulls[p] != 0 then
      output := pulls[p] - 1;
      alias fifo: fifos[p][output] do
      alias view: views[p][output] do
        assert fifo.count > 0 "pop of a FIFO word not yet written";
        popped := fifo.words[0];
        returns[p][1].valid := true;
        returns[p][1].output := output;
        returns[p][1].word := popped;
        returns[p][1].unknown := !view.known;
        alias queue: merges[output].queues[p] do
          if view.known then
            assert popped.marker = view.marker "push flag differs from the word";
            if view.marker then
              queue.end_credit := queue.end_credit - 1;
            else
              queue.credit := queue.credit - 1;
            endif;
          else
            queue.credit := queue.credit - 1;
            queue.end_credit := queue.end_credit - 1;
          endif;
        endalias;
        for i: 0..FIFO_DEPTH-1 do
          if i + 1 < fifo.count then
            fifo.words[i] := fifo.words[i+1];
          endif;
        endfor;
        undefine fifo.words[fifo.count - 1];
        fifo.count := fifo.count - 1;
        view.count := view.count - 1;
        view.known := false;
        undefine view.marker;
      endalias;
      endalias;
    endif;
  endfor;

  -- WRITE STAGE INTO THE FIFO, PUSH SEEN AT THE TOP
  for p: part_t do
    for m: output_t do
      alias fifo: fifos[p][m] do
        if fifo.staged then
          assert fifo.count < FIFO_DEPTH "write into a full FIFO";
          fifo.words[fifo.count] := fifo.stage;
          fifo.count := fifo.count + 1;
          alias view: views[p][m] do
            assert view.count < FIFO_DEPTH "push beyond the FIFO depth";
            if view.count = 0 then
              view.known := true;
              view.marker := fifo.stage.marker;
            endif;
            view.count := view.count + 1;
          endalias;
        endif;
        fifo.staged := false;
        undefine fifo.stage;
      endalias;
    endfor;
  endfor;

  -- GRANTS AND MARKERS
  for p: part_t do
    alias lane: lanes[p] do
      if grants[p] then
        for m: output_t do
          if lane.mask[m] then
            fifos[p][m].staged := true;
            fifos[p][m].stage.marker := false;
            fifos[p][m].stage.crossing := lane.crossing;
            fifos[p][m].stage.seq := lane.sent;
            outstanding[m][lane.crossing] := outstanding[m][lane.crossing] + 1;
          endif;
        endfor;
        lane.sent := lane.sent + 1;
        lane.head := EMPTY;
        undefine lane.mask;
      elsif markers[p] then
        for m: output_t do
          fifos[p][m].staged := true;
          fifos[p][m].stage.marker := true;
          fifos[p][m].stage.crossing := lane.crossing;
        endfor;
        lane.crossing := lane.crossing + 1;
        lane.sent := 0;
        lane.head := EMPTY;
      endif;
      for m: output_t do
        assert fifos[p][m].count + (fifos[p][m].staged ? 1 : 0) <= FIFO_DEPTH "FIFO overrun";
      endfor;

      -- next head item
      if choices[p] = TOKEN then
        lane.head := END_TOKEN;
      elsif choices[p] != 0 then
        lane.head := STUB;
        lane.mask[0] := choices[p] % 2 = 1;
        lane.mask[1] := choices[p] >= 2;
      endif;
    endalias;
  endfor;

end;

-- PROGRESS

-- Every register change moves a word, token or trailer forward, so a state in
-- which a cycle with every link ready and every empty head given an end token
-- changes some register can reach the end of the run. A state that is not
-- finished and in which nothing would change is a deadlock.
function progresses(): boolean;
begin
  if finished() then
    return true;
  endif;

  for m: output_t do
    if merges[m].skid_count > 0 | merges[m].reading | trailer_due(m) then
      return true;
    endif;
    for p: part_t do
      if skid_room(m) & ready_stubs(m, p) > 0 then
        return true;
      endif;
    endfor;
  endfor;

  for p: part_t do
    for stage: 1..RETURN_STAGES do
      if returns[p][stage].valid then
        return true;
      endif;
    endfor;
    for m: output_t do
      if stub_pullable(p, m) | marker_pullable(p, m) | fifos[p][m].staged then
        return true;
      endif;
    endfor;
    if stub_granted(p) | marker_written(p) | choice_allowed(p, TOKEN) then
      return true;
    endif;
  endfor;
  return false;
end;

startstate "reset"
begin
  for p: part_t do
    lanes[p].crossing := 0;
    lanes[p].sent := 0;
    lanes[p].head := EMPTY;
    undefine lanes[p].mask;
    for m: output_t do
      fifos[p][m].count := 0;
      undefine fifos[p][m].words;
      fifos[p][m].staged := false;
      undefine fifos[p][m].stage;
      views[p][m].count := 0;
      views[p][m].known := false;
      undefine views[p][m].marker;
    endfor;
    for stage: 1..RETURN_STAGES do
      returns[p][stage].valid := false;
      undefine returns[p][stage].output;
      undefine returns[p][stage].word;
    endfor;
  endfor;

  for m: output_t do
    for p: part_t do
      merges[m].queues[p].count := 0;
      undefine merges[m].queues[p].words;
      merges[m].queues[p].credit := QUEUE_DEPTH;
      merges[m].queues[p].open := 0;
      merges[m].queues[p].ends := 0;
      undefine merges[m].queues[p].remaining;
      merges[m].queues[p].end_credit := END_DEPTH;
    endfor;
    merges[m].current := 0;
    merges[m].reading := false;
    merges[m].skid_count := 0;
    for c: crossing_t do
      outstanding[m][c] := 0;
    endfor;
  endfor;


  arbitrated := false;
  undefine pulls;
  undefine reads;
end;

-- A clk cycle is two rules. The first picks the pops and queue reads, the
-- second the lane inputs and link stalls and clocks every register. Both
-- decide from the registers as they were at the start of the cycle. One rule
-- with every choice would have 8,100 instances per state.
ruleset pull0: pull_t; pull1: pull_t; read0: read_t; read1: read_t do
rule "arbitrate"
  !arbitrated
  & read_allowed(0, read0) & read_allowed(1, read1)
  & pulls_allowed(pull0, pull1)
  & !finished()
==>
begin
  pulls[0] := pull0;
  pulls[1] := pull1;
  reads[0] := read0;
  reads[1] := read1;
  arbitrated := true;
end;
endruleset;

ruleset choice0: choice_t; choice1: choice_t; ready0: boolean; ready1: boolean do
rule "clock"
  arbitrated
  & choice_allowed(0, choice0) & choice_allowed(1, choice1)
==>
var choices: choices_t;
var ready: ready_t;
begin
  choices[0] := choice0;
  choices[1] := choice1;
  ready[0] := ready0;
  ready[1] := ready1;
  clock(choices, ready);
  arbitrated := false;
  undefine pulls;
  undefine reads;
end;
endruleset;

invariant "no deadlock"
  arbitrated | progresses();
