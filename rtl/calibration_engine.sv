// Phase window calibration

module calibration_engine (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [5:0]  width,
    output logic        busy,

    output logic        request_valid,
    input  logic        request_grant,
    output logic [1:0]  request_partition,
    output logic [9:0]  request_addr,
    input  logic        response_valid,
    input  logic [31:0] response_data,

    input  logic [6:0]  result_index,
    output logic [5:0]  result_data
);

    import knifefish_pkg::*;

    localparam int CHANNELS = 96;
    localparam int STRIPS   = 24;

    typedef enum logic [2:0] {
        CAL_IDLE,
        CAL_POLL_ISSUE,
        CAL_POLL_WAIT,
        CAL_ISSUE,
        CAL_DRAIN
    } cal_state_t;

    cal_state_t state;
    logic [5:0] window;
    logic [6:0] last_step;

    // Read W bins, then bin s and bin s+W for s = 0 to 30
    assign last_step = {1'b0, window} + 7'd61;

    // Register the responses
    logic        response_seen;
    logic [31:0] response_bin;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_seen <= 1'b0;
            response_bin  <= 32'd0;
        end else begin
            response_seen <= response_valid;
            if (response_valid) begin
                response_bin <= response_data;
            end
        end
    end

    // Issue side
    logic [1:0] poll_partition;
    logic [1:0] issue_partition;
    logic [4:0] issue_strip;
    logic [6:0] issue_step;
    logic [5:0] slide_step;
    logic [4:0] slide_index;
    logic [4:0] issue_bin;
    logic       issue_last;
    logic       issue_channel_end;

    // Pick the bin of each read
    assign slide_step  = issue_step[5:0] - window;
    assign slide_index = slide_step[5:1];

    always_comb begin
        if (issue_step < {1'b0, window}) begin
            issue_bin = issue_step[4:0];
        end else if (slide_step[0]) begin
            issue_bin = slide_index + window[4:0];
        end else begin
            issue_bin = slide_index;
        end
    end

    assign issue_channel_end = issue_step == last_step;
    assign issue_last        = issue_channel_end && issue_partition == 2'd3 && issue_strip == 5'(STRIPS - 1);

    assign request_valid     = state == CAL_POLL_ISSUE || state == CAL_ISSUE;
    assign request_partition = state == CAL_ISSUE ? issue_partition : poll_partition;
    assign request_addr      = state == CAL_ISSUE ? {issue_strip, issue_bin} : PART_HIST_STATUS;

    // Response side
    logic [6:0]  response_channel;
    logic [6:0]  response_step;
    logic [5:0]  response_slide;
    logic [4:0]  response_index;
    logic [36:0] window_sum;
    logic [36:0] best_sum;
    logic [4:0]  best_start;
    logic [36:0] next_sum;
    logic        response_init;
    logic        response_end;
    logic        last_better;
    logic        response_last;

    assign response_slide = response_step[5:0] - window;
    assign response_index = response_slide[5:1];
    assign response_init  = response_step < {1'b0, window};
    assign response_end   = response_step == last_step;
    assign response_last  = response_end && response_channel == 7'(CHANNELS - 1);

    // Subtract bin s before adding bin s+W, so that the sum never exceeds W full bins.
    always_comb begin
        if (!response_init && !response_slide[0]) begin
            next_sum = window_sum - {5'd0, response_bin};
        end else begin
            next_sum = window_sum + {5'd0, response_bin};
        end
    end

    assign last_better = next_sum > best_sum;

    // Sequence the calibration
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= CAL_IDLE;
            window          <= 6'd32;
            poll_partition  <= 2'd0;
            issue_partition <= 2'd0;
            issue_strip     <= 5'd0;
            issue_step      <= 7'd0;
        end else begin
            case (state)
                CAL_IDLE: begin
                    if (start) begin
                        state           <= CAL_POLL_ISSUE;
                        window          <= width;
                        poll_partition  <= 2'd0;
                        issue_partition <= 2'd0;
                        issue_strip     <= 5'd0;
                        issue_step      <= 7'd0;
                    end
                end
                CAL_POLL_ISSUE: begin
                    if (request_grant) begin
                        state <= CAL_POLL_WAIT;
                    end
                end
                CAL_POLL_WAIT: begin
                    if (response_seen) begin
                        if (response_bin[1:0] != 2'b00) begin
                            state <= CAL_POLL_ISSUE;
                        end else if (poll_partition == 2'd3) begin
                            state <= CAL_ISSUE;
                        end else begin
                            state          <= CAL_POLL_ISSUE;
                            poll_partition <= poll_partition + 2'd1;
                        end
                    end
                end
                CAL_ISSUE: begin
                    if (request_grant) begin
                        if (issue_last) begin
                            state <= CAL_DRAIN;
                        end else if (!issue_channel_end) begin
                            issue_step <= issue_step + 7'd1;
                        end else if (issue_strip == 5'(STRIPS - 1)) begin
                            issue_step      <= 7'd0;
                            issue_strip     <= 5'd0;
                            issue_partition <= issue_partition + 2'd1;
                        end else begin
                            issue_step  <= 7'd0;
                            issue_strip <= issue_strip + 5'd1;
                        end
                    end
                end
                default: begin
                    if (response_seen && response_last) begin
                        state <= CAL_IDLE;
                    end
                end
            endcase
        end
    end

    assign busy = state != CAL_IDLE;

    // Slide the window over the responses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_channel <= 7'd0;
            response_step    <= 7'd0;
            window_sum       <= 37'd0;
            best_sum         <= 37'd0;
            best_start       <= 5'd0;
        end else if (state == CAL_IDLE) begin
            response_channel <= 7'd0;
            response_step    <= 7'd0;
            window_sum       <= 37'd0;
            best_sum         <= 37'd0;
            best_start       <= 5'd0;
        end else if (response_seen && (state == CAL_ISSUE || state == CAL_DRAIN)) begin
            if (response_end) begin
                response_channel <= response_channel + 7'd1;
                response_step    <= 7'd0;
                window_sum       <= 37'd0;
                best_sum         <= 37'd0;
                best_start       <= 5'd0;
            end else begin
                response_step <= response_step + 7'd1;
                window_sum    <= next_sum;
                if (!response_init && !response_slide[0] && window_sum > best_sum) begin
                    best_sum   <= window_sum;
                    best_start <= response_index;
                end
            end
        end
    end

    // Store the result table
    logic [CHANNELS-1:0][5:0] result;
    logic [4:0]               final_start;
    logic                     final_empty;

    // Compare the window at start 31 with the last response
    assign final_start = last_better ? 5'd31 : best_start;
    assign final_empty = best_sum == 37'd0 && next_sum == 37'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result <= '0;
        end else if (response_seen && response_end && (state == CAL_ISSUE || state == CAL_DRAIN)) begin
            result[response_channel] <= {final_empty, final_start};
        end
    end

    assign result_data = result_index < 7'(CHANNELS) ? result[result_index] : 6'd0;

endmodule
