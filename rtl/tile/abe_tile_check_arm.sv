// Arms the tile's simulation checks from the tile's own reset register
//
// Only simulation builds that define ABE_CHECKS_AFTER_RESET instantiate this
// module; synthesis never defines the macro, so the netlists do not contain it.
//
// A netlist simulation starts from a random state. Until the top's reset has
// run down the reset chain (the top's register, then one register in each
// tile), the tile's reset register takes the random bits held upstream of it,
// so neither the tile's state nor its inputs mean anything yet. The chain holds
// at most CHAIN_REGISTERS such bits, so a run of ones longer than that can only
// come from the top's reset, which holds the core in reset for at least 64
// cycles (Interface, section Resets). The checks arm once the tile's own reset
// register has been high for ARM_CYCLES cycles in a row, and stay armed.
module abe_tile_check_arm #(
  parameter int unsigned CHAIN_REGISTERS = 17,
  parameter int unsigned ARM_CYCLES      = 2 * CHAIN_REGISTERS
) (
  input  logic clk,
  input  logic rst,
  output logic armed
);

  localparam int unsigned COUNT_WIDTH = $clog2(ARM_CYCLES + 1);

  logic [COUNT_WIDTH-1:0] reset_cycles = '0;
  logic                   armed_q      = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_cycles <= '0;
    end else if (reset_cycles != COUNT_WIDTH'(ARM_CYCLES)) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
    if (reset_cycles == COUNT_WIDTH'(ARM_CYCLES)) begin
      armed_q <= 1'b1;
    end
  end

  assign armed = armed_q;

  initial begin
    assert (ARM_CYCLES > CHAIN_REGISTERS && ARM_CYCLES < 64)
      else $fatal(1, "ARM_CYCLES must lie between the reset chain's length and the top's reset");
  end

endmodule
