# Takes the first register clock pin off its leaf net of the clock tree.
# expect: sinks without a clock
0,/( [^ ]* CLK )/s/( [^ ]* CLK )//
