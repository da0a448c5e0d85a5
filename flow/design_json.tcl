# Prints one entry of a design file (JSON) as a Tcl list: tclsh design_json.tcl FILE KEY [KEY..]
package require json

lassign $argv path
if {![file exists $path]} {
  exit 0
}
set channel [open $path]
set value [json::json2dict [read $channel]]
close $channel

foreach key [lrange $argv 1 end] {
  if {![dict exists $value $key]} {
    exit 0
  }
  set value [dict get $value $key]
}
if {$value ne "null"} {
  puts $value
}
