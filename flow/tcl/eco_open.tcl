# Opening of an ECO session: the flow's settings and libraries, the database $eco_db, the platform's and
# the project's layer RC, and the ECO procedures (eco_nets.tcl). Sourced at the top of each ECO script.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {![file exists $eco_db]} {
  error "ECO input missing: $eco_db"
}
log_cmd read_db $eco_db
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]
