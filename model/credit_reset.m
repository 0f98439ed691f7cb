-- Credit loop with the proposed credit reset

const
  NumChannels: 2;
  RegionSize: 3;
  MaxBurst1: 2;
  MaxBurst2: 1;
  GrantLimit: 6;
  DescriptorSlots: 2;
  LinkDepth: 2;
  StatusDepth: 2;
  WriteQueueSize: 2;
  MaxFaults: 1;
  MaxLosses: 1;
  StatusSlots: StatusDepth + 1;

  -- rule and its amendments
  CreditReset: true;
  SourceStopsInTime: true;
  CancelLateGrant: true;
  SatisfiedBeforeRun: true;
  RequestAfterLoss: true;

type
  Channel: scalarset(NumChannels);
  Segment: 0..RegionSize-1;
  Count: 0..RegionSize;
  Credit: 0..MaxBurst1;
  Sequence: 0..DescriptorSlots;
  Status: enum {Starving, Hungry, Framing};
  SegmentState: enum {Free, Queued, Written};

  LinkMessage: record
    channel: Channel;
    sop: boolean;
    eop: boolean;
  end;

  StatusMessage: record
    channel: Channel;
    status: Status;
  end;


  Descriptor: record
    channel: Channel;
    start: Segment;
    length: Count;
    errored: boolean;
    sequence: Sequence;
  end;

  WriteEntry: record
    channel: Channel;
    segment: Segment;
  end;

  PendingEntry: record
    descriptor: Descriptor;
    ahead: 0..WriteQueueSize;
  end;

var
  -- source
  sourceCredit: array [Channel] of Credit;
  sourceOpen: array [Channel] of boolean;

  -- statuses and link in flight
  statusQueue: array [0..StatusSlots-1] of StatusMessage;
  statusCount: 0..StatusSlots;
  link: array [0..LinkDepth-1] of LinkMessage;
  linkCount: 0..LinkDepth;

  -- credit unit
  held: array [Channel] of Credit;
  applying: array [Channel] of Credit;

  -- link faults, status losses and the credit reset
  faults: 0..MaxFaults;
  losses: 0..MaxLosses;
  requestDue: boolean;
  resetDue: boolean;
  runDue: boolean;
  framingRun: boolean;
  interrupted: array [Channel] of boolean;
  owed: array [Channel] of boolean;

  -- packer
  packetOpen: array [Channel] of boolean;
  discarding: array [Channel] of boolean;
  packetStart: array [Channel] of Segment;
  packetStored: array [Channel] of Count;
  writePointer: array [Channel] of Segment;
  fill: array [Channel] of Count;

  -- buffer and queues
  buffer: array [Channel] of array [Segment] of SegmentState;
  writeQueue: array [0..WriteQueueSize-1] of WriteEntry;
  writeCount: 0..WriteQueueSize;
  pending: array [0..DescriptorSlots-1] of PendingEntry;
  pendingCount: 0..DescriptorSlots;
  descriptors: array [0..DescriptorSlots-1] of Descriptor;
  descriptorCount: 0..DescriptorSlots;

  -- reader
  reading: boolean;
  current: Descriptor;
  readIndex: Count;


function outstanding(): 0..NumChannels*MaxBurst1;
var total: 0..NumChannels*MaxBurst1;
begin
  total := 0;
  for c: Channel do
    total := total + held[c] + applying[c];
  endfor;
  return total;
end;

function resetting(): boolean;
begin
  return CreditReset & (resetDue | runDue | framingRun);
end;

function running(): boolean;
begin
  return CreditReset & (runDue | framingRun);
end;

function owedCount(): 0..NumChannels;
var total: 0..NumChannels;
begin
  total := 0;
  for c: Channel do
    if owed[c] then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function canGrant(c: Channel; grant: Credit): boolean;
begin
  return held[c] = 0 & applying[c] = 0
         & RegionSize - fill[c] >= grant;
end;

function sharedRoom(grant: Credit): boolean;
begin
  return outstanding() + grant <= GrantLimit
         & outstanding() + grant + descriptorCount + pendingCount + owedCount()
           <= DescriptorSlots;
end;

function blocksInFlight(c: Channel): 0..LinkDepth;
var total: 0..LinkDepth;
begin
  total := 0;
  for i: 0..LinkDepth-1 do
    if i < linkCount & link[i].channel = c then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function grantsInFlight(c: Channel): 0..StatusDepth*MaxBurst1;
var total: 0..StatusDepth*MaxBurst1;
begin
  total := 0;
  for i: 0..StatusSlots-1 do
    if i < statusCount & statusQueue[i].status != Framing
       & statusQueue[i].channel = c then
      if statusQueue[i].status = Starving then
        total := total + MaxBurst1;
      else
        total := total + MaxBurst2;
      endif;
    endif;
  endfor;
  return total;
end;

function headReady(): boolean;
begin
  if statusCount = 0 then
    return false;
  endif;
  if statusQueue[0].status = Framing then
    return true;
  endif;
  return applying[statusQueue[0].channel] = 0;
end;

function framingInFlight(): boolean;
begin
  for i: 0..StatusSlots-1 do
    if i < statusCount & statusQueue[i].status = Framing then
      return true;
    endif;
  endfor;
  return false;
end;


function segmentsUsed(c: Channel): Count;
var total: Count;
begin
  total := 0;
  for s: Segment do
    if buffer[c][s] != Free then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function wrap(s: 0..2*RegionSize): Segment;
begin
  return s % RegionSize;
end;

procedure pushDescriptor(c: Channel; cut: boolean);
var entry: PendingEntry;
begin
  if pendingCount = DescriptorSlots then
    error "pending descriptor FIFO overflows";
  endif;
  entry.descriptor.channel := c;
  entry.descriptor.start := packetStart[c];
  entry.descriptor.length := packetStored[c];
  entry.descriptor.errored := cut;
  entry.descriptor.sequence := pendingCount + descriptorCount;
  entry.ahead := writeCount;
  pending[pendingCount] := entry;
  pendingCount := pendingCount + 1;
end;

procedure releaseSegment(c: Channel; s: Segment);
begin
  if buffer[c][s] != Written then
    error "segment released before it is written";
  endif;
  buffer[c][s] := Free;
  fill[c] := fill[c] - 1;
end;

procedure popLink();
begin
  for i: 0..LinkDepth-2 do
    link[i] := link[i+1];
  endfor;
  undefine link[LinkDepth-1];
  linkCount := linkCount - 1;
end;

procedure pushLink(message: LinkMessage);
begin
  link[linkCount] := message;
  linkCount := linkCount + 1;
end;

procedure storeBlock(c: Channel; eop: boolean);
var s: Segment;
begin
  s := writePointer[c];
  if buffer[c][s] != Free then
    -- no free segment: cut at once
    pushDescriptor(c, true);
    packetOpen[c] := !eop;
    discarding[c] := !eop;
    return;
  endif;

  -- allocate and queue the segment
  buffer[c][s] := Queued;
  writeQueue[writeCount].channel := c;
  writeQueue[writeCount].segment := s;
  writeCount := writeCount + 1;
  writePointer[c] := wrap(s + 1);
  packetStored[c] := packetStored[c] + 1;
  fill[c] := fill[c] + 1;

  -- end or cut the packet
  if eop then
    pushDescriptor(c, false);
    packetOpen[c] := false;
  elsif fill[c] = packetStored[c] & RegionSize - fill[c] < MaxBurst2 then
    pushDescriptor(c, true);
    discarding[c] := true;
  endif;
end;

procedure closeOpenPackets();
begin
  for c: Channel do
    if packetOpen[c] & !discarding[c] then
      owed[c] := true;
    endif;
    packetOpen[c] := false;
    discarding[c] := false;
    interrupted[c] := !CreditReset;
  endfor;
end;

procedure startFraming();
begin
  if !framingRun then
    framingRun := true;
    undefine statusQueue[statusCount].channel;
    statusQueue[statusCount].status := Framing;
    statusCount := statusCount + 1;
  endif;
end;

procedure resetCredit();
begin
  for c: Channel do
    held[c] := 0;
    if CancelLateGrant then
      applying[c] := 0;
    endif;
  endfor;
  if !framingRun then
    runDue := true;
  endif;
end;

-- The decoder drops the lanes and closes the open packets first, and the
-- credit unit clears the counts two clk_core cycles later.
procedure loseLanes();
begin
  while linkCount > 0 do
    popLink();
  endwhile;
  closeOpenPackets();
  if CreditReset then
    resetDue := true;
  else
    startFraming();
  endif;
end;


startstate
begin
  for c: Channel do
    sourceCredit[c] := 0;
    sourceOpen[c] := false;
    held[c] := 0;
    applying[c] := 0;
    interrupted[c] := false;
    owed[c] := false;
    packetOpen[c] := false;
    discarding[c] := false;
    undefine packetStart[c];
    packetStored[c] := 0;
    writePointer[c] := 0;
    fill[c] := 0;
    for s: Segment do
      buffer[c][s] := Free;
    endfor;
  endfor;
  undefine statusQueue;
  statusCount := 0;
  faults := 0;
  losses := 0;
  requestDue := false;
  resetDue := false;
  runDue := false;
  framingRun := false;
  undefine link;
  linkCount := 0;
  undefine writeQueue;
  writeCount := 0;
  undefine pending;
  pendingCount := 0;
  undefine descriptors;
  descriptorCount := 0;
  reading := false;
  undefine current;
  readIndex := 0;
end;


-- Sink: status choice and grant
ruleset c: Channel do
  rule "send Starving or Hungry"
    !framingRun
    & !(SatisfiedBeforeRun & runDue)
    & statusCount < StatusDepth
    & ((canGrant(c, MaxBurst1) & sharedRoom(MaxBurst1))
       | (canGrant(c, MaxBurst2) & sharedRoom(MaxBurst2)))
  ==>
  var grant: Credit;
  begin
    if canGrant(c, MaxBurst1) & sharedRoom(MaxBurst1) then
      statusQueue[statusCount].status := Starving;
      grant := MaxBurst1;
    else
      statusQueue[statusCount].status := Hungry;
      grant := MaxBurst2;
    endif;
    statusQueue[statusCount].channel := c;
    statusCount := statusCount + 1;
    applying[c] := grant;
  end;
endruleset;

-- Sink: apply a grant after its status has left
-- The source cannot act on the status before this, but a credit reset can
-- fall in between.
ruleset c: Channel do
  rule "credit unit applies a grant"
    applying[c] > 0
  ==>
  begin
    held[c] := applying[c];
    applying[c] := 0;
  end;
endruleset;

-- Source: act on the oldest status in flight
rule "source takes a status"
  headReady()
==>
var c: Channel;
begin
  if statusQueue[0].status = Framing then
    -- three framing words in a row: drop open packets, and with the
    -- credit reset the credit of every address
    for d: Channel do
      sourceOpen[d] := false;
      if CreditReset then
        sourceCredit[d] := 0;
      endif;
    endfor;
  elsif statusQueue[0].status = Starving then
    c := statusQueue[0].channel;
    sourceCredit[c] := MaxBurst1;
  else
    c := statusQueue[0].channel;
    if sourceCredit[c] < MaxBurst2 then
      sourceCredit[c] := MaxBurst2;
    endif;
  endif;
  for i: 0..StatusSlots-2 do
    statusQueue[i] := statusQueue[i+1];
  endfor;
  undefine statusQueue[StatusSlots-1];
  statusCount := statusCount - 1;
end;

-- Source: spend one block of credit, at any moment
ruleset c: Channel; eop: boolean do
  rule "source sends a block"
    sourceCredit[c] > 0 & linkCount < LinkDepth
  ==>
  var block: LinkMessage;
  begin
    block.channel := c;
    block.sop := !sourceOpen[c];
    block.eop := eop;
    -- drop a lane that reaches the port during a credit reset
    if !resetting() then
      pushLink(block);
    endif;
    sourceCredit[c] := sourceCredit[c] - 1;
    sourceOpen[c] := !eop;
  end;
endruleset;

-- Sink: take the oldest block off the link
rule "sink takes a block"
  linkCount > 0 & writeCount < WriteQueueSize & !owed[link[0].channel]
==>
var message: LinkMessage;
    c: Channel;
begin
  message := link[0];
  c := message.channel;
  popLink();

  -- charge the block
  if held[c] = 0 then
    error "block arrives with no credit counted";
  endif;
  held[c] := held[c] - 1;

  -- open, continue or discard the packet
  if message.sop then
    if packetOpen[c] then
      error "SOP while a packet is open";
    endif;
    packetOpen[c] := true;
    discarding[c] := false;
    interrupted[c] := false;
    packetStart[c] := writePointer[c];
    packetStored[c] := 0;
  elsif !packetOpen[c] then
    if !interrupted[c] then
      error "block with no open packet";
    endif;
    -- rest of a packet that a fault closed
    return;
  endif;
  if discarding[c] then
    if message.eop then
      packetOpen[c] := false;
      discarding[c] := false;
    endif;
  else
    storeBlock(c, message.eop);
  endif;
end;

-- Link: a DIP-4 error drops the lanes up to the next control word
-- With the credit reset it drops every lane in flight, as the rule below does.
rule "decoder drops a block"
  !CreditReset & faults < MaxFaults & linkCount > 0
==>
begin
  faults := faults + 1;
  popLink();
  closeOpenPackets();
end;

-- Link: link reset, loss of sync, DIP-4 error or STAT_EN cleared
rule "link fault"
  faults < MaxFaults
==>
begin
  faults := faults + 1;
  loseLanes();
end;

-- Source: a DIP-2 error loses the statuses of one pass
rule "source loses a status to a DIP-2 error"
  losses < MaxLosses & headReady() & statusQueue[0].status != Framing
==>
begin
  losses := losses + 1;
  for i: 0..StatusSlots-2 do
    statusQueue[i] := statusQueue[i+1];
  endfor;
  undefine statusQueue[StatusSlots-1];
  statusCount := statusCount - 1;
  requestDue := RequestAfterLoss;
end;

-- Source: request a credit reset by a control word with a wrong DIP-4
rule "source requests a credit reset"
  requestDue
==>
begin
  requestDue := false;
  loseLanes();
end;

-- Credit unit: start the credit reset after the decoder has dropped the lanes
rule "credit unit starts the credit reset"
  resetDue
==>
begin
  resetDue := false;
  resetCredit();
end;

-- Status port: start the framing run a few cycles after the credit reset
rule "status port starts the framing run"
  runDue & statusCount < StatusSlots
==>
begin
  runDue := false;
  startFraming();
end;

-- Status port: end the framing run
-- The run outlasts the source's last lane after its third framing word, so
-- it ends only once the source has taken the run.
rule "status port ends the framing run"
  framingRun & !runDue
  & (!CreditReset | !SourceStopsInTime | !framingInFlight())
==>
begin
  framingRun := false;
end;

-- Packer: write the descriptor of a packet that a fault closed
ruleset c: Channel do
  rule "push a closed packet"
    owed[c] & pendingCount + descriptorCount < DescriptorSlots
  ==>
  begin
    pushDescriptor(c, true);
    owed[c] := false;
  end;
endruleset;

-- Write scheduler: issue the oldest segment
rule "write segment"
  writeCount > 0
==>
var c: Channel;
    s: Segment;
begin
  c := writeQueue[0].channel;
  s := writeQueue[0].segment;
  if buffer[c][s] != Queued then
    error "write to a segment that is not allocated";
  endif;
  buffer[c][s] := Written;
  for i: 0..WriteQueueSize-2 do
    writeQueue[i] := writeQueue[i+1];
  endfor;
  undefine writeQueue[WriteQueueSize-1];
  writeCount := writeCount - 1;
  for i: 0..DescriptorSlots-1 do
    if i < pendingCount & pending[i].ahead > 0 then
      pending[i].ahead := pending[i].ahead - 1;
    endif;
  endfor;
end;

-- Write scheduler: push a descriptor whose segments are all issued
rule "push descriptor"
  pendingCount > 0 & pending[0].ahead = 0
==>
begin
  if descriptorCount = DescriptorSlots then
    error "descriptor queue overflows";
  endif;
  descriptors[descriptorCount] := pending[0].descriptor;
  descriptorCount := descriptorCount + 1;
  for i: 0..DescriptorSlots-2 do
    pending[i] := pending[i+1];
  endfor;
  undefine pending[DescriptorSlots-1];
  pendingCount := pendingCount - 1;
end;

-- Reader: take the next descriptor
rule "read descriptor"
  !reading & descriptorCount > 0
==>
var d: Descriptor;
begin
  d := descriptors[0];
  for i: 0..DescriptorSlots-2 do
    descriptors[i] := descriptors[i+1];
  endfor;
  undefine descriptors[DescriptorSlots-1];
  descriptorCount := descriptorCount - 1;

  -- a sequence number counts the descriptors ahead of it
  if d.sequence != 0 then
    error "frame leaves out of order";
  endif;
  for i: 0..DescriptorSlots-1 do
    if i < descriptorCount then
      descriptors[i].sequence := descriptors[i].sequence - 1;
    endif;
    if i < pendingCount then
      pending[i].descriptor.sequence := pending[i].descriptor.sequence - 1;
    endif;
  endfor;

  -- errored frames release their segments unread
  if d.errored then
    for i: 0..RegionSize-1 do
      if i < d.length then
        releaseSegment(d.channel, wrap(d.start + i));
      endif;
    endfor;
  elsif d.length > 0 then
    reading := true;
    current := d;
    readIndex := 0;
  endif;
end;

-- Reader: read one segment and release it
rule "read segment"
  reading
==>
var s: Segment;
begin
  s := wrap(current.start + readIndex);
  if buffer[current.channel][s] != Written then
    error "read of a segment that is not written";
  endif;
  releaseSegment(current.channel, s);
  readIndex := readIndex + 1;
  if readIndex = current.length then
    reading := false;
    undefine current;
    readIndex := 0;
  endif;
end;


invariant "fill counts the used segments"
  forall c: Channel do fill[c] = segmentsUsed(c) endforall;

invariant "source never holds more than the sink counts"
  resetting()
  | forall c: Channel do
      sourceCredit[c] + blocksInFlight(c) + grantsInFlight(c)
        <= held[c] + applying[c]
    endforall;

invariant "nothing is counted through the framing run"
  running()
  -> linkCount = 0 & forall c: Channel do held[c] = 0 endforall;

invariant "counted credit fits the free segments"
  forall c: Channel do
    held[c] + applying[c] <= RegionSize - fill[c]
  endforall;

invariant "descriptors stay within the queue"
  outstanding() = 0 | resetDue
  | outstanding() + pendingCount + descriptorCount + owedCount() <= DescriptorSlots;

invariant "a queued descriptor has every segment written"
  forall i: 0..DescriptorSlots-1 do
    i < descriptorCount ->
      forall k: Segment do
        k < descriptors[i].length ->
          buffer[descriptors[i].channel][wrap(descriptors[i].start + k)] = Written
      endforall
  endforall;

-- Waive the checks of a stuck address while the source owes its request or
-- the credit unit has not yet cleared the counts.
invariant "credit that nobody holds is not counted"
  requestDue | resetDue
  | forall c: Channel do
      sourceCredit[c] + blocksInFlight(c) + grantsInFlight(c) = 0
      -> held[c] + applying[c] = 0
    endforall;

invariant "a channel with an open packet can be granted again"
  requestDue | resetDue
  | forall c: Channel do
      !(sourceOpen[c] & sourceCredit[c] = 0 & blocksInFlight(c) = 0
        & grantsInFlight(c) = 0
        & packetOpen[c] & !discarding[c] & fill[c] = packetStored[c]
        & !canGrant(c, MaxBurst1) & !canGrant(c, MaxBurst2))
    endforall;

invariant "an address that nobody holds credit for is granted when there is room"
  requestDue | resetDue
  | forall c: Channel do
      !framingRun & !runDue
      & sourceCredit[c] + blocksInFlight(c) + grantsInFlight(c) = 0
      & RegionSize - fill[c] >= MaxBurst2 & sharedRoom(MaxBurst2)
      -> canGrant(c, MaxBurst2)
    endforall;
