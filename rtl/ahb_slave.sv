// AHB-Lite slave

module ahb_slave (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [15:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,

    input  logic        bridge_ready,
    output logic        bridge_start,
    output logic        bridge_write,
    output logic [13:0] bridge_addr,
    output logic [31:0] bridge_wdata,
    input  logic        bridge_done,
    input  logic        bridge_error,
    input  logic [31:0] bridge_rdata
);

    typedef enum logic [1:0] {
        SLAVE_IDLE,
        SLAVE_START,
        SLAVE_WAIT,
        SLAVE_ERROR
    } slave_state_t;

    // Keep the state encoding, so that the netlist's registers match the RTL's by name
    (* fsm_encoding = "none" *)
    slave_state_t state;
    slave_state_t next_state;
    logic         address_accept;
    logic         address_legal;
    logic         transfer_write;
    logic [13:0]  transfer_addr;

    // Decode the address phase
    assign address_accept = state == SLAVE_IDLE && hsel && hready && htrans[1];
    assign address_legal  = hsize == 3'd2 && haddr[1:0] == 2'b00 && haddr[15:12] <= 4'd5;

    // Start the bridge once it is out of reset
    assign bridge_start = state == SLAVE_START && bridge_ready;
    assign bridge_write = transfer_write;
    assign bridge_addr  = transfer_addr;
    assign bridge_wdata = hwdata;

    // Choose the next data phase state
    always_comb begin
        next_state = state;
        case (state)
            SLAVE_IDLE: begin
                if (address_accept && address_legal) begin
                    next_state = SLAVE_START;
                end else if (address_accept) begin
                    next_state = SLAVE_ERROR;
                end
            end
            SLAVE_START, SLAVE_WAIT: begin
                if (bridge_done && bridge_error) begin
                    next_state = SLAVE_ERROR;
                end else if (bridge_done) begin
                    next_state = SLAVE_IDLE;
                end else if (bridge_start) begin
                    next_state = SLAVE_WAIT;
                end
            end
            default: begin
                next_state = SLAVE_IDLE;
            end
        endcase
    end

    // Reset the data phase directly by hresetn, whose release is timed to hclk as an input.
    // A transfer in the first cycle after the release is then held in wait states until the bridge leaves its synchronized reset.
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            state     <= SLAVE_IDLE;
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
        end else begin
            state     <= next_state;
            hreadyout <= next_state == SLAVE_IDLE;
            hresp     <= next_state == SLAVE_ERROR || state == SLAVE_ERROR;
        end
    end

    // Capture the transfer
    always_ff @(posedge hclk) begin
        if (address_accept) begin
            transfer_write <= hwrite;
            transfer_addr  <= haddr[15:2];
        end
    end

    // Return read data
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hrdata <= 32'd0;
        end else if (bridge_done && !bridge_error && !transfer_write) begin
            hrdata <= bridge_rdata;
        end
    end

endmodule
