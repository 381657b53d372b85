# floorplan_spare_far.sed : the north spare groups moved to the south-west corner
# expect: spare_reach_um
/- spare_north_/ s/PLACED ( [0-9]* [0-9]* )/PLACED ( 2000 2000 )/
