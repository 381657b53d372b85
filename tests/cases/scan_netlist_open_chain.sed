# scan_netlist_open_chain.sed : scan input of one AHB slave register tied low
# expect: chain 15 position
/ \\u_ahb_slave\.address_q\[8\]\$_DFFE_PP_ /,/);$/ s/\.SI([^)]*)/.SI(1'b0)/
