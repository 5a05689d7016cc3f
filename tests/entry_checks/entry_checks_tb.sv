// Self-test of the entry checks in the block queue and the drain buffer
module entry_checks_tb;
  import abe_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  // Block queue
  logic       job_start = 1'b0;
  logic       write_valid = 1'b0;
  logic [5:0] write_sq = '0;
  logic [5:0] write_sdo = '0;
  logic       header_next = 1'b0;
  logic       row_next = 1'b0;
  logic [5:0] header_sq;
  logic [5:0] header_sdo;
  logic [5:0] row_sq;
  logic [5:0] row_sdo;

  abe_block_queue u_queue (
    .clk         (clk),
    .rst         (rst),
    .job_start   (job_start),
    .write_valid (write_valid),
    .write_sq    (write_sq),
    .write_sdo   (write_sdo),
    .header_next (header_next),
    .header_sq   (header_sq),
    .header_sdo  (header_sdo),
    .row_next    (row_next),
    .row_sq      (row_sq),
    .row_sdo     (row_sdo)
  );

  // Drain buffer
  logic                        word_valid = 1'b0;
  logic [64*KEYS_PER_PASS-1:0] word_data = '0;
  logic                        room;
  logic                        out_valid;
  logic [63:0]                 out_data;
  logic                        out_take;
  logic                        take_enable = 1'b0;

  assign out_take = out_valid && take_enable;

  abe_drain_buffer u_drain (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .request_sent (1'b0),
    .room         (room),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_take     (out_take)
  );

  // Legal traffic
  // Drain words come at most every third cycle and number 100 at most, so
  // neither the inbox nor the SRAM can overrun.
  task automatic traffic(input int cycles);
    int words = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      job_start = ($urandom_range(99) == 0);
      write_valid = $urandom_range(1);
      write_sq = 6'($urandom);
      write_sdo = 6'($urandom);
      header_next = $urandom_range(1);
      row_next = $urandom_range(1);
      word_valid = (cycle % 3 == 0) && words < 100 && $urandom_range(1);
      word_data = {KEYS_PER_PASS{32'($urandom), 32'($urandom)}};
      take_enable = $urandom_range(3) != 0;
      if (word_valid)
        words++;
    end
    @(negedge clk);
    {job_start, write_valid, header_next, row_next, word_valid} = '0;
  endtask

  string test_case;

  initial begin
    if (!$value$plusargs("case=%s", test_case))
      test_case = "legal";

    repeat (4) @(negedge clk);
    rst = 1'b0;
    traffic(400);

    // One pointer moved to entry 3 for a single cycle
    @(negedge clk);
    case (test_case)
      "legal": ;
      "queue_write": begin
        force u_queue.write_ptr = 2'd3;
        write_valid = 1'b1;
      end
      "queue_header": force u_queue.header_ptr = 2'd3;
      "queue_row": force u_queue.row_ptr = 2'd3;
      "outbox_read": force u_drain.outbox_head = 2'd3;
      "outbox_write": begin
        force u_drain.outbox_tail = 2'd3;
        force u_drain.outbox_push = 1'b1;
      end
      default: $fatal(1, "unknown case %s", test_case);
    endcase

    @(negedge clk);
    release u_queue.write_ptr;
    release u_queue.header_ptr;
    release u_queue.row_ptr;
    release u_drain.outbox_head;
    release u_drain.outbox_tail;
    release u_drain.outbox_push;
    write_valid = 1'b0;

    // A reset in mid-traffic, then more traffic
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    traffic(400);

    $display("PASS entry checks: %s", test_case);
    $finish;
  end

endmodule
