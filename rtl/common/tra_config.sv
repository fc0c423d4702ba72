// Arklow-TRA sizing
package tra_config;

  // Pending column commands per pseudo-channel, the sizing parameter
  localparam int PENDING_DEPTH = 12;

endpackage
