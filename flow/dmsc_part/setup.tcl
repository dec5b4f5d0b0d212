set sdc $::env(SDC)
set extra_libs {}
set extra_lefs {}
set scan_chains 4
set scan_domains {clk 4}
set place_density 0.60

# Repair counts the banks in, 49% of the core. 76% stops it at about 56% of the free area.
set max_utilization 76

# The back end's repairs may fill the free area to about 60%.
set backend_utilization 80
