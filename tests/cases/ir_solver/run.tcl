# Static IR of one variant of the test case from make_case.py (IR_CASE folder, IR_VARIANT name)
set folder $env(IR_CASE)
set variant $env(IR_VARIANT)
set macro_y 10.0
set m6_start 2.64
set m6_period 2.56
set watts 0.060
set volts 0.7

if {[catch {

read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $folder/$variant.lef
read_def $folder/$variant.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Sign-off sheet resistances (ohm/sq) and cut resistances (ohm/cut)
foreach {layer ohms} {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
    M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $volts

# DEF has no FIRM pins, so the source boxes are set FIRM here as in sign-off
foreach pin [[$block findBTerm VDD] getBPins] {
  $pin setPlacementStatus FIRM
}

# Macro power, or the same total spread over the taps
set loads {}
foreach term [[$block findNet VDD] getITerms] {
  lappend loads [$term getInst]
}
foreach inst $loads {
  psm::set_inst_power $inst [sta::cmd_scene] [expr {$watts / [llength $loads]}]
}
puts "loads on VDD: [llength $loads], [format %.4g [expr {1e3 * $watts / [llength $loads]}]] mW each"

utl::teeStringBegin
analyze_power_grid -net VDD -voltage_file $folder/$variant.voltage.csv -enable_em \
  -em_outfile $folder/$variant.current.csv
set report [utl::teeStringEnd]
if {![regexp {Percentage drop\s*:\s*(\S+)} $report -> percent]
    || ![regexp {Worstcase IR drop\s*:\s*(\S+)} $report -> worst]} {
  error "no IR figures in the solver's report"
}

# V5 cuts binned by M6 group, y in the macro's own coordinates
set channel [open $folder/$variant.current.csv]
gets $channel
array set row_current {}
array set row_cuts {}
array set row_peak {}
set cuts 0
set total 0.0
set peak 0.0
while {[gets $channel line] >= 0} {
  lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
  if {[lsort [list $layer0 $layer1]] ne {M5 M6}} {
    continue
  }
  set group [expr {int(floor(($y0 - $m6_start + 0.5 * $m6_period) / $m6_period))}]
  if {![info exists row_current($group)]} {
    set row_current($group) 0.0
    set row_cuts($group) 0
    set row_peak($group) 0.0
  }
  set amps [expr {abs($amps)}]
  set row_current($group) [expr {$row_current($group) + $amps}]
  incr row_cuts($group)
  set row_peak($group) [expr {max($row_peak($group), $amps)}]
  set total [expr {$total + $amps}]
  set peak [expr {max($peak, $amps)}]
  incr cuts
}
close $channel
if {$cuts == 0} {
  error "no V5 cuts in $folder/$variant.current.csv"
}

puts [format "%-8s %6s %5s %9s %9s" variant y_um cuts sum_mA peak_mA]
set rows [lsort -integer [array names row_current]]
foreach group $rows {
  set y [expr {$m6_start + $group * $m6_period + 0.096 - $macro_y}]
  puts [format "%-8s %6.2f %5d %9.3f %9.3f" $variant $y $row_cuts($group) \
    [expr {1e3 * $row_current($group)}] [expr {1e3 * $row_peak($group)}]]
}
set sums {}
foreach group $rows {
  lappend sums $row_current($group)
}
set sums [lsort -real $sums]
puts [format "summary %s drop_pct %.4f drop_mV %.3f v5_cuts %d v5_sum_mA %.3f row_max_mA %.3f row_min_mA %.3f cut_max_mA %.4f" \
  $variant $percent [expr {1e3 * $worst}] $cuts [expr {1e3 * $total}] [expr {1e3 * [lindex $sums end]}] \
  [expr {1e3 * [lindex $sums 0]}] [expr {1e3 * $peak}]]

} message]} {
  puts "Error: $message"
  exit 1
}
