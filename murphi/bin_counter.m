-- SIZES AND BUILD OPTIONS

const
  BINS: 3;
  FIELDS: 2;                    -- counter fields a macro word
  WORDS: 2;
  BATCH: 6;                     -- elements a batch
  FORWARD_DEPTH: 3;             -- oldest update distance that is forwarded
  YOUNGEST_FIRST: true;
  MATCH_WORD: true;
  CLEAR_AFTER_RESET: true;

type
  Bin: 0..BINS-1;
  Field: 0..FIELDS-1;
  Address: 0..WORDS-1;
  Count: 0..BATCH;
  Elements: 0..BATCH;
  Step: enum { CLEARING, COUNTING, POINTING };
  Data: array [Field] of Count;

  Sample: record
    defined: boolean;           -- false after a read that met a write of its word
    data: Data;
  end;

  Element: record
    valid: boolean;
    bin: Bin;
    expected: Count;            -- true count or pointer, model only
  end;

  Update: record
    valid: boolean;
    clearing: boolean;
    address: Address;
    bin: Bin;
    data: Data;                 -- whole word, written with every field enabled
  end;

-- MACRO AND PIPELINE

var
  memory: array [Address] of Data;
  read_port: Sample;            -- macro output, one cycle after the read
  read_data: Sample;            -- register after the macro
  lookup: Element;              -- read in the macro
  modify: Element;              -- value chosen, increment formed
  write: Update;                -- write register, lands at the end of its cycle
  landed: array [2..3] of Update;  -- writes of one and two cycles before

-- SEQUENCER

  step: Step;
  clear_next: 0..WORDS;
  closed: boolean;

-- REFERENCE

  elements: Elements;
  total: array [Bin] of Count;
  issued: array [Bin] of Count;

function word_of(bin: Bin): Address;
begin
  return bin / FIELDS;
end;

function field_of(bin: Bin): Field;
begin
  return bin % FIELDS;
end;

function base_of(bin: Bin): Count;
var
  sum: Count;
begin
  sum := 0;
  for other: Bin do
    if other < bin then
      sum := sum + total[other];
    end;
  end;
  return sum;
end;

function same_word(source: Update; bin: Bin): boolean;
begin
  return source.valid & !source.clearing & source.address = word_of(bin);
end;

function matches(source: Update; bin: Bin): boolean;
begin
  if MATCH_WORD then
    return same_word(source, bin);
  else
    return source.valid & !source.clearing & source.bin = bin;
  end;
end;

function taken(source: Update): Sample;
var
  word: Sample;
begin
  word.defined := true;
  word.data := source.data;
  return word;
end;

-- FORWARDING

-- The write register holds the update of distance 1, and landed[2] and
-- landed[3] the two before it. Distance 3 is written on the edge of the read,
-- which returns an undefined word, so it is forwarded too.
function forward(bin: Bin; stored: Sample): Sample;
begin
  if YOUNGEST_FIRST then
    if matches(write, bin) then
      return taken(write);
    elsif FORWARD_DEPTH >= 2 & matches(landed[2], bin) then
      return taken(landed[2]);
    elsif FORWARD_DEPTH >= 3 & matches(landed[3], bin) then
      return taken(landed[3]);
    end;
  else
    if FORWARD_DEPTH >= 3 & matches(landed[3], bin) then
      return taken(landed[3]);
    elsif FORWARD_DEPTH >= 2 & matches(landed[2], bin) then
      return taken(landed[2]);
    elsif matches(write, bin) then
      return taken(write);
    end;
  end;
  return stored;
end;

function drained(): boolean;
begin
  return !lookup.valid & !modify.valid & !write.valid;
end;

-- ONE CLOCK EDGE

procedure clock(incoming: Element);
var
  result: Update;
  sample: Sample;
  word: Sample;
  field: Field;
begin
  undefine result;
  result.valid := false;
  if modify.valid then
    cover "distance 1 in flight" same_word(write, modify.bin);
    cover "distance 2 in flight" same_word(landed[2], modify.bin);
    cover "distance 3 in flight" same_word(landed[3], modify.bin);
    cover "two updates of one word in flight"
      same_word(write, modify.bin) & same_word(landed[2], modify.bin);
    cover "other bin of the word in flight"
      same_word(write, modify.bin) & write.bin != modify.bin;
    cover "other bin of the word at distance 3 only"
      same_word(landed[3], modify.bin) & landed[3].bin != modify.bin &
      !same_word(write, modify.bin) & !same_word(landed[2], modify.bin);
    cover "pointer returned" step = POINTING;
    field := field_of(modify.bin);
    word := forward(modify.bin, read_data);
    assert word.defined & word.data[field] = modify.expected "returned value";
    result.valid := true;
    result.clearing := false;
    result.bin := modify.bin;
    result.address := word_of(modify.bin);
    result.data := word.data;
    result.data[field] := word.data[field] + 1;
  end;

  if step = CLEARING then
    assert !lookup.valid & !modify.valid "element during clear";
    if clear_next < WORDS then
      result.valid := true;
      result.clearing := true;
      result.address := clear_next;
      for other: Field do
        result.data[other] := 0;
      end;
      clear_next := clear_next + 1;
    elsif write.valid & write.clearing then
      step := COUNTING;
    end;
  end;

  -- The macro has no timing arc between a read and a write of one word on
  -- one edge, so such a read returns an undefined word. Its fields are left
  -- undefined to keep the state count down.
  undefine sample;
  if incoming.valid then
    if write.valid & write.address = word_of(incoming.bin) then
      cover "read meets the write of its word" true;
      sample.defined := false;
    else
      sample.defined := true;
      sample.data := memory[word_of(incoming.bin)];
    end;
  end;

  if write.valid then
    memory[write.address] := write.data;
  end;

  landed[3] := landed[2];
  if write.valid & !write.clearing then
    landed[2] := write;
  else
    undefine landed[2];
    landed[2].valid := false;
  end;
  write := result;
  if lookup.valid then
    read_data := read_port;
  else
    undefine read_data;
  end;
  modify := lookup;
  read_port := sample;
  lookup := incoming;
end;

-- RESET

ruleset first: Count; second: Count; third: Count do
  startstate "reset"
  begin
    memory[0][0] := first;
    memory[0][1] := second;
    memory[1][0] := third;
    memory[1][1] := 0;
    undefine read_port;
    undefine read_data;
    undefine lookup;
    lookup.valid := false;
    undefine modify;
    modify.valid := false;
    undefine write;
    write.valid := false;
    for distance: 2..3 do
      undefine landed[distance];
      landed[distance].valid := false;
    end;
    if CLEAR_AFTER_RESET then
      step := CLEARING;
    else
      step := COUNTING;
    end;
    clear_next := 0;
    closed := false;
    elements := 0;
    for bin: Bin do
      total[bin] := 0;
      issued[bin] := 0;
    end;
  end;
end;

-- INPUT

rule "gap"
  true
==>
var
  idle: Element;
begin
  undefine idle;
  idle.valid := false;
  clock(idle);
end;

ruleset bin: Bin do
  rule "element"
    (step = COUNTING & !closed & elements < BATCH) |
    (step = POINTING & issued[bin] < total[bin])
  ==>
  var
    incoming: Element;
  begin
    incoming.valid := true;
    incoming.bin := bin;
    if step = COUNTING then
      incoming.expected := total[bin];
      total[bin] := total[bin] + 1;
      elements := elements + 1;
    else
      incoming.expected := base_of(bin) + issued[bin];
      issued[bin] := issued[bin] + 1;
    end;
    clock(incoming);
  end;
end;

rule "close"
  step = COUNTING & !closed
==>
begin
  closed := true;
end;

-- STEP CHANGES

-- The prefix scan is taken as one step. It runs only after the last count
-- write has landed.
rule "scan"
  step = COUNTING & closed & drained()
==>
begin
  for bin: Bin do
    assert memory[word_of(bin)][field_of(bin)] = total[bin] "count in macro";
  end;
  for bin: Bin do
    memory[word_of(bin)][field_of(bin)] := base_of(bin);
    issued[bin] := 0;
  end;
  step := POINTING;
end;

rule "clear"
  step = POINTING & drained() &
  forall bin: Bin do issued[bin] = total[bin] endforall
==>
begin
  for bin: Bin do
    assert memory[word_of(bin)][field_of(bin)] = base_of(bin) + total[bin] "pointer in macro";
  end;
  step := CLEARING;
  clear_next := 0;
  closed := false;
  elements := 0;
  for bin: Bin do
    total[bin] := 0;
    issued[bin] := 0;
  end;
end;
