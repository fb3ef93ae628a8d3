package mcr_pkg;

  // sizing parameter, accepted range 8 to 48
  localparam int QUEUE_DEPTH = 48;

  localparam int BLOCKS = 4;
  localparam int LINKS = 32;
  localparam int HANDLES = 64;
  localparam int BEAT_W = 512;
  localparam int BUS_W = 576;
  localparam int GROUP_W = 10;
  localparam int SUBSET_W = 8;

  // partition scan chains
  localparam int INGRESS_CHAINS = 2;
  localparam int BLOCK_CHAINS = 4;
  localparam int TOP_CHAINS = 2;
  localparam int SCAN_W = TOP_CHAINS + INGRESS_CHAINS + BLOCKS * BLOCK_CHAINS;

  // configuration bus word address width inside a partition
  localparam int CFG_ADDR_W = 12;

  // hamming check bits for a data width, without the overall parity bit
  function automatic int secded_hamming_bits(input int data_w);
    int p;
    p = 1;
    while ((1 << p) < data_w + p + 1) begin
      p = p + 1;
    end
    return p;
  endfunction

  // position (1-based) of data bit i in the hamming code
  function automatic int secded_data_pos(input int i);
    int pos;
    int count;
    pos = 0;
    count = -1;
    while (count < i) begin
      pos = pos + 1;
      if ((pos & (pos - 1)) != 0) begin
        count = count + 1;
      end
    end
    return pos;
  endfunction

endpackage
