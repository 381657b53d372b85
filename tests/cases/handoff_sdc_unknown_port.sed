# handoff_sdc_unknown_port.sed : constraints of a ninth compute unit
# view: func ss
# expect: matches nothing: get_ports cu_8_arm_valid
s/{cu_0_arm_valid}/{cu_8_arm_valid}/
