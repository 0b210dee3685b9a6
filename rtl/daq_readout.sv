// DAQ readout

module daq_readout (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         trigger,
    input  logic [11:0]  crossing_number,
    input  logic [8:0]   latency,
    input  logic         ring_filled,

    output logic         ring_read_request,
    output logic [8:0]   ring_read_slot,
    input  logic         ring_read_grant,
    input  logic         ring_read_valid,
    input  logic [127:0] ring_read_word,

    input  logic         daq_ready,
    output logic [15:0]  daq_data,
    output logic         daq_valid,
    output logic         daq_last,

    output logic [15:0]  dropped_count,
    output logic [9:0]   event_count
);

    import knifefish_pkg::*;

    localparam int DEPTH      = 8;
    localparam int LAST_WORD  = 9;
    localparam int ENTRY_BITS = 2 + 10 + 12 + 128;

    // Event FIFO
    logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;
    logic [2:0] write_pointer;
    logic [2:0] read_pointer;
    logic [3:0] entry_count;

    // Trigger waiting for its ring word
    logic        pending_valid;
    logic        pending_issued;
    logic        pending_not_written;
    logic        pending_dropped;
    logic [9:0]  pending_event;
    logic [11:0] pending_crossing;
    logic        drop_flag;

    // Look up the frame L crossings back
    logic [11:0] target_crossing;
    logic        not_written;
    logic        full;
    logic        accept;
    logic        pending_retry;

    assign target_crossing = crossing_number - {3'd0, latency};

    // Compare crossing numbers only until the ring has filled, since they wrap after 4096 crossings.
    assign not_written = !ring_filled && crossing_number < {3'd0, latency};

    // Count the trigger still waiting for its ring word as queued
    assign full          = entry_count + {3'd0, pending_valid} >= 4'(DEPTH);
    assign accept        = trigger && !full;
    assign pending_retry = pending_valid && !pending_issued;

    // Read the ring in the trigger cycle, or in the next cycle when the first is the write slot
    assign ring_read_request = accept || pending_retry;
    assign ring_read_slot    = pending_retry ? pending_crossing[8:0] : target_crossing[8:0];

    // Check that the previous ring read ends before the next trigger
    always @(posedge clk) begin
        if (rst_n && accept) begin
            assert (!pending_valid || ring_read_valid)
                else $error("daq_readout: trigger while a ring read is pending");
        end
    end

    // Queue the trigger
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid  <= 1'b0;
            pending_issued <= 1'b0;
            drop_flag      <= 1'b0;
            event_count    <= 10'd0;
            dropped_count  <= 16'd0;
        end else begin
            if (accept) begin
                pending_valid  <= 1'b1;
                pending_issued <= ring_read_grant;
                drop_flag      <= 1'b0;
                event_count    <= event_count + 10'd1;
            end else begin
                if (ring_read_valid) begin
                    pending_valid <= 1'b0;
                end
                if (pending_retry && ring_read_grant) begin
                    pending_issued <= 1'b1;
                end
            end
            if (trigger && full) begin
                drop_flag <= 1'b1;
                if (dropped_count != 16'hFFFF) begin
                    dropped_count <= dropped_count + 16'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            pending_not_written <= not_written;
            pending_dropped     <= drop_flag;
            pending_event       <= event_count;
            pending_crossing    <= target_crossing;
        end
    end

    // Copy the ring word into the FIFO, one clock gate per entry
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic                  entry_clk;
        logic [ENTRY_BITS-1:0] stored;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (ring_read_valid && write_pointer == 3'(e)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= {pending_not_written, pending_dropped, pending_event, pending_crossing, ring_read_word};
        end

        assign entry[e] = stored;
    end

    // Select the next word of the head event
    logic [3:0]            word_index;
    logic [ENTRY_BITS-1:0] head;
    logic [15:0]           head_word;
    logic                  tail_waiting;
    logic                  load_word;
    logic                  head_done;
    logic                  pop;

    assign head = entry[read_pointer];

    always_comb begin
        case (word_index)
            4'd0:    head_word = {DAQ_MARKER, head[151:150], head[149:140]};
            4'd1:    head_word = {4'd0, head[139:128]};
            4'd2:    head_word = head[15:0];
            4'd3:    head_word = head[31:16];
            4'd4:    head_word = head[47:32];
            4'd5:    head_word = head[63:48];
            4'd6:    head_word = head[79:64];
            4'd7:    head_word = head[95:80];
            4'd8:    head_word = head[111:96];
            default: head_word = head[127:112];
        endcase
    end

    // Keep an event in the FIFO until its last word is transferred
    assign tail_waiting = daq_valid && daq_last;
    assign load_word    = (!daq_valid || daq_ready) && entry_count > {3'd0, tail_waiting};
    assign head_done    = load_word && word_index == 4'(LAST_WORD);
    assign pop          = tail_waiting && daq_ready;

    // Drive the DAQ port from registers that hold while the receiver is not ready
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            daq_data   <= 16'd0;
            daq_valid  <= 1'b0;
            daq_last   <= 1'b0;
            word_index <= 4'd0;
        end else if (load_word) begin
            daq_data   <= head_word;
            daq_valid  <= 1'b1;
            daq_last   <= head_done;
            word_index <= head_done ? 4'd0 : word_index + 4'd1;
        end else if (daq_ready) begin
            daq_data  <= 16'd0;
            daq_valid <= 1'b0;
            daq_last  <= 1'b0;
        end
    end

    // Move the FIFO pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            entry_count   <= 4'd0;
        end else begin
            if (ring_read_valid) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (head_done) begin
                read_pointer <= read_pointer + 3'd1;
            end
            entry_count <= entry_count + {3'd0, ring_read_valid} - {3'd0, pop};
        end
    end

endmodule
