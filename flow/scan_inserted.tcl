# ----------------------------------------------------------------------
# scan_inserted.tcl
# Scan-inserted netlist from the placed database
# ----------------------------------------------------------------------

source flow/common.tcl

# ----------------------------------------------------------------------
# Cells of the scan stage
# ----------------------------------------------------------------------
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $build_dir/scan.odb
set scan_masters {}
foreach inst [[[$scan_db getChip] getBlock] getInsts] {
  dict set scan_masters [$inst getName] [[$inst getMaster] getName]
}
odb::dbDatabase_destroy $scan_db

# ----------------------------------------------------------------------
# Placed database with its chains
# ----------------------------------------------------------------------
# The chains are stitched after global placement, so the placed database
# is the first that holds them. Every cell that it has and the scan stage
# had not is a buffer of the placement stage's repair, and those are
# named to remove_buffers, which with no match would strip every buffer.
# They go by their timer objects, since remove_buffers reads a list of
# names as one string and escapes the brackets of a name a second time.
load_stage place

# A gate that the placement stage's repair cloned is merged back into
# its original first: the original is the scan-stage cell of the same
# function (its master less the drive and flavor) whose every input pin
# is on the same net as the clone's, and the clone's loads go back to
# the original's output net. A cloned buffer is a placement buffer like
# any other and is removed with them below.
proc cell_function {master} {
  return [regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} $master {}]
}
proc clone_original {clone scan_masters} {
  set inputs {}
  set output NULL
  foreach iterm [$clone getITerms] {
    if {[$iterm isInputSignal]} {
      dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {![dict size $inputs] || $output eq "NULL"} {
    return {}
  }
  set function [cell_function [[$clone getMaster] getName]]
  set first [lindex [dict values $inputs] 0]
  set found {}
  foreach iterm [$first getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {$inst eq $clone || ![dict exists $scan_masters $name]} continue
    if {[cell_function [[$inst getMaster] getName]] ne $function} continue
    set same 1
    dict for {pin net} $inputs {
      set other [$inst findITerm $pin]
      if {$other eq "NULL" || [$other getNet] ne $net} {
        set same 0
        break
      }
    }
    if {$same && [lsearch -exact $found $inst] < 0} {
      lappend found $inst
    }
  }
  return $found
}

set merged 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $scan_masters $name] || ![string match clone* $name]} continue
  if {[string match BUF* [[$inst getMaster] getName]]} continue
  set originals [clone_original $inst $scan_masters]
  if {[llength $originals] != 1} {
    error "clone $name ([[$inst getMaster] getName]): [llength $originals] scan-stage cells match it"
  }
  set original [lindex $originals 0]
  set to_net {}
  foreach iterm [$original getITerms] {
    if {[$iterm isOutputSignal]} { set to_net [$iterm getNet] }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set from_net [$iterm getNet] }
  }
  if {$to_net in {{} NULL} || [llength [$from_net getBTerms]]} {
    error "clone $name: its output net or its original's cannot be merged"
  }
  foreach iterm [$from_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $to_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $from_net
  puts "merged clone $name back into [$original getName]"
  incr merged
}

set added {}
set foreign {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $scan_masters $name]} continue
  if {[string match BUF* [[$inst getMaster] getName]]} {
    lappend added $name
  } else {
    lappend foreign "$name ([[$inst getMaster] getName])"
  }
}
if {[llength $foreign]} {
  error "[llength $foreign] cells of the placed database are neither scan-stage cells nor buffers:\n[join [lrange $foreign 0 19] \n]"
}
if {![llength $added]} {
  error "no placement buffers found"
}
set before [llength [[block] getInsts]]
remove_buffers {*}[lmap name $added {get_cells $name}]
set removed [expr {$before - [llength [[block] getInsts]]}]
if {$removed != [llength $added]} {
  error "remove_buffers took $removed cells, [llength $added] were named"
}

# Sizes and Vt go back to the scan stage's
set db [ord::get_db]
set restored 0
foreach inst [[block] getInsts] {
  set master [dict get $scan_masters [$inst getName]]
  if {[[$inst getMaster] getName] ne $master} {
    replace_cell [$inst getName] $master
    incr restored
  }
}

# Scan-stage cells that placement no longer has: synthesis buffers that
# timing-driven placement removed, and the tie of the stitched scan_out ports
set gone {}
dict for {name master} $scan_masters {
  if {[[block] findInst $name] eq "NULL"} {
    dict incr gone [regsub {x.*} $master {}]
  }
}

set flops 0
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
puts "merged $merged cloned gates, removed $removed placement buffers, restored $restored cell sizes, scan flops $flops"
puts "scan-stage cells not in the placed database: $gone"

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
# Taps are left out, since the floorplan stage places its own.
write_verilog -remove_cells [list $tap_master] $build_dir/scan_inserted.partial.v
file rename -force $build_dir/scan_inserted.partial.v $build_dir/scan_inserted.v
