`timescale 1ns/1ps

module xhd_top_tb;

  localparam integer JOB_LIMIT = 1024;
  localparam integer FRAME_LIMIT = 16384;
  localparam integer IN_LIMIT = 1 << 23;
  localparam integer OUT_LIMIT = 1 << 24;
  localparam integer SLOT_LIMIT = 2048;
  localparam integer PROGRESS_LIMIT = 60000;
  localparam integer BLOCKED_LIMIT = 200;

  localparam [11:0] ID_ADDRESS = 12'h000;
  localparam [11:0] STATUS_ADDRESS = 12'h004;
  localparam [11:0] IRQ_ENABLE_ADDRESS = 12'h008;
  localparam [11:0] IRQ_STATUS_ADDRESS = 12'h00C;
  localparam [11:0] JOB_SIZE_ADDRESS = 12'h010;
  localparam [11:0] JOB_SUBMIT_ADDRESS = 12'h014;
  localparam [11:0] COMPLETION_ADDRESS = 12'h018;
  localparam [11:0] TAGS_BUSY_ADDRESS = 12'h01C;
  localparam [31:0] ID_VALUE = 32'h58484401;

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] BUSY = 2'd1;
  localparam [1:0] NONSEQ = 2'd2;

  // clocks and resets
  reg clk;
  reg hclk;
  reg rst_n;
  reg hresetn;
  real period_ns;
  real clk_high;
  real clk_low;

  // ports
  reg ahb_hsel = 0;
  reg [11:0] ahb_haddr = 0;
  reg [1:0] ahb_htrans = 0;
  reg ahb_hwrite = 0;
  reg [2:0] ahb_hsize = 0;
  reg [2:0] ahb_hburst = 0;
  reg [3:0] ahb_hprot = 0;
  reg [31:0] ahb_hwdata = 0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire irq;
  reg in_valid = 0;
  reg [255:0] in_data = 0;
  reg [3:0] in_tag = 0;
  reg [5:0] in_count = 0;
  reg in_last = 0;
  wire in_ready;
  wire [15:0] in_room;
  wire out_valid;
  wire [255:0] out_data;
  wire [3:0] out_tag;
  wire [5:0] out_count;
  wire out_last;
  wire out_error;
  reg out_ready = 0;
  reg test_mode = 0;
  wire [27:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  xhd_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_tag        (in_tag),
    .in_count      (in_count),
    .in_last       (in_last),
    .in_ready      (in_ready),
    .in_room       (in_room),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_tag       (out_tag),
    .out_count     (out_count),
    .out_last      (out_last),
    .out_error     (out_error),
    .out_ready     (out_ready),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (28'd0),
    .scan_out      (scan_out)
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

  // edge at which each beat of one chosen job was taken
  localparam integer RATE_BEATS = 1024;
  int rate_slot = -1;
  longint rate_beat [0:RATE_BEATS-1];

  // slots: one posted job each
  int slot_total = 0;
  int slots_open = 0;
  int slot_job [0:SLOT_LIMIT-1];
  int slot_tag [0:SLOT_LIMIT-1];
  int slot_state [0:SLOT_LIMIT-1];
  int slot_frame [0:SLOT_LIMIT-1];
  int slot_offset [0:SLOT_LIMIT-1];
  int slot_position [0:SLOT_LIMIT-1];
  int slot_out_position [0:SLOT_LIMIT-1];
  longint slot_post [0:SLOT_LIMIT-1];
  longint slot_final [0:SLOT_LIMIT-1];
  longint slot_first_beat [0:SLOT_LIMIT-1];
  longint slot_last_beat [0:SLOT_LIMIT-1];
  int slot_first_count [0:SLOT_LIMIT-1];
  bit slot_room_seen [0:SLOT_LIMIT-1];
  localparam integer WAITING = 0;
  localparam integer POSTED = 1;
  localparam integer FINISHED = 2;
  localparam integer READ = 3;
  localparam integer DROPPED = 4;

  // shared state
  string test;
  longint cycle = 0;
  longint hcycle = 0;
  int tag_slot [0:15];
  longint tag_take [0:15];
  int done_tag [$];
  int done_status [$];
  int done_count [$];
  int post_list [$];
  int slots_read = 0;
  longint bytes_out = 0;
  longint first_post_cycle = -1;
  longint last_beat_cycle = -1;
  int next_tag = 0;

  // station and receiver state
  bit offer = 0;
  int offer_slot = -1;
  bit offer_final = 0;
  bit offer_keeps_rule = 0;
  int round_robin = 0;
  reg [15:0] room_before = 0;
  longint reset_cycle = 0;
  int reset_edges = 0;
  bit released = 0;
  longint idle_cycles = 0;
  bit out_wait = 0;
  reg [255:0] wait_data = 0;
  reg [5:0] wait_count = 0;
  reg [3:0] wait_tag = 0;
  reg wait_last = 0;
  reg wait_error = 0;

  // Core reset timing, followed from the reset pins and the clock edges. A change crosses to the
  // other clock at that clock's first edge after it.
  bit reset_fell = 0;
  bit reset_pulse = 0;
  int sync_edges = 0;
  int release_edges = 0;
  reg core_model = 1'b1;
  reg port_model = 1'b1;
  reg port_before = 1'b1;
  reg hold_model = 1'b1;
  reg hold_before = 1'b1;
  reg hold_seen1 = 1'b1;
  reg hold_seen2 = 1'b1;
  reg core_seen1 = 1'b1;
  reg core_seen2 = 1'b1;
  reg core_seen3 = 1'b1;
  int exit_offer_slot = -1;
  longint exit_offer_cycle = -1;
  int lone_offer_slot = -1;
  longint lone_offer_cycle = -1;

  // settings
  bit newest_first = 0;
  bit eager = 0;
  bit early_offer = 0;
  bit check_in_ready = 1;
  int held_cycles = 0;
  bit check_blocked = 0;
  int blocked_cycles = 0;
  int blocked_most = 0;
  int reordered = 0;
  int tight_offers = 0;
  reg [15:0] hold_tags = 0;
  reg [15:0] ignore_room = 0;
  int station_percent = 100;
  int out_ready_percent = 100;
  int out_stall_period = 0;
  int out_stall_length = 0;
  int out_stall_left = 0;
  bit poll_completions = 0;
  bit irq_enabled = 0;
  longint irq_change = -100;
  int pending_cycles = 0;
  int empty_cycles = 0;
  longint watchdog_cycles = 2000000;
  bit slow_clock = 0;
  int frame_padding = 0;
  longint last_done_hcycle = -1000;
  bit irq_before = 0;

  task automatic fail(input string message);
    $display("cycle %0d hcycle %0d: %s", cycle, hcycle, message);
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

  // slots

  function automatic int add_slot(input int job, input int tag);
    if (slot_total >= SLOT_LIMIT) begin
      $display("BENCH FAIL");
      $fatal(1, "more than %0d slots", SLOT_LIMIT);
    end
    slot_job[slot_total] = job;
    slot_tag[slot_total] = tag;
    slot_state[slot_total] = WAITING;
    slot_frame[slot_total] = 0;
    slot_offset[slot_total] = 0;
    slot_position[slot_total] = job_in_offset[job];
    slot_out_position[slot_total] = 0;
    slot_post[slot_total] = -1;
    slot_final[slot_total] = -1;
    slot_first_beat[slot_total] = -1;
    slot_last_beat[slot_total] = -1;
    slot_first_count[slot_total] = 0;
    slot_room_seen[slot_total] = 0;
    post_list.push_back(slot_total);
    slot_total++;
    slots_open++;
    return slot_total - 1;
  endfunction

  function automatic bit slot_has_data(input int slot);
    return slot_state[slot] == POSTED && slot_frame[slot] < job_frames[slot_job[slot]];
  endfunction

  function automatic bit slots_settled();
    return slots_open == 0;
  endfunction

  // drop every job, as a reset of either domain does
  task automatic drop_all();
    int s;
    for (s = 0; s < slot_total; s++)
      if (slot_state[s] != READ && slot_state[s] != DROPPED) begin
        slot_state[s] = DROPPED;
        slots_open--;
      end
    for (s = 0; s < 16; s++) begin
      tag_slot[s] = -1;
      tag_take[s] = -1000;
    end
    post_list.delete();
    done_tag.delete();
    done_status.delete();
    done_count.delete();
  endtask

  // Padding after a job's first frame is discarded with the rest of that frame, whatever the
  // job's status, unless the job ends TRUNCATED, where the frame end is what counts.
  function automatic int sent_length(input int slot);
    int job;
    job = slot_job[slot];
    sent_length = frame_length[job_first_frame[job] + slot_frame[slot]];
    if (slot_frame[slot] == 0 && job_status[job] != 5)
      sent_length += frame_padding;
  endfunction

  // station: one beat of a slot
  task automatic present_beat(input int slot);
    int job;
    int stored;
    int length;
    int count;
    reg [255:0] data;
    int k;

    job = slot_job[slot];
    stored = frame_length[job_first_frame[job] + slot_frame[slot]];
    length = sent_length(slot);
    count = length - slot_offset[slot];
    if (count > 32)
      count = 32;
    data = 256'd0;
    for (k = 0; k < count; k++)
      data[8*k +: 8] = (slot_offset[slot] + k < stored) ? in_byte[slot_position[slot] + k] : 8'($urandom);
    in_valid <= 1'b1;
    in_data <= data;
    in_tag <= slot_tag[slot][3:0];
    in_count <= count[5:0];
    in_last <= (slot_offset[slot] + count == length);
    offer = 1;
    offer_slot = slot;
    offer_final = (slot_offset[slot] + count == length) && (slot_frame[slot] == job_frames[job] - 1);
    offer_keeps_rule = !ignore_room[slot_tag[slot]];
  endtask

  task automatic beat_taken();
    int slot;
    int job;
    int stored;
    int length;
    int count;

    slot = offer_slot;
    job = slot_job[slot];
    stored = frame_length[job_first_frame[job] + slot_frame[slot]];
    length = sent_length(slot);
    count = length - slot_offset[slot];
    if (count > 32)
      count = 32;
    if (slot_offset[slot] < stored)
      slot_position[slot] += (slot_offset[slot] + count < stored) ? count : stored - slot_offset[slot];
    slot_offset[slot] += count;
    if (slot_offset[slot] == length) begin
      slot_offset[slot] = 0;
      slot_frame[slot]++;
    end
    if (offer_final)
      slot_final[slot] = cycle;
    tag_take[slot_tag[slot]] = cycle;
  endtask

  function automatic bit may_offer(input int tag);
    int slot;
    slot = tag_slot[tag];
    if (slot < 0 || hold_tags[tag])
      return 0;
    if (!slot_has_data(slot))
      return 0;
    if (ignore_room[tag])
      return early_offer || slot_room_seen[slot];
    return room_before[tag] && cycle + 1 >= tag_take[tag] + 3;
  endfunction

  task automatic choose_beat();
    int k;
    int tag;
    int best;
    int first;

    best = -1;
    first = -1;
    for (k = 0; k < 16; k++) begin
      tag = (round_robin + k) % 16;
      if (may_offer(tag)) begin
        if (first < 0)
          first = tag;
        if (best < 0)
          best = tag;
        else if (newest_first && slot_post[tag_slot[tag]] > slot_post[tag_slot[best]])
          best = tag;
        else if (eager && tag_take[tag] == cycle - 2 && tag_take[best] != cycle - 2)
          best = tag;
      end
    end
    if (best >= 0) begin
      if (first >= 0 && best != first)
        reordered++;
      if (cycle + 1 == tag_take[best] + 3)
        tight_offers++;
      present_beat(tag_slot[best]);
      round_robin = (best + 1) % 16;
    end
  endtask

  // output beats
  task automatic check_beat();
    int slot;
    int job;
    int k;
    reg [7:0] expected;

    slot = tag_slot[out_tag];
    if (slot < 0 || slot_state[slot] != POSTED)
      fail($sformatf("output beat of tag %0d, which has no job in progress", out_tag));
    job = slot_job[slot];
    if (!out_last && (out_count !== 6'd32 || out_error !== 1'b0))
      fail($sformatf("tag %0d job %0d: beat at byte %0d has out_count %0d out_error %0d without out_last",
                     out_tag, job, slot_out_position[slot], out_count, out_error));
    if (out_count > 32)
      fail($sformatf("tag %0d job %0d: out_count %0d", out_tag, job, out_count));
    if (out_last && out_count == 0 && job_status[job] == 0)
      fail($sformatf("tag %0d job %0d: empty last beat of a job without error", out_tag, job));
    if (slot_out_position[slot] + out_count > job_count[job])
      fail($sformatf("tag %0d job %0d: %0d bytes delivered, expected %0d in all",
                     out_tag, job, slot_out_position[slot] + out_count, job_count[job]));
    for (k = 0; k < out_count; k++) begin
      expected = out_byte[job_out_offset[job] + slot_out_position[slot] + k];
      if (out_data[8*k +: 8] !== expected)
        fail($sformatf("tag %0d job %0d: byte %0d is %02h, expected %02h",
                       out_tag, job, slot_out_position[slot] + k, out_data[8*k +: 8], expected));
    end
    if (slot_first_beat[slot] < 0) begin
      slot_first_beat[slot] = cycle;
      slot_first_count[slot] = out_count;
    end
    if (slot == rate_slot && slot_out_position[slot] / 32 < RATE_BEATS)
      rate_beat[slot_out_position[slot] / 32] = cycle;
    slot_out_position[slot] += out_count;
    bytes_out += out_count;
    last_beat_cycle = cycle;

    if (out_last) begin
      if (slot_out_position[slot] != job_count[job])
        fail($sformatf("tag %0d job %0d: last beat after %0d bytes with out_error %0d, expected %0d bytes with status %0d",
                       out_tag, job, slot_out_position[slot], out_error, job_count[job], job_status[job]));
      if (out_error !== (job_status[job] != 0))
        fail($sformatf("tag %0d job %0d: out_error %0d, expected status %0d", out_tag, job, out_error, job_status[job]));
      slot_last_beat[slot] = cycle;
      last_done_hcycle = hcycle;
      slot_state[slot] = FINISHED;
      done_tag.push_back(out_tag);
      done_status.push_back(job_status[job]);
      done_count.push_back(job_count[job]);
    end
  endtask

  // port rules, checked every cycle before this edge's transfers count
  task automatic check_ports();
    int t;
    int slot;
    int shown;

    if (out_wait) begin
      if (!out_valid || out_data !== wait_data || out_count !== wait_count || out_tag !== wait_tag
          || out_last !== wait_last || out_error !== wait_error)
        fail("output beat changed or withdrawn before out_ready");
    end
    if (out_valid) begin
      slot = tag_slot[out_tag];
      if (slot < 0 || slot_state[slot] != POSTED)
        fail($sformatf("out_valid for tag %0d, which has no job in progress", out_tag));
      if (out_last && (slot_final[slot] < 0 || slot_final[slot] >= cycle))
        fail($sformatf("tag %0d job %0d: last beat offered before the final frame was taken", out_tag, slot_job[slot]));
    end
    if (offer && !in_ready)
      held_cycles++;
    if (offer && offer_keeps_rule && check_in_ready && !in_ready)
      fail($sformatf("in_ready low for a beat of tag %0d offered by the in_room rule", in_tag));

    // a beat waiting without room may hold in_ready low for a cycle, never for good
    if (offer && offer_keeps_rule && !in_ready)
      blocked_cycles++;
    else
      blocked_cycles = 0;
    if (check_blocked && blocked_cycles > blocked_most)
      blocked_most = blocked_cycles;
    if (check_blocked && blocked_cycles > BLOCKED_LIMIT)
      fail($sformatf("port blocked: in_ready low for %0d cycles with a beat of tag %0d offered by the in_room rule",
                     blocked_cycles, in_tag));

    shown = 0;
    for (t = 0; t < 16; t++) begin
      slot = tag_slot[t];
      if (in_room[t]) begin
        shown++;
        if (slot >= 0)
          slot_room_seen[slot] = 1;
        if (slot < 0 || slot_state[slot] != POSTED)
          fail($sformatf("in_room[%0d] with no job of that tag", t));
        if (slot_final[slot] >= 0 && cycle >= slot_final[slot] + 2)
          fail($sformatf("in_room[%0d] two cycles after the final frame was taken", t));
      end
      if (room_before[t] && !in_room[t] && cycle > reset_cycle + 2
          && tag_take[t] != cycle - 1 && tag_take[t] != cycle - 2)
        fail($sformatf("in_room[%0d] fell with no beat of that tag taken", t));
    end
    if (shown > 6)
      fail($sformatf("in_room shows %0d tags for six engines", shown));
  endtask

  // clk side of the bench
  always @(posedge clk) begin
    bit in_taken;
    bit out_taken;

    // the outputs count from the third edge, since the reset synchronizer clears at the first
    // and the port registers follow at the second
    if (cycle > 1 && port_model && (in_ready || in_room != 16'd0 || out_valid))
      fail($sformatf("core in reset: in_ready %0d in_room %04h out_valid %0d", in_ready, in_room, out_valid));
    if (cycle > 1 && !port_model && port_before && in_ready !== 1'b1)
      fail("in_ready low in the first cycle after the core domain left reset");

    if (!rst_n || !hresetn || reset_pulse) begin
      reset_pulse = 0;
      reset_edges++;
      reset_cycle = cycle;
      if (reset_edges == 1) begin
        drop_all();
        offer = 0;
        out_wait = 0;
        in_valid <= 1'b0;
        lone_offer_slot = -1;
        lone_offer_cycle = -1;
      end
      idle_cycles = 0;
    end
    else begin
      reset_edges = 0;
      released = 1;
      check_ports();
      in_taken = in_valid && in_ready;
      out_taken = out_valid && out_ready;

      if (in_taken) begin
        if (exit_offer_cycle >= 0) begin
          if (cycle != exit_offer_cycle + 1)
            fail("the beat offered as the core domain left reset was not taken in the first cycle");
          ignore_room[in_tag] = 1'b0;
          exit_offer_cycle = -1;
        end
        if (lone_offer_cycle >= 0) begin
          ignore_room[in_tag] = 1'b0;
          lone_offer_cycle = -1;
        end
        beat_taken();
        offer = 0;
        in_valid <= 1'b0;
      end
      if (out_taken)
        check_beat();
      out_wait = out_valid && !out_ready;
      wait_data = out_data;
      wait_count = out_count;
      wait_tag = out_tag;
      wait_last = out_last;
      wait_error = out_error;

      // station, with a beat for the first cycle in which in_ready is high after a reset
      room_before = in_room;
      if (exit_offer_slot >= 0 && !core_model && port_model) begin
        if (offer)
          fail("a beat is already offered as the core domain leaves reset");
        present_beat(exit_offer_slot);
        exit_offer_cycle = cycle;
        exit_offer_slot = -1;
      end
      if (lone_offer_slot >= 0 && !offer) begin
        present_beat(lone_offer_slot);
        lone_offer_cycle = cycle;
        lone_offer_slot = -1;
      end
      if (!offer && ($urandom % 100) < station_percent)
        choose_beat();

      // receiver
      if (out_stall_left > 0)
        out_stall_left--;
      else if (out_stall_period > 0 && ($urandom % out_stall_period) == 0)
        out_stall_left = 1 + $urandom % out_stall_length;
      out_ready <= (out_stall_left == 0) && (($urandom % 100) < out_ready_percent);

      if (in_taken || out_taken || out_stall_left > 0 || slots_settled() || hold_tags != 16'd0)
        idle_cycles = 0;
      else
        idle_cycles++;
      if (idle_cycles > PROGRESS_LIMIT)
        fail($sformatf("no stream transfer for %0d cycles", PROGRESS_LIMIT));
    end
    room_before = in_room;
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
    cycle <= cycle + 1;
  end

  // hclk side: interrupt rule
  always @(posedge hclk) begin
    if (!hresetn || !rst_n) begin
      pending_cycles = 0;
      empty_cycles = 0;
    end
    else begin
      if (done_tag.size() > 0) begin
        pending_cycles++;
        empty_cycles = 0;
      end
      else begin
        pending_cycles = 0;
        empty_cycles++;
      end
      if (hcycle > irq_change + 4) begin
        if (irq_enabled && pending_cycles > 40 && !irq)
          fail("irq low with a completion waiting");
        if (irq && (!irq_enabled || empty_cycles > 8))
          fail("irq high with no completion waiting or DONE_ENABLE clear");
      end
    end

    // a record can only follow a job's last beat, in reset too
    if (irq_seen && !irq_before && done_tag.size() == 0 && hcycle > last_done_hcycle + 12)
      fail("irq rose with no completion waiting");
    irq_before = irq_seen;
    hcycle <= hcycle + 1;
  end

  // core reset model
  always @(negedge rst_n or negedge hresetn) begin
    reset_fell = 1;
    reset_pulse = 1;
  end

  always @(posedge clk) begin
    bit synchronized;
    synchronized = test_mode ? (rst_n && hresetn) : (sync_edges >= 2 && !reset_fell && rst_n && hresetn);
    port_before <= port_model;
    port_model <= core_model || !synchronized;
    if (!synchronized) begin
      core_model <= 1'b1;
      release_edges = 0;
    end
    else if (hold_seen2) begin
      release_edges++;
      if (release_edges == 16)
        core_model <= 1'b0;
    end
    else
      release_edges = 0;

    if (!rst_n || !hresetn)
      sync_edges = 0;
    else if (reset_fell)
      sync_edges = 1;
    else if (sync_edges < 2)
      sync_edges++;
    reset_fell = 0;
    hold_seen2 <= hold_seen1;
    hold_seen1 <= hold_model;
  end

  always @(posedge hclk) begin
    hold_before = hold_model;
    core_seen3 <= core_seen2;
    core_seen2 <= core_seen1;
    core_seen1 <= core_model;
    if (!hresetn || core_seen2)
      hold_model <= 1'b1;
    else if (core_seen3)
      hold_model <= 1'b0;
  end

  // clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    clk_high = $floor(period_ns * 500.0) / 1000.0;
    clk_low = period_ns - clk_high;
    #0.3;
    forever begin
      clk = 1'b1;
      #(slow_clock ? 5.0 : clk_high);
      clk = 1'b0;
      #(slow_clock ? 5.0 : clk_low);
    end
  end

  initial begin
    hclk = 1'b0;
    #0.737;
    forever begin
      hclk = 1'b1;
      #1.25;
      hclk = 1'b0;
      #1.25;
    end
  end

  // AHB outputs as seen at the next hclk edge; taken at the falling edge because a process that
  // resumes on the rising edge may run after the design's registers have updated
  reg ready_seen = 1;
  reg resp_seen = 0;
  reg [31:0] rdata_seen = 0;
  reg irq_seen = 0;

  always @(negedge hclk) begin
    ready_seen = ahb_hreadyout;
    resp_seen = ahb_hresp;
    rdata_seen = ahb_hrdata;
    irq_seen = irq;
  end

  // the software side drives the bus 0.1 ns after each rising edge of hclk, as a register would,
  // so that no input changes in the time step of the edge that samples it
  task automatic next_hclk();
    @(posedge hclk);
    #0.1;
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count)
      next_hclk();
  endtask

  // AHB master: a pipelined sequence of transfers with the response expected of each
  localparam integer EXPECT_OKAY = 0;
  localparam integer EXPECT_ERROR = 1;
  reg sequence_select [0:15];
  reg [1:0] sequence_trans [0:15];
  reg sequence_write [0:15];
  reg [2:0] sequence_size [0:15];
  reg [11:0] sequence_address [0:15];
  reg [31:0] sequence_wdata [0:15];
  reg [31:0] sequence_rdata [0:15];
  reg sequence_error [0:15];
  int sequence_waits [0:15];
  int sequence_expect [0:15];
  reg [31:0] sequence_mask [0:15];
  reg [31:0] sequence_value [0:15];
  reg sequence_hold_before [0:15];
  reg sequence_hold_after [0:15];
  int bus_count = 0;
  bit bus_start = 0;
  bit bus_done = 0;

  task automatic set_transfer(input int k, input bit write, input [11:0] address, input [31:0] data);
    sequence_select[k] = 1'b1;
    sequence_trans[k] = NONSEQ;
    sequence_write[k] = write;
    sequence_size[k] = 3'd2;
    sequence_address[k] = address;
    sequence_wdata[k] = data;
    sequence_expect[k] = EXPECT_OKAY;
    sequence_mask[k] = 32'd0;
    sequence_value[k] = 32'd0;
  endtask

  task automatic set_read(input int k, input [11:0] address, input [31:0] mask, input [31:0] value);
    set_transfer(k, 1'b0, address, 32'd0);
    sequence_mask[k] = mask;
    sequence_value[k] = value;
  endtask

  task automatic drive_address(input int k);
    ahb_hsel <= sequence_select[k];
    ahb_htrans <= sequence_trans[k];
    ahb_hwrite <= sequence_write[k];
    ahb_hsize <= sequence_size[k];
    ahb_haddr <= sequence_address[k];
    ahb_hburst <= 3'd0;
    ahb_hprot <= 4'b0011;
  endtask

  task automatic drive_idle();
    ahb_htrans <= IDLE;
    ahb_hwrite <= 1'b0;
    ahb_haddr <= 12'h000;
    ahb_hsize <= 3'd2;
  endtask

  // response, wait states and read data of one finished transfer
  task automatic check_transfer(input int k);
    string kind;
    bit plain;
    int waits;
    kind = sequence_write[k] ? "write" : "read";
    plain = sequence_select[k] && sequence_trans[k][1] && sequence_size[k] == 3'd2;
    waits = (plain && sequence_write[k] && sequence_address[k] == JOB_SUBMIT_ADDRESS) ? 1 : 0;
    if (sequence_error[k] !== (sequence_expect[k] == EXPECT_ERROR))
      fail($sformatf("%s at %03h: %s response, expected %s", kind, sequence_address[k],
                     sequence_error[k] ? "ERROR" : "OKAY", sequence_expect[k] == EXPECT_ERROR ? "ERROR" : "OKAY"));
    if (!sequence_error[k] && sequence_waits[k] != waits)
      fail($sformatf("%s at %03h: %0d wait states, expected %0d", kind, sequence_address[k], sequence_waits[k], waits));
    if (sequence_error[k] && sequence_waits[k] > waits + 1)
      fail($sformatf("%s at %03h: ERROR after %0d cycles", kind, sequence_address[k], sequence_waits[k]));
    if (plain && !sequence_write[k] && sequence_address[k] == STATUS_ADDRESS && !sequence_error[k]
        && sequence_rdata[k][0] !== sequence_hold_before[k])
      fail($sformatf("STATUS.CORE_RESET read %0d, the reset timing gives %0d", sequence_rdata[k][0],
                     sequence_hold_before[k]));
    if (plain && sequence_write[k] && sequence_address[k] == JOB_SUBMIT_ADDRESS && sequence_hold_after[k]
        && !sequence_error[k])
      fail("JOB_SUBMIT accepted while the reset timing holds the queues in reset");
    if (!sequence_write[k] && (sequence_rdata[k] & sequence_mask[k]) !== sequence_value[k])
      fail($sformatf("read %03h: %08h, expected %08h under mask %08h", sequence_address[k], sequence_rdata[k],
                     sequence_value[k], sequence_mask[k]));
    if (plain && sequence_write[k] && sequence_address[k] == IRQ_ENABLE_ADDRESS && !sequence_error[k]) begin
      irq_enabled = sequence_wdata[k][0];
      irq_change = hcycle;
    end
  endtask

  // one process runs every sequence, so that its code is built once
  initial begin : bus
    int address_phase;
    int data_phase;
    int next;
    bit last_wait_error;
    bit error_seen;
    forever begin
      wait (bus_start);
      drive_address(0);
      address_phase = 0;
      data_phase = -1;
      next = 1;
      last_wait_error = 0;
      error_seen = 0;
      while (address_phase >= 0 || data_phase >= 0) begin
        next_hclk();
        if (!hresetn)
          fail("AHB transfer cut by hresetn");
        if (data_phase >= 0) begin
          if (!ready_seen) begin
            if (last_wait_error && !resp_seen)
              fail("ERROR response withdrawn");
            if (resp_seen)
              error_seen = 1;
            last_wait_error = resp_seen;
            sequence_waits[data_phase]++;
            if (sequence_waits[data_phase] > 16)
              fail($sformatf("ahb_hreadyout low for 16 cycles at %03h", sequence_address[data_phase]));
          end
          else begin
            if (resp_seen && !last_wait_error)
              fail($sformatf("one-cycle ERROR response at %03h", sequence_address[data_phase]));
            if (!resp_seen && error_seen)
              fail($sformatf("ERROR response turned to OKAY at %03h", sequence_address[data_phase]));
            sequence_error[data_phase] = resp_seen;
            sequence_rdata[data_phase] = rdata_seen;
            check_transfer(data_phase);
            data_phase = -1;
            last_wait_error = 0;
            error_seen = 0;
          end
        end
        if (ready_seen && data_phase < 0) begin
          if (address_phase >= 0) begin
            data_phase = address_phase;
            sequence_waits[data_phase] = 0;
            sequence_hold_before[data_phase] = hold_before;
            sequence_hold_after[data_phase] = hold_model;
            ahb_hwdata <= sequence_wdata[data_phase];
          end
          if (next < bus_count) begin
            drive_address(next);
            address_phase = next;
            next++;
          end
          else begin
            drive_idle();
            address_phase = -1;
          end
        end
      end
      bus_start = 0;
      bus_done = 1;
    end
  end

  task automatic ahb_sequence(input int count);
    if (bus_start)
      fail("AHB master used by two processes");
    bus_count = count;
    bus_done = 0;
    bus_start = 1;
    wait (bus_done);
  endtask

  task automatic write_word(input [11:0] address, input [31:0] data, input int expect_response);
    set_transfer(0, 1'b1, address, data);
    sequence_expect[0] = expect_response;
    ahb_sequence(1);
  endtask

  task automatic read_word(input [11:0] address, input [31:0] mask, input [31:0] value);
    set_read(0, address, mask, value);
    ahb_sequence(1);
  endtask

  task automatic read_value(input [11:0] address, output [31:0] data);
    set_read(0, address, 32'd0, 32'd0);
    ahb_sequence(1);
    data = sequence_rdata[0];
  endtask

  // software: posts and completions

  task automatic take_record(input [31:0] record);
    int slot;
    if (!record[31]) begin
      if (record !== 32'd0)
        fail($sformatf("empty COMPLETION read %08h, expected 0", record));
      return;
    end
    if (done_tag.size() == 0)
      fail($sformatf("completion record %08h with no job finished", record));
    if (record[27:24] != done_tag[0] || record[30:28] != done_status[0] || record[23:0] != done_count[0])
      fail($sformatf("completion record tag %0d status %0d count %0d, expected tag %0d status %0d count %0d",
                     record[27:24], record[30:28], record[23:0], done_tag[0], done_status[0], done_count[0]));
    slot = tag_slot[done_tag[0]];
    slot_state[slot] = READ;
    slots_open--;
    tag_slot[done_tag[0]] = -1;
    slots_read++;
    void'(done_tag.pop_front());
    void'(done_status.pop_front());
    void'(done_count.pop_front());
  endtask

  task automatic read_completion();
    reg [31:0] record;
    read_value(COMPLETION_ADDRESS, record);
    take_record(record);
  endtask

  function automatic int free_tag(input int slot);
    int k;
    int tag;
    if (slot_tag[slot] >= 0)
      return tag_slot[slot_tag[slot]] < 0 ? slot_tag[slot] : -1;
    for (k = 0; k < 16; k++) begin
      tag = (next_tag + k) % 16;
      if (tag_slot[tag] < 0)
        return tag;
    end
    return -1;
  endfunction

  task automatic post_job(input int slot, input int tag);
    int job;
    job = slot_job[slot];
    slot_tag[slot] = tag;
    slot_state[slot] = POSTED;
    slot_post[slot] = cycle;
    tag_slot[tag] = slot;
    tag_take[tag] = -1000;
    set_transfer(0, 1'b1, JOB_SIZE_ADDRESS, job_size[job]);
    set_transfer(1, 1'b1, JOB_SUBMIT_ADDRESS, {7'd0, job_frames[job][8:0], 12'd0, tag[3:0]});
    ahb_sequence(2);
    if (first_post_cycle < 0)
      first_post_cycle = cycle;
    next_tag = (tag + 1) % 16;
  endtask

  // the software process posts the jobs of post_list and reads completions while it is on
  bit software_on = 0;
  bit software_parked = 1;

  initial begin : software
    int slot;
    int tag;
    software_parked = 1;
    forever begin
      if (!software_on) begin
        software_parked = 1;
        next_hclk();
      end
      else begin
        software_parked = 0;
        slot = post_list.size() > 0 ? post_list[0] : -1;
        tag = slot >= 0 ? free_tag(slot) : -1;
        if ((irq_enabled && irq_seen) || (poll_completions && (done_tag.size() > 0 || ($urandom % 4) == 0)))
          read_completion();
        else if (tag >= 0) begin
          void'(post_list.pop_front());
          post_job(slot, tag);
        end
        else
          next_hclk();
      end
    end
  end

  task automatic park();
    software_on = 0;
    while (!software_parked)
      next_hclk();
  endtask

  task automatic run_software();
    software_on = 1;
    while (!slots_settled() || post_list.size() > 0)
      next_hclk();
    park();
  endtask

  task automatic traffic_until(input longint bytes);
    software_on = 1;
    while (bytes_out < bytes || post_list.size() > 0)
      next_hclk();
    park();
  endtask

  function automatic [31:0] tags_in_use();
    int t;
    tags_in_use = 32'd0;
    for (t = 0; t < 16; t++)
      tags_in_use[t] = tag_slot[t] >= 0;
  endfunction

  // state after all jobs are done
  task automatic check_quiet();
    hclk_cycles(20);
    set_read(0, COMPLETION_ADDRESS, 32'hFFFFFFFF, 32'd0);
    set_read(1, TAGS_BUSY_ADDRESS, 32'hFFFFFFFF, 32'd0);
    set_read(2, STATUS_ADDRESS, 32'h3F01FFF1, 32'd0);
    set_read(3, IRQ_STATUS_ADDRESS, 32'hFFFFFFFF, 32'd0);
    ahb_sequence(4);
    if (irq_seen || out_valid || in_room != 16'd0)
      fail($sformatf("not quiet: irq %0d out_valid %0d in_room %04h", irq_seen, out_valid, in_room));
  endtask

  // until CORE_RESET reads 0
  task automatic wait_core();
    reg [31:0] data;
    int tries;
    tries = 0;
    data = 32'd1;
    while (data[0]) begin
      read_value(STATUS_ADDRESS, data);
      tries++;
      if (tries > 100)
        fail("CORE_RESET stays 1");
    end
    if (data[16:12] != 5'd0 || data[8:4] != 5'd0)
      fail($sformatf("STATUS %08h as the core leaves reset, expected both queues empty", data));
  endtask

  // no job, record or beat left over from before a reset
  task automatic check_clean();
    wait_core();
    set_read(0, COMPLETION_ADDRESS, 32'hFFFFFFFF, 32'd0);
    set_read(1, TAGS_BUSY_ADDRESS, 32'hFFFFFFFF, 32'd0);
    ahb_sequence(2);
    hclk_cycles(20);
    set_read(0, STATUS_ADDRESS, 32'h3F01FFF1, 32'd0);
    set_read(1, IRQ_STATUS_ADDRESS, 32'hFFFFFFFF, 32'd0);
    ahb_sequence(2);
    hclk_cycles(200);
    if (in_room != 16'd0)
      fail($sformatf("in_room %04h after a reset with no job", in_room));
  endtask

  task automatic start();
    hclk_cycles(4);
    hresetn = 1'b1;
    #0.4;
    rst_n = 1'b1;
    next_hclk();
    wait_core();
    write_word(IRQ_ENABLE_ADDRESS, 32'd1, EXPECT_OKAY);
  endtask

  task automatic add_jobs(input int first, input int count);
    int j;
    for (j = first; j < first + count; j++)
      void'(add_slot(j, -1));
  endtask

  // case sets of the run, loaded once
  int set_first [0:3];
  int set_count [0:3];

  function automatic int find_job(input int set, input int status, input int min_size, input int max_size,
                                  input int min_frames);
    int j;
    for (j = set_first[set]; j < set_first[set] + set_count[set]; j++)
      if ((status < 0 || job_status[j] == status) && job_size[j] >= min_size && job_size[j] <= max_size
          && job_frames[j] >= min_frames)
        return j;
    return -1;
  endfunction

  // jobs of a set that deliver min_count to max_count bytes, in order and round again, until
  // they reach total bytes or, with once set, the end of the set
  task automatic add_some(input int set, input int min_count, input int max_count, input int total,
                          input bit once);
    int j;
    int sum;
    bit found;
    sum = 0;
    found = 1;
    while (sum < total && found) begin
      found = 0;
      for (j = set_first[set]; j < set_first[set] + set_count[set] && sum < total; j++)
        if (job_count[j] >= min_count && job_count[j] <= max_count) begin
          void'(add_slot(j, -1));
          sum += job_count[j];
          found = !once;
        end
    end
  endtask

  // output lanes, one per engine
  int lane_total = 0;
  longint lane_start [0:5];
  longint lane_end [0:5];
  longint lane_bytes [0:5];
  int lane_jobs [0:5];

  task automatic find_lanes();
    bit placed [0:SLOT_LIMIT-1];
    int s;
    int next;
    int l;
    int best;
    lane_total = 0;
    for (s = 0; s < slot_total; s++)
      placed[s] = slot_last_beat[s] < 0;
    forever begin
      next = -1;
      for (s = 0; s < slot_total; s++)
        if (!placed[s] && (next < 0 || slot_first_beat[s] < slot_first_beat[next]))
          next = s;
      if (next < 0)
        break;
      placed[next] = 1;
      best = -1;
      for (l = 0; l < lane_total; l++)
        if (lane_end[l] < slot_first_beat[next] && (best < 0 || lane_end[l] > lane_end[best]))
          best = l;
      if (best < 0) begin
        if (lane_total == 6)
          fail($sformatf("job %0d starts its output while six other jobs are delivering", slot_job[next]));
        best = lane_total;
        lane_total++;
        lane_start[best] = slot_first_beat[next];
        lane_bytes[best] = 0;
        lane_jobs[best] = 0;
      end
      lane_end[best] = slot_last_beat[next];
      lane_bytes[best] += job_count[slot_job[next]];
      lane_jobs[best]++;
    end
  endtask

  // returns after the first hclk edge that follows the core domain leaving reset, so that the
  // next transfer's address phase is sampled one edge before the hold is released
  task automatic wait_core_exit();
    int edges;
    edges = 0;
    while (!(core_seen2 && !core_seen1)) begin
      next_hclk();
      edges++;
      if (edges > 400)
        fail("the core domain did not leave reset");
    end
  endtask

  // Transfers at the edges around the release of the hold after a reset, started at its end:
  // 0, JOB_SUBMIT one edge early and ERROR; 1, JOB_SUBMIT at the first edge allowed, with a beat
  // of that job offered in the first cycle of in_ready; 2, STATUS at that edge and the next.
  task automatic release_edge(input int variant, input int job, input int tag);
    int slot;
    reg [31:0] submit;
    write_word(JOB_SIZE_ADDRESS, job_size[job], EXPECT_OKAY);
    submit = {7'd0, job_frames[job][8:0], 12'd0, tag[3:0]};
    if (variant == 1) begin
      slot = add_slot(job, tag);
      void'(post_list.pop_front());
      slot_state[slot] = POSTED;
      slot_post[slot] = cycle;
      tag_slot[tag] = slot;
      tag_take[tag] = -1000;
      ignore_room[tag] = 1'b1;
      exit_offer_slot = slot;
    end
    wait_core_exit();
    case (variant)
      0: begin
        set_transfer(0, 1'b1, JOB_SUBMIT_ADDRESS, submit);
        sequence_expect[0] = EXPECT_ERROR;
        set_read(1, STATUS_ADDRESS, 32'h00000001, 32'd0);
        ahb_sequence(2);
      end
      1: begin
        set_read(0, STATUS_ADDRESS, 32'h00000001, 32'h00000001);
        set_transfer(1, 1'b1, JOB_SUBMIT_ADDRESS, submit);
        ahb_sequence(2);
        if (exit_offer_slot >= 0 || exit_offer_cycle >= 0)
          fail("no beat was taken in the first cycle after the reset");
        write_word(IRQ_ENABLE_ADDRESS, 32'd1, EXPECT_OKAY);
        run_software();
      end
      default: begin
        next_hclk();
        set_read(0, STATUS_ADDRESS, 32'h00000001, 32'h00000001);
        set_read(1, STATUS_ADDRESS, 32'h00000001, 32'd0);
        ahb_sequence(2);
      end
    endcase
  endtask

  // rst_n alone, held for cycles hclk cycles or, with none, for 0.3 ns between two clk edges
  task automatic core_release_edges(input int cycles, input int job);
    int variant;
    for (variant = 0; variant < 3; variant++) begin
      next_hclk();
      if (cycles == 0) begin
        @(posedge clk);
        #0.4;
        rst_n = 1'b0;
        #0.3;
        rst_n = 1'b1;
      end
      else begin
        rst_n = 1'b0;
        hclk_cycles(cycles);
        rst_n = 1'b1;
      end
      release_edge(variant, job, 4 + variant);
    end
  endtask

  // A 4000-byte match at an offset whose remainder modulo 256 is 48, on each engine in turn and
  // alone on the output port. The engines below it hold a job whose data is withheld, so
  // dispatch gives the match to the next idle engine.
  task automatic match_rates();
    int job;
    int held;
    int e;
    int from;
    int to;
    real rate;
    job = set_first[1] + 1;
    held = find_job(0, 0, 1, 200, 1);
    if (set_count[1] != 6 || job_size[job] != 4320 || held < 0)
      fail("the rates set or a short good job is missing");
    from = (job_size[job] - 4000 + 64) / 32;
    to = (job_size[job] - 1) / 32;
    for (e = 0; e < 6; e++) begin
      rate_slot = add_slot(job, 15);
      software_on = 1;
      while (slot_state[rate_slot] != READ)
        next_hclk();
      park();
      rate = real'(32 * (to - from)) / real'(rate_beat[to] - rate_beat[from]);
      $display("formats: match on engine %0d at %0.3f bytes a cycle", e, rate);
      if (rate < 7.6)
        fail($sformatf("match on engine %0d at %0.3f bytes a cycle, below 7.6", e, rate));
      if (e < 5)
        post_held(held, e);
    end
    rate_slot = -1;
    hold_tags = 16'h0000;
    run_software();
  endtask

  // a 65,538-byte match after 72,320 bytes, then a match reaching back past its start
  task automatic long_match_job();
    int job;
    job = find_job(2, 0, 137960, 137960, 1);
    if (job < 0)
      fail("no 137960-byte job in the long_match set");
    void'(add_slot(job, -1));
    run_software();
  endtask

  // runs

  task automatic workload_run();
    int l;
    real rate;
    real slowest;
    watchdog_cycles = 3000000;
    start();
    add_jobs(set_first[0], set_count[0]);
    run_software();

    rate = real'(bytes_out) / real'(last_beat_cycle - first_post_cycle + 1);
    find_lanes();
    slowest = 1.0e9;
    for (l = 0; l < lane_total; l++) begin
      $display("lane %0d: %0d jobs, %0d bytes in cycles %0d to %0d, %0.3f bytes per cycle", l, lane_jobs[l],
               lane_bytes[l], lane_start[l], lane_end[l], real'(lane_bytes[l]) / real'(lane_end[l] - lane_start[l] + 1));
      if (real'(lane_bytes[l]) / real'(lane_end[l] - lane_start[l] + 1) < slowest)
        slowest = real'(lane_bytes[l]) / real'(lane_end[l] - lane_start[l] + 1);
    end
    $display("top workload: %0d jobs, %0d bytes in %0d cycles from the first post", slot_total, bytes_out,
             last_beat_cycle - first_post_cycle + 1);
    $display("FIGURE bytes_per_cycle %0.3f", rate);
    $display("FIGURE engine_bytes_per_cycle %0.3f", slowest);
    if (rate < 12.0 || slowest < 2.0)
      fail($sformatf("%0.3f bytes a cycle, slowest engine %0.3f, below the 12.0 and 2.0 of engines with an 8-byte copy",
                     rate, slowest));
    check_quiet();
  endtask

  // Six jobs at a time posted to idle engines, which take them in order of engine index, and the
  // six again rotated by one, six times, so that every engine decodes every job of the list. Odd
  // rounds invert the tags of the round before, so each engine sees both values of every tag bit.
  task automatic rotate_jobs(input int set, input int status_min, input int status_max, input int min_count,
                             input int max_count, input int max_size, input int stride, input int limit);
    int list [$];
    int j;
    int g;
    int r;
    int i;
    int found;
    found = 0;
    for (j = set_first[set]; j < set_first[set] + set_count[set] && list.size() < limit; j++)
      if (job_status[j] >= status_min && job_status[j] <= status_max && job_count[j] >= min_count
          && job_count[j] <= max_count && job_size[j] <= max_size) begin
        if (found % stride == 0)
          list.push_back(j);
        found++;
      end
    if (list.size() == 0)
      fail("no job to rotate over the engines");
    while (list.size() % 6 != 0)
      list.push_back(list[list.size() % 6]);
    for (g = 0; g < list.size(); g += 6)
      for (r = 0; r < 6; r++) begin
        for (i = 0; i < 6; i++)
          void'(add_slot(list[g + (i + r) % 6], (r % 2 == 0) ? (i + 2 * r) % 16 : 15 - (i + 2 * r - 2) % 16));
        run_software();
      end
  endtask

  // jobs up to max_count bytes from every set, through the whole path, to a total per set
  task automatic sets_run(input int max_count, input int total);
    int k;
    watchdog_cycles = 3000000;
    if (!released)
      start();
    for (k = 0; k < 4; k++)
      if (set_count[k] > 0)
        add_some(k, 0, max_count, total, 1);
    run_software();
    find_lanes();
    check_quiet();
  endtask

  // one job's data withheld while the others run, then released
  task automatic stalled_job_run();
    int s;
    int held;
    real slowest;
    watchdog_cycles = 3000000;
    start();
    held = find_job(0, 0, 4096, 4096, 1);
    if (held < 0)
      fail("no 4096-byte job in the workload set");
    held = add_slot(held, 5);
    hold_tags = 16'h0020;
    add_some(0, 16384, 70000, 160000, 0);
    software_on = 1;
    while (slots_read < slot_total - 1)
      next_hclk();
    park();
    if (slot_state[held] != POSTED || slot_frame[held] != 0 || !in_room[5])
      fail($sformatf("withheld job: state %0d frame %0d in_room[5] %0d", slot_state[held], slot_frame[held], in_room[5]));
    find_lanes();
    if (lane_total > 5)
      fail("the engine of the withheld job delivered another job");
    slowest = 1.0e9;
    for (s = 0; s < lane_total; s++)
      if (real'(lane_bytes[s]) / real'(lane_end[s] - lane_start[s] + 1) < slowest)
        slowest = real'(lane_bytes[s]) / real'(lane_end[s] - lane_start[s] + 1);
    $display("stalled_job: slowest of %0d engines %0.3f bytes per cycle", lane_total, slowest);
    if (slowest < 2.0)
      fail($sformatf("an engine ran at %0.3f bytes per cycle while another was stalled", slowest));
    hold_tags = 16'h0000;
    run_software();
    check_quiet();
  endtask

  // rst_n pulse, asserted just after an hclk edge
  task automatic core_pulse(input int cycles);
    next_hclk();
    rst_n = 1'b0;
    hclk_cycles(cycles);
    rst_n = 1'b1;
    next_hclk();
    wait_core();
  endtask

  // post a job whose data the station withholds
  task automatic post_held(input int job, input int tag);
    int slot;
    hold_tags[tag] = 1'b1;
    slot = add_slot(job, tag);
    void'(post_list.pop_front());
    post_job(slot, tag);
  endtask

  // Every engine decodes a job whose final frame is taken, six more jobs become their second
  // jobs, four wait in the queue, and rst_n comes in that state.
  task automatic two_jobs_reset();
    int job;
    int first [0:5];
    int s;
    job = find_job(0, 0, 4096, 4096, 1);
    if (job < 0)
      fail("no 4096-byte job in the workload set");
    for (s = 0; s < 6; s++) begin
      first[s] = add_slot(job, s);
      void'(post_list.pop_front());
      post_job(first[s], s);
    end
    for (s = 0; s < 6; s++)
      while (slot_final[first[s]] < 0)
        next_hclk();
    for (s = 0; s < 6; s++)
      if (slot_state[first[s]] != POSTED)
        fail("a first job ended before its engine was given a second one");

    for (s = 6; s < 12; s++)
      post_held(job, s);
    hclk_cycles(30);
    set_read(0, STATUS_ADDRESS, 32'h3F0001F1, 32'h3F000000);
    set_read(1, TAGS_BUSY_ADDRESS, 32'hFFFFFFFF, 32'h00000FFF);
    ahb_sequence(2);
    if (in_room !== 16'h0FC0)
      fail($sformatf("in_room %04h with six second jobs dispatched, expected 0fc0", in_room));
    for (s = 12; s < 16; s++)
      post_held(job, s);
    hclk_cycles(30);
    set_read(0, STATUS_ADDRESS, 32'h3F0001F1, 32'h3F000040);
    set_read(1, TAGS_BUSY_ADDRESS, 32'hFFFFFFFF, 32'h0000FFFF);
    ahb_sequence(2);

    #0.61;
    rst_n = 1'b0;
    hclk_cycles(5);
    rst_n = 1'b1;
    next_hclk();
    hold_tags = 16'h0000;
    check_clean();
  endtask

  // rst_n one more clk cycle after each post of a job to idle engines, so that one of them meets
  // the job on its way to an engine; six jobs posted after each reset must find six free engines
  task automatic handover_resets();
    int job;
    int step;
    int s;
    job = find_job(0, 0, 4096, 4096, 1);
    if (job < 0)
      fail("no 4096-byte job in the workload set");
    for (step = 0; step < 8; step++) begin
      post_held(job, step);
      repeat (step)
        @(posedge clk);
      #0.2;
      rst_n = 1'b0;
      hclk_cycles(4);
      rst_n = 1'b1;
      next_hclk();
      wait_core();

      for (s = 0; s < 6; s++)
        post_held(job, s);
      hclk_cycles(16);
      set_read(0, STATUS_ADDRESS, 32'h3F0001F1, 32'h3F000000);
      ahb_sequence(1);
      if (in_room !== 16'h003F)
        fail($sformatf("in_room %04h after a reset and six posts, expected 003f", in_room));
      core_pulse(4);
    end
    hold_tags = 16'h0000;
  endtask

  // A beat of tag 15 is taken in the first cycle after a core reset, before its job is posted.
  // Six jobs then take the six engines and send their frames by the room rule, and tag 15's job
  // is posted while every engine still expects frames, so it waits in the queue.
  task automatic exit_beat_first();
    int job;
    int late;
    int first [0:5];
    int s;
    job = find_job(0, 0, 16384, 16384, 1);
    late = find_job(0, 0, 4096, 4096, 1);
    if (job < 0 || late < 0)
      fail("no 16384-byte or 4096-byte job in the workload set");
    next_hclk();
    rst_n = 1'b0;
    hclk_cycles(5);
    rst_n = 1'b1;
    late = add_slot(late, 15);
    void'(post_list.pop_front());
    slot_state[late] = POSTED;
    slot_post[late] = cycle;
    tag_slot[15] = late;
    tag_take[15] = -1000;
    ignore_room[15] = 1'b1;
    exit_offer_slot = late;
    wait_core();
    if (exit_offer_slot >= 0 || exit_offer_cycle >= 0)
      fail("no beat was taken in the first cycle after the reset");

    check_in_ready = 0;
    check_blocked = 1;
    for (s = 0; s < 6; s++) begin
      first[s] = add_slot(job, s);
      void'(post_list.pop_front());
      post_job(first[s], s);
    end
    for (s = 0; s < 6; s++)
      if (slot_final[first[s]] >= 0)
        fail("a job's final frame was taken before tag 15 was posted");
    post_job(late, 15);
    run_software();
    check_blocked = 0;
    check_in_ready = 1;
    $display("core_reset: a beat taken at the reset's end waited while six jobs passed it, in_ready low for at most %0d cycles",
             blocked_most);
    check_quiet();
  endtask

  // rst_n alone, twice in mid-traffic, the first time with out_ready held low
  task automatic core_reset_run();
    int k;
    watchdog_cycles = 3000000;
    start();

    add_some(0, 0, 70000, 150000, 0);
    traffic_until(20000);
    out_stall_left = 1000000;
    hclk_cycles(200);
    #0.53;
    rst_n = 1'b0;
    hclk_cycles(8);
    set_read(0, STATUS_ADDRESS, 32'h00000001, 32'h00000001);
    set_transfer(1, 1'b1, JOB_SIZE_ADDRESS, 32'd4096);
    set_transfer(2, 1'b1, JOB_SUBMIT_ADDRESS, 32'h00010003);
    sequence_expect[2] = EXPECT_ERROR;
    set_read(3, TAGS_BUSY_ADDRESS, 32'hFFFFFFFF, 32'd0);
    ahb_sequence(4);
    hclk_cycles(4);
    out_stall_left = 0;
    #0.29;
    rst_n = 1'b1;

    // first cycle after the release: a write, then reads
    next_hclk();
    set_transfer(0, 1'b1, JOB_SIZE_ADDRESS, 32'd5000);
    set_read(1, JOB_SIZE_ADDRESS, 32'hFFFFFFFF, 32'd5000);
    set_read(2, IRQ_ENABLE_ADDRESS, 32'hFFFFFFFF, 32'd1);
    set_read(3, COMPLETION_ADDRESS, 32'hFFFFFFFF, 32'd0);
    ahb_sequence(4);
    check_clean();

    // the same tags again, then rst_n with a read first
    next_tag = 0;
    add_some(0, 0, 70000, 150000, 0);
    traffic_until(bytes_out + 30000);
    #0.71;
    rst_n = 1'b0;
    hclk_cycles(6);
    #0.17;
    rst_n = 1'b1;
    next_hclk();
    set_read(0, STATUS_ADDRESS, 32'h00000001, 32'h00000001);
    set_transfer(1, 1'b1, IRQ_ENABLE_ADDRESS, 32'd1);
    set_read(2, COMPLETION_ADDRESS, 32'hFFFFFFFF, 32'd0);
    set_read(3, TAGS_BUSY_ADDRESS, 32'hFFFFFFFF, 32'd0);
    ahb_sequence(4);
    check_clean();

    two_jobs_reset();
    handover_resets();

    next_tag = 0;
    add_some(0, 0, 20000, 100000, 0);
    run_software();
    check_quiet();

    // rst_n with every completion read, so that no record may appear
    core_pulse(6);
    void'(add_slot(find_job(1, 0, 1, 200, 1), -1));
    run_software();
    core_pulse(6);

    // a JOB_SUBMIT sampled before the hold is set is accepted, and the reset drops its job
    next_hclk();
    rst_n = 1'b0;
    set_transfer(0, 1'b1, JOB_SUBMIT_ADDRESS, 32'h00010009);
    ahb_sequence(1);
    hclk_cycles(6);
    rst_n = 1'b1;
    next_hclk();
    check_clean();

    // the edges at which the core domain leaves reset and the hold ends, after rst_n held long
    // enough for the hold and after a pulse between two clk edges
    core_release_edges(5, find_job(1, 0, 1, 200, 1));
    core_release_edges(0, find_job(1, 0, 1, 200, 1));
    exit_beat_first();

    // test_mode takes rst_n around both synchronizers
    test_mode = 1'b1;
    core_pulse(3);
    void'(add_slot(find_job(1, 0, 1, 200, 1), -1));
    run_software();
    check_quiet();
    test_mode = 1'b0;
  endtask

  // hresetn alone, twice in mid-traffic, then the tags in use before it posted again
  task automatic fabric_reset_run();
    int slot;
    int variant;
    watchdog_cycles = 3000000;
    start();

    // completions left unread when hresetn comes
    add_some(0, 0, 70000, 150000, 0);
    traffic_until(40000);
    hclk_cycles(300);
    #0.81;
    hresetn = 1'b0;
    ahb_htrans = IDLE;
    irq_enabled = 0;
    irq_change = hcycle;
    hclk_cycles(12);
    hresetn = 1'b1;
    set_transfer(0, 1'b1, JOB_SIZE_ADDRESS, 32'h00ABCDEF);
    set_read(1, JOB_SIZE_ADDRESS, 32'hFFFFFFFF, 32'h00ABCDEF);
    set_read(2, ID_ADDRESS, 32'hFFFFFFFF, ID_VALUE);
    set_read(3, IRQ_ENABLE_ADDRESS, 32'hFFFFFFFF, 32'd0);
    set_read(4, COMPLETION_ADDRESS, 32'hFFFFFFFF, 32'd0);
    ahb_sequence(5);
    check_clean();

    // the same tags again, then hresetn with a read first
    write_word(IRQ_ENABLE_ADDRESS, 32'd1, EXPECT_OKAY);
    next_tag = 0;
    add_some(0, 0, 70000, 150000, 0);
    traffic_until(bytes_out + 30000);
    #0.33;
    hresetn = 1'b0;
    ahb_htrans = IDLE;
    irq_enabled = 0;
    irq_change = hcycle;
    hclk_cycles(7);
    hresetn = 1'b1;
    set_read(0, STATUS_ADDRESS, 32'hFFFFFFFF, 32'h00000001);
    set_transfer(1, 1'b1, IRQ_ENABLE_ADDRESS, 32'd1);
    set_read(2, IRQ_ENABLE_ADDRESS, 32'hFFFFFFFF, 32'd1);
    set_read(3, JOB_SIZE_ADDRESS, 32'hFFFFFFFF, 32'd0);
    ahb_sequence(4);
    check_clean();

    next_tag = 0;
    add_some(0, 0, 20000, 100000, 0);
    run_software();
    check_quiet();

    // hresetn for one hclk edge, released before the core reset is seen
    next_hclk();
    hresetn = 1'b0;
    irq_enabled = 0;
    irq_change = hcycle;
    next_hclk();
    hresetn = 1'b1;
    set_read(0, JOB_SIZE_ADDRESS, 32'hFFFFFFFF, 32'd0);
    set_read(1, ID_ADDRESS, 32'hFFFFFFFF, ID_VALUE);
    set_transfer(2, 1'b1, IRQ_ENABLE_ADDRESS, 32'd1);
    ahb_sequence(3);
    check_clean();

    // the edges at which the core domain leaves reset and the hold ends after hresetn alone
    for (variant = 0; variant < 3; variant++) begin
      next_hclk();
      hresetn = 1'b0;
      irq_enabled = 0;
      irq_change = hcycle;
      hclk_cycles(5);
      hresetn = 1'b1;
      release_edge(variant, find_job(1, 0, 1, 200, 1), 4 + variant);
    end
    write_word(IRQ_ENABLE_ADDRESS, 32'd1, EXPECT_OKAY);

    // With clk slower than hclk, both queues read empty and a job is accepted as soon as
    // CORE_RESET reads 0.
    slow_clock = 1'b1;
    core_pulse(8);
    slot = add_slot(find_job(1, 0, 1, 200, 1), 3);
    void'(post_list.pop_front());
    post_job(slot, 3);
    run_software();
    check_quiet();
    slow_clock = 1'b0;
  endtask

  task automatic registers_run();
    int j;
    int s;
    int good;
    good = find_job(0, 0, 1000, 20000, 1);
    if (good < 0)
      fail("no short good job in the formats set");

    // reset values while the core is still in reset
    hclk_cycles(4);
    hresetn = 1'b1;
    next_hclk();
    set_read(0, ID_ADDRESS, 32'hFFFFFFFF, ID_VALUE);
    set_read(1, STATUS_ADDRESS, 32'hFFFFFFFF, 32'h00000001);
    set_read(2, IRQ_ENABLE_ADDRESS, 32'hFFFFFFFF, 32'd0);
    set_read(3, IRQ_STATUS_ADDRESS, 32'hFFFFFFFF, 32'd0);
    set_read(4, JOB_SIZE_ADDRESS, 32'hFFFFFFFF, 32'd0);
    set_read(5, JOB_SUBMIT_ADDRESS, 32'hFFFFFFFF, 32'd0);
    set_read(6, COMPLETION_ADDRESS, 32'hFFFFFFFF, 32'd0);
    set_read(7, TAGS_BUSY_ADDRESS, 32'hFFFFFFFF, 32'd0);
    set_transfer(8, 1'b1, JOB_SIZE_ADDRESS, 32'd100);
    set_transfer(9, 1'b1, JOB_SUBMIT_ADDRESS, 32'h00010002);
    sequence_expect[9] = EXPECT_ERROR;
    ahb_sequence(10);
    #0.4;
    rst_n = 1'b1;
    release_edge(0, good, 2);

    // writable fields, and writes to read-only registers without effect
    set_transfer(0, 1'b1, ID_ADDRESS, 32'h12345678);
    set_read(1, ID_ADDRESS, 32'hFFFFFFFF, ID_VALUE);
    set_transfer(2, 1'b1, IRQ_ENABLE_ADDRESS, 32'hFFFFFFFF);
    set_read(3, IRQ_ENABLE_ADDRESS, 32'hFFFFFFFF, 32'd1);
    set_transfer(4, 1'b1, IRQ_ENABLE_ADDRESS, 32'd0);
    set_read(5, IRQ_ENABLE_ADDRESS, 32'hFFFFFFFF, 32'd0);
    set_transfer(6, 1'b1, JOB_SIZE_ADDRESS, 32'hFFFFFFFF);
    set_read(7, JOB_SIZE_ADDRESS, 32'hFFFFFFFF, 32'h00FFFFFF);
    set_transfer(8, 1'b1, IRQ_STATUS_ADDRESS, 32'hFFFFFFFF);
    set_transfer(9, 1'b1, STATUS_ADDRESS, 32'hFFFFFFFF);
    set_transfer(10, 1'b1, COMPLETION_ADDRESS, 32'hFFFFFFFF);
    set_transfer(11, 1'b1, TAGS_BUSY_ADDRESS, 32'hFFFFFFFF);
    set_read(12, IRQ_STATUS_ADDRESS, 32'hFFFFFFFF, 32'd0);
    set_read(13, STATUS_ADDRESS, 32'hFFFFFFFF, 32'd0);
    set_read(14, TAGS_BUSY_ADDRESS, 32'hFFFFFFFF, 32'd0);
    set_read(15, COMPLETION_ADDRESS, 32'hFFFFFFFF, 32'd0);
    ahb_sequence(16);

    // unmapped addresses read 0 and ignore writes
    set_transfer(0, 1'b1, 12'h020, 32'hFFFFFFFF);
    set_transfer(1, 1'b1, 12'hFFC, 32'hFFFFFFFF);
    set_transfer(2, 1'b1, 12'h110, 32'h00000005);
    set_read(3, 12'h020, 32'hFFFFFFFF, 32'd0);
    set_read(4, 12'h800, 32'hFFFFFFFF, 32'd0);
    set_read(5, 12'hFFC, 32'hFFFFFFFF, 32'd0);
    set_read(6, 12'h110, 32'hFFFFFFFF, 32'd0);
    set_read(7, JOB_SIZE_ADDRESS, 32'hFFFFFFFF, 32'h00FFFFFF);
    ahb_sequence(8);

    // sizes other than a word and unaligned addresses: ERROR and no effect
    for (s = 0; s < 8; s++)
      if (s != 2) begin
        set_transfer(0, 1'b1, JOB_SIZE_ADDRESS, 32'd7);
        sequence_size[0] = s[2:0];
        sequence_expect[0] = EXPECT_ERROR;
        set_read(1, COMPLETION_ADDRESS, 32'd0, 32'd0);
        sequence_size[1] = s[2:0];
        sequence_expect[1] = EXPECT_ERROR;
        ahb_sequence(2);
      end
    for (s = 1; s < 4; s++) begin
      set_transfer(0, 1'b1, JOB_SIZE_ADDRESS + s, 32'd7);
      sequence_expect[0] = EXPECT_ERROR;
      set_read(1, COMPLETION_ADDRESS + s, 32'd0, 32'd0);
      sequence_expect[1] = EXPECT_ERROR;
      ahb_sequence(2);
    end
    read_word(JOB_SIZE_ADDRESS, 32'hFFFFFFFF, 32'h00FFFFFF);

    // idle, busy and unselected transfers: OKAY and no effect
    set_transfer(0, 1'b1, JOB_SIZE_ADDRESS, 32'd9);
    sequence_trans[0] = IDLE;
    set_transfer(1, 1'b1, JOB_SIZE_ADDRESS, 32'd9);
    sequence_trans[1] = BUSY;
    set_transfer(2, 1'b1, JOB_SIZE_ADDRESS, 32'd9);
    sequence_select[2] = 1'b0;
    set_read(3, JOB_SIZE_ADDRESS, 32'hFFFFFFFF, 32'h00FFFFFF);
    ahb_sequence(4);

    // JOB_SUBMIT refusals: size 0, frames 0, byte and unaligned accesses
    write_word(JOB_SIZE_ADDRESS, 32'd0, EXPECT_OKAY);
    write_word(JOB_SUBMIT_ADDRESS, 32'h00010004, EXPECT_ERROR);
    write_word(JOB_SIZE_ADDRESS, job_size[good], EXPECT_OKAY);
    write_word(JOB_SUBMIT_ADDRESS, 32'h00000004, EXPECT_ERROR);
    set_transfer(0, 1'b1, JOB_SUBMIT_ADDRESS, 32'h00010004);
    sequence_size[0] = 3'd1;
    sequence_expect[0] = EXPECT_ERROR;
    set_transfer(1, 1'b1, JOB_SUBMIT_ADDRESS + 2, 32'h00010004);
    sequence_expect[1] = EXPECT_ERROR;
    ahb_sequence(2);
    hclk_cycles(20);
    read_word(TAGS_BUSY_ADDRESS, 32'hFFFFFFFF, 32'd0);
    read_word(STATUS_ADDRESS, 32'hFFFFFFFF, 32'd0);
    if (in_room != 16'd0)
      fail("in_room after refused submissions");

    // sixteen jobs with their data withheld: every tag busy, six engines busy, ten queued
    hold_tags = 16'hFFFF;
    for (s = 0; s < 16; s++) begin
      j = add_slot(good, s);
      void'(post_list.pop_front());
      post_job(j, s);
    end
    write_word(JOB_SUBMIT_ADDRESS, {7'd0, job_frames[good][8:0], 12'd0, 4'd9}, EXPECT_ERROR);
    hclk_cycles(40);
    set_read(0, TAGS_BUSY_ADDRESS, 32'hFFFFFFFF, 32'h0000FFFF);
    set_read(1, STATUS_ADDRESS, 32'hFFFFFFFF, {2'd0, 6'h3F, 7'd0, 5'd0, 3'd0, 5'd10, 4'd0});
    set_read(2, COMPLETION_ADDRESS, 32'hFFFFFFFF, 32'd0);
    ahb_sequence(3);

    // completions waiting, with the interrupt masked, then enabled, then read one by one
    hold_tags = 16'h0000;
    while (done_tag.size() < 16)
      next_hclk();
    hclk_cycles(40);
    if (irq_seen)
      fail("irq with DONE_ENABLE clear");
    set_read(0, STATUS_ADDRESS, 32'hFFFFFFFF, {2'd0, 6'h00, 7'd0, 5'd16, 3'd0, 5'd0, 4'd0});
    set_read(1, IRQ_STATUS_ADDRESS, 32'hFFFFFFFF, 32'd1);
    set_transfer(2, 1'b1, IRQ_ENABLE_ADDRESS, 32'd1);
    ahb_sequence(3);
    hclk_cycles(2);
    if (!irq_seen)
      fail("irq low with DONE_ENABLE set and 16 completions waiting");
    write_word(JOB_SUBMIT_ADDRESS, {7'd0, job_frames[good][8:0], 12'd0, 4'd3}, EXPECT_ERROR);
    for (s = 0; s < 16; s++) begin
      read_completion();
      hclk_cycles(12);
      set_read(0, STATUS_ADDRESS, 32'h0001F000, (15 - s) << 12);
      set_read(1, TAGS_BUSY_ADDRESS, 32'hFFFFFFFF, tags_in_use());
      ahb_sequence(2);
    end
    set_read(0, COMPLETION_ADDRESS, 32'hFFFFFFFF, 32'd0);
    set_read(1, COMPLETION_ADDRESS, 32'hFFFFFFFF, 32'd0);
    ahb_sequence(2);
    hclk_cycles(2);
    if (irq_seen)
      fail("irq after the last completion was read");

    // a tag is free again once its record is read
    j = add_slot(good, 3);
    run_software();
    check_quiet();
  endtask

  // beats offered without room wait in the port and are not lost
  task automatic no_room_run();
    int s;
    int late;
    watchdog_cycles = 3000000;
    check_in_ready = 0;
    start();

    // twelve jobs fully sent hold every engine twice; a thirteenth, undispatched, is offered at once
    add_some(0, 16384, 16384, 12 * 16384, 0);
    if (slot_total != 12)
      fail("no 16384-byte job in the set");
    software_on = 1;
    for (s = 0; s < 12; s++)
      while (slot_state[s] == WAITING || slot_frame[s] < job_frames[slot_job[s]])
        next_hclk();
    park();
    late = find_job(0, 0, 4096, 4096, 1);
    if (late < 0)
      fail("no 4096-byte job in the workload set");
    late = add_slot(late, 15);
    ignore_room = 16'h8000;
    early_offer = 1;
    void'(post_list.pop_front());
    post_job(late, 15);
    software_on = 1;
    while (slot_state[late] == POSTED)
      next_hclk();
    park();
    if (held_cycles == 0)
      fail("the beat offered before dispatch was taken at once");
    $display("no_room: undispatched beats waited %0d cycles", held_cycles);

    // then every dispatched job offered back to back, without waiting for room
    held_cycles = 0;
    ignore_room = 16'hFFFF;
    early_offer = 0;
    add_some(0, 0, 20000, 40000, 0);
    run_software();
    if (held_cycles == 0)
      fail("no beat waited in the port");
    $display("no_room: beats waited %0d cycles", held_cycles);
    check_quiet();
    ignore_room = 16'h0000;
    queued_beat_first();
  endtask

  // Six jobs hold the six engines with their frames withheld, and a seventh waits in the queue.
  // One beat of the seventh is taken without room, then the six jobs' frames pass it by the
  // room rule, so their engines free and the seventh is dispatched.
  task automatic queued_beat_first();
    int job;
    int late;
    int s;
    job = find_job(0, 0, 16384, 16384, 1);
    late = find_job(0, 0, 4096, 4096, 1);
    if (job < 0 || late < 0)
      fail("no 16384-byte or 4096-byte job in the workload set");
    for (s = 0; s < 6; s++)
      post_held(job, s);
    late = add_slot(late, 9);
    void'(post_list.pop_front());
    post_job(late, 9);
    hclk_cycles(30);
    set_read(0, STATUS_ADDRESS, 32'h3F0001F1, 32'h3F000010);
    ahb_sequence(1);
    if (in_room !== 16'h003F)
      fail($sformatf("in_room %04h with six jobs dispatched and one queued, expected 003f", in_room));

    ignore_room[9] = 1'b1;
    lone_offer_slot = late;
    hclk_cycles(4);
    if (lone_offer_slot >= 0 || lone_offer_cycle >= 0)
      fail("the beat of the queued job was not taken");
    check_blocked = 1;
    hold_tags = 16'h0000;
    run_software();
    check_blocked = 0;
    $display("no_room: a beat waited without room while six jobs passed it, in_ready low for at most %0d cycles",
             blocked_most);
    check_quiet();
  endtask

  // Six jobs on the six engines with the output port held until every engine has lines
  // waiting, then again with every tag bit inverted.
  task automatic held_output_rounds();
    int job;
    int r;
    int e;
    job = find_job(0, 0, 900, 1000, 1);
    if (job < 0)
      fail("no 1000-byte job in the formats set");
    for (r = 0; r < 2; r++) begin
      for (e = 0; e < 6; e++)
        void'(add_slot(job, r == 0 ? e : 15 - e));
      out_stall_left = 400;
      run_software();
    end
  endtask

  // a job of many frames with an early table error, then its tag again; a truncated job
  task automatic tag_reuse_run();
    int long_job;
    int truncated;
    int good;
    int slot;
    int refused;
    int chunk_cut;
    long_job = find_job(0, 1, 1, 24'hFFFFFF, 100);
    chunk_cut = find_job(0, 5, 65537, 24'hFFFFFF, 1);
    truncated = find_job(0, 5, 1, 24'hFFFFFF, 1);
    good = find_job(0, 0, 1000, 20000, 1);
    if (long_job < 0 || truncated < 0 || good < 0 || chunk_cut < 0)
      fail("the errors set lacks a long job with a table error, truncated jobs or a short good job");
    watchdog_cycles = 3000000;
    start();

    // a frame that ends with its 65,536-byte chunk, short of the job size, alongside
    slot = add_slot(chunk_cut, 7);
    void'(post_list.pop_front());
    post_job(slot, 7);

    slot = add_slot(long_job, 6);
    void'(post_list.pop_front());
    post_job(slot, 6);
    refused = 0;
    write_word(JOB_SIZE_ADDRESS, job_size[good], EXPECT_OKAY);
    while (slot_state[slot] != READ) begin
      if (irq_seen)
        read_completion();
      else begin
        set_transfer(0, 1'b1, JOB_SUBMIT_ADDRESS, {7'd0, job_frames[good][8:0], 12'd0, 4'd6});
        sequence_expect[0] = EXPECT_ERROR;
        set_read(1, TAGS_BUSY_ADDRESS, 32'h00000040, 32'h00000040);
        ahb_sequence(2);
        refused++;
      end
    end
    if (refused < 10)
      fail($sformatf("only %0d submissions tried while the long job ran", refused));
    void'(add_slot(good, 6));
    void'(add_slot(truncated, 6));
    void'(add_slot(good, 6));
    run_software();
    check_quiet();
  endtask

  // main

  initial begin
    string names [$];
    int k;
    rst_n = 1'b0;
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'd0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'd0;
    ahb_hwdata = 32'd0;
    in_valid = 1'b0;
    in_data = 256'd0;
    in_tag = 4'd0;
    in_count = 6'd0;
    in_last = 1'b0;
    out_ready = 1'b1;
    cycle = 0;
    hcycle = 0;
    first_post_cycle = -1;
    last_beat_cycle = -1;
    reset_cycle = 0;
    check_in_ready = 1;
    station_percent = 100;
    out_ready_percent = 100;
    watchdog_cycles = 2000000;
    for (k = 0; k < 16; k++) begin
      tag_slot[k] = -1;
      tag_take[k] = -1000;
    end
    for (k = 0; k < 4; k++)
      set_count[k] = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";

    case (test)
      "workload": names = '{"workload"};
      "formats": names = '{"formats", "rates", "long_match"};
      "errors": names = '{"errors", "drops"};
      "registers": names = '{"formats"};
      "backpressure": names = '{"formats"};
      "tag_reuse": names = '{"errors"};
      "core_reset": names = '{"workload_engine", "drops"};
      "fabric_reset": names = '{"workload_engine", "drops"};
      "room_timing": names = '{"workload_engine", "drops"};
      default: names = '{"workload_engine"};
    endcase
    foreach (names[n])
      load_set(names[n], set_first[n], set_count[n]);

    case (test)
      "workload": workload_run();
      "formats": begin
        start();
        match_rates();
        rotate_jobs(0, 0, 0, 2000, 4000, 4000, 2, 6);
        long_match_job();
        poll_completions = 1;
        out_ready_percent = 90;
        sets_run(20000, 1 << 30);
      end
      "errors": begin
        start();
        rotate_jobs(0, 1, 5, 0, 5000, 6000, 1, 12);
        out_ready_percent = 80;
        sets_run(5000, 1 << 30);
      end
      "stalled_job": stalled_job_run();
      "out_of_order": begin
        newest_first = 1;
        sets_run(70000, 1 << 30);
        $display("out_of_order: %0d beats chosen out of turn", reordered);
        if (reordered == 0)
          fail("no beat was chosen out of turn");
      end
      "core_reset": core_reset_run();
      "fabric_reset": fabric_reset_run();
      "registers": registers_run();
      "no_room": no_room_run();
      "tag_reuse": tag_reuse_run();
      "room_timing": begin
        eager = 1;
        // more padding than the 1 KB ring holds, so an ended chunk waits for its frame end
        frame_padding = 1100;
        sets_run(70000, 1 << 30);
        $display("room_timing: %0d beats offered in the third cycle after the last of their tag", tight_offers);
      end
      "backpressure": begin
        start();
        held_output_rounds();
        out_ready_percent = 85;
        out_stall_period = 3000;
        out_stall_length = 6000;
        sets_run(17500, 1 << 30);
      end
      default: fail({"unknown test ", test});
    endcase

    $display("%s: %0d jobs read, %0d bytes, %0d cycles", test, slots_read, bytes_out, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
