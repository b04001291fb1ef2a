# Stage results

# The database for the next stage, and a DEF for the open tools and sign-off.
proc save_stage {name} {
    write_db $::env(BUILD)/$name.odb
    write_def $::env(BUILD)/$name.def
}
