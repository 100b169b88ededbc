# TopMetal2 spacing beside wide lines

source($input, $top_cell)
report("TopMetal2 spacing beside wide lines", $report)
deep

# The kit's deck tests this rule as a separation between TopMetal2 and its own wide part, and
# returns no marker even for two parallel 10 um rails 4 um apart. The wide parts are therefore
# checked against each other and against the narrow remainder, each pair on its own layers.
topmetal2 = input(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
narrow = topmetal2 - wide

# TM2.bR
long_run = projection_limits(50.001.um, nil)
beside_wide = wide.space(5.0.um, long_run) + wide.separation(narrow, 5.0.um, long_run)
beside_wide.output("TM2.bR", "Min. space beside a TopMetal2 line wider than 5.0 um, over a parallel run of more than 50.0 um: 5.0 um")
