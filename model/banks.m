-- Buffer banks of the delivery unit, one rule firing per core cycle

const
  DEPTH: 2;
  BACKLOG: 6;
  TLPS: 8;
  WAIT_BOUND: 4;
  PASS_BOUND: 0;
  PER_BANK: 1;
  BYPASS: 1;
  TRAFFIC: 0;

type
  class_t: 0..2;
  bank_t: 0..1;
  entry_t: 0..TLPS-1;
  register_t: enum { EMPTY, READING, LOADED };
  tlp_t: record
    class: class_t;
    beats: 1..2;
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
  input_left: 0..1;
  input_class: class_t;
  wait: 0..WAIT_BOUND;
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

-- input choices: 0 idle, 1 next beat, 2 posted of one beat, 3 posted of two
-- beats, 4 non-posted of one beat, 5 completion of one beat
function allowed(choice: 0..5): boolean;
begin
  if input_left = 1 then
    if TRAFFIC = 0 then
      return choice <= 1;
    end;
    return choice = 1;
  end;
  if choice = 1 then
    return false;
  end;
  if TRAFFIC = 0 then
    return true;
  end;
  if TRAFFIC = 1 then
    return choice = 2 | choice = 3 | (choice = 5 & !completion_waiting());
  end;
  if input_class = 0 then
    return choice = 5;
  end;
  return choice = 2;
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

procedure add_tlp(class: class_t; beats: 1..2);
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

-- any slot phase, and any bank for each class's next beat
ruleset start_phase: 0..1; start_banks: 0..7 do
startstate
begin
  phase := start_phase;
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

ruleset choice: 0..5 do
  rule "cycle"
    allowed(choice)
  ==>
  var
    chosen: 0..TLPS;
    class: class_t;
    bank: bank_t;
    found: boolean;
    holding: boolean;
    usable: boolean;
    candidate: class_t;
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
          if is_head(i) & (class = 0 | !posted_ahead(i)) then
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
      send_bank[class] := 1 - send_bank[class];
      if TRAFFIC = 1 & class = 0 & tlp[chosen].beats = 1 then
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
      assert "completion waits past the bound" wait < WAIT_BOUND;
      wait := wait + 1;
    end;

    -- read slot: each bank reads one beat into a free prefetch register, for
    -- the started TLP's class first and then in the order of the class heads
    if phase = 1 & TRAFFIC != 0 then
      for b: bank_t do
        found := false;
        for step: 0..TLPS do
          if step = 0 then
            candidate := 0;
            usable := false;
            for i: entry_t do
              if i < tlp_count then
                if tlp[i].started then
                  candidate := tlp[i].class;
                  usable := true;
                end;
              end;
            end;
          else
            usable := step - 1 < tlp_count;
            if usable then
              candidate := tlp[step - 1].class;
            end;
          end;
          if usable & !found & stored[candidate][b] > 0 then
            if PER_BANK = 1 then
              if prefetch[candidate][b] = EMPTY | freed[candidate][b] then
                found := true;
              end;
            else
              if read_bank[candidate] = b
                 & (prefetch[candidate][0] = EMPTY | freed[candidate][0])
                 & (prefetch[candidate][1] = EMPTY | freed[candidate][1]) then
                found := true;
              end;
            end;
            if found then
              stored[candidate][b] := stored[candidate][b] - 1;
              prefetch[candidate][b] := READING;
              freed[candidate][b] := false;
              read_bank[candidate] := 1 - b;
            end;
          end;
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
    switch choice
      case 1:
        input_left := 0;
        enqueue(input_class);
      case 2:
        add_tlp(0, 1);
      case 3:
        add_tlp(0, 2);
      case 4:
        add_tlp(1, 1);
      case 5:
        add_tlp(2, 1);
    end;

    phase := 1 - phase;
  end;
end;
