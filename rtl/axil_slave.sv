// AXI4-Lite front end of the slice, in the axil_clk domain. It takes one access at a
// time, decodes the control registers and the weight staging register itself, and
// hands every other access to the clk domain as a request whose one-bit tag it flips.
// The access completes when the response tag of the clk side equals the request tag.
// A clk reset makes the tags equal at once, and the access then ends with SLVERR.

module axil_slave (
    input  logic        axil_clk,
    input  logic        axil_rst_n,
    input  logic        scan_en,

    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [12:0] s_axil_awaddr,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    input  logic [31:0] s_axil_wdata,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    output logic [1:0]  s_axil_bresp,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    input  logic [12:0] s_axil_araddr,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,

    output logic        reg_write,
    output logic [7:2]  reg_addr,
    output logic [31:0] reg_wdata,
    input  logic [31:0] reg_rdata,
    input  logic        reg_readable,
    input  logic        reg_writable,

    output logic        req_tag,
    output logic        req_write,
    output logic [12:0] req_addr,
    output logic [63:0] req_wdata,
    output logic        axil_running,
    input  logic        rsp_tag,
    input  logic [31:0] rsp_rdata,
    input  logic        rsp_err,
    input  logic        clk_running
);

    typedef enum logic [2:0] {
        IDLE,
        ACCEPT,
        EXECUTE,
        WAIT,
        RESPOND
    } state_t;

    state_t      state;
    logic        write_ready;
    logic        read_ready;
    logic        write_valid;
    logic        read_valid;
    logic        resp_error;
    logic        access_write;
    logic [12:2] access_addr;
    logic [31:0] access_wdata;
    logic [31:0] access_low;
    logic [31:0] staging;
    logic [31:0] read_data;

    // Address bits 1:0 are ignored.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]  unused_addr_bits;
    assign unused_addr_bits = {s_axil_awaddr[1:0], s_axil_araddr[1:0]};
    /* verilator lint_on UNUSEDSIGNAL */

    // Decode of the captured access
    logic local_target;
    logic weight_target;
    logic stage_low;
    logic answer_here;
    logic local_error;
    logic tags_equal;

    assign local_target = access_addr[12:8] == 5'd0;
    assign weight_target = access_addr[12];
    assign stage_low = weight_target && access_write && !access_addr[2];
    assign answer_here = local_target || stage_low || !clk_running;
    assign local_error = access_write ? !reg_writable : !reg_readable;
    assign tags_equal = req_tag == rsp_tag;

    // Handshake at the end of ACCEPT
    logic handshake;

    assign handshake = (write_ready && s_axil_awvalid && s_axil_wvalid) || (read_ready && s_axil_arvalid);

    // Handshake and response
    always_ff @(posedge axil_clk) begin
        if (!axil_rst_n) begin
            state <= IDLE;
            write_ready <= 1'b0;
            read_ready <= 1'b0;
            write_valid <= 1'b0;
            read_valid <= 1'b0;
            resp_error <= 1'b0;
            axil_running <= 1'b0;
        end else begin
            axil_running <= 1'b1;
            case (state)
                IDLE: begin
                    if (clk_running) begin
                        if (s_axil_awvalid && s_axil_wvalid) begin
                            state <= ACCEPT;
                            write_ready <= 1'b1;
                        end else if (s_axil_arvalid) begin
                            state <= ACCEPT;
                            read_ready <= 1'b1;
                        end
                    end
                end

                // A master reset by the axil_rst_n pin drops its valids before we see
                // that reset, so an access is dropped unless its valids are still high.
                ACCEPT: begin
                    state <= handshake ? EXECUTE : IDLE;
                    write_ready <= 1'b0;
                    read_ready <= 1'b0;
                end

                EXECUTE: begin
                    if (answer_here) begin
                        state <= RESPOND;
                        write_valid <= access_write;
                        read_valid <= !access_write;
                        resp_error <= local_target ? local_error : !clk_running;
                    end else begin
                        state <= WAIT;
                    end
                end

                WAIT: begin
                    if (tags_equal) begin
                        state <= RESPOND;
                        write_valid <= access_write;
                        read_valid <= !access_write;
                        resp_error <= !clk_running || rsp_err;
                    end
                end

                RESPOND: begin
                    if ((write_valid && s_axil_bready) || (read_valid && s_axil_rready)) begin
                        state <= IDLE;
                        write_valid <= 1'b0;
                        read_valid <= 1'b0;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    always_ff @(posedge axil_clk) begin
        if (state == IDLE) begin
            access_write <= s_axil_awvalid && s_axil_wvalid;
        end
    end

    // Request tag
    // While we are in reset the tag follows the clk side, so a request from before
    // the reset is never served and a response from before it never completes a new
    // access. The clk side stops moving its tag once it sees axil_running low, and
    // every reset lasts two cycles at least, so the second copy is final.
    always_ff @(posedge axil_clk) begin
        if (!axil_rst_n) begin
            req_tag <= rsp_tag;
        end else if (state == EXECUTE && !answer_here) begin
            req_tag <= !req_tag;
        end
    end

    // Access capture
    logic access_clk;

    clock_gate u_gate_access (
        .clk     (axil_clk),
        .enable  (state == ACCEPT),
        .scan_en (scan_en),
        .gclk    (access_clk)
    );

    always_ff @(posedge access_clk) begin
        access_addr <= access_write ? s_axil_awaddr[12:2] : s_axil_araddr[12:2];
        access_wdata <= s_axil_wdata;
        access_low <= (s_axil_awaddr[12] && s_axil_awaddr[2]) ? staging : s_axil_wdata;
    end

    // Weight staging register
    logic staging_clk;

    clock_gate u_gate_staging (
        .clk     (axil_clk),
        .enable  (!axil_rst_n || (state == EXECUTE && stage_low && clk_running)),
        .scan_en (scan_en),
        .gclk    (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
        if (!axil_rst_n) begin
            staging <= '0;
        end else begin
            staging <= access_wdata;
        end
    end

    // Read data
    logic read_clk;

    clock_gate u_gate_read (
        .clk     (axil_clk),
        .enable  (!access_write && (state == EXECUTE || state == WAIT)),
        .scan_en (scan_en),
        .gclk    (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (state == EXECUTE) begin
            read_data <= local_target ? reg_rdata : '0;
        end else begin
            read_data <= clk_running ? rsp_rdata : '0;
        end
    end

    // Control registers
    assign reg_write = state == EXECUTE && local_target && access_write;
    assign reg_addr = access_addr[7:2];
    assign reg_wdata = access_wdata;

    // Request channel
    assign req_write = access_write;
    assign req_addr = {access_addr, 2'b00};
    assign req_wdata = {access_wdata, access_low};

    // Ports
    assign s_axil_awready = write_ready;
    assign s_axil_wready = write_ready;
    assign s_axil_arready = read_ready;
    assign s_axil_bvalid = write_valid;
    assign s_axil_bresp = {resp_error, 1'b0};
    assign s_axil_rvalid = read_valid;
    assign s_axil_rdata = read_data;
    assign s_axil_rresp = {resp_error, 1'b0};

endmodule
