-- Partition pipeline

const
  NODES : 3;
  NONE : 3;
  BANKS : 2;

  -- Set CONTENTION to 1 to let contexts of other series, not modelled, read
  -- any bank in any cycle, ahead of the two modelled contexts. The run then
  -- holds one series, to stay within its time.
  CONTENTION : 0;
  SERIES : 2 - CONTENTION;
  PRICES : 3;
  QUANTITIES : 1;
  CONTEXTS : 2;
  QUEUE_DEPTH : 2;
  PREFETCH : 1;

  -- Set VARIANT to change the plan:
  -- 1 a push always links to the head, and a refill read that returns
  --   afterwards sets the head to the link it read (design review R4),
  -- 2 as 1, but a returning refill read keeps a head that a push changed,
  -- 3 no forwarding,
  -- 4 no per-series ordering in the context table,
  -- 5 no prefetch slot held for a refill read in flight,
  -- 6 a refill read issued in the cycle of a push into the last slot,
  -- 7 a commit does not wait for room in the write queues,
  -- 8 no forwarding into the refill read,
  -- 9 an add waits for a free node even when the free list is empty.
  -- Every variant must fail.
  VARIANT : 0;

type
  Node : 0 .. NODES - 1;
  Link : 0 .. NODES;
  Bank : 0 .. BANKS - 1;
  Series : scalarset(SERIES);
  Price : 0 .. PRICES - 1;
  Quantity : 1 .. QUANTITIES;
  Context : 0 .. CONTEXTS - 1;
  Opcode : enum { add, modify, delete, none };
  Stage : enum { idle, ordering, header_read, header_data, node_read, node_data, committing };
  Outcome : enum { walking, modify_hit, delete_hit, insert_before, insert_after, insert_first,
                   absent, duplicate };
  Push : enum { no_push, into_buffer, onto_head, push_waits };

  Row : record
    price : Price;
    quantity : Quantity;
    previous : Link;
    next : Link;
    owner : Series;
  end;

  Write : record
    node : Node;
    row : Row;
  end;

  WriteQueue : record
    count : 0 .. QUEUE_DEPTH;
    entry : array [0 .. QUEUE_DEPTH - 1] of Write;
  end;

  Update : record
    opcode : Opcode;
    series : Series;
    price : Price;
    quantity : Quantity;
  end;

  WalkContext : record
    stage : Stage;
    update : Update;
    outcome : Outcome;
    address : Link;
    reading_next : boolean;
    current : Link;
    current_row : Row;
    previous : Link;
    previous_row : Row;
    following_row : Row;
  end;

  Commit : record
    ready : boolean;
    node_wait : boolean;
    no_free_node : boolean;
    count : 0 .. 4;
    write : array [0 .. 3] of Write;
    header_write : boolean;
    best : Link;
    allocated : Link;
    push : Push;
    result : boolean;
    result_empty : boolean;
    result_price : Price;
    result_quantity : Quantity;
  end;

  Book : array [Price] of 0 .. QUANTITIES;

var
  -- context table
  context : array [Context] of WalkContext;
  older : Context;

  -- header SRAM, best pointer only
  header : array [Series] of Link;

  -- node banks and their write queues
  memory : array [Node] of Row;
  queue : array [Bank] of WriteQueue;
  drain : array [Bank] of boolean;

  -- free list
  head : Link;
  buffer_count : 0 .. PREFETCH;
  buffer : array [0 .. PREFETCH - 1] of Node;
  refill_in_flight : boolean;
  refill_node : Link;

  -- reference book, one side a series
  book : array [Series] of Book;

  -- feed held off until the pipeline drains
  feed_stopped : boolean;

function bank_of(node : Node) : Bank;
begin
  return node % BANKS;
end;

function other(c : Context) : Context;
begin
  return CONTEXTS - 1 - c;
end;

-- Youngest write to a node, queued or written

function view(node : Node) : Row;
var
  row : Row;
begin
  row := memory[node];
  alias q : queue[bank_of(node)] do
    for i : 0 .. QUEUE_DEPTH - 1 do
      if i < q.count then
        if q.entry[i].node = node then
          row := q.entry[i].row;
        endif;
      endif;
    end;
  end;
  return row;
end;

function queued(node : Node) : boolean;
begin
  alias q : queue[bank_of(node)] do
    for i : 0 .. QUEUE_DEPTH - 1 do
      if i < q.count then
        if q.entry[i].node = node then
          return true;
        endif;
      endif;
    end;
  end;
  return false;
end;

-- Forward queued writes into a returning read
-- The bank was not written in the cycle of the read, so its row is still the
-- one in memory, and every write queued for it then is still queued.
function forwarded(node : Node; refill : boolean) : Row;
begin
  if VARIANT = 3 | (VARIANT = 8 & refill) then
    return memory[node];
  endif;
  if refill & queued(node) then
    cover "a refill read takes a queued write" true;
  endif;
  return view(node);
end;

function best_price(b : Book; var price : Price) : boolean;
begin
  for p := PRICES - 1 to 0 by -1 do
    if b[p] > 0 then
      price := p;
      return true;
    endif;
  end;
  return false;
end;

function free_list_empty() : boolean;
begin
  return buffer_count = 0 & head = NONE & !refill_in_flight;
end;

-- Prefetch slots open to a push
-- A refill read in flight holds a slot, because its node has nowhere else
-- to go when it returns.
function push_room() : boolean;
begin
  if VARIANT = 5 then
    return buffer_count < PREFETCH;
  endif;
  return buffer_count + (refill_in_flight ? 1 : 0) < PREFETCH;
end;

procedure add_write(var plan : Commit; node : Node; row : Row);
begin
  plan.write[plan.count].node := node;
  plan.write[plan.count].row := row;
  plan.count := plan.count + 1;
end;

-- Work out the writes of a commit

function commit_plan(c : Context) : Commit;
var
  plan : Commit;
  row : Row;
begin
  undefine plan;
  plan.ready := true;
  plan.node_wait := false;
  plan.no_free_node := false;
  plan.count := 0;
  plan.header_write := false;
  plan.push := no_push;
  plan.result := false;
  plan.allocated := NONE;

  alias x : context[c]; u : context[c].update do
    plan.best := header[u.series];

    -- take a free node
    if x.outcome = insert_before | x.outcome = insert_after | x.outcome = insert_first then
      if buffer_count > 0 then
        plan.allocated := buffer[0];
      elsif free_list_empty() & VARIANT != 9 then
        plan.no_free_node := true;
      else
        plan.node_wait := true;
        plan.ready := false;
      endif;
    endif;

    if !plan.no_free_node then
      switch x.outcome
      case modify_hit:
        row := x.current_row;
        row.quantity := u.quantity;
        add_write(plan, x.current, row);
        plan.result := x.previous = NONE;
        plan.result_empty := false;
        plan.result_price := u.price;
        plan.result_quantity := u.quantity;

      case delete_hit:
        if x.previous != NONE then
          row := x.previous_row;
          row.next := x.current_row.next;
          add_write(plan, x.previous, row);
        else
          plan.best := x.current_row.next;
          plan.result := true;
          plan.result_empty := x.current_row.next = NONE;
          if !plan.result_empty then
            plan.result_price := x.following_row.price;
            plan.result_quantity := x.following_row.quantity;
          endif;
        endif;
        if x.current_row.next != NONE then
          row := x.following_row;
          row.previous := x.current_row.previous;
          add_write(plan, x.current_row.next, row);
        endif;
        plan.header_write := true;

        -- return the node
        if VARIANT = 1 | VARIANT = 2 then
          plan.push := onto_head;
        elsif push_room() then
          plan.push := into_buffer;
        elsif refill_in_flight then
          plan.push := push_waits;
          plan.ready := false;
        else
          plan.push := onto_head;
        endif;
        if plan.push = onto_head then
          undefine row;
          row.next := head;
          add_write(plan, x.current, row);
        endif;

      case insert_before, insert_after, insert_first:
        if plan.ready then
          row.price := u.price;
          row.quantity := u.quantity;
          row.owner := u.series;
          if x.outcome = insert_first then
            row.previous := NONE;
            row.next := NONE;
          elsif x.outcome = insert_after then
            row.previous := x.current;
            row.next := NONE;
          else
            row.previous := x.previous;
            row.next := x.current;
          endif;
          add_write(plan, plan.allocated, row);

          if x.outcome = insert_after then
            row := x.current_row;
            row.next := plan.allocated;
            add_write(plan, x.current, row);
          elsif x.outcome = insert_before then
            row := x.current_row;
            row.previous := plan.allocated;
            add_write(plan, x.current, row);
          endif;

          if x.outcome = insert_before & x.previous != NONE then
            row := x.previous_row;
            row.next := plan.allocated;
            add_write(plan, x.previous, row);
          elsif x.outcome != insert_after then
            plan.best := plan.allocated;
            plan.result := true;
            plan.result_empty := false;
            plan.result_price := u.price;
            plan.result_quantity := u.quantity;
          endif;
          plan.header_write := true;
        endif;

      else
      endswitch;
    endif;

    -- wait while a bank is flagged, unless the update fails
    if x.outcome != absent & x.outcome != duplicate & !plan.no_free_node & VARIANT != 7 then
      for b : Bank do
        if drain[b] then
          plan.ready := false;
        endif;
      end;
    endif;
  end;
  return plan;
end;

-- Writes a commit may queue in a bank
-- A freed node is counted as written wherever it goes, because the buffer's
-- room is known only at the commit.
function bank_writes(c : Context; plan : Commit; b : Bank) : 0 .. 4;
var
  count : 0 .. 4;
begin
  count := 0;
  for i : 0 .. 3 do
    if i < plan.count then
      if bank_of(plan.write[i].node) = b then
        count := count + 1;
      endif;
    endif;
  end;
  if (plan.push = into_buffer | plan.push = push_waits) & bank_of(context[c].current) = b then
    count := count + 1;
  endif;
  return count;
end;

-- Context in the commit stage
-- The oldest context done with its walk holds the stage, unless it is an add
-- still waiting for a free node.
function commit_stage() : Link;
var
  which : Context;
  plan : Commit;
begin
  for i : 0 .. 1 do
    which := (i = 0 ? older : other(older));
    if context[which].stage = committing then
      plan := commit_plan(which);
      if !plan.node_wait then
        return which;
      endif;
    endif;
  end;
  return NONE;
end;

-- Check a commit against the reference book and apply it there

procedure check_commit(c : Context; plan : Commit);
var
  before_valid : boolean;
  after_valid : boolean;
  before : Price;
  after : Price;
  touched : boolean;
begin
  alias x : context[c]; u : context[c].update; b : book[context[c].update.series] do
    assert !(context[other(c)].stage != idle & context[other(c)].update.series = u.series
             & older = other(c))
      "updates of one series complete in arrival order";

    undefine before;
    undefine after;
    before_valid := best_price(b, before);
    switch u.opcode
    case add:
      if b[u.price] > 0 then
        assert x.outcome = duplicate "add finds a duplicate level";
      elsif plan.no_free_node then
        assert free_list_empty() "add fails only with the free list empty";
      else
        assert x.outcome = insert_before | x.outcome = insert_after | x.outcome = insert_first
          "add inserts a new level";
        b[u.price] := u.quantity;
      endif;
    case modify:
      if b[u.price] > 0 then
        assert x.outcome = modify_hit "modify finds its level";
        b[u.price] := u.quantity;
      else
        assert x.outcome = absent "modify of an absent level fails";
      endif;
    case delete:
      if b[u.price] > 0 then
        assert x.outcome = delete_hit "delete finds its level";
        b[u.price] := 0;
      else
        assert x.outcome = absent "delete of an absent level fails";
      endif;
    else
    endswitch;
    after_valid := best_price(b, after);

    -- results
    touched := false;
    if x.outcome = modify_hit | x.outcome = delete_hit then
      if before_valid then
        touched := before = u.price;
      endif;
    elsif (x.outcome = insert_before | x.outcome = insert_after | x.outcome = insert_first)
          & !plan.no_free_node then
      touched := true;
      if before_valid then
        touched := u.price > before;
      endif;
    endif;
    assert plan.result = touched "a result exactly when the best level is touched";
    if touched then
      assert plan.result_empty = !after_valid "result empty flag";
      if after_valid then
        assert plan.result_price = after & plan.result_quantity = b[after] "result carries the new best";
      endif;
    endif;
  end;
end;

procedure clear_context(c : Context);
begin
  undefine context[c];
  context[c].stage := idle;
end;

-- Step a walk on a captured row

procedure step(c : Context; row : Row);
begin
  alias x : context[c]; u : context[c].update do
    if x.reading_next then
      x.following_row := row;
      x.stage := committing;
      return;
    endif;

    if x.current != NONE then
      x.previous := x.current;
      x.previous_row := x.current_row;
    endif;
    x.current := x.address;
    x.current_row := row;
    x.stage := node_read;

    if row.price = u.price then
      switch u.opcode
      case add:
        x.outcome := duplicate;
      case modify:
        x.outcome := modify_hit;
      case delete:
        x.outcome := delete_hit;
      else
      endswitch;
    elsif row.price < u.price then
      if u.opcode = add then
        x.outcome := insert_before;
      else
        x.outcome := absent;
      endif;
    elsif row.next = NONE then
      if u.opcode = add then
        x.outcome := insert_after;
      else
        x.outcome := absent;
      endif;
    endif;

    -- read the next node, or the successor of a deleted node
    if x.outcome = walking then
      x.address := row.next;
    elsif x.outcome = delete_hit & row.next != NONE then
      x.address := row.next;
      x.reading_next := true;
    else
      undefine x.address;
      x.stage := committing;
    endif;
  end;
end;

startstate
begin
  for c : Context do
    clear_context(c);
  end;
  older := 0;
  for s : Series do
    header[s] := NONE;
    for p : Price do
      book[s][p] := 0;
    end;
  end;

  -- thread every node onto the free list
  undefine memory;
  for n : Node do
    if n < NODES - 1 then
      memory[n].next := n + 1;
    else
      memory[n].next := NONE;
    endif;
  end;
  head := 0;
  undefine queue;
  for b : Bank do
    queue[b].count := 0;
    drain[b] := false;
  end;
  buffer_count := 0;
  undefine buffer;
  refill_in_flight := false;
  undefine refill_node;
  feed_stopped := false;
end;

-- Advance the partition by one clk cycle

procedure clock(arriving : boolean; update : Update; outside : 0 .. BANKS; hops_first : 0 .. 1);
var
  order : array [0 .. 1] of Context;
  bank_busy : array [Bank] of boolean;
  bank_read : array [Bank] of boolean;
  needed : 0 .. QUEUE_DEPTH + 4;
  refill_issue : boolean;
  refill_wanted : boolean;
  pushing : boolean;
  refill_row : Row;
  header_busy : boolean;
  committer : Link;
  plan : Commit;
  candidate : Commit;
  granted : array [Context] of boolean;
  captured : array [Context] of boolean;
  rows : array [Context] of Row;
  bests : array [Context] of Link;
  row : Row;
  allocate : Link;
  waiting : Link;
  which : Context;
  node : Node;
begin
  order[0] := older;
  order[1] := other(older);

  -- pick the commit
  -- At most one commit a cycle, because the header port and the free list
  -- each serve one.
  committer := NONE;
  waiting := commit_stage();
  if waiting != NONE then
    candidate := commit_plan(waiting);
    if candidate.push = push_waits then
      cover "push waits for a refill read in flight" true;
    endif;
    if candidate.ready then
      committer := waiting;
      plan := candidate;
    endif;
  endif;

  -- grant the header port, commit write first
  header_busy := committer != NONE & plan.header_write;
  for k : Context do
    granted[k] := false;
  end;
  for i : 0 .. 1 do
    which := order[i];
    if !header_busy & context[which].stage = header_read then
      header_busy := true;
      granted[which] := true;
    endif;
  end;

  -- grant the banks
  -- A flagged bank takes no read, so that it drains for the waiting commit.
  -- Reads of other contexts go first. The refill read and the hops take the
  -- banks left in either order, because the age order can grant either, but
  -- the run with contention keeps the refill first to save states.
  for b : Bank do
    bank_busy[b] := drain[b];
    bank_read[b] := false;
  end;
  if outside != BANKS then
    if !bank_busy[outside] then
      bank_busy[outside] := true;
      bank_read[outside] := true;
    endif;
  endif;
  -- A push of this cycle takes its slot before a refill read may claim it.
  refill_issue := false;
  pushing := committer != NONE & plan.push = into_buffer & VARIANT != 6;
  refill_wanted := !refill_in_flight & head != NONE & buffer_count + (pushing ? 1 : 0) < PREFETCH;
  if refill_wanted & hops_first = 0 then
    if !bank_busy[bank_of(head)] then
      bank_busy[bank_of(head)] := true;
      bank_read[bank_of(head)] := true;
      refill_issue := true;
    endif;
  endif;
  for i : 0 .. 1 do
    which := order[i];
    if context[which].stage = node_read then
      if !bank_busy[bank_of(context[which].address)] then
        bank_busy[bank_of(context[which].address)] := true;
        bank_read[bank_of(context[which].address)] := true;
        granted[which] := true;
      endif;
    endif;
  end;
  if refill_wanted & hops_first = 1 then
    if !bank_busy[bank_of(head)] then
      bank_busy[bank_of(head)] := true;
      bank_read[bank_of(head)] := true;
      refill_issue := true;
    endif;
  endif;

  -- capture returning reads with forwarding
  for k : Context do
    captured[k] := false;
    if context[k].stage = header_data | context[k].stage = node_data then
      captured[k] := true;
      if context[k].stage = header_data then
        bests[k] := header[context[k].update.series];
      endif;
      if context[k].stage = node_data then
        rows[k] := forwarded(context[k].address, false);
      endif;
    endif;
  end;
  if refill_in_flight then
    refill_row := forwarded(refill_node, true);
  endif;

  -- write the queue heads of banks not read
  for b : Bank do
    if queue[b].count > 0 & bank_read[b] then
      cover "a read goes ahead of a queued write" true;
    endif;
    if queue[b].count > 0 & !bank_read[b] then
      memory[queue[b].entry[0].node] := queue[b].entry[0].row;
      for i : 0 .. QUEUE_DEPTH - 2 do
        queue[b].entry[i] := queue[b].entry[i + 1];
      end;
      undefine queue[b].entry[QUEUE_DEPTH - 1];
      queue[b].count := queue[b].count - 1;
    endif;
  end;

  -- return a refill read
  -- The row of a node in the prefetch buffer is dead until the node is
  -- handed out, so the model leaves it undefined to save states.
  if refill_in_flight then
    row := view(refill_node);
    if isundefined(refill_row.next) then
      assert false "a refill read returns the youngest write";
    endif;
    assert refill_row.next = row.next "a refill read returns the youngest write";
    assert buffer_count < PREFETCH "refill read returns to a full prefetch buffer";
    buffer[buffer_count] := refill_node;
    buffer_count := buffer_count + 1;
    undefine memory[refill_node];
    if VARIANT != 2 | head = refill_node then
      head := refill_row.next;
    endif;
    refill_in_flight := false;
    undefine refill_node;
  endif;

  -- commit
  if committer != NONE then
    which := committer;
    check_commit(which, plan);
    -- queue the node writes
    -- With forwarding, a queued write hides the bank's row and any older
    -- queued write to its node from every read, so the model drops those
    -- rows to save states.
    for i : 0 .. 3 do
      if i < plan.count then
        node := plan.write[i].node;
        alias q : queue[bank_of(node)] do
          assert q.count < QUEUE_DEPTH "no write queue overflows";
          if VARIANT != 3 & VARIANT != 8 then
            undefine memory[node];
            for e : 0 .. QUEUE_DEPTH - 1 do
              if e < q.count then
                if q.entry[e].node = node then
                  undefine q.entry[e].row;
                endif;
              endif;
            end;
          endif;
          q.entry[q.count] := plan.write[i];
          q.count := q.count + 1;
        end;
      endif;
    end;
    header[context[which].update.series] := plan.best;
    if plan.allocated != NONE then
      for i : 0 .. PREFETCH - 1 do
        if i + 1 < PREFETCH then
          buffer[i] := buffer[i + 1];
        endif;
      end;
      undefine buffer[PREFETCH - 1];
      buffer_count := buffer_count - 1;
    endif;
    if plan.push = into_buffer then
      assert buffer_count < PREFETCH "push into a full prefetch buffer";
      buffer[buffer_count] := context[which].current;
      buffer_count := buffer_count + 1;
      undefine memory[context[which].current];
    elsif plan.push = onto_head then
      head := context[which].current;
    endif;
    clear_context(which);
  endif;

  -- issue a refill read
  if refill_issue then
    refill_in_flight := true;
    refill_node := head;
  endif;

  -- check every captured node read against the youngest write
  -- The check comes after this cycle's commit, whose writes the walk must
  -- also see, and before the walk reads the row.
  for k : Context do
    if captured[k] & context[k].stage = node_data then
      assert rows[k] = view(context[k].address) "a node read returns the youngest write";
    endif;
  end;

  -- advance the walks
  for k : Context do
    alias x : context[k] do
      if captured[k] & x.stage = header_data then
        x.address := bests[k];
        if x.address = NONE then
          if x.update.opcode = add then
            x.outcome := insert_first;
          else
            x.outcome := absent;
          endif;
          undefine x.address;
          x.stage := committing;
        else
          x.stage := node_read;
        endif;
      elsif captured[k] & x.stage = node_data then
        step(k, rows[k]);
      elsif granted[k] & x.stage = header_read then
        x.stage := header_data;
      elsif granted[k] & x.stage = node_read then
        x.stage := node_data;
      elsif x.stage = ordering then
        if VARIANT = 4 | !(context[other(k)].stage != idle & older = other(k)
                         & context[other(k)].update.series = x.update.series) then
          x.stage := header_read;
        endif;
      endif;
    end;
  end;

  -- allocate a context to an arriving update
  if arriving then
    allocate := NONE;
    for i : 0 .. 1 do
      which := order[1 - i];
      if context[which].stage = idle then
        allocate := which;
      endif;
    end;
    which := allocate;
    context[which].stage := ordering;
    context[which].update := update;
    context[which].outcome := walking;
    context[which].reading_next := false;
    context[which].current := NONE;
    context[which].previous := NONE;
    older := other(which);
  endif;

  -- keep the age order only while both contexts are live
  if context[older].stage = idle then
    older := other(older);
    if context[older].stage = idle then
      older := 0;
    endif;
  endif;

  -- flag the banks short of room for the next cycle's commit
  waiting := commit_stage();
  if waiting != NONE then
    candidate := commit_plan(waiting);
  endif;
  for b : Bank do
    needed := queue[b].count;
    if waiting != NONE then
      needed := needed + bank_writes(waiting, candidate, b);
    endif;
    drain[b] := needed > QUEUE_DEPTH;
  end;
end;

function drained() : boolean;
begin
  for b : Bank do
    if queue[b].count > 0 then
      return false;
    endif;
  end;
  return context[0].stage = idle & context[1].stage = idle;
end;

-- Check for deadlock
-- Once the feed stops, only the cycle rule can fire, so Rumur's stuttering
-- deadlock check fails in any state that cannot move on toward drained().
rule "stop the feed"
  !feed_stopped
==>
begin
  feed_stopped := true;
end;

rule "restart the feed"
  feed_stopped & drained()
==>
begin
  feed_stopped := false;
end;

ruleset outside : BANKS * (1 - CONTENTION) .. BANKS; hops_first : 0 .. 1 - CONTENTION do
rule "clock cycle without an update"
var
  nothing : Update;
begin
  undefine nothing;
  clock(false, nothing, outside, hops_first);
end;
end;

ruleset outside : BANKS * (1 - CONTENTION) .. BANKS; hops_first : 0 .. 1 - CONTENTION;
        opcode : Opcode; series : Series; price : Price; quantity : Quantity do
rule "clock cycle with an update"
  !feed_stopped
  & opcode != none
  & quantity = (opcode = modify ? QUANTITIES : 1)
  & (context[0].stage = idle | context[1].stage = idle)
==>
var
  update : Update;
begin
  update.opcode := opcode;
  update.series := series;
  update.price := price;
  if opcode = delete then
    undefine update.quantity;
  else
    update.quantity := quantity;
  endif;
  clock(true, update, outside, hops_first);
end;
end;

-- Ownership

function lists_own_every_node_once() : boolean;
var
  seen : array [Node] of 0 .. 16;
  row : Row;
  node : Link;
  steps : 0 .. NODES + 1;
begin
  for n : Node do
    seen[n] := 0;
  end;
  for s : Series do
    node := header[s];
    steps := 0;
    while node != NONE & steps <= NODES do
      seen[node] := seen[node] + 1;
      row := view(node);
      if isundefined(row.next) then
        return false;
      endif;
      node := row.next;
      steps := steps + 1;
    end;
    if steps > NODES then
      return false;
    endif;
  end;
  for i : 0 .. PREFETCH - 1 do
    if i < buffer_count then
      seen[buffer[i]] := seen[buffer[i]] + 1;
    endif;
  end;
  node := head;
  steps := 0;
  while node != NONE & steps <= NODES do
    seen[node] := seen[node] + 1;
    row := view(node);
    if isundefined(row.next) then
      return false;
    endif;
    node := row.next;
    steps := steps + 1;
  end;
  for n : Node do
    if seen[n] != 1 then
      return false;
    endif;
  end;
  return true;
end;

-- Stored lists against the reference book

function lists_match_books() : boolean;
var
  node : Link;
  previous : Link;
  last_price : 0 .. PRICES;
  found : 0 .. PRICES;
  levels : 0 .. PRICES;
  row : Row;
begin
  for s : Series do
    node := header[s];
    previous := NONE;
    last_price := PRICES;
    found := 0;
    while node != NONE & found < PRICES do
      row := view(node);
      if row.owner != s | row.previous != previous | row.price >= last_price
         | book[s][row.price] != row.quantity then
        return false;
      endif;
      last_price := row.price;
      previous := node;
      node := row.next;
      found := found + 1;
    end;
    levels := 0;
    for p : Price do
      if book[s][p] > 0 then
        levels := levels + 1;
      endif;
    end;
    if node != NONE | found != levels then
      return false;
    endif;
  end;
  return true;
end;

invariant "every node is in exactly one list or the free list"
  lists_own_every_node_once();

invariant "every list holds the levels of its series in price order"
  lists_match_books();

