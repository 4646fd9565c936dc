-- Page ownership messages between the page table and two quarters.

const
  QUARTERS : 2;
  PAGES    : 2;          -- per quarter
  EVENTS   : 2;
  ENTRIES  : 2;
  ROWS     : 2;          -- selected rows per named quarter
  LANES    : 2;
  FE_DEPTH : 2;          -- a frame done and the next start in one cycle

type
  quarter_t : 0 .. QUARTERS - 1;
  page_t    : scalarset(PAGES);
  event_t   : scalarset(EVENTS);
  entry_t   : scalarset(ENTRIES);
  lane_t    : 0 .. LANES - 1;
  rows_t    : 0 .. ROWS;
  mask_t    : 0 .. 3;    -- bit q names quarter q
  depth_t   : 0 .. FE_DEPTH;

  slot_state_t : enum { S_NONE, S_WRITING, S_COMPLETE };

  slot_t : record
    state : slot_state_t;
    page  : page_t;
    count : rows_t;      -- rows not yet read, claimed entries only
    issue : rows_t;      -- rows not yet commanded
  end;

  entry_rec_t : record
    used    : boolean;
    event   : event_t;
    claimed : boolean;
    slot    : array [quarter_t] of slot_t;
  end;

  writer_t : record
    has_page : boolean;
    held     : page_t;   -- prefetched page
    credit   : boolean;
    writing  : boolean;
    page     : page_t;   -- page being written
  end;

  fe_kind_t : enum { FE_START, FE_DONE };

  fe_msg_t : record
    kind  : fe_kind_t;
    page  : page_t;
    event : event_t;
    framing_error : boolean;
  end;

  lane_state_t : enum { L_IDLE, L_COMMAND, L_DONE };

  lane_rec_t : record
    state : lane_state_t;  -- L_COMMAND covers gc_ and the lane queue, L_DONE is rd_ in flight
    page  : page_t;
    event : event_t;
  end;

var
  -- TOP
  free_map    : array [quarter_t] of array [page_t] of boolean;
  free_at_end : array [quarter_t] of array [page_t] of boolean;
  page_sent   : array [quarter_t] of boolean;
  credit_sent : array [quarter_t] of boolean;
  table       : array [entry_t] of entry_rec_t;

  -- TOP TO QUARTER
  pg_page_valid   : array [quarter_t] of boolean;
  pg_page         : array [quarter_t] of page_t;
  pg_credit_valid : array [quarter_t] of boolean;

  -- QUARTER
  writer : array [quarter_t] of writer_t;
  lane   : array [quarter_t] of array [lane_t] of lane_rec_t;
  tag    : array [quarter_t] of array [page_t] of event_t;

  -- QUARTER TO TOP
  fe_queue : array [quarter_t] of array [0 .. FE_DEPTH - 1] of fe_msg_t;
  fe_count : array [quarter_t] of depth_t;

  -- SOURCES
  quiet : boolean;

-- HELPERS

function bit(mask : mask_t; q : quarter_t) : boolean;
begin
  if q = 0 then
    return mask = 1 | mask = 3;
  else
    return mask = 2 | mask = 3;
  endif;
end;

function owners(q : quarter_t; p : page_t) : 0 .. 8;
var n : 0 .. 8;
begin
  n := 0;
  if free_map[q][p] then n := n + 1; endif;
  if free_at_end[q][p] then n := n + 1; endif;
  if pg_page_valid[q] & pg_page[q] = p then n := n + 1; endif;
  if writer[q].has_page & writer[q].held = p then n := n + 1; endif;
  for i : 0 .. FE_DEPTH - 1 do
    if i < fe_count[q] then
      if fe_queue[q][i].kind = FE_START & fe_queue[q][i].page = p then n := n + 1; endif;
    endif;
  endfor;
  for x : entry_t do
    if table[x].used then
      if (table[x].slot[q].state = S_WRITING | table[x].slot[q].state = S_COMPLETE)
         & table[x].slot[q].page = p then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function free_entries() : 0 .. ENTRIES;
var n : 0 .. ENTRIES;
begin
  n := 0;
  for x : entry_t do
    if !table[x].used then n := n + 1; endif;
  endfor;
  return n;
end;

function promised() : 0 .. QUARTERS;
var n : 0 .. QUARTERS;
begin
  n := 0;
  for q : quarter_t do
    if credit_sent[q] then n := n + 1; endif;
  endfor;
  return n;
end;

function being_written(q : quarter_t; p : page_t) : boolean;
begin
  return writer[q].writing & writer[q].page = p;
end;

function holds_page(s : slot_t) : boolean;
begin
  return s.state = S_WRITING | s.state = S_COMPLETE;
end;

function lane_rows(q : quarter_t; p : page_t) : 0 .. LANES;
var n : 0 .. LANES;
begin
  n := 0;
  for l : lane_t do
    if lane[q][l].state != L_IDLE then
      if lane[q][l].page = p then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

procedure clear_slot(var s : slot_t);
begin
  s.state := S_NONE;
  undefine s.page;
  undefine s.count;
  undefine s.issue;
end;

procedure free_page(q : quarter_t; p : page_t);
begin
  assert !free_map[q][p] "page freed twice";
  free_map[q][p] := true;
  undefine tag[q][p];
end;

-- An entry is freed once none of its pages is held. Its fields are
-- undefined so that every free entry is the same state.
procedure close_if_empty(x : entry_t);
var held : boolean;
begin
  held := false;
  for q : quarter_t do
    if holds_page(table[x].slot[q]) then held := true; endif;
  endfor;
  if !held then
    table[x].used := false;
    table[x].claimed := false;
    undefine table[x].event;
    for q : quarter_t do
      clear_slot(table[x].slot[q]);
    endfor;
  endif;
end;

-- Release and timeout free complete pages at once and mark pages still
-- being written, which are freed at their frame end.
procedure reclaim(x : entry_t);
begin
  assert !table[x].claimed "reclaim of a claimed entry";
  for q : quarter_t do
    switch table[x].slot[q].state
    case S_WRITING:
      free_at_end[q][table[x].slot[q].page] := true;
      clear_slot(table[x].slot[q]);
    case S_COMPLETE:
      free_page(q, table[x].slot[q].page);
      clear_slot(table[x].slot[q]);
    case S_NONE:
    endswitch;
  endfor;
  close_if_empty(x);
end;

procedure fe_pop(q : quarter_t);
begin
  for i : 0 .. FE_DEPTH - 2 do
    fe_queue[q][i] := fe_queue[q][i + 1];
  endfor;
  undefine fe_queue[q][FE_DEPTH - 1];
  fe_count[q] := fe_count[q] - 1;
end;

procedure fe_push(q : quarter_t; kind : fe_kind_t; p : page_t; e : event_t; err : boolean);
begin
  alias m : fe_queue[q][fe_count[q]] do
    m.kind := kind;
    m.page := p;
    if kind = FE_START then
      m.event := e;
    else
      m.framing_error := err;
    endif;
  endalias;
  fe_count[q] := fe_count[q] + 1;
end;

-- START

startstate "reset"
begin
  quiet := false;
  for q : quarter_t do
    for p : page_t do
      free_map[q][p] := true;
      free_at_end[q][p] := false;
      undefine tag[q][p];
    endfor;
    page_sent[q] := false;
    credit_sent[q] := false;
    pg_page_valid[q] := false;
    undefine pg_page[q];
    pg_credit_valid[q] := false;
    writer[q].has_page := false;
    undefine writer[q].held;
    writer[q].credit := false;
    writer[q].writing := false;
    undefine writer[q].page;
    for l : lane_t do
      lane[q][l].state := L_IDLE;
      undefine lane[q][l].page;
      undefine lane[q][l].event;
    endfor;
    undefine fe_queue[q];
    fe_count[q] := 0;
  endfor;
  for x : entry_t do
    table[x].used := false;
    table[x].claimed := false;
    undefine table[x].event;
    for q : quarter_t do
      clear_slot(table[x].slot[q]);
    endfor;
  endfor;
end;

-- PAGE AND CREDIT GRANTS

ruleset q : quarter_t; p : page_t do
  rule "top sends a free page"
    !page_sent[q] & free_map[q][p]
  ==>
  begin
    free_map[q][p] := false;
    pg_page_valid[q] := true;
    pg_page[q] := p;
    page_sent[q] := true;
  end;
end;

ruleset q : quarter_t do
  rule "writer takes the page"
    pg_page_valid[q]
  ==>
  begin
    if writer[q].has_page then
      error "pg_ page while the writer holds one";
    endif;
    writer[q].has_page := true;
    writer[q].held := pg_page[q];
    pg_page_valid[q] := false;
    undefine pg_page[q];
  end;

  rule "top sends an entry credit"
    !credit_sent[q] & free_entries() > promised()
  ==>
  begin
    credit_sent[q] := true;
    pg_credit_valid[q] := true;
  end;

  rule "writer takes the credit"
    pg_credit_valid[q]
  ==>
  begin
    if writer[q].credit then
      error "pg_ credit while the writer holds one";
    endif;
    writer[q].credit := true;
    pg_credit_valid[q] := false;
  end;
end;

-- FRAME WRITER

ruleset q : quarter_t; e : event_t do
  rule "frame starts"
    !quiet & !writer[q].writing & writer[q].has_page & writer[q].credit
    & fe_count[q] < FE_DEPTH
  ==>
  var p : page_t;
  begin
    p := writer[q].held;
    writer[q].writing := true;
    writer[q].page := p;
    writer[q].has_page := false;
    undefine writer[q].held;
    writer[q].credit := false;
    tag[q][p] := e;
    fe_push(q, FE_START, p, e, false);
  end;
end;

ruleset q : quarter_t; err : boolean do
  rule "frame ends"
    writer[q].writing & fe_count[q] < FE_DEPTH
  ==>
  begin
    fe_push(q, FE_DONE, writer[q].page, tag[q][writer[q].page], err);
    writer[q].writing := false;
    undefine writer[q].page;
  end;
end;

-- PAGE TABLE: FRAME MESSAGES

ruleset q : quarter_t do
  rule "top takes fe_start"
    fe_count[q] > 0 & fe_queue[q][0].kind = FE_START
  ==>
  var p : page_t;
      e : event_t;
      found : boolean;
      hit : entry_t;
      placed : boolean;
  begin
    p := fe_queue[q][0].page;
    e := fe_queue[q][0].event;
    fe_pop(q);
    if !page_sent[q] | !credit_sent[q] then
      error "fe_start without a page and a credit";
    endif;
    page_sent[q] := false;
    credit_sent[q] := false;

    found := false;
    for x : entry_t do
      if table[x].used then
        if table[x].event = e then
          assert !found "two entries hold one event";
          found := true;
          hit := x;
        endif;
      endif;
    endfor;

    if !found then
      -- new event takes the writer's credit
      assert free_entries() > 0 "entry credit without a free entry";
      placed := false;
      for x : entry_t do
        if !placed & !table[x].used then
          placed := true;
          table[x].used := true;
          table[x].event := e;
          table[x].claimed := false;
          table[x].slot[q].state := S_WRITING;
          table[x].slot[q].page := p;
        endif;
      endfor;
    elsif table[hit].slot[q].state != S_NONE then
      -- duplicate frame keeps the first page
      free_at_end[q][p] := true;
      cover "duplicate frame" true;
      cover "duplicate into a claimed entry" table[hit].claimed;
    elsif table[hit].claimed then
      -- late start into a claimed entry
      free_at_end[q][p] := true;
      cover "start into a claimed entry" true;
    else
      table[hit].slot[q].state := S_WRITING;
      table[hit].slot[q].page := p;
      cover "second quarter joins" true;
    endif;
  end;

  rule "top takes fe_done"
    fe_count[q] > 0 & fe_queue[q][0].kind = FE_DONE
  ==>
  var p : page_t;
      err : boolean;
      found : boolean;
      hit : entry_t;
  begin
    p := fe_queue[q][0].page;
    err := fe_queue[q][0].framing_error;
    fe_pop(q);

    if free_at_end[q][p] then
      free_at_end[q][p] := false;
      free_page(q, p);
      cover "orphan page freed at frame end" true;
    else
      found := false;
      for x : entry_t do
        if table[x].used then
          if table[x].slot[q].state = S_WRITING & table[x].slot[q].page = p then
            found := true;
            hit := x;
          endif;
        endif;
      endfor;
      if !found then
        error "fe_done for a page that no entry is writing";
      endif;

      if err then
        -- the event keeps no page of this quarter, and a claim waiting on it sends nothing
        free_page(q, p);
        clear_slot(table[hit].slot[q]);
        cover "framing error under a claim" table[hit].claimed;
        close_if_empty(hit);
      else
        table[hit].slot[q].state := S_COMPLETE;
        cover "claim waited for frame end" table[hit].claimed;
      endif;
    endif;
  end;
end;

-- PAGE TABLE: ROI, RELEASE, TIMEOUT

-- Mask 0 stands for both release forms (quarter mask or row mask zero).
-- A claim selects ROWS rows in every named quarter.
ruleset e : event_t; mask : mask_t do
  rule "ROI"
    !quiet
  ==>
  var found : boolean;
      hit : entry_t;
  begin
    found := false;
    for x : entry_t do
      if table[x].used then
        if table[x].event = e then
          found := true;
          hit := x;
        endif;
      endif;
    endfor;

    if !found then
      -- ROI_UNMATCHED
    elsif table[hit].claimed then
      -- ROI_DROPPED, for a second ROI and a release alike
      cover "release meets a claimed entry" mask = 0;
    elsif mask = 0 then
      -- ROI_RELEASES
      reclaim(hit);
    else
      -- ROI_CLAIMS
      table[hit].claimed := true;
      for q : quarter_t do
        alias s : table[hit].slot[q] do
          if bit(mask, q) then
            switch s.state
            case S_WRITING, S_COMPLETE:
              s.count := ROWS;
              s.issue := ROWS;
            case S_NONE:
              -- QUARTERS_MISSED
              cover "named quarter missed" true;
            endswitch;
          else
            switch s.state
            case S_WRITING:
              free_at_end[q][s.page] := true;
              clear_slot(s);
            case S_COMPLETE:
              free_page(q, s.page);
              clear_slot(s);
              cover "quarter outside the mask freed" true;
            case S_NONE:
            endswitch;
          endif;
        endalias;
      endfor;
      close_if_empty(hit);
    endif;
  end;
end;

ruleset x : entry_t do
  rule "timeout"
    table[x].used & !table[x].claimed
  ==>
  begin
    reclaim(x);
  end;
end;

-- GATHER

ruleset x : entry_t; q : quarter_t; l : lane_t do
  rule "sequencer sends gc_"
    table[x].used & table[x].claimed
    & table[x].slot[q].state = S_COMPLETE & table[x].slot[q].issue > 0
    & lane[q][l].state = L_IDLE
  ==>
  begin
    lane[q][l].state := L_COMMAND;
    lane[q][l].page := table[x].slot[q].page;
    lane[q][l].event := table[x].event;
    table[x].slot[q].issue := table[x].slot[q].issue - 1;
  end;
end;

ruleset q : quarter_t; l : lane_t do
  rule "lane reads the row"
    lane[q][l].state = L_COMMAND
  ==>
  begin
    assert !being_written(q, lane[q][l].page) "row read while its page is written";
    assert !free_map[q][lane[q][l].page] "row read from a free page";
    assert tag[q][lane[q][l].page] = lane[q][l].event "row leaves under another event";
    lane[q][l].state := L_DONE;
  end;

  rule "top takes rd_"
    lane[q][l].state = L_DONE
  ==>
  var p : page_t;
      found : boolean;
      hit : entry_t;
  begin
    p := lane[q][l].page;
    lane[q][l].state := L_IDLE;
    undefine lane[q][l].page;
    undefine lane[q][l].event;

    found := false;
    for x : entry_t do
      if table[x].used then
        if table[x].claimed & table[x].slot[q].state = S_COMPLETE
           & table[x].slot[q].page = p then
          found := true;
          hit := x;
        endif;
      endif;
    endfor;
    if !found then
      error "rd_ for a page that no claimed entry holds";
    endif;

    alias s : table[hit].slot[q] do
      if s.count = 0 then
        error "rd_ with no row outstanding";
      endif;
      s.count := s.count - 1;
      if s.count = 0 then
        free_page(q, p);
        clear_slot(s);
        close_if_empty(hit);
      endif;
    endalias;
  end;
end;

-- SOURCES

rule "sources go quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- OWNERSHIP

invariant "every page has exactly one owner"
  forall q : quarter_t do
    forall p : page_t do
      owners(q, p) = 1
    endforall
  endforall;

invariant "credits never exceed free entries"
  promised() <= free_entries();

invariant "one entry per event"
  forall x : entry_t do
    forall y : entry_t do
      (x != y & table[x].used & table[y].used) -> table[x].event != table[y].event
    endforall
  endforall;

-- DATA AND READS

invariant "an entry page holds its event"
  forall x : entry_t do
    forall q : quarter_t do
      (table[x].used & holds_page(table[x].slot[q]))
        -> tag[q][table[x].slot[q].page] = table[x].event
    endforall
  endforall;

invariant "every row in flight belongs to a complete page of a claimed entry"
  forall q : quarter_t do
    forall l : lane_t do
      lane[q][l].state != L_IDLE ->
        exists x : entry_t do
          table[x].used & table[x].claimed
          & table[x].event = lane[q][l].event
          & table[x].slot[q].state = S_COMPLETE
          & table[x].slot[q].page = lane[q][l].page
        endexists
    endforall
  endforall;

invariant "row counts match the rows still to read"
  forall x : entry_t do
    forall q : quarter_t do
      (table[x].used & table[x].claimed & holds_page(table[x].slot[q]))
        -> !isundefined(table[x].slot[q].count) & !isundefined(table[x].slot[q].issue)
         & (table[x].slot[q].state = S_COMPLETE
              -> table[x].slot[q].count = table[x].slot[q].issue + lane_rows(q, table[x].slot[q].page))
         & (table[x].slot[q].state = S_WRITING
              -> table[x].slot[q].count = table[x].slot[q].issue & lane_rows(q, table[x].slot[q].page) = 0)
    endforall
  endforall;

-- DRAIN

liveness "quiet sources drain every page and entry"
  quiet
  & forall q : quarter_t do
      fe_count[q] = 0 & !writer[q].writing
      & forall p : page_t do
          !free_at_end[q][p]
          & (free_map[q][p] | (writer[q].has_page & writer[q].held = p)
             | (pg_page_valid[q] & pg_page[q] = p))
        endforall
      & forall l : lane_t do lane[q][l].state = L_IDLE endforall
    endforall
  & forall x : entry_t do !table[x].used endforall;
