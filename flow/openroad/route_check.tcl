# ROUTE CHECK
# Violations in a detailed router's -output_drc report, one "violation type:" line each. A report that is not there
# stops the stage, since a check that cannot read its input must not pass.
proc route_violations {report} {
  if {![file exists $report]} {
    error "ROUTE CHECK: no report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Stops the stage when the router left violations.
proc require_clean_route {report} {
  set count [route_violations $report]
  if {$count > 0} {
    error "ROUTE CHECK: $count violations left after detailed routing, listed in $report"
  }
  puts "ROUTE CHECK clean: $report"
}

# PINS CUT NEAR THEIR END BY A GCELL LINE
# A detailed route started on a routed block stops with DRT-1231 ("does not have access point") where a gcell line,
# which is a worker's edge in the router's passes, crosses a pin within a few nanometres of the pin's end and the
# pin's net has a wire vertex on that line inside the pin: the worker on the short side holds the pin and the wire's
# end but none of the pin's access points. Release 1.3's top had one such pin, u_spine.crossing_offset[147]'s SE, cut
# 17 nm from its end, and every routed ECO of that top stopped there. A routed ECO's set-up therefore destroys the
# wires of every net with such a pin, and the router routes them again from their guides with the changed nets.
# Returns the nets, name to net.
proc release_edge_pins {block {short 40}} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "ROUTE CHECK: the block has no gcell grid"
  }
  set lines(x) [$grid getGridX]
  set lines(y) [$grid getGridY]
  set released {}
  set pins 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      set shapes [edge_pin_shapes $inst $iterm]
      if {![llength $shapes]} continue
      set cuts {}
      foreach {axis low high} {x 1 3 y 2 4} {
        set start [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape $low}]]
        set end [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape $high}]]
        foreach line $lines($axis) {
          if {$line > $start && $line < $end && min($line - $start, $end - $line) < $short} {
            lappend cuts [list $axis $line]
          }
        }
      }
      if {![llength $cuts]} continue
      set hit 0
      foreach vertex [edge_wire_vertices $net] {
        lassign $vertex layer x y
        foreach cut $cuts {
          lassign $cut axis line
          if {($axis eq "x" ? $x : $y) != $line} continue
          foreach shape $shapes {
            lassign $shape shape_layer x0 y0 x1 y1
            if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
              set hit 1
            }
          }
        }
      }
      if {$hit} {
        incr pins
        puts "ROUTE SET-UP edge pin [$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
        dict set released [$net getName] $net
      }
    }
  }
  dict for {name net} $released {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ROUTE SET-UP $pins pins cut within $short nm of an end on a wire vertex: wires of [dict size $released] nets\
    destroyed"
  return $released
}

# A pin's routing-layer shapes in the block's coordinates: {layer x0 y0 x1 y1} each
proc edge_pin_shapes {inst iterm} {
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      set x0 [$geometry xMin]
      set y0 [$geometry yMin]
      set x1 [$geometry xMax]
      set y1 [$geometry yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      lappend shapes [list [$layer getName] [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
        [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
    }
  }
  return $shapes
}

# A net's wire vertices: {layer x y} each
proc edge_wire_vertices {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set vertices {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend vertices [list [[$decoder getLayer] getName] {*}[lrange [$decoder getPoint] 0 1]]
    }
  }
  return $vertices
}
