`timescale 1ns/1ps

module tb_dict_unit #(
  parameter int MAX_ENTRIES = 4096,
  parameter int CASE_ENTRIES = 2048
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] active_cases,
  input  logic [31:0] req_data,
  input  logic        req_valid,
  output logic        req_ready,
  output logic [63:0] rsp_data,
  output logic [3:0]  rsp_count,
  output logic        rsp_last,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output int          errors
);

  localparam int HASH_SLOTS = 8192;
  localparam int QUEUE_DEPTH = 8;

  // response table, the union of every loaded case
  logic [31:0] entry_word [0:MAX_ENTRIES-1];
  int          entry_length [0:MAX_ENTRIES-1];
  logic [63:0] entry_bytes [0:MAX_ENTRIES*6-1];
  logic [63:0] entry_cases [0:MAX_ENTRIES-1];
  int          entry_total;
  int          hash_slot [0:HASH_SLOTS-1];
  logic [63:0] load_buffer [0:CASE_ENTRIES*7-1];

  // run settings
  int latency_min;
  int latency_max;
  int one_at_a_time;
  int split_percent;
  int ready_percent;
  int gap_percent;
  int long_percent;
  int hold_requests;

  // accepted requests, answered in order
  int     queue_entry [0:QUEUE_DEPTH-1];
  longint queue_accept [0:QUEUE_DEPTH-1];
  longint queue_start [0:QUEUE_DEPTH-1];
  int     queue_beats [0:QUEUE_DEPTH-1];
  int     queue_bytes [0:QUEUE_DEPTH-1];
  int     queue_head;
  int     queue_used;
  int     beat_index;
  bit     answering;
  longint cycle;
  int     requests;
  int     stray_beats;

  initial begin
    entry_total = 0;
    for (int i = 0; i < HASH_SLOTS; i++)
      hash_slot[i] = 0;
    latency_min = 8;
    latency_max = 8;
    one_at_a_time = 0;
    split_percent = 0;
    ready_percent = 100;
    gap_percent = 0;
    long_percent = 0;
    hold_requests = 0;
    queue_head = 0;
    queue_used = 0;
    beat_index = 0;
    answering = 0;
    cycle = 0;
    requests = 0;
    stray_beats = 0;
    errors = 0;
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_data = '0;
    rsp_count = '0;
    rsp_last = 1'b0;
  end

  function automatic int hash_of(input logic [31:0] word);
    logic [31:0] mixed;
    mixed = word ^ (word >> 13);
    mixed = mixed * 32'h9E3779B1;
    return int'(mixed[31:19]);
  endfunction

  function automatic int find_entry(input logic [31:0] word);
    int slot;
    slot = hash_of(word);
    for (int probe = 0; probe < HASH_SLOTS; probe++) begin
      if (hash_slot[slot] == 0)
        return -1;
      if (entry_word[hash_slot[slot] - 1] == word)
        return hash_slot[slot] - 1;
      slot = (slot + 1) % HASH_SLOTS;
    end
    return -1;
  endfunction

  task automatic report(input string message);
    $display("dictionary stand-in error at cycle %0d: %s", cycle, message);
    errors = errors + 1;
  endtask

  task automatic configure(input int minimum, input int maximum, input int serial, input int split, input int ready, input int gaps);
    latency_min = minimum;
    latency_max = maximum;
    one_at_a_time = serial;
    split_percent = split;
    ready_percent = ready;
    gap_percent = gaps;
  endtask

  // a gap inside a response is taken only while every queued response can still end within 64 cycles
  function automatic bit gap_allowed();
    longint finish;
    int slot;
    if (gap_percent == 0 || !answering)
      return 0;
    finish = cycle + 1 - longint'(beat_index);
    for (int i = 0; i < queue_used; i++) begin
      slot = (queue_head + i) % QUEUE_DEPTH;
      finish = finish + longint'(queue_beats[slot]);
      if (finish - queue_accept[slot] > 64)
        return 0;
    end
    return $urandom_range(99) < gap_percent;
  endfunction

  // one case's table: 7 lines an entry, word and count first
  task automatic load(input int case_index, input string file, input int count);
    int found;
    int slot;
    bit same;
    if (count > CASE_ENTRIES) begin
      report($sformatf("%s holds %0d entries, more than %0d", file, count, CASE_ENTRIES));
      return;
    end
    $readmemh(file, load_buffer, 0, count * 7 - 1);
    for (int i = 0; i < count; i++) begin
      found = find_entry(load_buffer[i * 7][31:0]);
      if (found >= 0) begin
        same = entry_length[found] == int'(load_buffer[i * 7][39:32]);
        for (int k = 0; k < 6; k++)
          if (entry_bytes[found * 6 + k] != load_buffer[i * 7 + 1 + k])
            same = 0;
        if (!same)
          report($sformatf("request %08h has different bytes in %s", load_buffer[i * 7][31:0], file));
        entry_cases[found] = entry_cases[found] | (64'd1 << case_index);
      end else if (entry_total >= MAX_ENTRIES) begin
        report("table full");
        return;
      end else begin
        entry_word[entry_total] = load_buffer[i * 7][31:0];
        entry_length[entry_total] = int'(load_buffer[i * 7][39:32]);
        if (entry_length[entry_total] > 48)
          report($sformatf("request %08h has %0d bytes", load_buffer[i * 7][31:0], entry_length[entry_total]));
        for (int k = 0; k < 6; k++)
          entry_bytes[entry_total * 6 + k] = load_buffer[i * 7 + 1 + k];
        entry_cases[entry_total] = 64'd1 << case_index;
        slot = hash_of(load_buffer[i * 7][31:0]);
        while (hash_slot[slot] != 0)
          slot = (slot + 1) % HASH_SLOTS;
        hash_slot[slot] = entry_total + 1;
        entry_total = entry_total + 1;
      end
    end
  endtask

  task automatic accept(input logic [31:0] word);
    int entry;
    int latency;
    int beats;
    int lead;
    int tail;
    int size;
    requests = requests + 1;
    if ($isunknown(word)) begin
      report("request word has unknown bits");
      return;
    end
    if (word[31:23] != 0 || word[4:0] < 4 || word[4:0] > 24 || word[22:16] > 120)
      report($sformatf("request %08h is outside the request format", word));
    entry = find_entry(word);
    if (entry < 0) begin
      report($sformatf("request %08h (length %0d, word %0d, transform %0d) is in no loaded table",
                       word, word[4:0], word[15:5], word[22:16]));
      return;
    end
    if ((entry_cases[entry] & active_cases) == 0)
      report($sformatf("request %08h belongs to no object in flight", word));
    if (queue_used >= 4) begin
      report("more than four requests outstanding");
      return;
    end
    // a longer response carries random bytes after the word, which the lane must drop
    size = entry_length[entry];
    if ($urandom_range(99) < long_percent)
      size = 48 + $urandom_range(16);
    beats = size == 0 ? 1 : (size + 7) / 8;
    if (size % 8 == 0 && size > 0 && $urandom_range(99) < split_percent)
      beats = beats + 1;
    latency = latency_min + $urandom_range(latency_max - latency_min);
    if (latency < beats)
      latency = beats;
    tail = (queue_head + queue_used) % QUEUE_DEPTH;
    queue_entry[tail] = entry;
    queue_accept[tail] = cycle;
    lead = latency - beats;
    queue_start[tail] = cycle + longint'(lead);
    queue_beats[tail] = beats;
    queue_bytes[tail] = size;
    queue_used = queue_used + 1;
  endtask

  task automatic drive_beat();
    int entry;
    int left;
    int position;
    bit last;
    logic [63:0] data;
    entry = queue_entry[queue_head];
    left = queue_bytes[queue_head] - beat_index * 8;
    if (left < 0)
      left = 0;
    last = beat_index == queue_beats[queue_head] - 1;
    data = {$urandom, $urandom};
    for (int i = 0; i < 8; i++) begin
      position = 8 * beat_index + i;
      if (position < entry_length[entry])
        data[8 * i +: 8] = entry_bytes[entry * 6 + position / 8][8 * (position % 8) +: 8];
    end
    rsp_valid <= 1'b1;
    rsp_data <= data;
    rsp_count <= 4'(last ? left : 8);
    rsp_last <= last;
    if (last) begin
      if (cycle + 1 - queue_accept[queue_head] > 64)
        report($sformatf("stand-in answered %0d cycles after the request", cycle + 1 - queue_accept[queue_head]));
      queue_head = (queue_head + 1) % QUEUE_DEPTH;
      queue_used = queue_used - 1;
      answering = 0;
      beat_index = 0;
    end else begin
      answering = 1;
      beat_index = beat_index + 1;
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      queue_used = 0;
      queue_head = 0;
      answering = 0;
      beat_index = 0;
      rsp_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      if (rsp_valid && rsp_ready !== 1'b1)
        report("dict_rsp_ready is low while a response beat is presented");

      if (req_valid === 1'b1 && req_ready)
        accept(req_data);

      if (gap_allowed()) begin
        rsp_valid <= 1'b0;
        rsp_data <= {$urandom, $urandom};
      end else if (answering || (queue_used > 0 && queue_start[queue_head] <= cycle)) begin
        drive_beat();
      end else if (stray_beats > 0 && queue_used == 0) begin
        // a beat with no request outstanding, which the block must drop
        stray_beats = stray_beats - 1;
        rsp_valid <= 1'b1;
        rsp_data <= {$urandom, $urandom};
        rsp_count <= 4'($urandom_range(8));
        rsp_last <= 1'b1;
      end else begin
        rsp_valid <= 1'b0;
        rsp_data <= {$urandom, $urandom};
        rsp_count <= 4'($urandom_range(15));
        rsp_last <= 1'($urandom);
      end

      if (hold_requests != 0)
        req_ready <= 1'b0;
      else if (one_at_a_time != 0)
        req_ready <= queue_used == 0 && !(req_valid === 1'b1 && req_ready);
      else if (ready_percent >= 100)
        req_ready <= 1'b1;
      else
        req_ready <= $urandom_range(99) < ready_percent;
    end
  end

endmodule
