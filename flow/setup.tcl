# Liberty for one corner, read by every OpenROAD stage
set corner slow
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty $lib
}

set level_dir $::env(LEVEL_DIR)
file mkdir $level_dir/reports
