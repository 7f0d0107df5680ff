# Runs a flow script, as committed at FLOW_REV when that is set, with a scan script sourced just
# ahead of the first line that HOOK_AT matches, unless the flow script sources it already.
if {[info exists ::env(FLOW_REV)] && $::env(FLOW_REV) ne ""} {
  set text [exec git show $::env(FLOW_REV):$::env(FLOW_SCRIPT)]
} else {
  set handle [open $::env(FLOW_SCRIPT)]
  set text [read $handle]
  close $handle
}
if {$::env(HOOK) ne "" && ![regexp -line "^source .*[file tail $::env(HOOK)]" $text] &&
    ![regsub -line "^($::env(HOOK_AT))" $text "source $::env(HOOK)\n\\1" text]} {
  error "no line of $::env(FLOW_SCRIPT) matches $::env(HOOK_AT)"
}
info script $::env(FLOW_SCRIPT)
eval $text
