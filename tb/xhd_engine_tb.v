`timescale 1ns/1ps

module xhd_engine_tb;

  localparam integer JOB_LIMIT = 1024;
  localparam integer FRAME_LIMIT = 16384;
  localparam integer IN_LIMIT = 1 << 23;
  localparam integer OUT_LIMIT = 1 << 24;
  localparam integer SLOT_LIMIT = 4096;
  localparam integer PROGRESS_LIMIT = 40000;

  // limits of the rates
  localparam integer FIRST_BEAT_LIMIT = 730;
  localparam integer CHUNK_GAP_LIMIT = 20;
  localparam integer JOB_GAP_LIMIT = 24;

  // clock and reset
  reg clk;
  reg rst_n;
  reg test_mode = 1'b0;
  real period_ns;
  real clk_high;
  real clk_low;

  // engine ports
  reg cmd_valid = 0;
  wire cmd_ready;
  reg [3:0] cmd_tag = 0;
  reg [23:0] cmd_size = 0;
  reg [8:0] cmd_frames = 0;
  reg in_valid = 0;
  wire in_ready;
  reg [63:0] in_data = 0;
  reg [3:0] in_count = 0;
  reg in_last = 0;
  wire out_valid;
  reg out_ready = 0;
  wire [127:0] out_data;
  wire [4:0] out_count;
  wire [3:0] out_tag;
  wire out_last;
  wire [2:0] out_status;
  wire [3:0] scan_out;

  xhd_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_tag    (cmd_tag),
    .cmd_size   (cmd_size),
    .cmd_frames (cmd_frames),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_count   (in_count),
    .in_last    (in_last),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_count  (out_count),
    .out_tag    (out_tag),
    .out_last   (out_last),
    .out_status (out_status)
  );

  // case data
  reg [31:0] file_word [0:8*JOB_LIMIT];
  reg [31:0] frame_length [0:FRAME_LIMIT-1];
  reg [7:0] in_byte [0:IN_LIMIT-1];
  reg [7:0] out_byte [0:OUT_LIMIT-1];
  int job_total = 0;
  int frame_total = 0;
  int in_total = 0;
  int out_total = 0;
  reg [3:0] job_tag [0:JOB_LIMIT-1];
  int job_size [0:JOB_LIMIT-1];
  int job_frames [0:JOB_LIMIT-1];
  int job_first_frame [0:JOB_LIMIT-1];
  int job_in_offset [0:JOB_LIMIT-1];
  int job_status [0:JOB_LIMIT-1];
  int job_count [0:JOB_LIMIT-1];
  int job_out_offset [0:JOB_LIMIT-1];
  int job_in_length [0:JOB_LIMIT-1];

  // slots: one entry of the command sequence each
  int slot_total = 0;
  int slot_job [0:SLOT_LIMIT-1];
  reg [3:0] slot_tag [0:SLOT_LIMIT-1];
  longint slot_present [0:SLOT_LIMIT-1];
  longint slot_accept [0:SLOT_LIMIT-1];
  longint slot_final [0:SLOT_LIMIT-1];
  longint slot_first_beat [0:SLOT_LIMIT-1];
  longint slot_last_beat [0:SLOT_LIMIT-1];

  // edge at which each beat of the job being delivered was taken
  localparam integer BEAT_LIMIT = 8192;
  longint beat_cycle [0:BEAT_LIMIT-1];

  // traffic state
  string test;
  longint cycle = 0;
  int slot_next = 0;
  int cmd_slot = -1;
  int held [$];
  int feed [$];
  int feed_frame = 0;
  int feed_offset = 0;
  int feed_position = 0;
  int in_slot = -1;
  bit in_final = 0;
  int out_position = 0;
  int slots_done = 0;
  longint bytes_out = 0;
  longint first_cmd_cycle = -1;
  longint last_beat_cycle = -1;
  int reset_edges = 0;
  bit released = 0;
  int high_edges = 0;
  bit reset_pulse = 0;
  longint idle_cycles = 0;
  bit out_wait = 0;
  reg [127:0] wait_data = 0;
  reg [4:0] wait_count = 0;
  reg [3:0] wait_tag = 0;
  reg wait_last = 0;
  reg [2:0] wait_status = 0;

  // traffic settings
  bit cmd_hold = 0;
  bit feed_on_present = 0;
  bit offer_in_reset = 0;
  int out_ready_percent = 100;
  int out_stall_period = 0;
  int out_stall_length = 0;
  int out_stall_left = 0;
  int feed_percent = 100;
  int feed_gap_period = 0;
  int feed_gap_length = 0;
  int feed_gap_left = 0;
  int feed_frame_gap = 0;
  int frame_padding = 0;
  longint watchdog_cycles = 2000000;

  task automatic fail(input string message);
    $display("cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  // case files

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_set(input string name, output int first, output int count);
    string prefix;
    int frame_base;
    int in_base;
    int out_base;
    int frame_end;
    int in_end;
    int out_end;
    int j;
    int k;
    int length;

    prefix = {"tests/cases/", name};
    if (!file_exists({prefix, ".jobs.hex"}) || !file_exists({prefix, ".frames.hex"})
        || !file_exists({prefix, ".in.hex"}) || !file_exists({prefix, ".out.hex"}))
      fail($sformatf("case set %s is missing", name));
    for (k = 0; k <= 8 * JOB_LIMIT; k++)
      file_word[k] = 0;
    $readmemh({prefix, ".jobs.hex"}, file_word);
    count = file_word[0];
    first = job_total;
    if (count < 1 || job_total + count > JOB_LIMIT)
      fail($sformatf("case set %s holds %0d jobs", name, count));

    frame_base = frame_total;
    in_base = in_total;
    out_base = out_total;
    frame_end = 0;
    out_end = 0;
    for (j = 0; j < count; j++) begin
      job_tag[first + j] = file_word[1 + 8 * j][3:0];
      job_size[first + j] = file_word[2 + 8 * j];
      job_frames[first + j] = file_word[3 + 8 * j];
      job_first_frame[first + j] = frame_base + file_word[4 + 8 * j];
      job_in_offset[first + j] = in_base + file_word[5 + 8 * j];
      job_status[first + j] = file_word[6 + 8 * j];
      job_count[first + j] = file_word[7 + 8 * j];
      job_out_offset[first + j] = out_base + file_word[8 + 8 * j];
      if (file_word[4 + 8 * j] + file_word[3 + 8 * j] > frame_end)
        frame_end = file_word[4 + 8 * j] + file_word[3 + 8 * j];
      if (file_word[8 + 8 * j] + file_word[7 + 8 * j] > out_end)
        out_end = file_word[8 + 8 * j] + file_word[7 + 8 * j];
    end
    if (frame_base + frame_end > FRAME_LIMIT || out_base + out_end > OUT_LIMIT)
      fail($sformatf("case set %s does not fit the bench arrays", name));
    $readmemh({prefix, ".frames.hex"}, frame_length, frame_base);

    in_end = 0;
    for (j = first; j < first + count; j++) begin
      length = 0;
      for (k = 0; k < job_frames[j]; k++) begin
        if (frame_length[job_first_frame[j] + k] < 1)
          fail($sformatf("case set %s job %0d has an empty frame", name, j - first));
        length += frame_length[job_first_frame[j] + k];
      end
      job_in_length[j] = length;
      if (job_in_offset[j] - in_base + length > in_end)
        in_end = job_in_offset[j] - in_base + length;
      if (job_size[j] < 1 || job_size[j] > 24'hFFFFFF || job_frames[j] < 1 || job_frames[j] > 511
          || job_count[j] > job_size[j] || job_status[j] > 5
          || (job_status[j] == 0 && job_count[j] != job_size[j]))
        fail($sformatf("case set %s job %0d is not a valid job", name, j - first));
    end
    if (in_base + in_end > IN_LIMIT)
      fail($sformatf("case set %s does not fit the bench arrays", name));
    $readmemh({prefix, ".in.hex"}, in_byte, in_base);
    if (out_end > 0)
      $readmemh({prefix, ".out.hex"}, out_byte, out_base);

    job_total += count;
    frame_total = frame_base + frame_end;
    in_total = in_base + in_end;
    out_total = out_base + out_end;
  endtask

  // command sequence

  function automatic int add_slot(input int job);
    if (slot_total >= SLOT_LIMIT) begin
      $display("BENCH FAIL");
      $fatal(1, "more than %0d slots", SLOT_LIMIT);
    end
    slot_job[slot_total] = job;
    slot_tag[slot_total] = slot_total[3:0];
    slot_present[slot_total] = -1;
    slot_accept[slot_total] = -1;
    slot_final[slot_total] = -1;
    slot_first_beat[slot_total] = -1;
    slot_last_beat[slot_total] = -1;
    slot_total++;
    return slot_total - 1;
  endfunction

  function automatic bit traffic_idle();
    return slot_next == slot_total && cmd_slot < 0 && held.size() == 0 && feed.size() == 0;
  endfunction

  // input transfers

  // padding after a good job's frame is discarded with the rest of the frame
  task automatic next_transfer(output bit found);
    int slot;
    int job;
    int stored;
    int length;
    int count;
    reg [63:0] data;
    int k;

    found = 0;
    if (feed.size() == 0)
      return;
    slot = feed[0];
    job = slot_job[slot];
    stored = frame_length[job_first_frame[job] + feed_frame];
    length = stored + (job_status[job] == 0 ? frame_padding : 0);
    count = length - feed_offset;
    if (count > 8)
      count = 8;
    data = 64'd0;
    for (k = 0; k < count; k++)
      if (feed_offset + k < stored) begin
        data[8*k +: 8] = in_byte[feed_position];
        feed_position++;
      end
      else
        data[8*k +: 8] = $urandom;
    in_valid <= 1'b1;
    in_data <= data;
    in_count <= count[3:0];
    in_last <= (feed_offset + count == length);
    in_slot = slot;
    in_final = (feed_offset + count == length) && (feed_frame == job_frames[job] - 1);
    feed_offset += count;
    if (feed_offset == length) begin
      feed_offset = 0;
      feed_frame++;
      feed_gap_left = feed_frame_gap;
      if (feed_frame == job_frames[job]) begin
        void'(feed.pop_front());
        feed_frame = 0;
        if (feed.size() > 0)
          feed_position = job_in_offset[slot_job[feed[0]]];
      end
    end
    found = 1;
  endtask

  task automatic queue_feed(input int slot);
    if (feed.size() == 0) begin
      feed_frame = 0;
      feed_offset = 0;
      feed_position = job_in_offset[slot_job[slot]];
    end
    feed.push_back(slot);
  endtask

  // output beats

  task automatic check_beat();
    int slot;
    int job;
    int k;
    reg [7:0] expected;

    if (held.size() == 0)
      fail("output beat with no job held");
    slot = held[0];
    job = slot_job[slot];
    if (out_tag !== slot_tag[slot])
      fail($sformatf("slot %0d job %0d: out_tag %0d, expected %0d", slot, job, out_tag, slot_tag[slot]));
    if (!out_last && (out_count !== 5'd16 || out_status !== 3'd0))
      fail($sformatf("slot %0d job %0d: beat at byte %0d has out_count %0d out_status %0d without out_last",
                     slot, job, out_position, out_count, out_status));
    if (out_count > 16)
      fail($sformatf("slot %0d job %0d: out_count %0d", slot, job, out_count));
    if (out_position + out_count > job_count[job])
      fail($sformatf("slot %0d job %0d: %0d bytes delivered, expected %0d in all",
                     slot, job, out_position + out_count, job_count[job]));
    for (k = 0; k < out_count; k++) begin
      expected = out_byte[job_out_offset[job] + out_position + k];
      if (out_data[8*k +: 8] !== expected)
        fail($sformatf("slot %0d job %0d: byte %0d is %02h, expected %02h",
                       slot, job, out_position + k, out_data[8*k +: 8], expected));
    end
    if (slot_first_beat[slot] < 0)
      slot_first_beat[slot] = cycle;
    if (out_position / 16 < BEAT_LIMIT)
      beat_cycle[out_position / 16] = cycle;
    out_position += out_count;
    bytes_out += out_count;
    last_beat_cycle = cycle;

    if (out_last) begin
      if (out_position != job_count[job])
        fail($sformatf("slot %0d job %0d: last beat after %0d bytes with out_status %0d, expected %0d bytes with %0d",
                       slot, job, out_position, out_status, job_count[job], job_status[job]));
      if (out_status !== job_status[job][2:0])
        fail($sformatf("slot %0d job %0d: out_status %0d, expected %0d", slot, job, out_status, job_status[job]));
      slot_last_beat[slot] = cycle;
      void'(held.pop_front());
      out_position = 0;
      slots_done++;
    end
  endtask

  // port rules checked every cycle, before this edge's transfers count
  task automatic check_ports();
    int slot;

    if (out_wait) begin
      if (!out_valid || out_data !== wait_data || out_count !== wait_count || out_tag !== wait_tag
          || out_last !== wait_last || out_status !== wait_status)
        fail("output beat changed or withdrawn before out_ready");
    end
    if (out_valid && held.size() == 0)
      fail("out_valid with no job held");
    if (out_valid && out_last) begin
      slot = held[0];
      if (slot_final[slot] < 0 || slot_final[slot] >= cycle)
        fail($sformatf("slot %0d job %0d: last beat offered before the final frame was taken",
                       slot, slot_job[slot]));
    end
    if (cmd_ready) begin
      foreach (held[k])
        if (slot_final[held[k]] < 0)
          fail($sformatf("cmd_ready while slot %0d job %0d still expects frames", held[k], slot_job[held[k]]));
    end
    if (cmd_valid && !cmd_ready && held.size() == 1 && slot_final[held[0]] >= 0
        && cycle > slot_final[held[0]] + 64 && cycle > slot_present[cmd_slot] + 64)
      fail($sformatf("second job refused 64 cycles after the final frame of slot %0d was taken", held[0]));
  endtask

  // a pulse of rst_n that no edge sees still resets the engine
  always @(negedge rst_n) begin
    high_edges = 0;
    reset_pulse = 1;
  end

  // one edge of the bench

  always @(posedge clk) begin
    bit found;
    bit cmd_taken;
    bit in_taken;
    bit out_taken;
    int release_edge;

    // the engine leaves reset at the third edge with rst_n high, at the first in test mode
    release_edge = test_mode ? 1 : 3;
    if (rst_n && high_edges < 4) begin
      high_edges++;
      if (high_edges > 1 && high_edges <= release_edge && (cmd_ready || in_ready || out_valid))
        fail($sformatf("cmd_ready %0d in_ready %0d out_valid %0d after edge %0d with rst_n high",
                       cmd_ready, in_ready, out_valid, high_edges - 1));
      if (high_edges == release_edge + 1 && (cmd_ready !== 1'b1 || in_ready !== 1'b1 || out_valid !== 1'b0))
        fail($sformatf("cmd_ready %0d in_ready %0d out_valid %0d after edge %0d with rst_n high",
                       cmd_ready, in_ready, out_valid, release_edge));
    end

    if (!rst_n || reset_pulse) begin
      reset_pulse = 0;
      reset_edges++;
      if (reset_edges >= (released ? 2 : 3) && (cmd_ready || in_ready || out_valid))
        fail($sformatf("in reset: cmd_ready %0d in_ready %0d out_valid %0d", cmd_ready, in_ready, out_valid));
      if (reset_edges == 1) begin
        held.delete();
        feed.delete();
        cmd_slot = -1;
        out_position = 0;
        out_wait = 0;
        cmd_valid <= 1'b0;
        in_valid <= 1'b0;
        in_slot = -1;
      end
      if (offer_in_reset && cmd_slot < 0 && slot_next < slot_total && !cmd_hold) begin
        cmd_slot = slot_next;
        slot_next++;
        slot_present[cmd_slot] = cycle + 1;
        cmd_valid <= 1'b1;
        cmd_tag <= slot_tag[cmd_slot];
        cmd_size <= job_size[slot_job[cmd_slot]];
        cmd_frames <= job_frames[slot_job[cmd_slot]];
        queue_feed(cmd_slot);
        next_transfer(found);
      end
      out_ready <= 1'b1;
      idle_cycles = 0;
    end
    else begin
      reset_edges = 0;
      released = 1;
      check_ports();
      cmd_taken = cmd_valid && cmd_ready;
      in_taken = in_valid && in_ready;
      out_taken = out_valid && out_ready;

      // command accepted
      if (cmd_taken) begin
        slot_accept[cmd_slot] = cycle;
        held.push_back(cmd_slot);
        if (!feed_on_present)
          queue_feed(cmd_slot);
        cmd_slot = -1;
        cmd_valid <= 1'b0;
      end

      // input transfer taken
      if (in_taken) begin
        if (in_final)
          slot_final[in_slot] = cycle;
        in_valid <= 1'b0;
      end

      // output beat taken
      if (out_taken)
        check_beat();
      out_wait = out_valid && !out_ready;
      wait_data = out_data;
      wait_count = out_count;
      wait_tag = out_tag;
      wait_last = out_last;
      wait_status = out_status;

      // next command
      if (cmd_slot < 0 && slot_next < slot_total && !cmd_hold) begin
        cmd_slot = slot_next;
        slot_next++;
        slot_present[cmd_slot] = cycle + 1;
        if (first_cmd_cycle < 0)
          first_cmd_cycle = cycle + 1;
        cmd_valid <= 1'b1;
        cmd_tag <= slot_tag[cmd_slot];
        cmd_size <= job_size[slot_job[cmd_slot]];
        cmd_frames <= job_frames[slot_job[cmd_slot]];
        if (feed_on_present)
          queue_feed(cmd_slot);
      end

      // next input transfer
      if (feed_gap_left > 0)
        feed_gap_left--;
      else if (feed_gap_period > 0 && ($urandom % feed_gap_period) == 0)
        feed_gap_left = 1 + $urandom % feed_gap_length;
      if (!in_valid || in_taken) begin
        found = 0;
        if (feed_gap_left == 0 && ($urandom % 100) < feed_percent)
          next_transfer(found);
        if (!found)
          in_valid <= 1'b0;
      end

      // receiver
      if (out_stall_left > 0)
        out_stall_left--;
      else if (out_stall_period > 0 && ($urandom % out_stall_period) == 0)
        out_stall_left = 1 + $urandom % out_stall_length;
      out_ready <= (out_stall_left == 0) && (($urandom % 100) < out_ready_percent);

      // progress
      if (cmd_taken || in_taken || out_taken || traffic_idle() || out_stall_left > 0 || feed_gap_left > 0)
        idle_cycles = 0;
      else
        idle_cycles++;
      if (idle_cycles > PROGRESS_LIMIT)
        fail($sformatf("no transfer for %0d cycles", PROGRESS_LIMIT));
    end
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
    cycle <= cycle + 1;
  end

  // clock

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    clk_high = $floor(period_ns * 500.0) / 1000.0;
    clk_low = period_ns - clk_high;
    #0.3;
    forever begin
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  end

  // sequences

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle();
    while (!traffic_idle())
      @(posedge clk);
  endtask

  task automatic release_reset();
    wait_cycles(3);
    #0.21;
    rst_n = 1'b1;
  endtask

  task automatic run_jobs(input int first, input int count);
    int j;
    for (j = first; j < first + count; j++)
      void'(add_slot(j));
    wait_idle();
  endtask

  // jobs of a set by expected status and size
  function automatic int find_job(input int first, input int count, input int status,
                                  input int min_size, input int max_size, input int skip);
    int j;
    for (j = first; j < first + count; j++)
      if ((status < 0 || job_status[j] == status) && job_size[j] >= min_size && job_size[j] <= max_size) begin
        if (skip == 0)
          return j;
        skip--;
      end
    return -1;
  endfunction

  task automatic workload_run();
    int first;
    int count;
    real rate;
    load_set("workload_engine", first, count);
    watchdog_cycles = 4000000;
    release_reset();
    run_jobs(first, count);
    rate = real'(bytes_out) / real'(last_beat_cycle - first_cmd_cycle + 1);
    $display("engine workload: %0d jobs, %0d bytes in %0d cycles", count, bytes_out,
             last_beat_cycle - first_cmd_cycle + 1);
    $display("FIGURE engine_bytes_per_cycle %0.3f", rate);
    if (rate < 2.0)
      fail($sformatf("%0.3f bytes a cycle, below the 2.0 of an engine with an 8-byte copy", rate));
  endtask

  task automatic formats_run();
    int first;
    int count;
    load_set("formats", first, count);
    watchdog_cycles = 4000000;
    release_reset();
    rates_run();
    out_ready_percent = 90;
    feed_percent = 95;
    // more padding than the 1 KB ring holds, so a chunk that has ended waits for its frame end
    frame_padding = 1100;
    run_jobs(first, count);
  endtask

  // every error job followed by a good job, which must decode as usual
  task automatic errors_run();
    int first;
    int count;
    int good_first;
    int good_count;
    int good;
    int j;
    load_set("errors", first, count);
    load_set("formats", good_first, good_count);
    good = find_job(good_first, good_count, 0, 1000, 20000, 0);
    if (good < 0)
      fail("no short good job in the formats set");
    watchdog_cycles = 4000000;
    release_reset();
    for (j = first; j < first + count; j++) begin
      void'(add_slot(j));
      void'(add_slot(good));
    end
    wait_idle();
  endtask

  // second job taken while the first decodes, then a good job and one with a bad first table
  task automatic two_jobs_run();
    int first;
    int count;
    int good_first;
    int good_count;
    int bad;
    int good;
    int j;
    int drop_first;
    int drop_count;
    int drop_hold [3] = '{0, 700, 1500};
    int drop_gap [3] = '{0, 120, 400};
    load_set("errors", first, count);
    load_set("formats", good_first, good_count);
    load_set("drops", drop_first, drop_count);
    bad = find_job(first, count, 1, 1, 24'hFFFFFF, 0);
    while (bad >= 0 && job_count[bad] != 0)
      bad = find_job(bad + 1, first + count - bad - 1, 1, 1, 24'hFFFFFF, 0);
    if (bad < 0)
      fail("no job with a bad first table in the errors set");
    watchdog_cycles = 4000000;
    release_reset();
    for (j = good_first; j < good_first + good_count; j++) begin
      void'(add_slot(j));
      void'(add_slot(bad));
    end
    wait_idle();
    for (j = good_first; j < good_first + good_count; j++)
      if (slot_accept[2 * (j - good_first) + 1] < 0
          || (slot_final[2 * (j - good_first)] + 64 < slot_last_beat[2 * (j - good_first)]
              && slot_accept[2 * (j - good_first) + 1] > slot_last_beat[2 * (j - good_first)]))
        fail($sformatf("job %0d: the next job was not taken before its last beat", j));

    // jobs ending early while their later frames wait in the ring, each followed by a good job;
    // the held output and the gaps between frames move the end against the table builds
    good = find_job(drop_first, drop_count, 0, 2000, 2000, 0);
    if (good < 0)
      fail("no good job in the drops set");
    foreach (drop_hold[h])
      foreach (drop_gap[g])
        for (j = drop_first; j < drop_first + drop_count; j++)
          if (j != good) begin
            feed_frame_gap = drop_gap[g];
            out_stall_left = drop_hold[h];
            void'(add_slot(j));
            void'(add_slot(good));
            wait_idle();
          end
    feed_frame_gap = 0;
  endtask

  // matches of 65,537 and 65,538 bytes after 65,533 bytes or more, each followed by a match
  // that reaches back past the long match's start
  task automatic long_match_run();
    int first;
    int count;
    load_set("long_match", first, count);
    watchdog_cycles = 600000;
    release_reset();
    run_jobs(first, count);
  endtask

  task automatic stalls_run();
    int first;
    int count;
    load_set("formats", first, count);
    watchdog_cycles = 6000000;
    out_ready_percent = 70;
    out_stall_period = 3000;
    out_stall_length = 6000;
    feed_percent = 60;
    feed_gap_period = 2000;
    feed_gap_length = 5000;
    release_reset();
    run_jobs(first, count);
  endtask

  task automatic reset_run();
    int first;
    int count;
    int long_job;
    int short_job;
    int slot;
    int pulse;
    load_set("formats", first, count);
    long_job = find_job(first, count, 0, 65537, 24'hFFFFFF, 0);
    short_job = find_job(first, count, 0, 100, 20000, 0);
    if (long_job < 0 || short_job < 0)
      fail("formats set lacks a long and a short good job");
    watchdog_cycles = 4000000;
    release_reset();

    // reset in mid-output with a second job held, offers made during reset
    slot = add_slot(long_job);
    void'(add_slot(short_job));
    while (!(held.size() == 2 && out_position > job_count[long_job] / 3))
      @(posedge clk);
    #0.37;
    rst_n = 1'b0;
    slot_next = slot_total;
    offer_in_reset = 1;
    feed_on_present = 1;
    void'(add_slot(short_job));
    wait_cycles(9);
    #0.44;
    rst_n = 1'b1;
    wait_idle();
    offer_in_reset = 0;

    // reset with a beat waiting on out_ready and frames still to come, offers in the first cycle after
    feed_on_present = 0;
    void'(add_slot(long_job));
    while (out_position < 4000)
      @(posedge clk);
    #0.2;
    out_stall_left = 1000000;
    wait_cycles(50);
    #0.61;
    rst_n = 1'b0;
    slot_next = slot_total;
    cmd_hold = 1;
    wait_cycles(6);
    #0.12;
    rst_n = 1'b1;
    feed_on_present = 1;
    out_stall_left = 0;
    void'(add_slot(short_job));
    cmd_hold = 0;
    wait_idle();

    // and the long job again, start to end
    feed_on_present = 0;
    void'(add_slot(long_job));
    wait_idle();
    if (slot_last_beat[slot] >= 0)
      fail("the job cut by reset finished");

    // pulse between two edges in mid-output with a second job held, then one across a single edge
    for (pulse = 0; pulse < 2; pulse++) begin
      slot = add_slot(long_job);
      void'(add_slot(short_job));
      while (!(held.size() == 2 && out_position > 2000))
        @(posedge clk);
      if (pulse == 0) begin
        #0.2;
        rst_n = 1'b0;
        slot_next = slot_total;
        #0.25;
        rst_n = 1'b1;
      end
      else begin
        #(period_ns - 0.15);
        rst_n = 1'b0;
        slot_next = slot_total;
        #0.3;
        rst_n = 1'b1;
      end
      wait_idle();
      void'(add_slot(short_job));
      wait_idle();
      if (slot_last_beat[slot] >= 0 || slot_last_beat[slot + 1] >= 0)
        fail($sformatf("a job cut by the pulse of rst_n finished (pulse %0d)", pulse));
    end

    // test mode takes rst_n around the synchronizer, in and out of reset
    #0.3;
    test_mode = 1'b1;
    slot = add_slot(long_job);
    void'(add_slot(short_job));
    while (!(held.size() == 2 && out_position > 2000))
      @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    slot_next = slot_total;
    wait_cycles(4);
    #0.3;
    rst_n = 1'b1;
    wait_idle();
    void'(add_slot(short_job));
    wait_idle();
    if (slot_last_beat[slot] >= 0 || slot_last_beat[slot + 1] >= 0)
      fail("a job cut by rst_n in test mode finished");
    wait_cycles(2);
    #0.3;
    test_mode = 1'b0;
    void'(add_slot(short_job));
    wait_idle();
  endtask

  // bytes a cycle from the beat holding byte first to the job's last beat
  function automatic real beat_rate(input int first, input int size);
    int from;
    int to;
    from = first / 16;
    to = (size - 1) / 16;
    return real'(16 * (to - from)) / real'(beat_cycle[to] - beat_cycle[from]);
  endfunction

  // Rates of single jobs, each alone on the engine with its input offered every cycle and
  // out_ready high; the first job follows the reset.
  task automatic rates_run();
    int first;
    int count;
    int slot;
    int latency;
    int gap;
    int j;
    real rate;
    load_set("rates", first, count);
    if (count != 6)
      fail("the rates set holds other jobs than expected");

    slot = add_slot(first);
    wait_idle();
    latency = slot_first_beat[slot] - slot_accept[slot];
    rate = beat_rate(0, job_size[first]);
    $display("rates: first beat %0d cycles after the command, literals %0.3f bytes a cycle", latency, rate);
    if (latency > FIRST_BEAT_LIMIT)
      fail($sformatf("first beat %0d cycles after the command, over %0d", latency, FIRST_BEAT_LIMIT));
    if (rate < 0.95)
      fail($sformatf("literals at %0.3f bytes a cycle, below 0.95", rate));

    for (j = first + 1; j < first + 5; j++) begin
      slot = add_slot(j);
      wait_idle();
      rate = beat_rate(job_size[j] - 4000 + 32, job_size[j]);
      $display("rates: match at job %0d, %0.3f bytes a cycle", j - first, rate);
      if (j < first + 4 && rate < 7.6)
        fail($sformatf("match at job %0d: %0.3f bytes a cycle, below 7.6", j - first, rate));
      if (rate < 5.3)
        fail($sformatf("match at job %0d: %0.3f bytes a cycle, below 5.3", j - first, rate));
    end

    // the second chunk's table is built behind the first
    slot = add_slot(first + 5);
    wait_idle();
    rate = beat_rate(352, 65536);
    gap = beat_cycle[4096] - beat_cycle[4095];
    $display("rates: chunk of one match %0.3f bytes a cycle, %0d cycles from its last beat to the next chunk's first",
             rate, gap);
    if (rate < 7.6)
      fail($sformatf("match to the end of a chunk at %0.3f bytes a cycle, below 7.6", rate));
    if (gap > CHUNK_GAP_LIMIT)
      fail($sformatf("%0d cycles between two chunks, over %0d", gap, CHUNK_GAP_LIMIT));

    // and a job's first table behind the job before
    slot = add_slot(first + 1);
    void'(add_slot(first));
    wait_idle();
    gap = slot_first_beat[slot + 1] - slot_last_beat[slot];
    $display("rates: %0d cycles from a job's last beat to the next job's first", gap);
    if (gap > JOB_GAP_LIMIT)
      fail($sformatf("%0d cycles between two jobs, over %0d", gap, JOB_GAP_LIMIT));
  endtask

  // main

  initial begin
    rst_n = 1'b0;
    cmd_valid = 1'b0;
    cmd_tag = 4'd0;
    cmd_size = 24'd0;
    cmd_frames = 9'd0;
    in_valid = 1'b0;
    in_data = 64'd0;
    in_count = 4'd0;
    in_last = 1'b0;
    out_ready = 1'b1;
    cycle = 0;
    cmd_slot = -1;
    in_slot = -1;
    first_cmd_cycle = -1;
    last_beat_cycle = -1;
    out_ready_percent = 100;
    feed_percent = 100;
    watchdog_cycles = 1000000;
    if (!$value$plusargs("test=%s", test))
      test = "workload";

    case (test)
      "workload": workload_run();
      "formats": formats_run();
      "errors": errors_run();
      "two_jobs": two_jobs_run();
      "stalls": stalls_run();
      "reset": reset_run();
      "long_match": long_match_run();
      default: fail({"unknown test ", test});
    endcase

    wait_cycles(20);
    if (out_valid)
      fail("output beat after the last job");
    $display("%s: %0d jobs, %0d bytes, %0d cycles", test, slots_done, bytes_out, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
