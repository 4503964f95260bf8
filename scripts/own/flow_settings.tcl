# values of the flow's settings, one name and its words a line
# the layout tool's thread command is not known to tclsh, and the settings
# call it
proc set_thread_count {args} {}

lassign $argv settings
source $settings
foreach name [lrange $argv 1 end] {
  puts [concat $name [set $name]]
}
