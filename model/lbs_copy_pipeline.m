-- ============================================================================
-- lbs_copy_pipeline.m
-- Intermediate copy pipeline of one tile, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

-- One intermediate with all its tables, clocked by the global rotation. The
-- crossbar A source and the status-flag path are reduced to the registers
-- that give them their latency. A cell index is {half, address}, half being
-- index[6] of the design.
--
-- Both flags are set at the highest counts that the loop allows, two queue
-- entries and three buffer entries above the design's thresholds. One entry
-- more overflows the queue or the cell buffer. Arrivals are the pair of
-- tiles 0 and 1, whose copies leave in consecutive slots, and the broadcast,
-- whose copies leave in four consecutive slots.
const
  TILE:          1;
  HALF_CELLS:    3;
  CELLS:         2 * HALF_CELLS;
  QUEUE_DEPTH:   5;
  QUEUE_LIMIT:   QUEUE_DEPTH - 4;
  BUFFER_LIMIT:  CELLS - 3;
  DEST_OFFSET:   3;
  FANOUTS:       2;

type
  rot_t:      0..7;
  tile_t:     0..3;
  half_t:     scalarset(2);
  beat_t:     0..1;
  address_t:  scalarset(HALF_CELLS);
  depth_t:    0..QUEUE_DEPTH;
  position_t: 0..QUEUE_DEPTH-1;
  cells_t:    0..CELLS;
  copies_t:   0..4;
  choice_t:   0..FANOUTS;
  age_t:      1..7;
  wait_t:     0..7;
  fanout_t:   array [tile_t] of boolean;

  index_t: record
    half:    half_t;
    address: address_t;
  end;

  flags_t: record
    queue:  fanout_t;
    buffer: boolean;
  end;

  cell_t: record
    valid:  boolean;
    fanout: fanout_t;
  end;

  arrival_t: record
    valid:  boolean;
    index:  index_t;
    fanout: fanout_t;
  end;

  residue_t: record
    remaining: fanout_t;
    count:     copies_t;
  end;

  copy_t: record
    valid:    boolean;
    index:    index_t;
    dest:     tile_t;
    expected: fanout_t;
    last:     boolean;
  end;

  link_t: record
    valid: boolean;
    last:  boolean;
    dest:  tile_t;
    data:  boolean;
  end;

  queue_t: record
    count: depth_t;
    index: array [position_t] of index_t;
  end;

  ghost_t: record
    owned:      boolean;
    queued:     boolean;
    remaining:  fanout_t;
    reads_left: copies_t;
  end;

var
  rot:          rot_t;

  -- flag path: own output register, top source and destination stages,
  -- input register of the ingress
  flag_out:     flags_t;
  flag_source:  flags_t;
  flag_dest:    flags_t;
  flag_in:      flags_t;

  -- crossbar A, beat 0 of the cell: ingress output register to xa_in
  xa_out:       cell_t;
  xa_source:    cell_t;
  xa_dest:      cell_t;
  xa_in:        cell_t;

  -- new-cell pipeline
  arrival:      array [1..3] of arrival_t;
  allocated:    cells_t;
  queue:        array [tile_t] of queue_t;

  -- tables
  residue:      array [half_t] of array [address_t] of residue_t;
  bank:         array [half_t] of array [beat_t] of array [address_t] of boolean;

  -- copy pipeline, copy[k] popped k cycles ago
  copy:         array [age_t] of copy_t;
  residue_out:  residue_t;
  macro_out:    boolean;
  data_reg:     boolean;
  xb_out:       link_t;
  xb_source:    link_t;
  xb_source_beat: beat_t;

  ghost:        array [half_t] of array [address_t] of ghost_t;
  waiting:      array [tile_t] of wait_t;

-- ============================================================================
-- Functions
-- ============================================================================

function in_fanout(choice: choice_t; d: tile_t): boolean;
begin
  switch choice
    case 1: return true;
    case 2: return d = 0 | d = 1;
  else
    return false;
  endswitch;
end;

function popcount(f: fanout_t): copies_t;
var n: copies_t;
begin
  n := 0;
  for d: tile_t do
    if f[d] then n := n + 1; endif;
  endfor;
  return n;
end;

function occurrences(d: tile_t; h: half_t; a: address_t): depth_t;
var n: depth_t;
begin
  n := 0;
  for p: position_t do
    if p < queue[d].count then
      if queue[d].index[p].half = h & queue[d].index[p].address = a then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function owned_count(): cells_t;
var n: cells_t;
begin
  n := 0;
  for h: half_t do
    for a: address_t do
      if ghost[h][a].owned then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

procedure clear_cell(var c: cell_t);
begin
  c.valid := false;
  undefine c.fanout;
end;

procedure clear_arrival(var c: arrival_t);
begin
  c.valid := false;
  undefine c.index;
  undefine c.fanout;
end;

procedure clear_copy(var c: copy_t);
begin
  c.valid := false;
  undefine c.index;
  undefine c.dest;
  undefine c.expected;
  undefine c.last;
end;

procedure clear_link(var l: link_t);
begin
  l.valid := false;
  undefine l.last;
  undefine l.dest;
  undefine l.data;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  rot := 0;
  for d: tile_t do
    flag_out.queue[d] := false;
    flag_source.queue[d] := false;
    flag_dest.queue[d] := false;
    flag_in.queue[d] := false;
    queue[d].count := 0;
    undefine queue[d].index;
  endfor;
  flag_out.buffer := false;
  flag_source.buffer := false;
  flag_dest.buffer := false;
  flag_in.buffer := false;

  clear_cell(xa_out);
  clear_cell(xa_source);
  clear_cell(xa_dest);
  clear_cell(xa_in);
  for k: 1..3 do clear_arrival(arrival[k]); endfor;

  allocated := 0;
  for h: half_t do
    for a: address_t do
      undefine residue[h][a];
      undefine bank[h][0][a];
      undefine bank[h][1][a];
      ghost[h][a].owned := false;
      ghost[h][a].queued := false;
      undefine ghost[h][a].remaining;
      ghost[h][a].reads_left := 0;
    endfor;
  endfor;

  for k: age_t do clear_copy(copy[k]); endfor;
  undefine residue_out;
  undefine macro_out;
  undefine data_reg;
  clear_link(xb_out);
  clear_link(xb_source);
  undefine xb_source_beat;
  for d: tile_t do
    waiting[d] := 0;
  endfor;
end;

-- ============================================================================
-- One core clock cycle
-- ============================================================================

-- The ingress side decides in cycle 0 of a slot from the flags in its input
-- register, and choice 0 sends nothing. The free list is a set here, and an
-- arriving cell may take any free index, which covers the design's fresh
-- counter and FIFO of freed indices. A bank entry holds true from the write
-- of its beat until its cell is freed, and is undefined otherwise, so a read
-- of a beat that its cell has not written, or has freed, stops the run.
ruleset choice: choice_t; take_half: half_t; take_address: address_t do
  rule "core clock"
    (!xa_in.valid | allocated = CELLS | !ghost[take_half][take_address].owned)
    & (rot % 2 = 0 | choice = 0)
    & (choice = 0
       | (!flag_in.buffer
          & forall d: tile_t do !in_fanout(choice, d) | !flag_in.queue[d] end))
  ==>
  var slot:       0..3;
      even:       boolean;
      pop:        copy_t;
      write_back: boolean;
      wb_index:   index_t;
      wb_value:   residue_t;
      new_index:  index_t;
      read_bank:  array [half_t] of array [beat_t] of boolean;
      write_bank: array [half_t] of array [beat_t] of boolean;
      next_out:   link_t;
      next_data:  boolean;
      next_macro: boolean;
      f:          fanout_t;
      h:          half_t;
      a:          address_t;
  begin
    slot := rot / 2;
    even := (rot % 2 = 0);
    for b: half_t do
      for t: beat_t do
        read_bank[b][t] := false;
        write_bank[b][t] := false;
      endfor;
    endfor;
    clear_copy(pop);
    write_back := false;
    undefine wb_index;
    undefine wb_value;
    undefine next_macro;
    undefine next_data;
    clear_link(next_out);

    -- crossbar B select: the copy must reach the tile connected in this slot
    if xb_source.valid then
      assert xb_source.dest = (TILE + slot) % 4 "copy goes to a tile that crossbar B does not connect";
      assert xb_source.data "copy carries a beat that its cell did not write";
      assert (xb_source_beat = 0) = even "beats of one copy pass the select in two slots";
    endif;

    -- pop for the select slot three slots ahead, residue read
    if even then
      pop.dest := (TILE + slot + DEST_OFFSET) % 4;
      if queue[pop.dest].count > 0 then
        pop.valid := true;
        pop.index := queue[pop.dest].index[0];
        h := pop.index.half;
        a := pop.index.address;
        assert ghost[h][a].owned "pop of a free index";
        assert ghost[h][a].remaining[pop.dest] "pop for a tile already served";
        pop.expected := ghost[h][a].remaining;
        ghost[h][a].remaining[pop.dest] := false;
        for p: position_t do
          if p + 1 < queue[pop.dest].count then
            queue[pop.dest].index[p] := queue[pop.dest].index[p + 1];
          endif;
        endfor;
        queue[pop.dest].count := queue[pop.dest].count - 1;
        undefine queue[pop.dest].index[queue[pop.dest].count];
      else
        undefine pop.dest;
      endif;
    endif;

    -- a queue that holds a pointer is served within one rotation
    for d: tile_t do
      if queue[d].count = 0 | (pop.valid & pop.dest = d) then
        waiting[d] := 0;
      else
        assert waiting[d] < 7 "queue waits a whole rotation with a pointer";
        waiting[d] := waiting[d] + 1;
      endif;
    endfor;

    -- residue arrives: clear the served tile, count down, last-copy test
    if copy[1].valid then
      h := copy[1].index.half;
      a := copy[1].index.address;
      assert residue_out.remaining = copy[1].expected "residue read misses an earlier update";
      assert residue_out.remaining[copy[1].dest] "residue read misses an earlier update";
      assert residue_out.count = popcount(residue_out.remaining) "copy count and tile bitmap disagree";
      wb_value.remaining := residue_out.remaining;
      wb_value.remaining[copy[1].dest] := false;
      wb_value.count := residue_out.count - 1;
      copy[1].last := (residue_out.count = 1);
      write_back := true;
      wb_index := copy[1].index;
    endif;

    -- cell buffer reads, beat 0 then beat 1
    if copy[2].valid then
      h := copy[2].index.half;
      a := copy[2].index.address;
      read_bank[h][0] := true;
      next_macro := bank[h][0][a];
    endif;
    if copy[3].valid then
      h := copy[3].index.half;
      a := copy[3].index.address;
      read_bank[h][1] := true;
      next_macro := bank[h][1][a];
      assert ghost[h][a].reads_left > 0 "more copies read than the cell has";
      ghost[h][a].reads_left := ghost[h][a].reads_left - 1;
    endif;

    -- read data register and xb_out
    if copy[3].valid | copy[4].valid then
      next_data := macro_out;
    endif;
    if copy[4].valid | copy[5].valid then
      next_out.valid := true;
      next_out.data := data_reg;
      if copy[4].valid then
        next_out.last := false;
        next_out.dest := copy[4].dest;
      else
        next_out.last := true;
        next_out.dest := copy[5].dest;
      endif;
    endif;

    -- free the index after the last copy's reads
    if copy[5].valid then
      if copy[5].last then
        h := copy[5].index.half;
        a := copy[5].index.address;
        assert ghost[h][a].owned "index freed twice";
        assert ghost[h][a].reads_left = 0 "index freed before its last copy's reads";
        allocated := allocated - 1;
        ghost[h][a].owned := false;
        ghost[h][a].queued := false;
        undefine ghost[h][a].remaining;
        undefine residue[h][a];
        undefine bank[h][0][a];
        undefine bank[h][1][a];
      endif;
    endif;

    -- new cell: allocate, write beat 0, write beat 1 and residue, push
    undefine new_index;
    if xa_in.valid then
      assert even "cell arrives in cycle 1 of a slot";
      assert allocated < CELLS "allocation from an empty free list";
      new_index.half := take_half;
      new_index.address := take_address;
      allocated := allocated + 1;
      h := new_index.half;
      a := new_index.address;
      assert !ghost[h][a].owned "index allocated twice";
      ghost[h][a].owned := true;
      ghost[h][a].remaining := xa_in.fanout;
      ghost[h][a].reads_left := popcount(xa_in.fanout);
    endif;
    if arrival[1].valid then
      h := arrival[1].index.half;
      a := arrival[1].index.address;
      write_bank[h][0] := true;
      bank[h][0][a] := true;
    endif;
    if arrival[2].valid then
      h := arrival[2].index.half;
      a := arrival[2].index.address;
      write_bank[h][1] := true;
      bank[h][1][a] := true;
      assert !write_back "two residue writes in one cycle";
      if pop.valid then
        assert !(pop.index = arrival[2].index) "residue read and write of one address in one cycle";
      endif;
      residue[h][a].remaining := arrival[2].fanout;
      residue[h][a].count := popcount(arrival[2].fanout);
    endif;
    if arrival[3].valid then
      h := arrival[3].index.half;
      a := arrival[3].index.address;
      for d: tile_t do
        if arrival[3].fanout[d] then
          assert queue[d].count < QUEUE_DEPTH "push into a full pointer queue";
          queue[d].index[queue[d].count] := arrival[3].index;
          queue[d].count := queue[d].count + 1;
        endif;
      endfor;
      ghost[h][a].queued := true;
    endif;

    -- single-port banks: one access per bank and cycle
    for b: half_t do
      for t: beat_t do
        assert !(read_bank[b][t] & write_bank[b][t]) "read and write of one bank in one cycle";
      endfor;
    endfor;

    -- residue read data for the next cycle, then the write-back
    if pop.valid then
      h := pop.index.half;
      a := pop.index.address;
      if write_back then
        assert !(pop.index = wb_index) "residue read and write of one address in one cycle";
      endif;
      residue_out := residue[h][a];
    else
      undefine residue_out;
    endif;
    if write_back then
      h := wb_index.half;
      a := wb_index.address;
      residue[h][a] := wb_value;
    endif;

    -- status flags, registered with the counters that they come from
    flag_in := flag_dest;
    flag_dest := flag_source;
    flag_source := flag_out;
    for d: tile_t do
      flag_out.queue[d] := queue[d].count >= QUEUE_LIMIT;
    endfor;
    flag_out.buffer := allocated >= BUFFER_LIMIT;

    -- new-cell stages
    arrival[3] := arrival[2];
    arrival[2] := arrival[1];
    if xa_in.valid then
      arrival[1].valid := true;
      arrival[1].index := new_index;
      arrival[1].fanout := xa_in.fanout;
    else
      clear_arrival(arrival[1]);
    endif;

    -- crossbar A
    xa_in := xa_dest;
    xa_dest := xa_source;
    xa_source := xa_out;
    if choice = 0 then
      clear_cell(xa_out);
    else
      xa_out.valid := true;
      for d: tile_t do
        f[d] := in_fanout(choice, d);
      endfor;
      xa_out.fanout := f;
    endif;

    -- copy stages and crossbar B source stage
    if xb_out.valid then
      xb_source := xb_out;
      if xb_out.last then xb_source_beat := 1; else xb_source_beat := 0; endif;
    else
      clear_link(xb_source);
      undefine xb_source_beat;
    endif;
    xb_out := next_out;
    if isundefined(next_data) then undefine data_reg; else data_reg := next_data; endif;
    if isundefined(next_macro) then undefine macro_out; else macro_out := next_macro; endif;
    for k := 7 to 2 by -1 do
      copy[k] := copy[k - 1];
    endfor;
    copy[1] := pop;

    rot := (rot + 1) % 8;
  end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

-- An owned index is in the queue of every tile it still has to serve once
-- it has been pushed, and a free index is on the free list exactly once.
invariant "cell buffer ownership"
  forall h: half_t do
    forall a: address_t do
      (ghost[h][a].owned
       -> forall d: tile_t do
            occurrences(d, h, a) = (ghost[h][a].queued & ghost[h][a].remaining[d] ? 1 : 0)
          end)
      & (!ghost[h][a].owned
         -> forall d: tile_t do occurrences(d, h, a) = 0 end)
    end
  end;

invariant "allocated count matches the owned entries"
  allocated = owned_count();
