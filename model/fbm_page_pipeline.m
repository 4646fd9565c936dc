-- Page table pipeline of the top, one rule firing per clock cycle.

const
  QUARTERS  : 2;
  PAGES     : 2;         -- in quarter 0, quarter 1 has page 0 only
  ENTRIES   : 2;
  EVENTS    : 2;
  LANES     : 1;         -- per quarter, one command in flight
  ROWS      : 1;         -- selected rows per named quarter
  TIMEOUT   : 2;         -- ticks
  FE_DEPTH  : 3;         -- a done, a start and that start's done
  QUEUE_DEPTH : 2;       -- 4 in the RTL, one place kept spare in both
  REQUESTERS  : 4;       -- the ROI, a frame event queue per quarter, the timeout
  REPORTS      : 4;      -- 2 ^ (QUARTERS * LANES)
  PORT_CHOICES : 36;     -- 6 ^ QUARTERS

type
  quarter_t : 0 .. QUARTERS - 1;
  page_t    : 0 .. PAGES - 1;
  entry_t   : 0 .. ENTRIES - 1;
  event_t   : scalarset(EVENTS);
  lane_t    : 0 .. LANES - 1;
  rows_t    : 0 .. ROWS;
  age_t     : 0 .. TIMEOUT;
  mask_t    : 0 .. 3;
  depth_t   : 0 .. FE_DEPTH;
  requester_t : 0 .. REQUESTERS - 1;
  waiter_t    : 1 .. REQUESTERS - 1;    -- the requesters that hold their request
  wait_t      : 0 .. REQUESTERS - 1;

  slot_state_t : enum { EMPTY, WRITING, COMPLETE, READING, WRITE_READ };

  slot_t : record
    state : slot_state_t;
    page  : page_t;
  end;

  entry_rec_t : record
    event   : event_t;
    claimed : boolean;
    age     : age_t;
    slot    : array [quarter_t] of slot_t;
  end;

  fe_kind_t : enum { FE_START, FE_DONE };

  fe_item_t : record
    kind          : fe_kind_t;
    page          : page_t;
    event         : event_t;
    framing_error : boolean;
  end;

  kind_t : enum { K_ROI, K_START, K_DONE, K_RECLAIM };

  stage_t : record
    valid         : boolean;
    kind          : kind_t;
    quarter       : quarter_t;
    event         : event_t;
    page          : page_t;
    framing_error : boolean;
    mask          : mask_t;
    hit_any       : boolean;
    hit           : entry_t;
    was_claimed   : boolean;
    alloc         : boolean;
    discard       : boolean;
  end;

  writer_t : record
    has_page : boolean;
    held     : page_t;
    credit   : boolean;
    writing  : boolean;
    page     : page_t;
  end;

  work_t : record
    valid     : boolean;
    page      : page_t;
    event     : event_t;
    rows_left : rows_t;
  end;

  item_t : record
    page  : page_t;
    event : event_t;
  end;

  parked_t : record
    valid  : boolean;
    ready  : boolean;      -- its frame has ended
    cancel : boolean;      -- its frame ended with a framing error
    page   : page_t;
    event  : event_t;
  end;

  flight_t : record
    valid : boolean;
    page  : page_t;
    event : event_t;
  end;

var
  -- PAGE TABLE
  table          : array [entry_t] of entry_rec_t;
  stage          : stage_t;
  reclaim_valid  : boolean;
  reclaim_target : entry_t;
  turn           : requester_t;    -- granted last
  promise_valid  : array [quarter_t] of boolean;
  promise_index  : array [quarter_t] of entry_t;
  record_discard : array [quarter_t] of boolean;
  record_index   : array [quarter_t] of entry_t;

  -- FREE MAPS
  free_map : array [quarter_t] of array [page_t] of boolean;

  -- QUEUES
  fe_queue  : array [quarter_t] of array [0 .. FE_DEPTH - 1] of fe_item_t;
  fe_count  : array [quarter_t] of depth_t;

  -- GATHER
  current     : array [quarter_t] of work_t;
  queue       : array [quarter_t] of array [0 .. QUEUE_DEPTH - 1] of item_t;
  queue_count : array [quarter_t] of 0 .. QUEUE_DEPTH;
  parked      : array [quarter_t] of parked_t;
  flight      : array [quarter_t] of array [lane_t] of flight_t;

  -- QUARTERS
  writer : array [quarter_t] of writer_t;
  tag    : array [quarter_t] of array [page_t] of event_t;

  -- CHECKS ONLY
  free_at_end : array [quarter_t] of array [page_t] of boolean;
  waited      : array [waiter_t] of wait_t;    -- grants to others while waiting

  -- CYCLE PHASE
  ports_done : boolean;    -- frame ports chosen, clock next

-- HELPERS

function bit(mask : mask_t; q : quarter_t) : boolean;
begin
  if q = 0 then
    return mask = 1 | mask = 3;
  else
    return mask = 2 | mask = 3;
  endif;
end;

function power(base : 2 .. 6; n : 0 .. QUARTERS * LANES) : 1 .. PORT_CHOICES;
var result : 1 .. PORT_CHOICES;
begin
  result := 1;
  for i : 1 .. QUARTERS * LANES do
    if i <= n then result := result * base; endif;
  endfor;
  return result;
end;

-- A request enters the match only while the second stage is idle, so the match reads registered
-- entries and needs no bypass from the decision ahead.
function issue_ready() : boolean;
begin
  return !stage.valid;
end;

-- A parked item whose frame has ended holds the space until it is taken, so no second item can
-- come to wait in its quarter.
function roi_space(mask : mask_t) : boolean;
begin
  return forall q : quarter_t do
           bit(mask, q) -> queue_count[q] <= QUEUE_DEPTH - 2 & !parked[q].ready
         endforall;
end;

-- Requester 0 is the ROI, 1 and 2 the frame event queues of quarters 0 and 1, 3 the timeout.
function requesting(r : requester_t; roi : boolean) : boolean;
begin
  if r = 0 then
    return roi;
  elsif r <= QUARTERS then
    return fe_count[r - 1] > 0;
  else
    return reclaim_valid;
  endif;
end;

-- ROUND ROBIN
-- The search starts after the requester granted last. REQUESTERS means none.
function first_request(roi : boolean) : 0 .. REQUESTERS;
var grant : 0 .. REQUESTERS;
    r     : requester_t;
begin
  grant := REQUESTERS;
  for k : 1 .. REQUESTERS do
    r := (turn + k) % REQUESTERS;
    if grant = REQUESTERS & requesting(r, roi) then
      grant := r;
    endif;
  endfor;
  return grant;
end;

function frame_legal(q : quarter_t; action : 0 .. 5) : boolean;
begin
  if action = 0 then
    return true;
  elsif action <= 2 then
    return writer[q].writing;
  else
    return writer[q].has_page & writer[q].credit & (writer[q].writing = (action >= 4));
  endif;
end;

function record_live(r : entry_rec_t) : boolean;
begin
  return exists q : quarter_t do r.slot[q].state != EMPTY endexists;
end;

function live(x : entry_t) : boolean;
begin
  return record_live(table[x]);
end;

function present(q : quarter_t; p : page_t) : boolean;
begin
  return q = 0 | p = 0;
end;

function holds(s : slot_t; p : page_t) : boolean;
begin
  return s.state != EMPTY & s.page = p;
end;

function owners(q : quarter_t; p : page_t) : 0 .. 12;
var n : 0 .. 12;
begin
  n := 0;
  if free_map[q][p] then n := n + 1; endif;
  if free_at_end[q][p] then n := n + 1; endif;
  if writer[q].has_page & writer[q].held = p then n := n + 1; endif;
  for i : 0 .. FE_DEPTH - 1 do
    if i < fe_count[q] then
      if fe_queue[q][i].kind = FE_START & fe_queue[q][i].page = p then n := n + 1; endif;
    endif;
  endfor;
  if stage.valid & stage.kind = K_START & stage.quarter = q & stage.page = p then
    n := n + 1;
  endif;
  for x : entry_t do
    if holds(table[x].slot[q], p) then n := n + 1; endif;
  endfor;
  return n;
end;

function rows_of(q : quarter_t; p : page_t) : 0 .. ROWS + LANES;
var n : 0 .. ROWS + LANES;
begin
  n := 0;
  if current[q].valid & current[q].page = p then n := n + current[q].rows_left; endif;
  for i : 0 .. QUEUE_DEPTH - 1 do
    if i < queue_count[q] then
      if queue[q][i].page = p then n := n + ROWS; endif;
    endif;
  endfor;
  if parked[q].valid & parked[q].page = p then n := n + ROWS; endif;
  for l : lane_t do
    if flight[q][l].valid & flight[q][l].page = p then n := n + 1; endif;
  endfor;
  return n;
end;

procedure free_page(q : quarter_t; p : page_t);
begin
  assert !free_map[q][p] "page freed twice";
  free_map[q][p] := true;
  undefine tag[q][p];
end;

procedure fe_push(q : quarter_t; kind : fe_kind_t; p : page_t; e : event_t; err : boolean);
begin
  assert fe_count[q] < FE_DEPTH "frame event queue overflow";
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

procedure fe_pop(q : quarter_t);
begin
  for i : 0 .. FE_DEPTH - 2 do
    fe_queue[q][i] := fe_queue[q][i + 1];
  endfor;
  undefine fe_queue[q][FE_DEPTH - 1];
  fe_count[q] := fe_count[q] - 1;
end;

procedure clear_entry(x : entry_t);
begin
  undefine table[x].event;
  undefine table[x].age;
  table[x].claimed := false;
  for q : quarter_t do
    table[x].slot[q].state := EMPTY;
    undefine table[x].slot[q].page;
  endfor;
end;

procedure set_slot(x : entry_t; q : quarter_t; state : slot_state_t);
begin
  table[x].slot[q].state := state;
  if state = EMPTY then
    undefine table[x].slot[q].page;
  endif;
end;

-- START

startstate "reset"
begin
  for x : entry_t do
    clear_entry(x);
  endfor;
  undefine stage;
  stage.valid := false;
  reclaim_valid := false;
  undefine reclaim_target;
  turn := REQUESTERS - 1;
  for r : waiter_t do
    waited[r] := 0;
  endfor;
  for q : quarter_t do
    promise_valid[q] := false;
    undefine promise_index[q];
    record_discard[q] := true;
    undefine record_index[q];
    for p : page_t do
      free_map[q][p] := present(q, p);
      free_at_end[q][p] := false;
      undefine tag[q][p];
    endfor;
    undefine fe_queue[q];
    fe_count[q] := 0;
    undefine current[q];
    current[q].valid := false;
    undefine queue[q];
    queue_count[q] := 0;
    undefine parked[q];
    parked[q].valid := false;
    parked[q].ready := false;
    parked[q].cancel := false;
    for l : lane_t do
      undefine flight[q][l];
      flight[q][l].valid := false;
    endfor;
    writer[q].has_page := false;
    undefine writer[q].held;
    writer[q].credit := false;
    writer[q].writing := false;
    undefine writer[q].page;
  endfor;
  ports_done := false;
end;


-- FRAME PORTS
-- ports holds one action per quarter, in base 6. Action 0 is idle, 1 ends the frame, 2 ends it
-- with a framing error, 3 starts a frame, and 4 and 5 end the frame (5 with an error) and start
-- the next one in the same cycle. Quarter q starts event e0 or e1 as q is 0 or 1.

ruleset ports : 0 .. PORT_CHOICES - 1; e0 : event_t; e1 : event_t do
  rule "frame ports"
    !ports_done
    & forall q : quarter_t do frame_legal(q, (ports / power(6, q)) % 6) endforall
  ==>
  var action : 0 .. 5;
      p      : page_t;
      e      : event_t;
  begin
    for q : quarter_t do
      action := (ports / power(6, q)) % 6;
      if action = 1 | action = 2 | action >= 4 then
        fe_push(q, FE_DONE, writer[q].page, e0, action = 2 | action = 5);
        writer[q].writing := false;
        undefine writer[q].page;
      endif;
      if action >= 3 then
        if q = 0 then e := e0; else e := e1; endif;
        p := writer[q].held;
        writer[q].writing := true;
        writer[q].page := p;
        writer[q].has_page := false;
        undefine writer[q].held;
        writer[q].credit := false;
        tag[q][p] := e;
        fe_push(q, FE_START, p, e, false);
      endif;
    endfor;
    ports_done := true;
  end;
end;

-- CLOCK
-- One firing is one clock edge. roi_choice 0 offers no ROI, otherwise an ROI for event e with
-- mask roi_choice - 1. Bit LANES * q + l of reports is the rd_ of lane l in quarter q. An ROI is
-- offered only in a cycle in which the table takes it, which leaves the intake queue out and keeps
-- the state count down. An ROI that loses the round robin leaves the turn as it was, so holding it
-- back loses no order of grants.

ruleset roi_choice : 0 .. 4; e : event_t; tick : boolean; reports : 0 .. REPORTS - 1 do
  rule "clock"
    ports_done
    & (roi_choice != 0 -> issue_ready() & roi_space(roi_choice - 1) & first_request(true) = 0)
    & (tick -> (exists x : entry_t do live(x) & table[x].age < TIMEOUT endexists)
               | (stage.valid & stage.kind = K_START & stage.alloc))
    & forall q : quarter_t do
        forall l : lane_t do
          (reports / power(2, LANES * q + l)) % 2 = 1 -> flight[q][l].valid
        endforall
      endforall
  ==>
  var rd             : array [quarter_t] of array [lane_t] of boolean;
      view           : array [entry_t] of entry_rec_t;    -- registered entries less this edge's read clears
      live_before    : array [entry_t] of boolean;
      claimed_before : array [entry_t] of boolean;
      expired        : array [entry_t] of boolean;
      allocating     : array [entry_t] of boolean;
      age_restart    : array [entry_t] of boolean;
      push_work      : array [quarter_t] of boolean;
      push_wait      : array [quarter_t] of boolean;
      push_page      : array [quarter_t] of page_t;
      push_event     : array [quarter_t] of event_t;
      old_discard    : array [quarter_t] of boolean;
      old_index      : array [quarter_t] of entry_t;
      frame_end      : array [quarter_t] of boolean;
      frame_end_err  : array [quarter_t] of boolean;
      frame_end_page : array [quarter_t] of page_t;
      pages_read     : array [quarter_t] of array [page_t] of boolean;
      start_pending  : array [quarter_t] of boolean;
      promised_before: array [quarter_t] of boolean;
      issue          : boolean;
      grant          : 0 .. REQUESTERS;
      select_roi     : boolean;
      select_frame   : boolean;
      select_q       : quarter_t;
      select_reclaim : boolean;
      next           : stage_t;
      found          : boolean;
      reserve_done   : boolean;
      from_parked    : boolean;
      from_queue     : boolean;
      from_push      : boolean;
      source_valid   : boolean;
      source_cancel  : boolean;
      source         : work_t;
      lane_free      : boolean;
      issuable       : boolean;
      issued         : boolean;
      x              : entry_t;
      q2             : quarter_t;
  begin
    for q : quarter_t do
      for l : lane_t do
        rd[q][l] := (reports / power(2, LANES * q + l)) % 2 = 1;
      endfor;
    endfor;

    -- REGISTERED VIEW
    issue := issue_ready();
    grant := first_request(roi_choice != 0);
    for y : entry_t do
      view[y] := table[y];
      live_before[y] := live(y);
      claimed_before[y] := table[y].claimed;
      expired[y] := live(y) & table[y].age >= TIMEOUT;
      allocating[y] := stage.valid & stage.kind = K_START & stage.alloc & stage.hit = y;
      age_restart[y] := exists q : quarter_t do table[y].slot[q].state = WRITING endexists;
    endfor;
    for q : quarter_t do
      push_work[q] := false;
      push_wait[q] := false;
      undefine push_page[q];
      undefine push_event[q];
      old_discard[q] := record_discard[q];
      if !record_discard[q] then
        old_index[q] := record_index[q];
      endif;
      frame_end[q] := false;
      frame_end_err[q] := false;
      undefine frame_end_page[q];
      for p : page_t do pages_read[q][p] := false; endfor;
      start_pending[q] := exists i : 0 .. FE_DEPTH - 1 do
                            i < fe_count[q] & fe_queue[q][i].kind = FE_START endexists;
      promised_before[q] := promise_valid[q];
    endfor;

    -- SECOND STAGE
    if stage.valid then
      if stage.kind = K_START | stage.kind = K_DONE then
        q2 := stage.quarter;
      endif;
      if stage.hit_any & stage.kind != K_DONE then
        assert live(stage.hit) "request matches a freed entry";
      endif;
      switch stage.kind
      case K_ROI, K_RECLAIM:
        if !stage.hit_any then
          -- ROI_UNMATCHED
        elsif stage.kind = K_ROI & stage.was_claimed then
          -- ROI_DROPPED
          cover "ROI meets a claimed entry" true;
        elsif stage.kind = K_RECLAIM | stage.mask = 0 then
          -- ROI_RELEASES or TIMEOUTS
          x := stage.hit;
          assert stage.kind = K_ROI | !exists q : quarter_t do table[x].slot[q].state = WRITING endexists
            "timeout of an entry with a page being written";
          for q : quarter_t do
            alias s : table[x].slot[q] do
              switch s.state
              case COMPLETE:
                free_page(q, s.page);
                set_slot(x, q, EMPTY);
              case WRITING:
                free_at_end[q][s.page] := true;
                record_discard[q] := true;
                set_slot(x, q, EMPTY);
              case READING, WRITE_READ:
                error "release or timeout of an entry with rows";
              case EMPTY:
              endswitch;
            endalias;
          endfor;
          cover "timeout reclaims" stage.kind = K_RECLAIM;
        else
          -- ROI_CLAIMS
          x := stage.hit;
          for q : quarter_t do
            alias s : table[x].slot[q] do
              if bit(stage.mask, q) then
                switch s.state
                case COMPLETE:
                  set_slot(x, q, READING);
                  push_work[q] := true;
                  push_page[q] := s.page;
                  push_event[q] := table[x].event;
                case WRITING:
                  set_slot(x, q, WRITE_READ);
                  push_work[q] := true;
                  push_wait[q] := true;
                  push_page[q] := s.page;
                  push_event[q] := table[x].event;
                case EMPTY:
                  -- QUARTERS_MISSED
                else
                  error "claim finds rows already loaded";
                endswitch;
              else
                switch s.state
                case COMPLETE:
                  free_page(q, s.page);
                  set_slot(x, q, EMPTY);
                case WRITING:
                  free_at_end[q][s.page] := true;
                  record_discard[q] := true;
                  set_slot(x, q, EMPTY);
                case EMPTY:
                else
                  error "claim finds rows already loaded";
                endswitch;
              endif;
            endalias;
          endfor;
        endif;

      case K_START:
        if stage.alloc then
          -- new entry, written one edge after its match
          x := stage.hit;
          assert !live(x) "promised entry already in use";
          table[x].event := stage.event;
          table[x].age := 0;
          set_slot(x, q2, WRITING);
          table[x].slot[q2].page := stage.page;
          record_discard[q2] := false;
          record_index[q2] := x;
        else
          x := stage.hit;
          if table[x].slot[q2].state != EMPTY | table[x].claimed then
            -- DUPLICATE_FRAMES, or a start into a claimed entry
            free_at_end[q2][stage.page] := true;
            record_discard[q2] := true;
            cover "duplicate frame" table[x].slot[q2].state != EMPTY;
            cover "start into a claimed entry" table[x].slot[q2].state = EMPTY;
          else
            set_slot(x, q2, WRITING);
            table[x].slot[q2].page := stage.page;
            record_discard[q2] := false;
            record_index[q2] := x;
            -- Hold the age in the join's own edge too. The registered entry shows the page in
            -- writing only from the next edge, and a timeout matched there would find the old age.
            age_restart[x] := true;
            cover "second quarter joins" true;
          endif;
        endif;

      case K_DONE:
        if stage.discard then
          assert free_at_end[q2][stage.page] "discarded frame end for a page with another owner";
          free_at_end[q2][stage.page] := false;
          free_page(q2, stage.page);
        else
          x := stage.hit;
          alias s : table[x].slot[q2] do
            if s.state = WRITE_READ then
              assert s.page = stage.page "frame end finds another page";
              set_slot(x, q2, READING);
              frame_end[q2] := true;
              frame_end_err[q2] := stage.framing_error;
              frame_end_page[q2] := stage.page;
              cover "claim waited for frame end" true;
            elsif s.state = WRITING & !stage.framing_error then
              assert s.page = stage.page "frame end finds another page";
              set_slot(x, q2, COMPLETE);
            elsif s.state = WRITING then
              assert s.page = stage.page "frame end finds another page";
              set_slot(x, q2, EMPTY);
              free_page(q2, stage.page);
            else
              -- A release or a claim that takes the page out of the entry also sets the discard
              -- record, and the stall keeps the frame end behind it, so an empty field is an error.
              error "frame end finds no frame in writing";
            endif;
          endalias;
        endif;
      endswitch;
    endif;

    -- GATHER
    for q : quarter_t do
      -- source: the current item, a parked item whose frame has ended, the queue, the push
      from_parked := !current[q].valid & parked[q].ready;
      from_queue := !current[q].valid & !parked[q].ready & queue_count[q] > 0;
      from_push := !current[q].valid & !parked[q].ready & queue_count[q] = 0
                   & push_work[q] & !push_wait[q];
      source_valid := current[q].valid | from_parked | from_queue | from_push;
      source_cancel := from_parked & parked[q].cancel;
      undefine source;
      source.valid := source_valid;
      if current[q].valid then
        source := current[q];
      elsif from_parked then
        source.page := parked[q].page;
        source.event := parked[q].event;
        source.rows_left := ROWS;
      elsif from_queue then
        source.page := queue[q][0].page;
        source.event := queue[q][0].event;
        source.rows_left := ROWS;
      elsif from_push then
        source.page := push_page[q];
        source.event := push_event[q];
        source.rows_left := ROWS;
      endif;

      -- issue
      lane_free := exists l : lane_t do !flight[q][l].valid endexists;
      issued := false;
      if source_valid & !source_cancel then
        for l : lane_t do
          if !issued & !flight[q][l].valid then
            issued := true;
            assert !(writer[q].writing & writer[q].page = source.page) "row command for a page being written";
            assert !free_map[q][source.page] "row command for a free page";
            assert tag[q][source.page] = source.event "row command reads another event";
            flight[q][l].valid := true;
            flight[q][l].page := source.page;
            flight[q][l].event := source.event;
            source.rows_left := source.rows_left - 1;
          endif;
        endfor;
      endif;

      -- Only a cancelled item in front can cost a free lane its cycle, never one that waits.
      issuable := current[q].valid | (parked[q].ready & !parked[q].cancel) | queue_count[q] > 0
                  | (push_work[q] & !push_wait[q]);
      assert issued | !lane_free | !issuable | source_cancel "a waiting item holds back an issuable one";
      cover "a later item passes a parked one" issued & from_push & parked[q].valid & !parked[q].ready;

      -- retire
      if source_cancel then
        pages_read[q][source.page] := true;
        cover "parked claim cancelled by a framing error" true;
      endif;
      undefine current[q];
      current[q].valid := false;
      if source_valid & !source_cancel then
        if source.rows_left > 0 then
          current[q] := source;
        endif;
      endif;

      -- queue
      if from_queue then
        for i : 0 .. QUEUE_DEPTH - 2 do
          queue[q][i] := queue[q][i + 1];
        endfor;
        undefine queue[q][QUEUE_DEPTH - 1];
        queue_count[q] := queue_count[q] - 1;
      endif;
      if push_work[q] & !push_wait[q] & !from_push then
        assert queue_count[q] < QUEUE_DEPTH "work queue overflow";
        queue[q][queue_count[q]].page := push_page[q];
        queue[q][queue_count[q]].event := push_event[q];
        queue_count[q] := queue_count[q] + 1;
      endif;

      -- parked item
      assert !frame_end[q] | (parked[q].valid & !parked[q].ready & parked[q].page = frame_end_page[q])
        "frame end with no parked item";
      if push_work[q] & push_wait[q] then
        assert !parked[q].valid "two items wait in one quarter";
        parked[q].valid := true;
        parked[q].ready := false;
        parked[q].cancel := false;
        parked[q].page := push_page[q];
        parked[q].event := push_event[q];
      elsif from_parked then
        undefine parked[q];
        parked[q].valid := false;
        parked[q].ready := false;
        parked[q].cancel := false;
      elsif frame_end[q] then
        parked[q].ready := true;
        parked[q].cancel := frame_end_err[q];
      endif;

      -- rd_ reports
      for l : lane_t do
        if rd[q][l] then
          assert !free_map[q][flight[q][l].page] "rd_ for a free page";
          assert tag[q][flight[q][l].page] = flight[q][l].event "row read under another event";
          flight[q][l].valid := false;
          if rows_of(q, flight[q][l].page) = 0 then
            pages_read[q][flight[q][l].page] := true;
          endif;
          undefine flight[q][l].page;
          undefine flight[q][l].event;
        endif;
      endfor;
    endfor;

    cover "two quarters finish one entry in one cycle"
      exists y : entry_t do
        forall q : quarter_t do
          table[y].slot[q].state = READING & pages_read[q][table[y].slot[q].page]
        endforall
      endexists;

    -- READ PAGES
    for q : quarter_t do
      for p : page_t do
        if pages_read[q][p] then
          found := false;
          for y : entry_t do
            if table[y].slot[q].state = READING & table[y].slot[q].page = p then
              found := true;
              set_slot(y, q, EMPTY);
            endif;
            -- read clear seen by the match
            if view[y].slot[q].state = READING & view[y].slot[q].page = p then
              view[y].slot[q].state := EMPTY;
            endif;
          endfor;
          assert found "read page held by no entry";
          free_page(q, p);
        endif;
      endfor;
    endfor;

    -- FIRST STAGE: SELECT
    select_roi := issue & grant = 0;
    select_frame := issue & grant >= 1 & grant <= QUARTERS;
    if select_frame then
      select_q := grant - 1;
    endif;
    select_reclaim := issue & grant = QUARTERS + 1;

    -- Every requester that holds its request counts the grants that pass it by.
    for r : waiter_t do
      if !requesting(r, false) | (issue & grant = r) then
        waited[r] := 0;
      elsif issue & grant != REQUESTERS then
        assert waited[r] < REQUESTERS - 1 "a waiting request is granted within one round";
        waited[r] := waited[r] + 1;
      endif;
    endfor;
    cover "a request waits for every other requester" exists r : waiter_t do waited[r] = REQUESTERS - 1 endexists;
    if issue & grant != REQUESTERS then
      turn := grant;
    endif;

    -- FIRST STAGE: MATCH
    undefine next;
    next.valid := select_roi | select_frame | select_reclaim;
    next.hit_any := false;
    next.was_claimed := false;
    next.alloc := false;
    next.discard := false;

    if select_roi then
      next.kind := K_ROI;
      next.event := e;
      next.mask := roi_choice - 1;    -- mask 0 is a release
      for y : entry_t do
        if record_live(view[y]) then
          if view[y].event = e then
            assert !next.hit_any "two entries hold one event";
            next.hit_any := true;
            next.hit := y;
            next.was_claimed := claimed_before[y];
          endif;
        endif;
      endfor;
      cover "ROI matches as the tick expires its entry"
        next.hit_any & tick & !claimed_before[next.hit] & view[next.hit].age + 1 = TIMEOUT;
      cover "ROI misses an entry cleared by its last read"
        exists y : entry_t do live_before[y] & !record_live(view[y]) & table[y].event = e endexists;
      -- claim at the match edge
      if next.hit_any then table[next.hit].claimed := true; endif;

    elsif select_frame then
      next.quarter := select_q;
      next.page := fe_queue[select_q][0].page;
      if fe_queue[select_q][0].kind = FE_START then
        next.kind := K_START;
        next.event := fe_queue[select_q][0].event;
        for y : entry_t do
          if record_live(view[y]) then
            if view[y].event = next.event then
              assert !next.hit_any "two entries hold one event";
              next.hit_any := true;
              next.hit := y;
            endif;
          endif;
        endfor;
        cover "start misses an entry cleared by its last read"
          exists y : entry_t do live_before[y] & !record_live(view[y]) & table[y].event = next.event endexists;
        if !next.hit_any then
          assert promise_valid[select_q] "new event without a promised entry";
          next.alloc := true;
          next.hit := promise_index[select_q];
          promise_valid[select_q] := false;
        endif;
      else
        next.kind := K_DONE;
        next.framing_error := fe_queue[select_q][0].framing_error;
        if old_discard[select_q] then
          next.discard := true;
        else
          next.hit_any := true;
          next.hit := old_index[select_q];
        endif;
      endif;
      fe_pop(select_q);

    elsif select_reclaim then
      next.kind := K_RECLAIM;
      x := reclaim_target;
      if record_live(view[x]) & !claimed_before[x] & expired[x] then
        next.hit_any := true;
        next.hit := x;
        table[x].claimed := true;
      endif;
      cover "timeout finds its candidate restarted"
        record_live(view[x]) & !claimed_before[x] & !expired[x];
    endif;

    -- AGE
    -- The age stays at 0 while the registered entry has a page in writing.
    for y : entry_t do
      if age_restart[y] then
        cover "the age of an expired entry restarts" table[y].age = TIMEOUT;
        table[y].age := 0;
      elsif live_before[y] & tick & table[y].age < TIMEOUT then
        table[y].age := table[y].age + 1;
      endif;
    endfor;

    -- RECLAIM CANDIDATE
    if !reclaim_valid | select_reclaim
       | !(live_before[reclaim_target] & !claimed_before[reclaim_target] & expired[reclaim_target]) then
      reclaim_valid := false;
      undefine reclaim_target;
      if !select_reclaim then
        for y : entry_t do
          if !reclaim_valid & live_before[y] & !claimed_before[y] & expired[y] then
            reclaim_valid := true;
            reclaim_target := y;
          endif;
        endfor;
      endif;
    endif;

    -- ENTRY CREDITS
    -- One promise per cycle, to the lowest quarter without one. An entry whose allocation is in the
    -- second stage is not live yet and must be kept out.
    reserve_done := false;
    for q : quarter_t do
      if !promised_before[q] & !reserve_done then
        reserve_done := true;
        for y : entry_t do
          if !promise_valid[q] & !live_before[y] & !allocating[y]
             & !exists r : quarter_t do promised_before[r] & promise_index[r] = y endexists then
            promise_valid[q] := true;
            promise_index[q] := y;
          endif;
        endfor;
      endif;
      if promised_before[q] & !writer[q].credit & !start_pending[q] then
        writer[q].credit := true;
      endif;
    endfor;
    for q : quarter_t do
      if !promise_valid[q] then
        undefine promise_index[q];
      endif;
    endfor;

    -- PAGE GRANTS
    for q : quarter_t do
      if !writer[q].has_page then
        for p : page_t do
          if !writer[q].has_page & free_map[q][p] then
            free_map[q][p] := false;
            writer[q].has_page := true;
            writer[q].held := p;
          endif;
        endfor;
      endif;
    endfor;

    -- FREE ENTRIES
    for y : entry_t do
      if !live(y) then
        clear_entry(y);
      endif;
    endfor;

    stage := next;
    ports_done := false;

  end;
end;

-- OWNERSHIP

invariant "every page has exactly one owner"
  forall q : quarter_t do
    forall p : page_t do
      owners(q, p) = (present(q, p) ? 1 : 0)
    endforall
  endforall;

invariant "one entry per event"
  forall x : entry_t do
    forall y : entry_t do
      (x != y & live(x) & live(y)) -> table[x].event != table[y].event
    endforall
  endforall;

invariant "a promised entry is free"
  forall q : quarter_t do
    promise_valid[q] ->
      !live(promise_index[q])
      & !(stage.valid & stage.kind = K_START & stage.alloc & stage.hit = promise_index[q])
      & forall r : quarter_t do
          (r != q & promise_valid[r]) -> promise_index[r] != promise_index[q]
        endforall
  endforall;

-- DATA AND READS

invariant "an entry page holds its event"
  forall x : entry_t do
    forall q : quarter_t do
      table[x].slot[q].state != EMPTY -> tag[q][table[x].slot[q].page] = table[x].event
    endforall
  endforall;

function claimed_page(q : quarter_t; p : page_t; e : event_t; state : slot_state_t) : boolean;
begin
  return exists x : entry_t do
           table[x].claimed & table[x].event = e
           & table[x].slot[q].state = state & table[x].slot[q].page = p
         endexists;
end;

invariant "rows are read only from a page of a claimed entry"
  forall q : quarter_t do
    (current[q].valid -> claimed_page(q, current[q].page, current[q].event, READING))
    & (forall i : 0 .. QUEUE_DEPTH - 1 do
         i < queue_count[q] -> claimed_page(q, queue[q][i].page, queue[q][i].event, READING)
       endforall)
    & (parked[q].valid ->
         claimed_page(q, parked[q].page, parked[q].event, parked[q].ready ? READING : WRITE_READ))
    & forall l : lane_t do
        flight[q][l].valid -> claimed_page(q, flight[q][l].page, flight[q][l].event, READING)
      endforall
  endforall;

invariant "a page being read is never written"
  forall q : quarter_t do
    writer[q].writing ->
      forall l : lane_t do
        flight[q][l].valid -> flight[q][l].page != writer[q].page
      endforall
  endforall;

-- PROGRESS
-- Every held page and entry has a pending step that leads to its release. Rumur's liveness check
-- does not finish at this size, so the drain is checked in this local form.

function frame_open(q : quarter_t; p : page_t) : boolean;
begin
  return (writer[q].writing & writer[q].page = p)
         | (exists i : 0 .. FE_DEPTH - 1 do
              i < fe_count[q] & fe_queue[q][i].kind = FE_DONE & fe_queue[q][i].page = p
            endexists)
         | (stage.valid & stage.kind = K_DONE & stage.quarter = q & stage.page = p);
end;

function rows_pending(q : quarter_t; p : page_t) : boolean;
begin
  return rows_of(q, p) > 0;
end;

invariant "a page marked for its frame end has a frame end coming"
  forall q : quarter_t do
    forall p : page_t do
      free_at_end[q][p] -> frame_open(q, p)
    endforall
  endforall;

-- The claim flag is set at the match edge, so for one cycle a claimed entry can still hold pages
-- that its own claim, release or timeout in the second stage is about to sort out.
function deciding(x : entry_t) : boolean;
begin
  return stage.valid & stage.hit_any & stage.hit = x
         & (stage.kind = K_RECLAIM | (stage.kind = K_ROI & !stage.was_claimed));
end;

function slot_progress(x : entry_t; q : quarter_t) : boolean;
begin
  alias s : table[x].slot[q] do
    switch s.state
    case WRITING:
      return frame_open(q, s.page) & (table[x].claimed -> deciding(x));
    case WRITE_READ:
      return frame_open(q, s.page) & parked[q].valid & !parked[q].ready & parked[q].page = s.page;
    case COMPLETE:
      return table[x].claimed -> deciding(x);
    case READING:
      return rows_pending(q, s.page) & table[x].claimed;
    else
      return true;
    endswitch;
  endalias;
end;

invariant "every held page has a way back to the free map"
  forall x : entry_t do
    forall q : quarter_t do
      slot_progress(x, q)
    endforall
  endforall;
