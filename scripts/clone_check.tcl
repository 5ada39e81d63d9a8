set max_loads 16

foreach name {CLONE_DB CLONE_LIST} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "clone-check: FAIL $name is unset or names no file"
    exit 1
  }
}
read_db $::env(CLONE_DB)
set block [ord::get_db_block]

source [file join [file dirname [info script]] .. flow register_loads.tcl]
source [file join [file dirname [info script]] .. flow clock_source.tcl]

proc copy_loads {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [load_count $net]
}

# CLONE LIST
set channel [open $::env(CLONE_LIST)]
set rows [split [string trimright [read $channel] \n] \n]
close $channel
set problems {}
set listed [dict create]
if {[lindex $rows 0] ne "register\tfanout_before\tfanout_after\tslack_before_ns\tslack_after_ns"} {
  lappend problems "the clone list has no header line"
}
foreach row [lrange $rows 1 end] {
  set fields [split $row \t]
  if {[llength $fields] != 5 || ![regexp {^[0-9]+(,[0-9]+)+$} [lindex $fields 2]]} {
    lappend problems "unread row '$row'"
    continue
  }
  dict set listed [lindex $fields 0] [expr {[llength [split [lindex $fields 2] ,]] - 1}]
}

# Each row: the register and exactly its clones
set clones [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_clone([0-9]+)$} [$inst getName] -> original number]} {
    dict lappend clones $original $number
  }
}
dict for {name count} $listed {
  if {[$block findInst $name] eq "NULL"} {
    lappend problems "listed register $name is not in the database"
    continue
  }
  set found [expr {[dict exists $clones $name] ? [lsort -integer [dict get $clones $name]] : {}}]
  set expected {}
  for {set i 1} {$i <= $count} {incr i} {
    lappend expected $i
  }
  if {$found ne $expected} {
    lappend problems "listed register $name has clones [list $found], the list gives $count"
  }
}
dict for {name numbers} $clones {
  if {![dict exists $listed $name]} {
    lappend problems "$name has [llength $numbers] clones but no row in the clone list"
  }
}

# REGISTERS OVER THE LIMIT
set registers 0
set over 0
set worst_copy 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* $name]
      || [regexp {_clone[0-9]+$} $name]} {
    continue
  }
  if {[clock_source [[$inst findITerm CLK] getNet]] ne "clk"} {
    continue
  }
  set loads [copy_loads $inst]
  if {$loads < 0} {
    continue
  }
  incr registers
  if {[dict exists $listed $name]} {
    set copies [list $loads]
    foreach number [expr {[dict exists $clones $name] ? [lsort -integer [dict get $clones $name]] : {}}] {
      lappend copies [copy_loads [$block findInst "${name}_clone$number"]]
    }
    set worst_copy [expr {max($worst_copy, [tcl::mathfunc::max {*}$copies])}]
    if {[tcl::mathfunc::max {*}$copies] > $max_loads} {
      lappend problems "$name is listed, but its copies drive [join $copies ,] loads"
    }
  } elseif {$loads > $max_loads} {
    incr over
    lappend problems "$name drives $loads loads and is not cloned"
  }
}

# VERDICT
puts "clone-check: [file tail $::env(CLONE_DB)] against [file tail $::env(CLONE_LIST)], limit $max_loads loads"
puts "clone-check: $registers clk datapath registers, [dict size $listed] listed with [tcl::mathop::+ 0 {*}[dict values $listed]] clones, most loads on one copy of a listed register $worst_copy"
foreach problem $problems {
  puts "clone-check: FAIL $problem"
}
if {[llength $problems] > 0} {
  puts "clone-check: FAIL [llength $problems] problems"
  exit 1
}
puts "clone-check: PASS every clk datapath register above $max_loads loads is cloned and listed, and every row matches the database"
