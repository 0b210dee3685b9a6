Strip mask, release 1.1: changes to release 1.0's RTL, reference model and testbench

--- a/model/knifefish_model.py
+++ b/model/knifefish_model.py
@@ -126,14 +126,15 @@
     win_start: int = 0
     win_width_m1: int = 31
     delay: int = 0
+    mask: bool = False
 
     @classmethod
     def from_word(cls, word, delay_depth):
         delay = min((word >> 16) & 0x3F, delay_depth - 1)
-        return cls(word & 0x1F, (word >> 5) & 0x1F, (word >> 10) & 0x1F, delay)
+        return cls(word & 0x1F, (word >> 5) & 0x1F, (word >> 10) & 0x1F, delay, bool(word >> 15 & 1))
 
     def word(self):
-        return self.offset | self.win_start << 5 | self.win_width_m1 << 10 | self.delay << 16
+        return self.offset | self.win_start << 5 | self.win_width_m1 << 10 | int(self.mask) << 15 | self.delay << 16
 
 
 @dataclass
@@ -341,12 +342,12 @@
                 entry.append(self.carry[strip])
             self.carry[strip] = count if carried else None
 
-            # Store in the delay line and read the programmed tap
+            # Store in the delay line and read the programmed tap, which a set MASK reads as no hit
             line = self.line[strip]
             line[count] = entry
             line.pop(count - self.delay_depth, None)
             tapped = line.get(count - config.delay, [])
-            if tapped:
+            if tapped and not config.mask:
                 raw_bits[strip] = 1
                 sources[strip] = tuple(self.strobe_cycles[source] for source in tapped)
 
--- a/rtl/channel_partition.sv
+++ b/rtl/channel_partition.sv
@@ -36,6 +36,7 @@
     logic [119:0]            win_width_m1;
     logic [24*DELAY_BITS-1:0] delay;
     logic [1:0]              cut;
+    logic [23:0]             mask;
     logic [4:0]              rate_gate;
     logic                    hist_run;
     logic                    hist_clear;
@@ -49,6 +50,7 @@
     logic [31:0]             hist_dropped1;
     logic [503:0]            rate;
     logic [23:0]             aligned;
+    logic [23:0]             unmasked;
 
     // Chains are stitched by the flow
     assign scan_out = 4'd0;
@@ -86,14 +88,17 @@
         .aligned      (aligned)
     );
 
-    // Launch edge strips from the tap registers
-    assign edge_lo_out = aligned[1:0];
-    assign edge_hi_out = aligned[23:22];
+    // Remove masked strips after the tap registers, for the own cut and the neighbours alike
+    assign unmasked = aligned & ~mask;
+
+    // Launch edge strips through the mask
+    assign edge_lo_out = unmasked[1:0];
+    assign edge_hi_out = unmasked[23:22];
 
     cluster_cut u_cut (
         .clk     (clk),
         .rst_n   (rst_n),
-        .hit     (aligned),
+        .hit     (unmasked),
         .edge_lo (edge_lo_in),
         .edge_hi (edge_hi_in),
         .cut     (cut),
@@ -161,6 +166,7 @@
         .win_width_m1  (win_width_m1),
         .delay         (delay),
         .cut           (cut),
+        .mask          (mask),
         .rate_gate     (rate_gate),
         .hist_run      (hist_run),
         .hist_clear    (hist_clear),
--- a/rtl/partition_registers.sv
+++ b/rtl/partition_registers.sv
@@ -18,6 +18,7 @@
     output logic [119:0]             win_width_m1,
     output logic [24*DELAY_BITS-1:0] delay,
     output logic [1:0]               cut,
+    output logic [23:0]              mask,
     output logic [4:0]               rate_gate,
     output logic                     hist_run,
     output logic                     hist_clear,
@@ -44,6 +45,7 @@
     logic        request_write;
     logic [9:0]  request_addr;
     logic [20:0] request_wdata;
+    logic        request_mask;
     logic        write_strobe;
     logic        read_strobe;
     logic        strip_page;
@@ -53,21 +55,24 @@
     logic [4:0]  sample_index;
     logic [31:0] sample_data;
     logic [31:0] register_data;
+    logic        register_mask;
     logic        register_valid;
 
-    // Capture the request at the pins. Write data bits 31:22 and 15 are dropped here, because
-    // no register stores them.
+    // Capture the request at the pins. Write data bits 31:22 are dropped here, because no
+    // register stores them.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             request_valid <= 1'b0;
             request_write <= 1'b0;
             request_addr <= '0;
             request_wdata <= '0;
+            request_mask <= 1'b0;
         end else begin
             request_valid <= bus_valid;
             request_write <= bus_write;
             request_addr <= bus_addr;
             request_wdata <= {bus_wdata[21:16], bus_wdata[14:0]};
+            request_mask <= bus_wdata[15];
         end
     end
 
@@ -83,6 +88,7 @@
         logic [4:0]            strip_win_start;
         logic [4:0]            strip_win_width_m1;
         logic [DELAY_BITS-1:0] strip_delay;
+        logic                  strip_mask;
 
         clock_gate u_config_gate (
             .clk         (clk),
@@ -97,11 +103,13 @@
                 strip_win_start <= STRIP_CFG_RESET[9:5];
                 strip_win_width_m1 <= STRIP_CFG_RESET[14:10];
                 strip_delay <= DELAY_BITS'(STRIP_CFG_RESET[21:16]);
+                strip_mask <= STRIP_CFG_RESET[15];
             end else begin
                 strip_offset <= request_wdata[4:0];
                 strip_win_start <= request_wdata[9:5];
                 strip_win_width_m1 <= request_wdata[14:10];
                 strip_delay <= DELAY_BITS'(request_wdata[20:15] > DELAY_LIMIT ? DELAY_LIMIT : request_wdata[20:15]);
+                strip_mask <= request_mask;
             end
         end
 
@@ -109,6 +117,7 @@
         assign win_start[5*s +: 5] = strip_win_start;
         assign win_width_m1[5*s +: 5] = strip_win_width_m1;
         assign delay[DELAY_BITS*s +: DELAY_BITS] = strip_delay;
+        assign mask[s] = strip_mask;
     end
 
     // Store cut, gate and histogram control
@@ -178,18 +187,22 @@
         end
     end
 
-    // Merge register and bin data in the output register
+    // Merge register and bin data in the output register. MASK has a read register of its own,
+    // so that the read logic of the other fields stays as it was before the mask was added.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             register_valid <= 1'b0;
             register_data <= '0;
+            register_mask <= 1'b0;
             bus_rvalid <= 1'b0;
             bus_rdata <= '0;
         end else begin
             register_valid <= sample_valid;
             register_data <= sample_valid ? sample_data : '0;
+            register_mask <= sample_valid && sample_page == PART_STRIP_CFG[9:5] && sample_index < 5'(STRIPS)
+                && mask[sample_index];
             bus_rvalid <= register_valid;
-            bus_rdata <= register_data | bin_data0 | bin_data1;
+            bus_rdata <= register_data | bin_data0 | bin_data1 | {16'd0, register_mask, 15'd0};
         end
     end
 
--- a/tb/knifefish_tb.sv
+++ b/tb/knifefish_tb.sv
@@ -18,6 +18,7 @@
     // Fixed values from the interface
     localparam logic [31:0] ID_VALUE = 32'h4B46_4C42;
     localparam logic [31:0] STRIP_CFG_RESET = 32'h0000_7C00;
+    localparam logic [31:0] MASK_BIT = 32'h0000_8000;
     localparam logic [3:0] MARKER = 4'hA;
     localparam int CLEAR_CYCLES = 384;
 
@@ -249,6 +250,27 @@
     longint expect_trig_crossing [EXPECT_DEPTH];
     int expect_trig_beat [EXPECT_DEPTH];
 
+    // The same beat cut with the MASK of a write still landing, and the frame's E4 edge
+    bit [31:0] expect_trig_other [EXPECT_DEPTH];
+    longint expect_trig_e4 [EXPECT_DEPTH];
+    bit [95:0] frame_after [64];
+
+    // MASK write in traffic. No edge up to switch_first_edge can store it, and switch_last_edge stores it at the
+    // latest, so a frame whose E4 edge lies between may be cut with either value.
+    bit switch_on = 1'b0;
+    bit switch_waiting = 1'b0;
+    bit [95:0] switch_old = '0;
+    bit [95:0] switch_new = '0;
+    longint switch_first_edge = 0;
+    longint switch_last_edge = 0;
+    longint switch_first_new_e4 = -1;
+    longint switch_last_old_e4 = -1;
+    longint switch_first_new_frame = -1;
+    longint switch_last_old_frame = -1;
+    longint switch_armed_crossing = 0;
+    int switch_new_frames = 0;
+    int frame_choice = 0;
+
     // Trigger measurement
     bit measure_trigger;
     longint measure_first;
@@ -307,6 +329,7 @@
         for (int c = 0; c < STRIPS; c++) cal_result[c] = 6'd0;
         for (int i = 0; i < EXPECT_DEPTH; i++) begin
             expect_trig_data[i] = '0;
+            expect_trig_other[i] = '0;
             expect_trig_valid[i] = 1'b0;
             expect_trig_first[i] = 1'b0;
         end
@@ -323,6 +346,18 @@
         model_main_reset();
     endtask
 
+    // MASK of every strip as stored
+    function automatic bit [95:0] mask_bits();
+        bit [95:0] bits;
+        for (int i = 0; i < STRIPS; i++) bits[i] = cfg_strip[i][15];
+        return bits;
+    endfunction
+
+    function automatic bit [127:0] ring_entry(input bit [95:0] frame, input longint n);
+        return {5'(popcount24(frame[95:72])), 5'(popcount24(frame[71:48])), 5'(popcount24(frame[47:24])),
+                5'(popcount24(frame[23:0])), 12'(n % 4096), frame};
+    endfunction
+
     // Apply the cluster cut of each strip's own partition across all 96 strips
     function automatic bit [95:0] cluster_cut(input bit [95:0] bits);
         bit [95:0] result;
@@ -376,6 +411,7 @@
         bit [95:0] carries;
         bit [95:0] delayed;
         bit [95:0] frame;
+        bit [95:0] other;
         longint n;
         if (!model_active) return;
         if (any_accepted && cycle - last_accepted_cycle < 3) begin
@@ -422,12 +458,19 @@
         carry_pending = carries;
         aligned_history[int'(n % 64)] = aligned;
 
-        // Delay, then cut
+        // Delay, mask, then cut. The delay line and the carry don't see MASK.
         for (int i = 0; i < STRIPS; i++) begin
             longint delay = longint'(cfg_strip[i][21:16]);
             delayed[i] = (n >= delay) ? aligned_history[int'((n - delay) % 64)][i] : 1'b0;
         end
-        frame = cluster_cut(delayed);
+        if (switch_on) begin
+            frame = cluster_cut(delayed & ~switch_old);
+            other = cluster_cut(delayed & ~switch_new);
+        end else begin
+            frame = cluster_cut(delayed & ~mask_bits());
+            other = frame;
+        end
+        frame_after[int'(n % 64)] = other;
 
         // Schedule the three beats
         for (int b = 0; b < 3; b++) begin
@@ -435,14 +478,14 @@
             expect_trig_valid[index] = 1'b1;
             expect_trig_first[index] = (b == 0);
             expect_trig_data[index] = frame[32 * b +: 32];
+            expect_trig_other[index] = other[32 * b +: 32];
+            expect_trig_e4[index] = cycle + 4;
             expect_trig_crossing[index] = n;
             expect_trig_beat[index] = b;
         end
 
-        // Store the ring word
-        ring_word[int'(n % 512)] = {5'(popcount24(frame[95:72])), 5'(popcount24(frame[71:48])),
-                                    5'(popcount24(frame[47:24])), 5'(popcount24(frame[23:0])),
-                                    12'(n % 4096), frame};
+        // Store the ring word, replaced by the monitor if the frame turns out cut with the new MASK
+        ring_word[int'(n % 512)] = ring_entry(frame, n);
 
         // Count histogram hits, or note what is no longer predictable
         for (int p = 0; p < PARTITIONS; p++) begin
@@ -508,9 +551,32 @@
     // Outputs are judged only once a reset has been applied and released
     bit model_active_seen = 1'b0;
 
+    // Tell from a frame's E4 edge and its first differing beat which MASK value it was cut with: 1 old, 2 new
+    task automatic switch_choice(input int index, output int choice);
+        longint e4 = expect_trig_e4[index];
+        longint crossing = expect_trig_crossing[index];
+        if (e4 <= switch_first_edge) choice = 1;
+        else if (e4 > switch_last_edge) choice = 2;
+        else choice = (trig_data === expect_trig_other[index]) ? 2 : 1;
+        if (choice == 2) begin
+            switch_new_frames++;
+            if (switch_first_new_e4 < 0) begin
+                switch_first_new_e4 = e4;
+                switch_first_new_frame = crossing;
+            end
+        end else begin
+            if (switch_first_new_e4 >= 0)
+                fail($sformatf("frame of crossing %0d cut with the MASK from before the write, after frame %0d had the new one",
+                               crossing, switch_first_new_frame));
+            switch_last_old_e4 = e4;
+            switch_last_old_frame = crossing;
+        end
+    endtask
+
     always @(posedge clk) begin
         int index;
         int seen_strip;
+        bit [31:0] expected;
         clk_cycle++;
         index = int'(clk_cycle % EXPECT_DEPTH);
         if (!rst_n) begin
@@ -521,19 +587,28 @@
             main_low_edges = 0;
         end
         if (rst_n && model_active_seen) begin
-            if (trig_valid !== expect_trig_valid[index] || trig_first !== expect_trig_first[index] || trig_data !== expect_trig_data[index]) begin
+            // Judge a frame cut while a MASK write may land against the value it shows
+            if (expect_trig_first[index]) frame_choice = 0;
+            if (expect_trig_valid[index] && frame_choice == 0 && expect_trig_other[index] != expect_trig_data[index])
+                switch_choice(index, frame_choice);
+            expected = (frame_choice == 2) ? expect_trig_other[index] : expect_trig_data[index];
+            if (expect_trig_valid[index] && expect_trig_beat[index] == 2 && frame_choice == 2)
+                ring_word[int'(expect_trig_crossing[index] % 512)] = ring_entry(frame_after[int'(expect_trig_crossing[index] % 64)],
+                                                                                expect_trig_crossing[index]);
+
+            if (trig_valid !== expect_trig_valid[index] || trig_first !== expect_trig_first[index] || trig_data !== expected) begin
                 string frame;
                 frame = "outside a frame";
                 if (expect_trig_valid[index])
                     frame = $sformatf("crossing %0d beat %0d", expect_trig_crossing[index], expect_trig_beat[index]);
                 fail($sformatf("cycle %0d trigger, %s: expected valid %b first %b data %h, seen valid %b first %b data %h",
-                               clk_cycle, frame, expect_trig_valid[index], expect_trig_first[index], expect_trig_data[index],
+                               clk_cycle, frame, expect_trig_valid[index], expect_trig_first[index], expected,
                                trig_valid, trig_first, trig_data));
                 if (debug_frames && expect_trig_valid[index]) begin
                     for (int bit_index = 0; bit_index < 32; bit_index++) begin
                         int strip;
                         strip = 32 * expect_trig_beat[index] + bit_index;
-                        if (expect_trig_data[index][bit_index] !== trig_data[bit_index])
+                        if (expected[bit_index] !== trig_data[bit_index])
                             $display("  strip %0d cfg %h cut %0d aligned history %b", strip, cfg_strip[strip], cfg_cut[strip / PART_STRIPS],
                                      debug_history(strip));
                     end
@@ -563,13 +638,14 @@
                 end
                 if (frame_measured && expect_trig_valid[index]) begin
                     for (int bit_index = 0; bit_index < 32; bit_index++)
-                        measured_bits += longint'(expect_trig_data[index][bit_index] && trig_data[bit_index] === 1'b1);
+                        measured_bits += longint'(expected[bit_index] && trig_data[bit_index] === 1'b1);
                 end
             end
         end
         expect_trig_valid[index] = 1'b0;
         expect_trig_first[index] = 1'b0;
         expect_trig_data[index] = '0;
+        expect_trig_other[index] = '0;
     end
 
     // DAQ monitor
@@ -642,6 +718,8 @@
 
     bit gen_on = 1'b0;
     int gen_pattern = PAT_QUIET;
+    bit [95:0] gen_always = '0;
+    bit [479:0] gen_always_phase = '0;
     int gen_density = 30;
     int gen_l1a_every = 0;
     int gen_index = 0;
@@ -702,6 +780,14 @@
             end
             for (int i = 0; i < STRIPS; i++) phases[5 * i +: 5] = set_phase($urandom_range(7));
         end
+
+        // Hit the watched strips in every crossing on their own phase
+        for (int i = 0; i < STRIPS; i++) begin
+            if (gen_always[i]) begin
+                hits[i] = 1'b1;
+                phases[5 * i +: 5] = gen_always_phase[5 * i +: 5];
+            end
+        end
     endtask
 
     // Queue one crossing of given hits, to be followed by the next strobe after gap cycles
@@ -830,6 +916,7 @@
     bit x_done [16];
     longint x_end_cycle [16];
     longint x_start_cycle [16];
+    longint x_data_cycle [16];
     bit x_check [16];
     int x_count = 0;
     bit x_go = 1'b0;
@@ -857,6 +944,7 @@
         for (int i = 0; i < count; i++) begin
             x_done[i] = 1'b0;
             x_error[i] = 1'b0;
+            x_data_cycle[i] = -1;
         end
         if (ahb_start_now) ahb_start_now = 1'b0;
         else @(negedge hclk);
@@ -882,6 +970,16 @@
                 ahb_drive_idle();
                 return;
             end
+
+            // Open the landing window of a MASK write at the first edge of its data phase
+            if (data >= 0 && x_data_cycle[data] < 0) begin
+                x_data_cycle[data] = longint'(clk_cycle);
+                if (switch_waiting) begin
+                    switch_first_edge = x_data_cycle[data] + 3;
+                    switch_last_edge = x_data_cycle[data] + 16;
+                    switch_waiting = 1'b0;
+                end
+            end
             if (hready) begin
                 if (data >= 0) begin
                     x_error[data] = hresp;
@@ -966,7 +1064,7 @@
         if (word >= W_STRIP_CFG && word < W_STRIP_CFG + PART_STRIPS) begin
             logic [5:0] delay = data[21:16];
             if (int'(delay) > delay_max) delay = 6'(delay_max);
-            cfg_strip[p * PART_STRIPS + word - W_STRIP_CFG] = {delay, 1'b0, data[14:0]};
+            cfg_strip[p * PART_STRIPS + word - W_STRIP_CFG] = {delay, data[15:0]};
         end else if (word == W_CUT) begin
             cfg_cut[p] = data[1:0];
         end else if (word == W_RATE_GATE) begin
@@ -1324,6 +1422,57 @@
         return {10'd0, 6'(delay), 1'b0, 5'(width_m1), 5'(start), 5'(offset)};
     endfunction
 
+    // Write a STRIP_CFG in traffic and judge the frames around the edge that stores its MASK.
+    // The landing window counts clk edges from n, the last one at or before the first hclk edge of the data phase.
+    // No edge up to n+3 can store the write, which is held from that hclk edge, passes the two-stage clk
+    // synchronizer and is captured at the partition pins first. The request is seen by n+3 at the latest, the
+    // clk-side access ends within 12 cycles, and one more edge covers a tie of the two clocks, so n+16 stores it
+    // at the latest. Eight idle hclk cycles before the write let the previous handshake return to idle.
+    task automatic mask_write(input logic [31:0] addr, input logic [31:0] data);
+        int region = region_of(addr);
+        int strip = int'(addr[11:2]) - W_STRIP_CFG;
+        repeat (8) @(negedge hclk);
+        switch_old = mask_bits();
+        switch_new = switch_old;
+        for (int p = 0; p < PARTITIONS; p++)
+            if (region == 5 || region == p + 1) switch_new[p * PART_STRIPS + strip] = data[15];
+        switch_first_edge = longint'(clk_cycle);
+        switch_last_edge = longint'(clk_cycle) + 1000;
+        switch_first_new_e4 = -1;
+        switch_last_old_e4 = -1;
+        switch_first_new_frame = -1;
+        switch_last_old_frame = -1;
+        switch_new_frames = 0;
+        switch_armed_crossing = crossing_total;
+        switch_waiting = 1'b1;
+        switch_on = 1'b1;
+        reg_write(addr, data);
+        if (switch_waiting) fail($sformatf("MASK write %h: no data phase seen", addr));
+        while (longint'(clk_cycle) <= switch_last_edge + 12) @(negedge clk);
+        switch_on = 1'b0;
+        drain(12);
+
+        // The change must show, and no earlier than the window allows
+        if (switch_new != switch_old) begin
+            if (switch_new_frames == 0)
+                fail($sformatf("MASK write %h data %h: no frame changed", addr, data));
+            else if (switch_first_new_e4 <= switch_first_edge)
+                fail($sformatf("MASK write %h: frame of crossing %0d with E4 at edge %0d already changed, window from edge %0d",
+                               addr, switch_first_new_frame, switch_first_new_e4, switch_first_edge + 1));
+        end
+    endtask
+
+    // Set or clear MASK of a list of strips, keeping their other fields
+    task automatic set_masks(input int strips [8], input bit mask);
+        logic [31:0] addrs [$];
+        logic [31:0] values [$];
+        foreach (strips[k]) begin
+            addrs.push_back(part_addr(strips[k] / PART_STRIPS, W_STRIP_CFG + strips[k] % PART_STRIPS));
+            values.push_back({10'd0, cfg_strip[strips[k]][21:16], mask, cfg_strip[strips[k]][14:0]});
+        end
+        write_registers(addrs, values);
+    endtask
+
     // Wait for calibration to finish
     task automatic wait_calibration();
         logic [31:0] data;
@@ -1449,6 +1598,21 @@
         for (int i = 0; i < STRIPS; i++)
             for (int k = 0; k < 8; k++) touched[i][set_phase(k)] = 1'b1;
 
+        // Mask the same-bin strips of partition 0 and strip 4 of every partition, whose bins must count as before
+        progress("strips 2, 4, 14, 16 and 23 of partition 0 and strip 4 of every partition masked");
+        begin
+            logic [31:0] addrs [$];
+            logic [31:0] values [$];
+            int masked [5] = '{2, 4, 14, 16, 23};
+            foreach (masked[k]) begin
+                addrs.push_back(part_addr(0, W_STRIP_CFG + masked[k]));
+                values.push_back(STRIP_CFG_RESET | MASK_BIT);
+            end
+            addrs.push_back(broadcast_addr(W_STRIP_CFG + 4));
+            values.push_back(STRIP_CFG_RESET | MASK_BIT);
+            write_registers(addrs, values);
+        end
+
         // Count on the SRAM contents left from power-up. A count with bit 31 set there stops its half and raises
         // the overflow flag, which the clear must remove.
         progress("counting on the power-up contents, then a clear");
@@ -1592,6 +1756,35 @@
             end
             check_registers(addrs);
         end
+
+        // Hits of masked strips that are not served must still be counted as dropped
+        progress("dense traffic with strip 9 of every partition and strips 0, 13 and 20 of partition 0 masked: drop counters");
+        begin
+            logic [31:0] addrs [$];
+            logic [31:0] values [$];
+            int masked [3] = '{0, 13, 20};
+            foreach (masked[k]) begin
+                addrs.push_back(part_addr(0, W_STRIP_CFG + masked[k]));
+                values.push_back(STRIP_CFG_RESET | MASK_BIT);
+            end
+            addrs.push_back(broadcast_addr(W_STRIP_CFG + 9));
+            values.push_back(STRIP_CFG_RESET | MASK_BIT);
+            write_registers(addrs, values);
+            reg_write(A_HIST_CTRL, 32'h1);
+            gen_pattern = PAT_RANDOM;
+            gen_density = 80;
+            gen_on = 1'b1;
+            drain(3 * 30);
+            stop_traffic();
+            reg_write(A_HIST_CTRL, 32'h0);
+            addrs.delete();
+            for (int p = 0; p < PARTITIONS; p++) begin
+                addrs.push_back(part_addr(p, W_HIST_DROPPED0));
+                addrs.push_back(part_addr(p, W_HIST_DROPPED1));
+                addrs.push_back(part_addr(p, W_HIST_STATUS));
+            end
+            check_registers(addrs);
+        end
     endtask
 
     // Build histograms with up to three hits a half per crossing from per-channel bin counts
@@ -1663,6 +1856,53 @@
         addrs.push_back(part_addr(0, 'h31E));
         check_registers(addrs);
 
+        // Partition 1 strip 7 keeps the all-ones value, MASK included, for the rest of the run
+        progress("MASK with every other STRIP_CFG field, then traffic on masked strips");
+        begin
+            logic [31:0] values [$];
+            logic [31:0] patterns [6] = '{32'h0000_8000, 32'h003F_FFFF, 32'hFFC0_8000, 32'h0000_7FFF, 32'h002A_D555, 32'h0015_AAAA};
+
+            // Read every strip before they are overwritten, so that a store from the writes to unused words shows
+            addrs.delete();
+            for (int i = 0; i < STRIPS; i++) addrs.push_back(part_addr(i / PART_STRIPS, W_STRIP_CFG + i % PART_STRIPS));
+            check_registers(addrs);
+            addrs.delete();
+            for (int i = 0; i < STRIPS; i++) begin
+                if (i == PART_STRIPS + 7) continue;
+                addrs.push_back(part_addr(i / PART_STRIPS, W_STRIP_CFG + i % PART_STRIPS));
+                values.push_back((i < 6) ? patterns[i] : random_strip_cfg() | MASK_BIT);
+            end
+            write_registers(addrs, values);
+            check_registers(addrs);
+            reg_write(broadcast_addr(W_STRIP_CFG + 13), 32'h0025_B9C7);
+            reg_write(broadcast_addr(W_STRIP_CFG + 14), 32'h0025_39C7);
+            for (int p = 0; p < PARTITIONS; p++) begin
+                addrs.push_back(part_addr(p, W_STRIP_CFG + 13));
+                addrs.push_back(part_addr(p, W_STRIP_CFG + 14));
+            end
+            addrs.push_back(part_addr(1, W_STRIP_CFG + 7));
+            check_registers(addrs);
+
+            // Traffic with every strip masked but strip 3 and strip 14 of each partition, then with masks at random
+            gen_pattern = PAT_RANDOM;
+            gen_density = 50;
+            gen_on = 1'b1;
+            drain(3 * 30);
+            stop_traffic();
+            addrs.delete();
+            values.delete();
+            for (int i = 0; i < STRIPS; i++) begin
+                if (i == PART_STRIPS + 7) continue;
+                addrs.push_back(part_addr(i / PART_STRIPS, W_STRIP_CFG + i % PART_STRIPS));
+                values.push_back(random_strip_cfg());
+            end
+            write_registers(addrs, values);
+            check_registers(addrs);
+            gen_on = 1'b1;
+            drain(3 * 60);
+            stop_traffic();
+        end
+
         progress("size, alignment and range errors");
         for (int size = 0; size < 8; size++) begin
             if (size != 2) begin
@@ -1909,6 +2149,59 @@
         gen_on = 1'b1;
         drain(3 * (delay_max + 40));
         stop_traffic();
+
+        // Strips hit in every crossing at offset 20, half of them carried, so that the frames after a MASK write
+        // hold hits that were already in the delay line or carried when it landed
+        begin
+            int mask_delays [2];
+            int watched [8] = '{7, 31, 55, 79, 12, 23, 24, 25};
+            int watched_phase [8] = '{5, 15, 11, 12, 3, 13, 20, 9};
+            mask_delays[0] = 12;
+            mask_delays[1] = delay_max;
+            foreach (mask_delays[k]) begin
+                int delay = mask_delays[k];
+                logic [31:0] value = strip_value(20, 0, 31, delay);
+                progress($sformatf("MASK set and cleared in traffic at D = %0d, strips 7, 31, 55, 79 by broadcast, 12, 23, 24 alone",
+                                   delay));
+                for (int i = 0; i < STRIPS; i++) strip_plan[i] = strip_value($urandom_range(31), 0, 31, $urandom_range(delay_max));
+                foreach (watched[w]) begin
+                    strip_plan[watched[w]] = value;
+                    gen_always[watched[w]] = 1'b1;
+                    gen_always_phase[5 * watched[w] +: 5] = 5'(watched_phase[w]);
+                end
+                program_strips();
+                gen_pattern = PAT_RANDOM;
+                gen_density = 20;
+                gen_on = 1'b1;
+                drain(3 * (delay + 4));
+                mask_step("strips 7, 31, 55 and 79 masked", broadcast_addr(W_STRIP_CFG + 7), value | MASK_BIT, delay);
+                mask_step("strip 12 masked", part_addr(0, W_STRIP_CFG + 12), value | MASK_BIT, delay);
+                mask_step("strip 23 masked", part_addr(0, W_STRIP_CFG + 23), value | MASK_BIT, delay);
+                mask_step("strip 24 masked", part_addr(1, W_STRIP_CFG + 0), value | MASK_BIT, delay);
+                drain(3 * delay);
+                mask_step("strips 7, 31, 55 and 79 restored", broadcast_addr(W_STRIP_CFG + 7), value, delay);
+                mask_step("strip 24 restored", part_addr(1, W_STRIP_CFG + 0), value, delay);
+                mask_step("strip 23 restored", part_addr(0, W_STRIP_CFG + 23), value, delay);
+                mask_step("strip 12 restored", part_addr(0, W_STRIP_CFG + 12), value, delay);
+                stop_traffic();
+                gen_always = '0;
+            end
+        end
+    endtask
+
+    // MASK write in traffic on strips hit in every crossing, with the frames that saw it change
+    task automatic mask_step(input string name, input logic [31:0] addr, input logic [31:0] data, input int delay);
+        longint armed;
+        mask_write(addr, data);
+        armed = switch_armed_crossing;
+        progress($sformatf("%s: frames up to %0d unchanged, from %0d changed, E4 at edges %0d and %0d, stored between edges %0d and %0d",
+                           name, switch_last_old_frame, switch_first_new_frame, switch_last_old_e4, switch_first_new_e4,
+                           switch_first_edge + 1, switch_last_edge));
+
+        // The first changed frame must hold hits made before the write began, so that the delay line is covered
+        if (switch_first_new_frame >= 0 && switch_first_new_frame - delay >= armed)
+            fail($sformatf("%s: first changed frame %0d holds hits of crossing %0d, after the write began at crossing %0d",
+                           name, switch_first_new_frame, switch_first_new_frame - delay, armed));
     endtask
 
     // Neighbours of the bridge target in address bits, and the target itself
@@ -1926,7 +2219,8 @@
     endfunction
 
     function automatic logic [31:0] random_strip_cfg();
-        return strip_value($urandom_range(31), $urandom_range(31), $urandom_range(31), $urandom_range(delay_max));
+        return strip_value($urandom_range(31), $urandom_range(31), $urandom_range(31), $urandom_range(delay_max))
+               | ($urandom_range(1) ? MASK_BIT : 32'd0);
     endfunction
 
     // Configuration registers of one partition and the top, with one strip's STRIP_CFG first
@@ -2110,14 +2404,27 @@
             reg_check(A_EVENT_COUNT);
         end
 
-        progress("mixed delays and offsets");
-        for (int i = 0; i < STRIPS; i++) strip_plan[i] = strip_value($urandom_range(31), 0, 31, $urandom_range(delay_max));
+        progress("mixed delays and offsets, every seventh strip masked");
+        for (int i = 0; i < STRIPS; i++)
+            strip_plan[i] = strip_value($urandom_range(31), 0, 31, $urandom_range(delay_max)) | ((i % 7 == 3) ? MASK_BIT : 32'd0);
         program_strips();
         gen_pattern = PAT_RANDOM;
         gen_density = 15;
         gen_l1a_every = 7;
         gen_on = 1'b1;
-        drain(3 * 150);
+        drain(3 * 60);
+
+        // Events of the frames around a MASK write in traffic hold the frame as cut
+        progress("strip 53 masked and restored in traffic, a trigger every second crossing");
+        gen_always[53] = 1'b1;
+        gen_always_phase[5 * 53 +: 5] = 5'($urandom());
+        gen_l1a_every = 2;
+        drain(3 * 4);
+        mask_write(part_addr(2, W_STRIP_CFG + 5), {10'd0, cfg_strip[53]} | MASK_BIT);
+        mask_write(part_addr(2, W_STRIP_CFG + 5), {10'd0, cfg_strip[53]} & ~MASK_BIT);
+        gen_always = '0;
+        gen_l1a_every = 7;
+        drain(3 * 40);
         stop_traffic();
         drain_events();
 
@@ -2497,11 +2804,19 @@
     // is ignored and not counted, and the strobe driven four cycles after the release is crossing 0.
     task automatic release_strobes(input int early_cycle);
         logic [31:0] addrs [$];
+        bit [95:0] masked = '0;
         progress($sformatf("strobe %0d cycles after the rst_n release ignored, strobe 4 cycles after accepted", early_cycle));
         stop_traffic();
         drain_events();
 
-        // Leave a count of 1 in every RATE register for the reset to clear
+        // Mask strip 9 of every partition and strips 23 and 24 for the reset to clear. Their hits come in every
+        // crossing after it.
+        reg_write(broadcast_addr(W_STRIP_CFG + 9), STRIP_CFG_RESET | MASK_BIT);
+        reg_write(part_addr(0, W_STRIP_CFG + 23), STRIP_CFG_RESET | MASK_BIT);
+        reg_write(part_addr(1, W_STRIP_CFG + 0), STRIP_CFG_RESET | MASK_BIT);
+        for (int i = 0; i < STRIPS; i++) masked[i] = cfg_strip[i][15];
+
+        // Leave a count of 1 in every RATE register for the reset to clear, masked strips included
         reg_write(broadcast_addr(W_RATE_GATE), 32'd0);
         queue_crossing('1, random_phases(), 1'b0, 3);
         queue_crossing('1, random_phases(), 1'b0, 3);
@@ -2523,8 +2838,8 @@
         for (int k = 1; k <= 31; k++) begin
             bit strobe = k == early_cycle || (k >= 4 && k % 3 == 1);
             if (k == 4) model_active = 1'b1;
-            drive_cycle(strobe, strobe ? (k == early_cycle || k == 4 || $urandom_range(1)) : $urandom_range(1), random_hits(),
-                        random_phases());
+            drive_cycle(strobe, strobe ? (k == early_cycle || k == 4 || $urandom_range(1)) : $urandom_range(1),
+                        random_hits() | (k >= 4 ? masked : '0), random_phases());
         end
         drive_cycle(1'b0, 1'b0, '0, '0);
         #1;
@@ -2540,6 +2855,8 @@
             addrs.push_back(part_addr(p, W_RATE + 9));
             addrs.push_back(part_addr(p, W_RATE + 23));
         end
+        for (int i = 0; i < STRIPS; i++)
+            if (masked[i]) addrs.push_back(part_addr(i / PART_STRIPS, W_STRIP_CFG + i % PART_STRIPS));
         check_registers(addrs);
     endtask
 
@@ -2643,13 +2960,18 @@
                 end
             endcase
         end
-        progress("building known histograms");
+        // Masked strips keep their bins and calibration results
+        progress("building known histograms, strip 3 of every partition and strips 0 and 47 masked");
+        reg_write(broadcast_addr(W_STRIP_CFG + 3), STRIP_CFG_RESET | MASK_BIT);
+        reg_write(part_addr(0, W_STRIP_CFG + 0), STRIP_CFG_RESET | MASK_BIT);
+        reg_write(part_addr(1, W_STRIP_CFG + 23), STRIP_CFG_RESET | MASK_BIT);
         hist_clear();
         reg_write(A_HIST_CTRL, 32'h1);
         build_histograms();
         reg_write(A_HIST_CTRL, 32'h0);
         drain(8);
         check_bins(0, 0, 8);
+        check_bins(1, 23, 1);
         foreach (widths[k]) begin
             progress($sformatf("calibration with W = %0d", widths[k]));
             reg_write(A_CAL_CTRL, 32'h100 | 32'(widths[k]));
@@ -2741,27 +3063,41 @@
         int cuts [4][4] = '{'{1, 1, 1, 1}, '{2, 2, 2, 2}, '{1, 2, 0, 3}, '{2, 1, 3, 1}};
         int runs [12][2] = '{'{0, 1}, '{0, 2}, '{0, 3}, '{95, 1}, '{94, 2}, '{93, 3},
                              '{23, 2}, '{22, 3}, '{23, 1}, '{46, 4}, '{47, 2}, '{70, 3}};
+
+        // Every edge strip of every partition is masked in one of the two sets, and each set masks one side of
+        // every partition boundary
+        int mask_sets [2][8] = '{'{1, 23, 46, 48, 70, 72, 73, 94}, '{0, 22, 24, 25, 47, 49, 71, 95}};
         for (int i = 0; i < STRIPS; i++) strip_plan[i] = strip_value(0, 0, 31, 0);
         program_strips();
         for (int c = 0; c < 4; c++) begin
             for (int p = 0; p < PARTITIONS; p++) reg_write(part_addr(p, W_CUT), 32'(cuts[c][p]));
-            progress($sformatf("cuts %0d %0d %0d %0d: edge runs", cuts[c][0], cuts[c][1], cuts[c][2], cuts[c][3]));
-            foreach (runs[r]) begin
-                bit [95:0] hits = '0;
-                for (int k = 0; k < runs[r][1]; k++) hits[runs[r][0] + k] = 1'b1;
-                queue_crossing(hits, random_phases(), 1'b0, 3);
-                hits = '0;
-                hits[runs[r][0]] = 1'b1;
-                hits[(runs[r][0] + runs[r][1] + 1) % 96] = 1'b1;
-                queue_crossing(hits, random_phases(), 1'b0, 3);
+            for (int m = -1; m < 2; m++) begin
+                if (m < 0) begin
+                    progress($sformatf("cuts %0d %0d %0d %0d: edge runs", cuts[c][0], cuts[c][1], cuts[c][2], cuts[c][3]));
+                end else begin
+                    progress($sformatf("cuts %0d %0d %0d %0d: edge runs, strips %0d %0d %0d %0d %0d %0d %0d %0d masked", cuts[c][0],
+                                       cuts[c][1], cuts[c][2], cuts[c][3], mask_sets[m][0], mask_sets[m][1], mask_sets[m][2],
+                                       mask_sets[m][3], mask_sets[m][4], mask_sets[m][5], mask_sets[m][6], mask_sets[m][7]));
+                    set_masks(mask_sets[m], 1'b1);
+                end
+                foreach (runs[r]) begin
+                    bit [95:0] hits = '0;
+                    for (int k = 0; k < runs[r][1]; k++) hits[runs[r][0] + k] = 1'b1;
+                    queue_crossing(hits, random_phases(), 1'b0, 3);
+                    hits = '0;
+                    hits[runs[r][0]] = 1'b1;
+                    hits[(runs[r][0] + runs[r][1] + 1) % 96] = 1'b1;
+                    queue_crossing(hits, random_phases(), 1'b0, 3);
+                end
+                wait_queue_empty();
+                progress("random patterns");
+                gen_pattern = PAT_RANDOM;
+                gen_density = 45;
+                gen_on = 1'b1;
+                drain(3 * ((m < 0) ? 40 : 20));
+                stop_traffic();
+                if (m >= 0) set_masks(mask_sets[m], 1'b0);
             end
-            wait_queue_empty();
-            progress("random patterns");
-            gen_pattern = PAT_RANDOM;
-            gen_density = 45;
-            gen_on = 1'b1;
-            drain(3 * 40);
-            stop_traffic();
         end
         progress("cut with delays on edge strips");
         for (int i = 0; i < STRIPS; i++) strip_plan[i] = strip_value(0, 0, 31, $urandom_range(2));
@@ -2772,6 +3108,44 @@
         drain(3 * 40);
         stop_traffic();
 
+        // Edge strips on both sides of each boundary, chip edges and inner strips, each hit in every crossing while
+        // its MASK changes. Strips 0 and 23 of every partition share one value for the broadcast writes.
+        progress("MASK set and cleared in traffic, cuts 2 1 2 1");
+        for (int p = 0; p < PARTITIONS; p++) reg_write(part_addr(p, W_CUT), (p % 2 == 0) ? 32'd2 : 32'd1);
+        for (int i = 0; i < STRIPS; i++) strip_plan[i] = strip_value(0, 0, 31, $urandom_range(2));
+        for (int p = 0; p < PARTITIONS; p++) begin
+            strip_plan[p * PART_STRIPS] = strip_value(0, 0, 31, 1);
+            strip_plan[p * PART_STRIPS + 23] = strip_value(0, 0, 31, 2);
+        end
+        program_strips();
+        gen_pattern = PAT_RANDOM;
+        gen_density = 45;
+        gen_on = 1'b1;
+        begin
+            int targets [16] = '{22, 23, 24, 25, 46, 47, 48, 49, 71, 72, 0, 1, 94, 95, 9, 61};
+            foreach (targets[t]) begin
+                int strip = targets[t];
+                logic [31:0] addr = part_addr(strip / PART_STRIPS, W_STRIP_CFG + strip % PART_STRIPS);
+                gen_always_phase[5 * strip +: 5] = 5'($urandom());
+                gen_always[strip] = 1'b1;
+                drain(3 * 4);
+                mask_write(addr, {10'd0, cfg_strip[strip]} | MASK_BIT);
+                drain(3 * 3);
+                mask_write(addr, {10'd0, cfg_strip[strip]} & ~MASK_BIT);
+                gen_always[strip] = 1'b0;
+            end
+            progress("broadcast MASK of strips 0 and 23 in traffic");
+            for (int s = 0; s < PART_STRIPS; s += 23) begin
+                for (int p = 0; p < PARTITIONS; p++) gen_always[p * PART_STRIPS + s] = 1'b1;
+                drain(3 * 4);
+                mask_write(broadcast_addr(W_STRIP_CFG + s), {10'd0, cfg_strip[s]} | MASK_BIT);
+                drain(3 * 3);
+                mask_write(broadcast_addr(W_STRIP_CFG + s), {10'd0, cfg_strip[s]} & ~MASK_BIT);
+                gen_always = '0;
+            end
+        end
+        stop_traffic();
+
         progress("early and missing strobes");
         reg_check(A_BX_ERRORS);
         for (int k = 0; k < 24; k++) begin
@@ -2802,8 +3176,8 @@
             check_registers(addrs);
         end
 
-        progress("rate counters with a gate of 8 crossings");
-        for (int i = 0; i < STRIPS; i++) strip_plan[i] = strip_value(0, 3, i % 4, 0);
+        progress("rate counters with a gate of 8 crossings, every fifth strip masked");
+        for (int i = 0; i < STRIPS; i++) strip_plan[i] = strip_value(0, 3, i % 4, 0) | ((i % 5 == 2) ? MASK_BIT : 32'd0);
         program_strips();
         reg_write(broadcast_addr(W_RATE_GATE), 32'd3);
         gen_rate_period = 8;
@@ -2837,6 +3211,11 @@
         progress("16,400 crossings: rate gates of 2^14 and 2^15 and histogram counts past 16,384");
         main_reset_pulse(MAIN_RESET_CYCLES);
         for (int p = 0; p < PARTITIONS; p++) reg_write(part_addr(p, W_RATE_GATE), (p % 2 == 0) ? 32'd14 : 32'd15);
+
+        // Masked strips keep counting in their bins and RATE
+        reg_write(broadcast_addr(W_STRIP_CFG + 4), STRIP_CFG_RESET | MASK_BIT);
+        reg_write(part_addr(1, W_STRIP_CFG + 17), STRIP_CFG_RESET | MASK_BIT);
+        reg_write(part_addr(2, W_STRIP_CFG + 17), STRIP_CFG_RESET | MASK_BIT);
         hist_clear();
         reg_write(A_HIST_CTRL, 32'h1);
         begin
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -399,6 +399,74 @@
     return model.read_partition(0, PART_RATE), (OKAY, 8)
 
 
+# Check the strip mask
+@case
+def mask_removes_hits_in_the_delay_line():
+    model = KnifefishModel()
+    model.set_strip(7, delay=4)
+    hits = {index: {7: 3} for index in range(40)}
+    frames = run(model, 21, hits=hits)
+    model.set_strip(7, mask=True)
+    frames += run(model, 10, hits={index - 21: flags for index, flags in hits.items() if index >= 21},
+                  first_cycle=3 * 21)
+    return [frame.bits[7] for frame in frames[16:26]], [1, 1, 1, 1, 1, 0, 0, 0, 0, 0]
+
+
+@case
+def mask_clear_delivers_hits_made_while_masked():
+    model = KnifefishModel()
+    model.set_strip(7, delay=4, mask=True)
+    frames = run(model, 31, hits={27: {7: 3}, 29: {7: 3}})
+    model.set_strip(7, mask=False)
+    frames += run(model, 6, first_cycle=3 * 31)
+    return [frame.bits[7] for frame in frames[29:37]], [0, 0, 1, 0, 1, 0, 0, 0]
+
+
+@case
+def mask_removes_a_carried_hit():
+    model = KnifefishModel()
+    model.set_strip(7, offset=20, delay=4)
+    frames = run(model, 21, hits={16: {7: 15}})
+    model.set_strip(7, mask=True)
+    frames += run(model, 4, first_cycle=3 * 21)
+    return [frame.bits[7] for frame in frames[19:25]], [0, 0, 0, 0, 0, 0]
+
+
+@case
+def masked_strip_ends_a_cluster_across_partitions():
+    model = KnifefishModel()
+    model.write_broadcast(PART_CUT, 2)
+    model.set_strip(23, mask=True)
+    frames = run(model, 2, hits={1: {22: 0, 23: 0, 24: 0}})
+    return strips_set(frames[1]), [22, 24]
+
+
+@case
+def masked_strip_keeps_counting():
+    model = KnifefishModel()
+    model.set_strip(30, mask=True)
+    model.write_top(TOP_HIST_CTRL, 1)
+    frames = run(model, 8, hits={index: {30: 9} for index in range(8)})
+    model.finish()
+    return (sum(frame.bits[30] for frame in frames), model.bins(30)[9]), (0, 8)
+
+
+@case
+def mask_reads_back_in_bit_15():
+    model = KnifefishModel()
+    model.write_partition(1, 0x307, 0xFFFFFFFF)
+    return model.read_partition(1, 0x307), (OKAY, 0x001FFFFF)
+
+
+@case
+def main_reset_clears_mask():
+    model = KnifefishModel()
+    model.write_broadcast(0x305, 0x8000 | 0x7C00)
+    masked = [model.strips[strip].mask for strip in (5, 29, 53, 77)]
+    model.reset()
+    return (masked, model.strips[5].mask), ([True] * 4, False)
+
+
 def run_case(function, expected_override=None):
     name = function.__name__
     try:
