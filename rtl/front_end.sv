// CSI front end: input port, control, conjugate-product lanes and background stage.
module front_end (
  input  logic         clk,
  input  logic         hold_n,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic [127:0] s_csi_tdata,
  input  logic         s_csi_tvalid,
  input  logic         s_csi_tlast,
  input  logic         s_csi_tuser,
  output logic         s_csi_tready,

  output logic         ent_valid,
  output logic [1:0]   ent_pair,
  output logic [5:0]   ent_group,
  output logic [23:0]  ent_data,
  output logic         ent_sat,
  output logic [7:0]   ent_seq,
  output logic [5:0]   ent_slot,
  output logic         ent_closing,

  output logic         hop_push,
  output logic [7:0]   hop_seq,
  output logic [5:0]   hop_slot,
  output logic [5:0]   hop_number,
  output logic         hop_confirmed,
  output logic         hop_confirm,
  output logic         hop_cancel,
  input  logic         hops_pending,
  input  logic [7:0]   oldest_seq,

  output logic         status_valid,
  output logic [127:0] status_data,
  output logic [15:0]  status_user,
  input  logic         status_ready,
  input  logic         status_pending,
  input  logic         spec_drop
);

  localparam int LANE_LATENCY = 8;

  // INPUT PORT
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_config;
  logic         beat_tone_reserved;
  logic         beat_config_reserved;
  logic         beat_take;
  logic         run_hold;
  logic         end_waiting;
  logic         config_hold;

  csi_rx u_csi_rx (
    .clk                  (clk),
    .hold_n               (hold_n),
    .rst_n                (rst_n),
    .s_csi_tdata          (s_csi_tdata),
    .s_csi_tvalid         (s_csi_tvalid),
    .s_csi_tlast          (s_csi_tlast),
    .s_csi_tuser          (s_csi_tuser),
    .s_csi_tready         (s_csi_tready),
    .beat_valid           (beat_valid),
    .beat_data            (beat_data),
    .beat_last            (beat_last),
    .beat_config          (beat_config),
    .beat_tone_reserved   (beat_tone_reserved),
    .beat_config_reserved (beat_config_reserved),
    .beat_take            (beat_take),
    .run_hold             (run_hold),
    .end_waiting          (end_waiting),
    .config_hold          (config_hold),
    .hops_pending         (hops_pending),
    .oldest_seq           (oldest_seq)
  );

  // CONTROL
  logic              lane_valid;
  logic              lane_tone;
  logic              lane_start;
  logic [1:0]        lane_ref;
  logic              close_valid;
  logic              close_token;
  logic              close_run;
  logic [5:0]        close_group;
  logic [7:0]        close_seq;
  logic [5:0]        close_slot;
  logic              close_closing;
  logic              close_first;
  logic [3:0]        close_k;
  logic              entry_free;
  logic              run_done;
  logic              token_done;
  logic [15:0]       sat_count;

  mse_control #(
    .LANE_LATENCY (LANE_LATENCY)
  ) u_mse_control (
    .clk                  (clk),
    .rst_n                (rst_n),
    .beat_valid           (beat_valid),
    .beat_fields          (beat_data[31:0]),
    .beat_last            (beat_last),
    .beat_config          (beat_config),
    .beat_tone_reserved   (beat_tone_reserved),
    .beat_config_reserved (beat_config_reserved),
    .beat_take            (beat_take),
    .lane_valid           (lane_valid),
    .lane_tone            (lane_tone),
    .lane_start           (lane_start),
    .lane_ref             (lane_ref),
    .close_valid          (close_valid),
    .close_token          (close_token),
    .close_run            (close_run),
    .close_group          (close_group),
    .close_seq            (close_seq),
    .close_slot           (close_slot),
    .close_closing        (close_closing),
    .close_first          (close_first),
    .close_k              (close_k),
    .entry_free           (entry_free),
    .run_done             (run_done),
    .token_done           (token_done),
    .run_hold             (run_hold),
    .config_hold          (config_hold),
    .sat_count            (sat_count),
    .hop_push             (hop_push),
    .hop_seq              (hop_seq),
    .hop_slot             (hop_slot),
    .hop_number           (hop_number),
    .hop_confirmed        (hop_confirmed),
    .hop_confirm          (hop_confirm),
    .hop_cancel           (hop_cancel),
    .status_valid         (status_valid),
    .status_data          (status_data),
    .status_user          (status_user),
    .status_ready         (status_ready),
    .status_pending       (status_pending),
    .spec_drop            (spec_drop)
  );

  // CONJUGATE PRODUCT LANES
  logic [2:0][60:0] sum_re;
  logic [2:0][60:0] sum_im;

  conj_lane #(
    .PAIR (0)
  ) u_conj0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (lane_valid),
    .in_tone  (lane_tone),
    .in_start (lane_start),
    .in_ref   (lane_ref),
    .in_iq    (beat_data[95:0]),
    .in_exp   (beat_data[111:96]),
    .out_re   (sum_re[0]),
    .out_im   (sum_im[0])
  );

  conj_lane #(
    .PAIR (1)
  ) u_conj1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (lane_valid),
    .in_tone  (lane_tone),
    .in_start (lane_start),
    .in_ref   (lane_ref),
    .in_iq    (beat_data[95:0]),
    .in_exp   (beat_data[111:96]),
    .out_re   (sum_re[1]),
    .out_im   (sum_im[1])
  );

  conj_lane #(
    .PAIR (2)
  ) u_conj2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (lane_valid),
    .in_tone  (lane_tone),
    .in_start (lane_start),
    .in_ref   (lane_ref),
    .in_iq    (beat_data[95:0]),
    .in_exp   (beat_data[111:96]),
    .out_re   (sum_re[2]),
    .out_im   (sum_im[2])
  );

  // BACKGROUND
  background u_background (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .end_waiting    (end_waiting),
    .close_valid    (close_valid),
    .close_token    (close_token),
    .close_run      (close_run),
    .close_group    (close_group),
    .close_seq      (close_seq),
    .close_slot     (close_slot),
    .close_closing  (close_closing),
    .close_first    (close_first),
    .close_k        (close_k),
    .sum_re         (sum_re),
    .sum_im         (sum_im),
    .entry_free     (entry_free),
    .run_done       (run_done),
    .token_done     (token_done),
    .sat_count      (sat_count),
    .ent_valid      (ent_valid),
    .ent_pair       (ent_pair),
    .ent_group      (ent_group),
    .ent_data       (ent_data),
    .ent_sat        (ent_sat),
    .ent_seq        (ent_seq),
    .ent_slot       (ent_slot),
    .ent_closing    (ent_closing)
  );

endmodule
