-- ===========================================================================
-- efc_round.m : report rounds, holds and half hand-over
-- ===========================================================================

-- Round numbers, symbols and halves are kept relative to the round that
-- round control has open (or opens next, or opened last when idle). That
-- round is always 0 and its half is half 0, and rebase() renumbers every
-- stored value when it moves. The four rotations of the round numbers are
-- then one state.

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

-- the block has 8 lines, rounds of 16 symbols and 32 round numbers
const
  LINE_COUNT     : 2;
  ROUND_LENGTH   : 2;
  ROUND_COUNT    : 4;
  SYMBOL_COUNT   : 8;
  WRONG_LINE     : 8;
  REPORT_SAMPLES : 1;
  BUFFER_DEPTH   : 2;

type
  line_t   : scalarset(LINE_COUNT);
  slot_t   : 0..ROUND_LENGTH-1;
  round_t  : 0..ROUND_COUNT-1;
  symbol_t : 0..SYMBOL_COUNT-1;
  header_t : 0..WRONG_LINE;
  half_t   : 0..1;
  fill_t   : 0..BUFFER_DEPTH;

  sender_phase_t  : enum { SEND_IDLE, SEND_BODY, SEND_DEAD };
  parser_phase_t  : enum { PARSE_IDLE, PARSE_WAIT, PARSE_ACCEPTED, PARSE_DROP };
  up_kind_t       : enum { UP_NONE, UP_HEADER, UP_DONE, UP_TRUNC };
  down_kind_t     : enum { DOWN_NONE, DOWN_ACCEPT, DOWN_DROP, DOWN_CUT };
  control_phase_t : enum { IDLE, WAIT_OPEN, TAKING, DRAINING };
  half_state_t    : enum { RELEASED, IN_USE, CLOSED };

  sender_t : record
    phase : sender_phase_t;
    sent  : 0..REPORT_SAMPLES;
  end;

  parser_t : record
    phase      : parser_phase_t;
    ahead      : fill_t;          -- unpacked before the verdict
    tlast_seen : boolean;
    ended      : fill_t;          -- queued, of reports past tlast
    current    : fill_t;          -- queued, of the accepted report
    half       : half_t;
    round      : round_t;         -- checks only
  end;

  up_t : record
    kind   : up_kind_t;
    header : header_t;
    round  : round_t;             -- checks only
  end;

  down_t : record
    kind  : down_kind_t;
    half  : half_t;
    round : round_t;              -- checks only
  end;

  book_t : record
    open        : boolean;        -- accepted, no done or trunc yet
    held        : boolean;
    held_symbol : symbol_t;
    held_next   : boolean;        -- checks only
    rejudge     : boolean;
    taken       : array [slot_t] of boolean;
  end;

  control_t : record
    active   : boolean;
    stopping : boolean;
    phase    : control_phase_t;
    first    : boolean;
    cut_done : boolean;
  end;

  bank_half_t : record
    state : half_state_t;
    round : round_t;              -- checks only
  end;

  -- samples in E0 to E4, of which only whether there are any matters here
  pipe_t : record
    busy  : boolean;
    round : round_t;              -- checks only
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  sender  : array [line_t] of sender_t;
  parser  : array [line_t] of parser_t;
  up      : array [line_t] of up_t;
  down    : array [line_t] of down_t;
  book    : array [line_t] of book_t;
  control : control_t;
  half    : array [half_t] of bank_half_t;
  pipe    : array [half_t] of pipe_t;
  settled : array [line_t] of boolean;   -- checks only

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function round_of(symbol : symbol_t) : round_t;
begin
  return symbol / ROUND_LENGTH;
end;

function slot_of(symbol : symbol_t) : slot_t;
begin
  return symbol % ROUND_LENGTH;
end;

function queued(n : line_t) : fill_t;
begin
  return parser[n].ended + parser[n].current;
end;

function in_round(phase : control_phase_t) : boolean;
begin
  return phase = TAKING | phase = DRAINING;
end;

function rejudge_pending() : boolean;
begin
  return exists n : line_t do book[n].rejudge endexists;
end;

procedure settle(n : line_t);
begin
  assert !settled[n] "report counted twice";
  settled[n] := true;
end;

procedure clear_up(n : line_t);
begin
  up[n].kind := UP_NONE;
  undefine up[n].header;
  undefine up[n].round;
end;

procedure clear_down(n : line_t);
begin
  down[n].kind := DOWN_NONE;
  undefine down[n].half;
  undefine down[n].round;
end;

procedure forget_queue(n : line_t);
begin
  if queued(n) = 0 & parser[n].phase != PARSE_ACCEPTED then
    undefine parser[n].half;
    undefine parser[n].round;
  end;
end;

-- renumber rounds, symbols and halves
procedure rebase(shift : round_t);
var spare_half : bank_half_t;
    spare_pipe : pipe_t;
begin
  if shift % 2 = 1 then
    spare_half := half[0];
    half[0]    := half[1];
    half[1]    := spare_half;
    spare_pipe := pipe[0];
    pipe[0]    := pipe[1];
    pipe[1]    := spare_pipe;
  end;

  for h : half_t do
    if !isundefined(half[h].round) then
      half[h].round := (half[h].round + ROUND_COUNT - shift) % ROUND_COUNT;
    end;
    if !isundefined(pipe[h].round) then
      pipe[h].round := (pipe[h].round + ROUND_COUNT - shift) % ROUND_COUNT;
    end;
  end;

  for n : line_t do
    if !isundefined(parser[n].half) then
      parser[n].half  := (parser[n].half + shift) % 2;
      parser[n].round := (parser[n].round + ROUND_COUNT - shift) % ROUND_COUNT;
    end;
    if !isundefined(down[n].half) then
      down[n].half := (down[n].half + shift) % 2;
    end;
    if !isundefined(down[n].round) then
      down[n].round := (down[n].round + ROUND_COUNT - shift) % ROUND_COUNT;
    end;
    if !isundefined(up[n].round) then
      up[n].round := (up[n].round + ROUND_COUNT - shift) % ROUND_COUNT;
    end;
    if up[n].kind = UP_HEADER then
      if up[n].header != WRONG_LINE then
        up[n].header := (up[n].header + SYMBOL_COUNT - shift * ROUND_LENGTH) % SYMBOL_COUNT;
      end;
    end;
    if book[n].held then
      book[n].held_symbol := (book[n].held_symbol + SYMBOL_COUNT - shift * ROUND_LENGTH) % SYMBOL_COUNT;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Judging
-- ---------------------------------------------------------------------------

procedure drop(n : line_t);
begin
  down[n].kind := DOWN_DROP;
  settle(n);
end;

procedure hold(n : line_t; symbol : symbol_t; next : boolean);
begin
  book[n].held        := true;
  book[n].held_symbol := symbol;
  book[n].held_next   := next;
end;

procedure accept(n : line_t; symbol : symbol_t);
begin
  book[n].taken[slot_of(symbol)] := true;
  book[n].open      := true;
  down[n].kind  := DOWN_ACCEPT;
  down[n].half  := 0;
  down[n].round := 0;
end;

-- Between rounds the open round is the one opened last, numbered 3 here
-- because round 0 is the one waiting to open.
procedure judge(n : line_t; header : header_t);
var open_round : round_t;
begin
  if header = WRONG_LINE then
    drop(n);
  elsif control.phase = IDLE | (control.phase = WAIT_OPEN & control.first) then
    hold(n, header, false);
  else
    if control.phase = WAIT_OPEN then
      open_round := ROUND_COUNT - 1;
    else
      open_round := 0;
    end;

    if round_of(header) = (open_round + 1) % ROUND_COUNT then
      hold(n, header, true);
    elsif round_of(header) = open_round & control.phase = TAKING
          & !book[n].taken[slot_of(header)] then
      accept(n, header);
    else
      drop(n);
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Round steps
-- ---------------------------------------------------------------------------

procedure stop_round();
begin
  control.phase    := DRAINING;
  control.cut_done := false;
  for n : line_t do
    undefine book[n].taken;
  end;
end;

procedure go_idle();
begin
  control.active   := false;
  control.stopping := false;
  control.phase    := IDLE;
  undefine control.first;
  undefine control.cut_done;
  for n : line_t do
    if book[n].held then
      book[n].held_next := false;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  for n : line_t do
    sender[n].phase := SEND_IDLE;
    undefine sender[n].sent;

    parser[n].phase := PARSE_IDLE;
    undefine parser[n].ahead;
    undefine parser[n].tlast_seen;
    parser[n].ended   := 0;
    parser[n].current := 0;
    undefine parser[n].half;
    undefine parser[n].round;

    clear_up(n);
    clear_down(n);

    book[n].open := false;
    book[n].held := false;
    undefine book[n].held_symbol;
    undefine book[n].held_next;
    book[n].rejudge := false;
    undefine book[n].taken;

    settled[n] := true;
  end;

  control.active   := false;
  control.stopping := false;
  control.phase    := IDLE;
  undefine control.first;
  undefine control.cut_done;

  for h : half_t do
    half[h].state := RELEASED;
    undefine half[h].round;
    pipe[h].busy := false;
    undefine pipe[h].round;
  end;
end;

-- ---------------------------------------------------------------------------
-- Senders and parsers
-- ---------------------------------------------------------------------------

ruleset n : line_t do

  ruleset header : header_t do
    rule "header received"
      sender[n].phase = SEND_IDLE & parser[n].phase = PARSE_IDLE
      & up[n].kind = UP_NONE
    ==>
    begin
      assert settled[n] "report never counted";
      settled[n] := false;

      sender[n].phase := SEND_BODY;
      sender[n].sent  := 0;
      parser[n].phase      := PARSE_WAIT;
      parser[n].ahead      := 0;
      parser[n].tlast_seen := false;

      up[n].kind   := UP_HEADER;
      up[n].header := header;
    end;
  end;

  -- tlast inside the header: counted as truncated, nothing to judge
  rule "short report"
    sender[n].phase = SEND_IDLE & parser[n].phase = PARSE_IDLE
    & up[n].kind = UP_NONE
  ==>
  begin
    assert settled[n] "report never counted";
    settled[n] := false;
    up[n].kind := UP_TRUNC;
  end;

  -- A sender that stops before a verdict looks like a slow one, so only
  -- a stop inside an accepted report is kept.
  rule "sender stops"
    sender[n].phase = SEND_BODY & parser[n].phase = PARSE_ACCEPTED
  ==>
  begin
    sender[n].phase := SEND_DEAD;
    undefine sender[n].sent;
  end;

  rule "sample unpacked ahead"
    parser[n].phase = PARSE_WAIT & !parser[n].tlast_seen
    & sender[n].phase = SEND_BODY & sender[n].sent < REPORT_SAMPLES
    & parser[n].ahead + queued(n) < BUFFER_DEPTH
  ==>
  begin
    sender[n].sent  := sender[n].sent + 1;
    parser[n].ahead := parser[n].ahead + 1;
  end;

  rule "tlast while waiting"
    parser[n].phase = PARSE_WAIT & !parser[n].tlast_seen
    & sender[n].phase = SEND_BODY
  ==>
  begin
    sender[n].phase := SEND_IDLE;
    undefine sender[n].sent;
    parser[n].tlast_seen := true;
  end;

  rule "sample unpacked"
    parser[n].phase = PARSE_ACCEPTED
    & sender[n].phase = SEND_BODY & sender[n].sent < REPORT_SAMPLES
    & queued(n) < BUFFER_DEPTH
  ==>
  begin
    sender[n].sent    := sender[n].sent + 1;
    parser[n].current := parser[n].current + 1;
  end;

  rule "tlast of accepted report"
    parser[n].phase = PARSE_ACCEPTED & sender[n].phase = SEND_BODY
    & up[n].kind = UP_NONE
  ==>
  begin
    sender[n].phase := SEND_IDLE;
    undefine sender[n].sent;

    up[n].kind  := UP_DONE;
    up[n].round := parser[n].round;

    parser[n].ended   := queued(n);
    parser[n].current := 0;
    parser[n].phase   := PARSE_IDLE;
    forget_queue(n);
  end;

  rule "tlast of dropped report"
    parser[n].phase = PARSE_DROP & sender[n].phase = SEND_BODY
  ==>
  begin
    sender[n].phase := SEND_IDLE;
    undefine sender[n].sent;
    parser[n].phase := PARSE_IDLE;
  end;

  -- verdicts and cuts
  rule "parser takes message"
    down[n].kind != DOWN_NONE
  ==>
  begin
    switch down[n].kind
    case DOWN_ACCEPT:
      if parser[n].phase != PARSE_WAIT then
        error "accept verdict without a waiting header";
      end;
      if queued(n) > 0 then
        assert parser[n].half = down[n].half "parser buffer holds two halves";
      end;
      parser[n].half    := down[n].half;
      parser[n].round   := down[n].round;
      parser[n].current := parser[n].ahead;
      undefine parser[n].ahead;
      if parser[n].tlast_seen then
        assert up[n].kind = UP_NONE "done pulse overlaps another";
        parser[n].ended   := queued(n);
        parser[n].current := 0;
        parser[n].phase   := PARSE_IDLE;
        up[n].kind  := UP_DONE;
        up[n].round := down[n].round;
      else
        parser[n].phase := PARSE_ACCEPTED;
      end;
      undefine parser[n].tlast_seen;

    case DOWN_DROP:
      if parser[n].phase != PARSE_WAIT then
        error "drop verdict without a waiting header";
      end;
      if parser[n].tlast_seen then
        parser[n].phase := PARSE_IDLE;
      else
        parser[n].phase := PARSE_DROP;
      end;
      undefine parser[n].ahead;
      undefine parser[n].tlast_seen;

    case DOWN_CUT:
      -- A cut that meets the report's tlast finds no accepted report and is
      -- ignored: tlast wins. Samples of earlier reports stay queued.
      if parser[n].phase = PARSE_ACCEPTED then
        assert parser[n].round = down[n].round "cut of a report from a later round";
        assert up[n].kind = UP_NONE "trunc pulse overlaps another";
        parser[n].current := 0;
        parser[n].phase   := PARSE_DROP;
        up[n].kind := UP_TRUNC;
      end;

    else
      error "unknown message to a parser";
    end;
    forget_queue(n);
    clear_down(n);
  end;

  -- merge arbiter
  rule "sample granted"
    queued(n) > 0 & !pipe[parser[n].half].busy
  ==>
  var h : half_t;
  begin
    h := parser[n].half;
    assert half[h].state = IN_USE & half[h].round = parser[n].round
      "sample granted to a half not in use by its round";
    pipe[h].busy  := true;
    pipe[h].round := parser[n].round;

    if parser[n].ended > 0 then
      parser[n].ended := parser[n].ended - 1;
    else
      parser[n].current := parser[n].current - 1;
    end;
    forget_queue(n);
  end;

end;

-- ---------------------------------------------------------------------------
-- Round control
-- ---------------------------------------------------------------------------

ruleset n : line_t do

  rule "header judged"
    up[n].kind = UP_HEADER & down[n].kind = DOWN_NONE
  ==>
  begin
    if book[n].open | book[n].held then
      error "header from a line whose report has not ended";
    end;
    judge(n, up[n].header);
    clear_up(n);
  end;

  rule "done taken"
    up[n].kind = UP_DONE
  ==>
  begin
    if !book[n].open then
      error "done from a line without an accepted report";
    end;
    assert in_round(control.phase) & up[n].round = 0 "done of a report from another round";
    book[n].open := false;
    settle(n);
    clear_up(n);
  end;

  -- trunc of a cut report, or of a report that ended inside its header
  rule "trunc taken"
    up[n].kind = UP_TRUNC
  ==>
  begin
    book[n].open := false;
    settle(n);
    clear_up(n);
  end;

  -- Held headers are judged after the open, one line at a time, and the
  -- round cannot stop until all of them have been judged.
  rule "held header judged"
    book[n].rejudge & down[n].kind = DOWN_NONE
  ==>
  var symbol : symbol_t;
      next   : boolean;
  begin
    assert control.phase = TAKING "round stopped before its held headers";
    symbol := book[n].held_symbol;
    next   := book[n].held_next;
    if next then
      assert round_of(symbol) = 0 "held header released into another round";
    end;

    book[n].held    := false;
    book[n].rejudge := false;
    undefine book[n].held_symbol;
    undefine book[n].held_next;
    judge(n, symbol);

    if next then
      assert book[n].open "held header not accepted by its round";
    end;
  end;

end;

-- Deadline or every enabled line complete. Either can come at any time
-- after the open, because nothing else in the model reads the symbol
-- count, LINES or the complete bits.
rule "round stops"
  control.phase = TAKING & !rejudge_pending()
==>
begin
  stop_round();
end;

rule "timeout cut"
  control.phase = DRAINING & !control.cut_done
  & exists n : line_t do book[n].open endexists
  & forall n : line_t do !book[n].open | down[n].kind = DOWN_NONE endforall
==>
begin
  for n : line_t do
    if book[n].open then
      down[n].kind  := DOWN_CUT;
      down[n].round := 0;
    end;
  end;
  control.cut_done := true;
end;

-- A cut is a one-cycle pulse in the block, so the next round is kept shut
-- here until every cut has been delivered.
rule "round drained"
  control.phase = DRAINING
  & forall n : line_t do
      !book[n].open & queued(n) = 0 & down[n].kind != DOWN_CUT
    endforall
==>
begin
  if control.stopping then
    go_idle();
  else
    rebase(1);
    control.phase := WAIT_OPEN;
    control.first := false;
    undefine control.cut_done;
  end;
end;

rule "round opens"
  control.phase = WAIT_OPEN & half[0].state = RELEASED
  & forall n : line_t do down[n].kind = DOWN_NONE endforall
==>
begin
  control.phase := TAKING;
  half[0].state := IN_USE;
  half[0].round := 0;
  for n : line_t do
    for k : slot_t do
      book[n].taken[k] := false;
    end;
    book[n].rejudge := book[n].held;
  end;
end;

ruleset h : half_t do
  rule "half closes"
    half[h].state = IN_USE & !pipe[h].busy
    & !(in_round(control.phase) & h = 0)
  ==>
  begin
    for n : line_t do
      assert !(queued(n) > 0 & parser[n].half = h) "half closed with samples in a parser";
      assert !(down[n].kind = DOWN_ACCEPT & down[n].half = h) "half closed with an accept in flight";
    end;
    half[h].state := CLOSED;
    undefine half[h].round;
  end;
end;

-- ---------------------------------------------------------------------------
-- Accumulate pipeline, E0 to E4
-- ---------------------------------------------------------------------------

ruleset h : half_t do
  rule "sample written"
    pipe[h].busy
  ==>
  begin
    assert half[h].state = IN_USE & half[h].round = pipe[h].round
      "sample written to a half not in use by its round";
    pipe[h].busy := false;
    undefine pipe[h].round;
  end;
end;

-- ---------------------------------------------------------------------------
-- Software
-- ---------------------------------------------------------------------------

ruleset shift : round_t do
  rule "ROUND_START"
    !control.active
  ==>
  begin
    rebase(shift);
    control.active   := true;
    control.stopping := false;
    control.phase    := WAIT_OPEN;
    control.first    := true;
  end;
end;

rule "STOP"
  control.active & !control.stopping
==>
begin
  control.stopping := true;
  if control.phase = WAIT_OPEN then
    go_idle();
  end;
end;

ruleset h : half_t do
  rule "RELEASE"
    half[h].state = CLOSED
  ==>
  begin
    half[h].state := RELEASED;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "samples belong to the half in use by their round"
  forall n : line_t do
    (queued(n) > 0 | parser[n].phase = PARSE_ACCEPTED ->
       half[parser[n].half].state = IN_USE
       & half[parser[n].half].round = parser[n].round
       & parser[n].half = parser[n].round % 2)
    & (down[n].kind = DOWN_ACCEPT ->
       half[down[n].half].state = IN_USE & half[down[n].half].round = down[n].round)
    & (book[n].open ->
       in_round(control.phase) & half[0].state = IN_USE & half[0].round = 0)
  endforall
  & forall h : half_t do
    pipe[h].busy -> half[h].state = IN_USE & half[h].round = pipe[h].round
  endforall;

invariant "a half open to software gets no more samples"
  forall h : half_t do
    half[h].state != IN_USE ->
      !pipe[h].busy
      & !(in_round(control.phase) & h = 0)
      & forall n : line_t do
          !((queued(n) > 0 | parser[n].phase = PARSE_ACCEPTED) & parser[n].half = h)
          & !(down[n].kind = DOWN_ACCEPT & down[n].half = h)
        endforall
  endforall;

invariant "held headers wait only for the next round"
  forall n : line_t do
    book[n].held & !book[n].rejudge ->
      (in_round(control.phase) -> round_of(book[n].held_symbol) = 1)
      & (control.phase = WAIT_OPEN & !control.first -> round_of(book[n].held_symbol) = 0)
  endforall;

invariant "round control and parser agree"
  forall n : line_t do
    (parser[n].phase = PARSE_ACCEPTED -> book[n].open)
    & (book[n].held -> parser[n].phase = PARSE_WAIT & up[n].kind = UP_NONE)
  endforall;

liveness "a next round can open with the other half closed and no header held"
  control.phase = TAKING & !control.first & half[1].state = CLOSED
  & forall n : line_t do !book[n].held endforall;
