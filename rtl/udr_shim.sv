// Top level of the reliability shim, which hashes requests to the shards and merges their results.
module udr_shim
  import udr_pkg::*;
#(
  parameter int  NUM_SHARDS  = 8,
  localparam int SCAN_CHAINS = SHARD_SCAN_CHAINS * NUM_SHARDS + 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      pclk,
  input  logic                      presetn,

  // send request and result, north
  input  logic                      snd_req_valid,
  output logic                      snd_req_ready,
  input  logic [KEY_WIDTH-1:0]      snd_req_key,
  input  logic [TAG_WIDTH-1:0]      snd_req_tag,
  output logic                      snd_rsp_valid,
  output logic [TAG_WIDTH-1:0]      snd_rsp_tag,
  output logic [PSN_WIDTH-1:0]      snd_rsp_psn,
  output logic [STATUS_WIDTH-1:0]   snd_rsp_status,

  // acknowledgment and retransmit, south
  input  logic                      ack_valid,
  output logic                      ack_ready,
  input  logic [KEY_WIDTH-1:0]      ack_key,
  input  logic [PSN_WIDTH-1:0]      ack_psn,
  input  logic [SACK_WIDTH-1:0]     ack_sack,
  output logic                      rtx_valid,
  input  logic                      rtx_ready,
  output logic [KEY_WIDTH-1:0]      rtx_key,
  output logic [PSN_WIDTH-1:0]      rtx_psn,

  // APB, west
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [11:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,

  // scan
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  localparam int WEST_SHARDS = NUM_SHARDS / 2;
  localparam int SEND_WIDTH = KEY_WIDTH + TAG_WIDTH;
  localparam int ACK_WIDTH = KEY_WIDTH + PSN_WIDTH + SACK_WIDTH;
  localparam int CONFIG_WIDTH = 1 + 16 + TIMEOUT_WIDTH + AGE_LIMIT_WIDTH + 16 + RETRY_WIDTH;
  localparam int STATUS_WORD_WIDTH = 2 + 3 * 32;
  localparam logic [CONFIG_WIDTH-1:0] CONFIG_DEFAULT = {
    DEFAULT_RETRY_LIMIT, DEFAULT_SWEEP_INTERVAL, DEFAULT_AGE_LIMIT,
    DEFAULT_TIMEOUT, DEFAULT_TICK, DEFAULT_SWEEP_ENABLE
  };

  // resets
  logic                                   core_ready_reset_n;
  logic                                   core_reset_n;
  logic                                   shard_reset_stage;
  logic                                   shard_reset_n;
  logic                                   apb_ready_reset_n;
  logic                                   apb_reset_n;

  // input buffers
  logic                                   snd_head_valid;
  logic [SEND_WIDTH-1:0]                  snd_head_data;
  logic                                   snd_next_valid;
  logic [SEND_WIDTH-1:0]                  snd_next_data;
  logic                                   snd_take;
  logic                                   ack_head_valid;
  logic [ACK_WIDTH-1:0]                   ack_head_data;
  logic                                   ack_next_valid;
  logic [ACK_WIDTH-1:0]                   ack_next_data;
  logic                                   ack_take;

  // shard buses
  logic [NUM_SHARDS-1:0]                  snd_in_valid;
  logic [NUM_SHARDS-1:0]                  ack_in_valid;
  logic [1:0]                             snd_in_first;
  logic [1:0][KEY_WIDTH-1:0]              snd_bus_key;
  logic [1:0][SET_WIDTH-1:0]              snd_bus_set;
  logic [1:0][TAG_WIDTH-1:0]              snd_bus_tag;
  logic [1:0][KEY_WIDTH-1:0]              ack_bus_key;
  logic [1:0][SET_WIDTH-1:0]              ack_bus_set;
  logic [1:0][PSN_WIDTH-1:0]              ack_bus_psn;
  logic [1:0][SACK_WIDTH-1:0]             ack_bus_sack;
  logic                                   swp_in_valid;
  logic [SET_WIDTH-1:0]                   swp_in_set;
  logic [TIME_WIDTH-1:0]                  cfg_now;
  logic [TIMEOUT_WIDTH-1:0]               cfg_timeout;

  // shard outputs
  logic [NUM_SHARDS-1:0]                  snd_out_valid;
  logic [NUM_SHARDS-1:0][TAG_WIDTH-1:0]   snd_out_tag;
  logic [NUM_SHARDS-1:0][PSN_WIDTH-1:0]   snd_out_psn;
  logic [NUM_SHARDS-1:0][STATUS_WIDTH-1:0] snd_out_status;
  logic [NUM_SHARDS-1:0]                  rtx_out_valid;
  logic [NUM_SHARDS-1:0][KEY_WIDTH-1:0]   rtx_out_key;
  logic [NUM_SHARDS-1:0][PSN_WIDTH-1:0]   rtx_out_psn;
  logic [NUM_SHARDS-1:0]                  swp_done;
  logic [NUM_SHARDS-1:0][2:0]             swp_rtx_count;
  logic [NUM_SHARDS-1:0]                  snd_pop;
  logic [NUM_SHARDS-1:0]                  ack_pop;
  logic [NUM_SHARDS-1:0]                  init_done;
  logic [NUM_SHARDS-1:0]                  evt_ack_drop;
  logic [NUM_SHARDS-1:0][2:0]             evt_giveup_count;

  // credits
  logic [NUM_SHARDS-1:0]                  snd_credit_return;
  logic [NUM_SHARDS-1:0]                  ack_credit_return;
  logic [NUM_SHARDS-1:0]                  result_credit_return;
  logic [NUM_SHARDS-1:0][2:0]             rtx_credit_return;
  logic                                   rtx_credit_full;
  logic                                   sweep_issue;
  logic                                   core_ready;

  // configuration and status
  logic                                   apb_sweep_enable;
  logic [15:0]                            apb_tick;
  logic [TIMEOUT_WIDTH-1:0]               apb_timeout;
  logic [AGE_LIMIT_WIDTH-1:0]             apb_age_limit;
  logic [15:0]                            apb_sweep_interval;
  logic [RETRY_WIDTH-1:0]                 apb_retry_limit;
  logic                                   config_req;
  logic                                   config_ack;
  logic [CONFIG_WIDTH-1:0]                config_hold;
  logic                                   config_done;
  logic                                   config_capture;
  logic                                   core_sweep_enable;
  logic [15:0]                            core_tick;
  logic [TIMEOUT_WIDTH-1:0]               core_timeout;
  logic [AGE_LIMIT_WIDTH-1:0]             cfg_age_limit;
  logic [15:0]                            core_sweep_interval;
  logic [RETRY_WIDTH-1:0]                 cfg_retry_limit;
  logic                                   config_loaded;
  logic [31:0]                            ack_drops;
  logic [31:0]                            retransmits;
  logic [31:0]                            giveups;
  logic                                   status_req;
  logic                                   status_ack;
  logic [STATUS_WORD_WIDTH-1:0]           status_hold;
  logic [31:0]                            apb_ack_drops;
  logic [31:0]                            apb_retransmits;
  logic [31:0]                            apb_giveups;
  logic                                   apb_core_ready;
  logic                                   apb_core_loaded;

  // RESETS
  udr_reset_sync u_core_reset (
    .clk           (clk),
    .reset_in_n    (rst_n),
    .ready_reset_n (core_ready_reset_n),
    .reset_n       (core_reset_n)
  );

  udr_reset_sync u_apb_reset (
    .clk           (pclk),
    .reset_in_n    (presetn),
    .ready_reset_n (apb_ready_reset_n),
    .reset_n       (apb_reset_n)
  );

  // Two more stages carry the core reset across the long wires to the shards.
  always_ff @(posedge clk) begin
    shard_reset_stage <= core_ready_reset_n;
    shard_reset_n <= shard_reset_stage;
  end

  // INPUT BUFFERS
  udr_skid #(
    .WIDTH (SEND_WIDTH)
  ) u_send_skid (
    .clk           (clk),
    .ready_reset_n (core_ready_reset_n),
    .reset_n       (core_reset_n),
    .open          (core_ready),
    .in_valid      (snd_req_valid),
    .in_ready      (snd_req_ready),
    .in_data       ({snd_req_key, snd_req_tag}),
    .head_valid    (snd_head_valid),
    .head_data     (snd_head_data),
    .next_valid    (snd_next_valid),
    .next_data     (snd_next_data),
    .head_take     (snd_take)
  );

  udr_skid #(
    .WIDTH (ACK_WIDTH)
  ) u_ack_skid (
    .clk           (clk),
    .ready_reset_n (core_ready_reset_n),
    .reset_n       (core_reset_n),
    .open          (core_ready),
    .in_valid      (ack_valid),
    .in_ready      (ack_ready),
    .in_data       ({ack_key, ack_psn, ack_sack}),
    .head_valid    (ack_head_valid),
    .head_data     (ack_head_data),
    .next_valid    (ack_next_valid),
    .next_data     (ack_next_data),
    .head_take     (ack_take)
  );

  // DISPATCH
  udr_dispatch #(
    .NUM_SHARDS (NUM_SHARDS)
  ) u_dispatch (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .snd_head_valid  (snd_head_valid),
    .snd_head_key    (snd_head_data[SEND_WIDTH-1 -: KEY_WIDTH]),
    .snd_head_tag    (snd_head_data[TAG_WIDTH-1:0]),
    .snd_next_valid  (snd_next_valid),
    .snd_next_key    (snd_next_data[SEND_WIDTH-1 -: KEY_WIDTH]),
    .snd_take        (snd_take),
    .ack_head_valid  (ack_head_valid),
    .ack_head_key    (ack_head_data[ACK_WIDTH-1 -: KEY_WIDTH]),
    .ack_head_psn    (ack_head_data[SACK_WIDTH +: PSN_WIDTH]),
    .ack_head_sack   (ack_head_data[SACK_WIDTH-1:0]),
    .ack_next_valid  (ack_next_valid),
    .ack_next_key    (ack_next_data[ACK_WIDTH-1 -: KEY_WIDTH]),
    .ack_take        (ack_take),
    .snd_pop         (snd_credit_return),
    .ack_pop         (ack_credit_return),
    .result_return   (result_credit_return),
    .rtx_return      (rtx_credit_return),
    .sweep_issue     (sweep_issue),
    .rtx_credit_full (rtx_credit_full),
    .snd_in_valid    (snd_in_valid),
    .ack_in_valid    (ack_in_valid),
    .snd_in_first    (snd_in_first),
    .snd_bus_key     (snd_bus_key),
    .snd_bus_set     (snd_bus_set),
    .snd_bus_tag     (snd_bus_tag),
    .ack_bus_key     (ack_bus_key),
    .ack_bus_set     (ack_bus_set),
    .ack_bus_psn     (ack_bus_psn),
    .ack_bus_sack    (ack_bus_sack)
  );

  // SWEEPER
  udr_sweeper u_sweeper (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .core_ready            (core_ready),
    .config_sweep_enable   (core_sweep_enable),
    .config_tick           (core_tick),
    .config_timeout        (core_timeout),
    .config_sweep_interval (core_sweep_interval),
    .config_capture        (config_capture),
    .rtx_credit_full       (rtx_credit_full),
    .sweep_issue           (sweep_issue),
    .swp_in_valid          (swp_in_valid),
    .swp_in_set            (swp_in_set),
    .cfg_now               (cfg_now),
    .cfg_timeout           (cfg_timeout),
    .config_loaded         (config_loaded)
  );

  // SHARDS
  // Shards 0 to WEST_SHARDS-1 hang on the west buses, the rest on the east.
  for (genvar shard = 0; shard < NUM_SHARDS; shard++) begin : g_shard
    localparam int SIDE = (shard < WEST_SHARDS) ? 0 : 1;

    udr_shard u_shard (
      .clk              (clk),
      .rst_n            (shard_reset_n),
      .scan_en          (scan_en),
      .scan_in          (scan_in[SHARD_SCAN_CHAINS*shard +: SHARD_SCAN_CHAINS]),
      .scan_out         (scan_out[SHARD_SCAN_CHAINS*shard +: SHARD_SCAN_CHAINS]),
      .cfg_now          (cfg_now),
      .cfg_timeout      (cfg_timeout),
      .cfg_age_limit    (cfg_age_limit),
      .cfg_retry_limit  (cfg_retry_limit),
      .snd_in_valid     (snd_in_valid[shard]),
      .snd_in_key       (snd_bus_key[SIDE]),
      .snd_in_set       (snd_bus_set[SIDE]),
      .snd_in_tag       (snd_bus_tag[SIDE]),
      .snd_in_first     (snd_in_first[SIDE]),
      .ack_in_valid     (ack_in_valid[shard]),
      .ack_in_key       (ack_bus_key[SIDE]),
      .ack_in_set       (ack_bus_set[SIDE]),
      .ack_in_psn       (ack_bus_psn[SIDE]),
      .ack_in_sack      (ack_bus_sack[SIDE]),
      .swp_in_valid     (swp_in_valid),
      .swp_in_set       (swp_in_set),
      .snd_out_valid    (snd_out_valid[shard]),
      .snd_out_tag      (snd_out_tag[shard]),
      .snd_out_psn      (snd_out_psn[shard]),
      .snd_out_status   (snd_out_status[shard]),
      .rtx_out_valid    (rtx_out_valid[shard]),
      .rtx_out_key      (rtx_out_key[shard]),
      .rtx_out_psn      (rtx_out_psn[shard]),
      .swp_done         (swp_done[shard]),
      .swp_rtx_count    (swp_rtx_count[shard]),
      .snd_pop          (snd_pop[shard]),
      .ack_pop          (ack_pop[shard]),
      .init_done        (init_done[shard]),
      .evt_ack_drop     (evt_ack_drop[shard]),
      .evt_giveup_count (evt_giveup_count[shard])
    );
  end

  // The last chain holds the pclk registers and is stitched in layout.
  assign scan_out[SCAN_CHAINS-1] = 1'b0;

  // MERGE
  udr_merge #(
    .NUM_SHARDS (NUM_SHARDS)
  ) u_merge (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .snd_out_valid        (snd_out_valid),
    .snd_out_tag          (snd_out_tag),
    .snd_out_psn          (snd_out_psn),
    .snd_out_status       (snd_out_status),
    .rtx_out_valid        (rtx_out_valid),
    .rtx_out_key          (rtx_out_key),
    .rtx_out_psn          (rtx_out_psn),
    .swp_done             (swp_done),
    .swp_rtx_count        (swp_rtx_count),
    .snd_pop              (snd_pop),
    .ack_pop              (ack_pop),
    .init_done            (init_done),
    .evt_ack_drop         (evt_ack_drop),
    .evt_giveup_count     (evt_giveup_count),
    .snd_rsp_valid        (snd_rsp_valid),
    .snd_rsp_tag          (snd_rsp_tag),
    .snd_rsp_psn          (snd_rsp_psn),
    .snd_rsp_status       (snd_rsp_status),
    .rtx_valid            (rtx_valid),
    .rtx_ready            (rtx_ready),
    .rtx_key              (rtx_key),
    .rtx_psn              (rtx_psn),
    .snd_credit_return    (snd_credit_return),
    .ack_credit_return    (ack_credit_return),
    .result_credit_return (result_credit_return),
    .rtx_credit_return    (rtx_credit_return),
    .core_ready           (core_ready),
    .ack_drops            (ack_drops),
    .retransmits          (retransmits),
    .giveups              (giveups)
  );

  // APB
  udr_apb u_apb (
    .pclk           (pclk),
    .ready_reset_n  (apb_ready_reset_n),
    .reset_n        (apb_reset_n),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .sweep_enable   (apb_sweep_enable),
    .tick           (apb_tick),
    .timeout        (apb_timeout),
    .age_limit      (apb_age_limit),
    .sweep_interval (apb_sweep_interval),
    .retry_limit    (apb_retry_limit),
    .config_done    (config_done),
    .ack_drops      (apb_ack_drops),
    .retransmits    (apb_retransmits),
    .giveups        (apb_giveups),
    .core_ready     (apb_core_ready),
    .core_loaded    (apb_core_loaded)
  );

  // CONFIGURATION CROSSING
  udr_cdc_tx #(
    .WIDTH (CONFIG_WIDTH)
  ) u_config_tx (
    .clk       (pclk),
    .reset_n   (apb_reset_n),
    .data_in   ({apb_retry_limit, apb_sweep_interval, apb_age_limit,
                 apb_timeout, apb_tick, apb_sweep_enable}),
    .ack_async (config_ack),
    .req       (config_req),
    .hold_data (config_hold),
    .done      (config_done)
  );

  udr_cdc_rx #(
    .WIDTH       (CONFIG_WIDTH),
    .RESET_VALUE (CONFIG_DEFAULT)
  ) u_config_rx (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .req_async (config_req),
    .hold_data (config_hold),
    .ack       (config_ack),
    .data_out  ({cfg_retry_limit, core_sweep_interval, cfg_age_limit,
                 core_timeout, core_tick, core_sweep_enable}),
    .captured  (config_capture)
  );

  // STATUS CROSSING
  udr_cdc_tx #(
    .WIDTH (STATUS_WORD_WIDTH)
  ) u_status_tx (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .data_in   ({config_loaded, core_ready, giveups, retransmits, ack_drops}),
    .ack_async (status_ack),
    .req       (status_req),
    .hold_data (status_hold),
    .done      ()
  );

  udr_cdc_rx #(
    .WIDTH       (STATUS_WORD_WIDTH),
    .RESET_VALUE ('0)
  ) u_status_rx (
    .clk       (pclk),
    .reset_n   (apb_reset_n),
    .req_async (status_req),
    .hold_data (status_hold),
    .ack       (status_ack),
    .data_out  ({apb_core_loaded, apb_core_ready, apb_giveups, apb_retransmits, apb_ack_drops}),
    .captured  ()
  );

endmodule
