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
    logic        response_taken;
    logic [6:0]  response_step;
    logic        response_odd;
    logic        response_init;
    logic        response_end;
    logic        response_complete;
    logic        response_first;
    logic        response_subtract;
    logic [36:0] window_sum;
    logic [36:0] sum_base;
    logic [36:0] sum_addend;
    logic [20:0] low_sum;
    (* keep *) logic [16:0] high_sum;
    (* keep *) logic [16:0] high_sum_carry;
    logic [36:0] next_sum;

    assign response_taken = response_seen && (state == CAL_ISSUE || state == CAL_DRAIN);
    assign response_init  = response_step < {1'b0, window};
    assign response_end   = response_step == last_step;

    // The slide step, step - W, is odd when step and W differ in their lowest bit
    assign response_odd = response_step[0] != window[0];

    // The last bin of the first sum completes the sum for start 0, and bin s+W at an odd slide step the one for start s+1
    assign response_complete = response_init ? response_step[5:0] == window - 6'd1 : response_odd;

    // The first bin of a channel starts a new sum, since the register still holds the last sum of the channel before
    assign sum_base = response_first ? 37'd0 : window_sum;

    // Subtract bin s before adding bin s+W, so that the sum never exceeds W full bins.
    assign sum_addend = {5'd0, response_bin} ^ {37{response_subtract}};

    // Form the upper 17 bits for both carries out of the lower 20, so that no carry runs through all 37 bits.
    // The two upper sums are kept, since synthesis would otherwise fold them back into one chain.
    assign low_sum        = {1'b0, sum_base[19:0]} + {1'b0, sum_addend[19:0]} + 21'(response_subtract);
    assign high_sum       = sum_base[36:20] + sum_addend[36:20];
    assign high_sum_carry = sum_base[36:20] + sum_addend[36:20] + 17'd1;
    assign next_sum       = {low_sum[20] ? high_sum_carry : high_sum, low_sum[19:0]};

    // Compare side
    logic [36:0] best_sum;
    logic [4:0]  best_start;
    logic        sum_valid;
    logic [4:0]  sum_start;
    logic [6:0]  sum_channel;
    logic        sum_better;
    logic        sum_last;
    logic        calibration_last;

    // Start 0 opens the channel, and ties keep the lower start
    assign sum_better       = sum_start == 5'd0 || window_sum > best_sum;
    assign sum_last         = sum_valid && sum_start == 5'd31;
    assign calibration_last = sum_last && sum_channel == 7'(CHANNELS - 1);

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
                    if (calibration_last) begin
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
            response_step     <= 7'd0;
            response_first    <= 1'b1;
            response_subtract <= 1'b0;
            window_sum        <= 37'd0;
        end else if (state == CAL_IDLE) begin
            response_step     <= 7'd0;
            response_first    <= 1'b1;
            response_subtract <= 1'b0;
        end else if (response_taken) begin
            response_step     <= response_end ? 7'd0 : response_step + 7'd1;
            response_first    <= response_end;
            response_subtract <= response_complete && !response_end;
            window_sum        <= next_sum;
        end
    end

    // Compare each sum with the best one in the cycle after the sum is formed
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= response_taken && response_complete;
        end
    end

    // Keep the best sum of the channel
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_sum    <= 37'd0;
            best_start  <= 5'd0;
            sum_start   <= 5'd0;
            sum_channel <= 7'd0;
        end else if (state == CAL_IDLE) begin
            sum_start   <= 5'd0;
            sum_channel <= 7'd0;
        end else if (sum_valid) begin
            sum_start <= sum_start + 5'd1;
            if (sum_last) begin
                sum_channel <= sum_channel + 7'd1;
            end
            if (sum_better) begin
                best_sum   <= window_sum;
                best_start <= sum_start;
            end
        end
    end

    // Store the result table
    logic [CHANNELS-1:0][5:0] result;
    logic [4:0]               final_start;
    logic                     final_empty;

    // Compare the window at start 31 with the best of the others
    assign final_start = sum_better ? 5'd31 : best_start;
    assign final_empty = best_sum == 37'd0 && window_sum == 37'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result <= '0;
        end else if (sum_last) begin
            result[sum_channel] <= {final_empty, final_start};
        end
    end

    assign result_data = result_index < 7'(CHANNELS) ? result[result_index] : 6'd0;

endmodule
