module kemenche_gdm #(
  parameter int NUM_QUEUES = 4,
  parameter int SCAN_CHAINS = 20
) (
  // lanes
  input  logic                   rx_clk0,
  input  logic                   rx_clk1,
  input  logic                   rx_clk2,
  input  logic                   rx_clk3,
  input  logic                   rx_rst_n0,
  input  logic                   rx_rst_n1,
  input  logic                   rx_rst_n2,
  input  logic                   rx_rst_n3,
  input  logic [63:0]            rx_data0,
  input  logic [63:0]            rx_data1,
  input  logic [63:0]            rx_data2,
  input  logic [63:0]            rx_data3,

  // core
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // register ring
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [15:0]            ring_in,
  input  logic                   ring_in_frame,
  output logic [15:0]            ring_out,
  output logic                   ring_out_frame,

  // pass-through
  input  logic [255:0]           pt_in_data,
  input  logic [7:0]             pt_in_ctrl,
  output logic [255:0]           pt_out_data,
  output logic [7:0]             pt_out_ctrl,

  // packet stream
  output logic [127:0]           pkt_data,
  output logic                   pkt_valid,
  output logic                   pkt_sop,
  output logic                   pkt_eop,
  output logic [3:0]             pkt_empty,
  input  logic                   pkt_ready,

  // test
  input  logic                   test_mode,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic [3:0]   rx_reset_n;
  logic         core_reset_n;
  logic         ring_reset_n;

  // lane fifo
  logic [3:0]   fifo_write_enable;
  logic [5:0]   fifo_write_address [4];
  logic [63:0]  fifo_write_data [4];
  logic         fifo_read_enable;
  logic [5:0]   fifo_read_address [4];
  logic [63:0]  fifo_read_data [4];

  // lane crossing
  logic [6:0]   write_gray [4];
  logic [6:0]   read_gray [4];
  logic [3:0]   wr_ready;
  logic [3:0]   wr_using;
  logic [3:0]   rd_ready;
  logic [3:0]   rd_using;
  logic [3:0]   lane_locked_raw;
  logic [3:0]   order_alarm;
  logic [3:0]   overflow;

  // deskew
  logic [255:0] frame_data;
  logic         frame_valid;
  logic         frame_start;
  logic         aligned;
  logic [3:0]   lane_locked;
  logic [3:0]   lane_writing;
  logic [3:0]   order_event;
  logic [3:0]   overflow_event;
  logic [3:0]   lock_lost_event;
  logic         spread_event;
  logic         lane_stop_event;
  logic         realign_event;
  logic [6:0]   spread;

  // framer
  logic [255:0] otu_data;
  logic         otu_valid;
  logic [8:0]   otu_word;
  logic         otu_frame_start;
  logic [6:0]   otu_omfi;
  logic [6:0]   otu_period;
  logic         otu_in_frame;
  logic [6:0]   next_omfi;
  logic [6:0]   next_period;
  logic         oof;
  logic         lof;
  logic         oom;
  logic [7:0]   mfas;
  logic [6:0]   omfi_last;
  logic         oof_event;
  logic         lof_event;
  logic         oom_event;
  logic         framer_realign;

  // gmp
  logic [79:0]  mask_pending;
  logic         mask_pending_valid;
  logic         mask_pending_ack;
  logic [13:0]  predicted_cm;
  logic [127:0] odu_data;
  logic         odu_valid;
  logic         odu_compressed;
  logic         period_boundary;
  logic         jc_valid;
  logic [13:0]  jc_cm;
  logic         jc_corrected;
  logic         jc_uncorrectable;
  logic         lcr_valid;
  logic [1:0]   lcr_ctrl;
  logic [6:0]   lcr_tpid;
  logic         lcr_tsgs;
  logic         lcr_crc_error;
  logic [79:0]  active_mask;
  logic [13:0]  cm_current;

  // resize
  logic         apply_pending;
  logic [3:0]   resize_state;
  logic [1:0]   last_ctrl;
  logic         last_bwr_ind;
  logic         resize_alarm;
  logic         cm_alarm;
  logic         switch_event;

  // oduflex
  logic         odu_break;
  logic [127:0] pay_data;
  logic         pay_valid;
  logic         pay_in_frame;
  logic         bwr_valid;
  logic         bwr_ind;
  logic         bwr_rp;
  logic         bwr_tscc;
  logic         bwr_ncs;
  logic         bwr_tsgs;
  logic         bwr_crc_error;
  logic         odu_in_frame;
  logic [7:0]   payload_type;
  logic         pt_mismatch;
  logic         odu_oof_event;

  // gfp
  logic [127:0] gfp_data;
  logic         gfp_valid;
  logic         gfp_sop;
  logic         gfp_eop;
  logic [3:0]   gfp_empty;
  logic         gfp_error;
  logic [1:0]   gfp_state;
  logic [2:0]   chec_count;
  logic [2:0]   thec_count;
  logic         pfcs_error;
  logic [2:0]   type_drop_count;
  logic [2:0]   mgmt_count;
  logic [2:0]   sync_loss_count;
  logic         packet_event;

  // queues
  logic [NUM_QUEUES*9-1:0] page_limit;
  logic [8:0]              free_pages;
  logic [NUM_QUEUES*9-1:0] queue_pages;
  logic [NUM_QUEUES*9-1:0] queue_packets;
  logic [NUM_QUEUES-1:0]   rx_packet;
  logic [NUM_QUEUES-1:0]   drop_packet;
  logic [NUM_QUEUES-1:0]   tx_packet;
  logic                    error_drop;
  logic                    no_page_drop;

  // queue sharing
  logic [NUM_QUEUES-1:0]   queue_waiting;
  logic                    read_enable;
  logic [2:0]              read_bank;
  logic [7:0]              read_page;
  logic                    take_request;
  logic                    take_grant;
  logic [2:0]              take_queue;
  logic [7:0]              take_page;
  logic                    link_read_request;
  logic                    link_read_grant;
  logic [7:0]              link_read_page;
  logic                    free_request;
  logic                    free_grant;
  logic [7:0]              free_page;
  logic [2:0]              free_queue;
  logic [7:0]              bank_clock_enable;
  logic [7:0]              bank_enable;
  logic [7:0]              bank_write;
  logic [63:0]             bank_address;
  logic [127:0]            bank_write_data;
  logic [1023:0]           bank_read_data;
  logic                    desc_clock_enable;
  logic                    desc_enable;
  logic                    desc_write;
  logic [7:0]              desc_address;
  logic [31:0]             desc_write_data;
  logic [31:0]             desc_read_data;
  logic                    link_clock_enable;
  logic                    link_enable;
  logic                    link_write;
  logic [7:0]              link_address;
  logic [31:0]             link_write_data;
  logic [31:0]             link_read_data;

  // registers
  logic         access_request;
  logic         access_write;
  logic [15:0]  access_address;
  logic [15:0]  access_write_data;
  logic         access_acknowledge;
  logic [15:0]  access_read_data;
  logic         access_error;
  logic         core_ready;
  logic         realign_request;
  logic         apply_mask;
  logic [11:0]  frame_cycles;
  logic [6:0]   gmp_period;
  logic [79:0]  ts_mask_new;
  logic [13:0]  cm_step_max;
  logic [6:0]   resize_tpid;

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  reset_sync u_core_reset (
    .clk           (core_clk),
    .async_reset_n (core_rst_n),
    .test_mode     (test_mode),
    .reset_n       (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk           (ring_clk),
    .async_reset_n (ring_rst_n),
    .test_mode     (test_mode),
    .reset_n       (ring_reset_n)
  );

  // lane 0
  reset_sync u_rx_reset0 (
    .clk           (rx_clk0),
    .async_reset_n (rx_rst_n0),
    .test_mode     (test_mode),
    .reset_n       (rx_reset_n[0])
  );

  lane_rx #(
    .LANE (0)
  ) u_lane_rx0 (
    .clk                (rx_clk0),
    .reset_n            (rx_reset_n[0]),
    .rx_data            (rx_data0),
    .read_gray          (read_gray[0]),
    .rd_ready           (rd_ready[0]),
    .rd_using           (rd_using[0]),
    .fifo_write_enable  (fifo_write_enable[0]),
    .fifo_write_address (fifo_write_address[0]),
    .fifo_write_data    (fifo_write_data[0]),
    .write_gray         (write_gray[0]),
    .wr_ready           (wr_ready[0]),
    .wr_using           (wr_using[0]),
    .locked             (lane_locked_raw[0]),
    .order_alarm        (order_alarm[0]),
    .overflow           (overflow[0])
  );

  sram_2c_64x64 u_lane_fifo0 (
    .write_clk     (rx_clk0),
    .write_enable  (fifo_write_enable[0]),
    .write_address (fifo_write_address[0]),
    .write_data    (fifo_write_data[0]),
    .read_clk      (core_clk),
    .test_enable   (scan_en),
    .read_enable   (fifo_read_enable),
    .read_address  (fifo_read_address[0]),
    .read_data     (fifo_read_data[0])
  );

  // lane 1
  reset_sync u_rx_reset1 (
    .clk           (rx_clk1),
    .async_reset_n (rx_rst_n1),
    .test_mode     (test_mode),
    .reset_n       (rx_reset_n[1])
  );

  lane_rx #(
    .LANE (1)
  ) u_lane_rx1 (
    .clk                (rx_clk1),
    .reset_n            (rx_reset_n[1]),
    .rx_data            (rx_data1),
    .read_gray          (read_gray[1]),
    .rd_ready           (rd_ready[1]),
    .rd_using           (rd_using[1]),
    .fifo_write_enable  (fifo_write_enable[1]),
    .fifo_write_address (fifo_write_address[1]),
    .fifo_write_data    (fifo_write_data[1]),
    .write_gray         (write_gray[1]),
    .wr_ready           (wr_ready[1]),
    .wr_using           (wr_using[1]),
    .locked             (lane_locked_raw[1]),
    .order_alarm        (order_alarm[1]),
    .overflow           (overflow[1])
  );

  sram_2c_64x64 u_lane_fifo1 (
    .write_clk     (rx_clk1),
    .write_enable  (fifo_write_enable[1]),
    .write_address (fifo_write_address[1]),
    .write_data    (fifo_write_data[1]),
    .read_clk      (core_clk),
    .test_enable   (scan_en),
    .read_enable   (fifo_read_enable),
    .read_address  (fifo_read_address[1]),
    .read_data     (fifo_read_data[1])
  );

  // lane 2
  reset_sync u_rx_reset2 (
    .clk           (rx_clk2),
    .async_reset_n (rx_rst_n2),
    .test_mode     (test_mode),
    .reset_n       (rx_reset_n[2])
  );

  lane_rx #(
    .LANE (2)
  ) u_lane_rx2 (
    .clk                (rx_clk2),
    .reset_n            (rx_reset_n[2]),
    .rx_data            (rx_data2),
    .read_gray          (read_gray[2]),
    .rd_ready           (rd_ready[2]),
    .rd_using           (rd_using[2]),
    .fifo_write_enable  (fifo_write_enable[2]),
    .fifo_write_address (fifo_write_address[2]),
    .fifo_write_data    (fifo_write_data[2]),
    .write_gray         (write_gray[2]),
    .wr_ready           (wr_ready[2]),
    .wr_using           (wr_using[2]),
    .locked             (lane_locked_raw[2]),
    .order_alarm        (order_alarm[2]),
    .overflow           (overflow[2])
  );

  sram_2c_64x64 u_lane_fifo2 (
    .write_clk     (rx_clk2),
    .write_enable  (fifo_write_enable[2]),
    .write_address (fifo_write_address[2]),
    .write_data    (fifo_write_data[2]),
    .read_clk      (core_clk),
    .test_enable   (scan_en),
    .read_enable   (fifo_read_enable),
    .read_address  (fifo_read_address[2]),
    .read_data     (fifo_read_data[2])
  );

  // lane 3
  reset_sync u_rx_reset3 (
    .clk           (rx_clk3),
    .async_reset_n (rx_rst_n3),
    .test_mode     (test_mode),
    .reset_n       (rx_reset_n[3])
  );

  lane_rx #(
    .LANE (3)
  ) u_lane_rx3 (
    .clk                (rx_clk3),
    .reset_n            (rx_reset_n[3]),
    .rx_data            (rx_data3),
    .read_gray          (read_gray[3]),
    .rd_ready           (rd_ready[3]),
    .rd_using           (rd_using[3]),
    .fifo_write_enable  (fifo_write_enable[3]),
    .fifo_write_address (fifo_write_address[3]),
    .fifo_write_data    (fifo_write_data[3]),
    .write_gray         (write_gray[3]),
    .wr_ready           (wr_ready[3]),
    .wr_using           (wr_using[3]),
    .locked             (lane_locked_raw[3]),
    .order_alarm        (order_alarm[3]),
    .overflow           (overflow[3])
  );

  sram_2c_64x64 u_lane_fifo3 (
    .write_clk     (rx_clk3),
    .write_enable  (fifo_write_enable[3]),
    .write_address (fifo_write_address[3]),
    .write_data    (fifo_write_data[3]),
    .read_clk      (core_clk),
    .test_enable   (scan_en),
    .read_enable   (fifo_read_enable),
    .read_address  (fifo_read_address[3]),
    .read_data     (fifo_read_data[3])
  );

  lane_deskew u_deskew (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .write_gray0        (write_gray[0]),
    .write_gray1        (write_gray[1]),
    .write_gray2        (write_gray[2]),
    .write_gray3        (write_gray[3]),
    .wr_ready           (wr_ready),
    .wr_using           (wr_using),
    .locked             (lane_locked_raw),
    .order_alarm        (order_alarm),
    .overflow           (overflow),
    .fifo_read_data0    (fifo_read_data[0]),
    .fifo_read_data1    (fifo_read_data[1]),
    .fifo_read_data2    (fifo_read_data[2]),
    .fifo_read_data3    (fifo_read_data[3]),
    .realign_request    (realign_request),
    .framer_realign     (framer_realign),
    .fifo_read_enable   (fifo_read_enable),
    .fifo_read_address0 (fifo_read_address[0]),
    .fifo_read_address1 (fifo_read_address[1]),
    .fifo_read_address2 (fifo_read_address[2]),
    .fifo_read_address3 (fifo_read_address[3]),
    .read_gray0         (read_gray[0]),
    .read_gray1         (read_gray[1]),
    .read_gray2         (read_gray[2]),
    .read_gray3         (read_gray[3]),
    .rd_ready           (rd_ready),
    .rd_using           (rd_using),
    .frame_data         (frame_data),
    .frame_valid        (frame_valid),
    .frame_start        (frame_start),
    .aligned            (aligned),
    .lane_locked        (lane_locked),
    .lane_writing       (lane_writing),
    .order_event        (order_event),
    .overflow_event     (overflow_event),
    .lock_lost_event    (lock_lost_event),
    .spread_event       (spread_event),
    .lane_stop_event    (lane_stop_event),
    .realign_event      (realign_event),
    .spread             (spread)
  );

  // otu4 and gmp
  otu_framer u_framer (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .frame_data      (frame_data),
    .frame_valid     (frame_valid),
    .frame_start     (frame_start),
    .gmp_period      (gmp_period),
    .frame_cycles    (frame_cycles),
    .aligned         (aligned),
    .otu_data        (otu_data),
    .otu_valid       (otu_valid),
    .otu_word        (otu_word),
    .otu_frame_start (otu_frame_start),
    .otu_omfi        (otu_omfi),
    .otu_period      (otu_period),
    .otu_in_frame    (otu_in_frame),
    .oof             (oof),
    .lof             (lof),
    .oom             (oom),
    .mfas            (mfas),
    .omfi_last       (omfi_last),
    .oof_event       (oof_event),
    .lof_event       (lof_event),
    .oom_event       (oom_event),
    .framer_realign  (framer_realign),
    .next_omfi       (next_omfi),
    .next_period     (next_period)
  );

  gmp_demap u_gmp (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .otu_data           (otu_data),
    .otu_valid          (otu_valid),
    .otu_word           (otu_word),
    .otu_frame_start    (otu_frame_start),
    .otu_omfi           (otu_omfi),
    .otu_period         (otu_period),
    .otu_in_frame       (otu_in_frame),
    .next_omfi          (next_omfi),
    .next_period        (next_period),
    .mask_pending       (mask_pending),
    .mask_pending_valid (mask_pending_valid),
    .predicted_cm       (predicted_cm),
    .mask_pending_ack   (mask_pending_ack),
    .odu_data           (odu_data),
    .odu_valid          (odu_valid),
    .odu_compressed     (odu_compressed),
    .period_boundary    (period_boundary),
    .jc_valid           (jc_valid),
    .jc_cm              (jc_cm),
    .jc_corrected       (jc_corrected),
    .jc_uncorrectable   (jc_uncorrectable),
    .lcr_valid          (lcr_valid),
    .lcr_ctrl           (lcr_ctrl),
    .lcr_tpid           (lcr_tpid),
    .lcr_tsgs           (lcr_tsgs),
    .lcr_crc_error      (lcr_crc_error),
    .active_mask        (active_mask),
    .cm_current         (cm_current)
  );

  resize_ctrl u_resize (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .jc_valid           (jc_valid),
    .jc_cm              (jc_cm),
    .lcr_valid          (lcr_valid),
    .lcr_ctrl           (lcr_ctrl),
    .lcr_tpid           (lcr_tpid),
    .lcr_tsgs           (lcr_tsgs),
    .lcr_crc_error      (lcr_crc_error),
    .period_boundary    (period_boundary),
    .mask_pending_ack   (mask_pending_ack),
    .bwr_valid          (bwr_valid),
    .bwr_ind            (bwr_ind),
    .bwr_rp             (bwr_rp),
    .bwr_tscc           (bwr_tscc),
    .bwr_ncs            (bwr_ncs),
    .bwr_tsgs           (bwr_tsgs),
    .bwr_crc_error      (bwr_crc_error),
    .ts_mask_new        (ts_mask_new),
    .resize_tpid        (resize_tpid),
    .cm_step_max        (cm_step_max),
    .apply_mask         (apply_mask),
    .mask_pending       (mask_pending),
    .mask_pending_valid (mask_pending_valid),
    .apply_pending      (apply_pending),
    .predicted_cm       (predicted_cm),
    .state              (resize_state),
    .last_ctrl          (last_ctrl),
    .last_bwr_ind       (last_bwr_ind),
    .resize_alarm       (resize_alarm),
    .cm_alarm           (cm_alarm),
    .switch_event       (switch_event)
  );

  // oduflex and gfp
  // A realignment or loss of OTU4 frame leaves a gap in the ODUflex stream.
  assign odu_break = !aligned || !otu_in_frame;

  odu_deframer u_deframer (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .odu_data       (odu_data),
    .odu_valid      (odu_valid),
    .odu_compressed (odu_compressed),
    .odu_break      (odu_break),
    .pay_data       (pay_data),
    .pay_valid      (pay_valid),
    .pay_in_frame   (pay_in_frame),
    .bwr_valid      (bwr_valid),
    .bwr_ind        (bwr_ind),
    .bwr_rp         (bwr_rp),
    .bwr_tscc       (bwr_tscc),
    .bwr_ncs        (bwr_ncs),
    .bwr_tsgs       (bwr_tsgs),
    .bwr_crc_error  (bwr_crc_error),
    .in_frame       (odu_in_frame),
    .payload_type   (payload_type),
    .pt_mismatch    (pt_mismatch),
    .oof_event      (odu_oof_event)
  );

  gfp_delineator u_gfp (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .pay_data     (pay_data),
    .pay_valid    (pay_valid),
    .pay_in_frame (pay_in_frame),
    .gfp_data     (gfp_data),
    .gfp_valid    (gfp_valid),
    .gfp_sop      (gfp_sop),
    .gfp_eop      (gfp_eop),
    .gfp_empty    (gfp_empty),
    .gfp_error    (gfp_error),
    .state        (gfp_state),
    .chec_count   (chec_count),
    .thec_count   (thec_count),
    .pfcs_error   (pfcs_error),
    .type_drop_count (type_drop_count),
    .mgmt_count   (mgmt_count),
    .sync_loss_count (sync_loss_count),
    .packet_event (packet_event)
  );

  // queues
  queue_writer #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_queue_writer (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .gfp_data          (gfp_data),
    .gfp_valid         (gfp_valid),
    .gfp_sop           (gfp_sop),
    .gfp_eop           (gfp_eop),
    .gfp_empty         (gfp_empty),
    .gfp_error         (gfp_error),
    .page_limit        (page_limit),
    .free_pages        (free_pages),
    .queue_pages       (queue_pages),
    .queue_packets     (queue_packets),
    .queue_waiting     (queue_waiting),
    .rx_packet         (rx_packet),
    .drop_packet       (drop_packet),
    .error_drop        (error_drop),
    .no_page_drop      (no_page_drop),
    .read_enable       (read_enable),
    .read_bank         (read_bank),
    .read_page         (read_page),
    .tx_packet         (tx_packet),
    .take_request      (take_request),
    .take_queue        (take_queue),
    .take_grant        (take_grant),
    .take_page         (take_page),
    .link_read_request (link_read_request),
    .link_read_page    (link_read_page),
    .link_read_grant   (link_read_grant),
    .free_request      (free_request),
    .free_page         (free_page),
    .free_queue        (free_queue),
    .free_grant        (free_grant),
    .bank_clock_enable (bank_clock_enable),
    .bank_enable       (bank_enable),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data),
    .desc_clock_enable (desc_clock_enable),
    .desc_enable       (desc_enable),
    .desc_write        (desc_write),
    .desc_address      (desc_address),
    .desc_write_data   (desc_write_data),
    .desc_read_data    (desc_read_data),
    .link_clock_enable (link_clock_enable),
    .link_enable       (link_enable),
    .link_write        (link_write),
    .link_address      (link_address),
    .link_write_data   (link_write_data),
    .link_read_data    (link_read_data)
  );

  queue_reader #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_queue_reader (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .pkt_data          (pkt_data),
    .pkt_valid         (pkt_valid),
    .pkt_sop           (pkt_sop),
    .pkt_eop           (pkt_eop),
    .pkt_empty         (pkt_empty),
    .pkt_ready         (pkt_ready),
    .tx_packet         (tx_packet),
    .queue_waiting     (queue_waiting),
    .take_request      (take_request),
    .take_queue        (take_queue),
    .take_grant        (take_grant),
    .take_page         (take_page),
    .desc_read_data    (desc_read_data),
    .link_read_request (link_read_request),
    .link_read_page    (link_read_page),
    .link_read_grant   (link_read_grant),
    .link_read_data    (link_read_data),
    .free_request      (free_request),
    .free_page         (free_page),
    .free_queue        (free_queue),
    .free_grant        (free_grant),
    .read_enable       (read_enable),
    .read_bank         (read_bank),
    .read_page         (read_page),
    .bank_read_data    (bank_read_data)
  );

  sram_sp_256x128 u_bank0 (
    .clk          (core_clk),
    .clock_enable (bank_clock_enable[0]),
    .test_enable  (scan_en),
    .enable       (bank_enable[0]),
    .write        (bank_write[0]),
    .address      (bank_address[7:0]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[127:0])
  );

  sram_sp_256x128 u_bank1 (
    .clk          (core_clk),
    .clock_enable (bank_clock_enable[1]),
    .test_enable  (scan_en),
    .enable       (bank_enable[1]),
    .write        (bank_write[1]),
    .address      (bank_address[15:8]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[255:128])
  );

  sram_sp_256x128 u_bank2 (
    .clk          (core_clk),
    .clock_enable (bank_clock_enable[2]),
    .test_enable  (scan_en),
    .enable       (bank_enable[2]),
    .write        (bank_write[2]),
    .address      (bank_address[23:16]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[383:256])
  );

  sram_sp_256x128 u_bank3 (
    .clk          (core_clk),
    .clock_enable (bank_clock_enable[3]),
    .test_enable  (scan_en),
    .enable       (bank_enable[3]),
    .write        (bank_write[3]),
    .address      (bank_address[31:24]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[511:384])
  );

  sram_sp_256x128 u_bank4 (
    .clk          (core_clk),
    .clock_enable (bank_clock_enable[4]),
    .test_enable  (scan_en),
    .enable       (bank_enable[4]),
    .write        (bank_write[4]),
    .address      (bank_address[39:32]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[639:512])
  );

  sram_sp_256x128 u_bank5 (
    .clk          (core_clk),
    .clock_enable (bank_clock_enable[5]),
    .test_enable  (scan_en),
    .enable       (bank_enable[5]),
    .write        (bank_write[5]),
    .address      (bank_address[47:40]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[767:640])
  );

  sram_sp_256x128 u_bank6 (
    .clk          (core_clk),
    .clock_enable (bank_clock_enable[6]),
    .test_enable  (scan_en),
    .enable       (bank_enable[6]),
    .write        (bank_write[6]),
    .address      (bank_address[55:48]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[895:768])
  );

  sram_sp_256x128 u_bank7 (
    .clk          (core_clk),
    .clock_enable (bank_clock_enable[7]),
    .test_enable  (scan_en),
    .enable       (bank_enable[7]),
    .write        (bank_write[7]),
    .address      (bank_address[63:56]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[1023:896])
  );

  sram_sp_256x32 u_desc_ram (
    .clk          (core_clk),
    .clock_enable (desc_clock_enable),
    .test_enable  (scan_en),
    .enable       (desc_enable),
    .write        (desc_write),
    .address      (desc_address),
    .write_data   (desc_write_data),
    .read_data    (desc_read_data)
  );

  sram_sp_256x32 u_link_ram (
    .clk          (core_clk),
    .clock_enable (link_clock_enable),
    .test_enable  (scan_en),
    .enable       (link_enable),
    .write        (link_write),
    .address      (link_address),
    .write_data   (link_write_data),
    .read_data    (link_read_data)
  );

  // register ring
  reg_ring u_ring (
    .ring_clk           (ring_clk),
    .ring_reset_n       (ring_reset_n),
    .ring_in            (ring_in),
    .ring_in_frame      (ring_in_frame),
    .ring_out           (ring_out),
    .ring_out_frame     (ring_out_frame),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .access_error       (access_error),
    .core_ready         (core_ready)
  );

  reg_file #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_regs (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .test_enable        (scan_en),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .access_error       (access_error),
    .core_ready         (core_ready),
    .realign_request    (realign_request),
    .apply_mask         (apply_mask),
    .frame_cycles       (frame_cycles),
    .gmp_period         (gmp_period),
    .ts_mask_new        (ts_mask_new),
    .cm_step_max        (cm_step_max),
    .resize_tpid        (resize_tpid),
    .page_limit         (page_limit),
    .lane_locked        (lane_locked),
    .lane_writing       (lane_writing),
    .aligned            (aligned),
    .spread             (spread),
    .order_event        (order_event),
    .overflow_event     (overflow_event),
    .lock_lost_event    (lock_lost_event),
    .spread_event       (spread_event),
    .lane_stop_event    (lane_stop_event),
    .realign_event      (realign_event),
    .oof                (oof),
    .lof                (lof),
    .oom                (oom),
    .mfas               (mfas),
    .omfi_last          (omfi_last),
    .oof_event          (oof_event),
    .lof_event          (lof_event),
    .oom_event          (oom_event),
    .active_mask        (active_mask),
    .cm_current         (cm_current),
    .predicted_cm       (predicted_cm),
    .jc_corrected       (jc_corrected),
    .jc_uncorrectable   (jc_uncorrectable),
    .period_boundary    (period_boundary),
    .lcr_crc_error      (lcr_crc_error),
    .apply_pending      (apply_pending),
    .resize_state       (resize_state),
    .last_ctrl          (last_ctrl),
    .last_bwr_ind       (last_bwr_ind),
    .resize_alarm       (resize_alarm),
    .cm_alarm           (cm_alarm),
    .bwr_crc_error      (bwr_crc_error),
    .switch_event       (switch_event),
    .odu_in_frame       (odu_in_frame),
    .pt_mismatch        (pt_mismatch),
    .payload_type       (payload_type),
    .odu_oof_event      (odu_oof_event),
    .gfp_state          (gfp_state),
    .chec_count         (chec_count),
    .thec_count         (thec_count),
    .pfcs_error         (pfcs_error),
    .type_drop_count    (type_drop_count),
    .mgmt_count         (mgmt_count),
    .sync_loss_count    (sync_loss_count),
    .packet_event       (packet_event),
    .free_pages         (free_pages),
    .queue_pages        (queue_pages),
    .queue_packets      (queue_packets),
    .rx_packet          (rx_packet),
    .drop_packet        (drop_packet),
    .tx_packet          (tx_packet),
    .error_drop         (error_drop),
    .no_page_drop       (no_page_drop)
  );

  // pass-through
  pass_through u_pass (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .pt_in_data  (pt_in_data),
    .pt_in_ctrl  (pt_in_ctrl),
    .pt_out_data (pt_out_data),
    .pt_out_ctrl (pt_out_ctrl)
  );

endmodule
