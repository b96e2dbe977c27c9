-- Reference cache allocation, pin and fill protocol as messages between its agents

const
  TILE_COUNT: 2;
  KEY_COUNT: 3;
  DESCRIPTOR_COUNT: 3;
  FILL_BEATS: 2;
  FABRIC_RESET_WITH_CORE: true;

type
  slot_t: 0..TILE_COUNT - 1;
  victim_t: -1..TILE_COUNT - 1;
  key_t: 0..KEY_COUNT - 1;
  descriptor_t: 0..DESCRIPTOR_COUNT - 1;
  count_t: 0..DESCRIPTOR_COUNT;
  fill_count_t: 0..TILE_COUNT;
  beat_t: 0..FILL_BEATS;
  tile_state_t: enum { tile_invalid, tile_pending, tile_valid };
  stage_t: enum { stage_free, stage_lookup, stage_queued, stage_reading, stage_output };

  tile_t: record
    state: tile_state_t;
    key: key_t;
    pins: count_t;
  end;

  -- ghost copy of what the macros hold for a slot
  contents_t: record
    key: key_t;
    beats: beat_t;
  end;

  descriptor_record_t: record
    stage: stage_t;
    keys: array [key_t] of boolean;
    mask: array [slot_t] of boolean;
  end;

  release_t: record
    in_flight: boolean;
    mask: array [slot_t] of boolean;
  end;

  burst_t: record
    slot: slot_t;
    key: key_t;
  end;

var
  tile: array [slot_t] of tile_t;
  contents: array [slot_t] of contents_t;
  allocation_order: array [slot_t] of slot_t;
  descriptor: array [descriptor_t] of descriptor_record_t;

  lookup_fifo: array [descriptor_t] of descriptor_t;
  lookup_count: count_t;
  queue_fifo: array [descriptor_t] of descriptor_t;
  queue_count: count_t;

  -- messages in flight, at most one of each kind per slot
  request_in_flight: array [slot_t] of boolean;
  request_key: array [slot_t] of key_t;
  fill_done_in_flight: array [slot_t] of boolean;
  release: array [descriptor_t] of release_t;

  -- fill engine tracker and the fabric's own queue of addresses
  tracker: array [fill_count_t] of burst_t;
  tracker_count: fill_count_t;
  fabric_fifo: array [fill_count_t] of key_t;
  fabric_count: fill_count_t;
  fabric_beats: beat_t;

  reset_taken: boolean;

-- queries

function matched(d: descriptor_t; s: slot_t): boolean;
begin
  return tile[s].state != tile_invalid & descriptor[d].keys[tile[s].key];
end;

function lookup_head_matches(s: slot_t): boolean;
begin
  return lookup_count > 0 & matched(lookup_fifo[0], s);
end;

-- slots named by a queued or reading descriptor, as the descriptors see it
function owned(s: slot_t): boolean;
begin
  return exists d: descriptor_t do
    (descriptor[d].stage = stage_queued | descriptor[d].stage = stage_reading) & descriptor[d].mask[s]
  end;
end;

-- descriptors whose pin the tag array still counts
function holders(s: slot_t): count_t;
var
  count: count_t;
begin
  count := 0;
  for d: descriptor_t do
    if (descriptor[d].stage = stage_queued | descriptor[d].stage = stage_reading) & descriptor[d].mask[s] then
      count := count + 1;
    end;
    if release[d].in_flight & release[d].mask[s] then
      count := count + 1;
    end;
  end;
  return count;
end;

function missing_key(d: descriptor_t): boolean;
begin
  return exists k: key_t do
    descriptor[d].keys[k] & !(exists s: slot_t do tile[s].state != tile_invalid & tile[s].key = k end)
  end;
end;

function first_missing_key(d: descriptor_t): key_t;
begin
  for k: key_t do
    if descriptor[d].keys[k] & !(exists s: slot_t do tile[s].state != tile_invalid & tile[s].key = k end) then
      return k;
    end;
  end;
  error "no missing key";
end;

function victim(d: descriptor_t): victim_t;
var
  s: slot_t;
begin
  for i: slot_t do
    s := allocation_order[i];
    if tile[s].state != tile_pending & tile[s].pins = 0 & !matched(d, s) then
      return s;
    end;
  end;
  return -1;
end;

function unit_idle(): boolean;
begin
  return (forall d: descriptor_t do descriptor[d].stage = stage_free end)
    & tracker_count = 0
    & (forall s: slot_t do !request_in_flight[s] & !fill_done_in_flight[s] end);
end;

function quiet(): boolean;
begin
  return unit_idle()
    & fabric_count = 0
    & (forall d: descriptor_t do !release[d].in_flight end);
end;

-- handlers; a message that the receiver does not expect is an error

procedure make_youngest(s: slot_t);
var
  position: slot_t;
begin
  for i: slot_t do
    if allocation_order[i] = s then
      position := i;
    end;
  end;
  for i: slot_t do
    if i >= position & i < TILE_COUNT - 1 then
      allocation_order[i] := allocation_order[i + 1];
    end;
  end;
  allocation_order[TILE_COUNT - 1] := s;
end;

procedure receive_evict(s: slot_t);
begin
  if tile[s].state != tile_valid then
    error "evict of a tile that is not valid";
  end;
  if owned(s) | lookup_head_matches(s) then
    error "evict of a tile named by a descriptor";
  end;
  tile[s].state := tile_invalid;
  undefine tile[s].key;
end;

procedure receive_allocate(s: slot_t; k: key_t);
begin
  if tile[s].state != tile_invalid then
    error "allocate over a live tile";
  end;
  if owned(s) then
    error "allocate of a tile named by a descriptor";
  end;
  if request_in_flight[s] | fill_done_in_flight[s] then
    error "allocate of a tile with a fill message in flight";
  end;
  tile[s].state := tile_pending;
  tile[s].key := k;
  contents[s].beats := 0;
  undefine contents[s].key;
  make_youngest(s);
  request_in_flight[s] := true;
  request_key[s] := k;
end;

procedure receive_request(s: slot_t);
begin
  if tile[s].state != tile_pending | tile[s].key != request_key[s] then
    error "fill request for a tile that is not pending with that key";
  end;
  if tracker_count = TILE_COUNT | fabric_count = TILE_COUNT then
    error "more fills outstanding than tiles";
  end;
  tracker[tracker_count].slot := s;
  tracker[tracker_count].key := request_key[s];
  tracker_count := tracker_count + 1;
  fabric_fifo[fabric_count] := request_key[s];
  fabric_count := fabric_count + 1;
  request_in_flight[s] := false;
  undefine request_key[s];
end;

procedure receive_beat(k: key_t; last: boolean);
var
  s: slot_t;
begin
  if tracker_count = 0 then
    error "beat with no fill outstanding";
  end;
  s := tracker[0].slot;
  if tracker[0].key != k then
    error "beat carries the data of another address";
  end;
  if tile[s].state != tile_pending | tile[s].key != k then
    error "fill data lands in a tile that did not request it";
  end;
  contents[s].key := k;
  contents[s].beats := contents[s].beats + 1;
  if last then
    if contents[s].beats != FILL_BEATS then
      error "last beat before the fill is complete";
    end;
    for i: fill_count_t do
      if i + 1 < tracker_count then
        tracker[i] := tracker[i + 1];
      end;
    end;
    undefine tracker[tracker_count - 1];
    tracker_count := tracker_count - 1;
    fill_done_in_flight[s] := true;
  end;
end;

procedure receive_fill_done(s: slot_t);
begin
  if tile[s].state != tile_pending then
    error "fill done for a tile that is not pending";
  end;
  if contents[s].beats != FILL_BEATS | contents[s].key != tile[s].key then
    error "tile completed before all its data landed";
  end;
  tile[s].state := tile_valid;
  fill_done_in_flight[s] := false;
end;

procedure receive_release(d: descriptor_t);
begin
  for s: slot_t do
    if release[d].mask[s] then
      if tile[s].pins = 0 then
        error "release of an unpinned tile";
      end;
      tile[s].pins := tile[s].pins - 1;
    end;
  end;
  release[d].in_flight := false;
  undefine release[d].mask;
end;

procedure receive_flush();
begin
  for s: slot_t do
    if tile[s].state = tile_pending then
      error "flush with a fill in progress";
    end;
    if tile[s].pins != 0 then
      error "flush of a pinned tile";
    end;
    tile[s].state := tile_invalid;
    undefine tile[s].key;
  end;
end;

procedure core_reset();
begin
  for s: slot_t do
    tile[s].state := tile_invalid;
    undefine tile[s].key;
    tile[s].pins := 0;
    undefine contents[s];
    contents[s].beats := 0;
    allocation_order[s] := s;
    request_in_flight[s] := false;
    undefine request_key[s];
    fill_done_in_flight[s] := false;
  end;
  for d: descriptor_t do
    descriptor[d].stage := stage_free;
    undefine descriptor[d].keys;
    undefine descriptor[d].mask;
    release[d].in_flight := false;
    undefine release[d].mask;
  end;
  undefine lookup_fifo;
  lookup_count := 0;
  undefine queue_fifo;
  queue_count := 0;
  undefine tracker;
  tracker_count := 0;
  if FABRIC_RESET_WITH_CORE then
    undefine fabric_fifo;
    fabric_count := 0;
    fabric_beats := 0;
  end;
end;

startstate "after reset"
begin
  core_reset();
  undefine fabric_fifo;
  fabric_count := 0;
  fabric_beats := 0;
  reset_taken := false;
end;

-- descriptor source

ruleset first: key_t; second: key_t do
  rule "new descriptor"
    first <= second & exists d: descriptor_t do descriptor[d].stage = stage_free end
  ==>
  var
    chosen: descriptor_t;
  begin
    for d: descriptor_t do
      if descriptor[d].stage = stage_free then
        chosen := d;
      end;
    end;
    for k: key_t do
      descriptor[chosen].keys[k] := (k = first | k = second);
    end;
    descriptor[chosen].stage := stage_lookup;
    lookup_fifo[lookup_count] := chosen;
    lookup_count := lookup_count + 1;
  end;
end;

-- lookup: all keys hit, or one allocation

rule "lookup hit"
  lookup_count > 0 & !missing_key(lookup_fifo[0])
==>
var
  d: descriptor_t;
begin
  d := lookup_fifo[0];
  for s: slot_t do
    descriptor[d].mask[s] := matched(d, s);
    if descriptor[d].mask[s] then
      tile[s].pins := tile[s].pins + 1;
    end;
  end;
  descriptor[d].stage := stage_queued;
  queue_fifo[queue_count] := d;
  queue_count := queue_count + 1;
  for i: descriptor_t do
    if i + 1 < lookup_count then
      lookup_fifo[i] := lookup_fifo[i + 1];
    end;
  end;
  undefine lookup_fifo[lookup_count - 1];
  lookup_count := lookup_count - 1;
end;

rule "lookup allocate"
  lookup_count > 0 & missing_key(lookup_fifo[0]) & victim(lookup_fifo[0]) != -1
==>
var
  d: descriptor_t;
  s: slot_t;
begin
  d := lookup_fifo[0];
  s := victim(d);
  if tile[s].state = tile_valid then
    receive_evict(s);
  end;
  receive_allocate(s, first_missing_key(d));
end;

-- queue head to the read stage, read, release

rule "leave queue"
  queue_count > 0
  & (forall s: slot_t do descriptor[queue_fifo[0]].mask[s] -> tile[s].state = tile_valid end)
  & !(exists d: descriptor_t do descriptor[d].stage = stage_reading end)
==>
begin
  descriptor[queue_fifo[0]].stage := stage_reading;
  for i: descriptor_t do
    if i + 1 < queue_count then
      queue_fifo[i] := queue_fifo[i + 1];
    end;
  end;
  undefine queue_fifo[queue_count - 1];
  queue_count := queue_count - 1;
end;

ruleset d: descriptor_t do
  rule "read"
    descriptor[d].stage = stage_reading
  ==>
  begin
    for s: slot_t do
      if descriptor[d].mask[s] then
        if tile[s].state != tile_valid then
          error "read of a pending or invalid tile";
        end;
        if !descriptor[d].keys[tile[s].key] then
          error "read of a tile that was reallocated";
        end;
        if contents[s].beats != FILL_BEATS | contents[s].key != tile[s].key then
          error "read of data that has not landed";
        end;
      end;
    end;
    for k: key_t do
      if descriptor[d].keys[k] & !(exists s: slot_t do descriptor[d].mask[s] & tile[s].key = k end) then
        error "read without a tile for one of its keys";
      end;
    end;
    if release[d].in_flight then
      error "second release from one descriptor slot";
    end;
    descriptor[d].stage := stage_output;
    release[d].in_flight := true;
    release[d].mask := descriptor[d].mask;
  end;

  -- The block must not complete before its release is taken, or an idle unit
  -- could still hold pins and a flush would find them.
  rule "block leaves the unit"
    descriptor[d].stage = stage_output & !release[d].in_flight
  ==>
  begin
    descriptor[d].stage := stage_free;
    undefine descriptor[d].keys;
    undefine descriptor[d].mask;
  end;

  rule "deliver release"
    release[d].in_flight
  ==>
  begin
    receive_release(d);
  end;
end;

-- fill messages and the fabric

ruleset s: slot_t do
  rule "deliver request"
    request_in_flight[s]
  ==>
  begin
    receive_request(s);
  end;

  rule "deliver fill done"
    fill_done_in_flight[s]
  ==>
  begin
    receive_fill_done(s);
  end;
end;

rule "fabric beat"
  fabric_count > 0
==>
var
  k: key_t;
  last: boolean;
begin
  k := fabric_fifo[0];
  fabric_beats := fabric_beats + 1;
  last := fabric_beats = FILL_BEATS;
  if last then
    for i: fill_count_t do
      if i + 1 < fabric_count then
        fabric_fifo[i] := fabric_fifo[i + 1];
      end;
    end;
    undefine fabric_fifo[fabric_count - 1];
    fabric_count := fabric_count - 1;
    fabric_beats := 0;
  end;
  receive_beat(k, last);
end;

-- configuration and reset

rule "flush"
  unit_idle()
==>
begin
  receive_flush();
end;

rule "core reset"
  !reset_taken
==>
begin
  core_reset();
  reset_taken := true;
end;

-- properties

invariant "one tile per key"
  forall a: slot_t do forall b: slot_t do
    (a != b & tile[a].state != tile_invalid & tile[b].state != tile_invalid) -> tile[a].key != tile[b].key
  end end;

invariant "pinned tiles keep their key"
  forall d: descriptor_t do forall s: slot_t do
    ((descriptor[d].stage = stage_queued | descriptor[d].stage = stage_reading) & descriptor[d].mask[s])
      -> (tile[s].state != tile_invalid & descriptor[d].keys[tile[s].key])
  end end;

invariant "pin count equals the holders"
  forall s: slot_t do tile[s].pins = holders(s) end;

-- After a reset has been taken, the work must drain without another one.
liveness "work drains"
  quiet() & reset_taken;
