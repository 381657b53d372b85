# handoff_shift_port_case.sed : scan_en held at 1 at its port, not at the scan flops' SE pins
# view: shift ss
# expect: registers have no rising clock arrival
/^set_case_analysis 1 \[get_pins {.*\/SE}\]$/d
$a\
set_case_analysis 1 [get_ports {scan_en}]
