const
  UNITS : 2;                 -- groups of four sectors in the pool
  STAGES : 3;                -- input register to bank stage
  BANK_STAGE : 2;            -- a beat reads the banks
  WRITE_DELAY : 2;           -- a sector write reaches the banks
  TAG_WRITE_STAGE : 0;       -- a tag write or clear acts on the tag entry

type
  unit_t : 0..UNITS - 1;
  count_t : 1..UNITS;
  step_t : 0..UNITS + 1;     -- place in the writer's replacement
  stage_t : 0..STAGES - 1;

  -- Tiles are counted back from the newest one the writer started. Every
  -- tile older than the previous one is 2, which aliases no tile that a
  -- beat in flight can name, since two clears are at least four cycles
  -- apart.
  age_t : 0..2;

  kind_t : enum { IDLE, BEAT, TAG, SECTORS };
  take_t : enum { TAKE_NOTHING, TAKE_BEAT, TAKE_COMMAND };

  tag_t : record
    present : boolean;
    pointer : unit_t;
    count : count_t;
    tile : age_t;            -- stands for the tile's widths
  end;

  item_t : record
    kind : kind_t;
    tag : tag_t;             -- tag write, absent for a clear
    unit : unit_t;           -- sector write
    data : age_t;
    lookup : tag_t;          -- beat, from its tag stage on
    expect_tag : tag_t;      -- beat, the store as it was taken
    expect_units : array [unit_t] of age_t;
  end;

var
  -- slice
  tag_entry : tag_t;
  units : array [unit_t] of age_t;
  pipe : array [stage_t] of item_t;

  -- writer
  step : step_t;
  next_tag : tag_t;

  -- checks
  store_tag : tag_t;                        -- entry after every command taken
  store_units : array [unit_t] of age_t;

function holds(t : tag_t; u : unit_t) : boolean;
begin
  return t.present & (u + UNITS - t.pointer) % UNITS < t.count;
end;

procedure clear_tag(var t : tag_t);
begin
  t.present := false;
  undefine t.pointer;
  undefine t.count;
  undefine t.tile;
end;

procedure clear_item(var item : item_t);
begin
  item.kind := IDLE;
  undefine item.tag;
  undefine item.unit;
  undefine item.data;
  undefine item.lookup;
  undefine item.expect_tag;
  undefine item.expect_units;
end;

procedure make_older(var a : age_t);
begin
  if !isundefined(a) then
    if a < 2 then
      a := a + 1;
    endif;
  endif;
end;

procedure make_tag_older(var t : tag_t);
begin
  if !isundefined(t.present) then
    if t.present then
      make_older(t.tile);
    endif;
  endif;
end;

procedure renumber();
begin
  make_tag_older(tag_entry);
  make_tag_older(store_tag);
  for u : unit_t do
    make_older(units[u]);
    make_older(store_units[u]);
  endfor;
  for k : stage_t do
    make_tag_older(pipe[k].tag);
    make_older(pipe[k].data);
    make_tag_older(pipe[k].lookup);
    make_tag_older(pipe[k].expect_tag);
    for u : unit_t do
      make_older(pipe[k].expect_units[u]);
    endfor;
  endfor;
end;

function same_tag(a : tag_t; b : tag_t) : boolean;
begin
  if a.present != b.present then
    return false;
  elsif !a.present then
    return true;
  else
    return a.pointer = b.pointer & a.count = b.count & a.tile = b.tile;
  endif;
end;

function commands_in_flight() : boolean;
begin
  for k : stage_t do
    if pipe[k].kind = TAG | pipe[k].kind = SECTORS then
      return true;
    endif;
  endfor;
  return false;
end;

function meets() : boolean;
begin
  return pipe[WRITE_DELAY].kind = SECTORS & pipe[BANK_STAGE].kind = BEAT;
end;

procedure write_sectors();
begin
  if pipe[WRITE_DELAY].kind = SECTORS then
    units[pipe[WRITE_DELAY].unit] := pipe[WRITE_DELAY].data;
    clear_item(pipe[WRITE_DELAY]);
  endif;
end;

procedure read_banks(beat : item_t);
begin
  if beat.lookup.present then
    for u : unit_t do
      if holds(beat.lookup, u) then
        assert units[u] = beat.lookup.tile "beat read sectors under another tag than its lookup found";
      endif;
    endfor;
  endif;
  assert same_tag(beat.lookup, beat.expect_tag) "beat result differs from the tile as taken";
  for u : unit_t do
    if holds(beat.lookup, u) then
      assert units[u] = beat.expect_units[u] "beat result differs from the tile as taken";
    endif;
  endfor;
end;

startstate "after reset, entry cleared"
begin
  clear_tag(tag_entry);
  clear_tag(store_tag);
  for u : unit_t do
    units[u] := 2;                          -- data from before the reset
    store_units[u] := 2;
  endfor;
  for k : stage_t do
    clear_item(pipe[k]);
  endfor;
  step := 0;
  undefine next_tag;
end;

-- CORE CYCLE
-- Each stage acts, then the pipeline moves on and the slice takes at most
-- one item into its input register.
ruleset take : take_t; pointer : unit_t; count : count_t; write_first : boolean do
rule "core cycle"
  -- choices that cannot matter are fixed, to avoid repeating one successor
  (take = TAKE_COMMAND & step = 0 | pointer = 0 & count = 1)
  & (!write_first | meets())
==>
var
  incoming : item_t;
  written : unit_t;
begin
  -- TAG STAGE, THE INPUT REGISTER
  -- A beat reads the entry before a later stage writes it in the same cycle.
  if pipe[0].kind = BEAT then
    pipe[0].lookup := tag_entry;
  endif;
  if pipe[TAG_WRITE_STAGE].kind = TAG then
    tag_entry := pipe[TAG_WRITE_STAGE].tag;
    clear_item(pipe[TAG_WRITE_STAGE]);
  endif;

  -- BANK STAGE
  -- The banks never see a write and a read in one cycle at the design's
  -- delay. Where a shorter delay lets them meet, either order is taken.
  if write_first then
    write_sectors();
  endif;
  if pipe[BANK_STAGE].kind = BEAT then
    read_banks(pipe[BANK_STAGE]);
    clear_item(pipe[BANK_STAGE]);
  endif;
  write_sectors();

  -- shift
  for k : stage_t do
    if k < STAGES - 1 then
      pipe[STAGES - 1 - k] := pipe[STAGES - 2 - k];
    endif;
  endfor;

  -- SLICE INPUT
  clear_item(incoming);
  switch take
  case TAKE_BEAT:
    incoming.kind := BEAT;
    incoming.expect_tag := store_tag;
    for u : unit_t do
      if holds(store_tag, u) then
        incoming.expect_units[u] := store_units[u];
      endif;
    endfor;

  -- WRITER
  -- the tile is replaced by clear, sectors, tag
  case TAKE_COMMAND:
    if step = 0 then
      renumber();
      next_tag.present := true;
      next_tag.pointer := pointer;
      next_tag.count := count;
      next_tag.tile := 0;
      incoming.kind := TAG;
      clear_tag(incoming.tag);
      clear_tag(store_tag);
      step := 1;
    elsif step <= next_tag.count then
      written := (next_tag.pointer + step - 1) % UNITS;
      incoming.kind := SECTORS;
      incoming.unit := written;
      incoming.data := next_tag.tile;
      store_units[written] := next_tag.tile;
      step := step + 1;
    else
      incoming.kind := TAG;
      incoming.tag := next_tag;
      store_tag := next_tag;
      step := 0;
      undefine next_tag;
    endif;
  endswitch;
  pipe[0] := incoming;
end;
endruleset;

liveness "replacement finishes"
  step = 0 & !commands_in_flight();
