source [file join [file dirname [info script]] read_design.tcl]

# The sign-off tools read the final layout as a database of their own schema,
# with the pad and bond pad views, which they take from the database alone.
read_views
read_def $build_dir/$::env(STAGE).def
write_db $::env(OUT)
