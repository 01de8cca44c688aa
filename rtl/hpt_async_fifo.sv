// Asynchronous FIFO with flop storage and Gray-coded pointers
module hpt_async_fifo #(
  parameter int WIDTH = 64,
  parameter int ADDR_W = 4
) (
  input  logic              scan_mode,

  input  logic              write_clk,
  input  logic              write_rst_n,
  input  logic              write_en,
  input  logic [WIDTH-1:0]  write_data,
  output logic [ADDR_W:0]   write_used,

  input  logic              read_clk,
  input  logic              read_rst_n,
  input  logic              read_en,
  output logic [WIDTH-1:0]  read_data,
  output logic              read_empty
);

  localparam int DEPTH = 1 << ADDR_W;

  function automatic logic [ADDR_W:0] to_gray(input logic [ADDR_W:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_W:0] from_gray(input logic [ADDR_W:0] gray);
    from_gray[ADDR_W] = gray[ADDR_W];
    for (int b = ADDR_W - 1; b >= 0; b--)
      from_gray[b] = from_gray[b + 1] ^ gray[b];
  endfunction

  logic [ADDR_W:0] write_bin;
  logic [ADDR_W:0] write_gray;
  logic [ADDR_W:0] write_gray_sync;
  logic [ADDR_W:0] read_bin;
  logic [ADDR_W:0] read_gray;
  logic [ADDR_W:0] read_gray_sync;
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  // write pointer
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write_en) begin
      write_bin <= write_bin + 1'b1;
      write_gray <= to_gray(write_bin + 1'b1);
    end
  end

  // storage, one clock gate per word
  // The words have no reset, so their gates stay shut in reset. Opened there,
  // they would load the idle link's data over a word that the read side can
  // still pop in the cycle before its own reset arrives.
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic             word_clk;
    logic [WIDTH-1:0] word;

    hpt_clock_gate u_gate (
      .clk(write_clk),
      .enable(write_en && write_bin[ADDR_W-1:0] == i),
      .test_enable(scan_mode),
      .gclk(word_clk)
    );

    always_ff @(posedge word_clk)
      word <= write_data;

    assign storage[i] = word;
  end

  // pointer crossings
  for (genvar b = 0; b <= ADDR_W; b++) begin : g_cross
    hpt_sync u_read_to_write (
      .clk(write_clk),
      .rst_n(write_rst_n),
      .d(read_gray[b]),
      .q(read_gray_sync[b])
    );

    hpt_sync u_write_to_read (
      .clk(read_clk),
      .rst_n(read_rst_n),
      .d(write_gray[b]),
      .q(write_gray_sync[b])
    );
  end

  assign write_used = write_bin - from_gray(read_gray_sync);

  // read pointer
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (read_en) begin
      read_bin <= read_bin + 1'b1;
      read_gray <= to_gray(read_bin + 1'b1);
    end
  end

  // nothing is popped while the read side is in reset
  assign read_empty = read_gray == write_gray_sync || !read_rst_n;
  assign read_data = storage[read_bin[ADDR_W-1:0]];

  no_overflow: assert property (@(posedge write_clk) disable iff (write_rst_n !== 1'b1)
    write_en |-> 32'(write_used) < DEPTH)
    else $error("hpt_async_fifo: write into a full FIFO");

  // Both resets reach logic flops through their data pins, so each may change
  // only at its own clock's edge. Sampled at both edges, a change between a
  // falling edge and the next rising edge shows.
  read_reset_on_edge: assert property (@(read_clk) !read_clk && $past(read_clk) |-> $stable(read_rst_n))
    else $error("hpt_async_fifo: read_rst_n changed between read_clk edges");

  write_reset_on_edge: assert property (@(write_clk) !write_clk && $past(write_clk) |-> $stable(write_rst_n))
    else $error("hpt_async_fifo: write_rst_n changed between write_clk edges");

  no_underflow: assert property (@(posedge read_clk) disable iff (read_rst_n !== 1'b1)
    read_en |-> !read_empty)
    else $error("hpt_async_fifo: read from an empty FIFO");

endmodule
