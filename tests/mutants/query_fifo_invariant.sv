// Mutant 93 by induction: the RTL's query FIFO and the changed copy side by side
//
// Both FIFOs sit behind one core reset block and the interface rules of
// query_fifo_rules.sv. The output rises in any step in which the invariant
// fails, and the invariant includes equal read data bit BIT. We flag each beat
// that the RTL wrote after the last reset cycle, and the invariant ties both
// SRAM columns, the holding registers and the beats still on their way to
// these flags.
module query_fifo_invariant #(
  parameter int BIT = 0,
  parameter bit READ_RULE = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_request,
  input  logic [1:0]   write_beat,
  input  logic [6:0]   write_row,
  input  logic [511:0] write_data,

  input  logic         read_request,
  input  logic [1:0]   read_beat,
  input  logic [6:0]   read_row,

  output logic         violation
);

  logic         core_rst;
  logic         port_rst;
  logic         core_rst_last;
  logic         requests_open;

  logic         write_valid;
  logic         write_last;
  logic         write_last_pair;
  logic         read_valid;
  logic         read_last;
  logic         read_last_pair;

  logic [1:0]   written_valid;
  logic [8:0]   written_beat [2];
  logic [511:0] readable;
  logic [511:0] stored;

  logic [511:0] golden_data;
  logic [511:0] changed_data;

  abe_core_reset u_core_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .core_rst (core_rst),
    .port_rst (port_rst)
  );

  // Interface rules, as in query_fifo_rules.sv
  always_ff @(posedge clk)
    core_rst_last <= core_rst;

  assign requests_open = !core_rst || !core_rst_last;

  assign write_valid = write_request && requests_open
                    && !(write_last && write_last_pair == write_beat[0]);
  assign read_valid = read_request && requests_open
                   && (readable[{read_row, read_beat}] || !READ_RULE)
                   && !(read_last && read_last_pair == read_beat[0]);

  always_ff @(posedge clk) begin
    write_last <= write_valid;
    write_last_pair <= write_beat[0];
    read_last <= read_valid;
    read_last_pair <= read_beat[0];
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      written_valid <= 2'b00;
      readable <= '0;
    end else begin
      written_valid <= {written_valid[0], write_valid};
      if (written_valid[1])
        readable[written_beat[1]] <= 1'b1;
    end
    written_beat[0] <= {write_row, write_beat};
    written_beat[1] <= written_beat[0];
  end

  abe_query_fifo u_golden (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (1'b0),
    .write_valid (write_valid),
    .write_beat  (write_beat),
    .write_row   (write_row),
    .write_data  (write_data),
    .read_valid  (read_valid),
    .read_beat   (read_beat),
    .read_row    (read_row),
    .read_data   (golden_data)
  );

  abe_query_fifo_changed u_changed (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (1'b0),
    .write_valid (write_valid),
    .write_beat  (write_beat),
    .write_row   (write_row),
    .write_data  (write_data),
    .read_valid  (read_valid),
    .read_beat   (read_beat),
    .read_row    (read_row),
    .read_data   (changed_data)
  );

  // Words that the RTL wrote after the last reset cycle
  // A beat's flag has the index of the read rule, {row, beat}, which is the
  // SRAM address of its pair followed by the pair.
  always_ff @(posedge clk) begin
    if (core_rst)
      stored <= '0;
    else
      for (int pair = 0; pair < 2; pair++)
        if (u_golden.pair_we[pair])
          stored[{u_golden.pair_addr[pair], 1'(pair)}] <= 1'b1;
  end

  // Column BIT of both SRAM pairs
  logic [255:0] golden_column [2];
  logic [255:0] changed_column [2];
  logic [511:0] word_equal;

  for (genvar word = 0; word < 256; word++) begin : g_word
    if (BIT < 256) begin : g_low
      assign golden_column[0][word] = u_golden.u_sram_a_low.u_macro.mem[word];
      assign golden_column[1][word] = u_golden.u_sram_b_low.u_macro.mem[word];
      assign changed_column[0][word] = u_changed.u_sram_a_low.u_macro.mem[word];
      assign changed_column[1][word] = u_changed.u_sram_b_low.u_macro.mem[word];
    end else begin : g_high
      assign golden_column[0][word] = u_golden.u_sram_a_high.u_macro.mem[word];
      assign golden_column[1][word] = u_golden.u_sram_b_high.u_macro.mem[word];
      assign changed_column[0][word] = u_changed.u_sram_a_high.u_macro.mem[word];
      assign changed_column[1][word] = u_changed.u_sram_b_high.u_macro.mem[word];
    end
    for (genvar pair = 0; pair < 2; pair++) begin : g_pair
      assign word_equal[{8'(word), 1'(pair)}] = golden_column[pair][word] == changed_column[pair][word];
    end
  end

  // Invariant
  logic [8:0]   hold_address;
  logic         read_path_equal;
  logic         hold_equal;
  logic         reset_count_known;
  logic         words_equal;
  logic         beats_on_way;
  logic         invariant;

  assign hold_address = {u_golden.hold_row, u_golden.hold_beat};

  // The SRAM read data feeds the read data register only after a read, and
  // such a read found a flagged word.
  assign read_path_equal = golden_data[BIT] == changed_data[BIT]
      && u_golden.read_pending == u_changed.read_pending
      && u_golden.read_pair == u_changed.read_pair
      && (!u_golden.read_pending
          || u_golden.pair_rdata[u_golden.read_pair][BIT] == u_changed.pair_rdata[u_golden.read_pair][BIT]);

  // The copy may keep a beat that the RTL dropped, but only in the reset
  // after its first cycle, where no request reaches the FIFO.
  assign hold_equal = u_golden.hold_beat == u_changed.hold_beat
      && u_golden.hold_row == u_changed.hold_row
      && u_golden.hold_data[BIT] == u_changed.hold_data[BIT]
      && (!u_golden.hold_valid || u_changed.hold_valid)
      && (!u_changed.hold_valid || u_golden.hold_valid || (core_rst && core_rst_last));

  // The reset lasts beyond its first cycle.
  assign reset_count_known = (core_rst || u_core_reset.hold_count == 6'd0)
      && (!core_rst || core_rst_last || u_core_reset.hold_count == 6'd63);

  assign words_equal = &(~stored | word_equal) && &(~readable | stored);

  // A beat taken one cycle ago is in its SRAM or in the holding register. A
  // beat taken two cycles ago that is still held lost its pair to a read in
  // the last cycle, so it is written in this one.
  assign beats_on_way =
      (!written_valid[0] || (write_last && write_last_pair == written_beat[0][0]))
      && (!written_valid[0] || stored[written_beat[0]]
          || (u_golden.hold_valid && hold_address == written_beat[0]))
      && (!written_valid[1] || stored[written_beat[1]]
          || (u_golden.hold_valid && hold_address == written_beat[1]
              && read_last && read_last_pair == written_beat[1][0]));

  assign invariant = read_path_equal && hold_equal && reset_count_known && words_equal && beats_on_way;
  assign violation = !invariant;

endmodule
