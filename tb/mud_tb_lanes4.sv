config mud_tb_lanes4;
  design mud_tb;
  instance mud_tb.dut use #(.LANES(4));
endconfig
