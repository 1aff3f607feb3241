# Core clock trunk list and routed DEF for the trunk stage

source flow/clock_trunk.tcl
read_db $::env(BUILD_DIR)/$::env(TRUNK_INPUT).odb

# List the trunk's nets and write the routes, whose patches the Python
# binding cannot read from the database
set names [open $::env(BUILD_DIR)/$::env(TRUNK_INPUT)_trunk.txt w]
foreach net [core_clock_trunk] {
    puts $names [$net getName]
}
close $names
write_def $::env(BUILD_DIR)/$::env(TRUNK_INPUT).def
