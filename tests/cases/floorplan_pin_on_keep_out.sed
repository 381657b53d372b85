# floorplan_pin_on_keep_out.sed : unit 4 valid pin moved beside the keep-out
# expect: pins_along_keep_out
/^    - cu_4_valid + NET/,/FIXED/ s/FIXED ( \([0-9]*\) [0-9]* ) N ;/FIXED ( \1 110000 ) N ;/
