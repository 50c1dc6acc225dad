# Antenna areas of a block's pins, added to the abstract that write_abstract_lef wrote
#
# Sourced with the routed block loaded, after abstract_lef, abstract_header,
# antenna_netlists and antenna_block_lefs are set. The kit's cell LEFs carry no
# antenna areas, so they come from the cells' transistor netlists. A gate area
# is W x L summed over the transistors whose gate is on the pin. A diffusion
# area is W x 0.017 um for each source or drain on the pin, half of the 34 nm
# between gates at the 54 nm gate pitch, as in the kit's extracted cells.

set diffusion_length 0.017

proc cdl_microns {value} {
  if {![regexp {^([0-9.eE+-]+)([nu]?)$} $value -> number unit]} {
    error "antenna: unreadable size $value"
  }
  return [expr {$number * ($unit eq "n" ? 1e-3 : ($unit eq "u" ? 1.0 : 1e6))}]
}

# cell pins from the transistor netlists
set pin_gate [dict create]
set pin_diff [dict create]
foreach path $antenna_netlists {
  set file [open $path]
  set cell ""
  while {[gets $file line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq ".SUBCKT"} {
      set cell [lindex $fields 1]
      foreach pin [lrange $fields 2 end] {
        dict set pin_gate $cell/$pin 0.0
        dict set pin_diff $cell/$pin 0.0
      }
      continue
    }
    if {$cell eq "" || ![string match {M*} [lindex $fields 0]]} {
      continue
    }
    lassign $fields device drain gate source
    set width ""
    set length ""
    foreach field [lrange $fields 5 end] {
      regexp {^w=(\S+)$} $field -> width
      regexp {^l=(\S+)$} $field -> length
    }
    if {$width eq "" || $length eq ""} {
      error "antenna: no W or L on $device of $cell in $path"
    }
    set width [cdl_microns $width]
    set length [cdl_microns $length]
    if {[dict exists $pin_gate $cell/$gate]} {
      dict set pin_gate $cell/$gate [expr {[dict get $pin_gate $cell/$gate] + $width * $length}]
    }
    foreach terminal [list $drain $source] {
      if {[dict exists $pin_diff $cell/$terminal]} {
        dict set pin_diff $cell/$terminal \
          [expr {[dict get $pin_diff $cell/$terminal] + $width * $diffusion_length}]
      }
    }
  }
  close $file
}

# block pins from their own abstracts
foreach path $antenna_block_lefs {
  set file [open $path]
  set macro ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      continue
    }
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)\s*;} $line -> kind value]} {
      set table [expr {$kind eq "GATE" ? "pin_gate" : "pin_diff"}]
      dict set $table $macro/$pin $value
    }
  }
  close $file
}

# Each port gets the gate area of the inputs and the diffusion area of the
# outputs on its net.
set block [ord::get_db_block]
set port_gate [dict create]
set port_diff [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set gate 0.0
  set diff 0.0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      set key [[$mterm getMaster] getName]/[$mterm getName]
      if {![dict exists $pin_gate $key] && ![dict exists $pin_diff $key]} {
        error "antenna: no antenna areas for $key on port [$bterm getName]"
      }
      if {[dict exists $pin_gate $key] && [$mterm getIoType] ne "OUTPUT"} {
        set gate [expr {$gate + [dict get $pin_gate $key]}]
      }
      if {[dict exists $pin_diff $key] && [$mterm getIoType] ne "INPUT"} {
        set diff [expr {$diff + [dict get $pin_diff $key]}]
      }
    }
  }
  dict set port_gate [$bterm getName] $gate
  dict set port_diff [$bterm getName] $diff
}

# Rewrite the abstract: the new first line, then the areas after each signal
# pin's USE line. A port that reaches nothing gets a gate area of 0.
set file [open $abstract_lef]
set lines [split [read -nonewline $file] "\n"]
close $file
if {[string match "#*" [lindex $lines 0]]} {
  set lines [lreplace $lines 0 0]
}
set output [list $abstract_header]
set pin ""
set written 0
foreach line $lines {
  lappend output $line
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    continue
  }
  if {$pin eq "" || ![regexp {^    USE (\S+) ;$} $line -> use] || $use in {POWER GROUND}} {
    continue
  }
  if {![dict exists $port_gate $pin]} {
    error "antenna: abstract pin $pin is not a port of the block"
  }
  set gate [dict get $port_gate $pin]
  set diff [dict get $port_diff $pin]
  if {$gate > 0.0 || $diff == 0.0} {
    lappend output [format "    ANTENNAGATEAREA %.6f ;" $gate]
  }
  if {$diff > 0.0} {
    lappend output [format "    ANTENNADIFFAREA %.6f ;" $diff]
  }
  set pin ""
  incr written
}
if {$written != [dict size $port_gate]} {
  error "antenna: $written abstract pins for [dict size $port_gate] signal ports"
}
set file [open $abstract_lef.new w]
puts $file [join $output "\n"]
close $file
file rename -force $abstract_lef.new $abstract_lef
puts "antenna: areas on $written pins of $abstract_lef"
