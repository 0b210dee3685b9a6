// Knifefish-LBS shared constants

package knifefish_pkg;

    // Partition bus word addresses
    localparam logic [9:0] PART_STRIP_CFG     = 10'h300;
    localparam logic [9:0] PART_CUT           = 10'h318;
    localparam logic [9:0] PART_RATE_GATE     = 10'h319;
    localparam logic [9:0] PART_HIST_CTRL     = 10'h31A;
    localparam logic [9:0] PART_HIST_STATUS   = 10'h31B;
    localparam logic [9:0] PART_HIST_DROPPED0 = 10'h31C;
    localparam logic [9:0] PART_HIST_DROPPED1 = 10'h31D;
    localparam logic [9:0] PART_RATE          = 10'h320;
    localparam logic [9:0] PART_BIN_LIMIT     = 10'h300;

    localparam logic [31:0] STRIP_CFG_RESET = 32'h0000_7C00;

    // Read latency of the partition bus, in cycles
    localparam int PART_READ_LATENCY = 4;

    // Histogram clear length, in cycles
    localparam int HIST_CLEAR_CYCLES = 384;

    // Top register byte offsets
    localparam logic [11:0] TOP_ID          = 12'h000;
    localparam logic [11:0] TOP_HIST_CTRL   = 12'h004;
    localparam logic [11:0] TOP_CAL_CTRL    = 12'h008;
    localparam logic [11:0] TOP_L1_LATENCY  = 12'h00C;
    localparam logic [11:0] TOP_DAQ_DROPPED = 12'h010;
    localparam logic [11:0] TOP_BX_ERRORS   = 12'h014;
    localparam logic [11:0] TOP_BX_COUNT    = 12'h018;
    localparam logic [11:0] TOP_EVENT_COUNT = 12'h01C;
    localparam logic [11:0] TOP_CAL_RESULT  = 12'h400;

    localparam logic [31:0] ID_VALUE = 32'h4B46_4C42;

    // DAQ event header marker
    localparam logic [3:0] DAQ_MARKER = 4'hA;

endpackage
