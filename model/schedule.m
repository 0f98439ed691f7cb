-- Buffer write and read schedulers, cycle by cycle

const
  Rows: 2;
  Segments: 4;
  WriteQueueSize: 4;
  PendingSize: 2;
  RingSize: 2;
  PrefetchSize: 2;

type
  Phase: 0..3;
  Bank: 0..1;
  Row: 0..Rows-1;
  Segment: 0..Segments-1;
  Count: 0..Segments;
  Tag: 0..1;
  RingIndex: 0..RingSize-1;
  SegmentState: enum {Free, Queued, Issued, Written};

  Descriptor: record
    start: Segment;
    length: Count;
  end;

  PortA: record
    enable: boolean;
    row: Row;
    data: Tag;
  end;

  PortB: record
    enable: boolean;
    row: Row;
    expected: Tag;
  end;

  ReadStage: record
    valid: boolean;
    data: Tag;
    expected: Tag;
    segment: Segment;
  end;

var
  -- divider and the schedulers' own phase counter
  divider: Phase;
  phase: Phase;

  -- packet buffer, one region of both banks
  memory: array [Bank] of array [Row] of Tag;
  state: array [Segment] of SegmentState;
  generation: array [Segment] of Tag;
  portA: array [Bank] of PortA;
  portB: array [Bank] of PortB;
  macroOut: array [Bank] of ReadStage;
  readRegister: array [Bank] of ReadStage;

  -- packer
  writePointer: Segment;
  openStart: Segment;
  openLength: Count;
  fill: Count;

  -- write queue and pending descriptors
  writeQueue: array [0..WriteQueueSize-1] of Segment;
  writeCount: 0..WriteQueueSize;
  pending: array [0..PendingSize-1] of Descriptor;
  pendingAhead: array [0..PendingSize-1] of 0..WriteQueueSize;
  pendingCount: 0..PendingSize;

  -- descriptor queue macro
  ring: array [RingIndex] of Descriptor;
  ringWritten: array [RingIndex] of boolean;
  ringTail: RingIndex;
  ringHead: RingIndex;
  ringPresent: 0..RingSize;
  ringUsed: 0..RingSize;
  pushEnable: boolean;
  pushIndex: RingIndex;
  pushData: Descriptor;
  popEnable: boolean;
  popIndex: RingIndex;
  popOut: boolean;
  popOutIndex: RingIndex;
  popRegister: boolean;
  popRegisterIndex: RingIndex;
  popInFlight: boolean;

  -- read scheduler
  prefetched: boolean;
  next: Descriptor;
  nextIndex: RingIndex;
  framing: boolean;
  readSegment: Segment;
  readLeft: Count;
  inFlight: 0..2*2;
  fifo: array [0..PrefetchSize-1] of Tag;
  fifoCount: 0..PrefetchSize;


function sameA(x: PortA; y: PortA): boolean;
begin
  return x.enable = y.enable & (!x.enable | (x.row = y.row & x.data = y.data));
end;

function sameB(x: PortB; y: PortB): boolean;
begin
  return x.enable = y.enable & (!x.enable | (x.row = y.row & x.expected = y.expected));
end;

function bankOf(s: Segment): Bank;
begin
  return s % 2;
end;

function rowOf(s: Segment): Row;
begin
  return s / 2;
end;

procedure pushFifo(data: Tag);
begin
  if fifoCount = PrefetchSize then
    error "prefetch FIFO overflows";
  endif;
  fifo[fifoCount] := data;
  fifoCount := fifoCount + 1;
end;

procedure popFifo();
begin
  for i: 0..PrefetchSize-2 do
    if i + 1 < fifoCount then
      fifo[i] := fifo[i+1];
    else
      undefine fifo[i];
    endif;
  endfor;
  undefine fifo[PrefetchSize-1];
  fifoCount := fifoCount - 1;
end;

procedure releaseSegment(s: Segment);
begin
  state[s] := Free;
  fill := fill - 1;
end;

-- clk_half edge: the macros act on the inputs set half a period earlier
procedure halfEdge();
var s: Segment;
begin
  for b: Bank do
    -- read-data register takes the previous read
    readRegister[b] := macroOut[b];
    undefine macroOut[b];
    macroOut[b].valid := false;

    if portA[b].enable & portB[b].enable & portA[b].row = portB[b].row then
      error "read meets write of the same segment";
    endif;
    if portB[b].enable then
      macroOut[b].valid := true;
      macroOut[b].data := memory[b][portB[b].row];
      macroOut[b].expected := portB[b].expected;
      macroOut[b].segment := portB[b].row * 2 + b;
    endif;
    if portA[b].enable then
      memory[b][portA[b].row] := portA[b].data;
      s := portA[b].row * 2 + b;
      if state[s] != Issued then
        error "write to a segment that is not issued";
      endif;
      state[s] := Written;
    endif;
  endfor;

  -- descriptor macro
  popRegister := popOut;
  if popOut then
    popRegisterIndex := popOutIndex;
  else
    undefine popRegisterIndex;
  endif;
  popOut := false;
  undefine popOutIndex;
  if pushEnable & popEnable & pushIndex = popIndex then
    error "read meets write of the same descriptor entry";
  endif;
  if popEnable then
    if !ringWritten[popIndex] then
      error "descriptor read before it is written";
    endif;
    popOut := true;
    popOutIndex := popIndex;
  endif;
  if pushEnable then
    for k: 0..Segments-1 do
      if k < pushData.length & state[(pushData.start + k) % Segments] != Written then
        error "descriptor written before its segments";
      endif;
    endfor;
    ring[pushIndex] := pushData;
    ringWritten[pushIndex] := true;
    ringPresent := ringPresent + 1;
  endif;
end;

-- core edge between two clk_half edges: take read data, set macro inputs
procedure oddEdge();
var s: Segment;
    issued: 0..2;
    d: Descriptor;
begin
  -- take read data into the core and release the segments
  for b: Bank do
    if readRegister[b].valid then
      if readRegister[b].data != readRegister[b].expected then
        error "read data differs from the data written";
      endif;
      pushFifo(readRegister[b].data);
      releaseSegment(readRegister[b].segment);
      inFlight := inFlight - 1;
      undefine readRegister[b];
      readRegister[b].valid := false;
    endif;
  endfor;
  if popRegister then
    prefetched := true;
    next := ring[popRegisterIndex];
    nextIndex := popRegisterIndex;
    ringWritten[popRegisterIndex] := false;
    undefine ring[popRegisterIndex];
    ringUsed := ringUsed - 1;
    popRegister := false;
    undefine popRegisterIndex;
    popInFlight := false;
  endif;

  -- write scheduler: oldest segment, and the next on the other bank
  for b: Bank do
    undefine portA[b];
    portA[b].enable := false;
  endfor;
  issued := 0;
  if writeCount > 0 then
    s := writeQueue[0];
    portA[bankOf(s)].enable := true;
    portA[bankOf(s)].row := rowOf(s);
    portA[bankOf(s)].data := generation[s];
    state[s] := Issued;
    issued := 1;
    if writeCount > 1 & bankOf(writeQueue[1]) != bankOf(s) then
      s := writeQueue[1];
      portA[bankOf(s)].enable := true;
      portA[bankOf(s)].row := rowOf(s);
      portA[bankOf(s)].data := generation[s];
      state[s] := Issued;
      issued := 2;
    endif;
  endif;

  -- pending descriptor whose segments were issued at an earlier edge
  undefine pushIndex;
  undefine pushData;
  pushEnable := false;
  if pendingCount > 0 & pendingAhead[0] = 0 then
    pushEnable := true;
    pushIndex := ringTail;
    pushData := pending[0];
    ringTail := (ringTail + 1) % RingSize;
    for i: 0..PendingSize-2 do
      if i + 1 < pendingCount then
        pending[i] := pending[i+1];
        pendingAhead[i] := pendingAhead[i+1];
      else
        undefine pending[i];
        pendingAhead[i] := 0;
      endif;
    endfor;
    undefine pending[PendingSize-1];
    pendingAhead[PendingSize-1] := 0;
    pendingCount := pendingCount - 1;
  endif;

  -- retire the issued segments from the queue
  for i: 0..WriteQueueSize-1 do
    if i + issued < writeCount then
      writeQueue[i] := writeQueue[i + issued];
    else
      undefine writeQueue[i];
    endif;
  endfor;
  writeCount := writeCount - issued;
  for i: 0..PendingSize-1 do
    if i < pendingCount then
      if pendingAhead[i] > issued then
        pendingAhead[i] := pendingAhead[i] - issued;
      else
        pendingAhead[i] := 0;
      endif;
    endif;
  endfor;

  -- read scheduler: start the prefetched frame
  if !framing & prefetched then
    framing := true;
    readSegment := next.start;
    readLeft := next.length;
    prefetched := false;
    undefine next;
    undefine nextIndex;
  endif;

  -- read one segment on each bank
  for b: Bank do
    undefine portB[b];
    portB[b].enable := false;
  endfor;
  for k: 0..1 do
    if framing & readLeft > 0
       & fifoCount + inFlight < PrefetchSize
       & !portB[bankOf(readSegment)].enable then
      portB[bankOf(readSegment)].enable := true;
      portB[bankOf(readSegment)].row := rowOf(readSegment);
      portB[bankOf(readSegment)].expected := generation[readSegment];
      inFlight := inFlight + 1;
      readSegment := (readSegment + 1) % Segments;
      readLeft := readLeft - 1;
      if readLeft = 0 then
        framing := false;
        undefine readSegment;
      endif;
    endif;
  endfor;

  -- descriptor prefetch
  undefine popIndex;
  popEnable := false;
  if !prefetched & !popInFlight & ringPresent > 0 then
    popEnable := true;
    popIndex := ringHead;
    ringHead := (ringHead + 1) % RingSize;
    ringPresent := ringPresent - 1;
    popInFlight := true;
  endif;
end;


startstate
begin
  divider := 0;
  phase := 0;
  undefine memory;
  for s: Segment do
    state[s] := Free;
  endfor;
  for s: Segment do
    generation[s] := 0;
  endfor;
  for b: Bank do
    undefine portA[b];
    portA[b].enable := false;
    undefine portB[b];
    portB[b].enable := false;
    undefine macroOut[b];
    macroOut[b].valid := false;
    undefine readRegister[b];
    readRegister[b].valid := false;
  endfor;
  writePointer := 0;
  undefine openStart;
  openLength := 0;
  fill := 0;
  undefine writeQueue;
  writeCount := 0;
  undefine pending;
  for i: 0..PendingSize-1 do
    pendingAhead[i] := 0;
  endfor;
  pendingCount := 0;
  undefine ring;
  for i: RingIndex do
    ringWritten[i] := false;
  endfor;
  ringTail := 0;
  ringHead := 0;
  ringPresent := 0;
  ringUsed := 0;
  pushEnable := false;
  undefine pushIndex;
  undefine pushData;
  popEnable := false;
  undefine popIndex;
  popOut := false;
  undefine popOutIndex;
  popRegister := false;
  undefine popRegisterIndex;
  popInFlight := false;
  prefetched := false;
  undefine next;
  undefine nextIndex;
  framing := false;
  undefine readSegment;
  readLeft := 0;
  inFlight := 0;
  undefine fifo;
  fifoCount := 0;
end;


-- One clk_core edge. The packer may give up to two segments and end a
-- packet after either, and the encapsulator may take one segment.
ruleset arriving: 0..2; endFirst: boolean; endSecond: boolean; take: boolean do
  rule "clk_core edge"
    fill + arriving <= Segments
    & (arriving >= 1 | !endFirst) & (arriving = 2 | !endSecond)
    & ringUsed + (endFirst ? 1 : 0) + (endSecond ? 1 : 0) <= RingSize
    & (take -> fifoCount > 0)
  ==>
  var s: Segment;
      beforeA: array [Bank] of PortA;
      beforeB: array [Bank] of PortB;
      beforePush: boolean;
      beforePop: boolean;
  begin
    divider := (divider + 1) % 4;
    phase := (phase + 1) % 4;
    if phase != divider then
      error "phase counter differs from the divider";
    endif;

    -- the macros follow the divider, the schedulers their own counter
    beforeA := portA;
    beforeB := portB;
    beforePush := pushEnable;
    beforePop := popEnable;
    if divider % 2 = 0 then
      halfEdge();
    endif;
    if phase % 2 = 1 then
      oddEdge();
    endif;
    if divider % 2 = 0
       & (exists b: Bank do !sameA(beforeA[b], portA[b]) | !sameB(beforeB[b], portB[b]) endexists
          | beforePush != pushEnable | beforePop != popEnable) then
      error "macro input changes on a clk_half edge";
    endif;

    -- encapsulator
    if take then
      popFifo();
    endif;

    -- packer
    for k: 1..2 do
      if k <= arriving then
        s := writePointer;
        if state[s] != Free then
          error "packer writes a segment that is not free";
        endif;
        if openLength = 0 then
          openStart := s;
        endif;
        state[s] := Queued;
        generation[s] := 1 - generation[s];
        writeQueue[writeCount] := s;
        writeCount := writeCount + 1;
        writePointer := (s + 1) % Segments;
        openLength := openLength + 1;
        fill := fill + 1;
        if (k = 1 & endFirst) | (k = 2 & endSecond) then
          pending[pendingCount].start := openStart;
          pending[pendingCount].length := openLength;
          pendingAhead[pendingCount] := writeCount;
          pendingCount := pendingCount + 1;
          ringUsed := ringUsed + 1;
          openLength := 0;
          undefine openStart;
        endif;
      endif;
    endfor;
  end;
endruleset;


invariant "a written descriptor covers written segments"
  forall i: RingIndex do
    ringWritten[i] ->
      forall k: 0..Segments-1 do
        k < ring[i].length -> state[(ring[i].start + k) % Segments] = Written
      endforall
  endforall;
