# input: config
# expect: layers: MAX_ROUTING_LAYER = Metal5, above Metal4
s/^\(export MAX_ROUTING_LAYER *= *\)Metal4/\1Metal5/
