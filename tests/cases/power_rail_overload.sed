# check: current_density
# input: power/instances.tsv
# expect: CURRENT_DENSITY FAIL:
# expect: over the limit
# expect: (rail model)
2s/\t[^\t]*$/\t2.0e-03/
