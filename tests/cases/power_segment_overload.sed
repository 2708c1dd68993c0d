# check: current_density
# input: ir/VDD.current.csv
# expect: CURRENT_DENSITY FAIL: current continuity broken on 1 row off the rails
# expect: 1 item over the limit
# expect: (VDD Metal5
0,/^Metal5,[^,]*,[^,]*,Metal5,/{/^Metal5,[^,]*,[^,]*,Metal5,/s/,[^,]*$/,2.000e-02/}
