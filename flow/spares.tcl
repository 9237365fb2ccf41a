set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# registers that the clusters sit beside, overridable for the stage's bad input
if {![info exists spare_accept_register]} {
  set spare_accept_register u_tracker.free_available
}
if {![info exists spare_ring_register]} {
  set spare_ring_register {u_ring_node.u_registers.sticky[3]}
}
set count_registers {u_tracker.free_entries[0] u_tracker.free_entries[1] u_tracker.free_entries[2]
  u_tracker.free_entries[3] u_tracker.free_entries[4] u_tracker.free_entries[5]}
set class_registers {u_ingress.candidate_kind[0] u_ingress.candidate_kind[1] u_ingress.candidate_kind[2]}
set cluster_reach 10.0
set channel_pitch 40.0
set grid_pitch 40.0

# group contents, kind and count
# The clusters hold the reserve change's own cone as mapped onto these kinds: the
# reserve term three times over with its event register, and the read-back cone of
# STICKY[4] with its set, hold and clear terms, each with about half again in hand.
set small_group {
  NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1
  AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 INVx1_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 2
  HB1xp67_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 1
}
set reserve_cluster {
  NAND2x1_ASAP7_75t_L 6 NAND3x1_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L 6 NOR3x1_ASAP7_75t_L 3
  AOI21x1_ASAP7_75t_L 6 OAI21x1_ASAP7_75t_L 3 AOI22x1_ASAP7_75t_L 2 OAI22x1_ASAP7_75t_L 2
  INVx1_ASAP7_75t_L 6 INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 3 HB1xp67_ASAP7_75t_L 3 SDFHx1_ASAP7_75t_L 2
}
# The reserve term reads the free count and the class from 60 to 90 um away, so each
# of those registers gets a buffer beside it to feed the term, and a spare one more.
set count_feed {BUFx2_ASAP7_75t_L 8 INVx1_ASAP7_75t_L 2}
set class_feed {BUFx2_ASAP7_75t_L 4 INVx1_ASAP7_75t_L 2}
set ring_cluster {
  NAND2x1_ASAP7_75t_L 42 NAND3x1_ASAP7_75t_L 4 NOR2x1_ASAP7_75t_L 24 NOR3x1_ASAP7_75t_L 6
  AOI21x1_ASAP7_75t_L 10 OAI21x1_ASAP7_75t_L 10 AOI22x1_ASAP7_75t_L 4 OAI22x1_ASAP7_75t_L 8
  INVx1_ASAP7_75t_L 14 INVx2_ASAP7_75t_L 4 BUFx2_ASAP7_75t_L 6 HB1xp67_ASAP7_75t_L 4 SDFHx1_ASAP7_75t_L 4
}

# a register by its RTL name, without escapes and mapping suffix
proc mean_place {registers} {
  set xs {}
  set ys {}
  foreach register $registers {
    lassign [[register_place $register] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc register_place {register} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_[A-Za-z0-9_]+$} $name {} name
    if {$name eq $register} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "spares: [llength $found] cells match the register $register, not one"
  }
  return [lindex $found 0]
}

# centres
set accept_register [register_place $spare_accept_register]
set xs {}
set ys {}
foreach iterm [[[$accept_register findITerm QN] getNet] getITerms] {
  if {![$iterm isOutputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
if {[llength $xs] == 0} {
  error "spares: $spare_accept_register has no load"
}
set accept_load [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
set ring_register [register_place $spare_ring_register]
set ring_place [$ring_register getLocation]

set groups {}
lappend groups [list reserve {*}$accept_load $reserve_cluster $spare_accept_register $cluster_reach]
lappend groups [list ring {*}$ring_place $ring_cluster $spare_ring_register $cluster_reach]
lappend groups [list count {*}[mean_place $count_registers] $count_feed "the free-count registers" $cluster_reach]
lappend groups [list class {*}[mean_place $class_registers] $class_feed "the class registers" $cluster_reach]

# One group every 40 um along each channel between a mirrored way and the way that
# faces it. A small group may spread over half the pitch, a channel group within its channel.
set macro_boxes {}
set mirrored {}
set upright {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macro_boxes [$inst getBBox]
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    if {[$inst getOrient] eq "MY"} {
      lappend mirrored $inst
    } else {
      lappend upright $inst
    }
  }
}
set channel 0
foreach west [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $mirrored] {
  set west_box [$west getBBox]
  set east ""
  foreach other $upright {
    set gap [expr {[[$other getBBox] xMin] - [$west_box xMax]}]
    if {$gap > 0 && ($east eq "" || $gap < [[$east getBBox] xMin] - [$west_box xMax])} {
      set east $other
    }
  }
  if {$east eq ""} {
    error "spares: no way faces [$west getName]"
  }
  set x [expr {([$west_box xMax] + [[$east getBBox] xMin]) / 2}]
  for {set y [expr {[$west_box yMin] + $channel_pitch / 2 * $dbu}]} {$y < [$west_box yMax]} \
      {set y [expr {$y + $channel_pitch * $dbu}]} {
    lappend groups [list channel${channel}_[llength $groups] [expr {int($x)}] [expr {int($y)}] $small_group \
      "channel $channel" [expr {$channel_pitch / 2}] [list [$west_box xMax] [[$east getBBox] xMin]]]
  }
  incr channel
}

# a grid over the rest, moved out of the macros along its row and dropped near another group
proc inside_macro {x y} {
  global macro_boxes dbu
  set halo [expr {2 * $dbu}]
  foreach box $macro_boxes {
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return $box
    }
  }
  return ""
}

# The top row of the grid runs along the middle of the band above the tag ways, where
# most of the control logic lies, and the rows below follow at the pitch.
set core [$block getCoreArea]
set edge [expr {3 * $dbu}]
set band_bottom [$core yMin]
foreach box $macro_boxes {
  set band_bottom [expr {max($band_bottom, [$box yMax])}]
}
for {set y [expr {($band_bottom + [$core yMax]) / 2}]} {$y > [$core yMin]} {set y [expr {$y - $grid_pitch * $dbu}]} {
  for {set x [expr {[$core xMin] + $grid_pitch / 2 * $dbu}]} {$x < [$core xMax]} {set x [expr {$x + $grid_pitch * $dbu}]} {
    set place_x $x
    set box [inside_macro $x $y]
    if {$box ne ""} {
      set best ""
      foreach candidate [list [expr {[$box xMin] - 5 * $dbu}] [expr {[$box xMax] + 5 * $dbu}]] {
        if {$candidate > [$core xMin] + $edge && $candidate < [$core xMax] - $edge && [inside_macro $candidate $y] eq "" &&
            ($best eq "" || abs($candidate - $x) < abs($best - $x))} {
          set best $candidate
        }
      }
      if {$best eq ""} {
        continue
      }
      set place_x $best
    }
    set near 0
    foreach group $groups {
      lassign $group name group_x group_y
      if {hypot($group_x - $place_x, $group_y - $y) < $grid_pitch / 2 * $dbu} {
        set near 1
      }
    }
    if {!$near} {
      lappend groups [list grid[llength $groups] [expr {int($place_x)}] [expr {int($y)}] $small_group "grid point" \
        [expr {$grid_pitch / 2}]]
    }
  }
}

# Each group is packed on legal sites in a block of rows around its centre, a site
# apart, clear of the macros, and held there while the rest of the cells make way.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$row getOrient] [$box xMin] [$box xMax]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc span_free {start end y} {
  global taken
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$start < [lindex $span 1] && [lindex $span 0] < $end} {
        return 0
      }
    }
  }
  return 1
}

proc place_block {cells x y width} {
  global rows site_width row_height dbu taken
  set width [expr {int($width * $dbu)}]
  set ordered [lsort -integer -index 0 $rows]
  set ordered [lsort -command [list apply {{y a b} {expr {abs([lindex $a 0] - $y) - abs([lindex $b 0] - $y)}}} $y] $ordered]
  set index 0
  foreach row $ordered {
    lassign $row row_y orient row_start row_end
    set start [expr {$row_start + (($x - $width / 2 - $row_start) / $site_width) * $site_width}]
    set end [expr {min($start + $width, $row_end)}]
    set place [expr {max($start, $row_start)}]
    while {$index < [llength $cells]} {
      set inst [lindex $cells $index]
      set cell_width [[$inst getMaster] getWidth]
      if {$place + $cell_width > $end} {
        break
      }
      if {[inside_macro $place $row_y] eq "" && [inside_macro [expr {$place + $cell_width}] [expr {$row_y + $row_height}]] eq "" &&
          [span_free $place [expr {$place + $cell_width}] $row_y]} {
        dict lappend taken $row_y [list $place [expr {$place + $cell_width}]]
        $inst setOrient $orient
        $inst setLocation $place $row_y
        $inst setPlacementStatus FIRM
        incr index
        set place [expr {$place + $cell_width + $site_width}]
      } else {
        set place [expr {$place + $site_width}]
      }
    }
    if {$index == [llength $cells]} {
      return
    }
  }
  error "spares: no room for [expr {[llength $cells] - $index}] cells of [[lindex $cells 0] getName]"
}

# cells of each group, tied and marked
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_cells {}
foreach group $groups {
  lassign $group name x y content anchor reach window
  set tie_low [odb::dbNet_create $block spare_${name}_tie_low]
  set tie_high [odb::dbNet_create $block spare_${name}_tie_high]
  set cells {}
  foreach {master count} [concat TIELOx1_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L 1 $content] {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_[llength $cells]]
      if {$inst eq "NULL"} {
        error "spares: no $master could be made in group $name"
      }
      lappend cells $inst
    }
  }
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    switch -glob $master {
      TIELO* { [$inst findITerm L] connect $tie_low }
      TIEHI* { [$inst findITerm H] connect $tie_high }
      SDFH* {
        [$inst findITerm D] connect $tie_low
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] eq "SIGNAL" && ![$iterm isOutputSignal]} {
            $iterm connect $tie_low
          }
        }
      }
    }
  }
  place_block $cells $x $y [expr {[llength $cells] > 20 ? 6.0 : 3.0}]
  foreach inst $cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    lappend spare_cells [list $inst $name $x $y $anchor $reach $window]
  }
  $tie_low setDoNotTouch 1
  $tie_high setDoNotTouch 1
}
global_connect

# every spare within reach of its centre
set worst 0.0
set count_by_group [dict create]
foreach entry $spare_cells {
  lassign $entry inst name x y anchor reach window
  lassign [$inst getLocation] cell_x cell_y
  set distance [expr {hypot($cell_x - $x, $cell_y - $y) / $dbu}]
  if {$distance > $reach} {
    error [format "spares: %s of group %s lies %.1f um from its centre at %s (%.1f %.1f), beyond %.1f um" \
      [$inst getName] $name $distance $anchor [expr {$cell_x / $dbu}] [expr {$cell_y / $dbu}] $reach]
  }
  if {$window ne "" && ($cell_x < [lindex $window 0] || $cell_x + [[$inst getMaster] getWidth] > [lindex $window 1])} {
    error "spares: [$inst getName] of group $name left its channel"
  }
  if {$reach == $cluster_reach} {
    set worst [expr {max($worst, $distance)}]
  }
  dict incr count_by_group $name
}
set cluster_count 0
foreach name {reserve ring count class} {
  incr cluster_count [dict get $count_by_group $name]
}
set channel_groups [llength [lsearch -all -glob [dict keys $count_by_group] channel*]]
puts [format "spares: %d cells in %d groups, %d in the clusters and feeds, %d groups along %d channels, cluster cells at most %.1f um from their register or load" \
  [llength $spare_cells] [llength $groups] $cluster_count $channel_groups $channel $worst]
