module xhd_ahb_regs (
  input  wire        hclk,
  input  wire        hresetn,

  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  // bit 1 alone tells NONSEQ and SEQ from IDLE and BUSY
  // verilator lint_off UNUSEDSIGNAL
  input  wire [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [24:0] ahb_hwdata,
  input  wire        ahb_hready,
  output reg         ahb_hreadyout,
  output reg         ahb_hresp,
  output reg  [31:0] ahb_hrdata,
  output reg         irq,

  output reg         job_push,
  output reg  [36:0] job_descriptor,
  input  wire        job_full,
  input  wire [4:0]  job_level,

  input  wire        done_valid,
  input  wire [30:0] done_record,
  input  wire [4:0]  done_level,
  output wire        done_pop,

  input  wire        core_reset,
  input  wire [5:0]  engine_busy,
  output reg         fabric_hold,
  output wire        fabric_reset
);

  localparam [2:0] WORD_ID         = 3'd0;
  localparam [2:0] WORD_STATUS     = 3'd1;
  localparam [2:0] WORD_IRQ_ENABLE = 3'd2;
  localparam [2:0] WORD_IRQ_STATUS = 3'd3;
  localparam [2:0] WORD_JOB_SIZE   = 3'd4;
  localparam [2:0] WORD_JOB_SUBMIT = 3'd5;
  localparam [2:0] WORD_COMPLETION = 3'd6;
  localparam [2:0] WORD_TAGS_BUSY  = 3'd7;

  reg        core_reset_armed;
  reg        done_enable;
  reg [23:0] job_size;
  reg [15:0] tags_busy;
  reg        write_pending;
  reg [2:0]  write_word;
  reg        submit_wait;
  reg        error_first;

  // core reset as seen from hclk
  wire       core_reset_seen;
  wire [5:0] engine_busy_seen;

  xhd_sync u_core_reset_sync (
    .clk      (hclk),
    .data_in  (core_reset),
    .data_out (core_reset_seen)
  );

  genvar i;
  generate
    for (i = 0; i < 6; i = i + 1) begin : busy_sync
      xhd_sync u_sync (
        .clk      (hclk),
        .data_in  (engine_busy[i]),
        .data_out (engine_busy_seen[i])
      );
    end
  endgenerate

  // After hresetn the hold waits for the core reset to be seen and to end,
  // because the synchronizer may still show the state from before.
  always @(posedge hclk) begin
    if (!hresetn) begin
      fabric_hold <= 1'b1;
      core_reset_armed <= 1'b0;
    end
    else if (core_reset_seen) begin
      fabric_hold <= 1'b1;
      core_reset_armed <= 1'b1;
    end
    else if (core_reset_armed) begin
      fabric_hold <= 1'b0;
    end
  end

  assign fabric_reset = !hresetn | fabric_hold;

  // address phase
  wire       address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
  wire       word_access = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
  wire       mapped = (ahb_haddr[11:5] == 7'd0);
  wire [2:0] word = ahb_haddr[4:2];
  wire       read_access = address_phase & word_access & !ahb_hwrite;
  wire       write_access = address_phase & word_access & ahb_hwrite & mapped;
  wire       bad_access = address_phase & !word_access;
  wire       submit_access = write_access & (word == WORD_JOB_SUBMIT);

  // job submit, decided on the data of its wait state
  wire [3:0]  submit_tag = ahb_hwdata[3:0];
  wire [8:0]  submit_frames = ahb_hwdata[24:16];
  wire        submit_refused = fabric_hold | job_full | tags_busy[submit_tag] |
                               (job_size == 24'd0) | (submit_frames == 9'd0);
  wire        submit_accepted = submit_wait & !submit_refused;
  wire        submit_error = submit_wait & submit_refused;

  // completion pop in the address phase
  assign done_pop = read_access & mapped & (word == WORD_COMPLETION) & done_valid;

  // read data, with the pending write forwarded
  wire        size_forward = write_pending & (write_word == WORD_JOB_SIZE);
  wire        enable_forward = write_pending & (write_word == WORD_IRQ_ENABLE);
  wire [23:0] size_now = size_forward ? ahb_hwdata[23:0] : job_size;
  wire        enable_now = enable_forward ? ahb_hwdata[0] : done_enable;
  // the level is meaningless until both sides of the queue have reset
  wire [4:0]  job_waiting = fabric_hold ? 5'd0 : job_level + {4'd0, job_push};
  reg  [31:0] read_value;

  always @* begin
    read_value = 32'd0;
    if (mapped) begin
      case (word)
        WORD_ID:         read_value = 32'h5848_4401;
        WORD_STATUS:     read_value = {2'd0, engine_busy_seen, 7'd0, done_level, 3'd0, job_waiting, 3'd0, fabric_hold};
        WORD_IRQ_ENABLE: read_value = {31'd0, enable_now};
        WORD_IRQ_STATUS: read_value = {31'd0, done_valid};
        WORD_JOB_SIZE:   read_value = {8'd0, size_now};
        WORD_COMPLETION: read_value = done_valid ? {1'b1, done_record} : 32'd0;
        WORD_TAGS_BUSY:  read_value = {16'd0, tags_busy};
        default:         read_value = 32'd0;
      endcase
    end
  end

  // response
  always @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
      submit_wait <= 1'b0;
      error_first <= 1'b0;
      write_pending <= 1'b0;
      write_word <= 3'd0;
    end
    else begin
      submit_wait <= submit_access;
      error_first <= bad_access | submit_error;
      ahb_hreadyout <= !(submit_access | bad_access | submit_error);
      ahb_hresp <= bad_access | submit_error | error_first;
      ahb_hrdata <= read_access ? read_value : 32'd0;
      write_pending <= write_access & !submit_access;
      write_word <= word;
    end
  end

  // registers
  always @(posedge hclk) begin
    if (!hresetn) begin
      done_enable <= 1'b0;
      job_size <= 24'd0;
      irq <= 1'b0;
    end
    else begin
      if (enable_forward)
        done_enable <= ahb_hwdata[0];
      if (size_forward)
        job_size <= ahb_hwdata[23:0];
      irq <= done_enable & done_valid;
    end
  end

  // job queue write
  always @(posedge hclk) begin
    if (fabric_reset)
      job_push <= 1'b0;
    else
      job_push <= submit_accepted;
  end

  always @(posedge hclk)
    job_descriptor <= {submit_tag, submit_frames, job_size};

  // tags in use
  reg [15:0] tag_set;
  reg [15:0] tag_clear;

  always @* begin
    tag_set = 16'd0;
    tag_clear = 16'd0;
    if (submit_accepted)
      tag_set[submit_tag] = 1'b1;
    if (done_pop)
      tag_clear[done_record[27:24]] = 1'b1;
  end

  always @(posedge hclk) begin
    if (fabric_reset)
      tags_busy <= 16'd0;
    else
      tags_busy <= (tags_busy & ~tag_clear) | tag_set;
  end

endmodule
