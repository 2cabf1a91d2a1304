# Opening of an ECO session: the flow's settings and libraries (those of mode shift where eco_gates_open is set), the database $eco_db, the platform's and
# the project's layer RC, and the ECO procedures (eco_nets.tcl). Sourced at the top of each ECO script.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
# a session of mode shift sets eco_gates_open, and reads the clock gates' clock arcs without their
# condition, as sign-off does (liberty_gates_open.tcl)
if {[info exists eco_gates_open] && $eco_gates_open} {
  source [file join [file dirname [info script]] liberty_gates_open.tcl]
} else {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
if {![file exists $eco_db]} {
  error "ECO input missing: $eco_db"
}
log_cmd read_db $eco_db
# The flow's own steps set the dont-use list themselves; an ECO session that reads the database directly
# must too. Without it the first ECO on c4 buffered slew with HB1xp67 (39 cells) and fixed hold with
# HB4xp67 (408 cells), and one HB1xp67 drove 24 fF at 0.456 ns on c4's worst routed setup path.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]
