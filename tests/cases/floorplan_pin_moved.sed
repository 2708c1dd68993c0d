# input: def
# expect: pins: cam_ready is on the south edge, expected north
/^ *- cam_ready + NET cam_ready /,/;$/s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 500 )/
