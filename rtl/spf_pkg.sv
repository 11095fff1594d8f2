package spf_pkg;

  localparam int REGION_BITS = 35;
  localparam int KEY_BITS = 28;
  localparam int POS_BITS = 11;
  localparam int PTR_BITS = 12;
  localparam int FOOTPRINT_BITS = 32;
  localparam int TAG_BITS = 24;
  localparam int ROW_BITS = 8;
  localparam int LOG_ENTRY_BITS = 78;

  function automatic logic [1:0] bank_of(input logic [REGION_BITS-1:0] region);
    logic [1:0] fold;
    fold = {1'b0, region[34]};
    for (int pair = 0; pair < 17; pair++) begin
      fold = fold ^ region[2*pair +: 2];
    end
    return fold;
  endfunction

  function automatic logic [ROW_BITS-1:0] index_row(input logic [REGION_BITS-1:0] region);
    return region[9:2];
  endfunction

  function automatic logic [TAG_BITS-1:0] index_tag(input logic [REGION_BITS-1:0] region);
    return region[33:10];
  endfunction

  function automatic logic [ROW_BITS-1:0] pattern_row(input logic [KEY_BITS-1:0] key);
    return key[7:0] ^ key[15:8] ^ key[23:16] ^ {4'b0, key[27:24]};
  endfunction

  function automatic logic [1:0] key_check(input logic [KEY_BITS-1:0] key);
    logic [1:0] fold;
    fold = 2'b00;
    for (int pair = 0; pair < 14; pair++) begin
      fold = fold ^ key[2*pair +: 2];
    end
    return fold;
  endfunction

endpackage
