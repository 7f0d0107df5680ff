# Runs a flow script with a scan script sourced just ahead of the first line that HOOK_AT matches,
# which is where the flow's own hook line goes.
set handle [open $::env(FLOW_SCRIPT)]
set text [read $handle]
close $handle
if {![regsub -line "^($::env(HOOK_AT))" $text "source $::env(HOOK)\n\\1" text]} {
  error "no line of $::env(FLOW_SCRIPT) matches $::env(HOOK_AT)"
}
info script $::env(FLOW_SCRIPT)
eval $text
