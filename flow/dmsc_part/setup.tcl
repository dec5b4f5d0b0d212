set sdc $::env(SDC)
set extra_libs {}
set extra_lefs {}
set scan_chains 4
set scan_domains {clk 4}
set place_density 0.60
