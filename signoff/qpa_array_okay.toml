# Response codes of releases 1.0 to 1.3, which answer every AXI4-Lite
# access OKAY; from release 1.4 bit 1 carries SLVERR and only bit 0 is
# allowed to be constant
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response of releases 1.0 to 1.3 is OKAY, as their interface specifies"
