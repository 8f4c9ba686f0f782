-- Left out: six of the eight combiners and banks, beats of four words (a beat here is one word
-- in one bank), frames of more than four cells and words, the spacing of ten cells between the
-- words of one column (here a column closes a word every one or two cells, which loads the
-- queues harder than the rtl can), the group table contents beyond the natural and reversed
-- order, the read sequencer's early walk and its flush, the time deinterleaver (a poisoned
-- cell comes only on direct frames), resets, and an output fifo deeper than one entry with its
-- credits (one fifo entry and two credits here against four and five).

const
  SLOTS: 2;
  BANKS: 2;
  COLUMNS: 2;

  -- the rtl's depth; with two entries a head that loses to a read and then to the other
  -- combiner's head on its owed cycle meets a third word from the next frame's first cell
  QUEUE_DEPTH: 4;
  WORDS: 4;
  ROWS: 4;
  LAYOUTS: 4;
  OUTPUT_FIFO_DEPTH: 1;

  -- a credit returns when its beat enters the output register, so one credit more than the
  -- fifo holds is safe only because the beat aligner keeps a beat while the fifo is full
  CREDITS: OUTPUT_FIFO_DEPTH + 1;

  -- a discarded frame leaves words in the queues that would write into the next owner
  CANCEL_BAD_FRAME: true;

  -- a direct frame that closes a word on every cell keeps its one combiner's queue growing
  -- while reads take its banks; it stands for direct mode at order 6 or more
  DIRECT_EVERY_CELL: false;

  NO_WORD: WORDS;

  -- frames are numbered from the next one to be delivered, so the numbers shift down when a
  -- frame leaves; the output register and two credits can hold the beats of two short frames
  -- whose slots are already free, and each slot holds one more
  FRAME_IDS: 4;

  -- longest wait of a beat that has a credit but finds its bank busy, and of a queue head
  READ_WAIT_LIMIT: 2;
  WRITE_WAIT_LIMIT: 3;

type
  slot_t: 0..SLOTS - 1;
  bank_t: 0..BANKS - 1;
  column_t: 0..COLUMNS - 1;
  word_t: 0..WORDS - 1;
  word_or_none_t: 0..WORDS;
  row_t: 0..ROWS - 1;
  mask_t: 0..3;
  half_t: 0..1;
  layout_t: 0..LAYOUTS - 1;
  table_t: 0..1;
  cell_t: 0..WORDS;
  generation_t: 0..1;
  frame_id_t: 0..FRAME_IDS - 1;
  frame_count_t: 0..FRAME_IDS;
  count_t: 0..QUEUE_DEPTH;
  fifo_count_t: 0..OUTPUT_FIFO_DEPTH;
  credit_t: 0..CREDITS;
  slot_state_t: enum { FREE, WRITING, FULL, READING };

  entry_t: record
    word: word_t;
    mask: mask_t;
    slot: slot_t;
    bank: bank_t;
    generation: generation_t;
  end;

  write_command_t: record
    valid: boolean;
    row: row_t;
    mask: mask_t;
    slot: slot_t;
    generation: generation_t;
  end;

  beat_t: record
    valid: boolean;
    frame: frame_id_t;
    index: word_t;
    last: boolean;
  end;

  read_command_t: record
    valid: boolean;
    bank: bank_t;
    row: row_t;
    slot: slot_t;
    generation: generation_t;
    beat: beat_t;
  end;

  slot_info_t: record
    state: slot_state_t;
    generation: generation_t;
    layout: layout_t;
    table: table_t;
    frame: frame_id_t;
  end;

var
  -- write side
  writing: boolean;
  write_slot: slot_t;
  write_layout: layout_t;
  write_table: table_t;
  write_poison: boolean;
  write_cell: cell_t;
  write_pointer: slot_t;
  completed: frame_count_t;
  slots: array [slot_t] of slot_info_t;

  -- combiner queues and bank ports
  queue: array [column_t] of array [0..QUEUE_DEPTH - 1] of entry_t;
  queue_count: array [column_t] of count_t;
  priority: array [bank_t] of column_t;
  write_owed: array [bank_t] of boolean;
  write_command: array [bank_t] of write_command_t;
  memory: array [bank_t] of array [row_t] of array [half_t] of generation_t;

  -- read side
  reading: boolean;
  read_slot: slot_t;
  read_beat: word_t;
  read_pointer: slot_t;
  read_command: read_command_t;
  sampled: beat_t;
  captured: beat_t;
  aligned: beat_t;
  credits: credit_t;
  credit_return: boolean;
  fifo: array [0..OUTPUT_FIFO_DEPTH - 1] of beat_t;
  fifo_count: fifo_count_t;
  output: beat_t;
  expected_index: word_t;

  -- progress
  read_wait: 0..READ_WAIT_LIMIT;
  write_wait: array [column_t] of 0..WRITE_WAIT_LIMIT;

-- layouts
-- 0: two columns of four cells, no twist, equal skews (both columns hit one bank)
-- 1: two columns of four cells, column 1 twisted by one, skews 0 and 1
-- 2: two columns of three cells, column 1 twisted by one, so word 1 closes in both at t = 2
-- 3: direct mode into combiner 0, one word every second cell (or every cell)

function cells(layout: layout_t): cell_t;
begin
  if layout = 2 then
    return 3;
  end;
  return 4;
end;

function frame_words(layout: layout_t): cell_t;
begin
  if layout = 2 then
    return 3;
  end;
  if layout = 3 & !DIRECT_EVERY_CELL then
    return 2;
  end;
  return 4;
end;

function closed_word(layout: layout_t; cell: cell_t; column: column_t): word_or_none_t;
begin
  switch layout
  case 0:
    if cell = 1 then return (column = 0) ? 0 : 2; end;
    if cell = 3 then return (column = 0) ? 1 : 3; end;
  case 1:
    if column = 0 & cell = 1 then return 0; end;
    if column = 0 & cell = 3 then return 1; end;
    if column = 1 & cell = 0 then return 2; end;
    if column = 1 & cell = 2 then return 3; end;
    if column = 1 & cell = 3 then return 2; end;
  case 2:
    if column = 0 & cell = 1 then return 0; end;
    if column = 0 & cell = 2 then return 1; end;
    if column = 1 & cell = 1 then return 2; end;
    if column = 1 & cell = 2 then return 1; end;
  case 3:
    if column = 0 & DIRECT_EVERY_CELL then return cell; end;
    if column = 0 & cell % 2 = 1 then return cell / 2; end;
  end;
  return NO_WORD;
end;

function closed_mask(layout: layout_t; cell: cell_t; column: column_t): mask_t;
begin
  -- partial words: the twisted start and its closing half, and the word split between columns
  if layout = 1 & column = 1 & cell = 0 then return 2; end;
  if layout = 1 & column = 1 & cell = 3 then return 1; end;
  if layout = 2 & column = 0 & cell = 2 then return 1; end;
  if layout = 2 & column = 1 & cell = 2 then return 2; end;
  return 3;
end;

function layout_table(layout: layout_t): table_t;
begin
  -- layouts 1 and 2 are read through the reversed table
  if layout = 1 | layout = 2 then
    return 1;
  end;
  return 0;
end;

function bank_of(layout: layout_t; word: word_t): bank_t;
begin
  -- rows of two words, bank = (word mod 2 + skew of the row's segment) mod 2
  if layout = 1 & word >= 2 then
    return (word + 1) % 2;
  end;
  return word % 2;
end;

function has_half(mask: mask_t; half: half_t): boolean;
begin
  if half = 0 then
    return mask % 2 = 1;
  end;
  return mask >= 2;
end;

function mask_union(first: mask_t; second: mask_t): mask_t;
begin
  if first = second then
    return first;
  end;
  return 3;
end;

function row_of(slot: slot_t; word: word_t): row_t;
begin
  return slot * 2 + word / 2;
end;

function table_word(layout: layout_t; table: table_t; index: word_t): word_t;
begin
  if table = 0 then
    return index;
  end;
  return frame_words(layout) - 1 - index;
end;

procedure forget_slot(slot: slot_t);
begin
  for bank: bank_t do
    for half: half_t do
      undefine memory[bank][row_of(slot, 0)][half];
      undefine memory[bank][row_of(slot, 2)][half];
    end;
  end;
end;

procedure free_slot(slot: slot_t);
begin
  slots[slot].state := FREE;
  undefine slots[slot].layout;
  undefine slots[slot].table;
  undefine slots[slot].frame;
  forget_slot(slot);
end;

procedure cancel_slot(slot: slot_t);
var kept: count_t;
begin
  for column: column_t do
    kept := 0;
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < queue_count[column] then
        if queue[column][i].slot != slot then
          queue[column][kept] := queue[column][i];
          kept := kept + 1;
        end;
      end;
    end;
    for i := 0 to QUEUE_DEPTH - 1 do
      if i >= kept then
        undefine queue[column][i];
      end;
    end;
    queue_count[column] := kept;
    if kept = 0 then
      write_wait[column] := 0;
    end;
  end;
end;

procedure push_words(layout: layout_t; cell: cell_t; slot: slot_t);
var word: word_or_none_t;
begin
  for column: column_t do
    word := closed_word(layout, cell, column);
    if word != NO_WORD then
      assert queue_count[column] < QUEUE_DEPTH "queue overflow";
      queue[column][queue_count[column]].word := word;
      queue[column][queue_count[column]].mask := closed_mask(layout, cell, column);
      queue[column][queue_count[column]].slot := slot;
      queue[column][queue_count[column]].bank := bank_of(layout, word);
      queue[column][queue_count[column]].generation := slots[slot].generation;
      queue_count[column] := queue_count[column] + 1;
    end;
  end;
end;

procedure pop_head(column: column_t);
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i + 1 < QUEUE_DEPTH then
      queue[column][i] := queue[column][i + 1];
    else
      undefine queue[column][i];
    end;
  end;
  queue_count[column] := queue_count[column] - 1;
end;

function slot_bank_pending(slot: slot_t; bank: bank_t): boolean;
begin
  for column: column_t do
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < queue_count[column] then
        if queue[column][i].slot = slot & queue[column][i].bank = bank then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function head_targets(bank: bank_t): boolean;
begin
  for column: column_t do
    if queue_count[column] > 0 then
      if queue[column][0].bank = bank then
        return true;
      end;
    end;
  end;
  return false;
end;

function slot_referenced(slot: slot_t): boolean;
begin
  for column: column_t do
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < queue_count[column] then
        if queue[column][i].slot = slot then
          return true;
        end;
      end;
    end;
  end;
  for b: bank_t do
    if write_command[b].valid & write_command[b].slot = slot then
      return true;
    end;
  end;
  return read_command.valid & read_command.slot = slot;
end;

procedure shift_beat(var beat: beat_t);
begin
  if beat.valid then
    assert beat.frame > 0 "frame order";
    beat.frame := beat.frame - 1;
  end;
end;

procedure shift_frames();
begin
  completed := completed - 1;
  for slot: slot_t do
    if slots[slot].state = FULL | slots[slot].state = READING then
      assert slots[slot].frame > 0 "frame order";
      slots[slot].frame := slots[slot].frame - 1;
    end;
  end;
  if read_command.valid then
    shift_beat(read_command.beat);
  end;
  shift_beat(sampled);
  shift_beat(captured);
  shift_beat(aligned);
  for i := 0 to OUTPUT_FIFO_DEPTH - 1 do
    shift_beat(fifo[i]);
  end;
  shift_beat(output);
end;

function empty_beat(): beat_t;
var beat: beat_t;
begin
  undefine beat;
  beat.valid := false;
  return beat;
end;

startstate
begin
  writing := false;
  undefine write_slot;
  undefine write_layout;
  undefine write_table;
  undefine write_poison;
  undefine write_cell;
  write_pointer := 0;
  completed := 0;
  for slot: slot_t do
    undefine slots[slot];
    slots[slot].generation := 0;
    free_slot(slot);
  end;
  for column: column_t do
    undefine queue[column];
    queue_count[column] := 0;
  end;
  for bank: bank_t do
    priority[bank] := 0;
    write_owed[bank] := false;
    undefine write_command[bank];
    write_command[bank].valid := false;
  end;
  reading := false;
  undefine read_slot;
  undefine read_beat;
  read_pointer := 0;
  undefine read_command;
  read_command.valid := false;
  sampled := empty_beat();
  captured := empty_beat();
  aligned := empty_beat();
  credits := CREDITS;
  credit_return := false;
  for i := 0 to OUTPUT_FIFO_DEPTH - 1 do
    fifo[i] := empty_beat();
  end;
  fifo_count := 0;
  output := empty_beat();
  expected_index := 0;
  read_wait := 0;
  for column: column_t do
    write_wait[column] := 0;
  end;
end;

-- west cell: 0 idle, 1 cell of the frame, 2 start of a frame; a frame's cells come one per
-- cycle, so idle cycles fall only between frames, and only direct frames carry a poisoned cell
ruleset cell_kind: 0..2; layout: layout_t; poison: boolean;
        grp_ready: boolean; table_ready: boolean do
rule "clock"
  (cell_kind = 2 | layout = 0) & (!poison | (cell_kind = 2 & layout = 3))
  & (cell_kind != 1 | writing) & (cell_kind != 0 | !writing)
  & (grp_ready | output.valid)
  & (table_ready | (!reading & slots[read_pointer].state = FULL))
==>
var
  granted: array [column_t] of boolean;
  next_write: array [bank_t] of write_command_t;
  winner: column_t;
  other: column_t;
  head_present: array [bank_t] of boolean;
  write_busy: array [bank_t] of boolean;
  read_request: array [bank_t] of boolean;
  issue: boolean;
  starting: boolean;
  slot: slot_t;
  word: word_t;
  bank: bank_t;
  beat: beat_t;
  next_read: read_command_t;
  push: boolean;
  pop: boolean;
  load: boolean;
  available: boolean;
  fifo_empty: boolean;
  next_entry: beat_t;
  next_sampled: beat_t;
  delivered: boolean;
begin
  delivered := false;

  -- owed banks on the registered queue heads
  for b: bank_t do
    head_present[b] := head_targets(b);
    write_busy[b] := head_present[b] & write_owed[b];
    read_request[b] := false;
  end;

  -- read issue: reads win a bank, except one owed to a head that lost to a read last cycle,
  -- and wait for every queued word of their own slot
  issue := false;
  if !reading & !(slots[read_pointer].state = FULL & table_ready) then
    read_wait := 0;
  end;
  starting := false;
  undefine next_read;
  next_read.valid := false;
  if reading then
    slot := read_slot;
  else
    slot := read_pointer;
    starting := slots[slot].state = FULL & table_ready;
  end;
  if reading | starting then
    if starting then
      word := table_word(slots[slot].layout, slots[slot].table, 0);
      beat.index := 0;
    else
      word := table_word(slots[slot].layout, slots[slot].table, read_beat);
      beat.index := read_beat;
    end;
    bank := bank_of(slots[slot].layout, word);
    if (credits > 0 | credit_return) & (write_busy[bank] | slot_bank_pending(slot, bank)) then
      assert read_wait < READ_WAIT_LIMIT "beat starved by writes";
      read_wait := read_wait + 1;
    else
      read_wait := 0;
    end;
    if !write_busy[bank] & !slot_bank_pending(slot, bank) & (credits > 0 | credit_return) then
      issue := true;
      read_request[bank] := true;
      beat.valid := true;
      beat.frame := slots[slot].frame;
      beat.last := beat.index = frame_words(slots[slot].layout) - 1;
      next_read.valid := true;
      next_read.bank := bank;
      next_read.row := row_of(slot, word);
      next_read.slot := slot;
      next_read.generation := slots[slot].generation;
      next_read.beat := beat;
    end;
  end;

  -- bank arbitration: a head writes when no read takes its bank
  for column: column_t do
    granted[column] := false;
  end;
  for b: bank_t do
    undefine next_write[b];
    next_write[b].valid := false;
    if head_present[b] & !read_request[b] then
      winner := priority[b];
      if queue_count[winner] = 0 then
        winner := 1 - priority[b];
      elsif queue[winner][0].bank != b then
        winner := 1 - priority[b];
      end;
      other := 1 - winner;
      granted[winner] := true;
      next_write[b].valid := true;
      next_write[b].row := row_of(queue[winner][0].slot, queue[winner][0].word);
      next_write[b].mask := queue[winner][0].mask;
      next_write[b].slot := queue[winner][0].slot;
      next_write[b].generation := queue[winner][0].generation;

      -- a second head on the same row is the other half of the same word
      if queue_count[other] > 0 then
        if queue[other][0].bank = b & queue[other][0].slot = queue[winner][0].slot
           & queue[other][0].word = queue[winner][0].word then
          assert queue[other][0].generation = queue[winner][0].generation "merge across frames";
          granted[other] := true;
          next_write[b].mask := mask_union(next_write[b].mask, queue[other][0].mask);
        end;
      end;
      priority[b] := other;
    end;
    write_owed[b] := head_present[b] & read_request[b];
  end;

  -- sram writes at this edge
  for b: bank_t do
    if write_command[b].valid then
      for half: half_t do
        if has_half(write_command[b].mask, half) then
          if write_command[b].generation != slots[write_command[b].slot].generation then
            assert slots[write_command[b].slot].state != READING "write into a slot being read";
            assert isundefined(memory[b][write_command[b].row][half])
              | memory[b][write_command[b].row][half] != slots[write_command[b].slot].generation
              "stale write over data of the owner";
          end;
          memory[b][write_command[b].row][half] := write_command[b].generation;
        end;
      end;
    end;
  end;

  -- sram read sampled at this edge
  if read_command.valid then
    for half: half_t do
      assert !isundefined(memory[read_command.bank][read_command.row][half])
        "read before the last write of the word";
      assert memory[read_command.bank][read_command.row][half] = read_command.generation
        "read of stale data";
    end;
    next_sampled := read_command.beat;
    if read_command.beat.last then
      free_slot(read_command.slot);
    end;
  else
    next_sampled := empty_beat();
  end;

  -- east transfer
  if output.valid & grp_ready then
    assert output.frame = 0 "frame order";
    assert output.index = expected_index "beat order";
    if output.last then
      delivered := true;
      expected_index := 0;
    else
      expected_index := expected_index + 1;
    end;
  end;

  -- output fifo, bypassed when empty, and the output register
  fifo_empty := fifo_count = 0;
  push := aligned.valid & fifo_count < OUTPUT_FIFO_DEPTH;
  load := !output.valid | grp_ready;
  available := !fifo_empty | push;
  pop := load & available;
  if fifo_empty then
    next_entry := aligned;
  else
    next_entry := fifo[0];
  end;
  if pop & !fifo_empty then
    for i := 0 to OUTPUT_FIFO_DEPTH - 1 do
      if i + 1 < OUTPUT_FIFO_DEPTH then
        fifo[i] := fifo[i + 1];
      else
        fifo[i] := empty_beat();
      end;
    end;
    fifo_count := fifo_count - 1;
  end;
  if push & !(pop & fifo_empty) then
    fifo[fifo_count] := aligned;
    fifo_count := fifo_count + 1;
  end;
  if load then
    if pop then
      output := next_entry;
    else
      output := empty_beat();
    end;
  end;

  -- credits, returned by a registered pulse
  if issue & !credit_return then
    credits := credits - 1;
  elsif !issue & credit_return then
    credits := credits + 1;
  end;
  credit_return := pop;

  -- beat aligner, which keeps its beat while the fifo is full
  assert !captured.valid | !aligned.valid | push "beat overwritten in the aligner";
  if captured.valid then
    aligned := captured;
  elsif push then
    aligned := empty_beat();
  end;

  -- read pipeline and bank command registers
  captured := sampled;
  sampled := next_sampled;
  read_command := next_read;
  write_command := next_write;

  -- queues: pops of the granted heads
  for column: column_t do
    if granted[column] then
      pop_head(column);
      write_wait[column] := 0;
    elsif queue_count[column] > 0 then
      assert write_wait[column] < WRITE_WAIT_LIMIT "queue head starved";
      write_wait[column] := write_wait[column] + 1;
    end;
  end;

  -- frame tracking and pushes of the cell's words
  if cell_kind = 2 then
    if writing then
      free_slot(write_slot);
      cancel_slot(write_slot);
      writing := false;
    end;
    if slots[write_pointer].state = FREE then
      writing := true;
      write_slot := write_pointer;
      write_layout := layout;
      write_table := layout_table(layout);
      write_poison := poison;
      write_cell := 0;
      slots[write_slot].state := WRITING;
      slots[write_slot].generation := 1 - slots[write_slot].generation;
      forget_slot(write_slot);
    end;
  end;
  if cell_kind != 0 & writing then
    push_words(write_layout, write_cell, write_slot);
    write_cell := write_cell + 1;
    if write_cell = cells(write_layout) then
      writing := false;
      if write_poison then
        free_slot(write_slot);
        if CANCEL_BAD_FRAME then
          cancel_slot(write_slot);
        end;
      else
        slots[write_slot].state := FULL;
        slots[write_slot].layout := write_layout;
        slots[write_slot].table := write_table;
        assert completed < FRAME_IDS "too many frames in flight";
        slots[write_slot].frame := completed;
        completed := completed + 1;
        write_pointer := 1 - write_pointer;
      end;
    end;
  end;
  if !writing then
    undefine write_slot;
    undefine write_layout;
    undefine write_table;
    undefine write_poison;
    undefine write_cell;
  end;

  for column: column_t do
    if queue_count[column] = 0 then
      write_wait[column] := 0;
    end;
  end;

  -- read frame progress
  if issue then
    if starting then
      slots[slot].state := READING;
      reading := true;
      read_slot := slot;
      read_pointer := 1 - read_pointer;
      read_beat := 0;
    end;
    if beat.last then
      reading := false;
      undefine read_slot;
      undefine read_beat;
    else
      read_beat := read_beat + 1;
    end;
  end;

  if delivered then
    shift_frames();
  end;

  -- a free slot that nothing refers to has no generation of its own
  for s: slot_t do
    if slots[s].state = FREE & !slot_referenced(s) then
      slots[s].generation := 0;
      forget_slot(s);
    end;
  end;
end;
end;

invariant "queued words belong to a slot being filled or read"
  forall column: column_t do
    forall i: 0..QUEUE_DEPTH - 1 do
      i >= queue_count[column]
      | queue[column][i].generation != slots[queue[column][i].slot].generation
      | slots[queue[column][i].slot].state != FREE
    end
  end;

invariant "credits cover the beats in flight"
  credits + (read_command.valid ? 1 : 0) + (sampled.valid ? 1 : 0) + (captured.valid ? 1 : 0)
    + (aligned.valid ? 1 : 0) + fifo_count + (credit_return ? 1 : 0) = CREDITS;
