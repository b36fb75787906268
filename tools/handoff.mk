# hand-off views, with OpenROAD's commands
HANDOFF_LAYOUT = laypnr -exit
