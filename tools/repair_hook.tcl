# laypnr's repair goes by the worst end; with ends that cannot meet, such as
# reset recovery paths of an unfinished rtl, it would stop early on the others
set_opt_config -close_reachable 1
