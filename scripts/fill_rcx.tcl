set mode $::env(FILL_RCX_MODE)
set out $::env(FILL_RCX_OUT)

read_db $::env(FILL_RCX_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# WIRE LENGTH BY LAYER
# Centre-line length of every routed net on each routing layer, for the per-layer fit of the fill factor.
if {$mode eq "plain"} {
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set lengths [open $out/lengths.tsv w]
  puts $lengths "net\tsignal\tlayer\tlength_um"
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set by_layer {}
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          continue
        }
        set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
        dict incr by_layer [[$shape getTechLayer] getName] $length
      }
    }
    dict for {layer_name length} $by_layer {
      puts $lengths [format "%s\t%s\t%s\t%.3f" [$net getName] [$net getSigType] $layer_name [expr {double($length) / $dbu}]]
    }
  }
  close $lengths
}

# FILL AS GROUNDED WIRES
# OpenRCX reads no dbFill shape, so each fill becomes a special wire of the ground net in this scratch session.
if {$mode eq "grounded"} {
  set ground NULL
  foreach net [$block getNets] {
    if {[$net getSigType] eq "GROUND"} {
      set ground $net
      break
    }
  }
  set fill_wire [odb::dbSWire_create $ground ROUTED]
  set fills 0
  foreach fill [$block getFills] {
    set box [$fill getRect]
    odb::dbSBox_create $fill_wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
    incr fills
  }
  if {$fills == 0} {
    utl::error FLW 720 "$::env(FILL_RCX_ODB) holds no fill."
  }
  utl::info FLW 721 "$fills fill shapes tied to [$ground getName] for extraction."
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FILL_RCX_RULES)
write_spef $out/$::env(FILL_RCX_SPEF)
