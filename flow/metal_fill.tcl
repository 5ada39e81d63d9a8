package require json

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc env_or_default {name value} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $value
}

set rules_file $::env(FILL_RULES)
set clock_gap [expr {[env_or_default FILL_CLOCK_GAP 1.0]}]
set macro_halo [expr {[env_or_default FILL_MACRO_HALO 5.0]}]

# FILL LAYERS
set file [open $rules_file]
set rules [json::json2dict [read $file]]
close $file

set fill_layers {}
foreach {key layer_rules} [dict get $rules layers] {
  set layer [$tech findLayer [dict get $layer_rules name]]
  set space [expr {round([dict get $layer_rules non-opc space_to_non_fill] * $dbu)}]
  dict set fill_layers [$layer getName] $space
}
if {[dict exists $fill_layers TopMetal2]} {
  utl::error FLW 710 "$rules_file fills TopMetal2, which is kept empty for the chip."
}

# KEEPOUT NET
# density_fill keeps its spacing to net wires and instance shapes only, not to obstructions or halos, so
# every area to keep clear is drawn as a special wire of a temporary net and removed after the fill.
set keepout [odb::dbNet_create $block fill_keepout]
set keepout_wire [odb::dbSWire_create $keepout ROUTED]

proc keep_clear {wire layer_name x0 y0 x1 y1} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 NONE
}

# SRAMS AND HALOS
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    set halo_x [expr {round($macro_halo * $dbu)}]
    set halo_y $halo_x
  } else {
    set halo_x [expr {max([$halo xMin], [$halo xMax])}]
    set halo_y [expr {max([$halo yMin], [$halo yMax])}]
  }
  set clear [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  lappend macro_boxes $clear
  foreach layer_name [dict keys $fill_layers] {
    keep_clear $keepout_wire $layer_name {*}$clear
  }
}

# OBSTRUCTIONS
# The notch of the L is held by full-stack obstructions, which the fill would otherwise cover.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer_name [[$box getTechLayer] getName]
  if {[dict exists $fill_layers $layer_name]} {
    keep_clear $keepout_wire $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# CLOCK NETS
# Every clock wire and via is widened so that fill stays FILL_CLOCK_GAP from it instead of the fill rule's
# own spacing. This keeps the added coupling on clock leaves, where it would cost hold, small.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set clock_nets 0
set clock_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  incr clock_nets
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer_names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layer_names [list [[$shape getTechLayer] getName]]
      }
      foreach layer_name $layer_names {
        if {![dict exists $fill_layers $layer_name]} {
          continue
        }
        set grow [expr {max(0, round($clock_gap * $dbu) - [dict get $fill_layers $layer_name])}]
        keep_clear $keepout_wire $layer_name [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
          [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}]
        incr clock_shapes
      }
    }
  }
}
utl::info FLW 711 "Fill keeps $clock_gap um from $clock_shapes shapes of $clock_nets clock nets."

# FILL
density_fill -rules $rules_file
odb::dbNet_destroy $keepout

# FILL SUMMARY
set fill_area {}
set fill_count {}
set over_macro 0
foreach fill [$block getFills] {
  set layer_name [[$fill getTechLayer] getName]
  set box [$fill getRect]
  dict incr fill_count $layer_name
  dict incr fill_area $layer_name [$box area]
  foreach clear $macro_boxes {
    lassign $clear x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr over_macro
    }
  }
}
foreach layer_name [dict keys $fill_count] {
  utl::info FLW 712 [format "Fill %-10s %7d shapes %12.0f um2" $layer_name [dict get $fill_count $layer_name] \
    [expr {[dict get $fill_area $layer_name] / double($dbu) / $dbu}]]
}

if {$over_macro > 0} {
  utl::error FLW 713 "$over_macro fill shapes lie over an SRAM or its halo."
}
if {[dict exists $fill_count TopMetal2] || [dict exists $fill_count TopVia2]} {
  utl::error FLW 714 "Fill was drawn on TopVia2 or TopMetal2."
}
