package spf_rev_pkg;

  localparam bit FINAL_REVISION = 1'b1;
  localparam logic [31:0] ID_VALUE = 32'h5350_0001;

endpackage
