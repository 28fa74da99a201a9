# Global-route usage of every gcell and layer

source [file join [file dirname [info script]] settings.tcl]
read_stage grt

set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "congestion: error: grt.odb holds no gcell grid"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

# write one line a gcell and layer that has tracks
set path $report_dir/grt_gcells.csv
set out [open $path w]
puts $out "layer,x_um,y_um,width_um,height_um,capacity,usage"
set lines 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} {
    continue
  }
  set name [$layer getName]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [lindex $xs $i]
    set width [expr {[lindex $xs [expr {$i + 1}]] - $x}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [lindex $ys $j]
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      if {$capacity == 0 && $usage == 0} {
        continue
      }
      puts $out [format "%s,%.3f,%.3f,%.3f,%.3f,%g,%g" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {double($width) / $dbu}] [expr {double([lindex $ys [expr {$j + 1}]] - $y) / $dbu}] $capacity $usage]
      incr lines
    }
  }
}
close $out
puts "congestion: wrote $lines gcell lines to $path"
