-- Render pipeline model

const
  -- FAULT seeds one known bug for a counterexample run (0 is the design)
  FAULT: 0;

  -- Cycles from read issue to the old word, macro access plus capture register
  LATENCY: 2;

  WORDS: 2;
  VALUES: 4;

type
  Word: 0..WORDS-1;
  Value: 0..VALUES-1;
  Stage: 0..LATENCY-1;

  Read: record
    valid: boolean;
    word: Word;
    expected: Value;
    data: Value;
  end;

  Write: record
    valid: boolean;
    word: Word;
    data: Value;
  end;

var
  -- render buffer words and the pipeline registers
  memory: array [Word] of Value;
  reads: array [Stage] of Read;
  writes: array [Stage] of Write;

  -- read-modify-writes issued to each word, modulo VALUES
  issued: array [Word] of Value;

-- Old word of the read leaving the pipeline

function old_word(read: Read): Value;
var result: Value;
begin
  result := read.data;
  if FAULT = 2 then
    return result;
  end;
  if FAULT = 1 then
    for s := 0 to LATENCY-1 do
      if writes[s].valid & writes[s].word = read.word then
        result := writes[s].data;
      end;
    end;
    return result;
  end;
  if FAULT = 3 then
    if writes[0].valid & writes[0].word = read.word then
      result := writes[0].data;
    end;
    return result;
  end;

  -- take the youngest write in flight to the same word
  for s := LATENCY-1 to 0 by -1 do
    if writes[s].valid & writes[s].word = read.word then
      result := writes[s].data;
    end;
  end;
  return result;
end;

startstate "reset"
begin
  for w: Word do
    memory[w] := 0;
    issued[w] := 0;
  end;
  for s: Stage do
    undefine reads[s];
    reads[s].valid := false;
    undefine writes[s];
    writes[s].valid := false;
  end;
end;

-- One clock cycle, with an optional read issue

ruleset issue: boolean; word: Word; collision: Value do
  rule "cycle"
    issue | (word = 0 & collision = 0)
  ==>
  var leaving: Read; write: Write; entering: Read;
  begin
    -- modify the word leaving the read pipeline
    leaving := reads[LATENCY-1];
    undefine write;
    write.valid := false;
    if leaving.valid then
      if old_word(leaving) != leaving.expected then
        error "read misses the latest earlier write to its word";
      end;
      write.valid := true;
      write.word := leaving.word;
      write.data := (old_word(leaving) + 1) % VALUES;
    end;

    -- sample the macro, undefined when the write-back hits the same word
    undefine entering;
    entering.valid := false;
    if issue then
      entering.valid := true;
      entering.word := word;
      entering.expected := issued[word];
      if write.valid & write.word = word then
        entering.data := collision;
      else
        entering.data := memory[word];
      end;
      issued[word] := (issued[word] + 1) % VALUES;
    end;

    -- clock edge
    if write.valid then
      memory[write.word] := write.data;
    end;
    for s := LATENCY-1 to 1 by -1 do
      reads[s] := reads[s-1];
      writes[s] := writes[s-1];
    end;
    reads[0] := entering;
    writes[0] := write;
  end;
endruleset;
