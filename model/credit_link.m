-- Dispatch and result credit links

const
  QUEUE_SIZE : 2;
  TOP_INIT : 2;
  PARTITION_INIT : 3;

  -- Set VARIANT to run a variant of the plan that must fail:
  -- 1 top gate enable without the credit debt term,
  -- 2 gate enables without reset_active,
  -- 3 one end reset alone,
  -- 4 release skew between the ends longer than an initialisation,
  -- 5 gate enables without the credits still to be returned,
  -- 6 partition gate enable without the registered wake,
  -- 7 dispatch credits returned only while no wake is seen.
  VARIANT : 0;

type
  Count : 0 .. QUEUE_SIZE;
  Stage : enum { initialising, running };

var
  -- top
  top_reset : boolean;
  top_stage : Stage;
  top_init_left : 0 .. TOP_INIT;
  feed_held : boolean;
  disp_wake_out : boolean;
  disp_valid_out : boolean;
  disp_credit_in : boolean;
  disp_credits : Count;
  res_wake_seen : boolean;
  res_valid_in : boolean;
  merge_count : Count;
  merge_uncredited : Count;
  res_credit_out : boolean;
  tob_busy : boolean;

  -- partition
  partition_reset : boolean;
  partition_stage : Stage;
  partition_init_left : 0 .. PARTITION_INIT;
  disp_wake_seen : boolean;
  disp_valid_in : boolean;
  intake_count : Count;
  intake_uncredited : Count;
  disp_credit_out : boolean;
  context_busy : boolean;
  result_held : boolean;
  res_wake_out : boolean;
  res_valid_out : boolean;
  res_credit_in : boolean;
  res_credits : Count;

  -- no further reset assertion from here on
  quiet : boolean;

function bit(value : boolean) : 0 .. 1;
begin
  if value then return 1; else return 0; endif;
end;

-- Gate enables

function top_enable() : boolean;
begin
  return (top_reset & VARIANT != 2)
       | top_stage = initialising
       | feed_held
       | disp_credit_in
       | res_valid_in
       | merge_count > 0
       | tob_busy
       | res_wake_seen
       | (disp_credits < QUEUE_SIZE & VARIANT != 1)
       | ((merge_uncredited > 0 | res_credit_out) & VARIANT != 5);
end;

function partition_enable() : boolean;
begin
  return (partition_reset & VARIANT != 2)
       | (disp_wake_seen & VARIANT != 6)
       | partition_stage = initialising
       | disp_valid_in
       | intake_count > 0
       | context_busy
       | result_held
       | res_valid_out
       | res_credits < QUEUE_SIZE
       | ((intake_uncredited > 0 | disp_credit_out) & VARIANT != 5);
end;

function top_ready() : boolean;
begin
  return !top_reset & top_stage = running;
end;

function partition_ready() : boolean;
begin
  return !partition_reset & partition_stage = running;
end;

-- Credit tokens of each link

function dispatch_tokens() : 0 .. 7 * QUEUE_SIZE;
begin
  return disp_credits + bit(disp_credit_in) + bit(disp_credit_out)
       + bit(disp_valid_out) + bit(disp_valid_in)
       + intake_count + intake_uncredited;
end;

function result_tokens() : 0 .. 7 * QUEUE_SIZE;
begin
  return res_credits + bit(res_credit_in) + bit(res_credit_out)
       + bit(res_valid_out) + bit(res_valid_in)
       + merge_count + merge_uncredited;
end;

procedure clear_top();
begin
  top_stage := initialising;
  top_init_left := TOP_INIT;
  feed_held := false;
  disp_wake_out := false;
  disp_valid_out := false;
  disp_credit_in := false;
  disp_credits := 0;
  res_valid_in := false;
  merge_count := 0;
  merge_uncredited := 0;
  res_credit_out := false;
  tob_busy := false;
end;

procedure clear_partition();
begin
  partition_stage := initialising;
  partition_init_left := PARTITION_INIT;
  disp_valid_in := false;
  intake_count := 0;
  intake_uncredited := 0;
  disp_credit_out := false;
  context_busy := false;
  result_held := false;
  res_wake_out := false;
  res_valid_out := false;
  res_credit_in := false;
  res_credits := 0;
end;

startstate
begin
  top_reset := true;
  partition_reset := true;
  res_wake_seen := false;
  disp_wake_seen := false;
  clear_top();
  clear_partition();
  quiet := false;
end;

rule "stop asserting resets"
  !quiet
==>
begin
  quiet := true;
end;

-- Advance both ends by one clk cycle
-- Every link signal is a flop on each side, so a pulse launched at one edge
-- must be captured at the next edge or it is lost.
ruleset reset_top : boolean; reset_partition : boolean;
        release_top : boolean; release_partition : boolean;
        offer : boolean; finish : boolean; with_result : boolean;
        merge_pop : boolean do
rule "clock cycle"
  !(quiet & (reset_top | reset_partition))
  & (reset_top = reset_partition | VARIANT = 3)
  & !(release_top & (!top_reset | reset_top))
  & !(release_partition & (!partition_reset | reset_partition))
  & !(offer & !top_ready())
  & !(finish & !context_busy)
  & !(with_result & !finish)
  & !(merge_pop & merge_count = 0)
==>
var
  top_clocked : boolean;
  partition_clocked : boolean;
  top_in_reset : boolean;
  partition_in_reset : boolean;
  dispatching : boolean;
  reporting : boolean;
  returning : boolean;
  next_top_reset : boolean;
  next_partition_reset : boolean;
  wire_disp_wake : boolean;
  wire_disp_valid : boolean;
  wire_disp_credit : boolean;
  wire_res_wake : boolean;
  wire_res_valid : boolean;
  wire_res_credit : boolean;
begin
  -- Bound the release skew
  -- Both ends leave reset through two-flop synchronisers on one clk, so an
  -- end still in reset must release one cycle after the other end did.
  if VARIANT != 4 then
    assume !(top_reset & !reset_top & !release_top & !partition_reset);
    assume !(partition_reset & !reset_partition & !release_partition & !top_reset);
  endif;

  -- Sample enables and wires
  top_clocked := top_enable();
  partition_clocked := partition_enable();
  top_in_reset := top_reset | reset_top;
  dispatching := false;
  partition_in_reset := partition_reset | reset_partition;
  wire_disp_wake := disp_wake_out;
  wire_disp_valid := disp_valid_out;
  wire_disp_credit := disp_credit_out;
  wire_res_wake := res_wake_out;
  wire_res_valid := res_valid_out;
  wire_res_credit := res_credit_out;
  next_top_reset := (top_reset & !release_top) | reset_top;
  next_partition_reset := (partition_reset & !release_partition) | reset_partition;

  -- Check arrivals at the partition
  if wire_disp_valid & !reset_top then
    assert partition_clocked "dispatch beat reaches a stopped partition clock";
    assert !partition_in_reset & partition_stage = running
      "dispatch beat sent into a partition in reset or initialisation";
  endif;
  if wire_res_credit & !reset_top then
    assert partition_clocked | partition_in_reset
      "result credit reaches a stopped partition clock";
  endif;

  -- Check arrivals at the top
  if wire_res_valid & !reset_partition then
    assert top_clocked "result beat reaches a stopped top clock";
    assert !top_in_reset & top_stage = running
      "result beat sent into a top in reset or initialisation";
  endif;
  if wire_disp_credit & !reset_partition then
    assert top_clocked | top_in_reset
      "dispatch credit reaches a stopped top clock";
  endif;

  -- Clock the top
  if top_clocked then
    if top_in_reset then
      clear_top();
    else
      -- take a dispatch credit
      if disp_credit_in then
        assert disp_credits < QUEUE_SIZE "dispatch credits exceed the intake queue";
        disp_credits := disp_credits + 1;
      endif;
      disp_credit_in := wire_disp_credit;

      -- send the held beat
      dispatching := top_stage = running & feed_held & disp_credits > 0;
      disp_valid_out := dispatching;
      if dispatching then
        disp_credits := disp_credits - 1;
      endif;

      -- capture a result beat
      if res_valid_in then
        assert merge_count < QUEUE_SIZE "merge queue overflow";
        merge_count := merge_count + 1;
      endif;
      res_valid_in := wire_res_valid;

      -- pop the merge queue and grant result credits
      tob_busy := merge_pop;
      if merge_pop then
        merge_count := merge_count - 1;
        merge_uncredited := merge_uncredited + 1;
      endif;
      returning := top_stage = running & merge_uncredited > 0;
      res_credit_out := returning;
      if returning then
        merge_uncredited := merge_uncredited - 1;
      endif;

      -- initialise
      if top_stage = initialising then
        if top_init_left > 1 then
          top_init_left := top_init_left - 1;
        else
          undefine top_init_left;
          top_stage := running;
          merge_uncredited := QUEUE_SIZE;
        endif;
      endif;
    endif;
  endif;

  -- Clock feed_rx
  -- feed_rx sits on its own leaf gate off the free-running clock, so an idle
  -- top with its root gate closed can still take a beat.
  if top_in_reset & VARIANT != 2 then
    feed_held := false;
  elsif dispatching then
    feed_held := false;
  elsif offer & !feed_held then
    feed_held := true;
  endif;
  disp_wake_out := feed_held;

  -- Clock the partition
  if partition_clocked then
    if partition_in_reset then
      clear_partition();
    else
      -- capture a dispatch beat
      if disp_valid_in then
        assert intake_count < QUEUE_SIZE "intake queue overflow";
        intake_count := intake_count + 1;
      endif;
      disp_valid_in := wire_disp_valid;

      -- finish the walk
      if finish & !(with_result & result_held) then
        context_busy := false;
        if with_result then
          result_held := true;
        endif;
      endif;

      -- send the held result after its wake
      reporting := partition_stage = running & result_held & res_wake_out & res_credits > 0;
      res_valid_out := reporting;
      if reporting then
        res_credits := res_credits - 1;
        result_held := false;
      endif;
      res_wake_out := result_held;

      -- take a result credit
      if res_credit_in then
        assert res_credits < QUEUE_SIZE "result credits exceed the merge queue";
        res_credits := res_credits + 1;
      endif;
      res_credit_in := wire_res_credit;

      -- allocate a context and return the entry
      if partition_stage = running & intake_count > 0 & !context_busy then
        context_busy := true;
        intake_count := intake_count - 1;
        intake_uncredited := intake_uncredited + 1;
      endif;
      returning := partition_stage = running & intake_uncredited > 0
                   & !(disp_wake_seen & VARIANT = 7);
      disp_credit_out := returning;
      if returning then
        intake_uncredited := intake_uncredited - 1;
      endif;

      -- initialise
      if partition_stage = initialising then
        if partition_init_left > 1 then
          partition_init_left := partition_init_left - 1;
        else
          undefine partition_init_left;
          partition_stage := running;
          intake_uncredited := QUEUE_SIZE;
        endif;
      endif;
    endif;
  endif;

  -- Clock the free-running flops
  disp_wake_seen := wire_disp_wake;
  res_wake_seen := wire_res_wake;
  top_reset := next_top_reset;
  partition_reset := next_partition_reset;
end;
end;

invariant "dispatch credits never exceed the intake queue"
  dispatch_tokens() <= QUEUE_SIZE;

invariant "result credits never exceed the merge queue"
  result_tokens() <= QUEUE_SIZE;

invariant "no dispatch beat or credit lost or duplicated"
  (top_ready() & partition_ready()) -> dispatch_tokens() = QUEUE_SIZE;

invariant "no result beat or credit lost or duplicated"
  (top_ready() & partition_ready()) -> result_tokens() = QUEUE_SIZE;

liveness "both links drain with every credit returned"
  quiet & top_ready() & partition_ready()
  & !feed_held & !context_busy & !result_held
  & intake_count = 0 & merge_count = 0
  & disp_credits = QUEUE_SIZE & res_credits = QUEUE_SIZE;

cover "intake queue full" intake_count = QUEUE_SIZE;
cover "merge queue full" merge_count = QUEUE_SIZE;
cover "beat dispatched while the top holds no spare credit"
  disp_valid_out & disp_credits = 0;
