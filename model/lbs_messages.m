-- ============================================================================
-- lbs_messages.m
-- Cell, credit and reorder protocol, two tiles
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

-- Two tiles are the smallest switch in which the cells of two sources meet
-- at one egress and one source spreads its cells over two intermediates.
-- A source never has more credits for one egress than it has reorder
-- entries there, as in the design (16 and 16).
--
-- The almost-full flags are exact here: an ingress sends to an intermediate
-- only if the cell buffer and the queues of the cell's tiles have room. The
-- flag loop and its margin are checked cycle by cycle in the copy pipeline
-- model.
const
  CREDITS:       2;
  SEQUENCES:     2;
  CELLS:         2;
  QUEUE_DEPTH:   2;
  TAGS:          4;

type
  tile_t:     scalarset(2);
  index_t:    scalarset(CELLS);
  sequence_t: 0..SEQUENCES-1;
  credit_t:   0..CREDITS;
  depth_t:    0..QUEUE_DEPTH;
  position_t: 0..QUEUE_DEPTH-1;
  tag_t:      0..TAGS-1;
  fanout_t:   array [tile_t] of boolean;

  ingress_t: record
    held:     boolean;
    fanout:   fanout_t;
    sequence: array [tile_t] of sequence_t;
    credits:  array [tile_t] of credit_t;
    tag:      array [tile_t] of tag_t;
  end;

  entry_t: record
    owned:     boolean;
    source:    tile_t;
    remaining: fanout_t;
    sequence:  array [tile_t] of sequence_t;
    tag:       array [tile_t] of tag_t;
  end;

  queue_t: record
    count: depth_t;
    index: array [position_t] of index_t;
  end;

  intermediate_t: record
    entry: array [index_t] of entry_t;
    queue: array [tile_t] of queue_t;
  end;

  reorder_t: record
    valid: boolean;
    tag:   tag_t;
  end;

  egress_t: record
    reorder: array [tile_t] of array [sequence_t] of reorder_t;
  end;

var
  ingress:      array [tile_t] of ingress_t;
  intermediate: array [tile_t] of intermediate_t;
  egress:       array [tile_t] of egress_t;

-- ============================================================================
-- Functions
-- ============================================================================

function allocated(m: tile_t): 0..CELLS;
var n: 0..CELLS;
begin
  n := 0;
  for i: index_t do
    if intermediate[m].entry[i].owned then n := n + 1; endif;
  endfor;
  return n;
end;

function occurrences(m: tile_t; d: tile_t; i: index_t): depth_t;
var n: depth_t;
begin
  n := 0;
  for p: position_t do
    if p < intermediate[m].queue[d].count then
      if intermediate[m].queue[d].index[p] = i then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- Copies of source s for egress d between the send and the release
function outstanding(s: tile_t; d: tile_t): 0..(2 * CELLS + SEQUENCES);
var n: 0..(2 * CELLS + SEQUENCES);
begin
  n := 0;
  for m: tile_t do
    for i: index_t do
      if intermediate[m].entry[i].owned then
        if intermediate[m].entry[i].source = s & intermediate[m].entry[i].remaining[d] then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  for q: sequence_t do
    if egress[d].reorder[s][q].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function drained(): boolean;
begin
  for t: tile_t do
    if ingress[t].held then return false; endif;
    for s: tile_t do
      for q: sequence_t do
        if egress[t].reorder[s][q].valid then return false; endif;
      endfor;
    endfor;
    for i: index_t do
      if intermediate[t].entry[i].owned then return false; endif;
    endfor;
  endfor;
  return true;
end;

-- Tags count the copies of one source for one egress, from the next copy
-- that the egress port must deliver, and sequence numbers are kept relative
-- to the one that the egress expects next. Both drop by one for the pair when
-- a copy leaves, so equal histories end in one state. Shifting every sequence
-- number of a pair changes no decision of the design.
procedure retire(s: tile_t; e: tile_t);
var first: reorder_t;
begin
  ingress[s].tag[e] := ingress[s].tag[e] - 1;
  ingress[s].sequence[e] := (ingress[s].sequence[e] + SEQUENCES - 1) % SEQUENCES;
  for m: tile_t do
    for i: index_t do
      if intermediate[m].entry[i].owned then
        if intermediate[m].entry[i].source = s & intermediate[m].entry[i].remaining[e] then
          intermediate[m].entry[i].tag[e] := intermediate[m].entry[i].tag[e] - 1;
          intermediate[m].entry[i].sequence[e] :=
            (intermediate[m].entry[i].sequence[e] + SEQUENCES - 1) % SEQUENCES;
        endif;
      endif;
    endfor;
  endfor;
  first := egress[e].reorder[s][0];
  for q: sequence_t do
    if q + 1 < SEQUENCES then
      egress[e].reorder[s][q] := egress[e].reorder[s][q + 1];
    else
      egress[e].reorder[s][q] := first;
    endif;
    if egress[e].reorder[s][q].valid then
      egress[e].reorder[s][q].tag := egress[e].reorder[s][q].tag - 1;
    endif;
  endfor;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  for t: tile_t do
    ingress[t].held := false;
    undefine ingress[t].fanout;
    for d: tile_t do
      ingress[t].sequence[d] := 0;
      ingress[t].credits[d] := CREDITS;
      ingress[t].tag[d] := 0;
    endfor;

    for i: index_t do
      intermediate[t].entry[i].owned := false;
      undefine intermediate[t].entry[i].source;
      for d: tile_t do
        intermediate[t].entry[i].remaining[d] := false;
      endfor;
      undefine intermediate[t].entry[i].sequence;
      undefine intermediate[t].entry[i].tag;
    endfor;
    for d: tile_t do
      intermediate[t].queue[d].count := 0;
      undefine intermediate[t].queue[d].index;
    endfor;

    for s: tile_t do
      for q: sequence_t do
        egress[t].reorder[s][q].valid := false;
        undefine egress[t].reorder[s][q].tag;
      endfor;
    endfor;
  endfor;
end;

-- ============================================================================
-- Ingress
-- ============================================================================

-- Cells with an empty bitmap are dropped before they take a sequence number
-- or a credit, so only the other bitmaps enter.
ruleset s: tile_t; d: tile_t do
  rule "unicast cell enters ingress"
    !ingress[s].held
  ==>
  begin
    ingress[s].held := true;
    for t: tile_t do
      ingress[s].fanout[t] := (t = d);
    endfor;
  end;
endruleset;

ruleset s: tile_t do
  rule "broadcast cell enters ingress"
    !ingress[s].held
  ==>
  begin
    ingress[s].held := true;
    for t: tile_t do
      ingress[s].fanout[t] := true;
    endfor;
  end;
endruleset;

-- The head cell goes to whichever intermediate the rotation offers.
function may_send(s: tile_t; m: tile_t): boolean;
begin
  return ingress[s].held
    & allocated(m) < CELLS
    & forall d: tile_t do
        !ingress[s].fanout[d]
        | (ingress[s].credits[d] > 0 & intermediate[m].queue[d].count < QUEUE_DEPTH)
      end;
end;

-- The free list may hand out any free entry.
ruleset s: tile_t; m: tile_t; i: index_t do
  rule "ingress sends cell"
    may_send(s, m) & !intermediate[m].entry[i].owned
  ==>
  begin
    intermediate[m].entry[i].owned := true;
    intermediate[m].entry[i].source := s;
    for d: tile_t do
      intermediate[m].entry[i].remaining[d] := ingress[s].fanout[d];
      if ingress[s].fanout[d] then
        assert intermediate[m].queue[d].count < QUEUE_DEPTH "push into a full pointer queue";
        intermediate[m].queue[d].index[intermediate[m].queue[d].count] := i;
        intermediate[m].queue[d].count := intermediate[m].queue[d].count + 1;
        intermediate[m].entry[i].sequence[d] := ingress[s].sequence[d];
        intermediate[m].entry[i].tag[d] := ingress[s].tag[d];
        ingress[s].sequence[d] := (ingress[s].sequence[d] + 1) % SEQUENCES;
        assert ingress[s].tag[d] < TAGS - 1 "more copies outstanding than tags";
        ingress[s].tag[d] := ingress[s].tag[d] + 1;
        ingress[s].credits[d] := ingress[s].credits[d] - 1;
      endif;
    endfor;

    ingress[s].held := false;
    undefine ingress[s].fanout;
  end;
endruleset;

-- ============================================================================
-- Intermediate to egress
-- ============================================================================

-- The head of queue d goes to egress d when crossbar B connects them.
ruleset m: tile_t; d: tile_t do
  rule "intermediate sends copy"
    intermediate[m].queue[d].count > 0
  ==>
  var i: index_t;
      s: tile_t;
      q: sequence_t;
  begin
    i := intermediate[m].queue[d].index[0];
    for p: position_t do
      if p + 1 < intermediate[m].queue[d].count then
        intermediate[m].queue[d].index[p] := intermediate[m].queue[d].index[p + 1];
      endif;
    endfor;
    intermediate[m].queue[d].count := intermediate[m].queue[d].count - 1;
    undefine intermediate[m].queue[d].index[intermediate[m].queue[d].count];

    assert intermediate[m].entry[i].owned "copy of a free cell buffer entry";
    assert intermediate[m].entry[i].remaining[d] "copy for a tile already served";
    s := intermediate[m].entry[i].source;
    q := intermediate[m].entry[i].sequence[d];

    assert !egress[d].reorder[s][q].valid "copy lands on a full reorder entry";
    egress[d].reorder[s][q].valid := true;
    egress[d].reorder[s][q].tag := intermediate[m].entry[i].tag[d];

    intermediate[m].entry[i].remaining[d] := false;
    undefine intermediate[m].entry[i].sequence[d];
    undefine intermediate[m].entry[i].tag[d];
    if forall t: tile_t do !intermediate[m].entry[i].remaining[t] end then
      intermediate[m].entry[i].owned := false;
      undefine intermediate[m].entry[i].source;
    endif;
  end;
endruleset;

-- ============================================================================
-- Egress
-- ============================================================================

-- The next cell of source s leaves on the egress port, which may hold it
-- back for any time, and the credit goes back to the ingress. The credit's
-- trip is left out, because a credit that arrives at once is the worst case
-- for aliasing. Entry 0 is the one expected next (see retire).
ruleset e: tile_t; s: tile_t do
  rule "egress releases cell"
    egress[e].reorder[s][0].valid
  ==>
  begin
    assert egress[e].reorder[s][0].tag = 0 "cell out of order, lost, repeated or corrupted";
    egress[e].reorder[s][0].valid := false;
    undefine egress[e].reorder[s][0].tag;
    assert ingress[s].credits[e] < CREDITS "credit arrives at a full counter";
    ingress[s].credits[e] := ingress[s].credits[e] + 1;
    retire(s, e);
  end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

-- An owned entry is queued once for every tile that it still has to serve,
-- and a free entry is in no queue.
invariant "cell buffer ownership"
  forall m: tile_t do
    forall i: index_t do
      forall d: tile_t do
        occurrences(m, d, i) = (intermediate[m].entry[i].owned & intermediate[m].entry[i].remaining[d] ? 1 : 0)
      end
      & (intermediate[m].entry[i].owned
         = exists d: tile_t do intermediate[m].entry[i].remaining[d] end)
    end
  end;

invariant "credits are conserved"
  forall s: tile_t do
    forall d: tile_t do
      ingress[s].credits[d] + outstanding(s, d) = CREDITS
    end
  end;

invariant "a drained switch delivered every copy"
  drained() ->
    forall s: tile_t do
      forall d: tile_t do
        ingress[s].tag[d] = 0
      end
    end;

liveness "the switch can always drain"
  drained();
