// Record, register and map constants of the EVB core

package evb_pkg;

  // Record types, bits 5:4 of an input record
  localparam logic [1:0] TYPE_PULSE = 2'd0;
  localparam logic [1:0] TYPE_MARKER = 2'd1;
  localparam logic [1:0] TYPE_REGISTER = 2'd2;
  localparam logic [1:0] TYPE_MAP = 2'd3;

  // Register addresses
  localparam logic [9:0] ADDR_CONTROL = 10'h000;
  localparam logic [9:0] ADDR_WINDOW_TIME = 10'h001;
  localparam logic [9:0] ADDR_CROSSTALK_TIME = 10'h002;
  localparam logic [9:0] ADDR_COINCIDENCE_TIME = 10'h003;
  localparam logic [9:0] ADDR_LINK_TIMEOUT = 10'h004;
  localparam logic [9:0] ADDR_FLAG_CLEAR = 10'h005;

  // Register reset values
  localparam logic [3:0] PORT_ENABLE_RESET = 4'hf;
  localparam logic [7:0] WINDOW_TIME_RESET = 8'd64;
  localparam logic [7:0] CROSSTALK_TIME_RESET = 8'd8;
  localparam logic [7:0] COINCIDENCE_TIME_RESET = 8'd16;
  localparam logic [23:0] LINK_TIMEOUT_RESET = 24'd100000;
  localparam logic [23:0] LINK_TIMEOUT_MIN = 24'd64;

  // WINDOW_TIME must exceed CROSSTALK_TIME by two record times, the
  // crossing jitter and the merge wait
  localparam int WINDOW_MARGIN = 40;

  // Status words
  localparam int STATUS_WORDS = 40;

  // Design revision, read in status word 0. A metal change can re-tie its
  // bits (evb_revision), and the RTL of such a change sets EVB_DESIGN_REVISION.
`ifdef EVB_DESIGN_REVISION
  localparam logic [5:0] DESIGN_REVISION = 6'(`EVB_DESIGN_REVISION);
`else
  localparam logic [5:0] DESIGN_REVISION = 6'd3;
`endif

endpackage
