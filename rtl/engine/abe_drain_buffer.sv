// Drain buffer: drained gradient beats on their way to the store port. Each
// drain word brings KP beats into a small inbox. While the SRAM is empty and
// the outbox has room, the inbox passes beats straight on. Otherwise it
// writes them to the 256x64 SRAM, which is read back in order whenever no
// write needs its single port. The chain head sends a drain request only
// when the space not yet promised to earlier requests holds a whole one.
module abe_drain_buffer
  import abe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // Drain words from the input register
  input  logic                         word_valid,
  input  logic [64*KEYS_PER_PASS-1:0]  word_data,

  // Space for drain requests
  input  logic                         request_sent,
  output logic                         room,

  // Beats for the store port
  output logic                         out_valid,
  output logic [63:0]                  out_data,
  input  logic                         out_take
);

  localparam int KP = KEYS_PER_PASS;
  localparam int REQUEST_BEATS = 16 * KP;
  localparam int CAPACITY = 256;
  localparam int INBOX_DEPTH = KP > 2 ? 32 : 4;
  localparam int INBOX_BITS = $clog2(INBOX_DEPTH);
  localparam int OUTBOX_DEPTH = 3;

  logic [63:0]           inbox [INBOX_DEPTH];
  logic [INBOX_BITS-1:0] inbox_head;
  logic [INBOX_BITS-1:0] inbox_tail;
  logic [INBOX_BITS:0]   inbox_count;

  logic [7:0]            sram_head;
  logic [7:0]            sram_tail;
  logic [8:0]            sram_count;
  logic                  read_pending;
  logic [63:0]           sram_rdata;

  logic [63:0]           outbox [OUTBOX_DEPTH];
  logic [1:0]            outbox_head;
  logic [1:0]            outbox_tail;
  logic [1:0]            outbox_count;

  logic [8:0]            reserved;
  logic [8:0]            reserved_next;
  logic                  take_q;

  logic                  inbox_pop;
  logic                  bypass;
  logic                  sram_write;
  logic                  sram_read;
  logic                  outbox_push;
  logic [63:0]           outbox_data;

  function automatic logic [1:0] next_outbox(input logic [1:0] entry);
    return entry == 2'(OUTBOX_DEPTH - 1) ? 2'd0 : entry + 2'd1;
  endfunction

  // Path of the inbox head: straight on in order, else into the SRAM
  assign bypass = inbox_count != '0
               && sram_count == 9'd0
               && !read_pending
               && outbox_count != 2'(OUTBOX_DEPTH);
  assign sram_write = inbox_count != '0 && !bypass;
  assign inbox_pop = bypass || sram_write;

  // A read needs room in the outbox for its data one cycle later
  assign sram_read = !sram_write
                  && sram_count != 9'd0
                  && 3'(outbox_count) + 3'(read_pending) < 3'(OUTBOX_DEPTH);

  // Inbox
  always_ff @(posedge clk) begin
    if (rst) begin
      inbox_head <= '0;
      inbox_tail <= '0;
      inbox_count <= '0;
    end else begin
      if (word_valid)
        inbox_tail <= inbox_tail + INBOX_BITS'(KP);
      if (inbox_pop)
        inbox_head <= inbox_head + 1'b1;
      inbox_count <= inbox_count + (word_valid ? (INBOX_BITS+1)'(KP) : '0) - (INBOX_BITS+1)'(inbox_pop);
    end
  end

  // Inbox entries, each behind its own clock gate
  for (genvar entry = 0; entry < INBOX_DEPTH; entry++) begin : g_inbox
    logic [INBOX_BITS-1:0] offset;
    logic [63:0]           beat;
    logic [63:0]           stored;
    logic                  entry_clk;

    assign offset = INBOX_BITS'(entry) - inbox_tail;

    always_comb begin
      beat = word_data[63:0];
      for (int key = 1; key < KP; key++)
        if (offset == INBOX_BITS'(key))
          beat = word_data[64*key +: 64];
    end

    abe_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_valid && offset < INBOX_BITS'(KP)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= beat;

    assign inbox[entry] = stored;
  end

  always @(posedge clk)
    if (!rst && word_valid)
      assert (inbox_count + (INBOX_BITS+1)'(KP) <= (INBOX_BITS+1)'(INBOX_DEPTH))
        else $error("drain inbox overrun");

  // SRAM
  abe_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (sram_write || sram_read),
    .we    (sram_write),
    .addr  (sram_write ? sram_tail : sram_head),
    .wdata (inbox[inbox_head]),
    .rdata (sram_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_head <= 8'd0;
      sram_tail <= 8'd0;
      sram_count <= 9'd0;
      read_pending <= 1'b0;
    end else begin
      if (sram_write)
        sram_tail <= sram_tail + 8'd1;
      if (sram_read)
        sram_head <= sram_head + 8'd1;
      if (sram_write)
        sram_count <= sram_count + 9'd1;
      else if (sram_read)
        sram_count <= sram_count - 9'd1;
      read_pending <= sram_read;
    end
  end

  // Outbox
  assign outbox_push = bypass || read_pending;
  assign outbox_data = read_pending ? sram_rdata : inbox[inbox_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      outbox_head <= 2'd0;
      outbox_tail <= 2'd0;
      outbox_count <= 2'd0;
    end else begin
      if (outbox_push)
        outbox_tail <= next_outbox(outbox_tail);
      if (out_take)
        outbox_head <= next_outbox(outbox_head);
      if (outbox_push && !out_take)
        outbox_count <= outbox_count + 2'd1;
      else if (out_take && !outbox_push)
        outbox_count <= outbox_count - 2'd1;
    end
  end

  for (genvar entry = 0; entry < OUTBOX_DEPTH; entry++) begin : g_outbox
    logic [63:0] stored;
    logic        entry_clk;

    abe_clock_gate u_gate (
      .clk         (clk),
      .enable      (outbox_push && outbox_tail == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= outbox_data;

    assign outbox[entry] = stored;
  end

  assign out_valid = outbox_count != 2'd0;
  assign out_data = outbox[outbox_head];

  // Outbox pointers stay within the three entries
  // Equivalence of the engine lets the x of a read at entry 3 take any value,
  // so these checks must hold for that proof to stand. They arm at the first
  // edge that sees reset, because a random start may hold any pointer.
`ifdef ABE_CHECKS_AFTER_RESET
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    if (!rst && reset_seen) begin
      assert (outbox_head != 2'd3)
        else $error("drain outbox read at entry 3");
      assert (!outbox_push || outbox_tail != 2'd3)
        else $error("drain outbox written at entry 3");
    end
  end
`endif

  // Space promised to requests, given back as beats go to the store register
  assign reserved_next = reserved + (request_sent ? 9'(REQUEST_BEATS) : 9'd0) - 9'(take_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      take_q <= 1'b0;
      reserved <= 9'd0;
      room <= 1'b0;
    end else begin
      take_q <= out_take;
      reserved <= reserved_next;
      room <= reserved_next <= 9'(CAPACITY - REQUEST_BEATS);
    end
  end

endmodule
