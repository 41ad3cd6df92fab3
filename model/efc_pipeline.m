-- ===========================================================================
-- efc_pipeline.m : accumulate pipeline with forwarding, cycle by cycle
-- ===========================================================================

-- One rule firing is one core cycle. Every register is loaded at the same
-- edge from the values before it. The model follows one lane and one part
-- (real or imaginary) of a word, because all lanes see the same ops and
-- addresses and the two parts differ only in data.

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  WORD_COUNT : 2;
  VALUE_MIN  : -2;
  VALUE_MAX  : 1;

type
  word_t  : scalarset(WORD_COUNT);
  value_t : VALUE_MIN..VALUE_MAX;
  sum_t   : VALUE_MIN-1..VALUE_MAX+1;

  op_kind_t : enum { OP_NONE, OP_SAMPLE, OP_READ, OP_CLEAR, OP_READ_CLEAR, OP_PROBE_WRITE };

  -- code is probe bit 0: 0 adds the sample, 1 subtracts it
  op_t : record
    kind : op_kind_t;
    word : word_t;
    code : 0..1;
  end;

  entry_t : record
    valid : boolean;
    word  : word_t;
    data  : value_t;
  end;

  read_data_t : record
    unknown : boolean;
    data    : value_t;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  a               : op_t;         -- arbiter register, E0
  l1              : op_t;         -- E1
  l2              : op_t;         -- E2
  bank_out        : read_data_t;  -- bank port 1, address latched at E1
  probe_out       : 0..1;         -- probe table, address latched at E1
  r               : read_data_t;  -- E2
  p               : 0..1;         -- E2
  w               : entry_t;      -- E3, written at E4
  w1              : entry_t;
  w2              : entry_t;
  hit_w           : boolean;      -- compares registered at E2
  hit_w1          : boolean;
  hit_w2          : boolean;
  bank            : array [word_t] of value_t;
  probe           : 0..1;
  reference       : array [word_t] of value_t;
  probe_reference : 0..1;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function uses_word(op : op_t) : boolean;
begin
  return op.kind = OP_SAMPLE | op.kind = OP_READ | op.kind = OP_CLEAR | op.kind = OP_READ_CLEAR;
end;

function writes(op : op_t) : boolean;
begin
  return op.kind = OP_SAMPLE | op.kind = OP_CLEAR | op.kind = OP_READ_CLEAR;
end;

function matches(op : op_t; entry : entry_t) : boolean;
begin
  return uses_word(op) & entry.valid & entry.word = op.word;
end;

function saturate(sum : sum_t) : value_t;
begin
  if sum > VALUE_MAX then
    return VALUE_MAX;
  elsif sum < VALUE_MIN then
    return VALUE_MIN;
  else
    return sum;
  end;
end;

procedure clear_op(var op : op_t);
begin
  op.kind := OP_NONE;
  undefine op.word;
  undefine op.code;
end;

procedure clear_entry(var entry : entry_t);
begin
  entry.valid := false;
  undefine entry.word;
  undefine entry.data;
end;

-- ---------------------------------------------------------------------------
-- Start state, after the init sweep
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  clear_op(a);
  clear_op(l1);
  clear_op(l2);
  undefine bank_out;
  undefine probe_out;
  undefine r;
  undefine p;
  clear_entry(w);
  clear_entry(w1);
  clear_entry(w2);
  hit_w  := false;
  hit_w1 := false;
  hit_w2 := false;
  for i : word_t do
    bank[i]      := 0;
    reference[i] := 0;
  end;
  probe           := 0;
  probe_reference := 0;
end;

-- ---------------------------------------------------------------------------
-- One core cycle
-- ---------------------------------------------------------------------------

procedure cycle(next_a : op_t);
var base       : value_t;
    result     : value_t;
    next_w     : entry_t;
    next_read  : read_data_t;
    next_probe : 0..1;
begin
  -- forwarding select, sign and add, E2 to E3
  clear_entry(next_w);
  if uses_word(l2) then
    assert hit_w  = matches(l2, w)  "registered compare against W differs";
    assert hit_w1 = matches(l2, w1) "registered compare against W1 differs";
    assert hit_w2 = matches(l2, w2) "registered compare against W2 differs";

    if hit_w then
      base := w.data;
    elsif hit_w1 then
      base := w1.data;
    elsif hit_w2 then
      base := w2.data;
    else
      assert !r.unknown "read data from a write of the same edge used";
      base := r.data;
    end;
    assert base = reference[l2.word] "read misses an earlier op to its word";

    switch l2.kind
    case OP_SAMPLE:
      assert p = probe_reference "sample uses a stale probe code";
      if p = 0 then
        result := saturate(base + 1);
      else
        result := saturate(base - 1);
      end;
    case OP_CLEAR, OP_READ_CLEAR:
      result := 0;
    else
      result := base;
    end;

    -- W keeps the address of every op, valid only for a write
    next_w.word := l2.word;
    if writes(l2) then
      reference[l2.word] := result;
      next_w.valid := true;
      next_w.data  := result;
    end;
  else
    assert !hit_w & !hit_w1 & !hit_w2 "compare hit for a slot without a word";
  end;

  if l2.kind = OP_PROBE_WRITE then
    probe_reference := l2.code;
  end;

  -- Bank port 1 read at E1. A port 0 write to the same word at the same
  -- edge is not seen, and the data is marked unknown so that only
  -- forwarding can supply the sum.
  undefine next_read;
  if uses_word(a) then
    next_read.unknown := w.valid & w.word = a.word;
    if !next_read.unknown then
      next_read.data := bank[a.word];
    end;
  end;

  -- bank port 0 write, E4
  if w.valid then
    bank[w.word] := w.data;
  end;

  -- The probe write is latched from A at E1 like the sample reads, so the
  -- next sample already reads the new code and needs no forwarding.
  undefine next_probe;
  if a.kind = OP_SAMPLE then
    next_probe := probe;
  elsif a.kind = OP_PROBE_WRITE then
    probe := a.code;
  end;

  -- compares of L1 against the entries that become W, W1 and W2
  hit_w  := uses_word(l1) & writes(l2) & l2.word = l1.word;
  hit_w1 := matches(l1, w);
  hit_w2 := matches(l1, w1);

  -- register shift
  w2        := w1;
  w1        := w;
  w         := next_w;
  r         := bank_out;
  bank_out  := next_read;
  if isundefined(probe_out) then
    undefine p;
  else
    p := probe_out;
  end;
  if isundefined(next_probe) then
    undefine probe_out;
  else
    probe_out := next_probe;
  end;
  l2        := l1;
  l1        := a;
  a         := next_a;
end;

rule "cycle without an op"
var op : op_t;
begin
  clear_op(op);
  cycle(op);
end;

ruleset kind : op_kind_t; word : word_t do
  rule "cycle with a bank op"
    kind = OP_SAMPLE | kind = OP_READ | kind = OP_CLEAR | kind = OP_READ_CLEAR
  ==>
  var op : op_t;
  begin
    clear_op(op);
    op.kind := kind;
    op.word := word;
    cycle(op);
  end;
end;

ruleset code : 0..1 do
  rule "cycle with a probe write"
  var op : op_t;
  begin
    clear_op(op);
    op.kind := OP_PROBE_WRITE;
    op.code := code;
    cycle(op);
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "bank holds the reference sum except for the word in W"
  forall i : word_t do
    !(w.valid & w.word = i) -> bank[i] = reference[i]
  endforall;

invariant "newest forwarding entry of a word holds its reference sum"
  (w.valid -> w.data = reference[w.word])
  & (w1.valid & !(w.valid & w.word = w1.word) -> w1.data = reference[w1.word])
  & (w2.valid & !(w.valid & w.word = w2.word) & !(w1.valid & w1.word = w2.word)
     -> w2.data = reference[w2.word]);
