const
  TAGS: 4;

type
  tag_t: 0..TAGS-1;
  slot_t: 0..1;
  select_t: enum { source, none };

  -- two-entry stage, slot 0 is the head
  stage_t: record
    count: 0..2;
    word: array [slot_t] of tag_t;
  end;

  link_t: record
    valid: boolean;
    word: tag_t;
  end;

var
  select: array [0..1] of select_t;
  full_rate: boolean;
  tag: tag_t;
  spine_link: link_t;
  source_stage: stage_t;
  destination_stage: array [0..1] of stage_t;
  fifo: stage_t;
  pe_taken: boolean;
  route_taken: boolean;
  route_link: link_t;

  pe_expect: tag_t;
  route_expect: tag_t;
  lane_expect: tag_t;

procedure Pop(var stage: stage_t);
begin
  assert stage.count > 0 "pop of an empty stage";
  if stage.count = 2 then
    stage.word[0] := stage.word[1];
    undefine stage.word[1];
  else
    undefine stage.word[0];
  end;
  stage.count := stage.count - 1;
end;

procedure Push(var stage: stage_t; word: tag_t);
begin
  assert stage.count < 2 "write to a full stage";
  stage.word[stage.count] := word;
  stage.count := stage.count + 1;
end;

-- every registered ready is the stage's own not-full flop
function Ready(stage: stage_t): boolean;
begin
  return stage.count < 2;
end;

procedure Check(var expect: tag_t; word: tag_t);
begin
  assert word = expect "word lost, repeated or out of order";
  expect := (expect + 1) % TAGS;
end;

ruleset select0: select_t; select1: select_t; rate: boolean do
  startstate "cleared"
  begin
    select[0] := select0;
    select[1] := select1;
    full_rate := rate;
    tag := 0;
    spine_link.valid := false;
    undefine spine_link.word;
    source_stage.count := 0;
    undefine source_stage.word;
    for d: 0..1 do
      destination_stage[d].count := 0;
      undefine destination_stage[d].word;
    end;
    fifo.count := 0;
    undefine fifo.word;
    pe_taken := false;
    route_taken := false;
    route_link.valid := false;
    undefine route_link.word;
    pe_expect := 0;
    route_expect := 0;
    lane_expect := 0;
  end;
end;

-- one clock edge; the four choices are the producing PE, the reading PE and the two downstream readies
ruleset produce: boolean; pe_read: boolean; route_ready: boolean; lane_ready: boolean do
  rule "edge"
    !full_rate | (produce & pe_read & route_ready & lane_ready)
  ==>
  var
    route_leave: boolean;
    route_take: boolean;
    pe_take: boolean;
    fifo_pop: boolean;
    fifo_push: boolean;
    lane_leave: boolean;
    source_move: boolean;
    spine_leave: boolean;
    head: tag_t;
    word: tag_t;
  begin
    -- decide every move from the flops
    route_leave := route_link.valid & route_ready;
    route_take := fifo.count > 0 & !route_taken & (!route_link.valid | route_leave);
    pe_take := fifo.count > 0 & !pe_taken & pe_read;
    fifo_pop := fifo.count > 0 & (pe_taken | pe_take) & (route_taken | route_take);
    fifo_push := destination_stage[0].count > 0 & Ready(fifo);
    lane_leave := destination_stage[1].count > 0 & lane_ready;
    source_move := source_stage.count > 0
                   & (select[0] = none | Ready(destination_stage[0]))
                   & (select[1] = none | Ready(destination_stage[1]));
    spine_leave := spine_link.valid & Ready(source_stage);

    -- route-through link register and PE read
    if route_leave then
      Check(route_expect, route_link.word);
      route_link.valid := false;
      undefine route_link.word;
    end;
    if fifo.count > 0 then
      head := fifo.word[0];
    end;
    if route_take then
      route_link.valid := true;
      route_link.word := head;
    end;
    if pe_take then
      Check(pe_expect, head);
    end;

    -- fifo pops once every consumer has taken the head
    if fifo_pop then
      Pop(fifo);
      pe_taken := false;
      route_taken := false;
    else
      pe_taken := pe_taken | pe_take;
      route_taken := route_taken | route_take;
    end;
    if fifo_push then
      word := destination_stage[0].word[0];
      Pop(destination_stage[0]);
      Push(fifo, word);
    end;

    -- result lane
    if lane_leave then
      Check(lane_expect, destination_stage[1].word[0]);
      Pop(destination_stage[1]);
    end;

    -- broadcast, or discard when nothing selects the source
    if source_move then
      word := source_stage.word[0];
      Pop(source_stage);
      for d: 0..1 do
        if select[d] = source then
          Push(destination_stage[d], word);
        end;
      end;
    end;

    -- spine link register loads when empty or when its word leaves
    if spine_leave then
      Push(source_stage, spine_link.word);
      spine_link.valid := false;
      undefine spine_link.word;
    end;
    if produce & !spine_link.valid then
      spine_link.valid := true;
      spine_link.word := tag;
      tag := (tag + 1) % TAGS;
    end;
  end;
end;

invariant "taken bits only on a head word"
  (pe_taken | route_taken) -> fifo.count > 0;

invariant "head not taken by every consumer"
  !(pe_taken & route_taken);

-- with every consumer ready on every edge the spine link reloads on every edge and no stage ever holds two
invariant "one word per cycle"
  full_rate -> ((spine_link.valid | tag = 0) & source_stage.count < 2 & fifo.count < 2
                & destination_stage[0].count < 2 & destination_stage[1].count < 2);

liveness "everything drains"
  full_rate
  | (!spine_link.valid & !route_link.valid & source_stage.count = 0 & fifo.count = 0
     & destination_stage[0].count = 0 & destination_stage[1].count = 0);

liveness "producer sends"
  full_rate | !spine_link.valid;
