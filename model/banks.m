-- Buffer banks of the delivery unit, one rule firing per core cycle

const
  BEATS: 4;
  VERDICT: 10;
  DEPTH: 2;
  BACKLOG: 8;
  TLPS: 8;
  WAIT_BOUND: 11;
  PASS_BOUND: 0;
  PER_BANK: 1;
  BYPASS: 1;
  OWN_BEATS_ONLY: 1;
  TRAFFIC: 0;

type
  class_t: 0..2;
  bank_t: 0..1;
  entry_t: 0..TLPS-1;
  choice_t: 0..3+BEATS;
  register_t: enum { EMPTY, READING, LOADED };
  tlp_t: record
    class: class_t;
    beats: 1..BEATS;
    age: 1..VERDICT;
    started: boolean;
  end;

var
  phase: 0..1;
  queue: array [bank_t] of array [0..DEPTH-1] of class_t;
  queue_count: array [bank_t] of 0..DEPTH;
  write_bank: array [class_t] of bank_t;
  stored: array [class_t] of array [bank_t] of 0..BACKLOG;
  read_bank: array [class_t] of bank_t;
  prefetch: array [class_t] of array [bank_t] of register_t;
  send_bank: array [class_t] of bank_t;
  tlp: array [entry_t] of tlp_t;
  tlp_count: 0..TLPS;
  input_left: 0..BEATS-1;
  input_class: class_t;
  delay: 1..VERDICT;
  wait: 0..WAIT_BOUND-1;
  passed: 0..PASS_BOUND;

-- class order: 0 posted, 1 non-posted, 2 completion

function is_head(index: entry_t): boolean;
begin
  for i: entry_t do
    if i < index & tlp[i].class = tlp[index].class then
      return false;
    end;
  end;
  return true;
end;

function posted_ahead(index: entry_t): boolean;
begin
  for i: entry_t do
    if i < index & tlp[i].class = 0 then
      return true;
    end;
  end;
  return false;
end;

function completion_waiting(): boolean;
begin
  for i: entry_t do
    if i < tlp_count then
      if tlp[i].class = 2 then
        return true;
      end;
    end;
  end;
  return false;
end;

-- a beat can leave from its register, or straight from the bank in the
-- cycle after its read slot
function ready(class: class_t): boolean;
begin
  return prefetch[class][send_bank[class]] = LOADED
         | (BYPASS = 1 & phase = 0 & prefetch[class][send_bank[class]] = READING);
end;

-- The TLP being sent alternates banks from send_bank, and a loaded register
-- holds its next beat in that bank. With OWN_BEATS_ONLY at 0 it keeps the
-- bank for as long as it is being sent, as before commit 39f8a06.
function sender_needs(index: entry_t; bank: bank_t): boolean;
var
  class: class_t;
  next_unread: 0..3;
begin
  if OWN_BEATS_ONLY = 0 then
    return true;
  end;
  class := tlp[index].class;
  next_unread := (send_bank[class] = bank) ? 0 : 1;
  if prefetch[class][bank] != EMPTY then
    next_unread := next_unread + 2;
  end;
  return tlp[index].beats > next_unread;
end;

-- Input choices: 0 idle, 1 next beat, 2 non-posted of one beat, 3 completion
-- of one beat, 3 + n posted write of n beats. Outside the mixed run the
-- writes carry BEATS beats, as in the workload at 8 lanes.
function allowed(choice: choice_t): boolean;
begin
  if input_left > 0 then
    if TRAFFIC = 2 then
      return choice = 1;
    end;
    return choice <= 1;
  end;
  if choice = 1 then
    return false;
  end;
  if TRAFFIC = 0 then
    return true;
  end;
  if TRAFFIC = 1 then
    return choice = 0 | choice = 3 + BEATS | (choice = 3 & !completion_waiting());
  end;
  if input_class = 0 then
    return choice = 3;
  end;
  return choice = 3 + BEATS;
end;

procedure enqueue(class: class_t);
var bank: bank_t;
begin
  bank := write_bank[class];
  assert "bank queue overflow" queue_count[bank] < DEPTH;
  queue[bank][queue_count[bank]] := class;
  queue_count[bank] := queue_count[bank] + 1;
  write_bank[class] := 1 - bank;
end;

procedure add_tlp(class: class_t; beats: 1..BEATS);
begin
  input_class := class;
  input_left := beats - 1;
  enqueue(class);
  if TRAFFIC = 0 then
    return;
  end;
  assert "rate lost: TLPs pile up" tlp_count < TLPS;
  tlp[tlp_count].class := class;
  tlp[tlp_count].beats := beats;
  tlp[tlp_count].age := (class = 2) ? delay : 1;
  tlp[tlp_count].started := false;
  tlp_count := tlp_count + 1;
end;

procedure remove_tlp(index: entry_t);
begin
  for i: entry_t do
    if i >= index & i + 1 < tlp_count then
      tlp[i] := tlp[i + 1];
    end;
  end;
  tlp_count := tlp_count - 1;
  undefine tlp[tlp_count];
end;

-- Any slot phase, any bank for each class's next beat, and any verdict
-- delay up to VERDICT. Completions need no verdict.
ruleset start_phase: 0..1; start_banks: 0..7; start_delay: 1..VERDICT do
startstate
begin
  phase := start_phase;
  delay := (TRAFFIC = 0) ? 1 : start_delay;
  for b: bank_t do
    undefine queue[b];
    queue_count[b] := 0;
  end;
  for c: class_t do
    write_bank[c] := (start_banks >> c) & 1;
    read_bank[c] := (start_banks >> c) & 1;
    send_bank[c] := (start_banks >> c) & 1;
    for b: bank_t do
      stored[c][b] := 0;
      prefetch[c][b] := EMPTY;
    end;
  end;
  undefine tlp;
  tlp_count := 0;
  input_left := 0;
  input_class := 2;
  wait := 0;
  passed := 0;
end;
end;

ruleset choice: choice_t do
  rule "cycle"
    allowed(choice)
  ==>
  var
    chosen: 0..TLPS;
    class: class_t;
    found: boolean;
    holding: boolean;
    reading: boolean;
    candidate: class_t;
    wanted: array [class_t] of boolean;
    freed: array [class_t] of array [bank_t] of boolean;
  begin
    -- egress: the started TLP, else the oldest eligible head with its beat loaded
    chosen := TLPS;
    found := false;
    holding := false;
    for i: entry_t do
      if i < tlp_count then
        class := tlp[i].class;
        if tlp[i].started then
          holding := true;
          if ready(class) then
            chosen := i;
            found := true;
          end;
        end;
      end;
    end;
    if !holding then
      for i: entry_t do
        if i < tlp_count & !found then
          class := tlp[i].class;
          if is_head(i) & tlp[i].age = delay & (class = 0 | !posted_ahead(i)) then
            if ready(class) then
              chosen := i;
              found := true;
            end;
          end;
        end;
      end;
    end;

    for c: class_t do
      for b: bank_t do
        freed[c][b] := false;
      end;
    end;
    if found then
      class := tlp[chosen].class;
      freed[class][send_bank[class]] := true;
    end;

    -- The read slot is decided on the state at the start of the cycle, as in
    -- the RTL, so a TLP picked in this cycle is still its class head.
    if phase = 1 & TRAFFIC != 0 then
      for b: bank_t do
        for c: class_t do
          if PER_BANK = 1 then
            wanted[c] := stored[c][b] > 0 & (prefetch[c][b] = EMPTY | freed[c][b]);
          else
            wanted[c] := stored[c][b] > 0 & read_bank[c] = b
                         & (prefetch[c][0] = EMPTY | freed[c][0])
                         & (prefetch[c][1] = EMPTY | freed[c][1]);
          end;
        end;

        -- the TLP being sent, then the oldest class head
        reading := false;
        for i: entry_t do
          if i < tlp_count then
            if tlp[i].started & wanted[tlp[i].class] & sender_needs(i, b) then
              candidate := tlp[i].class;
              reading := true;
            end;
          end;
        end;
        for i: entry_t do
          if i < tlp_count & !reading then
            if !tlp[i].started & wanted[tlp[i].class] then
              candidate := tlp[i].class;
              reading := true;
            end;
          end;
        end;

        if reading then
          stored[candidate][b] := stored[candidate][b] - 1;
          prefetch[candidate][b] := READING;
          freed[candidate][b] := false;
          if PER_BANK = 0 then
            read_bank[candidate] := 1 - b;
          end;
        else
          for c: class_t do
            assert "a bank holds beats of no waiting TLP" !wanted[c];
          end;
        end;
      end;
    end;

    -- the picked beat leaves
    if found then
      class := tlp[chosen].class;
      send_bank[class] := 1 - send_bank[class];
      if TRAFFIC = 1 & class = 0 & !tlp[chosen].started then
        for i: entry_t do
          if i < chosen & tlp[i].class = 2 then
            assert "posted writes pass a completion without bound" passed < PASS_BOUND;
            passed := passed + 1;
          end;
        end;
      end;
      if tlp[chosen].beats = 1 then
        if TRAFFIC = 1 & class = 2 then
          wait := 0;
          passed := 0;
        end;
        remove_tlp(chosen);
      else
        tlp[chosen].beats := tlp[chosen].beats - 1;
        tlp[chosen].started := true;
      end;
    end;

    if TRAFFIC = 1 & completion_waiting() then
      assert "completion waits past the bound" wait + 1 < WAIT_BOUND;
      wait := wait + 1;
    end;

    -- verdicts, delay cycles after the first beat enters its bank queue
    for i: entry_t do
      if i < tlp_count then
        if tlp[i].age < delay then
          tlp[i].age := tlp[i].age + 1;
        end;
      end;
    end;

    for c: class_t do
      for b: bank_t do
        if freed[c][b] then
          prefetch[c][b] := EMPTY;
        end;
      end;
    end;

    -- read data lands in the cycle after the read slot
    if phase = 0 then
      for c: class_t do
        for b: bank_t do
          if prefetch[c][b] = READING then
            prefetch[c][b] := LOADED;
          end;
        end;
      end;
    end;

    -- write slot: each bank writes the head of its queue
    if phase = 0 then
      for b: bank_t do
        if queue_count[b] > 0 then
          class := queue[b][0];
          if TRAFFIC != 0 then
            assert "rate lost: stored beats pile up" stored[class][b] < BACKLOG;
            stored[class][b] := stored[class][b] + 1;
          end;
          for i: 0..DEPTH-2 do
            if i + 1 < queue_count[b] then
              queue[b][i] := queue[b][i + 1];
            end;
          end;
          queue_count[b] := queue_count[b] - 1;
          undefine queue[b][queue_count[b]];
        end;
      end;
    end;

    -- ingress beat of this cycle joins its bank queue
    if choice = 1 then
      input_left := input_left - 1;
      enqueue(input_class);
    elsif choice = 2 then
      add_tlp(1, 1);
    elsif choice = 3 then
      add_tlp(2, 1);
    elsif choice >= 4 then
      add_tlp(0, choice - 3);
    end;

    phase := 1 - phase;
  end;
end;
