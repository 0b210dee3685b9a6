// AHB to main clock bridge

module ahb_bridge (
    input  logic        hclk,
    input  logic        hrst_n,
    input  logic        start,
    input  logic        start_write,
    input  logic [13:0] start_addr,
    input  logic [31:0] start_wdata,
    output logic        ready,
    output logic        done,
    output logic        done_error,
    output logic [31:0] done_rdata,

    input  logic        clk,
    input  logic        rst_n,
    input  logic        main_active,
    output logic        access_start,
    output logic        access_write,
    output logic [13:0] access_addr,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic        access_error,
    input  logic [31:0] access_rdata
);

    typedef enum logic [1:0] {
        HOST_SYNC,
        HOST_IDLE,
        HOST_REQUEST
    } host_state_t;

    typedef enum logic [2:0] {
        MAIN_SYNC,
        MAIN_IDLE,
        MAIN_ISSUE,
        MAIN_WAIT,
        MAIN_ACK
    } main_state_t;

    host_state_t host_state;
    main_state_t main_state;
    logic        req;
    logic        ack;
    logic        req_sync;
    logic        ack_sync;
    logic        main_active_sync;

    // Leave the hold registers without reset, so that a reset of one side never changes a field that the other side samples.
    logic        hold_write;
    logic [13:0] hold_addr;
    logic [31:0] hold_wdata;
    logic        hold_error;
    logic [31:0] hold_rdata;

    // Synchronize the handshake and the main reset
    sync_2ff u_req_sync (
        .clk (clk),
        .d   (req),
        .q   (req_sync)
    );

    sync_2ff u_ack_sync (
        .clk (hclk),
        .d   (ack),
        .q   (ack_sync)
    );

    sync_2ff u_main_active_sync (
        .clk (hclk),
        .d   (main_active),
        .q   (main_active_sync)
    );

    // Answer on the hclk side
    assign ready      = host_state == HOST_IDLE;
    assign done       = (host_state == HOST_IDLE && start && !main_active_sync) || (host_state == HOST_REQUEST && (ack_sync || !main_active_sync));
    assign done_error = host_state == HOST_IDLE || !ack_sync || hold_error;
    assign done_rdata = hold_rdata;

    // Raise req after the synchronized ack has been seen low
    always_ff @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            host_state <= HOST_SYNC;
            req        <= 1'b0;
        end else begin
            case (host_state)
                HOST_SYNC: begin
                    if (!ack_sync) begin
                        host_state <= HOST_IDLE;
                    end
                end
                HOST_IDLE: begin
                    if (start && main_active_sync) begin
                        host_state <= HOST_REQUEST;
                        req        <= 1'b1;
                    end
                end
                default: begin
                    if (ack_sync || !main_active_sync) begin
                        host_state <= HOST_SYNC;
                        req        <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Hold the request fields while req is high
    always_ff @(posedge hclk) begin
        if (host_state == HOST_IDLE && start) begin
            hold_write <= start_write;
            hold_addr  <= start_addr;
            hold_wdata <= start_wdata;
        end
    end

    // Serve on the clk side
    assign access_start = main_state == MAIN_ISSUE;

    // Take a rising req only after req has been seen low since reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            main_state <= MAIN_SYNC;
            ack        <= 1'b0;
        end else begin
            case (main_state)
                MAIN_SYNC: begin
                    if (!req_sync) begin
                        main_state <= MAIN_IDLE;
                    end
                end
                MAIN_IDLE: begin
                    if (req_sync) begin
                        main_state <= MAIN_ISSUE;
                    end
                end
                MAIN_ISSUE, MAIN_WAIT: begin
                    if (access_done) begin
                        main_state <= MAIN_ACK;
                        ack        <= 1'b1;
                    end else begin
                        main_state <= MAIN_WAIT;
                    end
                end
                default: begin
                    if (!req_sync) begin
                        main_state <= MAIN_IDLE;
                        ack        <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Capture the request fields in the cycle that detects the rising req
    always_ff @(posedge clk) begin
        if (main_state == MAIN_IDLE && req_sync) begin
            access_write <= hold_write;
            access_addr  <= hold_addr;
            access_wdata <= hold_wdata;
        end
    end

    // Hold the answer while ack is high
    always_ff @(posedge clk) begin
        if ((main_state == MAIN_ISSUE || main_state == MAIN_WAIT) && access_done) begin
            hold_error <= access_error;
            hold_rdata <= access_rdata;
        end
    end

endmodule
