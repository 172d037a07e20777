# the engine is placed from its own views, which take no parameters
setparam -unset RUN_LEN t:spgemm_engine

# The copies of the core reset synchronizer at the port pins have the same
# inputs as the core's own, and would otherwise be merged into it.
setattr -set keep 1 {t:$aldff}
