# the engine is placed from its own views, which take no parameters
setparam -unset RUN_LEN t:spgemm_engine
