s/^create_clock -name clk -period 1176 /create_clock -name clk -period 823 /
s/^create_clock -name clk_axil -period 2352 /create_clock -name clk_axil -period 1646 /
