# floorplan_spare_scan_enable_open.sed : one spare flop's scan enable cut from its tie
# expect: spare_scan_pins_untied
s/ ( spare_north_00_flop_0 SE )//
