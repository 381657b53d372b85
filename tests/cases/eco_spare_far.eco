# eco_spare_far.eco : twenty-four XORs on one pin, more than the spares within reach
# expect: beyond the reach

gate eco_case_1 xor2 hsel hwrite
gate eco_case_2 xor2 hsel hwrite
gate eco_case_3 xor2 hsel hwrite
gate eco_case_4 xor2 hsel hwrite
gate eco_case_5 xor2 hsel hwrite
gate eco_case_6 xor2 hsel hwrite
gate eco_case_7 xor2 hsel hwrite
gate eco_case_8 xor2 hsel hwrite
gate eco_case_9 xor2 hsel hwrite
gate eco_case_10 xor2 hsel hwrite
gate eco_case_11 xor2 hsel hwrite
gate eco_case_12 xor2 hsel hwrite
gate eco_case_13 xor2 hsel hwrite
gate eco_case_14 xor2 hsel hwrite
gate eco_case_15 xor2 hsel hwrite
gate eco_case_16 xor2 hsel hwrite
gate eco_case_17 xor2 hsel hwrite
gate eco_case_18 xor2 hsel hwrite
gate eco_case_19 xor2 hsel hwrite
gate eco_case_20 xor2 hsel hwrite
gate eco_case_21 xor2 hsel hwrite
gate eco_case_22 xor2 hsel hwrite
gate eco_case_23 xor2 hsel hwrite
gate eco_case_24 xor2 hsel hwrite
