# Written by scripts/eco_frozen.py; make eco-frozen writes it again.

# The ECO's bounds, from the netlist change before the layout: twice
# the 597 cells of the copied cones and the 10 new registers added, no
# cell removed beyond the sweep's list, at most ECO_MOVED_BOUND cells
# moved, and three times the nets of the copied cells and their
# 309 sources rerouted, which leaves twice as many for the
# neighbours and the trunk that the router moves.
[[goal]]
figure = "cells_added"
max = 1214

[[goal]]
figure = "cells_moved"
max = 50

[[goal]]
figure = "nets_rerouted"
max = 2748

# Removed: the 306 cells of the sweep, which drove only the replaced
# cones or their diodes. Moved: the 12 start cells that the repairs sized
# and legalization moved (46 start cells were resized in all, the others
# in place). Clock: the new registers and the leaf buffers that took them.
[frozen]
start = "build/ovf_top/final/ovf_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 2.1 is a functional ECO on the routed top of release 2.0: the sweep removes the replaced cones, the repairs size and legalize start cells on the new paths, and the new registers join the core clock tree"
except = [
  "_18216_",
  "_18225_",
  "_18240_",
  "_18267_",
  "_18271_",
  "_19772_",
  "_19775_",
  "_19776_",
  "_20756_",
  "_20769_",
  "_20817_",
  "_20818_",
  "_20820_",
  "_20822_",
  "_20827_",
  "_20834_",
  "_20835_",
  "_20836_",
  "_20840_",
  "_20904_",
  "_20937_",
  "_20939_",
  "_20940_",
  "_20946_",
  "_20947_",
  "_20948_",
  "_20950_",
  "_20954_",
  "_20959_",
  "_20967_",
  "_20968_",
  "_20970_",
  "_20971_",
  "_20972_",
  "_20973_",
  "_20974_",
  "_20975_",
  "_20976_",
  "_20977_",
  "_20978_",
  "_20979_",
  "_20980_",
  "_20981_",
  "_20982_",
  "_20985_",
  "_20992_",
  "_20996_",
  "_20997_",
  "_20998_",
  "_20999_",
  "_21000_",
  "_21001_",
  "_21002_",
  "_21003_",
  "_21004_",
  "_21005_",
  "_21006_",
  "_21007_",
  "_21008_",
  "_21009_",
  "_21010_",
  "_21011_",
  "_21014_",
  "_21015_",
  "_21016_",
  "_21017_",
  "_21018_",
  "_21019_",
  "_21020_",
  "_21021_",
  "_21022_",
  "_21023_",
  "_21024_",
  "_21025_",
  "_21026_",
  "_21027_",
  "_21028_",
  "_21029_",
  "_21030_",
  "_21031_",
  "_21032_",
  "_21033_",
  "_21034_",
  "_21035_",
  "_21038_",
  "_21039_",
  "_21040_",
  "_21041_",
  "_21042_",
  "_21043_",
  "_21044_",
  "_21045_",
  "_21046_",
  "_21047_",
  "_21048_",
  "_21049_",
  "_21050_",
  "_21051_",
  "_21052_",
  "_21053_",
  "_21054_",
  "_21055_",
  "_21056_",
  "_21057_",
  "_21058_",
  "_21059_",
  "_21060_",
  "_21061_",
  "_21062_",
  "_21065_",
  "_21066_",
  "_21067_",
  "_21072_",
  "_21076_",
  "_21080_",
  "_21085_",
  "_21086_",
  "_21090_",
  "_21095_",
  "_21097_",
  "_21098_",
  "_21101_",
  "_21104_",
  "_21105_",
  "_21107_",
  "_21108_",
  "_21111_",
  "_21112_",
  "_21113_",
  "_21114_",
  "_21115_",
  "_21116_",
  "_21117_",
  "_21118_",
  "_21119_",
  "_21120_",
  "_21121_",
  "_21122_",
  "_21123_",
  "_21124_",
  "_21125_",
  "_21126_",
  "_21127_",
  "_21132_",
  "_21133_",
  "_21134_",
  "_21135_",
  "_21136_",
  "_21137_",
  "_21138_",
  "_21139_",
  "_21140_",
  "_21141_",
  "_21142_",
  "_21143_",
  "_21144_",
  "_21145_",
  "_21147_",
  "_21148_",
  "_21149_",
  "_21150_",
  "_21151_",
  "_21152_",
  "_21153_",
  "_21154_",
  "_21155_",
  "_21156_",
  "_21157_",
  "_21158_",
  "_21159_",
  "_21160_",
  "_21161_",
  "_21162_",
  "_21163_",
  "_25948_",
  "_25949_",
  "_25950_",
  "_25951_",
  "_25952_",
  "_25953_",
  "_25954_",
  "_25955_",
  "_25958_",
  "_25959_",
  "_25960_",
  "_25961_",
  "_25962_",
  "_25963_",
  "_25964_",
  "_25965_",
  "_25966_",
  "_25967_",
  "_25968_",
  "_25969_",
  "_25970_",
  "_25971_",
  "_25972_",
  "_25973_",
  "_25974_",
  "_25975_",
  "_25978_",
  "_25981_",
  "_25982_",
  "_25983_",
  "_25984_",
  "_25985_",
  "_25986_",
  "_25987_",
  "_25988_",
  "_25989_",
  "_25990_",
  "_25991_",
  "_25992_",
  "_25993_",
  "_25994_",
  "_25995_",
  "_25996_",
  "_25997_",
  "_25998_",
  "_25999_",
  "_26000_",
  "_26003_",
  "_26004_",
  "_26005_",
  "_26006_",
  "_26007_",
  "_26008_",
  "_26009_",
  "_26010_",
  "_26011_",
  "_26012_",
  "_26013_",
  "_26014_",
  "_26015_",
  "_26016_",
  "_26017_",
  "_26018_",
  "_26019_",
  "_26020_",
  "_26021_",
  "_26022_",
  "_26023_",
  "_26024_",
  "_26025_",
  "_26026_",
  "_26027_",
  "_26030_",
  "_26031_",
  "_26032_",
  "_26033_",
  "_26034_",
  "_26035_",
  "_26036_",
  "_26037_",
  "_26038_",
  "_26039_",
  "_26040_",
  "_26041_",
  "_26042_",
  "_26043_",
  "_26044_",
  "_26045_",
  "_26046_",
  "_32701_",
  "_35582_",
  "_35583_",
  "_35911_",
  "_35914_",
  "_35915_",
  "eco_leaf_buffer_0",
  "eco_leaf_buffer_1",
  "eco_leaf_buffer_2",
  "fanout1582",
  "fanout1895",
  "fanout1897",
  "fanout1908",
  "load_slew1837",
  "load_slew1843",
  "load_slew1844",
  "load_slew1845",
  "load_slew1950",
  "load_slew3638",
  "load_slew3658",
  "load_slew4048",
  "max_cap1396",
  "max_cap980",
  "rebuffer13",
  "rebuffer18",
  "rebuffer215",
  "rebuffer216",
  "rebuffer217",
  "rebuffer282",
  "rebuffer3006",
  "rebuffer3007",
  "rebuffer3008",
  "rebuffer3009",
  "rebuffer3010",
  "rebuffer3011",
  "rebuffer3012",
  "rebuffer3013",
  "rebuffer3014",
  "rebuffer3015",
  "rebuffer3043",
  "rebuffer3044",
  "rebuffer3045",
  "rebuffer3046",
  "rebuffer3047",
  "rebuffer3048",
  "rebuffer3049",
  "rebuffer3050",
  "rebuffer3051",
  "rebuffer3052",
  "rebuffer3338",
  "rebuffer3356",
  "rebuffer3425",
  "rebuffer3426",
  "rebuffer3427",
  "rebuffer3428",
  "rebuffer3429",
  "rebuffer3430",
  "rebuffer3431",
  "u_regs.u_regs_core.w_floor[0]$_DFFE_PP0P_",
  "u_regs.u_regs_core.w_floor[1]$_DFFE_PP0P_",
  "u_regs.u_regs_core.w_floor[2]$_DFFE_PP0P_",
  "u_regs.u_regs_core.w_floor[3]$_DFFE_PP0P_",
  "u_regs.u_regs_core.w_floor[4]$_DFFE_PP0P_",
  "u_regs.u_regs_core.w_floor[5]$_DFFE_PP0P_",
  "u_regs.u_regs_core.w_floor[6]$_DFFE_PP0P_",
  "u_regs.u_regs_core.w_floor[7]$_DFFE_PP0P_",
  "u_regs.u_regs_core.w_floor[8]$_DFFE_PP0P_",
  "u_regs.u_regs_core.w_floor[9]$_DFFE_PP0P_",
]

[[goal]]
figure = "cells_removed"
max = 306
