# input: def
# expect: is broken after
s/ ( u_core_reset\.stage2\$_DFF_PN0_ SCD )//
