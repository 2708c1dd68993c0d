# check: current_density
# input: ir/VSS.current.csv
# expect: current continuity broken on 1 row off the rails
# expect: 1 item over the limit
# expect: (VSS Via1 at
0,/^Metal1,[^,]*,[^,]*,Metal2,/{/^Metal1,[^,]*,[^,]*,Metal2,/s/,[^,]*$/,2.000e-02/}
