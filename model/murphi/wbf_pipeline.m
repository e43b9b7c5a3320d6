-- Writeback fabric pipeline

const
  CHANNELS: 2;
  DEPTH: 1;
  REGISTERS: 1;
  PORTS: 2;
  BYTES: 2;
  WAIT_LIMIT: 6;
  CONFIG_PACKETS: 0;

  ENTRIES: CHANNELS * DEPTH;
  SOURCES: CHANNELS + ENTRIES;
  CODE_REGFILE: SOURCES;
  CODE_ZERO: SOURCES + 1;

  -- Configuration packet accepted in cycle n: new setting from n + 2,
  -- results and groups presented from n + 4, decisions from n + 5
  NEW_SETTING_AGE: 2;
  PRESENTED_AGE: 4;
  IN_FORCE_AGE: 5;

  RESULT_CHOICES: 1 + REGISTERS * 2;
  ISSUE_CHOICES: 2 + 2 * REGISTERS + REGISTERS * REGISTERS;

type
  channel_t: 0..CHANNELS - 1;
  entry_t: 0..ENTRIES - 1;
  slot_t: 0..DEPTH - 1;
  source_t: 0..SOURCES - 1;
  code_t: 0..CODE_ZERO;
  register_t: 0..REGISTERS - 1;
  port_t: 0..PORTS - 1;
  byte_t: 0..BYTES - 1;
  value_t: 0..1;
  mask_t: array [byte_t] of boolean;
  bytes_t: array [byte_t] of value_t;
  pass_t: 0..PORTS - 1;
  credit_t: 0..DEPTH;
  stage_t: 0..1;

  -- A result at the pins or in a slice register
  result_t: record
    valid: boolean;
    tag: register_t;
    mask: mask_t;
    value: value_t;
  end;

  pins_t: array [channel_t] of result_t;

  -- The control's view of an input stage or a queue entry
  tracked_t: record
    valid: boolean;
    tag: register_t;
    mask: mask_t;
    pending: boolean;
    granted_last: boolean;
    younger_current: boolean;
    younger_skid: boolean;
  end;

  slice_entry_t: record
    tag: register_t;
    mask: mask_t;
    value: value_t;
  end;

  group_t: record
    valid: boolean;
    config: boolean;
    fresh: boolean;
    enable: boolean;
    port_valid: array [port_t] of boolean;
    tag: array [port_t] of register_t;
    pass: array [port_t] of pass_t;
    passes: 1..PORTS;
    decided: boolean;
    current_pass: pass_t;
    expected: array [port_t] of bytes_t;
  end;

  select_t: record
    valid: boolean;
    code: code_t;
    tag: register_t;
    checked: boolean;
    expected: bytes_t;
  end;

  choices_t: array [channel_t] of 0..RESULT_CHOICES - 1;

  command_t: record
    select: array [port_t] of select_t;
    write: boolean;
    participant: array [source_t] of boolean;
    release: array [entry_t] of boolean;
    alloc: array [channel_t] of boolean;
    alloc_entry: array [channel_t] of entry_t;
    gate: boolean;
  end;

var
  -- Producers and issue side
  credits: array [channel_t] of credit_t;
  parity: array [channel_t] of value_t;
  golden: array [register_t] of bytes_t;
  presented_enable: boolean;

  -- Control
  stage: array [channel_t] of tracked_t;
  entry: array [entry_t] of tracked_t;
  older: array [entry_t] of array [entry_t] of boolean;
  same_cycle: array [entry_t] of array [entry_t] of boolean;
  current: group_t;
  skid: group_t;
  iss_ready: boolean;
  owed: array [channel_t] of credit_t;
  credit: array [channel_t] of boolean;
  config_value: boolean;
  config_sent: 0..CONFIG_PACKETS;
  config_age: 0..IN_FORCE_AGE;
  new_setting: boolean;
  in_force: boolean;
  gate_terms_last: boolean;
  wait_cycles: 0..WAIT_LIMIT;
  command: array [stage_t] of command_t;

  -- Slice
  port_register: array [channel_t] of result_t;
  delay: array [channel_t] of result_t;
  input: array [channel_t] of result_t;
  slice_entry: array [entry_t] of slice_entry_t;
  slice_older: array [entry_t] of array [entry_t] of boolean;
  sram: array [register_t] of bytes_t;
  sram_read: array [register_t] of bytes_t;
  operand_zero: array [port_t] of boolean;

-- Encodings

function entry_of(c: channel_t; k: slot_t): entry_t;
begin
  return c * DEPTH + k;
end;

function entry_source(e: entry_t): source_t;
begin
  return CHANNELS + e;
end;

function element_full(mask: mask_t): boolean;
begin
  return forall b: byte_t do mask[b] end;
end;

function element_touched(mask: mask_t): boolean;
begin
  return exists b: byte_t do mask[b] end;
end;

procedure clear_result(var item: result_t);
begin
  item.valid := false;
  undefine item.tag;
  undefine item.mask;
  undefine item.value;
end;

procedure clear_tracked(var item: tracked_t);
begin
  item.valid := false;
  undefine item.tag;
  undefine item.mask;
  undefine item.pending;
  undefine item.granted_last;
  undefine item.younger_current;
  undefine item.younger_skid;
end;

procedure clear_group(var group: group_t);
begin
  group.valid := false;
  undefine group.config;
  undefine group.fresh;
  undefine group.enable;
  undefine group.port_valid;
  undefine group.tag;
  undefine group.pass;
  undefine group.passes;
  undefine group.decided;
  undefine group.current_pass;
  undefine group.expected;
end;

procedure clear_command(var item: command_t);
begin
  for p: port_t do
    item.select[p].valid := false;
    undefine item.select[p].code;
    undefine item.select[p].tag;
    undefine item.select[p].checked;
    undefine item.select[p].expected;
  end;
  item.write := false;
  for s: source_t do
    item.participant[s] := false;
  end;
  for e: entry_t do
    item.release[e] := false;
  end;
  for c: channel_t do
    item.alloc[c] := false;
  end;
  undefine item.alloc_entry;
  item.gate := false;
end;

-- Slice: act in cycle t + 2 on the command decided in cycle t

function slice_source_mask(s: source_t): mask_t;
begin
  if s < CHANNELS then
    return input[s].mask;
  end;
  return slice_entry[s - CHANNELS].mask;
end;

function slice_source_value(s: source_t): value_t;
begin
  if s < CHANNELS then
    return input[s].value;
  end;
  return slice_entry[s - CHANNELS].value;
end;

function slice_source_tag(s: source_t): register_t;
begin
  if s < CHANNELS then
    return input[s].tag;
  end;
  return slice_entry[s - CHANNELS].tag;
end;

-- Input stages are younger than entries and ordered by channel
function slice_younger(a: source_t; b: source_t): boolean;
begin
  if a < CHANNELS & b < CHANNELS then
    return a > b;
  end;
  if a < CHANNELS then
    return true;
  end;
  if b < CHANNELS then
    return false;
  end;
  return slice_older[b - CHANNELS][a - CHANNELS];
end;

procedure slice_act(pins: pins_t);
var order: command_t;
var value: bytes_t;
var winner: source_t;
var found: boolean;
var target: register_t;
var new_sram: array [register_t] of bytes_t;
var mask: mask_t;
begin
  order := command[1];

  -- A closed gate stops every slice register
  if !order.gate then
    for p: port_t do
      if order.select[p].valid then
        assert order.select[p].code = CODE_ZERO "select for a slice whose clock is stopped";
      end;
    end;
    assert !order.write "write for a slice whose clock is stopped";
    for c: channel_t do
      assert !order.alloc[c] "entry written in a slice whose clock is stopped";
      assert !pins[c].valid | !presented_enable "result presented to a stopped slice";
    end;
    for p: port_t do
      assert operand_zero[p] "operand lanes not zero with the clock stopped";
    end;
    return;
  end;

  -- Element bypass into the operand registers
  for p: port_t do
    if order.select[p].valid then
      if order.select[p].code = CODE_ZERO then
        for b: byte_t do
          value[b] := 0;
        end;
      elsif order.select[p].code = CODE_REGFILE then
        value := sram_read[order.select[p].tag];
      else
        assert slice_source_tag(order.select[p].code) = order.select[p].tag "select of another register";
        assert element_full(slice_source_mask(order.select[p].code)) "select of a partial source";
        for b: byte_t do
          value[b] := slice_source_value(order.select[p].code);
        end;
      end;
      if order.select[p].checked then
        assert value = order.select[p].expected "operand differs from the golden value";
      end;
      operand_zero[p] := order.select[p].code = CODE_ZERO;
    end;
  end;

  -- Write slot, youngest byte wins
  new_sram := sram;
  if order.write then
    found := false;
    for s: source_t do
      if order.participant[s] then
        if found then
          assert slice_source_tag(s) = target "participants of one slot write different registers";
        end;
        found := true;
        target := slice_source_tag(s);
      end;
    end;
    assert found "write slot without participants";
    for b: byte_t do
      found := false;
      for s: source_t do
        if order.participant[s] then
          mask := slice_source_mask(s);
          if mask[b] then
            if !found | slice_younger(s, winner) then
              winner := s;
            end;
            found := true;
          end;
        end;
      end;
      if found then
        new_sram[target][b] := slice_source_value(winner);
      end;
    end;
  end;

  -- Freed entries are forgotten, so that a late use reads an undefined value
  for e: entry_t do
    if order.release[e] then
      undefine slice_entry[e];
      for o: entry_t do
        undefine slice_older[e][o];
        undefine slice_older[o][e];
      end;
    end;
  end;

  -- Entries written from the input stages
  for c: channel_t do
    if order.alloc[c] then
      assert input[c].valid "entry written from an empty input stage";
      slice_entry[order.alloc_entry[c]].tag := input[c].tag;
      slice_entry[order.alloc_entry[c]].mask := input[c].mask;
      slice_entry[order.alloc_entry[c]].value := input[c].value;
      for e: entry_t do
        if e != order.alloc_entry[c] then
          slice_older[e][order.alloc_entry[c]] := true;
          slice_older[order.alloc_entry[c]][e] := false;
        end;
      end;
    end;
  end;
  for c: channel_t do
    for d: channel_t do
      if d < c & order.alloc[c] & order.alloc[d] then
        slice_older[order.alloc_entry[d]][order.alloc_entry[c]] := true;
        slice_older[order.alloc_entry[c]][order.alloc_entry[d]] := false;
      end;
    end;
  end;
  -- The next cycle's SRAM read is launched at the edge that takes this
  -- cycle's write, so it returns the word from before the write
  sram_read := sram;
  sram := new_sram;

  -- Result data delay
  input := delay;
  delay := port_register;
  port_register := pins;
end;

-- Control: decide in cycle t

function younger_tracked(a: source_t; b: source_t): boolean;
begin
  if a < CHANNELS & b < CHANNELS then
    return a > b;
  end;
  if a < CHANNELS then
    return true;
  end;
  if b < CHANNELS then
    return false;
  end;
  return older[b - CHANNELS][a - CHANNELS];
end;

function tracked(s: source_t): tracked_t;
begin
  if s < CHANNELS then
    return stage[s];
  end;
  return entry[s - CHANNELS];
end;

-- Live sources: input stages and entries not yet in the SRAM
function live(s: source_t): boolean;
var item: tracked_t;
begin
  item := tracked(s);
  if !item.valid then
    return false;
  end;
  if s < CHANNELS then
    return element_touched(item.mask);
  end;
  return item.pending | item.granted_last;
end;

function pending(s: source_t): boolean;
var item: tracked_t;
begin
  item := tracked(s);
  if !item.valid then
    return false;
  end;
  if s < CHANNELS then
    return element_touched(item.mask);
  end;
  return item.pending;
end;

function held(s: source_t): boolean;
var item: tracked_t;
begin
  item := tracked(s);
  if current.valid & !current.config & item.younger_current then
    for p: port_t do
      if current.port_valid[p] then
        if current.pass[p] >= current.current_pass & current.tag[p] = item.tag then
          return true;
        end;
      end;
    end;
  end;
  if skid.valid & !skid.config & item.younger_skid then
    for p: port_t do
      if skid.port_valid[p] then
        if skid.tag[p] = item.tag then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- Cycle order: an entry of an earlier cycle, input stages last
function earlier_cycle(a: source_t; b: source_t): boolean;
begin
  if a < CHANNELS then
    return false;
  end;
  if b < CHANNELS then
    return true;
  end;
  return older[a - CHANNELS][b - CHANNELS] & !same_cycle[a - CHANNELS][b - CHANNELS];
end;

function source_channel(s: source_t): channel_t;
begin
  if s < CHANNELS then
    return s;
  end;
  return (s - CHANNELS) / DEPTH;
end;

procedure take_packet(var group: group_t; packet: group_t);
begin
  group := packet;
  group.fresh := true;
  group.decided := false;
end;

procedure control_decide(packet: group_t; var new_command: command_t);
var wait: boolean;
var code: code_t;
var found: boolean;
var item: tracked_t;
var picked: source_t;
var picked_found: boolean;
var chosen: tracked_t;
var granted: array [source_t] of boolean;
var due: array [channel_t] of 0..2;
var free: boolean;
var slot: entry_t;
var allocated: array [channel_t] of boolean;
var allocated_entry: array [channel_t] of entry_t;
var served: array [port_t] of boolean;
var terms: boolean;
var finished: boolean;
var was_live: array [entry_t] of boolean;
begin
  clear_command(new_command);
  for c: channel_t do
    due[c] := 0;
    allocated[c] := false;
  end;
  for p: port_t do
    served[p] := false;
  end;

  -- Element selects of the current pass
  wait := false;
  if current.valid & !current.config then
    for p: port_t do
      if current.port_valid[p] & current.pass[p] = current.current_pass then
        code := CODE_REGFILE;
        found := false;
        for s: source_t do
          if live(s) then
            item := tracked(s);
            if item.tag = current.tag[p] & !item.younger_current & element_touched(item.mask) then
              if !found | younger_tracked(s, code) then
                code := s;
              end;
              found := true;
            end;
          end;
        end;
        if found then
          item := tracked(code);
          if !element_full(item.mask) then
            wait := true;
          end;
        end;
        if !current.enable then
          code := CODE_ZERO;
        end;
        new_command.select[p].valid := true;
        new_command.select[p].code := code;
        new_command.select[p].tag := current.tag[p];
        new_command.select[p].checked := true;
        new_command.select[p].expected := current.expected[p];
        served[p] := true;
      end;
    end;
    if wait then
      for p: port_t do
        new_command.select[p].valid := false;
        undefine new_command.select[p];
        new_command.select[p].valid := false;
        served[p] := false;
      end;
    end;
  end;

  if wait then
    assert wait_cycles < WAIT_LIMIT - 1 "group waits without end";
    wait_cycles := wait_cycles + 1;
  else
    wait_cycles := 0;
  end;

  -- Zero selects while the setting in force disables the slice
  if !in_force then
    for p: port_t do
      if !served[p] then
        new_command.select[p].valid := true;
        new_command.select[p].code := CODE_ZERO;
        new_command.select[p].checked := false;
      end;
    end;
  end;

  -- Calendar of the one bank
  picked_found := false;
  for s: source_t do
    granted[s] := false;
    if pending(s) & !held(s) then
      if !exists o: source_t do pending(o) & earlier_cycle(o, s) end then
        if !picked_found | source_channel(s) < source_channel(picked) then
          picked := s;
        end;
        picked_found := true;
      end;
    end;
  end;
  if picked_found then
    new_command.write := true;
    for s: source_t do
      if pending(s) & !held(s) then
        item := tracked(s);
        chosen := tracked(picked);
        if item.tag = chosen.tag then
          granted[s] := true;
          new_command.participant[s] := true;
          due[source_channel(s)] := due[source_channel(s)] + 1;
        end;
      end;
    end;
  end;

  -- Credits for results dropped at arrival
  for c: channel_t do
    if stage[c].valid & !element_touched(stage[c].mask) then
      due[c] := due[c] + 1;
    end;
  end;

  -- Gate enable from the setting and the work of this and the last cycle
  terms := new_setting | in_force;
  for s: source_t do
    if live(s) then
      terms := true;
    end;
  end;
  if current.valid & !current.config then
    terms := terms | current.enable;
  end;
  if skid.valid & !skid.config then
    terms := terms | skid.enable;
  end;
  new_command.gate := terms | gate_terms_last;
  gate_terms_last := terms;

  -- Entries: drain those granted last cycle, mark those granted now
  for e: entry_t do
    was_live[e] := entry[e].valid;
    if entry[e].valid then
      if granted[entry_source(e)] then
        entry[e].pending := false;
        entry[e].granted_last := true;
      elsif entry[e].granted_last then
        new_command.release[e] := true;
        clear_tracked(entry[e]);
        for o: entry_t do
          undefine older[e][o];
          undefine older[o][e];
          undefine same_cycle[e][o];
          undefine same_cycle[o][e];
        end;
      end;
    end;
  end;

  -- Allocate the lowest free entry of each arriving result
  for c: channel_t do
    if stage[c].valid & element_touched(stage[c].mask) then
      free := false;
      for k: slot_t do
        if !free & !was_live[entry_of(c, k)] then
          free := true;
          slot := entry_of(c, k);
        end;
      end;
      assert free "result arrives without a free queue entry";
      entry[slot] := stage[c];
      entry[slot].pending := !granted[c];
      entry[slot].granted_last := granted[c];
      for o: entry_t do
        if o != slot & entry[o].valid then
          older[o][slot] := true;
          older[slot][o] := false;
          same_cycle[o][slot] := false;
          same_cycle[slot][o] := false;
        end;
      end;
      same_cycle[slot][slot] := true;
      older[slot][slot] := false;
      for d: channel_t do
        if d < c & allocated[d] then
          older[allocated_entry[d]][slot] := true;
          older[slot][allocated_entry[d]] := false;
          same_cycle[allocated_entry[d]][slot] := true;
          same_cycle[slot][allocated_entry[d]] := true;
        end;
      end;
      allocated[c] := true;
      allocated_entry[c] := slot;
      new_command.alloc[c] := true;
      new_command.alloc_entry[c] := slot;
    end;
  end;

  -- Credit counters
  for c: channel_t do
    if owed[c] + due[c] > 0 then
      assert owed[c] + due[c] - 1 <= DEPTH "owed credits beyond D";
      owed[c] := owed[c] + due[c] - 1;
      credit[c] := true;
    else
      credit[c] := false;
    end;
  end;

  -- Advance the current group, the skid and the packet
  finished := false;
  if current.valid then
    current.decided := true;
  end;
  if current.valid & !wait then
    if current.current_pass + 1 = current.passes then
      finished := true;
    else
      current.current_pass := current.current_pass + 1;
    end;
  end;
  if current.valid then
    current.fresh := false;
  end;
  if skid.valid then
    skid.fresh := false;
  end;
  if finished then
    clear_group(current);
    for e: entry_t do
      if entry[e].valid then
        entry[e].younger_current := entry[e].younger_skid;
        entry[e].younger_skid := false;
      end;
    end;
    if skid.valid then
      current := skid;
      clear_group(skid);
    end;
  end;
  if !current.valid & skid.valid then
    current := skid;
    clear_group(skid);
  end;
  if packet.valid then
    assert iss_ready "packet accepted while iss_ready is 0";
    assert !skid.valid "packet accepted with the skid full";
    if current.valid then
      assert wait "packet held in the skid behind a group that does not wait";
      take_packet(skid, packet);
    else
      take_packet(current, packet);
    end;
  end;
end;

-- Marks of a result arriving next cycle
procedure mark_arrival(var item: tracked_t);
begin
  item.younger_current := current.valid & !current.fresh;
  item.younger_skid := skid.valid & !skid.fresh;
end;

-- Pin count: every port a read of its own, one read per pass here
function pin_passes(group: group_t): 1..PORTS;
var count: 0..PORTS;
begin
  if group.config then
    return 1;
  end;
  count := 0;
  for p: port_t do
    if group.port_valid[p] then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Pin count until the first decision, passes left in bank order after it
function owed_cycles(): 0..2 * PORTS;
var count: 0..2 * PORTS;
begin
  count := 0;
  if current.valid then
    if current.decided then
      count := count + current.passes - current.current_pass;
    else
      count := count + pin_passes(current);
    end;
  end;
  if skid.valid then
    count := count + pin_passes(skid);
  end;
  return count;
end;

-- One clock cycle

procedure cycle(choice: choices_t; issue: 0..ISSUE_CHOICES - 1);
var pins: pins_t;
var pulse: array [channel_t] of boolean;
var packet: group_t;
var new_command: command_t;
var index: 0..ISSUE_CHOICES;
var pass_count: 0..PORTS;
var early: array [port_t] of boolean;
var lead: boolean;
var enable_next: boolean;
begin
  -- Results at the pins
  for c: channel_t do
    pulse[c] := credit[c];
    clear_result(pins[c]);
    if choice[c] > 0 then
      assert credits[c] > 0 "result without a credit";
      credits[c] := credits[c] - 1;
      pins[c].valid := true;
      pins[c].tag := (choice[c] - 1) / 2;
      pins[c].mask[0] := true;
      pins[c].mask[1] := (choice[c] - 1) % 2 = 1;
      pins[c].value := parity[c];
      parity[c] := 1 - parity[c];
    end;
  end;

  -- Slice acts on the command of two cycles ago
  slice_act(pins);

  -- Golden register file in age order
  for c: channel_t do
    if pins[c].valid & presented_enable then
      for b: byte_t do
        if pins[c].mask[b] then
          golden[pins[c].tag][b] := pins[c].value;
        end;
      end;
    end;
  end;

  -- Packet at the issue pins
  clear_group(packet);
  if issue = 1 then
    assert iss_ready "packet while iss_ready is 0";
    packet.valid := true;
    packet.config := true;
    packet.passes := 1;
    packet.current_pass := 0;
    config_value := !config_value;
    config_sent := config_sent + 1;
    config_age := 0;
  elsif issue > 1 then
    assert iss_ready "packet while iss_ready is 0";
    packet.valid := true;
    packet.config := false;
    index := issue - 2;
    for p: port_t do
      packet.port_valid[p] := false;
    end;
    if index < 2 * REGISTERS then
      packet.port_valid[index / REGISTERS] := true;
      packet.tag[index / REGISTERS] := index % REGISTERS;
    else
      index := index - 2 * REGISTERS;
      packet.port_valid[0] := true;
      packet.port_valid[1] := true;
      packet.tag[0] := index / REGISTERS;
      packet.tag[1] := index % REGISTERS;
    end;

    -- Find the early reads, whatever the result's mask
    for p: port_t do
      early[p] := false;
      if packet.port_valid[p] then
        for c: channel_t do
          if pins[c].valid then
            if pins[c].tag = packet.tag[p] then
              early[p] := true;
            end;
          end;
        end;
      end;
    end;

    -- Order the reads, one per pass here: each early register once for all
    -- its early ports, then the other ports in port order
    pass_count := 0;
    for p: port_t do
      if early[p] then
        lead := true;
        for q: port_t do
          if q < p & early[q] & packet.tag[q] = packet.tag[p] then
            lead := false;
            packet.pass[p] := packet.pass[q];
          end;
        end;
        if lead then
          packet.pass[p] := pass_count;
          pass_count := pass_count + 1;
        end;
      end;
    end;
    for p: port_t do
      if packet.port_valid[p] & !early[p] then
        packet.pass[p] := pass_count;
        pass_count := pass_count + 1;
      end;
    end;

    for p: port_t do
      if packet.port_valid[p] then
        if presented_enable then
          packet.expected[p] := golden[packet.tag[p]];
        else
          for b: byte_t do
            packet.expected[p][b] := 0;
          end;
        end;
      end;
    end;
    packet.passes := pass_count;
    packet.current_pass := 0;
  end;

  -- Snapshot taken with the setting for this presentation cycle
  enable_next := in_force;
  if !isundefined(config_age) then
    if config_age + 1 = IN_FORCE_AGE then
      enable_next := config_value;
    end;
  end;
  if packet.valid & !packet.config then
    packet.enable := enable_next;
  end;

  -- Control decides
  control_decide(packet, new_command);

  -- Producers take this cycle's credit pulses
  for c: channel_t do
    if pulse[c] then
      assert credits[c] < DEPTH "credit pulse to a producer that holds D credits";
      credits[c] := credits[c] + 1;
    end;
  end;

  -- Configuration delay
  in_force := enable_next;
  if !isundefined(config_age) then
    config_age := config_age + 1;
    if config_age = NEW_SETTING_AGE then
      new_setting := config_value;
    end;
    if config_age = PRESENTED_AGE then
      presented_enable := config_value;
    end;
    if config_age = IN_FORCE_AGE then
      undefine config_age;
    end;
  end;

  -- Arrivals for the next decision, with the effective mask
  for c: channel_t do
    clear_tracked(stage[c]);
    if pins[c].valid then
      stage[c].valid := true;
      stage[c].tag := pins[c].tag;
      for b: byte_t do
        stage[c].mask[b] := pins[c].mask[b] & in_force;
      end;
      stage[c].pending := element_touched(stage[c].mask);
      stage[c].granted_last := false;
      mark_arrival(stage[c]);
    end;
  end;

  command[1] := command[0];
  command[0] := new_command;
  iss_ready := owed_cycles() <= 1;
end;

startstate "reset"
begin
  for c: channel_t do
    credits[c] := 0;
    parity[c] := 1 - c;
    owed[c] := DEPTH;
    credit[c] := false;
    clear_tracked(stage[c]);
    clear_result(port_register[c]);
    clear_result(delay[c]);
    clear_result(input[c]);
  end;
  for e: entry_t do
    clear_tracked(entry[e]);
    undefine slice_entry[e];
  end;
  undefine older;
  undefine same_cycle;
  undefine slice_older;
  for r: register_t do
    for b: byte_t do
      golden[r][b] := 0;
      sram[r][b] := 0;
      sram_read[r][b] := 0;
    end;
  end;
  for p: port_t do
    operand_zero[p] := true;
  end;
  presented_enable := true;
  clear_group(current);
  clear_group(skid);
  iss_ready := false;
  config_value := true;
  config_sent := 0;
  undefine config_age;
  new_setting := true;
  in_force := true;
  gate_terms_last := true;
  wait_cycles := 0;
  clear_command(command[0]);
  clear_command(command[1]);
  command[0].gate := true;
  command[1].gate := true;
end;

ruleset first: 0..RESULT_CHOICES - 1; second: 0..RESULT_CHOICES - 1; issue: 0..ISSUE_CHOICES - 1 do
  rule "clock cycle"
    (first = 0 | credits[0] > 0) & (second = 0 | credits[1] > 0) &
    (issue = 0 | iss_ready) & (issue != 1 | isundefined(config_age) & config_sent < CONFIG_PACKETS)
  ==>
  var choice: array [channel_t] of 0..RESULT_CHOICES - 1;
  begin
    choice[0] := first;
    choice[1] := second;
    cycle(choice, issue);
  end;
end;

-- Properties

function drained(): boolean;
begin
  return !current.valid & !skid.valid &
    forall c: channel_t do credits[c] = DEPTH & !stage[c].valid & !port_register[c].valid & !delay[c].valid & !input[c].valid end &
    forall e: entry_t do !entry[e].valid end &
    forall i: stage_t do !command[i].write end;
end;

invariant "register file equals the golden one when drained"
  !drained() | forall r: register_t do sram[r] = golden[r] end;

liveness "every group finishes and every credit returns"
  drained();

cover "partial-cover wait" wait_cycles > 0;
cover "merge of two channels"
  exists i: stage_t do command[i].write & command[i].participant[0] & command[i].participant[1] end;
cover "group in the skid" skid.valid & !skid.config;
cover "early read shared by two ports"
  current.valid & !current.config & current.passes = 1 & current.port_valid[0] & current.port_valid[1];
cover "write held for a split group"
  current.valid & !current.config & current.current_pass = 1 &
  exists e: entry_t do entry[e].valid & entry[e].pending & entry[e].younger_current end;
cover "read of an entry"
  exists i: stage_t do exists p: port_t do command[i].select[p].valid & command[i].select[p].code >= CHANNELS & command[i].select[p].code < CODE_REGFILE end end;
