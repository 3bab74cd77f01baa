# axil_clk of slice_3 60 ps late and of slice_5 60 ps early against their clk, four times the pin skew budget
dict set axil_skew 3 60
dict set axil_skew 5 -60
