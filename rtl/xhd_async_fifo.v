module xhd_async_fifo #(
  parameter WIDTH = 32
) (
  input  wire             scan_en,

  input  wire             write_clk,
  input  wire             write_reset,
  input  wire             write_valid,
  input  wire [WIDTH-1:0] write_data,
  output wire             write_full,
  output wire [4:0]       write_level,

  input  wire             read_clk,
  input  wire             read_reset,
  input  wire             read_pop,
  output reg              read_valid,
  output reg  [WIDTH-1:0] read_data,
  output reg  [4:0]       read_level
);

  function [4:0] to_gray;
    input [4:0] value;
    to_gray = value ^ {1'b0, value[4:1]};
  endfunction

  function [4:0] from_gray;
    input [4:0] value;
    integer k;
    begin
      from_gray[4] = value[4];
      for (k = 3; k >= 0; k = k - 1)
        from_gray[k] = from_gray[k + 1] ^ value[k];
    end
  endfunction

  reg  [4:0]          write_binary;
  reg  [4:0]          write_gray;
  reg  [4:0]          read_binary;
  reg  [4:0]          read_gray;
  wire [4:0]          read_gray_synced;
  wire [4:0]          write_gray_synced;
  wire [16*WIDTH-1:0] storage;

  // write side
  wire [4:0] write_used = write_binary - from_gray(read_gray_synced);
  wire       push = write_valid & !write_used[4];
  wire [4:0] write_binary_next = write_binary + {4'd0, push};

  assign write_full = write_used[4];
  assign write_level = write_used;

  always @(posedge write_clk) begin
    if (write_reset) begin
      write_binary <= 5'd0;
      write_gray <= 5'd0;
    end
    else begin
      write_binary <= write_binary_next;
      write_gray <= to_gray(write_binary_next);
    end
  end

  // storage, one gated word per entry
  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : entry
      localparam [3:0] INDEX = i;
      wire             entry_clock;
      reg  [WIDTH-1:0] word;

      xhd_clock_gate u_gate (
        .clk         (write_clk),
        .enable      ((push & (write_binary[3:0] == INDEX)) | write_reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock)
        word <= write_data;

      assign storage[i*WIDTH +: WIDTH] = word;
    end
  endgenerate

  // pointer crossings
  generate
    for (i = 0; i < 5; i = i + 1) begin : pointer_sync
      xhd_sync u_read_to_write (
        .clk      (write_clk),
        .data_in  (read_gray[i]),
        .data_out (read_gray_synced[i])
      );

      xhd_sync u_write_to_read (
        .clk      (read_clk),
        .data_in  (write_gray[i]),
        .data_out (write_gray_synced[i])
      );
    end
  endgenerate

  // read side
  // the head word is registered from the next read pointer, so it is
  // sampled no earlier than the synchronized write pointer that covers it
  wire       pop = read_pop & read_valid;
  wire [4:0] read_binary_next = read_binary + {4'd0, pop};
  wire [4:0] read_available = from_gray(write_gray_synced) - read_binary_next;

  always @(posedge read_clk) begin
    if (read_reset) begin
      read_binary <= 5'd0;
      read_gray <= 5'd0;
      read_valid <= 1'b0;
      read_level <= 5'd0;
    end
    else begin
      read_binary <= read_binary_next;
      read_gray <= to_gray(read_binary_next);
      read_valid <= (read_available != 5'd0);
      read_level <= read_available;
    end
  end

  always @(posedge read_clk)
    read_data <= storage[read_binary_next[3:0]*WIDTH +: WIDTH];

endmodule
