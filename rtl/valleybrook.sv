// Valleybrook-BF receive beam combiner slice. Samples of each antenna are derotated by
// a per-antenna NCO that a pilot-locked loop steers, written to the alignment buffers
// and read back at each antenna's skew. The aligned words are weighted per beam in the
// lanes and summed in the tree, and each own sum waits in a store for the cascade lag
// before it is added to the upstream partial sum, which leaves on the cascade output.

module valleybrook #(
    parameter int ANTENNAS = 8,
    parameter int SCAN_CHAINS = 16
) (
    input  logic                   clk,
    input  logic                   axil_clk,
    input  logic                   rst_n,
    input  logic                   axil_rst_n,

    input  logic                   s_axis_tvalid,
    input  logic [31:0]            s_axis_tdata,
    input  logic [2:0]             s_axis_tuser,

    input  logic                   sym_strobe,
    input  logic                   sym_pilot,
    input  logic [4:0]             sym_set,

    input  logic                   cas_in_valid,
    input  logic [2:0]             cas_in_beam,
    input  logic [25:0]            cas_in_i,
    input  logic [25:0]            cas_in_q,
    output logic                   cas_out_valid,
    output logic [2:0]             cas_out_beam,
    output logic [25:0]            cas_out_i,
    output logic [25:0]            cas_out_q,

    input  logic                   s_axil_awvalid,
    output logic                   s_axil_awready,
    input  logic [12:0]            s_axil_awaddr,
    input  logic                   s_axil_wvalid,
    output logic                   s_axil_wready,
    input  logic [31:0]            s_axil_wdata,
    output logic                   s_axil_bvalid,
    input  logic                   s_axil_bready,
    output logic [1:0]             s_axil_bresp,
    input  logic                   s_axil_arvalid,
    output logic                   s_axil_arready,
    input  logic [12:0]            s_axil_araddr,
    output logic                   s_axil_rvalid,
    input  logic                   s_axil_rready,
    output logic [31:0]            s_axil_rdata,
    output logic [1:0]             s_axil_rresp,

    input  logic                   scan_en,
    input  logic                   test_mode,
    input  logic [SCAN_CHAINS-1:0] scan_in,
    output logic [SCAN_CHAINS-1:0] scan_out
);

    localparam int BUFFERS = ANTENNAS / 2;

    // Scan chains are stitched after synthesis, which connects these ports.
    assign scan_out = '0;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [SCAN_CHAINS-1:0] scan_in_unused;
    assign scan_in_unused = scan_in;
    /* verilator lint_on UNUSEDSIGNAL */

    // Resets
    logic sync_rst_n;
    logic sync_axil_rst_n;

    reset_sync u_reset_sync_clk (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .rst_n_out   (sync_rst_n)
    );

    reset_sync u_reset_sync_axil (
        .clk         (axil_clk),
        .async_rst_n (axil_rst_n),
        .test_mode   (test_mode),
        .rst_n_out   (sync_axil_rst_n)
    );

    // Control registers and front end
    logic        reg_write;
    logic [7:2]  reg_addr;
    logic [31:0] reg_wdata;
    logic [31:0] reg_rdata;
    logic        reg_readable;
    logic        reg_writable;
    logic        req_tag;
    logic        req_write;
    logic [12:0] req_addr;
    logic [63:0] req_wdata;
    logic        axil_running;
    logic        rsp_tag;
    logic [31:0] rsp_rdata;
    logic        rsp_err;
    logic        clk_running;

    logic        cfg_combine_en;
    logic [7:0]  cfg_loop_en;
    logic [3:0]  cfg_kp_shift;
    logic [3:0]  cfg_ki_shift;
    logic [7:0]  cfg_window_m1;
    logic [15:0] cfg_pilot_seed;
    logic [4:0]  cfg_cascade_lag;
    logic [63:0] cfg_skew;

    axil_slave u_axil_slave (
        .axil_clk       (axil_clk),
        .axil_rst_n     (sync_axil_rst_n),
        .scan_en        (scan_en),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .reg_readable   (reg_readable),
        .reg_writable   (reg_writable),
        .req_tag        (req_tag),
        .req_write      (req_write),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .axil_running   (axil_running),
        .rsp_tag        (rsp_tag),
        .rsp_rdata      (rsp_rdata),
        .rsp_err        (rsp_err),
        .clk_running    (clk_running)
    );

    control_registers #(
        .ANTENNAS (ANTENNAS)
    ) u_control_registers (
        .axil_clk        (axil_clk),
        .axil_rst_n      (sync_axil_rst_n),
        .scan_en         (scan_en),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_rdata       (reg_rdata),
        .reg_readable    (reg_readable),
        .reg_writable    (reg_writable),
        .cfg_combine_en  (cfg_combine_en),
        .cfg_loop_en     (cfg_loop_en),
        .cfg_kp_shift    (cfg_kp_shift),
        .cfg_ki_shift    (cfg_ki_shift),
        .cfg_window_m1   (cfg_window_m1),
        .cfg_pilot_seed  (cfg_pilot_seed),
        .cfg_cascade_lag (cfg_cascade_lag),
        .cfg_skew        (cfg_skew)
    );

    // Frame timer
    logic        aligned;
    logic [3:0]  phase;
    logic        hold;
    logic        strobe_accept;
    logic        sym_pilot_q;
    logic [63:0] sym_skew;
    logic [7:0]  sym_window_m1;
    logic [15:0] sym_pilot_seed;
    logic [3:0]  sym_kp_shift;
    logic [3:0]  sym_ki_shift;
    logic [7:0]  loop_en;
    logic        combine_en;
    logic        ev_strobe_error;
    logic        schedule_on;
    logic        launch_read_even;
    logic        launch_write;
    logic        launch_read_odd;
    logic        capture_odd;
    logic [7:0]  buffer_period;
    logic [63:0] read_skew;
    logic        lane_load_even;
    logic        lane_load_odd;
    logic        word_hold;
    logic        bank_beat;
    logic [2:0]  bank_beam;
    logic [4:0]  beat_set;
    logic        bank_free;
    logic        store_write;
    logic [4:0]  store_entry;
    logic        cascade_slot;
    logic [2:0]  cascade_beam;
    logic [4:0]  read_entry;

    frame_timer u_frame_timer (
        .clk              (clk),
        .rst_n            (sync_rst_n),
        .scan_en          (scan_en),
        .sym_strobe       (sym_strobe),
        .sym_pilot        (sym_pilot),
        .sym_set          (sym_set),
        .cfg_combine_en   (cfg_combine_en),
        .cfg_loop_en      (cfg_loop_en),
        .cfg_kp_shift     (cfg_kp_shift),
        .cfg_ki_shift     (cfg_ki_shift),
        .cfg_window_m1    (cfg_window_m1),
        .cfg_pilot_seed   (cfg_pilot_seed),
        .cfg_cascade_lag  (cfg_cascade_lag),
        .cfg_skew         (cfg_skew),
        .aligned          (aligned),
        .phase            (phase),
        .hold             (hold),
        .strobe_accept    (strobe_accept),
        .sym_pilot_q      (sym_pilot_q),
        .sym_skew         (sym_skew),
        .sym_window_m1    (sym_window_m1),
        .sym_pilot_seed   (sym_pilot_seed),
        .sym_kp_shift     (sym_kp_shift),
        .sym_ki_shift     (sym_ki_shift),
        .loop_en          (loop_en),
        .combine_en       (combine_en),
        .ev_strobe_error  (ev_strobe_error),
        .schedule_on      (schedule_on),
        .launch_read_even (launch_read_even),
        .launch_write     (launch_write),
        .launch_read_odd  (launch_read_odd),
        .capture_odd      (capture_odd),
        .buffer_period    (buffer_period),
        .read_skew        (read_skew),
        .lane_load_even   (lane_load_even),
        .lane_load_odd    (lane_load_odd),
        .word_hold        (word_hold),
        .bank_beat        (bank_beat),
        .bank_beam        (bank_beam),
        .beat_set         (beat_set),
        .bank_free        (bank_free),
        .store_write      (store_write),
        .store_entry      (store_entry),
        .cascade_slot     (cascade_slot),
        .cascade_beam     (cascade_beam),
        .read_entry       (read_entry)
    );

    // Sample input, NCO and derotator
    logic                   port_valid;
    logic [2:0]             port_antenna;
    logic                   sample_valid;
    logic [2:0]             sample_antenna;
    logic [15:0]            sample_i;
    logic [15:0]            sample_q;
    logic                   ev_tuser_range;
    logic                   ev_antenna_repeated;
    logic                   ev_antenna_missing;
    logic                   loop_close;
    logic                   pend_write;
    logic [2:0]             pend_antenna;
    logic [23:0]            pend_dphase;
    logic [23:0]            pend_freq;
    logic [9:0]             nco_theta;
    logic [24*ANTENNAS-1:0] nco_freq;
    logic                   der_valid;
    logic [2:0]             der_antenna;
    logic [15:0]            der_i;
    logic [15:0]            der_q;

    sample_input #(
        .ANTENNAS (ANTENNAS)
    ) u_sample_input (
        .clk                 (clk),
        .rst_n               (sync_rst_n),
        .scan_en             (scan_en),
        .s_axis_tvalid       (s_axis_tvalid),
        .s_axis_tdata        (s_axis_tdata),
        .s_axis_tuser        (s_axis_tuser),
        .aligned             (aligned),
        .phase               (phase),
        .port_valid          (port_valid),
        .port_antenna        (port_antenna),
        .sample_valid        (sample_valid),
        .sample_antenna      (sample_antenna),
        .sample_i            (sample_i),
        .sample_q            (sample_q),
        .ev_tuser_range      (ev_tuser_range),
        .ev_antenna_repeated (ev_antenna_repeated),
        .ev_antenna_missing  (ev_antenna_missing)
    );

    nco_bank #(
        .ANTENNAS (ANTENNAS)
    ) u_nco_bank (
        .clk            (clk),
        .rst_n          (sync_rst_n),
        .scan_en        (scan_en),
        .port_valid     (port_valid),
        .port_antenna   (port_antenna),
        .sample_valid   (sample_valid),
        .sample_antenna (sample_antenna),
        .loop_close     (loop_close),
        .pend_write     (pend_write),
        .pend_antenna   (pend_antenna),
        .pend_dphase    (pend_dphase),
        .pend_freq      (pend_freq),
        .nco_theta      (nco_theta),
        .nco_freq       (nco_freq)
    );

    derotator u_derotator (
        .clk            (clk),
        .rst_n          (sync_rst_n),
        .scan_en        (scan_en),
        .sample_valid   (sample_valid),
        .sample_antenna (sample_antenna),
        .sample_i       (sample_i),
        .sample_q       (sample_q),
        .nco_theta      (nco_theta),
        .der_valid      (der_valid),
        .der_antenna    (der_antenna),
        .der_i          (der_i),
        .der_q          (der_q)
    );

    // Pilot correlator, angle detector and loop filter
    logic        window_valid;
    logic [2:0]  window_antenna;
    logic [25:0] window_i;
    logic [25:0] window_q;
    logic [3:0]  window_kp_shift;
    logic [3:0]  window_ki_shift;
    logic        ev_window_overrun;
    logic        angle_valid;
    logic [2:0]  angle_antenna;
    logic [15:0] angle;
    logic [3:0]  angle_kp_shift;
    logic [3:0]  angle_ki_shift;

    pilot_correlator #(
        .ANTENNAS (ANTENNAS)
    ) u_pilot_correlator (
        .clk               (clk),
        .rst_n             (sync_rst_n),
        .scan_en           (scan_en),
        .phase             (phase),
        .strobe_accept     (strobe_accept),
        .sym_pilot_q       (sym_pilot_q),
        .sym_skew          (sym_skew),
        .sym_window_m1     (sym_window_m1),
        .sym_pilot_seed    (sym_pilot_seed),
        .sym_kp_shift      (sym_kp_shift),
        .sym_ki_shift      (sym_ki_shift),
        .loop_en           (loop_en),
        .sample_valid      (sample_valid),
        .sample_antenna    (sample_antenna),
        .loop_close        (loop_close),
        .der_valid         (der_valid),
        .der_antenna       (der_antenna),
        .der_i             (der_i),
        .der_q             (der_q),
        .window_valid      (window_valid),
        .window_antenna    (window_antenna),
        .window_i          (window_i),
        .window_q          (window_q),
        .window_kp_shift   (window_kp_shift),
        .window_ki_shift   (window_ki_shift),
        .ev_window_overrun (ev_window_overrun)
    );

    angle_detector u_angle_detector (
        .clk             (clk),
        .rst_n           (sync_rst_n),
        .scan_en         (scan_en),
        .window_valid    (window_valid),
        .window_antenna  (window_antenna),
        .window_i        (window_i),
        .window_q        (window_q),
        .window_kp_shift (window_kp_shift),
        .window_ki_shift (window_ki_shift),
        .angle_valid     (angle_valid),
        .angle_antenna   (angle_antenna),
        .angle           (angle),
        .angle_kp_shift  (angle_kp_shift),
        .angle_ki_shift  (angle_ki_shift)
    );

    loop_filter #(
        .ANTENNAS (ANTENNAS)
    ) u_loop_filter (
        .clk            (clk),
        .rst_n          (sync_rst_n),
        .scan_en        (scan_en),
        .angle_valid    (angle_valid),
        .angle_antenna  (angle_antenna),
        .angle          (angle),
        .angle_kp_shift (angle_kp_shift),
        .angle_ki_shift (angle_ki_shift),
        .pend_write     (pend_write),
        .pend_antenna   (pend_antenna),
        .pend_dphase    (pend_dphase),
        .pend_freq      (pend_freq)
    );

    // Alignment buffers
    logic [12*ANTENNAS-1:0] buffer_samples;

    for (genvar k = 0; k < BUFFERS; k++) begin : gen_buffer
        alignment_buffer #(
            .BUFFER_INDEX (k)
        ) u_alignment_buffer (
            .clk              (clk),
            .rst_n            (sync_rst_n),
            .scan_en          (scan_en),
            .der_valid        (der_valid),
            .der_antenna      (der_antenna),
            .der_i            (der_i),
            .der_q            (der_q),
            .launch_read_even (launch_read_even),
            .launch_write     (launch_write),
            .launch_read_odd  (launch_read_odd),
            .capture_odd      (capture_odd),
            .buffer_period    (buffer_period),
            .skew_even        (read_skew[16*k+7:16*k]),
            .skew_odd         (read_skew[16*k+15:16*k+8]),
            .aligned_sample   (buffer_samples[24*k+23:24*k])
        );
    end

    // Lane word
    logic [24*ANTENNAS-1:0] lane_samples;
    logic                   lane_hold;

    lane_word #(
        .ANTENNAS (ANTENNAS)
    ) u_lane_word (
        .clk            (clk),
        .rst_n          (sync_rst_n),
        .scan_en        (scan_en),
        .schedule_on    (schedule_on),
        .buffer_samples (buffer_samples),
        .lane_load_even (lane_load_even),
        .lane_load_odd  (lane_load_odd),
        .word_hold      (word_hold),
        .lane_samples   (lane_samples),
        .lane_hold      (lane_hold)
    );

    // Weight banks
    logic        wt_req;
    logic        wt_write;
    logic        wt_bank;
    logic [7:0]  wt_addr;
    logic [63:0] wt_wdata;
    logic [1:0]  bank_ack;
    logic [63:0] bank_weights [2];
    logic        wt_ack;
    logic [63:0] wt_rdata;

    for (genvar j = 0; j < 2; j++) begin : gen_bank
        weight_bank #(
            .BANK_INDEX (j)
        ) u_weight_bank (
            .clk       (clk),
            .rst_n     (sync_rst_n),
            .scan_en   (scan_en),
            .bank_beat (bank_beat),
            .bank_beam (bank_beam),
            .beat_set  (beat_set),
            .bank_free (bank_free),
            .wt_req    (wt_req),
            .wt_write  (wt_write),
            .wt_bank   (wt_bank),
            .wt_addr   (wt_addr),
            .wt_wdata  (wt_wdata),
            .wt_ack    (bank_ack[j]),
            .weights   (bank_weights[j])
        );
    end

    assign wt_ack = bank_ack[0] || bank_ack[1];
    assign wt_rdata = wt_bank ? bank_weights[1] : bank_weights[0];

    // Combiner lanes
    logic [40*ANTENNAS-1:0] products;

    for (genvar a = 0; a < ANTENNAS; a++) begin : gen_lane
        combiner_lane u_combiner_lane (
            .clk     (clk),
            .sample  (lane_samples[24*a+23:24*a]),
            .weight  (bank_weights[a/4][16*(a%4)+15:16*(a%4)]),
            .product (products[40*a+39:40*a])
        );
    end

    // Reduction tree and cascade
    logic [45:0] own_sum;
    logic        own_enable;
    logic        ev_cascade_error;
    logic [7:0]  ev_cascade_sat;

    reduction_tree #(
        .ANTENNAS (ANTENNAS)
    ) u_reduction_tree (
        .clk         (clk),
        .rst_n       (sync_rst_n),
        .scan_en     (scan_en),
        .schedule_on (schedule_on),
        .products    (products),
        .lane_hold   (lane_hold),
        .store_write (store_write),
        .store_entry (store_entry),
        .read_entry  (read_entry),
        .own_enable  (own_enable),
        .own_sum     (own_sum)
    );

    cascade_adder u_cascade_adder (
        .clk              (clk),
        .rst_n            (sync_rst_n),
        .cas_in_valid     (cas_in_valid),
        .cas_in_beam      (cas_in_beam),
        .cas_in_i         (cas_in_i),
        .cas_in_q         (cas_in_q),
        .schedule_on      (schedule_on),
        .combine_en       (combine_en),
        .cascade_slot     (cascade_slot),
        .cascade_beam     (cascade_beam),
        .own_sum          (own_sum),
        .own_enable       (own_enable),
        .cas_out_valid    (cas_out_valid),
        .cas_out_beam     (cas_out_beam),
        .cas_out_i        (cas_out_i),
        .cas_out_q        (cas_out_q),
        .ev_cascade_error (ev_cascade_error),
        .ev_cascade_sat   (ev_cascade_sat)
    );

    // Status
    status_registers #(
        .ANTENNAS (ANTENNAS)
    ) u_status_registers (
        .clk                 (clk),
        .rst_n               (sync_rst_n),
        .scan_en             (scan_en),
        .req_tag             (req_tag),
        .req_write           (req_write),
        .req_addr            (req_addr),
        .req_wdata           (req_wdata),
        .axil_running        (axil_running),
        .rsp_tag             (rsp_tag),
        .rsp_rdata           (rsp_rdata),
        .rsp_err             (rsp_err),
        .clk_running         (clk_running),
        .ev_tuser_range      (ev_tuser_range),
        .ev_antenna_missing  (ev_antenna_missing),
        .ev_antenna_repeated (ev_antenna_repeated),
        .ev_strobe_error     (ev_strobe_error),
        .ev_cascade_error    (ev_cascade_error),
        .ev_window_overrun   (ev_window_overrun),
        .ev_cascade_sat      (ev_cascade_sat),
        .aligned             (aligned),
        .hold                (hold),
        .nco_freq            (nco_freq),
        .wt_req              (wt_req),
        .wt_write            (wt_write),
        .wt_bank             (wt_bank),
        .wt_addr             (wt_addr),
        .wt_wdata            (wt_wdata),
        .wt_ack              (wt_ack),
        .wt_rdata            (wt_rdata)
    );

endmodule
