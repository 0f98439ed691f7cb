// Espinho-SPI4 top level

module espinho #(
    parameter int NUM_CHANNELS = 16
) (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        clk_spi,
    input  logic        rst_spi_n,
    input  logic [63:0] spi_data,
    input  logic [3:0]  spi_ctl,
    input  logic        spi_valid,
    output logic [63:0] map_data,
    output logic        map_valid,
    input  logic        map_ready,
    output logic        stat_clk,
    output logic [1:0]  stat_data,
    output logic        rpl_clk,
    output logic [31:0] rpl_data,
    output logic        rpl_valid,
    input  logic        rpl_ready,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int ADDRESSES = NUM_CHANNELS + 1;
    localparam int FILL_BITS = 9;

    // Clocks and resets
    // Each unit group takes its own copy of the core reset. The copies and
    // the divider are released in the same cycle, one cycle after core_rst_n.
    logic       clk_half;
    logic       clk_qtr;
    logic       clk_spi_int;
    logic       core_rst_n;
    logic       front_rst_n;
    logic       back_rst_n;
    logic       control_rst_n;
    logic       spi_wr_rst_n;
    logic       link_rst;
    logic [1:0] divider_count;

    clk_rst u_clk_rst (
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n),
        .clk_spi      (clk_spi),
        .rst_spi_n    (rst_spi_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .clk_half     (clk_half),
        .clk_qtr      (clk_qtr),
        .clk_spi_int  (clk_spi_int),
        .stat_clk     (stat_clk),
        .rpl_clk      (rpl_clk),
        .core_rst_n   (core_rst_n),
        .front_rst_n  (front_rst_n),
        .back_rst_n   (back_rst_n),
        .control_rst_n(control_rst_n),
        .spi_wr_rst_n (spi_wr_rst_n),
        .link_rst     (link_rst),
        .divider_count(divider_count)
    );

    // Input FIFO
    logic        word_valid;
    logic [63:0] word_data;
    logic [3:0]  word_ctl;

    spi_fifo u_spi_fifo (
        .clk_spi     (clk_spi_int),
        .spi_wr_rst_n(spi_wr_rst_n),
        .spi_data    (spi_data),
        .spi_ctl     (spi_ctl),
        .spi_valid   (spi_valid),
        .clk_core    (clk_core),
        .core_rst_n  (front_rst_n),
        .link_rst    (link_rst),
        .scan_en     (scan_en),
        .word_valid  (word_valid),
        .word_data   (word_data),
        .word_ctl    (word_ctl)
    );

    // Control decoder
    logic [7:0]  lane_kind;
    logic [63:0] lane_data;
    logic [31:0] lane_addr;
    logic [3:0]  lane_sop;
    logic [7:0]  lane_eops;
    logic        in_sync;
    logic        lane_loss;
    logic        drop_hold;
    logic [2:0]  dip4_error_event;
    logic        sync_loss_event;
    logic [2:0]  bad_address_event;

    spi_decode #(
        .NUM_CHANNELS(NUM_CHANNELS)
    ) u_spi_decode (
        .clk              (clk_core),
        .rst_n            (front_rst_n),
        .link_rst         (link_rst),
        .drop_hold        (drop_hold),
        .word_valid       (word_valid),
        .word_data        (word_data),
        .word_ctl         (word_ctl),
        .lane_kind        (lane_kind),
        .lane_data        (lane_data),
        .lane_addr        (lane_addr),
        .lane_sop         (lane_sop),
        .lane_eops        (lane_eops),
        .in_sync          (in_sync),
        .lane_loss        (lane_loss),
        .dip4_error_event (dip4_error_event),
        .sync_loss_event  (sync_loss_event),
        .bad_address_event(bad_address_event)
    );

    // Packer
    logic [6:0]                        max_burst1;
    logic [6:0]                        max_burst2;
    logic [6:0]                        grant_limit;
    logic                              stat_en;
    logic                              fcs_en;
    logic [7:0]                        upi;
    logic [6:0]                        cal_len;
    logic [3:0]                        cal_m;
    logic                              release_valid;
    logic [4:0]                        release_chan;
    logic [FILL_BITS-1:0]              release_count;
    logic [1:0]                        seg_valid;
    logic [21:0]                       seg_addr;
    logic [255:0]                      seg_data;
    logic [1:0]                        desc_valid;
    logic [63:0]                       desc_data;
    logic [6:0]                        wq_free;
    logic [6:0]                        dq_free;
    logic [1:0]                        block_valid;
    logic [9:0]                        block_index;
    logic [NUM_CHANNELS*FILL_BITS-1:0] fill;
    logic                              cmd_valid;
    logic [63:0]                       cmd_data;
    logic [1:0]                        cut_event;
    logic [1:0]                        errored_event;

    spi_pack #(
        .NUM_CHANNELS(NUM_CHANNELS)
    ) u_spi_pack (
        .clk          (clk_core),
        .rst_n        (front_rst_n),
        .lane_kind    (lane_kind),
        .lane_data    (lane_data),
        .lane_addr    (lane_addr),
        .lane_sop     (lane_sop),
        .lane_eops    (lane_eops),
        .max_burst1   (max_burst1),
        .max_burst2   (max_burst2),
        .release_valid(release_valid),
        .release_chan (release_chan),
        .release_count(release_count),
        .seg_valid    (seg_valid),
        .seg_addr     (seg_addr),
        .seg_data     (seg_data),
        .desc_valid   (desc_valid),
        .desc_data    (desc_data),
        .wq_free      (wq_free),
        .dq_free      (dq_free),
        .block_valid  (block_valid),
        .block_index  (block_index),
        .fill         (fill),
        .cmd_valid    (cmd_valid),
        .cmd_data     (cmd_data),
        .cut_event    (cut_event),
        .errored_event(errored_event)
    );

    // Write scheduler
    logic [1:0]   write_phase;
    logic [1:0]   bank_write;
    logic [19:0]  bank_write_address;
    logic [255:0] bank_write_data;
    logic         dq_push;
    logic [31:0]  dq_push_data;

    buf_write u_buf_write (
        .clk               (clk_core),
        .rst_n             (front_rst_n),
        .scan_en           (scan_en),
        .seg_valid         (seg_valid),
        .seg_addr          (seg_addr),
        .seg_data          (seg_data),
        .desc_valid        (desc_valid),
        .desc_data         (desc_data),
        .wq_free           (wq_free),
        .dq_free           (dq_free),
        .phase             (write_phase),
        .bank_write        (bank_write),
        .bank_write_address(bank_write_address),
        .bank_write_data   (bank_write_data),
        .dq_push           (dq_push),
        .dq_push_data      (dq_push_data)
    );

    // Packet buffer
    logic [1:0]   bank_read;
    logic [19:0]  bank_read_address;
    logic [255:0] bank_read_data;

    pkt_buffer u_pkt_buffer (
        .clk_half          (clk_half),
        .scan_en           (scan_en),
        .bank_write        (bank_write),
        .bank_write_address(bank_write_address),
        .bank_write_data   (bank_write_data),
        .bank_read         (bank_read),
        .bank_read_address (bank_read_address),
        .bank_read_data    (bank_read_data)
    );

    // Descriptor queue
    logic        dq_pop;
    logic        dq_pop_valid;
    logic [31:0] dq_pop_data;
    logic [9:0]  dq_count;

    desc_queue u_desc_queue (
        .clk_core    (clk_core),
        .clk_half    (clk_half),
        .rst_n       (back_rst_n),
        .scan_en     (scan_en),
        .push        (dq_push),
        .push_data   (dq_push_data),
        .pop         (dq_pop),
        .pop_valid   (dq_pop_valid),
        .pop_data    (dq_pop_data),
        .count       (dq_count)
    );

    // Read scheduler
    logic [1:0]   read_phase;
    logic         frame_seg_valid;
    logic         frame_seg_ready;
    logic [127:0] frame_seg_data;
    logic [4:0]   frame_seg_bytes;
    logic         frame_seg_first;
    logic         frame_seg_last;
    logic [7:0]   frame_chan;
    logic [12:0]  frame_length;

    buf_read #(
        .NUM_CHANNELS(NUM_CHANNELS)
    ) u_buf_read (
        .clk              (clk_core),
        .rst_n            (back_rst_n),
        .scan_en          (scan_en),
        .phase            (read_phase),
        .dq_count         (dq_count),
        .dq_pop           (dq_pop),
        .dq_pop_valid     (dq_pop_valid),
        .dq_pop_data      (dq_pop_data),
        .bank_read        (bank_read),
        .bank_read_address(bank_read_address),
        .bank_read_data   (bank_read_data),
        .release_valid    (release_valid),
        .release_chan     (release_chan),
        .release_count    (release_count),
        .seg_valid        (frame_seg_valid),
        .seg_ready        (frame_seg_ready),
        .seg_data         (frame_seg_data),
        .seg_bytes        (frame_seg_bytes),
        .seg_first        (frame_seg_first),
        .seg_last         (frame_seg_last),
        .frame_chan       (frame_chan),
        .frame_length     (frame_length)
    );

    // Encapsulator
    logic frame_event;

    gfp_encap u_gfp_encap (
        .clk         (clk_core),
        .rst_n       (back_rst_n),
        .fcs_en      (fcs_en),
        .upi         (upi),
        .seg_valid   (frame_seg_valid),
        .seg_ready   (frame_seg_ready),
        .seg_data    (frame_seg_data),
        .seg_bytes   (frame_seg_bytes),
        .seg_first   (frame_seg_first),
        .seg_last    (frame_seg_last),
        .frame_chan  (frame_chan),
        .frame_length(frame_length),
        .map_data    (map_data),
        .map_valid   (map_valid),
        .map_ready   (map_ready),
        .frame_event (frame_event)
    );

    // Credit
    logic [ADDRESSES*2-1:0] address_status;
    logic                   grant_toggle;
    logic [4:0]             grant_index;
    logic [1:0]             grant_status;
    logic                   cmd_room;
    logic [1:0]             overrun_event;
    logic                   framing_run;
    logic                   restart;
    logic                   run_start;

    credit #(
        .NUM_CHANNELS(NUM_CHANNELS)
    ) u_credit (
        .clk           (clk_core),
        .rst_n         (control_rst_n),
        .fill          (fill),
        .block_valid   (block_valid),
        .block_index   (block_index),
        .max_burst1    (max_burst1),
        .max_burst2    (max_burst2),
        .grant_limit   (grant_limit),
        .dq_count      (dq_count),
        .dq_free       (dq_free),
        .wq_free       (wq_free),
        .cmd_room      (cmd_room),
        .lane_loss     (lane_loss),
        .stat_en       (stat_en),
        .framing_run   (framing_run),
        .run_start     (run_start),
        .restart       (restart),
        .drop_hold     (drop_hold),
        .address_status(address_status),
        .grant_toggle  (grant_toggle),
        .grant_index   (grant_index),
        .grant_status  (grant_status),
        .overrun_event (overrun_event)
    );

    // Status source
    logic [5:0] cal_index;
    logic [7:0] cal_entry;

    stat_gen #(
        .NUM_CHANNELS(NUM_CHANNELS)
    ) u_stat_gen (
        .clk           (clk_qtr),
        .rst_n         (control_rst_n),
        .address_status(address_status),
        .restart       (restart),
        .stat_en       (stat_en),
        .cal_len       (cal_len),
        .cal_m         (cal_m),
        .cal_index     (cal_index),
        .cal_entry     (cal_entry),
        .stat_data     (stat_data),
        .framing_run   (framing_run),
        .run_start     (run_start),
        .grant_toggle  (grant_toggle),
        .grant_index   (grant_index),
        .grant_status  (grant_status)
    );

    // Configuration
    cfg_regs #(
        .NUM_CHANNELS(NUM_CHANNELS)
    ) u_cfg_regs (
        .clk_core         (clk_core),
        .clk_qtr          (clk_qtr),
        .rst_n            (control_rst_n),
        .scan_en          (scan_en),
        .cmd_valid        (cmd_valid),
        .cmd_data         (cmd_data),
        .cmd_room         (cmd_room),
        .rpl_data         (rpl_data),
        .rpl_valid        (rpl_valid),
        .rpl_ready        (rpl_ready),
        .in_sync          (in_sync),
        .restart          (restart),
        .stat_en          (stat_en),
        .fcs_en           (fcs_en),
        .upi              (upi),
        .max_burst1       (max_burst1),
        .max_burst2       (max_burst2),
        .grant_limit      (grant_limit),
        .cal_len          (cal_len),
        .cal_m            (cal_m),
        .cal_index        (cal_index),
        .cal_entry        (cal_entry),
        .dip4_error_event (dip4_error_event),
        .sync_loss_event  (sync_loss_event),
        .bad_address_event(bad_address_event),
        .cut_event        (cut_event),
        .errored_event    (errored_event),
        .overrun_event    (overrun_event),
        .frame_event      (frame_event)
    );

    // Scan chains are stitched after placement
    assign scan_out = 8'd0;

    // Scheduler phase against the divider
    write_phase_matches_divider: assert property (@(posedge clk_core) disable iff (!core_rst_n) write_phase == divider_count);
    read_phase_matches_divider: assert property (@(posedge clk_core) disable iff (!core_rst_n) read_phase == divider_count);

endmodule
