# Derives the seven-layer platform from the installed ASAP7 platform.
# usage: tclsh flow/platform7.tcl SOURCE_PLATFORM_DIR TARGET_DIR

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh platform7.tcl SOURCE_PLATFORM_DIR TARGET_DIR"
  exit 2
}
lassign $argv source target

# M8, M9 and their cuts go. V9 and Pad only join M9, so they go with it.
set removed_layers {V7 M8 V8 M9 V9 Pad}
set removed_metals {8 9 10}

proc read_lines {path} {
  set channel [open $path r]
  set lines [split [read -nonewline $channel] "\n"]
  close $channel
  return $lines
}

proc write_lines {path lines} {
  file delete $path
  set channel [open $path w]
  puts $channel [join $lines "\n"]
  close $channel
}

proc fail {message} {
  puts stderr "platform7: $message"
  exit 1
}

# fresh copy of the kit's platform
file delete -force $target
file mkdir [file dirname $target]
file copy $source $target

# technology LEF: drop layers, and every via and via rule that touches them
set tech_lef [file join $target lef asap7_tech_1x_201209.lef]
set kept {}
set block {}
set block_name ""
set dropped {}
foreach line [read_lines $tech_lef] {
  if {$block_name eq "" && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
    set block_name $name
    set block_kind $kind
    set block [list $line]
    continue
  }
  if {$block_name eq ""} {
    lappend kept $line
    continue
  }
  lappend block $line
  if {[regexp "^END\\s+$block_name\\s*$" $line]} {
    set touches [expr {$block_kind eq "LAYER" && $block_name in $removed_layers}]
    foreach inner $block {
      if {[regexp {^\s*LAYER\s+(\S+)\s*;} $inner -> layer] && $layer in $removed_layers} {
        set touches 1
      }
    }
    if {$touches} {
      lappend dropped "$block_kind $block_name"
    } else {
      lappend kept {*}$block
    }
    set block_name ""
  }
}
if {$block_name ne ""} {
  fail "unterminated block $block_name in $tech_lef"
}
foreach layer $removed_layers {
  if {"LAYER $layer" ni $dropped} {
    fail "layer $layer not found in $tech_lef"
  }
}
set kept [linsert $kept 0 "# Seven-layer copy: [join $dropped {, }] removed."]
write_lines $tech_lef $kept
puts "platform7: removed [join $dropped {, }]"

# routing tracks
set tracks [file join $target openRoad make_tracks.tcl]
set kept {}
set count 0
foreach line [read_lines $tracks] {
  if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $removed_layers} {
    incr count
    continue
  }
  lappend kept $line
}
if {$count == 0} {
  fail "no tracks of removed layers in $tracks"
}
write_lines $tracks $kept

# wire and via resistance for the flow's estimates
set rc [file join $target setRC.tcl]
set kept {}
set count 0
foreach line [read_lines $rc] {
  if {[regexp {set_layer_rc\s+-(layer|via)\s+(\S+)} $line -> kind layer] && $layer in $removed_layers} {
    incr count
    continue
  }
  lappend kept $line
}
if {$count == 0} {
  fail "no resistance of removed layers in $rc"
}
write_lines $rc $kept

# extraction rules: drop the tables of M8 and above, and every table that
# couples a lower wire to them. M7 then has empty tables above it, as the
# kit's own top layer has.
set rules [file join $target rcx_patterns.rules]
set kept {}
set skip 0
set empty_width 0
set count 0
foreach line [read_lines $rules] {
  if {[regexp {^LayerCount\s+\d+} $line]} {
    lappend kept "LayerCount 7"
    continue
  }
  if {[regexp {^Metal\s+(\d+)\s+(.*)$} $line -> metal rest]} {
    set numbers [regexp -all -inline {\d+} $rest]
    set skip [expr {$metal in $removed_metals}]
    foreach number $numbers {
      if {$number in $removed_metals} {
        set skip 1
      }
    }
    if {$metal == 7 && $rest eq "OVERUNDER"} {
      set skip 1
    }
    set empty_width [expr {$metal == 7 && $rest in {UNDER DIAGUNDER}}]
    if {$skip} {
      incr count
      continue
    }
  } elseif {[regexp {^END DensityModel} $line]} {
    set skip 0
  } elseif {$empty_width && [regexp {^WIDTH Table} $line]} {
    set line "WIDTH Table 0 entries: "
    set empty_width 0
  }
  if {!$skip} {
    lappend kept $line
  }
}
if {$count == 0} {
  fail "no tables of removed layers in $rules"
}
write_lines $rules $kept
puts "platform7: $target written"
