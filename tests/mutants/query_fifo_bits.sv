// Miter of the query FIFO proof with one difference output per read data bit
module query_fifo_bits (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_request,
  input  logic [1:0]   write_beat,
  input  logic [6:0]   write_row,
  input  logic [511:0] write_data,
  input  logic         read_request,
  input  logic [1:0]   read_beat,
  input  logic [6:0]   read_row,
  output logic [511:0] difference
);

  logic [511:0] golden_data;
  logic [511:0] changed_data;

  golden u_golden (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_request (write_request),
    .write_beat    (write_beat),
    .write_row     (write_row),
    .write_data    (write_data),
    .read_request  (read_request),
    .read_beat     (read_beat),
    .read_row      (read_row),
    .read_data     (golden_data)
  );

  changed u_changed (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_request (write_request),
    .write_beat    (write_beat),
    .write_row     (write_row),
    .write_data    (write_data),
    .read_request  (read_request),
    .read_beat     (read_beat),
    .read_row      (read_row),
    .read_data     (changed_data)
  );

  assign difference = golden_data ^ changed_data;

endmodule
