# Sourced by the flat timing and clock report scripts.

# The kit's clock gate gives its falling arc a condition that disables the default arc, so a gate
# held open by scan_en in shift passes no rising edge and its registers go untimed. Each Liberty
# file with that condition is read from a copy without it, written under folder.
proc read_libraries {files folder} {
  file mkdir $folder
  foreach file $files {
    if {[file extension $file] eq ".lib"} {
      set channel [open $file]
      set text [read $channel]
      close $channel
      set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
      if {[regsub -all $pattern $text {\1} text]} {
        set copy [file join $folder [file tail $file]]
        set channel [open $copy.[pid] w]
        puts -nonewline $channel $text
        close $channel
        file rename -force $copy.[pid] $copy
        set file $copy
      }
    }
    read_liberty $file
  }
}

# A SPEF whose names hold slashes declares another divider. A database keeps such a name as it
# is, so its SPEF is read with that divider. A Verilog netlist keeps it as an escaped name, which
# the reader matches when it turns the SPEF's divider into the timer's own: read with the SPEF's
# divider, the top's nets inside its kept modules (control stages, reset synchronisers) were not
# found, and 1,041 drivers of run 36's flat design went without their parasitics.
# source is db or verilog, the way the design was read.
proc read_parasitics {file source args} {
  if {$source eq "db"} {
    set channel [open $file]
    set divider /
    while {[gets $channel line] >= 0 && ![string match *D_NET* $line]} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
        break
      }
    }
    close $channel
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
  } elseif {$source eq "verilog"} {
    read_spef {*}$args $file
  } else {
    error "read_parasitics: source $source is neither db nor verilog"
  }
}

# The number of drivers whose net has loads and no parasitics, or only part of them. A driver
# without loads (an unused SRAM output or port, a tie cell, a clock tree's dummy load) has no
# wire to annotate. Each such driver is printed.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set count 0
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> found partial]} {
      set kind [expr {$partial ne "" ? "partially annotated" : "unannotated"}]
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $kind eq ""} {
      continue
    }
    # A port's net carries the port's name.
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      puts "annotation: $kind driver $name not found in the design"
      incr count
      continue
    }
    set loads 0
    if {[llength $net]} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$kind eq "partially annotated" || $loads > 0} {
      puts "annotation: $kind driver $name with $loads loads"
      incr count
    }
  }
  return $count
}
