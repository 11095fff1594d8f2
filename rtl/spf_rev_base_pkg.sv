package spf_rev_pkg;

  localparam bit FINAL_REVISION = 1'b0;
  localparam logic [31:0] ID_VALUE = 32'h5350_0000;

endpackage
