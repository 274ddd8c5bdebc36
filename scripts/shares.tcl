set hold_share_limit 10.0                ;# percent of standard-cell area, below
set slvt_share_limit 35.0                ;# percent of cells, at most
set utilization_target 54.0              ;# percent, passes when it rounds to this
set channel_limit 12.0                   ;# um between neighbouring engines
set engine_count 8

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set engine_odb [setting SHARES_ENGINE_ODB build/engine/results/6_final.odb]
set cluster_odb [setting SHARES_CLUSTER_ODB build/cluster/results/6_final.odb]
set allow_placed [setting SHARES_ALLOW_PLACED 0]

proc load {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$path holds no block"
  }
  return [$chip getBlock]
}

# CELL COUNTS
# Fill and decap cells are left out of every figure, and taps are left out of the cell count,
# because none of them is logic. The resizer names each hold buffer holdN.
proc cell_figures {block} {
  set figures [dict create cells 0 slvt 0 area 0.0 hold_area 0.0 hold_cells 0 macro_area 0.0 wired 0]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
      continue
    }
    if {![string match CORE* [$master getType]]} {
      error "[$inst getName] is a [$master getType] cell $name"
    }
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    dict set figures area [expr {[dict get $figures area] + $area}]
    if {[regexp {(^|/)hold(buffer)?_?[0-9]+$} [$inst getName]]} {
      dict incr figures hold_cells
      dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
    }
    if {[string match TAPCELL* $name]} continue
    dict incr figures cells
    if {[string match *_SL $name]} {
      dict incr figures slvt
    }
  }
  if {[dict get $figures cells] == 0} {
    error "[$block getName] has no standard cells"
  }
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      dict incr figures wired
    }
  }
  return $figures
}

set engine_block [load $engine_odb]
set cluster_block [load $cluster_odb]
if {[$engine_block getName] ne "engine" || [$cluster_block getName] ne "cluster"} {
  error "the databases hold [$engine_block getName] and [$cluster_block getName], expected engine and cluster"
}
set engine [cell_figures $engine_block]
set top [cell_figures $cluster_block]

set failures 0
proc judge {ok} {
  if {!$ok} {
    incr ::failures
  }
  expr {$ok ? "pass" : "FAIL"}
}

set routed 1
foreach {label figures path} [list engine $engine $engine_odb cluster $top $cluster_odb] {
  if {[dict get $figures wired] == 0} {
    set routed 0
    puts "NOTE: $path has no routing, so its figures are those of placement."
  }
}
if {!$routed && !$allow_placed} {
  puts "Shares need the routed databases (SHARES_ALLOW_PLACED=1 takes placed ones while the flow is short)."
  incr failures
}

# ENGINE COPIES
set engines {}
foreach inst [$cluster_block getInsts] {
  if {[[$inst getMaster] getName] eq "engine"} {
    if {![$inst isPlaced]} {
      error "engine [$inst getName] is not placed"
    }
    lappend engines $inst
  }
}
if {[llength $engines] != $engine_count} {
  error "$cluster_odb places [llength $engines] engines, expected $engine_count"
}

# SHARES
# The flat figures count the engine once for each of its copies.
set copies [llength $engines]
dict set flat area [expr {[dict get $top area] + $copies * [dict get $engine area]}]
dict set flat hold_area [expr {[dict get $top hold_area] + $copies * [dict get $engine hold_area]}]
dict set flat hold_cells [expr {[dict get $top hold_cells] + $copies * [dict get $engine hold_cells]}]
dict set flat cells [expr {[dict get $top cells] + $copies * [dict get $engine cells]}]
dict set flat slvt [expr {[dict get $top slvt] + $copies * [dict get $engine slvt]}]

puts ""
puts [format "%-14s %8s %12s %8s %8s %10s %8s %8s" level cells "std um2" "hold" "hold %" "SLVT" "SLVT %" verdict]
foreach {label figures} [list engine $engine cluster $top "flat ($copies+1)" $flat] {
  set area [dict get $figures area]
  set hold_share [expr {100.0 * [dict get $figures hold_area] / $area}]
  set slvt_share [expr {100.0 * [dict get $figures slvt] / [dict get $figures cells]}]
  set verdict [judge [expr {$hold_share < $hold_share_limit && $slvt_share <= $slvt_share_limit}]]
  puts [format "%-14s %8d %12.1f %8d %8.2f %10d %8.2f %8s" $label [dict get $figures cells] \
    $area [dict get $figures hold_cells] $hold_share [dict get $figures slvt] $slvt_share $verdict]
}
puts "limits: hold buffers under $hold_share_limit% of standard-cell area, SLVT at most $slvt_share_limit% of cells"

# ENGINE UTILIZATION
# Standard cells with taps plus macros, over the core of the partition.
set core [$engine_block getCoreArea]
set dbu [$engine_block getDbUnitsPerMicron]
set used [expr {[dict get $engine area] + [dict get $engine macro_area]}]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
puts ""
puts [format "engine utilization %.2f%% (target %.0f%%) %s" $utilization $utilization_target \
  [judge [expr {round($utilization) == round($utilization_target)}]]]

# CHANNELS
# Engines are grouped into rows by their lower edge. A channel is the gap between neighbours in a
# row, and the spine is the gap between the rows.
set dbu [$cluster_block getDbUnitsPerMicron]
set rows {}
foreach inst $engines {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
if {[dict size $rows] != 2} {
  error "the engines stand in [dict size $rows] rows, expected 2"
}
puts ""
puts [format "%-6s %-42s %10s %8s" row between "width um" verdict]
set widest 0.0
set edges {}
foreach y [lsort -integer [dict keys $rows]] {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $y]]
  set label [expr {[llength $edges] ? "north" : "south"}]
  lappend edges [list [[[lindex $row 0] getBBox] yMin] [[[lindex $row 0] getBBox] yMax]]
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set width [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
    set widest [expr {max($widest, $width)}]
    puts [format "%-6s %-42s %10.3f %8s" $label "[$west getName] [$east getName]" $width \
      [judge [expr {$width >= 0 && $width <= $channel_limit}]]]
  }
}
set spine [expr {double([lindex $edges 1 0] - [lindex $edges 0 1]) / $dbu}]
puts [format "spine %.3f um between the rows, widest channel %.3f um (limit %.1f um)" $spine $widest $channel_limit]

puts ""
if {$failures} {
  puts "SHARES FAIL ($failures)"
  exit 1
}
puts [expr {$routed ? "SHARES PASS" : "SHARES PASS on placed databases, not a sign-off result"}]
