// clk-domain side of the register access path. It serves a request from the front
// end whenever the request tag differs from its own response tag: STATUS and the NCO
// frequencies are answered in the next cycle, and a weight access is passed to the
// weight banks and answered on their acknowledge. It also keeps the sticky status bits.

module status_registers #(
    parameter int ANTENNAS = 8
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    input  logic                    req_tag,
    input  logic                    req_write,
    input  logic [12:0]             req_addr,
    input  logic [63:0]             req_wdata,
    input  logic                    axil_running,
    output logic                    rsp_tag,
    output logic [31:0]             rsp_rdata,
    output logic                    rsp_err,
    output logic                    clk_running,

    input  logic                    ev_tuser_range,
    input  logic                    ev_antenna_missing,
    input  logic                    ev_antenna_repeated,
    input  logic                    ev_strobe_error,
    input  logic                    ev_cascade_error,
    input  logic                    ev_window_overrun,
    input  logic [7:0]              ev_cascade_sat,
    input  logic                    aligned,
    input  logic                    hold,
    input  logic [24*ANTENNAS-1:0]  nco_freq,

    output logic                    wt_req,
    output logic                    wt_write,
    output logic                    wt_bank,
    output logic [7:0]              wt_addr,
    output logic [63:0]             wt_wdata,
    input  logic                    wt_ack,
    input  logic [63:0]             wt_rdata
);

    typedef enum logic [1:0] {
        IDLE,
        DECODE,
        WEIGHT
    } state_t;

    state_t      state;
    logic        abandoned;
    logic        request_write;
    logic [12:2] request_addr;
    logic [63:0] request_wdata;
    logic [5:0]  sticky;
    logic [7:0]  cascade_sat;

    // Address bits 1:0 are ignored.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0]  unused_addr_bits;
    assign unused_addr_bits = req_addr[1:0];
    /* verilator lint_on UNUSEDSIGNAL */

    // Running flag
    // The reset from reset_sync lasts two clk cycles at least, so the front end sees
    // clk_running low on one axil_clk edge at least.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clk_running <= 1'b0;
        end else begin
            clk_running <= 1'b1;
        end
    end

    // Request decode
    logic start;
    logic weight_target;
    logic status_target;
    logic nco_target;
    logic complete;
    logic [2:0] nco_index;
    logic [7:0] nco_present;
    logic [23:0] frequency [8];

    assign start = state == IDLE && axil_running && req_tag != rsp_tag;
    assign weight_target = request_addr[12];
    assign status_target = request_addr[12:2] == 11'h040;
    assign nco_index = request_addr[4:2];
    assign nco_present = 8'((1 << ANTENNAS) - 1);
    assign nco_target = request_addr[12:5] == 8'h0a && nco_present[nco_index];
    assign complete = (state == DECODE && !weight_target) || (state == WEIGHT && wt_ack);

    for (genvar a = 0; a < 8; a++) begin : gen_frequency
        if (a < ANTENNAS) begin : gen_present
            assign frequency[a] = nco_freq[24*a +: 24];
        end else begin : gen_absent
            assign frequency[a] = '0;
        end
    end

    // Serving
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            wt_req <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= DECODE;
                    end
                end

                DECODE: begin
                    if (weight_target) begin
                        state <= WEIGHT;
                        wt_req <= 1'b1;
                    end else begin
                        state <= IDLE;
                    end
                end

                WEIGHT: begin
                    if (wt_ack) begin
                        state <= IDLE;
                        wt_req <= 1'b0;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    // A request whose front end is reset while we serve it still finishes its weight
    // handshake, but it must not flip the response tag later on. A flip in the first
    // cycle of that reset is harmless, because the front end copies our tag for two
    // cycles at least.
    always_ff @(posedge clk) begin
        if (start) begin
            abandoned <= 1'b0;
        end else if (!axil_running) begin
            abandoned <= 1'b1;
        end
    end

    // Response tag
    // While we are in reset the tag follows the front end. It goes to 0 when both
    // sides are in reset, so that the two tags agree from power-up.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rsp_tag <= axil_running && req_tag;
        end else if (complete && !abandoned) begin
            rsp_tag <= !rsp_tag;
        end
    end

    // Request capture
    logic request_clk;

    clock_gate u_gate_request (
        .clk     (clk),
        .enable  (start),
        .scan_en (scan_en),
        .gclk    (request_clk)
    );

    always_ff @(posedge request_clk) begin
        request_write <= req_write;
        request_addr <= req_addr[12:2];
        request_wdata <= req_wdata;
    end

    // Response data
    logic response_clk;
    logic [31:0] status_word;
    logic [23:0] nco_word;

    assign status_word = {8'h00, cascade_sat, 6'h00, hold, aligned, 2'b00, sticky};
    assign nco_word = frequency[nco_index];

    clock_gate u_gate_response (
        .clk     (clk),
        .enable  (complete),
        .scan_en (scan_en),
        .gclk    (response_clk)
    );

    always_ff @(posedge response_clk) begin
        if (state == WEIGHT) begin
            rsp_rdata <= request_addr[2] ? wt_rdata[63:32] : wt_rdata[31:0];
            rsp_err <= 1'b0;
        end else if (status_target) begin
            rsp_rdata <= status_word;
            rsp_err <= 1'b0;
        end else if (nco_target) begin
            rsp_rdata <= {{8{nco_word[23]}}, nco_word};
            rsp_err <= request_write;
        end else begin
            rsp_rdata <= '0;
            rsp_err <= 1'b1;
        end
    end

    // Sticky status
    // An event in the cycle of a clearing write sets the bit again.
    logic [5:0] events;
    logic [5:0] clear;

    assign events = {ev_window_overrun, ev_cascade_error, ev_strobe_error,
                     ev_antenna_repeated, ev_antenna_missing, ev_tuser_range};
    assign clear = (state == DECODE && status_target && request_write) ? request_wdata[5:0] : 6'h00;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sticky <= 6'h00;
        end else begin
            sticky <= (sticky & ~clear) | events;
        end
    end

    // Cascade saturation, one sticky bit a beam
    logic [7:0] clear_saturated;

    assign clear_saturated = (state == DECODE && status_target && request_write) ? request_wdata[23:16] : 8'h00;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cascade_sat <= 8'h00;
        end else begin
            cascade_sat <= (cascade_sat & ~clear_saturated) | ev_cascade_sat;
        end
    end

    // Weight banks
    assign wt_write = request_write;
    assign wt_bank = request_addr[11];
    assign wt_addr = request_addr[10:3];
    assign wt_wdata = request_wdata;

endmodule
