read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(TESTTOP_LEF)
read_def $::env(PICTURE_DEF)

# the copies, the signal wires and the supply trunks and stubs
set options {}
lappend options -display_option {Misc/Instances/Names true}
lappend options -display_option {Nets/Power true}
lappend options -display_option {Nets/Ground true}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
