// Venosa-ABE engine: the column logic with its eight SRAMs, and the chain of
// sixteen tiles. The column loads the key block and the query rows, sends
// them down the chain in a 5-cycle frame, turns the returning sums into P and
// dS answers, and stores the gradients that the tiles drain after each pass.
module abe_engine
  import abe_pkg::*;
(
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  // Load port
  input  logic         ld_valid,
  input  logic [511:0] ld_data,
  output logic         ld_ready,

  // Store port
  output logic         st_valid,
  output logic [63:0]  st_data,
  output logic         st_last,
  input  logic         st_ready,

  // Control
  input  logic         s_axi_awvalid,
  input  logic [11:0]  s_axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axi_awready,
  input  logic         s_axi_wvalid,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_wready,
  output logic         s_axi_bvalid,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_bready,
  input  logic         s_axi_arvalid,
  input  logic [11:0]  s_axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axi_arready,
  output logic         s_axi_rvalid,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         s_axi_rready,
  output logic         irq,

  // Test
  input  logic         scan_en,
  input  logic [37:0]  scan_in,
  output logic [37:0]  scan_out
);

  localparam int KP = KEYS_PER_PASS;

  // Resets
  logic         core_rst;
  logic         port_rst;
  logic         axi_rst_sync_n;
  logic         axi_rst;

  // Register file and job
  logic [6:0]   cfg_num_keys;
  logic [7:0]   cfg_num_blocks;
  logic [5:0]   cfg_scale_k;
  logic [5:0]   cfg_scale_v;
  logic [5:0]   cfg_ds_init;
  logic [31:0]  cfg_sm_scale;
  logic [31:0]  cfg_sm_scale_log2;
  logic         start_toggle;
  logic         done_clear_toggle;
  logic         core_busy;
  logic         core_done;
  logic [6:0]   core_passes_done;
  logic         job_start;
  logic [6:0]   num_keys;
  logic [7:0]   num_blocks;
  logic [6:0]   num_passes;
  logic [5:0]   scale_k;
  logic [5:0]   scale_v;
  logic [5:0]   ds_init;
  logic [31:0]  sm_scale;
  logic [31:0]  sm_scale_log2;

  // Load side
  logic         beat_valid;
  logic [511:0] beat_data;
  logic         beat_key;
  logic [7:0]   beat_key_index;
  logic [2:0]   beat_index;
  logic [6:0]   beat_row;
  logic         beat_block_first;
  logic         keys_loaded;
  logic         trailer_valid;
  logic         row_loaded;
  logic         row_freed;
  logic         lsed_freed;
  logic         block_freed;

  // Query FIFO and key store
  logic         fifo_read_valid;
  logic [1:0]   fifo_read_beat;
  logic [6:0]   fifo_read_row;
  logic [511:0] fifo_read_data;
  logic         key_read_valid;
  logic         key_read_high;
  logic [7:0]   key_read_addr;
  logic [255:0] key_read_data;

  // K/V beats, headers and frame
  logic         kv_valid;
  logic [511:0] kv_data;
  logic [3:0]   kv_index;
  logic [6:0]   kv_pass;
  logic         kv_last;
  logic         kv_sent;
  logic [5:0]   header_sq;
  logic [5:0]   header_sdo;
  logic         header_next;
  logic         scale_valid;
  logic [6*KP-1:0] scale;
  logic         scale_taken;
  logic [2:0]   phase;
  logic         row_issued;

  // Return side
  logic         lsed_read;
  logic [6:0]   lsed_row;
  logic [63:0]  lsed_data;
  logic [5:0]   block_sq;
  logic [5:0]   block_sdo;
  logic         psds_valid;
  logic [3:0]   psds_slot;
  logic [70*KP-1:0] psds_data;
  logic [31:0]  psds_lse;
  logic [31:0]  psds_d;
  logic [5:0]   psds_sq;
  logic [5:0]   psds_sdo;
  logic         psds_block_first;
  logic         psds_block_last;
  logic         psds_pass_first;
  logic [KP-1:0] psds_key_mask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6*KP-1:0] ds_scale;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6*KP-1:0] ds_scale_next;
  logic         ds_scale_ready;

  // Drain and store
  logic         word_valid;
  logic [64*KP-1:0] word_data;
  logic         drain_room;
  logic         drain_request;
  logic         drain_valid;
  logic [63:0]  drain_data;
  logic         drain_take;
  logic         pass_stored;

  // Chain, indexed by position: dn_*[t] and scan_chain[t] enter tile t from
  // the west, up_*[t] leaves tile t to the west.
  logic [2:0]    dn_type [16];
  logic [9:0]    dn_tag [16];
  logic [511:0]  dn_data [16];
  logic          dn_ans_valid [16];
  logic [3:0]    dn_ans_slot [16];
  logic [8*KP-1:0] dn_ans_p [16];
  logic [8*KP-1:0] dn_ans_ds [16];
  logic          dn_rst [16];
  logic [3:0]    dn_id [16];
  logic          up_valid [17];
  logic          up_kind [17];
  logic [3:0]    up_slot [17];
  logic [70*KP-1:0] up_data [17];
  logic [31:0]   scan_chain [17];
  logic [31:0]   scan_ret [16];
  logic          scan_en_chain [16];

  // Resets
  abe_core_reset u_core_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .core_rst (core_rst),
    .port_rst (port_rst)
  );

  abe_reset_sync u_axi_reset_sync (
    .clk         (axi_clk),
    .rst_async_n (axi_rst_n),
    .rst_sync_n  (axi_rst_sync_n)
  );

  assign axi_rst = !axi_rst_sync_n;

  // Register file
  abe_regfile u_regfile (
    .axi_clk           (axi_clk),
    .axi_rst           (axi_rst),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bready      (s_axi_bready),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rready      (s_axi_rready),
    .irq               (irq),
    .cfg_num_keys      (cfg_num_keys),
    .cfg_num_blocks    (cfg_num_blocks),
    .cfg_scale_k       (cfg_scale_k),
    .cfg_scale_v       (cfg_scale_v),
    .cfg_ds_init       (cfg_ds_init),
    .cfg_sm_scale      (cfg_sm_scale),
    .cfg_sm_scale_log2 (cfg_sm_scale_log2),
    .start_toggle      (start_toggle),
    .done_clear_toggle (done_clear_toggle),
    .core_busy         (core_busy),
    .core_done         (core_done),
    .core_in_reset     (core_rst),
    .core_passes_done  (core_passes_done)
  );

  abe_job_control u_job_control (
    .clk               (clk),
    .rst               (core_rst),
    .axi_rst           (axi_rst),
    .scan_en           (scan_en),
    .start_toggle      (start_toggle),
    .done_clear_toggle (done_clear_toggle),
    .cfg_num_keys      (cfg_num_keys),
    .cfg_num_blocks    (cfg_num_blocks),
    .cfg_scale_k       (cfg_scale_k),
    .cfg_scale_v       (cfg_scale_v),
    .cfg_ds_init       (cfg_ds_init),
    .cfg_sm_scale      (cfg_sm_scale),
    .cfg_sm_scale_log2 (cfg_sm_scale_log2),
    .core_busy         (core_busy),
    .core_done         (core_done),
    .core_passes_done  (core_passes_done),
    .job_start         (job_start),
    .num_keys          (num_keys),
    .num_blocks        (num_blocks),
    .num_passes        (num_passes),
    .scale_k           (scale_k),
    .scale_v           (scale_v),
    .ds_init           (ds_init),
    .sm_scale          (sm_scale),
    .sm_scale_log2     (sm_scale_log2),
    .pass_stored       (pass_stored)
  );

  // Load side
  abe_load_port u_load_port (
    .clk              (clk),
    .rst              (core_rst),
    .port_rst         (port_rst),
    .scan_en          (scan_en),
    .job_start        (job_start),
    .num_keys         (num_keys),
    .num_blocks       (num_blocks),
    .num_passes       (num_passes),
    .ld_valid         (ld_valid),
    .ld_data          (ld_data),
    .ld_ready         (ld_ready),
    .row_freed        (row_freed),
    .lsed_freed       (lsed_freed),
    .block_freed      (block_freed),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_key         (beat_key),
    .beat_key_index   (beat_key_index),
    .beat_index       (beat_index),
    .beat_row         (beat_row),
    .beat_block_first (beat_block_first),
    .keys_loaded      (keys_loaded)
  );

  abe_key_store u_key_store (
    .clk         (clk),
    .write_valid (beat_valid && beat_key),
    .write_addr  (beat_key_index),
    .write_data  (beat_data),
    .read_valid  (key_read_valid),
    .read_high   (key_read_high),
    .read_addr   (key_read_addr),
    .read_data   (key_read_data)
  );

  abe_query_fifo u_query_fifo (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .write_valid (beat_valid && !beat_key && beat_index != 3'd4),
    .write_beat  (beat_index[1:0]),
    .write_row   (beat_row),
    .write_data  (beat_data),
    .read_valid  (fifo_read_valid),
    .read_beat   (fifo_read_beat),
    .read_row    (fifo_read_row),
    .read_data   (fifo_read_data)
  );

  // Trailer: LSE in bits 31:0, D in 63:32, sQ in 69:64 and sdO in 77:72
  assign trailer_valid = beat_valid && !beat_key && beat_index == 3'd4;

  abe_lsed_store u_lsed_store (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .write_valid (trailer_valid),
    .write_row   (beat_row),
    .write_data  (beat_data[63:0]),
    .write_done  (row_loaded),
    .read_valid  (lsed_read),
    .read_row    (lsed_row),
    .read_data   (lsed_data)
  );

  assign lsed_freed = lsed_read;

  abe_block_queue u_block_queue (
    .clk         (clk),
    .rst         (core_rst),
    .job_start   (job_start),
    .write_valid (trailer_valid && beat_block_first),
    .write_sq    (beat_data[69:64]),
    .write_sdo   (beat_data[77:72]),
    .header_next (header_next),
    .header_sq   (header_sq),
    .header_sdo  (header_sdo),
    .row_next    (block_freed),
    .row_sq      (block_sq),
    .row_sdo     (block_sdo)
  );

  // Down side
  abe_kv_prefetch u_kv_prefetch (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .job_start   (job_start),
    .keys_loaded (keys_loaded),
    .num_keys    (num_keys),
    .num_passes  (num_passes),
    .read_valid  (key_read_valid),
    .read_high   (key_read_high),
    .read_addr   (key_read_addr),
    .read_data   (key_read_data),
    .beat_valid  (kv_valid),
    .beat_data   (kv_data),
    .beat_index  (kv_index),
    .beat_pass   (kv_pass),
    .beat_last   (kv_last),
    .beat_sent   (kv_sent)
  );

  abe_chain_head u_chain_head (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .job_start     (job_start),
    .num_blocks    (num_blocks),
    .num_passes    (num_passes),
    .ds_init       (ds_init),
    .phase         (phase),
    .row_issued    (row_issued),
    .row_loaded    (row_loaded),
    .read_valid    (fifo_read_valid),
    .read_beat     (fifo_read_beat),
    .read_row      (fifo_read_row),
    .read_data     (fifo_read_data),
    .row_freed     (row_freed),
    .kv_valid      (kv_valid),
    .kv_data       (kv_data),
    .kv_index      (kv_index),
    .kv_pass       (kv_pass),
    .kv_last       (kv_last),
    .kv_sent       (kv_sent),
    .header_sq     (header_sq),
    .header_sdo    (header_sdo),
    .header_next   (header_next),
    .scale_valid   (scale_valid),
    .scale         (scale),
    .scale_taken   (scale_taken),
    .answer_valid  (dn_ans_valid[0]),
    .answer_slot   (dn_ans_slot[0]),
    .drain_room    (drain_room),
    .drain_request (drain_request),
    .dn_type       (dn_type[0]),
    .dn_tag        (dn_tag[0]),
    .dn_data       (dn_data[0]),
    .dn_rst        (dn_rst[0])
  );

  assign dn_id[0] = 4'd0;

  // Return side
  abe_row_return u_row_return (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .job_start        (job_start),
    .num_keys         (num_keys),
    .num_blocks       (num_blocks),
    .phase            (phase),
    .row_issued       (row_issued),
    .up_valid         (up_valid[0]),
    .up_kind          (up_kind[0]),
    .up_slot          (up_slot[0]),
    .up_data          (up_data[0]),
    .lsed_read        (lsed_read),
    .lsed_row         (lsed_row),
    .lsed_data        (lsed_data),
    .block_sq         (block_sq),
    .block_sdo        (block_sdo),
    .block_next       (block_freed),
    .psds_valid       (psds_valid),
    .psds_slot        (psds_slot),
    .psds_data        (psds_data),
    .psds_lse         (psds_lse),
    .psds_d           (psds_d),
    .psds_sq          (psds_sq),
    .psds_sdo         (psds_sdo),
    .psds_block_first (psds_block_first),
    .psds_block_last  (psds_block_last),
    .psds_pass_first  (psds_pass_first),
    .psds_key_mask    (psds_key_mask),
    .ds_scale_ready   (ds_scale_ready),
    .ds_scale_next    (ds_scale_next),
    .scale_valid      (scale_valid),
    .scale            (scale),
    .scale_taken      (scale_taken),
    .word_valid       (word_valid),
    .word_data        (word_data)
  );

  // The P/dS unit's output register is the answer field of the down
  // register: a row word in the input register at phase 0 leaves as an
  // answer nine cycles later, at phase 4.
  abe_psds u_psds (
    .clk            (clk),
    .rst            (core_rst),
    .in_valid       (psds_valid),
    .in_slot        (psds_slot),
    .in_data        (psds_data),
    .in_lse         (psds_lse),
    .in_d           (psds_d),
    .in_sq          (psds_sq),
    .in_sdo         (psds_sdo),
    .in_block_first (psds_block_first),
    .in_block_last  (psds_block_last),
    .in_pass_first  (psds_pass_first),
    .in_key_mask    (psds_key_mask),
    .sk             (scale_k),
    .sv             (scale_v),
    .ds_init        (ds_init),
    .sm_scale       (sm_scale),
    .sm_scale_log2  (sm_scale_log2),
    .out_valid      (dn_ans_valid[0]),
    .out_slot       (dn_ans_slot[0]),
    .out_p          (dn_ans_p[0]),
    .out_ds         (dn_ans_ds[0]),
    .ds_scale       (ds_scale),
    .ds_scale_next  (ds_scale_next),
    .ds_scale_ready (ds_scale_ready)
  );

  // Drain and store
  abe_drain_buffer u_drain_buffer (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .request_sent (drain_request),
    .room         (drain_room),
    .out_valid    (drain_valid),
    .out_data     (drain_data),
    .out_take     (drain_take)
  );

  abe_store_port u_store_port (
    .clk         (clk),
    .rst         (core_rst),
    .port_rst    (port_rst),
    .scan_en     (scan_en),
    .job_start   (job_start),
    .beat_valid  (drain_valid),
    .beat_data   (drain_data),
    .beat_take   (drain_take),
    .st_valid    (st_valid),
    .st_data     (st_data),
    .st_last     (st_last),
    .st_ready    (st_ready),
    .pass_stored (pass_stored)
  );

  // Scan
  assign scan_chain[0] = scan_in[31:0];
  assign scan_en_chain[0] = scan_en;

  abe_scan_return u_scan_return (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .tile_scan_ret (scan_ret[0]),
    .scan_in       (scan_in[37:32]),
    .scan_out      (scan_out)
  );

  // Tile 15 has nothing to its east
  assign up_valid[16] = 1'b0;
  assign up_kind[16] = 1'b0;
  assign up_slot[16] = 4'd0;
  assign up_data[16] = '0;

  // Tiles
  abe_tile u_tile_0 (
    .clk              (clk),
    .dn_in_type       (dn_type[0]),
    .dn_in_tag        (dn_tag[0]),
    .dn_in_data       (dn_data[0]),
    .dn_in_ans_valid  (dn_ans_valid[0]),
    .dn_in_ans_slot   (dn_ans_slot[0]),
    .dn_in_ans_p      (dn_ans_p[0]),
    .dn_in_ans_ds     (dn_ans_ds[0]),
    .dn_in_rst        (dn_rst[0]),
    .dn_in_id         (dn_id[0]),
    .up_out_valid     (up_valid[0]),
    .up_out_kind      (up_kind[0]),
    .up_out_slot      (up_slot[0]),
    .up_out_data      (up_data[0]),
    .scan_in          (scan_chain[0]),
    .scan_ret_out     (scan_ret[0]),
    .scan_en_in       (scan_en_chain[0]),
    .dn_out_type      (dn_type[1]),
    .dn_out_tag       (dn_tag[1]),
    .dn_out_data      (dn_data[1]),
    .dn_out_ans_valid (dn_ans_valid[1]),
    .dn_out_ans_slot  (dn_ans_slot[1]),
    .dn_out_ans_p     (dn_ans_p[1]),
    .dn_out_ans_ds    (dn_ans_ds[1]),
    .dn_out_rst       (dn_rst[1]),
    .dn_out_id        (dn_id[1]),
    .up_in_valid      (up_valid[1]),
    .up_in_kind       (up_kind[1]),
    .up_in_slot       (up_slot[1]),
    .up_in_data       (up_data[1]),
    .scan_out         (scan_chain[1]),
    .scan_ret_in      (scan_ret[1]),
    .scan_en_out      (scan_en_chain[1])
  );

  abe_tile u_tile_1 (
    .clk              (clk),
    .dn_in_type       (dn_type[1]),
    .dn_in_tag        (dn_tag[1]),
    .dn_in_data       (dn_data[1]),
    .dn_in_ans_valid  (dn_ans_valid[1]),
    .dn_in_ans_slot   (dn_ans_slot[1]),
    .dn_in_ans_p      (dn_ans_p[1]),
    .dn_in_ans_ds     (dn_ans_ds[1]),
    .dn_in_rst        (dn_rst[1]),
    .dn_in_id         (dn_id[1]),
    .up_out_valid     (up_valid[1]),
    .up_out_kind      (up_kind[1]),
    .up_out_slot      (up_slot[1]),
    .up_out_data      (up_data[1]),
    .scan_in          (scan_chain[1]),
    .scan_ret_out     (scan_ret[1]),
    .scan_en_in       (scan_en_chain[1]),
    .dn_out_type      (dn_type[2]),
    .dn_out_tag       (dn_tag[2]),
    .dn_out_data      (dn_data[2]),
    .dn_out_ans_valid (dn_ans_valid[2]),
    .dn_out_ans_slot  (dn_ans_slot[2]),
    .dn_out_ans_p     (dn_ans_p[2]),
    .dn_out_ans_ds    (dn_ans_ds[2]),
    .dn_out_rst       (dn_rst[2]),
    .dn_out_id        (dn_id[2]),
    .up_in_valid      (up_valid[2]),
    .up_in_kind       (up_kind[2]),
    .up_in_slot       (up_slot[2]),
    .up_in_data       (up_data[2]),
    .scan_out         (scan_chain[2]),
    .scan_ret_in      (scan_ret[2]),
    .scan_en_out      (scan_en_chain[2])
  );

  abe_tile u_tile_2 (
    .clk              (clk),
    .dn_in_type       (dn_type[2]),
    .dn_in_tag        (dn_tag[2]),
    .dn_in_data       (dn_data[2]),
    .dn_in_ans_valid  (dn_ans_valid[2]),
    .dn_in_ans_slot   (dn_ans_slot[2]),
    .dn_in_ans_p      (dn_ans_p[2]),
    .dn_in_ans_ds     (dn_ans_ds[2]),
    .dn_in_rst        (dn_rst[2]),
    .dn_in_id         (dn_id[2]),
    .up_out_valid     (up_valid[2]),
    .up_out_kind      (up_kind[2]),
    .up_out_slot      (up_slot[2]),
    .up_out_data      (up_data[2]),
    .scan_in          (scan_chain[2]),
    .scan_ret_out     (scan_ret[2]),
    .scan_en_in       (scan_en_chain[2]),
    .dn_out_type      (dn_type[3]),
    .dn_out_tag       (dn_tag[3]),
    .dn_out_data      (dn_data[3]),
    .dn_out_ans_valid (dn_ans_valid[3]),
    .dn_out_ans_slot  (dn_ans_slot[3]),
    .dn_out_ans_p     (dn_ans_p[3]),
    .dn_out_ans_ds    (dn_ans_ds[3]),
    .dn_out_rst       (dn_rst[3]),
    .dn_out_id        (dn_id[3]),
    .up_in_valid      (up_valid[3]),
    .up_in_kind       (up_kind[3]),
    .up_in_slot       (up_slot[3]),
    .up_in_data       (up_data[3]),
    .scan_out         (scan_chain[3]),
    .scan_ret_in      (scan_ret[3]),
    .scan_en_out      (scan_en_chain[3])
  );

  abe_tile u_tile_3 (
    .clk              (clk),
    .dn_in_type       (dn_type[3]),
    .dn_in_tag        (dn_tag[3]),
    .dn_in_data       (dn_data[3]),
    .dn_in_ans_valid  (dn_ans_valid[3]),
    .dn_in_ans_slot   (dn_ans_slot[3]),
    .dn_in_ans_p      (dn_ans_p[3]),
    .dn_in_ans_ds     (dn_ans_ds[3]),
    .dn_in_rst        (dn_rst[3]),
    .dn_in_id         (dn_id[3]),
    .up_out_valid     (up_valid[3]),
    .up_out_kind      (up_kind[3]),
    .up_out_slot      (up_slot[3]),
    .up_out_data      (up_data[3]),
    .scan_in          (scan_chain[3]),
    .scan_ret_out     (scan_ret[3]),
    .scan_en_in       (scan_en_chain[3]),
    .dn_out_type      (dn_type[4]),
    .dn_out_tag       (dn_tag[4]),
    .dn_out_data      (dn_data[4]),
    .dn_out_ans_valid (dn_ans_valid[4]),
    .dn_out_ans_slot  (dn_ans_slot[4]),
    .dn_out_ans_p     (dn_ans_p[4]),
    .dn_out_ans_ds    (dn_ans_ds[4]),
    .dn_out_rst       (dn_rst[4]),
    .dn_out_id        (dn_id[4]),
    .up_in_valid      (up_valid[4]),
    .up_in_kind       (up_kind[4]),
    .up_in_slot       (up_slot[4]),
    .up_in_data       (up_data[4]),
    .scan_out         (scan_chain[4]),
    .scan_ret_in      (scan_ret[4]),
    .scan_en_out      (scan_en_chain[4])
  );

  abe_tile u_tile_4 (
    .clk              (clk),
    .dn_in_type       (dn_type[4]),
    .dn_in_tag        (dn_tag[4]),
    .dn_in_data       (dn_data[4]),
    .dn_in_ans_valid  (dn_ans_valid[4]),
    .dn_in_ans_slot   (dn_ans_slot[4]),
    .dn_in_ans_p      (dn_ans_p[4]),
    .dn_in_ans_ds     (dn_ans_ds[4]),
    .dn_in_rst        (dn_rst[4]),
    .dn_in_id         (dn_id[4]),
    .up_out_valid     (up_valid[4]),
    .up_out_kind      (up_kind[4]),
    .up_out_slot      (up_slot[4]),
    .up_out_data      (up_data[4]),
    .scan_in          (scan_chain[4]),
    .scan_ret_out     (scan_ret[4]),
    .scan_en_in       (scan_en_chain[4]),
    .dn_out_type      (dn_type[5]),
    .dn_out_tag       (dn_tag[5]),
    .dn_out_data      (dn_data[5]),
    .dn_out_ans_valid (dn_ans_valid[5]),
    .dn_out_ans_slot  (dn_ans_slot[5]),
    .dn_out_ans_p     (dn_ans_p[5]),
    .dn_out_ans_ds    (dn_ans_ds[5]),
    .dn_out_rst       (dn_rst[5]),
    .dn_out_id        (dn_id[5]),
    .up_in_valid      (up_valid[5]),
    .up_in_kind       (up_kind[5]),
    .up_in_slot       (up_slot[5]),
    .up_in_data       (up_data[5]),
    .scan_out         (scan_chain[5]),
    .scan_ret_in      (scan_ret[5]),
    .scan_en_out      (scan_en_chain[5])
  );

  abe_tile u_tile_5 (
    .clk              (clk),
    .dn_in_type       (dn_type[5]),
    .dn_in_tag        (dn_tag[5]),
    .dn_in_data       (dn_data[5]),
    .dn_in_ans_valid  (dn_ans_valid[5]),
    .dn_in_ans_slot   (dn_ans_slot[5]),
    .dn_in_ans_p      (dn_ans_p[5]),
    .dn_in_ans_ds     (dn_ans_ds[5]),
    .dn_in_rst        (dn_rst[5]),
    .dn_in_id         (dn_id[5]),
    .up_out_valid     (up_valid[5]),
    .up_out_kind      (up_kind[5]),
    .up_out_slot      (up_slot[5]),
    .up_out_data      (up_data[5]),
    .scan_in          (scan_chain[5]),
    .scan_ret_out     (scan_ret[5]),
    .scan_en_in       (scan_en_chain[5]),
    .dn_out_type      (dn_type[6]),
    .dn_out_tag       (dn_tag[6]),
    .dn_out_data      (dn_data[6]),
    .dn_out_ans_valid (dn_ans_valid[6]),
    .dn_out_ans_slot  (dn_ans_slot[6]),
    .dn_out_ans_p     (dn_ans_p[6]),
    .dn_out_ans_ds    (dn_ans_ds[6]),
    .dn_out_rst       (dn_rst[6]),
    .dn_out_id        (dn_id[6]),
    .up_in_valid      (up_valid[6]),
    .up_in_kind       (up_kind[6]),
    .up_in_slot       (up_slot[6]),
    .up_in_data       (up_data[6]),
    .scan_out         (scan_chain[6]),
    .scan_ret_in      (scan_ret[6]),
    .scan_en_out      (scan_en_chain[6])
  );

  abe_tile u_tile_6 (
    .clk              (clk),
    .dn_in_type       (dn_type[6]),
    .dn_in_tag        (dn_tag[6]),
    .dn_in_data       (dn_data[6]),
    .dn_in_ans_valid  (dn_ans_valid[6]),
    .dn_in_ans_slot   (dn_ans_slot[6]),
    .dn_in_ans_p      (dn_ans_p[6]),
    .dn_in_ans_ds     (dn_ans_ds[6]),
    .dn_in_rst        (dn_rst[6]),
    .dn_in_id         (dn_id[6]),
    .up_out_valid     (up_valid[6]),
    .up_out_kind      (up_kind[6]),
    .up_out_slot      (up_slot[6]),
    .up_out_data      (up_data[6]),
    .scan_in          (scan_chain[6]),
    .scan_ret_out     (scan_ret[6]),
    .scan_en_in       (scan_en_chain[6]),
    .dn_out_type      (dn_type[7]),
    .dn_out_tag       (dn_tag[7]),
    .dn_out_data      (dn_data[7]),
    .dn_out_ans_valid (dn_ans_valid[7]),
    .dn_out_ans_slot  (dn_ans_slot[7]),
    .dn_out_ans_p     (dn_ans_p[7]),
    .dn_out_ans_ds    (dn_ans_ds[7]),
    .dn_out_rst       (dn_rst[7]),
    .dn_out_id        (dn_id[7]),
    .up_in_valid      (up_valid[7]),
    .up_in_kind       (up_kind[7]),
    .up_in_slot       (up_slot[7]),
    .up_in_data       (up_data[7]),
    .scan_out         (scan_chain[7]),
    .scan_ret_in      (scan_ret[7]),
    .scan_en_out      (scan_en_chain[7])
  );

  abe_tile u_tile_7 (
    .clk              (clk),
    .dn_in_type       (dn_type[7]),
    .dn_in_tag        (dn_tag[7]),
    .dn_in_data       (dn_data[7]),
    .dn_in_ans_valid  (dn_ans_valid[7]),
    .dn_in_ans_slot   (dn_ans_slot[7]),
    .dn_in_ans_p      (dn_ans_p[7]),
    .dn_in_ans_ds     (dn_ans_ds[7]),
    .dn_in_rst        (dn_rst[7]),
    .dn_in_id         (dn_id[7]),
    .up_out_valid     (up_valid[7]),
    .up_out_kind      (up_kind[7]),
    .up_out_slot      (up_slot[7]),
    .up_out_data      (up_data[7]),
    .scan_in          (scan_chain[7]),
    .scan_ret_out     (scan_ret[7]),
    .scan_en_in       (scan_en_chain[7]),
    .dn_out_type      (dn_type[8]),
    .dn_out_tag       (dn_tag[8]),
    .dn_out_data      (dn_data[8]),
    .dn_out_ans_valid (dn_ans_valid[8]),
    .dn_out_ans_slot  (dn_ans_slot[8]),
    .dn_out_ans_p     (dn_ans_p[8]),
    .dn_out_ans_ds    (dn_ans_ds[8]),
    .dn_out_rst       (dn_rst[8]),
    .dn_out_id        (dn_id[8]),
    .up_in_valid      (up_valid[8]),
    .up_in_kind       (up_kind[8]),
    .up_in_slot       (up_slot[8]),
    .up_in_data       (up_data[8]),
    .scan_out         (scan_chain[8]),
    .scan_ret_in      (scan_ret[8]),
    .scan_en_out      (scan_en_chain[8])
  );

  abe_tile u_tile_8 (
    .clk              (clk),
    .dn_in_type       (dn_type[8]),
    .dn_in_tag        (dn_tag[8]),
    .dn_in_data       (dn_data[8]),
    .dn_in_ans_valid  (dn_ans_valid[8]),
    .dn_in_ans_slot   (dn_ans_slot[8]),
    .dn_in_ans_p      (dn_ans_p[8]),
    .dn_in_ans_ds     (dn_ans_ds[8]),
    .dn_in_rst        (dn_rst[8]),
    .dn_in_id         (dn_id[8]),
    .up_out_valid     (up_valid[8]),
    .up_out_kind      (up_kind[8]),
    .up_out_slot      (up_slot[8]),
    .up_out_data      (up_data[8]),
    .scan_in          (scan_chain[8]),
    .scan_ret_out     (scan_ret[8]),
    .scan_en_in       (scan_en_chain[8]),
    .dn_out_type      (dn_type[9]),
    .dn_out_tag       (dn_tag[9]),
    .dn_out_data      (dn_data[9]),
    .dn_out_ans_valid (dn_ans_valid[9]),
    .dn_out_ans_slot  (dn_ans_slot[9]),
    .dn_out_ans_p     (dn_ans_p[9]),
    .dn_out_ans_ds    (dn_ans_ds[9]),
    .dn_out_rst       (dn_rst[9]),
    .dn_out_id        (dn_id[9]),
    .up_in_valid      (up_valid[9]),
    .up_in_kind       (up_kind[9]),
    .up_in_slot       (up_slot[9]),
    .up_in_data       (up_data[9]),
    .scan_out         (scan_chain[9]),
    .scan_ret_in      (scan_ret[9]),
    .scan_en_out      (scan_en_chain[9])
  );

  abe_tile u_tile_9 (
    .clk              (clk),
    .dn_in_type       (dn_type[9]),
    .dn_in_tag        (dn_tag[9]),
    .dn_in_data       (dn_data[9]),
    .dn_in_ans_valid  (dn_ans_valid[9]),
    .dn_in_ans_slot   (dn_ans_slot[9]),
    .dn_in_ans_p      (dn_ans_p[9]),
    .dn_in_ans_ds     (dn_ans_ds[9]),
    .dn_in_rst        (dn_rst[9]),
    .dn_in_id         (dn_id[9]),
    .up_out_valid     (up_valid[9]),
    .up_out_kind      (up_kind[9]),
    .up_out_slot      (up_slot[9]),
    .up_out_data      (up_data[9]),
    .scan_in          (scan_chain[9]),
    .scan_ret_out     (scan_ret[9]),
    .scan_en_in       (scan_en_chain[9]),
    .dn_out_type      (dn_type[10]),
    .dn_out_tag       (dn_tag[10]),
    .dn_out_data      (dn_data[10]),
    .dn_out_ans_valid (dn_ans_valid[10]),
    .dn_out_ans_slot  (dn_ans_slot[10]),
    .dn_out_ans_p     (dn_ans_p[10]),
    .dn_out_ans_ds    (dn_ans_ds[10]),
    .dn_out_rst       (dn_rst[10]),
    .dn_out_id        (dn_id[10]),
    .up_in_valid      (up_valid[10]),
    .up_in_kind       (up_kind[10]),
    .up_in_slot       (up_slot[10]),
    .up_in_data       (up_data[10]),
    .scan_out         (scan_chain[10]),
    .scan_ret_in      (scan_ret[10]),
    .scan_en_out      (scan_en_chain[10])
  );

  abe_tile u_tile_10 (
    .clk              (clk),
    .dn_in_type       (dn_type[10]),
    .dn_in_tag        (dn_tag[10]),
    .dn_in_data       (dn_data[10]),
    .dn_in_ans_valid  (dn_ans_valid[10]),
    .dn_in_ans_slot   (dn_ans_slot[10]),
    .dn_in_ans_p      (dn_ans_p[10]),
    .dn_in_ans_ds     (dn_ans_ds[10]),
    .dn_in_rst        (dn_rst[10]),
    .dn_in_id         (dn_id[10]),
    .up_out_valid     (up_valid[10]),
    .up_out_kind      (up_kind[10]),
    .up_out_slot      (up_slot[10]),
    .up_out_data      (up_data[10]),
    .scan_in          (scan_chain[10]),
    .scan_ret_out     (scan_ret[10]),
    .scan_en_in       (scan_en_chain[10]),
    .dn_out_type      (dn_type[11]),
    .dn_out_tag       (dn_tag[11]),
    .dn_out_data      (dn_data[11]),
    .dn_out_ans_valid (dn_ans_valid[11]),
    .dn_out_ans_slot  (dn_ans_slot[11]),
    .dn_out_ans_p     (dn_ans_p[11]),
    .dn_out_ans_ds    (dn_ans_ds[11]),
    .dn_out_rst       (dn_rst[11]),
    .dn_out_id        (dn_id[11]),
    .up_in_valid      (up_valid[11]),
    .up_in_kind       (up_kind[11]),
    .up_in_slot       (up_slot[11]),
    .up_in_data       (up_data[11]),
    .scan_out         (scan_chain[11]),
    .scan_ret_in      (scan_ret[11]),
    .scan_en_out      (scan_en_chain[11])
  );

  abe_tile u_tile_11 (
    .clk              (clk),
    .dn_in_type       (dn_type[11]),
    .dn_in_tag        (dn_tag[11]),
    .dn_in_data       (dn_data[11]),
    .dn_in_ans_valid  (dn_ans_valid[11]),
    .dn_in_ans_slot   (dn_ans_slot[11]),
    .dn_in_ans_p      (dn_ans_p[11]),
    .dn_in_ans_ds     (dn_ans_ds[11]),
    .dn_in_rst        (dn_rst[11]),
    .dn_in_id         (dn_id[11]),
    .up_out_valid     (up_valid[11]),
    .up_out_kind      (up_kind[11]),
    .up_out_slot      (up_slot[11]),
    .up_out_data      (up_data[11]),
    .scan_in          (scan_chain[11]),
    .scan_ret_out     (scan_ret[11]),
    .scan_en_in       (scan_en_chain[11]),
    .dn_out_type      (dn_type[12]),
    .dn_out_tag       (dn_tag[12]),
    .dn_out_data      (dn_data[12]),
    .dn_out_ans_valid (dn_ans_valid[12]),
    .dn_out_ans_slot  (dn_ans_slot[12]),
    .dn_out_ans_p     (dn_ans_p[12]),
    .dn_out_ans_ds    (dn_ans_ds[12]),
    .dn_out_rst       (dn_rst[12]),
    .dn_out_id        (dn_id[12]),
    .up_in_valid      (up_valid[12]),
    .up_in_kind       (up_kind[12]),
    .up_in_slot       (up_slot[12]),
    .up_in_data       (up_data[12]),
    .scan_out         (scan_chain[12]),
    .scan_ret_in      (scan_ret[12]),
    .scan_en_out      (scan_en_chain[12])
  );

  abe_tile u_tile_12 (
    .clk              (clk),
    .dn_in_type       (dn_type[12]),
    .dn_in_tag        (dn_tag[12]),
    .dn_in_data       (dn_data[12]),
    .dn_in_ans_valid  (dn_ans_valid[12]),
    .dn_in_ans_slot   (dn_ans_slot[12]),
    .dn_in_ans_p      (dn_ans_p[12]),
    .dn_in_ans_ds     (dn_ans_ds[12]),
    .dn_in_rst        (dn_rst[12]),
    .dn_in_id         (dn_id[12]),
    .up_out_valid     (up_valid[12]),
    .up_out_kind      (up_kind[12]),
    .up_out_slot      (up_slot[12]),
    .up_out_data      (up_data[12]),
    .scan_in          (scan_chain[12]),
    .scan_ret_out     (scan_ret[12]),
    .scan_en_in       (scan_en_chain[12]),
    .dn_out_type      (dn_type[13]),
    .dn_out_tag       (dn_tag[13]),
    .dn_out_data      (dn_data[13]),
    .dn_out_ans_valid (dn_ans_valid[13]),
    .dn_out_ans_slot  (dn_ans_slot[13]),
    .dn_out_ans_p     (dn_ans_p[13]),
    .dn_out_ans_ds    (dn_ans_ds[13]),
    .dn_out_rst       (dn_rst[13]),
    .dn_out_id        (dn_id[13]),
    .up_in_valid      (up_valid[13]),
    .up_in_kind       (up_kind[13]),
    .up_in_slot       (up_slot[13]),
    .up_in_data       (up_data[13]),
    .scan_out         (scan_chain[13]),
    .scan_ret_in      (scan_ret[13]),
    .scan_en_out      (scan_en_chain[13])
  );

  abe_tile u_tile_13 (
    .clk              (clk),
    .dn_in_type       (dn_type[13]),
    .dn_in_tag        (dn_tag[13]),
    .dn_in_data       (dn_data[13]),
    .dn_in_ans_valid  (dn_ans_valid[13]),
    .dn_in_ans_slot   (dn_ans_slot[13]),
    .dn_in_ans_p      (dn_ans_p[13]),
    .dn_in_ans_ds     (dn_ans_ds[13]),
    .dn_in_rst        (dn_rst[13]),
    .dn_in_id         (dn_id[13]),
    .up_out_valid     (up_valid[13]),
    .up_out_kind      (up_kind[13]),
    .up_out_slot      (up_slot[13]),
    .up_out_data      (up_data[13]),
    .scan_in          (scan_chain[13]),
    .scan_ret_out     (scan_ret[13]),
    .scan_en_in       (scan_en_chain[13]),
    .dn_out_type      (dn_type[14]),
    .dn_out_tag       (dn_tag[14]),
    .dn_out_data      (dn_data[14]),
    .dn_out_ans_valid (dn_ans_valid[14]),
    .dn_out_ans_slot  (dn_ans_slot[14]),
    .dn_out_ans_p     (dn_ans_p[14]),
    .dn_out_ans_ds    (dn_ans_ds[14]),
    .dn_out_rst       (dn_rst[14]),
    .dn_out_id        (dn_id[14]),
    .up_in_valid      (up_valid[14]),
    .up_in_kind       (up_kind[14]),
    .up_in_slot       (up_slot[14]),
    .up_in_data       (up_data[14]),
    .scan_out         (scan_chain[14]),
    .scan_ret_in      (scan_ret[14]),
    .scan_en_out      (scan_en_chain[14])
  );

  abe_tile u_tile_14 (
    .clk              (clk),
    .dn_in_type       (dn_type[14]),
    .dn_in_tag        (dn_tag[14]),
    .dn_in_data       (dn_data[14]),
    .dn_in_ans_valid  (dn_ans_valid[14]),
    .dn_in_ans_slot   (dn_ans_slot[14]),
    .dn_in_ans_p      (dn_ans_p[14]),
    .dn_in_ans_ds     (dn_ans_ds[14]),
    .dn_in_rst        (dn_rst[14]),
    .dn_in_id         (dn_id[14]),
    .up_out_valid     (up_valid[14]),
    .up_out_kind      (up_kind[14]),
    .up_out_slot      (up_slot[14]),
    .up_out_data      (up_data[14]),
    .scan_in          (scan_chain[14]),
    .scan_ret_out     (scan_ret[14]),
    .scan_en_in       (scan_en_chain[14]),
    .dn_out_type      (dn_type[15]),
    .dn_out_tag       (dn_tag[15]),
    .dn_out_data      (dn_data[15]),
    .dn_out_ans_valid (dn_ans_valid[15]),
    .dn_out_ans_slot  (dn_ans_slot[15]),
    .dn_out_ans_p     (dn_ans_p[15]),
    .dn_out_ans_ds    (dn_ans_ds[15]),
    .dn_out_rst       (dn_rst[15]),
    .dn_out_id        (dn_id[15]),
    .up_in_valid      (up_valid[15]),
    .up_in_kind       (up_kind[15]),
    .up_in_slot       (up_slot[15]),
    .up_in_data       (up_data[15]),
    .scan_out         (scan_chain[15]),
    .scan_ret_in      (scan_ret[15]),
    .scan_en_out      (scan_en_chain[15])
  );

  // The chain ends at tile 15: its down outputs and scan enable stay open
  /* verilator lint_off PINCONNECTEMPTY */
  abe_tile u_tile_15 (
    .clk              (clk),
    .dn_in_type       (dn_type[15]),
    .dn_in_tag        (dn_tag[15]),
    .dn_in_data       (dn_data[15]),
    .dn_in_ans_valid  (dn_ans_valid[15]),
    .dn_in_ans_slot   (dn_ans_slot[15]),
    .dn_in_ans_p      (dn_ans_p[15]),
    .dn_in_ans_ds     (dn_ans_ds[15]),
    .dn_in_rst        (dn_rst[15]),
    .dn_in_id         (dn_id[15]),
    .up_out_valid     (up_valid[15]),
    .up_out_kind      (up_kind[15]),
    .up_out_slot      (up_slot[15]),
    .up_out_data      (up_data[15]),
    .scan_in          (scan_chain[15]),
    .scan_ret_out     (scan_ret[15]),
    .scan_en_in       (scan_en_chain[15]),
    .dn_out_type      (),
    .dn_out_tag       (),
    .dn_out_data      (),
    .dn_out_ans_valid (),
    .dn_out_ans_slot  (),
    .dn_out_ans_p     (),
    .dn_out_ans_ds    (),
    .dn_out_rst       (),
    .dn_out_id        (),
    .up_in_valid      (up_valid[16]),
    .up_in_kind       (up_kind[16]),
    .up_in_slot       (up_slot[16]),
    .up_in_data       (up_data[16]),
    .scan_out         (scan_chain[16]),
    .scan_ret_in      (scan_chain[16]),
    .scan_en_out      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
