// The tile's promotion, with the banks' values as read or zeroed while empty
//
// The copy of this file that zeroes an empty bank's quantum, sign and
// magnitude must equal it, which shows that the promotion never uses the
// value of a bank whose empty flag is set. Every input is free.
module promote_empty_banks
  import abe_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic                                          test_enable,
  input  logic                                          header_valid,
  input  logic                                          header_bank,
  input  logic                                          header_first,
  input  logic [SCALE_WIDTH-1:0]                        header_sq,
  input  logic [SCALE_WIDTH-1:0]                        header_sdo,
  input  logic [KEYS_PER_PASS-1:0][SCALE_WIDTH-1:0]     header_sds,
  input  logic                                          request_valid,
  input  logic                                          request_bank,
  output logic                                          busy,
  output logic                                          read_valid,
  output logic [PAIR_WIDTH-1:0]                         read_pair,
  output logic                                          read_second,
  output logic [DRAIN_TAG_WIDTH-1:0]                    read_dim,
  output logic                                          read_kind,
  output logic                                          read_bank,
  input  logic [PAIRS-1:0]                              window_zero,
  input  logic [PAIRS-1:0][6:0]                         window_quantum,
  input  logic [PAIRS-1:0]                              window_sign,
  input  logic [PAIRS-1:0][19:0]                        window_magnitude,
  input  logic [KEYS_PER_PASS-1:0][1:0][FP32_WIDTH-1:0] fp32,
  output logic                                          result_valid,
  output logic [PAIR_WIDTH-1:0]                         result_pair,
  output logic                                          result_second,
  output logic                                          result_kind,
  output logic [FP32_WIDTH-1:0]                         result_value
);

  logic [PAIRS-1:0][6:0]  quantum_seen;
  logic [PAIRS-1:0]       sign_seen;
  logic [PAIRS-1:0][19:0] magnitude_seen;

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      {quantum_seen[pair], sign_seen[pair], magnitude_seen[pair]} = {window_quantum[pair], window_sign[pair], window_magnitude[pair]};
    end
  end

  abe_tile_promote u_promote (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .header_valid     (header_valid),
    .header_bank      (header_bank),
    .header_first     (header_first),
    .header_sq        (header_sq),
    .header_sdo       (header_sdo),
    .header_sds       (header_sds),
    .request_valid    (request_valid),
    .request_bank     (request_bank),
    .busy             (busy),
    .read_valid       (read_valid),
    .read_pair        (read_pair),
    .read_second      (read_second),
    .read_dim         (read_dim),
    .read_kind        (read_kind),
    .read_bank        (read_bank),
    .window_zero      (window_zero),
    .window_quantum   (quantum_seen),
    .window_sign      (sign_seen),
    .window_magnitude (magnitude_seen),
    .fp32             (fp32),
    .result_valid     (result_valid),
    .result_pair      (result_pair),
    .result_second    (result_second),
    .result_kind      (result_kind),
    .result_value     (result_value)
  );

endmodule
