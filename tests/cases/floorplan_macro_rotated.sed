# floorplan_macro_rotated.sed : port 0 low payload macro turned to R180
# expect: orientation
/gen_port\\\[0\\\]\.u_ingress\.u_buffer_low\.u_macro fakeregfile_64x64/ s/) FN ;$/) S ;/
