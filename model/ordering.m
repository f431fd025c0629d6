-- Class queues, credits and PCIe ordering of the delivery unit, one rule per message

const
  SLOTS: 4;
  EARLY_FREE: 0;
  PASS_LIMIT: 0;

  -- At 1 the heads are ordered and the sync ended by arrival numbers, as
  -- before the counts. The sync compares the oldest number with the next one,
  -- up to four apart, and numbers order only below half their range, so the
  -- range is 16.
  ARRIVAL_NUMBERS: 0;
  SEQ_COUNT: 16;

  -- Count ranges are twice the class depth, as 64 and 32 are in the RTL, so a
  -- gap of up to the depth never aliases. Arrivals and departures follow the
  -- deepest class.
  NONPOSTED_RANGE: 2;
  COMPLETION_RANGE: 2;
  CLASS_RANGE: 4;

type
  class_t: 0..2;
  seq_t: 0..SEQ_COUNT-1;
  nonposted_t: 0..NONPOSTED_RANGE-1;
  completion_t: 0..COMPLETION_RANGE-1;
  count_t: 0..CLASS_RANGE-1;
  slot_t: 0..SLOTS-1;
  beats_t: 0..2;
  verdict_t: enum { WAITING, PASSED, BLOCKED };
  descriptor_t: record
    sequence: seq_t;
    beats: beats_t;
    written: beats_t;
    verdict: verdict_t;
    nonposted_count: nonposted_t;
    completion_count: completion_t;
    first: boolean;
    posted_ahead: 0..2;
    nonposted_ahead: 0..1;
    before_sync: boolean;
  end;
  owner_t: record
    class: class_t;
    sequence: seq_t;
    beat: 0..1;
  end;

var
  -- controller
  controller_active: boolean;
  controller_header_credits: array [class_t] of 0..2;
  controller_data_credits: array [class_t] of 0..2;
  controller_left: beats_t;
  controller_class: class_t;
  controller_sequence: seq_t;
  controller_beat: 0..1;

  -- block
  rx_active: boolean;
  tx_active: boolean;
  in_reset: boolean;
  fifo: array [class_t] of array [0..1] of descriptor_t;
  fifo_count: array [class_t] of 0..2;
  ring: array [slot_t] of owner_t;
  write_slot: array [class_t] of 0..1;
  read_slot: array [class_t] of 0..1;
  lookup: array [0..3] of class_t;
  lookup_count: 0..4;
  arrival: seq_t;
  arrivals: array [class_t] of count_t;
  ingress_left: beats_t;
  ingress_class: class_t;
  tx_header_credits: array [class_t] of 0..1;
  tx_data_credits: array [class_t] of 0..2;
  egress_busy: boolean;
  egress_class: class_t;
  nonposted_pops: nonposted_t;
  completion_pops: completion_t;
  departures: array [class_t] of count_t;
  passes: 0..PASS_LIMIT;

  -- sync register
  sync_pending: boolean;
  sync_sequence: seq_t;
  sync_arrivals: array [class_t] of count_t;
  sync_done: array [class_t] of boolean;

  -- bridge
  bridge_active: boolean;
  bridge_headers: array [class_t] of 0..1;
  bridge_beats: array [class_t] of 0..2;
  bridge_granted_headers: array [class_t] of 0..1;
  bridge_granted_beats: array [class_t] of 0..2;
  bridge_partial: boolean;
  bridge_class: class_t;
  bridge_sequence: seq_t;
  bridge_next_beat: 0..1;
  bridge_left: beats_t;
  resets: 0..1;

-- sizes per class: posted, non-posted, completion
function header_limit(class: class_t): 0..2;
begin
  if class = 0 then return 2; end;
  return 1;
end;

function data_limit(class: class_t): 0..2;
begin
  if class = 0 then return 2; end;
  return 1;
end;

function ring_base(class: class_t): slot_t;
begin
  if class = 0 then return 0; end;
  if class = 1 then return 2; end;
  return 3;
end;

function bridge_data_limit(class: class_t): 0..2;
begin
  if class = 0 then return 2; end;
  return 1;
end;

-- true when sequence a arrived before sequence b, both in the block
function older(a: seq_t; b: seq_t): boolean;
begin
  return ((b + SEQ_COUNT - a) % SEQ_COUNT) >= 1 & ((b + SEQ_COUNT - a) % SEQ_COUNT) < SEQ_COUNT / 2;
end;

-- arrival order of the class heads, both present
function posted_before(class: class_t): boolean;
begin
  if ARRIVAL_NUMBERS = 1 then
    return older(fifo[0][0].sequence, fifo[class][0].sequence);
  end;
  if class = 1 then
    return fifo[0][0].nonposted_count = nonposted_pops;
  end;
  return fifo[0][0].completion_count = completion_pops;
end;

function nonposted_before_completion(): boolean;
begin
  if ARRIVAL_NUMBERS = 1 then
    return older(fifo[1][0].sequence, fifo[2][0].sequence);
  end;
  return !fifo[2][0].first;
end;

function head_before(first: class_t; second: class_t): boolean;
begin
  if first = 0 then return posted_before(second); end;
  if second = 0 then return !posted_before(first); end;
  if first = 1 then return nonposted_before_completion(); end;
  return !nonposted_before_completion();
end;

-- the number that a new TLP of the class gets, which also tells its beats apart
function tlp_number(class: class_t): seq_t;
begin
  if ARRIVAL_NUMBERS = 1 then return arrival; end;
  return arrivals[class];
end;

-- credits go back to the controller while it holds credits
procedure return_header_credit(class: class_t);
begin
  if controller_active then
    assert "header credits above the initial count" controller_header_credits[class] < header_limit(class);
    controller_header_credits[class] := controller_header_credits[class] + 1;
  end;
end;

procedure return_data_credit(class: class_t);
begin
  if controller_active then
    assert "data credits above the initial count" controller_data_credits[class] < data_limit(class);
    controller_data_credits[class] := controller_data_credits[class] + 1;
  end;
end;

-- ingress: one beat of the TLP in progress into its class ring
procedure write_beat(class: class_t; sequence: seq_t; beat: 0..1);
var slot: slot_t;
begin
  assert "beat without a TLP in progress" ingress_left > 0 & ingress_class = class;
  slot := ring_base(class) + write_slot[class];
  assert "beat written into an owned slot" isundefined(ring[slot].sequence);
  ring[slot].class := class;
  ring[slot].sequence := sequence;
  ring[slot].beat := beat;
  write_slot[class] := (write_slot[class] + 1) % data_limit(class);
  for i: 0..1 do
    if i < fifo_count[class] then
      if fifo[class][i].sequence = sequence then
        fifo[class][i].written := fifo[class][i].written + 1;
      end;
    end;
  end;
  ingress_left := ingress_left - 1;
end;

-- egress or drop: release the oldest slot of a class
procedure free_slot(class: class_t);
var slot: slot_t;
begin
  slot := ring_base(class) + read_slot[class];
  undefine ring[slot];
  read_slot[class] := (read_slot[class] + 1) % data_limit(class);
  return_data_credit(class);
end;

-- An empty class starts its counts again from 0, which keeps the state space
-- small. Every count of it kept in another entry then equals its pops, since
-- nothing of the class arrived after that entry, so those restart as well.
procedure restart_class(class: class_t);
begin
  if sync_pending then
    assert "sync still waits for a class that has emptied" sync_done[class];
  end;
  arrivals[class] := 0;
  departures[class] := 0;
  if class = 1 then
    for i: 0..1 do
      if i < fifo_count[0] then
        assert "posted entry keeps a non-posted count beside the pops"
          fifo[0][i].nonposted_count = nonposted_pops;
        fifo[0][i].nonposted_count := 0;
      end;
      if i < fifo_count[2] then
        assert "completion entry behind a popped request not first" fifo[2][i].first;
        fifo[2][i].nonposted_count := 0;
      end;
    end;
    nonposted_pops := 0;
  end;
  if class = 2 then
    for i: 0..1 do
      if i < fifo_count[0] then
        assert "posted entry keeps a completion count beside the pops"
          fifo[0][i].completion_count = completion_pops;
        fifo[0][i].completion_count := 0;
      end;
    end;
    completion_pops := 0;
  end;
end;

procedure pop_descriptor(class: class_t);
var passing: boolean; sent: boolean;
begin
  sent := fifo[class][0].verdict = PASSED;
  return_header_credit(class);
  if fifo_count[class] = 2 then
    fifo[class][0] := fifo[class][1];
  end;
  fifo_count[class] := fifo_count[class] - 1;
  undefine fifo[class][fifo_count[class]];

  -- ghost counts of earlier TLPs, and the passes of a held TLP
  passing := false;
  if class = 0 then
    for c: 1..2 do
      for i: 0..1 do
        if i < fifo_count[c] then
          if fifo[c][i].posted_ahead > 0 then
            fifo[c][i].posted_ahead := fifo[c][i].posted_ahead - 1;
          else
            passing := true;
          end;
        end;
      end;
    end;
  end;
  if PASS_LIMIT > 0 then
    if !passing then
      passes := 0;
    elsif sent then
      assert "posted TLPs pass a held TLP more often than the limit" passes < PASS_LIMIT;
      passes := passes + 1;
    end;
  end;
  if class = 1 then
    for i: 0..1 do
      if i < fifo_count[2] then
        if fifo[2][i].nonposted_ahead > 0 then
          fifo[2][i].nonposted_ahead := fifo[2][i].nonposted_ahead - 1;
        end;
      end;
    end;
  end;

  -- pops and departures
  if ARRIVAL_NUMBERS = 0 then
    departures[class] := (departures[class] + 1) % CLASS_RANGE;
    if sync_pending then
      if !sync_done[class] & departures[class] = sync_arrivals[class] then
        sync_done[class] := true;
        undefine sync_arrivals[class];
      end;
    end;
    if class = 1 then
      nonposted_pops := (nonposted_pops + 1) % NONPOSTED_RANGE;
      for i: 0..1 do
        if i < fifo_count[2] then
          if fifo[2][i].nonposted_count = nonposted_pops then
            fifo[2][i].first := true;
          end;
        end;
      end;
    end;
    if class = 2 then
      completion_pops := (completion_pops + 1) % COMPLETION_RANGE;
    end;
    if fifo_count[class] = 0 then
      restart_class(class);
    end;
  end;
end;

function block_empty(): boolean;
begin
  return fifo_count[0] + fifo_count[1] + fifo_count[2] = 0;
end;

-- a TLP that was in the block when the sync started
function earlier_in_block(): boolean;
begin
  for c: class_t do
    for i: 0..1 do
      if i < fifo_count[c] then
        if fifo[c][i].before_sync then return true; end;
      end;
    end;
  end;
  return false;
end;

-- The arrival numbers' sync waited while the oldest number in the block was
-- older than the one taken at the start. The candidates are the class heads
-- and the engine's TLP, ranked pairwise and the last unbeaten one taken.
function oldest_before_sync(): boolean;
var valid: array [0..3] of boolean; number: array [0..3] of seq_t; oldest: seq_t;
  unbeaten: boolean;
begin
  for c: class_t do
    valid[c] := fifo_count[c] > 0;
    if valid[c] then number[c] := fifo[c][0].sequence; end;
  end;
  valid[3] := egress_busy;
  if egress_busy then
    number[3] := fifo[0][0].sequence;
    valid[0] := fifo_count[0] = 2;
    if valid[0] then number[0] := fifo[0][1].sequence; end;
  end;

  oldest := 0;
  for first: 0..3 do
    if valid[first] then
      unbeaten := true;
      for second: 0..3 do
        if second != first & valid[second] then
          if older(number[second], number[first]) then unbeaten := false; end;
        end;
      end;
      if unbeaten then oldest := number[first]; end;
    end;
  end;
  return (valid[0] | valid[1] | valid[2] | valid[3]) & older(oldest, sync_sequence);
end;

function sync_complete(): boolean;
begin
  if ARRIVAL_NUMBERS = 1 then
    return !oldest_before_sync();
  end;
  return sync_done[0] & sync_done[1] & sync_done[2];
end;

procedure idle_sync();
begin
  sync_pending := false;
  undefine sync_sequence;
  undefine sync_arrivals;
  undefine sync_done;
end;

-- the sync ends as soon as its condition holds
procedure update_sync();
begin
  if sync_pending then
    if sync_complete() then
      assert "sync ends with an earlier TLP in the block" !earlier_in_block();
      idle_sync();
    end;
  end;
end;

procedure clear_block();
begin
  undefine fifo;
  undefine ring;
  undefine lookup;
  for c: class_t do
    fifo_count[c] := 0;
    write_slot[c] := 0;
    read_slot[c] := 0;
    tx_header_credits[c] := 0;
    tx_data_credits[c] := 0;
  end;
  lookup_count := 0;
  ingress_left := 0;
  undefine ingress_class;
  egress_busy := false;
  undefine egress_class;
  arrival := 0;
  for c: class_t do
    arrivals[c] := 0;
    departures[c] := 0;
  end;
  nonposted_pops := 0;
  completion_pops := 0;
  passes := 0;
  idle_sync();
end;

procedure idle_controller();
begin
  controller_left := 0;
  undefine controller_class;
  undefine controller_sequence;
  undefine controller_beat;
end;

procedure idle_bridge_tlp();
begin
  bridge_partial := false;
  undefine bridge_class;
  undefine bridge_sequence;
  undefine bridge_next_beat;
  bridge_left := 0;
end;

-- bridge: a beat of the TLP in progress
procedure bridge_beat(class: class_t; sequence: seq_t; beat: 0..1);
begin
  assert "beat at the bridge without a TLP" bridge_partial;
  assert "beat of another TLP at the bridge" bridge_class = class & bridge_sequence = sequence
    & bridge_next_beat = beat;
  assert "beat without a bridge data credit" bridge_granted_beats[class] > 0;
  bridge_granted_beats[class] := bridge_granted_beats[class] - 1;
  bridge_beats[class] := bridge_beats[class] + 1;
  bridge_left := bridge_left - 1;
  if bridge_left = 0 then
    idle_bridge_tlp();
  else
    bridge_next_beat := beat + 1;
  end;
end;

procedure bridge_header(class: class_t; beats: beats_t);
begin
  assert "header at the bridge inside a TLP" !bridge_partial | beats = 0;
  assert "header without a bridge header credit" bridge_granted_headers[class] > 0;
  bridge_granted_headers[class] := 0;
  bridge_headers[class] := 1;
  if beats > 0 then
    bridge_partial := true;
    bridge_class := class;
    bridge_next_beat := 0;
    bridge_left := beats;
  end;
end;

procedure grant(class: class_t);
begin
  bridge_granted_headers[class] := 1 - bridge_headers[class];
  bridge_granted_beats[class] := bridge_data_limit(class) - bridge_beats[class];
  tx_header_credits[class] := bridge_granted_headers[class];
  tx_data_credits[class] := bridge_granted_beats[class];
end;

startstate
begin
  controller_active := true;
  for c: class_t do
    controller_header_credits[c] := header_limit(c);
    controller_data_credits[c] := data_limit(c);
    bridge_headers[c] := 0;
    bridge_beats[c] := 0;
  end;
  idle_controller();
  rx_active := true;
  tx_active := true;
  in_reset := false;
  clear_block();
  for c: class_t do
    grant(c);
  end;
  bridge_active := true;
  idle_bridge_tlp();
  resets := 0;
end;

-- controller sends a header, with its first beat when it has data
ruleset class: class_t; beats: beats_t do
  rule "controller sends a header"
    controller_active & controller_left = 0
    & controller_header_credits[class] > 0
    & controller_data_credits[class] >= beats
    & (class = 0 -> beats > 0)
    & (class = 1 -> beats = 0)
    & (class = 2 -> beats <= 1)
  ==>
  var index: 0..1;
  begin
    controller_header_credits[class] := controller_header_credits[class] - 1;
    controller_data_credits[class] := controller_data_credits[class] - beats;
    if beats > 1 then
      controller_left := beats - 1;
      controller_class := class;
      controller_sequence := 0;
      controller_beat := 1;
    end;
    if rx_active then
      if ARRIVAL_NUMBERS = 1 & block_empty() then
        arrival := 0;
      end;
      assert "header without a free descriptor" fifo_count[class] < header_limit(class);
      assert "header inside a TLP" ingress_left = 0 | beats = 0;

      index := fifo_count[class];
      fifo[class][index].sequence := tlp_number(class);
      fifo[class][index].beats := beats;
      fifo[class][index].written := 0;
      fifo[class][index].before_sync := false;
      if class = 2 then
        fifo[class][index].verdict := PASSED;
      else
        fifo[class][index].verdict := WAITING;
        lookup[lookup_count] := class;
        lookup_count := lookup_count + 1;
      end;

      -- arrival counts of the classes it is ordered against
      fifo[class][index].nonposted_count := 0;
      fifo[class][index].completion_count := 0;
      fifo[class][index].first := false;
      if ARRIVAL_NUMBERS = 0 & class != 1 then
        fifo[class][index].nonposted_count := arrivals[1] % NONPOSTED_RANGE;
      end;
      if ARRIVAL_NUMBERS = 0 & class = 0 then
        fifo[class][index].completion_count := arrivals[2] % COMPLETION_RANGE;
      end;
      if ARRIVAL_NUMBERS = 0 & class = 2 then
        fifo[class][index].first := fifo[class][index].nonposted_count = nonposted_pops;
      end;

      -- ghost counts of earlier TLPs
      fifo[class][index].posted_ahead := 0;
      fifo[class][index].nonposted_ahead := 0;
      if class != 0 then
        fifo[class][index].posted_ahead := fifo_count[0];
      end;
      if class = 2 then
        fifo[class][index].nonposted_ahead := fifo_count[1];
      end;

      fifo_count[class] := fifo_count[class] + 1;
      if beats > 1 then
        controller_sequence := fifo[class][index].sequence;
      end;
      if ARRIVAL_NUMBERS = 1 then
        arrival := (arrival + 1) % SEQ_COUNT;
      else
        arrivals[class] := (arrivals[class] + 1) % CLASS_RANGE;
      end;
      if beats > 0 then
        ingress_left := beats;
        ingress_class := class;
        write_beat(class, fifo[class][index].sequence, 0);
      end;
      update_sync();
    end;
  end;
end;

rule "controller sends a later beat"
  controller_active & controller_left > 0
==>
begin
  if rx_active then
    write_beat(controller_class, controller_sequence, controller_beat);
  end;
  controller_left := controller_left - 1;
  if controller_left = 0 then
    idle_controller();
  else
    controller_beat := controller_beat + 1;
  end;
end;

-- lookup: verdicts in lookup order to the oldest waiting descriptor of the class
ruleset pass: boolean do
  rule "verdict"
    rx_active & lookup_count > 0
  ==>
  var class: class_t; found: boolean;
  begin
    class := lookup[0];
    for i: 0..2 do
      if i + 1 < lookup_count then
        lookup[i] := lookup[i + 1];
      end;
    end;
    lookup_count := lookup_count - 1;
    undefine lookup[lookup_count];
    found := false;
    for i: 0..1 do
      if !found & i < fifo_count[class] then
        if fifo[class][i].verdict = WAITING then
          found := true;
          if pass then
            fifo[class][i].verdict := PASSED;
          else
            fifo[class][i].verdict := BLOCKED;
          end;
        end;
      end;
    end;
    assert "verdict without a waiting descriptor" found;
  end;
end;

-- egress: a class head that the ordering rules and the credits allow
function eligible(class: class_t): boolean;
begin
  if !tx_active | egress_busy | fifo_count[class] = 0 then return false; end;
  if fifo[class][0].verdict = WAITING then return false; end;
  if class != 0 & fifo_count[0] > 0 then
    if posted_before(class) then return false; end;
  end;
  if fifo[class][0].verdict = PASSED then
    return tx_header_credits[class] > 0 & tx_data_credits[class] >= fifo[class][0].beats;
  end;
  if class = 1 & tx_header_credits[class] = 0 then return false; end;
  return EARLY_FREE = 1 | fifo[class][0].written = fifo[class][0].beats;
end;

-- the oldest eligible head
function picked(class: class_t): boolean;
begin
  if !eligible(class) then return false; end;
  for other: class_t do
    if other != class & eligible(other) then
      if head_before(other, class) then return false; end;
    end;
  end;
  return true;
end;

ruleset class: class_t do
  rule "egress takes a head"
    picked(class)
  ==>
  var beats: beats_t; slot: slot_t;
  begin
    beats := fifo[class][0].beats;
    if class != 0 then
      assert "passed an earlier posted TLP" fifo[class][0].posted_ahead = 0;
    end;
    if fifo[class][0].verdict = BLOCKED then
      if class = 1 then
        tx_header_credits[class] := 0;
        bridge_header(class, 0);
      end;
      for i: 0..1 do
        if i < beats then
          free_slot(class);
        end;
      end;
      pop_descriptor(class);
    else
      tx_header_credits[class] := 0;
      tx_data_credits[class] := tx_data_credits[class] - beats;
      bridge_header(class, beats);
      if beats = 0 then
        pop_descriptor(class);
      else
        slot := ring_base(class) + read_slot[class];
        assert "egress reads an unwritten slot" !isundefined(ring[slot].sequence);
        bridge_sequence := fifo[class][0].sequence;
        bridge_beat(ring[slot].class, ring[slot].sequence, ring[slot].beat);
        free_slot(class);
        if beats = 1 then
          pop_descriptor(class);
        else
          egress_busy := true;
          egress_class := class;
        end;
      end;
    end;
    update_sync();
  end;
end;

rule "egress sends a later beat"
  tx_active & egress_busy
  & fifo[egress_class][0].written > fifo[egress_class][0].beats - 1
==>
var slot: slot_t; class: class_t;
begin
  class := egress_class;
  slot := ring_base(class) + read_slot[class];
  assert "egress reads an unwritten slot" !isundefined(ring[slot].sequence);
  bridge_beat(ring[slot].class, ring[slot].sequence, ring[slot].beat);
  free_slot(class);
  egress_busy := false;
  undefine egress_class;
  pop_descriptor(class);
  update_sync();
end;

ruleset class: class_t do
  -- the bridge grants credits for its free space when it drains a TLP
  rule "bridge drains a TLP"
    bridge_headers[class] > 0 & !(bridge_partial & bridge_class = class)
  ==>
  begin
    bridge_headers[class] := 0;
    bridge_beats[class] := 0;
    if bridge_active & tx_active then
      grant(class);
    end;
  end;
end;

-- core reset: everything in the block is lost and both actives fall
rule "core reset"
  resets = 0
==>
begin
  resets := 1;
  clear_block();
  rx_active := false;
  tx_active := false;
  in_reset := true;
end;

rule "controller sees rx_active low"
  controller_active & !rx_active
==>
begin
  controller_active := false;
  for c: class_t do
    controller_header_credits[c] := 0;
    controller_data_credits[c] := 0;
  end;
  idle_controller();
end;

rule "bridge sees tx_active low"
  bridge_active & !tx_active
==>
begin
  bridge_active := false;
  if bridge_partial then
    bridge_headers[bridge_class] := 0;
    bridge_beats[bridge_class] := 0;
  end;
  idle_bridge_tlp();
  for c: class_t do
    bridge_granted_headers[c] := 0;
    bridge_granted_beats[c] := 0;
  end;
end;

-- the table clear outlasts the partners' reaction to the falling levels
rule "table clear ends"
  in_reset & !controller_active & !bridge_active
==>
begin
  in_reset := false;
  rx_active := true;
  tx_active := true;
end;

rule "controller sees rx_active high"
  !controller_active & rx_active
==>
begin
  controller_active := true;
  for c: class_t do
    controller_header_credits[c] := header_limit(c);
    controller_data_credits[c] := data_limit(c);
  end;
end;

rule "bridge sees tx_active high"
  !bridge_active & tx_active
==>
begin
  bridge_active := true;
  for c: class_t do
    grant(c);
  end;
end;

-- sync register: a write takes the counts, the read sees it end
rule "sync starts"
  !in_reset & !sync_pending
==>
begin
  sync_pending := true;
  for c: class_t do
    for i: 0..1 do
      if i < fifo_count[c] then
        fifo[c][i].before_sync := true;
      end;
    end;
  end;
  if ARRIVAL_NUMBERS = 1 then
    sync_sequence := arrival;
  else
    for c: class_t do
      sync_done[c] := departures[c] = arrivals[c];
      if !sync_done[c] then
        sync_arrivals[c] := arrivals[c];
      end;
    end;
  end;
  update_sync();
end;

invariant "ingress credits cover the block"
  forall c: class_t do
    !controller_active | !rx_active
    | controller_header_credits[c] + fifo_count[c] = header_limit(c)
  end;

liveness "the block drains"
  controller_active & rx_active & lookup_count = 0 & !egress_busy
  & forall c: class_t do
      fifo_count[c] = 0
      & controller_header_credits[c] = header_limit(c)
      & controller_data_credits[c] = data_limit(c)
    end;

invariant "sync ends once the earlier TLPs have left"
  sync_pending & !earlier_in_block() -> sync_complete();

invariant "class heads ranked in arrival order"
  (fifo_count[0] > 0 & fifo_count[1] > 0 -> (posted_before(1) = (fifo[1][0].posted_ahead > 0)))
  & (fifo_count[0] > 0 & fifo_count[2] > 0 -> (posted_before(2) = (fifo[2][0].posted_ahead > 0)))
  & (fifo_count[1] > 0 & fifo_count[2] > 0
     -> (nonposted_before_completion() = (fifo[2][0].nonposted_ahead > 0)));
