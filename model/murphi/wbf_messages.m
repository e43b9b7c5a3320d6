-- Writeback fabric messages

const
  CHANNELS: 1;
  DEPTH: 2;
  SLICES: 2;
  MAX_PASSES: 3;
  GROUP_IDS: 2;
  CONFIG_SEQUENCES: 2;
  CONFIG_DELAY: 4;
  PRESENTED_DELAY: 4;

type
  channel_t: 0..CHANNELS - 1;
  entry_t: 0..DEPTH - 1;
  slot_t: 0..DEPTH;
  slice_t: 0..SLICES - 1;
  credit_t: 0..DEPTH;
  due_t: 0..DEPTH + 1;
  count_t: 1..MAX_PASSES;
  done_t: 0..MAX_PASSES;
  owed_t: 0..2 * MAX_PASSES;
  group_id_t: 0..GROUP_IDS - 1;
  sequence_t: 0..CONFIG_SEQUENCES - 1;
  pipe_t: 0..CONFIG_DELAY - 1;
  age_t: 0..PRESENTED_DELAY;
  lanes_t: 0..3;
  mask_t: array [slice_t] of boolean;

  -- Result in an input stage (slot DEPTH) or a queue entry
  source_t: record
    valid: boolean;
    pending: mask_t;
    draining: boolean;
  end;

  packet_kind_t: enum { GROUP, CONFIG };

  -- Pin count (every port a read of its own) and passes in bank order
  packet_t: record
    valid: boolean;
    kind: packet_kind_t;
    id: group_id_t;
    pins: count_t;
    passes: count_t;
    enable: mask_t;
    sequence: sequence_t;
  end;

  group_t: record
    valid: boolean;
    kind: packet_kind_t;
    id: group_id_t;
    pins: count_t;
    passes: count_t;
    decided: boolean;
    done: done_t;
    snapshot: sequence_t;
  end;

  setting_t: record
    valid: boolean;
    enable: mask_t;
    sequence: sequence_t;
  end;

  phase_t: enum { PRODUCE, ISSUE, GRANT };

var
  phase: phase_t;
  cursor: 0..CHANNELS + SLICES;

  -- Producers and their result wires
  credits: array [channel_t] of credit_t;
  wire_valid: array [channel_t] of boolean;
  wire_mask: array [channel_t] of mask_t;

  -- Fabric
  source: array [channel_t] of array [slot_t] of source_t;
  owed: array [channel_t] of credit_t;
  due: array [channel_t] of due_t;
  credit: array [channel_t] of boolean;
  iss_ready: boolean;
  packet: packet_t;
  current: group_t;
  skid: group_t;
  config_pipe: array [pipe_t] of setting_t;
  in_force: setting_t;

  -- Issue side
  next_id: group_id_t;
  expected_id: group_id_t;
  outstanding: 0..GROUP_IDS;
  expected_passes: array [group_id_t] of count_t;
  expected_snapshot: array [group_id_t] of sequence_t;
  delivered: array [group_id_t] of done_t;
  setting_sequence: sequence_t;
  config_age: age_t;

-- Functions and procedures

function lane_bit(lanes: lanes_t; s: slice_t): boolean;
var value: lanes_t;
begin
  value := lanes;
  for i: slice_t do
    if i < s then
      value := value / 2;
    end;
  end;
  return value % 2 = 1;
end;

function any_pending(item: source_t): boolean;
begin
  return item.valid & exists s: slice_t do item.pending[s] end;
end;

function fabric_pending(): boolean;
begin
  return exists c: channel_t do exists k: slot_t do any_pending(source[c][k]) end end;
end;

-- Credits spent and not yet owed back
function in_use(c: channel_t): due_t;
var count: due_t;
begin
  count := due[c];
  if wire_valid[c] then
    count := count + 1;
  end;
  for k: slot_t do
    if source[c][k].valid & !source[c][k].draining then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Pin count until the first decision, passes left in bank order after it
function owed_cycles(): owed_t;
var count: owed_t;
begin
  count := 0;
  if current.valid then
    if current.decided then
      count := count + current.passes - current.done;
    else
      count := count + current.pins;
    end;
  end;
  if skid.valid then
    count := count + skid.pins;
  end;
  return count;
end;

procedure clear_source(var item: source_t);
begin
  item.valid := false;
  undefine item.pending;
  item.draining := false;
end;

procedure clear_group(var group: group_t);
begin
  group.valid := false;
  undefine group.kind;
  undefine group.id;
  undefine group.pins;
  undefine group.passes;
  undefine group.decided;
  undefine group.done;
  undefine group.snapshot;
end;

procedure clear_setting(var setting: setting_t);
begin
  setting.valid := false;
  undefine setting.enable;
  undefine setting.sequence;
end;

procedure clear_packet();
begin
  packet.valid := false;
  undefine packet.kind;
  undefine packet.id;
  undefine packet.pins;
  undefine packet.passes;
  undefine packet.enable;
  undefine packet.sequence;
end;

procedure take_packet(var group: group_t);
begin
  group.valid := true;
  group.kind := packet.kind;
  if packet.kind = GROUP then
    group.id := packet.id;
  end;
  group.pins := packet.pins;
  group.passes := packet.passes;
  group.decided := false;
  group.done := 0;
  group.snapshot := in_force.sequence;
end;

procedure grant(c: channel_t; k: slot_t; s: slice_t);
begin
  source[c][k].pending[s] := false;
  if !any_pending(source[c][k]) then
    due[c] := due[c] + 1;
    source[c][k].draining := true;
  end;
end;

procedure next_producer();
begin
  if cursor = CHANNELS - 1 then
    phase := ISSUE;
    cursor := 0;
  else
    cursor := cursor + 1;
  end;
end;

-- Issue side: operands of one pass arrive
procedure receive_operands(group: group_t);
begin
  assert outstanding > 0 "operands without an outstanding group";
  assert group.id = expected_id "group overtaken";
  assert group.done = delivered[group.id] "pass delivered twice or skipped";
  assert group.done < expected_passes[group.id] "more passes than the group has";
  assert group.snapshot = expected_snapshot[group.id]
    "group does not see the setting of its presentation cycle";
  delivered[group.id] := delivered[group.id] + 1;
  if delivered[group.id] = expected_passes[group.id] then
    undefine expected_passes[group.id];
    undefine expected_snapshot[group.id];
    undefine delivered[group.id];
    expected_id := (expected_id + 1) % GROUP_IDS;
    outstanding := outstanding - 1;
  end;
end;

-- Credits: the producer takes this cycle's pulse, then the counter steps
procedure step_credits();
var total: 0..2 * DEPTH + 1;
begin
  for c: channel_t do
    if credit[c] then
      assert credits[c] < DEPTH "credit pulse to a producer that holds D credits";
      credits[c] := credits[c] + 1;
    end;
    total := owed[c] + due[c];
    credit[c] := total > 0;
    if credit[c] then
      total := total - 1;
    end;
    assert total <= DEPTH "owed credits beyond D";
    owed[c] := total;
    due[c] := 0;
  end;
end;

-- Configuration: accepted packets reach the setting in force in order
procedure step_config();
begin
  if config_pipe[CONFIG_DELAY - 1].valid then
    assert config_pipe[CONFIG_DELAY - 1].sequence = (in_force.sequence + 1) % CONFIG_SEQUENCES
      "configuration applied out of order";
    in_force := config_pipe[CONFIG_DELAY - 1];
  end;
  for i: pipe_t do
    if i < CONFIG_DELAY - 1 then
      config_pipe[CONFIG_DELAY - 1 - i] := config_pipe[CONFIG_DELAY - 2 - i];
    end;
  end;
  clear_setting(config_pipe[0]);
  if packet.valid & packet.kind = CONFIG then
    config_pipe[0].valid := true;
    config_pipe[0].enable := packet.enable;
    config_pipe[0].sequence := packet.sequence;
  end;

  -- Issue side: a packet accepted in cycle n acts from cycle n + 4
  if !isundefined(config_age) then
    config_age := config_age + 1;
    if config_age = PRESENTED_DELAY then
      setting_sequence := (setting_sequence + 1) % CONFIG_SEQUENCES;
      undefine config_age;
    end;
  end;
end;

-- Queue: drained entries are freed, input stages take an entry
procedure step_queue();
var free: boolean;
begin
  for c: channel_t do
    for k: entry_t do
      if source[c][k].valid & source[c][k].draining then
        clear_source(source[c][k]);
      end;
    end;

    if source[c][DEPTH].valid then
      if !any_pending(source[c][DEPTH]) & !source[c][DEPTH].draining then
        due[c] := due[c] + 1;
      else
        free := false;
        for k: entry_t do
          if !free & !source[c][k].valid then
            free := true;
            source[c][k] := source[c][DEPTH];
          end;
        end;
        assert free "result arrives without a free queue entry";
      end;
    end;
    clear_source(source[c][DEPTH]);

    if wire_valid[c] then
      source[c][DEPTH].valid := true;
      for s: slice_t do
        source[c][DEPTH].pending[s] := wire_mask[c][s] & in_force.enable[s];
      end;
    end;
    wire_valid[c] := false;
    undefine wire_mask[c];
  end;
end;

-- Decision: serve one pass of the current group, then take the packet
procedure step_issue(wait: boolean);
begin
  if current.valid then
    current.decided := true;
  end;
  if current.valid & !wait then
    if current.kind = GROUP then
      receive_operands(current);
    end;
    current.done := current.done + 1;
    if current.done = current.passes then
      clear_group(current);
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
      take_packet(skid);
    else
      take_packet(current);
    end;
  end;

  iss_ready := owed_cycles() <= 1;
end;

startstate "reset"
begin
  phase := PRODUCE;
  cursor := 0;
  for c: channel_t do
    credits[c] := 0;
    wire_valid[c] := false;
    undefine wire_mask[c];
    for k: slot_t do
      clear_source(source[c][k]);
    end;
    owed[c] := DEPTH;
    due[c] := 0;
    credit[c] := false;
  end;
  iss_ready := false;
  clear_packet();
  clear_group(current);
  clear_group(skid);
  for i: pipe_t do
    clear_setting(config_pipe[i]);
  end;
  in_force.valid := true;
  for s: slice_t do
    in_force.enable[s] := true;
  end;
  in_force.sequence := 0;
  next_id := 0;
  expected_id := 0;
  outstanding := 0;
  undefine expected_passes;
  undefine expected_snapshot;
  undefine delivered;
  setting_sequence := 0;
  undefine config_age;
end;

-- Producers

rule "producer idle"
  phase = PRODUCE
==>
begin
  next_producer();
end;

ruleset lanes: lanes_t do
  rule "producer presents a result"
    phase = PRODUCE & credits[cursor] > 0
  ==>
  begin
    credits[cursor] := credits[cursor] - 1;
    wire_valid[cursor] := true;
    for s: slice_t do
      wire_mask[cursor][s] := lane_bit(lanes, s);
    end;
    next_producer();
  end;
end;

-- Issue side

rule "issue idle"
  phase = ISSUE
==>
begin
  phase := GRANT;
end;

-- Early reads that share a register can leave fewer passes than the pin count
ruleset pins: count_t; passes: count_t do
  rule "issue a group"
    phase = ISSUE & iss_ready & outstanding < GROUP_IDS & passes <= pins
  ==>
  begin
    packet.valid := true;
    packet.kind := GROUP;
    packet.id := next_id;
    packet.pins := pins;
    packet.passes := passes;
    expected_passes[next_id] := passes;
    expected_snapshot[next_id] := setting_sequence;
    delivered[next_id] := 0;
    next_id := (next_id + 1) % GROUP_IDS;
    outstanding := outstanding + 1;
    phase := GRANT;
  end;
end;

ruleset lanes: 1..3 do
  rule "issue a configuration packet"
    phase = ISSUE & iss_ready & isundefined(config_age)
  ==>
  begin
    packet.valid := true;
    packet.kind := CONFIG;
    packet.pins := 1;
    packet.passes := 1;
    for s: slice_t do
      packet.enable[s] := lane_bit(lanes, s);
    end;
    packet.sequence := (setting_sequence + 1) % CONFIG_SEQUENCES;
    config_age := 0;
    phase := GRANT;
  end;
end;

-- Calendars: in each slice any pending result is granted, or all at once
ruleset c: channel_t; k: slot_t; s: slice_t do
  rule "slice grants one result"
    phase = GRANT & cursor = s & any_pending(source[c][k]) & source[c][k].pending[s]
  ==>
  begin
    grant(c, k, s);
    cursor := cursor + 1;
  end;
end;

ruleset s: slice_t do
  rule "slice grants every pending result"
    phase = GRANT & cursor = s
  ==>
  begin
    for c: channel_t do
      for k: slot_t do
        if any_pending(source[c][k]) then
          if source[c][k].pending[s] then
            grant(c, k, s);
          end;
        end;
      end;
    end;
    cursor := cursor + 1;
  end;

  rule "slice grants nothing"
    phase = GRANT & cursor = s
  ==>
  begin
    cursor := cursor + 1;
  end;
end;

-- Clock edge, with the current group waiting or not
ruleset wait: boolean do
  rule "clock edge"
    phase = GRANT & cursor = SLICES &
    (!wait | current.valid & current.kind = GROUP & fabric_pending())
  ==>
  begin
    step_credits();
    step_config();
    step_queue();
    step_issue(wait);
    clear_packet();
    phase := PRODUCE;
    cursor := 0;
  end;
end;

-- Properties

invariant "credits are conserved"
  phase != PRODUCE | cursor != 0 |
  forall c: channel_t do
    credits[c] + (credit[c] ? 1 : 0) + owed[c] + in_use(c) = DEPTH
  end;

liveness "traffic can drain"
  phase = PRODUCE & cursor = 0 & outstanding = 0 & !fabric_pending() &
  forall c: channel_t do credits[c] = DEPTH end;

cover "two credits due on one channel"
  exists c: channel_t do due[c] = 2 end;

cover "group in the skid"
  skid.valid & skid.kind = GROUP;

cover "decided group with fewer passes than its pin count"
  current.valid & current.decided & current.passes < current.pins;

cover "configuration packet in the skid"
  skid.valid & skid.kind = CONFIG;

cover "slice disabled with results queued"
  fabric_pending() & exists s: slice_t do !in_force.enable[s] end;
