// SRAM model preload requests

package sram_preload_pkg;

    // Words waiting to be written into the model
    int address_queue [$];
    logic [31:0] value_queue [$];

    // Port collisions seen by the model
    int collisions = 0;

endpackage
