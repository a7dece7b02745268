# the routed database at both corners in both modes
foreach corner {slow fast} {
    set libs($corner) $::env([string toupper $corner]_LIB_FILES)
}
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $libs($corner) { read_liberty -corner $corner $lib }
}
read_db $::env(ODB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $::env(PROJECT_DIR) flow modes.tcl]
