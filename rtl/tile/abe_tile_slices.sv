// Slice buffer: each row's Q and dO slice, held by slot until its answer is used
module abe_tile_slices
  import abe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,

  input  logic                   write_valid,
  input  logic [SLOT_WIDTH-1:0]  write_slot,
  input  logic [SLICE_WIDTH-1:0] write_slice,
  input  logic                   write_acc_bank,
  input  logic                   write_group_last,

  input  logic [SLOT_WIDTH-1:0]  read_slot,
  output logic [SLICE_WIDTH-1:0] read_slice,
  output logic                   read_acc_bank,
  output logic                   read_group_last,

  input  logic                   release_valid,
  input  logic [SLOT_WIDTH-1:0]  release_slot
);

  localparam int ENTRY_WIDTH = SLICE_WIDTH + 2;

  logic [ENTRY_WIDTH-1:0] entry [SLICE_ROWS];
  logic [SLICE_ROWS-1:0]  entry_clk;
  logic [SLICE_ROWS-1:0]  pending;

  for (genvar index = 0; index < SLICE_ROWS; index++) begin : g_entry
    logic [ENTRY_WIDTH-1:0] stored;

    abe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && (write_slot == SLOT_WIDTH'(index))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      stored <= {write_group_last, write_acc_bank, write_slice};
    end

    assign entry[index] = stored;
  end

  always_comb begin
    {read_group_last, read_acc_bank, read_slice} = '0;
    for (int index = 0; index < SLICE_ROWS; index++) begin
      if (read_slot == SLOT_WIDTH'(index)) begin
        {read_group_last, read_acc_bank, read_slice} = entry[index];
      end
    end
  end

  // Pending entries
  // An entry is pending from its write until the last answer product has
  // read it. A write into the entry in the cycle of that read is legal,
  // because the read still sees the old slice.
  always_ff @(posedge clk) begin
    for (int index = 0; index < SLICE_ROWS; index++) begin
      if (rst) begin
        pending[index] <= 1'b0;
      end else if (write_valid && (write_slot == SLOT_WIDTH'(index))) begin
        pending[index] <= 1'b1;
      end else if (release_valid && (release_slot == SLOT_WIDTH'(index))) begin
        pending[index] <= 1'b0;
      end
    end
  end

  // Checks arm from the tile's own reset register (abe_tile_check_arm).
`ifdef ABE_CHECKS_AFTER_RESET
  logic checks_armed;

  abe_tile_check_arm u_check_arm (
    .clk   (clk),
    .rst   (rst),
    .armed (checks_armed)
  );
`else
  logic checks_armed;

  assign checks_armed = 1'b1;
`endif

  always_ff @(posedge clk) begin
    if (!rst && checks_armed && write_valid) begin
      assert (!pending[write_slot] || (release_valid && (release_slot == write_slot)))
        else $error("slice entry %0d overwritten before its answer products read it", write_slot);
    end
  end

endmodule
