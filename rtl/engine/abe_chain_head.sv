// Chain head: runs the job's passes down the tile chain. A free 5-cycle frame
// carries one query row, beat g at phase g, and the fifth slot (phase 4)
// carries K/V beats, block headers and drain requests. A row is issued at
// phase 1 of the frame before its beats leave, because its first beat is read
// from the query FIFO three cycles ahead. It needs credit in the chain and
// the K/V beats of its pass, and a group's last row also needs the group's
// header and, in a pass's first group, the previous pass's drain requests.
module abe_chain_head
  import abe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // Job
  input  logic                        job_start,
  input  logic [7:0]                  num_blocks,
  input  logic [6:0]                  num_passes,
  input  logic [5:0]                  ds_init,

  // Frame
  output logic [2:0]                  phase,
  output logic                        row_issued,

  // Rows in the query FIFO
  input  logic                        row_loaded,
  output logic                        read_valid,
  output logic [1:0]                  read_beat,
  output logic [6:0]                  read_row,
  input  logic [511:0]                read_data,
  output logic                        row_freed,

  // K/V beats
  input  logic                        kv_valid,
  input  logic [511:0]                kv_data,
  input  logic [3:0]                  kv_index,
  input  logic [6:0]                  kv_pass,
  input  logic                        kv_last,
  output logic                        kv_sent,

  // Block headers
  input  logic [5:0]                  header_sq,
  input  logic [5:0]                  header_sdo,
  output logic                        header_next,
  input  logic                        scale_valid,
  input  logic [6*KEYS_PER_PASS-1:0]  scale,
  output logic                        scale_taken,

  // Answers leaving the top
  input  logic                        answer_valid,
  input  logic [3:0]                  answer_slot,

  // Drain
  input  logic                        drain_room,
  output logic                        drain_request,

  // Down register
  output logic [2:0]                  dn_type,
  output logic [9:0]                  dn_tag,
  output logic [511:0]                dn_data,
  output logic                        dn_rst
);

  localparam int KP = KEYS_PER_PASS;

  localparam logic [2:0] TYPE_IDLE = 3'd0;
  localparam logic [2:0] TYPE_ROW = 3'd1;
  localparam logic [2:0] TYPE_KV = 3'd2;
  localparam logic [2:0] TYPE_HEADER = 3'd3;
  localparam logic [2:0] TYPE_DRAIN = 3'd4;

  // The drain timer is loaded in the cycle of the pass's last answer, and a
  // request decided with the timer at zero leaves 48 cycles later or more.
  // The tiles' promotion walks 16 accumulators per key, so with three keys
  // it runs 16 cycles longer and the first request waits 16 cycles more.
  localparam logic [5:0] DRAIN_FIRST_WAIT = KP > 2 ? 6'd62 : 6'd46;
  // Requests are 35 cycles apart. With three keys a drain word brings three
  // beats, more than the store side takes in 35 cycles, so they are spaced
  // to 55 cycles to bound the drain buffer's input queue.
  localparam logic [5:0] DRAIN_GAP = KP > 2 ? 6'd54 : 6'd34;

  // Issue position
  logic        issuing;
  logic [6:0]  issue_row;
  logic [7:0]  issue_block;
  logic [6:0]  issue_pass;
  logic [6:0]  issue_fifo_row;
  logic [3:0]  issue_slot;
  logic        issue_acc_bank;
  logic [7:0]  rows_ready;
  logic [3:0]  rows_in_flight;

  // Pass bookkeeping
  logic [6:0]  kv_sent_passes;
  logic [6:0]  kv_open_passes;
  logic [6:0]  drained_passes;
  logic        first_track_valid;
  logic [3:0]  first_track_slot;
  logic        last_track_valid;
  logic [3:0]  last_track_slot;

  // Row on its way to the down register
  logic        row_reading;
  logic        row_active;
  logic [3:0]  next_slot;
  logic        next_kv_bank;
  logic        next_acc_bank;
  logic        next_group_last;
  logic        next_group_first;
  logic        next_pass_first;
  logic [3:0]  row_slot;
  logic        row_kv_bank;
  logic        row_acc_bank;
  logic        row_group_last;

  // Header of the current group
  logic        header_pending;
  logic        header_bank;
  logic        header_first;
  logic [511:0] header_word;

  // Drain requests
  logic        drain_active;
  logic [5:0]  drain_timer;
  logic [2:0]  drain_index;

  logic        group_last;
  logic        last_block;
  logic        last_pass;
  logic        drains_clear;
  logic        last_row_clear;
  logic        issue_allowed;
  logic        issue;
  logic        header_ok;
  logic        drain_ok;
  logic        kv_ok;
  logic        first_answer;
  logic        last_answer;
  logic [2:0]  next_type;
  logic [9:0]  next_tag;
  logic        data_load;
  logic        data_clk;

  // Frame
  always_ff @(posedge clk) begin
    if (rst)
      phase <= 3'd0;
    else
      phase <= phase == 3'd4 ? 3'd0 : phase + 3'd1;
  end

  // Row issue
  assign group_last = issue_row == 7'd127;
  assign last_block = issue_block == num_blocks - 8'd1;
  assign last_pass = issue_pass == num_passes - 7'd1;
  assign drains_clear = issue_block != 8'd0 || issue_pass == 7'd0 || drained_passes >= issue_pass;
  assign last_row_clear = !group_last || (!header_pending && drains_clear);

  // Everything but the loaded rows is steady from phase 0 to phase 1, so it
  // is checked a cycle early to keep the issue decision short.
  always_ff @(posedge clk) begin
    if (rst)
      issue_allowed <= 1'b0;
    else
      issue_allowed <= phase == 3'd0
                    && issuing
                    && rows_in_flight < 4'd12
                    && kv_sent_passes > issue_pass
                    && last_row_clear;
  end

  assign issue = issue_allowed && rows_ready != 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
    end else if (job_start) begin
      issuing <= 1'b1;
      issue_row <= 7'd0;
      issue_block <= 8'd0;
      issue_pass <= 7'd0;
      issue_fifo_row <= 7'd0;
      issue_slot <= 4'd0;
      issue_acc_bank <= 1'b0;
    end else if (issue) begin
      issue_fifo_row <= issue_fifo_row + 7'd1;
      issue_slot <= issue_slot == 4'd11 ? 4'd0 : issue_slot + 4'd1;
      issue_row <= issue_row + 7'd1;
      if (group_last) begin
        issue_acc_bank <= !issue_acc_bank;
        issue_block <= issue_block + 8'd1;
        if (last_block) begin
          issue_block <= 8'd0;
          issue_pass <= issue_pass + 7'd1;
          if (last_pass)
            issuing <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || job_start)
      rows_ready <= 8'd0;
    else if (row_loaded && !issue)
      rows_ready <= rows_ready + 8'd1;
    else if (issue && !row_loaded)
      rows_ready <= rows_ready - 8'd1;
  end

  // Credit: a row may start once the answer of the row twelve before it left
  // at least three cycles earlier. Answers leave at phase 4 and the count is
  // checked at phase 0, six cycles before the row's first beat leaves.
  always_ff @(posedge clk) begin
    if (rst)
      rows_in_flight <= 4'd0;
    else if (issue)
      rows_in_flight <= rows_in_flight + 4'd1;
    else if (answer_valid)
      rows_in_flight <= rows_in_flight - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      row_issued <= 1'b0;
    else
      row_issued <= issue;
  end

  // Query FIFO reads, beat g three cycles before it leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      row_reading <= 1'b0;
      read_valid <= 1'b0;
      row_freed <= 1'b0;
    end else begin
      if (issue)
        row_reading <= 1'b1;
      else if (phase == 3'd4)
        row_reading <= 1'b0;
      read_valid <= issue || (row_reading && phase != 3'd1);
      row_freed <= read_valid && read_beat == 2'd3;
    end
    if (issue)
      read_beat <= 2'd0;
    else
      read_beat <= 2'(phase - 3'd1);
    if (issue)
      read_row <= issue_fifo_row;
  end

  // Tags of the issued row, handed to the beats when beat 0 leaves
  always_ff @(posedge clk) begin
    if (issue) begin
      next_slot <= issue_slot;
      next_kv_bank <= issue_pass[0];
      next_acc_bank <= issue_acc_bank;
      next_group_last <= group_last;
      next_group_first <= issue_row == 7'd0;
      next_pass_first <= issue_block == 8'd0;
    end
    if (phase == 3'd4) begin
      row_slot <= next_slot;
      row_kv_bank <= next_kv_bank;
      row_acc_bank <= next_acc_bank;
      row_group_last <= next_group_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      row_active <= 1'b0;
    else if (phase == 3'd4)
      row_active <= row_reading;
    else if (phase == 3'd2)
      row_active <= 1'b0;
  end

  // Answers of each pass's first and last rows
  assign first_answer = answer_valid && first_track_valid && answer_slot == first_track_slot;
  assign last_answer = answer_valid && last_track_valid && answer_slot == last_track_slot;

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      first_track_valid <= 1'b0;
      last_track_valid <= 1'b0;
      kv_open_passes <= 7'd1;
    end else begin
      if (issue && issue_row == 7'd0 && issue_block == 8'd0) begin
        first_track_valid <= 1'b1;
        first_track_slot <= issue_slot;
      end else if (first_answer) begin
        first_track_valid <= 1'b0;
      end
      if (issue && group_last && last_block) begin
        last_track_valid <= 1'b1;
        last_track_slot <= issue_slot;
      end else if (last_answer) begin
        last_track_valid <= 1'b0;
      end
      // The next pass's K/V bank is still read by this pass's older rows
      // until the first row of this pass has its answer.
      if (first_answer)
        kv_open_passes <= kv_open_passes + 7'd1;
    end
  end

  // Fifth slot
  assign header_ok = header_pending && (header_first || scale_valid);
  assign drain_ok = drain_active && drain_timer == 6'd0 && drain_room;
  assign kv_ok = kv_valid && kv_pass < kv_open_passes;

  always_comb begin
    header_word = '0;
    header_word[5:0] = header_sq;
    header_word[13:8] = header_sdo;
    for (int key = 0; key < KP; key++)
      header_word[16+8*key +: 6] = header_first ? ds_init : scale[6*key +: 6];
  end

  // Next down register
  always_comb begin
    next_type = TYPE_IDLE;
    next_tag = 10'd0;
    data_load = 1'b0;
    case (phase)
      3'd4: begin
        if (row_reading) begin
          next_type = TYPE_ROW;
          next_tag = {1'b0, next_group_last, next_acc_bank, next_kv_bank, 2'd0, next_slot};
          data_load = 1'b1;
        end
      end
      3'd3: begin
        if (header_ok) begin
          next_type = TYPE_HEADER;
          next_tag = {1'b0, header_first, header_bank, 7'd0};
          data_load = 1'b1;
        end else if (drain_ok) begin
          next_type = TYPE_DRAIN;
          next_tag = {7'd0, drain_index};
        end else if (kv_ok) begin
          next_type = TYPE_KV;
          next_tag = {3'd0, kv_pass[0], 2'd0, kv_index};
          data_load = 1'b1;
        end
      end
      default: begin
        if (row_active) begin
          next_type = TYPE_ROW;
          next_tag = {1'b0, row_group_last, row_acc_bank, row_kv_bank, 2'(phase + 3'd1), row_slot};
          data_load = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dn_type <= TYPE_IDLE;
      dn_tag <= 10'd0;
    end else begin
      dn_type <= next_type;
      dn_tag <= next_tag;
    end
    dn_rst <= rst;
  end

  abe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (phase != 3'd3)
      dn_data <= read_data;
    else if (header_ok)
      dn_data <= header_word;
    else
      dn_data <= kv_data;
  end

  // Header bookkeeping
  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      header_pending <= 1'b0;
    end else if (phase == 3'd4 && row_reading && next_group_first) begin
      header_pending <= 1'b1;
      header_bank <= next_acc_bank;
      header_first <= next_pass_first;
    end else if (phase == 3'd3 && header_ok) begin
      header_pending <= 1'b0;
    end
  end

  // K/V bookkeeping
  always_ff @(posedge clk) begin
    if (rst || job_start)
      kv_sent_passes <= 7'd0;
    else if (phase == 3'd3 && !header_ok && !drain_ok && kv_ok && kv_last)
      kv_sent_passes <= kv_sent_passes + 7'd1;
  end

  // Drain requests
  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      drain_active <= 1'b0;
      drain_timer <= 6'd0;
      drain_index <= 3'd0;
      drained_passes <= 7'd0;
    end else if (last_answer) begin
      drain_active <= 1'b1;
      drain_timer <= DRAIN_FIRST_WAIT;
      drain_index <= 3'd0;
    end else if (phase == 3'd3 && !header_ok && drain_ok) begin
      drain_timer <= DRAIN_GAP;
      drain_index <= drain_index + 3'd1;
      if (drain_index == 3'd7) begin
        drain_active <= 1'b0;
        drained_passes <= drained_passes + 7'd1;
      end
    end else if (drain_timer != 6'd0) begin
      drain_timer <= drain_timer - 6'd1;
    end
  end

  // Strobes to the units behind the slot, in the cycle the slot leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      header_next <= 1'b0;
      scale_taken <= 1'b0;
      drain_request <= 1'b0;
      kv_sent <= 1'b0;
    end else begin
      header_next <= phase == 3'd3 && header_ok;
      scale_taken <= phase == 3'd3 && header_ok && !header_first;
      drain_request <= phase == 3'd3 && !header_ok && drain_ok;
      kv_sent <= phase == 3'd3 && !header_ok && !drain_ok && kv_ok;
    end
  end

  // Checks
  always @(posedge clk)
    if (!rst && answer_valid)
      assert (phase == 3'd4)
        else $error("answer outside the fifth slot");

  always @(posedge clk)
    if (!rst)
      assert (rows_in_flight <= 4'd12)
        else $error("more than twelve rows in flight");

endmodule
