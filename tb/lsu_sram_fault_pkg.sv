// SRAM fault injection

package lsu_sram_fault_pkg;

  // Every model instance adds its own path here at time zero
  string instances[$];

  // Bits flipped on a read, keyed by "<instance path>@<address>"
  bit [255:0] flip[string];

endpackage
