# eco_spare_missing.eco : a three-input NAND, which no spare provides
# expect: which no spare provides: the change needs a new cell

gate eco_case_1 nand3 hsel hwrite hready
