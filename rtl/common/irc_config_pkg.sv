// Design configuration

package irc_config;

  // MAC cells per tile, set from trial synthesis
  localparam int MAC_CELLS = 1;

endpackage
