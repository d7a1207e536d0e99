set corner TT
source [file join [file dirname [info script]] load.tcl]

# ACTIVITY
read_saif -scope $::env(CHECK_SCOPE) $::env(CHECK_SAIF)
report_activity_annotation
report_power
